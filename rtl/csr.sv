// ============================================================================
// csr.sv   Configuration registers, counters and table commands
// ============================================================================

module csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         req_write,
  input  logic [9:0]   req_address,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         ack,
  output logic [31:0]  ack_rdata,

  output logic [15:0]  tick_cycles,
  output logic [15:0]  wait_limit,
  output logic [15:0]  rx_enable,
  input  logic [20:0]  time_now,

  output logic         tbl_valid,
  output logic         tbl_write,
  output logic [9:0]   tbl_index,
  output logic [63:0]  tbl_wdata,
  input  logic         tbl_ready,
  input  logic         tbl_done,
  input  logic [63:0]  tbl_rdata,

  input  logic [15:0]  evt_rx_frame,
  input  logic [15:0]  evt_tx_frame,
  input  logic [15:0]  evt_drop_full,
  input  logic [15:0]  evt_drop_error,
  input  logic [15:0]  evt_drop_police,
  input  logic [15:0]  evt_drop_wait,
  input  logic [15:0]  evt_pol_valid,
  input  logic [79:0]  evt_pol_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4331;

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_TICK_CYCLES = 10'h002;
  localparam logic [9:0] ADDRESS_WAIT_LIMIT  = 10'h003;
  localparam logic [9:0] ADDRESS_RX_ENABLE   = 10'h004;
  localparam logic [9:0] ADDRESS_TIME        = 10'h005;
  localparam logic [9:0] ADDRESS_POL_CYCLES  = 10'h006;
  localparam logic [9:0] ADDRESS_TBL_INDEX   = 10'h008;
  localparam logic [9:0] ADDRESS_TBL_DATA_LO = 10'h009;
  localparam logic [9:0] ADDRESS_TBL_DATA_HI = 10'h00A;
  localparam logic [9:0] ADDRESS_TBL_CMD     = 10'h00B;

  localparam logic [1:0] COMMAND_READ  = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;

  localparam int COUNTERS = 6;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE,
    ACKNOWLEDGE
  } state_t;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return merged;
  endfunction

  state_t      state;
  logic        abandoned;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;

  logic [31:0] tbl_data_lo;
  logic [31:0] tbl_data_hi;
  logic [4:0]  pol_cycles;
  logic [COUNTERS-1:0][15:0] counter [16];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        execute_write;
  logic        port_hit;
  logic [3:0]  port_select;
  logic [2:0]  counter_select;
  logic        table_start;
  logic        table_load;
  logic        finish;

  // Port p occupies word addresses 0x40 + 8p to 0x45 + 8p
  assign port_hit       = access_address[9:8] == 2'b00
                          && (access_address[7] ^ access_address[6])
                          && access_address[2:0] < 3'(COUNTERS);
  assign port_select    = {access_address[7], access_address[5:3]};
  assign counter_select = access_address[2:0];

  assign execute_write = state == EXECUTE && access_write;
  assign table_start   = execute_write && access_address == ADDRESS_TBL_CMD && access_wstrb[0]
                         && (access_wdata[1:0] == COMMAND_READ || access_wdata[1:0] == COMMAND_WRITE);
  assign table_load    = state == TABLE && tbl_done && !tbl_write;
  assign finish        = (state == EXECUTE && !table_start) || (state == TABLE && tbl_done);

  // ==========================================================================
  // Request sequencing
  // ==========================================================================

  // The acknowledge is held until the request falls, and the read data with
  // it. Both are core_clk registers sampled on axil_clk, which needs them
  // stable for two core cycles. A request that falls before its operation
  // ends was abandoned by an AXI4-Lite reset, so it gets no acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      abandoned      <= 1'b0;
      ack            <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
      access_wstrb   <= '0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (req) begin
            state          <= EXECUTE;
            access_write   <= req_write;
            access_address <= req_address;
            access_wdata   <= req_wdata;
            access_wstrb   <= req_wstrb;
          end
        end
        EXECUTE,
        TABLE: begin
          if (!req) begin
            abandoned <= 1'b1;
          end
          if (state == EXECUTE && table_start) begin
            state <= TABLE;
          end else if (finish && req && !abandoned) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end else if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!req) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else if (state == EXECUTE) begin
      ack_rdata <= '0;
      if (!access_write) begin
        case (access_address)
          ADDRESS_ID:          ack_rdata <= ID_VALUE;
          ADDRESS_TICK_CYCLES: ack_rdata <= {16'd0, tick_cycles};
          ADDRESS_WAIT_LIMIT:  ack_rdata <= {16'd0, wait_limit};
          ADDRESS_RX_ENABLE:   ack_rdata <= {16'd0, rx_enable};
          ADDRESS_TIME:        ack_rdata <= {11'd0, time_now};
          ADDRESS_POL_CYCLES:  ack_rdata <= {27'd0, pol_cycles};
          ADDRESS_TBL_INDEX:   ack_rdata <= {22'd0, tbl_index};
          ADDRESS_TBL_DATA_LO: ack_rdata <= tbl_data_lo;
          ADDRESS_TBL_DATA_HI: ack_rdata <= tbl_data_hi;
          default: begin
            if (port_hit) begin
              ack_rdata <= {16'd0, counter[port_select][counter_select]};
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Table command
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      tbl_write <= 1'b0;
    end else if (table_start) begin
      tbl_valid <= 1'b1;
      tbl_write <= access_wdata[1:0] == COMMAND_WRITE;
    end else if (tbl_ready) begin
      tbl_valid <= 1'b0;
    end
  end

  assign tbl_wdata = {tbl_data_hi, tbl_data_lo};

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic config_enable;
  logic config_clk;

  // Clock runs during reset too, since every reset here is synchronous
  assign config_enable = !rst_n || execute_write || table_load;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      tick_cycles <= 16'h0001;
      wait_limit  <= 16'h0A00;
      rx_enable   <= 16'hFFFF;
      tbl_index   <= '0;
      tbl_data_lo <= '0;
      tbl_data_hi <= '0;
    end else if (table_load) begin
      tbl_data_lo <= tbl_rdata[31:0];
      tbl_data_hi <= tbl_rdata[63:32];
    end else if (execute_write) begin
      case (access_address)
        ADDRESS_TICK_CYCLES: tick_cycles <= 16'(merge_bytes({16'd0, tick_cycles}, access_wdata, access_wstrb));
        ADDRESS_WAIT_LIMIT:  wait_limit  <= 16'(merge_bytes({16'd0, wait_limit}, access_wdata, access_wstrb));
        ADDRESS_RX_ENABLE:   rx_enable   <= 16'(merge_bytes({16'd0, rx_enable}, access_wdata, access_wstrb));
        ADDRESS_TBL_INDEX:   tbl_index   <= 10'(merge_bytes({22'd0, tbl_index}, access_wdata, access_wstrb));
        ADDRESS_TBL_DATA_LO: tbl_data_lo <= merge_bytes(tbl_data_lo, access_wdata, access_wstrb);
        ADDRESS_TBL_DATA_HI: tbl_data_hi <= merge_bytes(tbl_data_hi, access_wdata, access_wstrb);
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // Events are registered once on arrival, because they come from the
  // partition boundaries across the die.
  logic [15:0] event_q [COUNTERS];
  logic [15:0] pol_valid_q;
  logic [79:0] pol_cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        event_q[index] <= '0;
      end
      pol_valid_q  <= '0;
      pol_cycles_q <= '0;
    end else begin
      event_q[0]   <= evt_rx_frame;
      event_q[1]   <= evt_tx_frame;
      event_q[2]   <= evt_drop_full;
      event_q[3]   <= evt_drop_error;
      event_q[4]   <= evt_drop_police;
      event_q[5]   <= evt_drop_wait;
      pol_valid_q  <= evt_pol_valid;
      pol_cycles_q <= evt_pol_cycles;
    end
  end

  // ==========================================================================
  // Port counters
  // ==========================================================================

  for (genvar port = 0; port < 16; port++) begin : g_port

    logic                port_write;
    logic [COUNTERS-1:0] port_events;
    logic                port_enable;
    logic                port_clk;
    logic [15:0]         count [COUNTERS];

    assign port_write = execute_write && port_hit && port_select == 4'(port);

    always_comb begin
      for (int index = 0; index < COUNTERS; index++) begin
        port_events[index] = event_q[index][port];
      end
    end

    assign port_enable = !rst_n || port_write || |port_events;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    // A clearing write wins over an event in the same cycle
    always_ff @(posedge port_clk) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (!rst_n) begin
          count[index] <= '0;
        end else if (port_write && counter_select == 3'(index)) begin
          count[index] <= '0;
        end else if (port_events[index] && count[index] != 16'hFFFF) begin
          count[index] <= count[index] + 16'd1;
        end
      end
    end

    always_comb begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[port][index] = count[index];
      end
    end

  end

  // ==========================================================================
  // Largest verdict latency
  // ==========================================================================

  logic [4:0] latency [16];
  logic [4:0] pair_maximum [8];
  logic [4:0] quad_maximum [4];
  logic [4:0] octet_maximum [2];
  logic [4:0] cycle_maximum;

  // Comparison tree
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      latency[port] = pol_valid_q[port] ? pol_cycles_q[5*port +: 5] : 5'd0;
    end
    for (int index = 0; index < 8; index++) begin
      pair_maximum[index] = latency[2*index] > latency[2*index+1] ? latency[2*index] : latency[2*index+1];
    end
    for (int index = 0; index < 4; index++) begin
      quad_maximum[index] = pair_maximum[2*index] > pair_maximum[2*index+1] ? pair_maximum[2*index] : pair_maximum[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      octet_maximum[index] = quad_maximum[2*index] > quad_maximum[2*index+1] ? quad_maximum[2*index] : quad_maximum[2*index+1];
    end
    cycle_maximum = octet_maximum[0] > octet_maximum[1] ? octet_maximum[0] : octet_maximum[1];
  end

  // The 5-bit field holds at most 31, which is where the register stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pol_cycles <= '0;
    end else if (execute_write && access_address == ADDRESS_POL_CYCLES) begin
      pol_cycles <= '0;
    end else if (cycle_maximum > pol_cycles) begin
      pol_cycles <= cycle_maximum;
    end
  end

endmodule
