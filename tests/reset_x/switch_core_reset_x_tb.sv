// ============================================================================
// switch_core_reset_x_tb.sv   Control outputs known from power-up reset
// ============================================================================

`timescale 1ps/1ps

module switch_core_reset_x_tb;

  localparam int HALF_PERIOD    = 485;
  localparam int AXIL_OFFSET    = 75;
  localparam int RESET_CYCLES   = 16;
  localparam int READY_KNOWN    = 6;
  localparam int AXIL_KNOWN     = 8;
  localparam int READY_RISE     = 300;
  localparam int AFTER_RELEASE  = 500;
  localparam int OUTPUTS        = 11;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;

  // axil_clk rises on every second rising edge of clk, slightly late.
  always begin
    #HALF_PERIOD clk = 1'b1;
    fork
      #AXIL_OFFSET axil_clk = ~axil_clk;
    join_none
    #HALF_PERIOD clk = 1'b0;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  wire  [10:0]  scan_out;
  wire  [15:0]  mac_rx_tready;
  wire  [511:0] mac_tx_tdata;
  wire  [63:0]  mac_tx_tkeep;
  wire  [15:0]  mac_tx_tvalid;
  wire  [15:0]  mac_tx_tlast;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;

  switch_core dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out),
    .mac_rx_tdata   (512'd0),
    .mac_rx_tkeep   (64'd0),
    .mac_rx_tvalid  (16'd0),
    .mac_rx_tlast   (16'd0),
    .mac_rx_tuser   (16'd0),
    .mac_rx_tready  (mac_rx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tkeep   (mac_tx_tkeep),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tready  (16'hFFFF),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1)
  );

  // ==========================================================================
  // Outputs under watch
  // ==========================================================================

  string names [OUTPUTS] = '{
    "mac_rx_tready", "mac_tx_tvalid", "s_axil_awready", "s_axil_wready",
    "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "mac_tx_tlast",
    "mac_tx_tkeep", "s_axil_bresp", "s_axil_rresp"
  };

  // Cycle from which each output must be known, counted from the assertion.
  // The readies follow the core reset's limit and the AXI4-Lite valids that
  // of the AXI4-Lite reset (4 axil_clk cycles). The interface sets no limit
  // for the rest, so they must be known before the resets are released.
  int known_from [OUTPUTS] = '{
    READY_KNOWN, READY_KNOWN, READY_KNOWN, READY_KNOWN, READY_KNOWN,
    AXIL_KNOWN, AXIL_KNOWN, RESET_CYCLES, RESET_CYCLES, RESET_CYCLES, RESET_CYCLES
  };

  function automatic logic unknown(int index);
    case (index)
      0:       return $isunknown(mac_rx_tready);
      1:       return $isunknown(mac_tx_tvalid);
      2:       return $isunknown(s_axil_awready);
      3:       return $isunknown(s_axil_wready);
      4:       return $isunknown(s_axil_arready);
      5:       return $isunknown(s_axil_bvalid);
      6:       return $isunknown(s_axil_rvalid);
      7:       return $isunknown(mac_tx_tlast);
      8:       return $isunknown(mac_tx_tkeep);
      9:       return $isunknown(s_axil_bresp);
      default: return $isunknown(s_axil_rresp);
    endcase
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int first_known [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int last_unknown [OUTPUTS];
  int ready_cycle = -1;
  int failures = 0;
  int cycle;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index]    = -1;
      unknown_cycles[index] = 0;
      last_unknown[index]   = -1;
    end

    // Both resets from power-up. Sample n is taken just before rising edge
    // n + 1, so it shows the outputs after n edges.
    for (cycle = 1; cycle <= RESET_CYCLES + AFTER_RELEASE; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
      end
      #(HALF_PERIOD - 10);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          last_unknown[index] = cycle;
          if (cycle >= known_from[index]) begin
            unknown_cycles[index]++;
          end
        end else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
      if (ready_cycle < 0 && cycle > RESET_CYCLES && mac_rx_tready === 16'hFFFF
          && s_axil_awready === 1'b1 && s_axil_arready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    // Report
    $display("%-15s %10s %12s %14s %12s  %s", "output", "known by", "first known",
             "last unknown", "x cycles", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-15s %10d %12d %14d %12d  %s", names[index], known_from[index],
               first_known[index], last_unknown[index], unknown_cycles[index],
               unknown_cycles[index] == 0 ? "pass" : "MISS");
      if (unknown_cycles[index] != 0) begin
        failures++;
      end
    end
    if (ready_cycle < 0 || ready_cycle - RESET_CYCLES > READY_RISE) begin
      $display("readies rose at cycle %0d, not within %0d cycles of the release at %0d",
               ready_cycle, READY_RISE, RESET_CYCLES);
      failures++;
    end else begin
      $display("readies rose at cycle %0d, %0d cycles after the release", ready_cycle,
               ready_cycle - RESET_CYCLES);
    end
    $display("reset_x: switch_core, %0d cycles, %0d misses", cycle - 1, failures);
    if (failures != 0) begin
      $error("reset_x: unknown control outputs after reset");
    end
    $finish;
  end

endmodule
