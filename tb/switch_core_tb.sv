// ============================================================================
// switch_core_tb.sv   Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module switch_core_tb;

  // ==========================================================================
  // Sizes and record layouts
  // ==========================================================================

  localparam int PORTS       = 16;
  localparam int MAX_FRAMES  = 4096;
  localparam int MAX_OPS     = 4096;
  localparam int MAX_BYTES   = 2048;
  localparam int RX_DEPTH    = 8192;
  localparam int LOG_DEPTH   = 1024;
  localparam int MAX_ERRORS  = 40;
  localparam int AXIL_TIMEOUT = 6000;
  localparam int LONG_QUIET   = 800;
  // A transaction cut by rst_n may still be answered OKAY if the core
  // domain completes it before the AXI4-Lite readies fall, within six cycles.
  localparam int RESET_REACH  = 6;

  localparam logic [31:0] ID_VALUE = 32'h5357_4331;

  localparam logic [11:0] REG_TIME        = 12'h014;
  localparam logic [11:0] REG_POL_CYCLES  = 12'h018;
  localparam logic [11:0] REG_TBL_INDEX   = 12'h020;
  localparam logic [11:0] REG_TBL_DATA_LO = 12'h024;
  localparam logic [11:0] REG_TBL_DATA_HI = 12'h028;
  localparam logic [11:0] REG_TBL_CMD     = 12'h02C;

  localparam int FLAG_TUSER    = 0;
  localparam int FLAG_ODD_KEEP = 1;
  localparam int FLAG_MAY_LOSE = 2;
  localparam int FLAG_HIGH     = 3;
  localparam int FLAG_NO_ORDER = 4;

  localparam logic [7:0] OP_END             = 8'h00;
  localparam logic [7:0] OP_BEGIN           = 8'h01;
  localparam logic [7:0] OP_WRITE           = 8'h02;
  localparam logic [7:0] OP_READ            = 8'h03;
  localparam logic [7:0] OP_SEND            = 8'h04;
  localparam logic [7:0] OP_WAIT            = 8'h05;
  localparam logic [7:0] OP_WAIT_IDLE       = 8'h06;
  localparam logic [7:0] OP_CHECK_DELIVERED = 8'h07;
  localparam logic [7:0] OP_TREADY          = 8'h08;
  localparam logic [7:0] OP_EXPECT_ORDER    = 8'h09;
  localparam logic [7:0] OP_LOG_CLEAR       = 8'h0A;
  localparam logic [7:0] OP_TIME_READ       = 8'h0B;
  localparam logic [7:0] OP_WRITE_CREDIT    = 8'h0C;
  localparam logic [7:0] OP_READ_CREDIT     = 8'h0D;
  localparam logic [7:0] OP_WAIT_MARK       = 8'h0E;
  localparam logic [7:0] OP_TIME_DIFF       = 8'h0F;
  localparam logic [7:0] OP_MEASURE         = 8'h10;
  localparam logic [7:0] OP_POL_CHECK       = 8'h11;
  localparam logic [7:0] OP_POL_FIGURE      = 8'h12;
  localparam logic [7:0] OP_CORE_RESET      = 8'h13;
  localparam logic [7:0] OP_AXIL_RESET      = 8'h14;
  localparam logic [7:0] OP_RACE            = 8'h15;
  localparam logic [7:0] OP_SAME_CYCLE      = 8'h16;
  localparam logic [7:0] OP_EXPECT_CUT      = 8'h17;
  localparam logic [7:0] OP_NOTE            = 8'h18;
  localparam logic [7:0] OP_CHECK_LAST      = 8'h19;
  localparam logic [7:0] OP_ACCOUNTS        = 8'h1A;
  localparam logic [7:0] OP_READ_SUM        = 8'h1B;
  localparam logic [7:0] OP_OUTCOMES        = 8'h1C;
  localparam logic [7:0] OP_DELAYS          = 8'h1D;
  localparam logic [7:0] OP_SAME_DELAYS     = 8'h1E;
  localparam logic [7:0] OP_ARRIVAL_CREDIT  = 8'h1F;
  localparam logic [7:0] OP_REPEAT          = 8'h20;
  localparam logic [7:0] OP_SAME_ADMISSION  = 8'h21;
  localparam logic [7:0] OP_TIME_AFTER_RESET = 8'h22;

  localparam int TIME_MASK = 32'h001F_FFFF;
  localparam int ARRIVAL_STAMP_CYCLE = 3;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real period_ns;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [511:0] mac_rx_tdata;
  logic [63:0]  mac_rx_tkeep;
  logic [15:0]  mac_rx_tvalid;
  logic [15:0]  mac_rx_tlast;
  logic [15:0]  mac_rx_tuser;
  logic [15:0]  mac_rx_tready;
  logic [511:0] mac_tx_tdata;
  logic [63:0]  mac_tx_tkeep;
  logic [15:0]  mac_tx_tvalid;
  logic [15:0]  mac_tx_tlast;
  logic [15:0]  mac_tx_tready;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  switch_core dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tlast   (mac_rx_tlast),
    .mac_rx_tuser   (mac_rx_tuser),
    .mac_rx_tready  (mac_rx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tkeep   (mac_tx_tkeep),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tready  (mac_tx_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // axil_clk rises on every second rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.97;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string test_name;
  int    seed;
  int    errors = 0;
  int    cycle = 0;
  int    max_cycles = 200000;
  bit    checking = 1'b0;
  bit    trace = 1'b0;
  int    watch_port = -1;
  bit    finished = 1'b0;

  logic [159:0] op_memory [MAX_OPS];
  logic [159:0] frame_memory [MAX_FRAMES];
  int frame_count;

  int          frame_port   [MAX_FRAMES];
  int          frame_start  [MAX_FRAMES];
  int          frame_length [MAX_FRAMES];
  logic [15:0] frame_link   [MAX_FRAMES];
  logic [15:0] frame_seed   [MAX_FRAMES];
  logic [15:0] frame_mask   [MAX_FRAMES];
  logic [31:0] frame_fcs    [MAX_FRAMES];
  logic [7:0]  frame_flags  [MAX_FRAMES];
  int          frame_mark   [MAX_FRAMES];
  logic [15:0] delivered    [MAX_FRAMES];
  int          link_cycle   [MAX_FRAMES];
  int          sent_cycle   [MAX_FRAMES];

  // receive drivers
  int   rx_queue [PORTS][RX_DEPTH];
  int   rx_delay [PORTS][RX_DEPTH];
  int   rx_head [PORTS];
  int   rx_tail [PORTS];
  int   rx_frame [PORTS];
  int   rx_beat [PORTS];
  logic [31:0] rx_noise [PORTS];
  longint rx_busy_cycles = 0;
  logic [511:0] rx_data_drive;
  logic [63:0]  rx_keep_drive;
  logic [15:0]  rx_valid_drive;
  logic [15:0]  rx_last_drive;
  logic [15:0]  rx_user_drive;

  // transmit monitors
  logic [7:0] tx_bytes [PORTS][MAX_BYTES];
  int   tx_count [PORTS];
  bit   tx_in_frame [PORTS];
  bit   tx_stalled [PORTS];
  bit   tx_gap [PORTS];
  logic [31:0] tx_last_data [PORTS];
  logic [3:0]  tx_last_keep [PORTS];
  logic        tx_last_last [PORTS];
  int   tx_order [PORTS][PORTS][2];
  int   tx_log [PORTS][LOG_DEPTH];
  int   tx_log_count [PORTS];
  logic [15:0] tx_cut_mask = '0;
  int   tx_frames_seen = 0;
  int   deliveries_pending = 0;
  longint tx_beats = 0;

  // transmit ready control
  int   tready_mode [PORTS];
  int   tready_low_per_256 [PORTS];
  logic [31:0] tready_noise [PORTS];

  // reset watch
  bit   core_reset_watch = 1'b0;
  int   core_reset_cycle = 0;
  int   core_release_cycle = 0;
  bit   core_released = 1'b0;
  bit   tx_cut_allowed = 1'b0;

  // results
  int   time_slot [4];
  int   time_asked [4];
  int   time_answered [4];
  bit   arrival_reference_set = 1'b0;
  int   arrival_reference;
  logic [31:0] last_read;
  int   pol_max = -1;
  int   race_order [int];
  int   last_mark = 0;
  int   phase = 0;

  // ==========================================================================
  // Frame contents
  // ==========================================================================

  function automatic logic [7:0] payload_byte(input logic [15:0] frame_seed_value, input int index);
    logic [31:0] value;
    value = 32'(frame_seed_value) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    return value[15:8];
  endfunction

  function automatic logic [7:0] frame_byte(input int id, input int index);
    int body;
    body = frame_length[id] > 4 ? frame_length[id] - 4 : 0;
    if (index >= body)
      return frame_fcs[id][8 * (index - body) +: 8];
    case (index)
      0: return 8'h03;
      1, 2, 3: return 8'h00;
      4: return frame_link[id][15:8];
      5: return frame_link[id][7:0];
      6: return 8'(id >> 8);
      7: return 8'(id);
      default: return payload_byte(frame_seed[id], index);
    endcase
  endfunction

  function automatic int frame_beats(input int id);
    return frame_length[id] > 4 ? (frame_length[id] + 3) / 4 : 1;
  endfunction

  function automatic logic [3:0] last_keep(input int id);
    case (frame_length[id] % 4)
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return frame_flags[id][FLAG_ODD_KEEP] ? 4'b1010 : 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] next_noise(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS)
      $display("ERROR further errors are counted only");
  endfunction

  task automatic finish_run(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      fail(reason);
    $display("SUMMARY test=%s cycles=%0d frames=%0d delivered=%0d tx_beats=%0d errors=%0d",
             test_name, cycle, frame_count, tx_frames_seen, tx_beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Sampling and driving at the rising edge
  // ==========================================================================

  // The receive inputs of the next cycle are computed after the sampling and
  // stored by <=, so the design and the monitors see the values from before
  // the edge. The operations run at the falling edge, and their changes to
  // the receive queues are read here at the next rising edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && !finished) begin
      if (cycle > max_cycles)
        finish_run($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      check_reset_outputs();
      sample_receive();
      sample_transmit();
    end

    drive_receive(cycle + 1);
    mac_rx_tvalid <= rx_valid_drive;
    mac_rx_tdata  <= rx_data_drive;
    mac_rx_tkeep  <= rx_keep_drive;
    mac_rx_tlast  <= rx_last_drive;
    mac_rx_tuser  <= rx_user_drive;
    for (int port = 0; port < PORTS; port++)
      tready_noise[port] <= next_noise(tready_noise[port]);
  end

  function automatic void check_reset_outputs();
    int since_fall;
    since_fall = cycle - core_reset_cycle;
    if (core_reset_watch && !core_released && since_fall >= 6) begin
      if (mac_rx_tready !== 16'h0000 || mac_tx_tvalid !== 16'h0000)
        fail($sformatf("core reset: tready %h tvalid %h %0d cycles after rst_n fell",
                       mac_rx_tready, mac_tx_tvalid, since_fall));
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("core reset: AXI4-Lite ready high %0d cycles after rst_n fell", since_fall));
    end
    if (core_reset_watch && core_released && cycle - core_release_cycle < 256) begin
      if (mac_rx_tready !== 16'h0000 || mac_tx_tvalid !== 16'h0000)
        fail($sformatf("core reset: tready %h tvalid %h %0d cycles after rst_n rose, before the sweep",
                       mac_rx_tready, mac_tx_tvalid, cycle - core_release_cycle));
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("core reset: AXI4-Lite ready high before the sweep ended");
    end
  endfunction

  function automatic void sample_receive();
    for (int port = 0; port < PORTS; port++) begin
      if (rx_frame[port] >= 0) begin
        rx_busy_cycles++;
        if (mac_rx_tvalid[port] && mac_rx_tready[port] === 1'b1) begin
          if (rx_beat[port] == 1)
            link_cycle[rx_frame[port]] = cycle;
          if (rx_beat[port] == frame_beats(rx_frame[port]) - 1) begin
            rx_frame[port] = -1;
            rx_beat[port] = 0;
          end else begin
            rx_beat[port]++;
          end
        end else if (mac_rx_tvalid[port] && mac_rx_tready[port] !== 1'b0) begin
          fail($sformatf("mac_rx_tready[%0d] unknown", port));
        end
      end
    end
  endfunction

  function automatic void sample_transmit();
    for (int port = 0; port < PORTS; port++) begin
      logic valid;
      logic [31:0] data;
      logic [3:0] keep;
      logic last;
      valid = mac_tx_tvalid[port];
      data = mac_tx_tdata[32 * port +: 32];
      keep = mac_tx_tkeep[4 * port +: 4];
      last = mac_tx_tlast[port];
      if (port == watch_port)
        $display("WATCH cycle %0d: output %0d valid %b ready %b last %b keep %b data %h count %0d", cycle, port,
                 valid, mac_tx_tready[port], last, keep, data, tx_count[port]);
      if (valid === 1'bx || valid === 1'bz) begin
        fail($sformatf("mac_tx_tvalid[%0d] unknown", port));
        continue;
      end
      if (!valid) begin
        if (tx_in_frame[port] && tx_cut_allowed) begin
          tx_cut_mask[port] = 1'b1;
          tx_in_frame[port] = 1'b0;
          tx_count[port] = 0;
        end else if (tx_in_frame[port] && !tx_gap[port]) begin
          fail($sformatf("output %0d: tvalid fell inside a frame after %0d bytes", port, tx_count[port]));
          tx_gap[port] = 1'b1;
        end
        tx_stalled[port] = 1'b0;
        continue;
      end
      if (tx_stalled[port] && (data !== tx_last_data[port] || keep !== tx_last_keep[port]
                               || last !== tx_last_last[port]))
        fail($sformatf("output %0d: beat changed while stalled", port));
      tx_in_frame[port] = 1'b1;
      tx_gap[port] = 1'b0;
      if (mac_tx_tready[port]) begin
        int count;
        tx_beats++;
        tx_stalled[port] = 1'b0;
        count = 4;
        if (last) begin
          case (keep)
            4'b0001: count = 1;
            4'b0011: count = 2;
            4'b0111: count = 3;
            4'b1111: count = 4;
            default: begin
              fail($sformatf("output %0d: illegal last tkeep %b", port, keep));
              count = 4;
            end
          endcase
        end else if (keep !== 4'b1111) begin
          fail($sformatf("output %0d: tkeep %b on a beat before the last", port, keep));
        end
        if (tx_count[port] == 4 && !last) begin
          int id;
          id = int'({data[23:16], data[31:24]});
          if (id < MAX_FRAMES && sent_cycle[id] < 0)
            sent_cycle[id] = cycle;
        end
        for (int lane = 0; lane < count; lane++) begin
          if (tx_count[port] < MAX_BYTES)
            tx_bytes[port][tx_count[port]] = data[8 * lane +: 8];
          tx_count[port]++;
        end
        if (last) begin
          check_frame(port);
          tx_in_frame[port] = 1'b0;
          tx_count[port] = 0;
        end
      end else begin
        tx_stalled[port] = 1'b1;
        tx_last_data[port] = data;
        tx_last_keep[port] = keep;
        tx_last_last[port] = last;
      end
    end
  endfunction

  function automatic void check_frame(input int output_port);
    int id;
    int length;
    int input_port;
    int priority_index;
    int mismatches;
    length = tx_count[output_port];
    tx_frames_seen++;
    if (length < 8) begin
      fail($sformatf("output %0d: frame of %0d bytes", output_port, length));
      return;
    end
    id = {tx_bytes[output_port][6], tx_bytes[output_port][7]};
    if (id >= frame_count) begin
      fail($sformatf("output %0d: frame with unknown id %0d, %0d bytes", output_port, id, length));
      return;
    end
    if (!frame_mask[id][output_port])
      fail($sformatf("output %0d: frame %0d (input %0d, link %h) not expected here", output_port, id,
                     frame_port[id], frame_link[id]));
    if (delivered[id][output_port])
      fail($sformatf("output %0d: frame %0d delivered twice", output_port, id));
    else if (frame_mask[id][output_port] && !frame_flags[id][FLAG_MAY_LOSE] && !frame_flags[id][FLAG_NO_ORDER])
      deliveries_pending--;
    delivered[id][output_port] = 1'b1;
    if (trace)
      $display("TRACE cycle %0d: output %0d sent frame %0d (input %0d, %0d bytes)", cycle, output_port, id,
               frame_port[id], length);
    if (length != frame_length[id]) begin
      fail($sformatf("output %0d: frame %0d has %0d bytes, sent %0d", output_port, id, length,
                     frame_length[id]));
    end else begin
      mismatches = 0;
      for (int index = 0; index < length; index++) begin
        if (tx_bytes[output_port][index] !== frame_byte(id, index)) begin
          if (mismatches == 0)
            fail($sformatf("output %0d: frame %0d byte %0d is %h, sent %h", output_port, id, index,
                           tx_bytes[output_port][index], frame_byte(id, index)));
          mismatches++;
        end
      end
    end
    input_port = frame_port[id];
    priority_index = frame_flags[id][FLAG_HIGH] ? 1 : 0;
    if (!frame_flags[id][FLAG_NO_ORDER]) begin
      if (tx_order[input_port][output_port][priority_index] >= id)
        fail($sformatf("output %0d: frame %0d of input %0d after frame %0d, out of order", output_port,
                       id, input_port, tx_order[input_port][output_port][priority_index]));
      tx_order[input_port][output_port][priority_index] = id;
    end
    if (tx_log_count[output_port] < LOG_DEPTH)
      tx_log[output_port][tx_log_count[output_port]] = id;
    tx_log_count[output_port]++;
  endfunction

  // ==========================================================================
  // MAC drivers
  // ==========================================================================

  function automatic void drive_receive(input int now);
    for (int port = 0; port < PORTS; port++) begin
      int id;
      rx_noise[port] = next_noise(rx_noise[port]);
      if (rx_frame[port] < 0 && rx_head[port] != rx_tail[port]) begin
        id = rx_queue[port][rx_head[port] % RX_DEPTH];
        if (frame_mark[id] >= 0 && now >= frame_mark[id] + rx_delay[port][rx_head[port] % RX_DEPTH]
                                           + frame_start[id]) begin
          rx_frame[port] = id;
          rx_beat[port] = 0;
          rx_head[port]++;
          if (trace)
            $display("TRACE cycle %0d: input %0d starts frame %0d (link %h, %0d bytes, mask %h)", now, port,
                     id, frame_link[id], frame_length[id], frame_mask[id]);
        end
      end
      id = rx_frame[port];
      if (id < 0) begin
        rx_valid_drive[port] = 1'b0;
        rx_data_drive[32 * port +: 32] = rx_noise[port];
        rx_keep_drive[4 * port +: 4] = rx_noise[port][7:4];
        rx_last_drive[port] = rx_noise[port][8];
        rx_user_drive[port] = rx_noise[port][9];
      end else begin
        bit last;
        last = rx_beat[port] == frame_beats(id) - 1;
        rx_valid_drive[port] = 1'b1;
        rx_last_drive[port] = last;
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = 4 * rx_beat[port] + lane;
          rx_data_drive[32 * port + 8 * lane +: 8] = index < frame_length[id] ? frame_byte(id, index)
                                                                              : rx_noise[port][8 * lane +: 8];
        end
        rx_keep_drive[4 * port +: 4] = last ? last_keep(id) : rx_noise[port][3:0];
        rx_user_drive[port] = last ? frame_flags[id][FLAG_TUSER] : rx_noise[port][12];
      end
    end
  endfunction

  // The transmit ready follows its mode at once, so a mode that an operation
  // sets at the falling edge holds from the next rising edge.
  always_comb begin
    for (int port = 0; port < PORTS; port++)
      case (tready_mode[port])
        0: mac_tx_tready[port] = 1'b0;
        1: mac_tx_tready[port] = 1'b1;
        default: mac_tx_tready[port] = int'(tready_noise[port][15:8]) >= tready_low_per_256[port];
      endcase
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axil_access(input bit do_write, input logic [11:0] write_address,
                             input logic [31:0] write_data, input logic [3:0] write_strobe,
                             input bit do_read, input logic [11:0] read_address,
                             output logic [1:0] write_response, output logic [31:0] read_data,
                             output logic [1:0] read_response);
    bit address_pending;
    bit data_pending;
    bit response_pending;
    bit read_pending;
    bit read_data_pending;
    int waited;
    address_pending = do_write;
    data_pending = do_write;
    response_pending = do_write;
    read_pending = do_read;
    read_data_pending = do_read;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    @(negedge clk);
    if (do_write) begin
      s_axil_awaddr = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_wvalid = 1'b1;
    end
    if (do_read) begin
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
    end
    waited = 0;
    while (address_pending || data_pending || response_pending || read_pending || read_data_pending) begin
      @(posedge axil_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_pending = 1'b0;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_pending = 1'b0;
      if (response_pending && s_axil_bready && s_axil_bvalid === 1'b1) begin
        response_pending = 1'b0;
        write_response = s_axil_bresp;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        read_pending = 1'b0;
      if (read_data_pending && s_axil_rready && s_axil_rvalid === 1'b1) begin
        read_data_pending = 1'b0;
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      @(negedge clk);
      if (!address_pending)
        s_axil_awvalid = 1'b0;
      if (!data_pending)
        s_axil_wvalid = 1'b0;
      if (!read_pending)
        s_axil_arvalid = 1'b0;
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI4-Lite access timed out (write %h, read %h)", write_address, read_address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        finish_run("AXI4-Lite slave hung");
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input logic [1:0] expected_response);
    logic [1:0] response;
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    axil_access(1'b1, address, data, strobe, 1'b0, '0, response, unused_data, unused_response);
    if (response !== expected_response)
      fail($sformatf("write %h: response %b, expected %b", address, response, expected_response));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] unused_response;
    logic [1:0] response;
    axil_access(1'b0, '0, '0, '0, 1'b1, address, unused_response, data, response);
    if (response !== 2'b00)
      fail($sformatf("read %h: response %b", address, response));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  task automatic wait_cycles(input int count);
    int target;
    target = cycle + count;
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic bit receive_idle();
    for (int port = 0; port < PORTS; port++)
      if (rx_frame[port] >= 0 || rx_head[port] != rx_tail[port])
        return 1'b0;
    return 1'b1;
  endfunction

  // A frame crosses whole before it is sent, so an idle transmit side alone
  // does not mean the core is empty: wait for every expected delivery first.
  task automatic wait_idle(input int quiet);
    int quiet_count;
    quiet_count = 0;
    while (quiet_count < (deliveries_pending > 0 ? LONG_QUIET : quiet)) begin
      @(negedge clk);
      if (receive_idle() && mac_tx_tvalid === 16'h0000)
        quiet_count++;
      else
        quiet_count = 0;
    end
  endtask

  // A frame queued again starts delay cycles later than its first sending,
  // so one record can stand for a periodic load.
  function automatic void queue_frame(input int id, input int mark, input int delay = 0);
    int port;
    port = frame_port[id];
    frame_mark[id] = mark;
    if (rx_tail[port] - rx_head[port] >= RX_DEPTH) begin
      fail($sformatf("input %0d: more than %0d frames queued", port, RX_DEPTH));
      return;
    end
    rx_queue[port][rx_tail[port] % RX_DEPTH] = id;
    rx_delay[port][rx_tail[port] % RX_DEPTH] = delay;
    rx_tail[port]++;
    if (!frame_flags[id][FLAG_MAY_LOSE] && !frame_flags[id][FLAG_NO_ORDER])
      deliveries_pending += $countones(frame_mask[id]);
  endfunction

  task automatic check_delivered(input int first, input int count);
    int shown;
    shown = 0;
    for (int id = first; id < first + count; id++) begin
      bit good;
      if (frame_flags[id][FLAG_MAY_LOSE])
        good = (delivered[id] & ~frame_mask[id]) == 0;
      else
        good = delivered[id] == frame_mask[id];
      if (!good) begin
        if (shown < 12)
          fail($sformatf("frame %0d (input %0d, link %h, %0d bytes): delivered to %h, expected %h",
                         id, frame_port[id], frame_link[id], frame_length[id], delivered[id],
                         frame_mask[id]));
        else
          errors++;
        shown++;
      end
    end
  endtask

  // ==========================================================================
  // Special sequences
  // ==========================================================================

  task automatic measure(input int start, input int length, input int minimum_percent);
    longint beats_before;
    longint busy_before;
    real rate;
    while (cycle < last_mark + start)
      @(negedge clk);
    beats_before = tx_beats;
    busy_before = rx_busy_cycles;
    while (cycle < last_mark + start + length)
      @(negedge clk);
    rate = real'(tx_beats - beats_before) / real'(length);
    $display("FIGURE beats_per_cycle %0.3f", rate);
    if (rx_busy_cycles - busy_before != longint'(PORTS) * length)
      fail($sformatf("workload: inputs idle for %0d port-cycles inside the window",
                     longint'(PORTS) * length - (rx_busy_cycles - busy_before)));
    if (rate * 100.0 < real'(minimum_percent))
      fail($sformatf("workload: %0.3f beats per cycle, below %0.2f", rate, minimum_percent / 100.0));
  endtask

  // Every frame of a unicast stream is either sent or refused at admission
  task automatic check_accounts(input logic [15:0] ports);
    int sent [PORTS];
    int sent_out [PORTS];
    int destination [PORTS];
    int refused;
    for (int port = 0; port < PORTS; port++) begin
      sent[port] = 0;
      sent_out[port] = 0;
      destination[port] = -1;
    end
    for (int id = 0; id < frame_count; id++) begin
      int port;
      port = frame_port[id];
      sent[port]++;
      for (int output_port = 0; output_port < PORTS; output_port++)
        if (frame_mask[id][output_port]) begin
          if (destination[port] >= 0 && destination[port] != output_port)
            fail($sformatf("accounts: input %0d feeds more than one output", port));
          destination[port] = output_port;
          if (delivered[id][output_port])
            sent_out[port]++;
        end
    end
    refused = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port] || destination[port] < 0)
        continue;
      read_check(12'h100 + 12'(32 * port), 32'(sent[port]), 32'hFFFF_FFFF);
      read_check(12'h104 + 12'(32 * destination[port]), 32'(sent_out[port]), 32'hFFFF_FFFF);
      read_check(12'h108 + 12'(32 * port), 32'(sent[port] - sent_out[port]), 32'hFFFF_FFFF);
      read_check(12'h10C + 12'(32 * port), 32'd0, 32'hFFFF_FFFF);
      read_check(12'h110 + 12'(32 * port), 32'd0, 32'hFFFF_FFFF);
      read_check(12'h114 + 12'(32 * destination[port]), 32'd0, 32'hFFFF_FFFF);
      refused += sent[port] - sent_out[port];
    end
    $display("NOTE accounts: %0d frames refused at admission (DROP_FULL)", refused);
  endtask

  // Frames that may be refused at admission: each input's counters must give
  // every received frame exactly one outcome, and a frame that crossed must
  // reach its whole mask.
  task automatic check_outcomes(input int first, input int count, input logic [15:0] ports,
                                input bit no_drops);
    int received [PORTS];
    int forwarded [PORTS];
    int sent_out [PORTS];
    logic [15:0] outputs;
    logic [31:0] rx;
    logic [31:0] full;
    logic [31:0] error;
    logic [31:0] police;
    outputs = '0;
    for (int port = 0; port < PORTS; port++) begin
      received[port] = 0;
      forwarded[port] = 0;
      sent_out[port] = 0;
    end
    for (int id = first; id < first + count; id++) begin
      int port;
      port = frame_port[id];
      if (!ports[port])
        continue;
      received[port]++;
      outputs = outputs | frame_mask[id];
      if (delivered[id] != 0) begin
        forwarded[port]++;
        if (delivered[id] != frame_mask[id])
          fail($sformatf("frame %0d (input %0d, link %h): delivered to %h, mask %h", id, port, frame_link[id],
                         delivered[id], frame_mask[id]));
      end
      for (int output_port = 0; output_port < PORTS; output_port++)
        if (delivered[id][output_port])
          sent_out[output_port]++;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port])
        continue;
      axil_read(12'h100 + 12'(32 * port), rx);
      axil_read(12'h108 + 12'(32 * port), full);
      axil_read(12'h10C + 12'(32 * port), error);
      axil_read(12'h110 + 12'(32 * port), police);
      $display("NOTE outcomes input %0d: %0d received, %0d forwarded, DROP_FULL %0d, DROP_ERROR %0d, %s %0d",
               port, rx, forwarded[port], full, error, "DROP_POLICE", police);
      if (rx != 32'(received[port]))
        fail($sformatf("input %0d: RX_FRAMES %0d, %0d frames sent", port, rx, received[port]));
      if (32'(forwarded[port]) + full + error + police != rx)
        fail($sformatf("input %0d: %0d forwarded + %0d + %0d + %0d dropped, RX_FRAMES %0d", port,
                       forwarded[port], full, error, police, rx));
      if (no_drops && (error != 0 || police != 0))
        fail($sformatf("input %0d: DROP_ERROR %0d and DROP_POLICE %0d, expected none", port, error, police));
    end
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      if (!outputs[output_port])
        continue;
      read_check(12'h104 + 12'(32 * output_port), 32'(sent_out[output_port]), 32'hFFFF_FFFF);
      read_check(12'h114 + 12'(32 * output_port), 32'd0, 32'hFFFF_FFFF);
    end
  endtask

  // Cycles from the link-ID beat on mac_rx to the same beat on mac_tx, for the
  // frames of a range that were sent
  task automatic report_delays(input int first, input int count, input int label);
    int sent;
    int least;
    int most;
    longint total;
    sent = 0;
    least = 0;
    most = 0;
    total = 0;
    for (int id = first; id < first + count; id++) begin
      int delay;
      if (sent_cycle[id] < 0 || link_cycle[id] < 0)
        continue;
      delay = sent_cycle[id] - link_cycle[id];
      if (sent == 0 || delay < least)
        least = delay;
      if (sent == 0 || delay > most)
        most = delay;
      total += delay;
      sent++;
    end
    if (sent == 0)
      fail($sformatf("delays %0d: no frame of %0d to %0d was sent", label, first, first + count - 1));
    else
      $display("NOTE delays %0d: %0d frames, link-ID beat to mac_tx %0d to %0d cycles, mean %0.1f", label, sent,
               least, most, real'(total) / real'(sent));
  endtask

  // Every input sends the same frames, each input later than the one before.
  // The n-th frame of each input must take the same number of cycles from
  // its link-ID beat to mac_tx as the n-th frame of the first input.
  task automatic check_same_delays(input int first, input int count);
    int rank [PORTS];
    int reference [int];
    int checked;
    string line;
    for (int port = 0; port < PORTS; port++)
      rank[port] = 0;
    checked = 0;
    line = "";
    for (int id = first; id < first + count; id++) begin
      int port;
      int delay;
      port = frame_port[id];
      if (sent_cycle[id] < 0 || link_cycle[id] < 0) begin
        fail($sformatf("same delays: frame %0d of input %0d was not sent", id, port));
        continue;
      end
      delay = sent_cycle[id] - link_cycle[id];
      if (!reference.exists(rank[port])) begin
        reference[rank[port]] = delay;
        line = {line, $sformatf(" %0d", delay)};
      end else if (delay != reference[rank[port]]) begin
        fail($sformatf("same delays: frame %0d (input %0d, number %0d) took %0d cycles, the first input's %0d",
                       id, port, rank[port], delay, reference[rank[port]]));
      end
      rank[port]++;
      checked++;
    end
    $display("NOTE same delays: %0d frames, link-ID beat to mac_tx by number%s", checked, line);
  endtask

  // The n-th frame of each input must be sent exactly when the n-th frame
  // of the first input was. Frames that may be refused must include one of
  // each outcome on the first input, so that a sweep is seen to straddle
  // the cycle in which admission changes.
  task automatic check_same_admission(input int first, input int count);
    int rank [PORTS];
    bit reference [int];
    int admitted;
    int refused;
    string line;
    for (int port = 0; port < PORTS; port++)
      rank[port] = 0;
    admitted = 0;
    refused = 0;
    line = "";
    for (int id = first; id < first + count; id++) begin
      int port;
      bit sent;
      port = frame_port[id];
      sent = delivered[id] != '0;
      if (!reference.exists(rank[port])) begin
        reference[rank[port]] = sent;
        if (frame_flags[id][FLAG_MAY_LOSE]) begin
          admitted += int'(sent);
          refused += int'(!sent);
          line = {line, sent ? " 1" : " 0"};
        end
      end else if (sent != reference[rank[port]]) begin
        fail($sformatf("same admission: frame %0d (input %0d, number %0d) %0s where the first input's was %0s",
                       id, port, rank[port], sent ? "sent" : "refused", sent ? "refused" : "sent"));
      end
      rank[port]++;
    end
    $display("NOTE same admission: frames that may be refused, sent by number%s", line);
    if (admitted == 0 || refused == 0)
      fail($sformatf("same admission: %0d of the frames that may be refused sent, %0d refused", admitted, refused));
  endtask

  // With cut_read set, rst_n falls cut_delay cycles after the cycle in
  // which a read of ID is accepted. That read must be answered with SLVERR
  // unless it is answered OKAY within RESET_REACH cycles of rst_n falling.
  task automatic core_reset(input int hold, input logic [11:0] write_address,
                            input logic [31:0] write_data, input logic [11:0] read_address,
                            input bit cut_read, input int cut_delay);
    logic [1:0] write_response;
    logic [1:0] read_response;
    int release_cycle;
    int ready_cycle;
    int waited;
    bit cut_answered;
    logic [1:0] cut_response;
    logic [31:0] cut_data;
    cut_answered = 1'b0;
    cut_response = 2'bxx;
    cut_data = 'x;
    @(negedge clk);
    if (cut_read) begin
      s_axil_araddr = 12'h000;
      s_axil_arvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge axil_clk);
        if (s_axil_rvalid === 1'b1) begin
          cut_answered = 1'b1;
          cut_response = s_axil_rresp;
          cut_data = s_axil_rdata;
        end
        waited++;
      end while (s_axil_arready !== 1'b1 && waited < 100);
      if (s_axil_arready !== 1'b1)
        fail("core reset: read of ID never accepted before the reset");
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      repeat (cut_delay) begin
        @(negedge clk);
        if (!cut_answered && s_axil_rvalid === 1'b1) begin
          cut_answered = 1'b1;
          cut_response = s_axil_rresp;
          cut_data = s_axil_rdata;
        end
      end
    end
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_released = 1'b0;
    core_reset_watch = 1'b1;
    tx_cut_allowed = 1'b1;
    release_cycle = cycle + hold;
    for (int id = 0; id < frame_count; id++)
      if (frame_mark[id] == -1)
        frame_mark[id] = release_cycle;
    while (cycle < release_cycle - 1) begin
      @(negedge clk);
      if (cut_read && !cut_answered && s_axil_rvalid === 1'b1) begin
        cut_answered = 1'b1;
        cut_response = s_axil_rresp;
        cut_data = s_axil_rdata;
        $display("NOTE core reset: cut read answered %0d cycles after rst_n fell", cycle - core_reset_cycle);
        if (cut_response !== 2'b10 && !(cut_response === 2'b00 && cycle - core_reset_cycle <= RESET_REACH))
          fail($sformatf("core reset: read cut by the reset answered %b %0d cycles after rst_n fell, expected SLVERR",
                         cut_response, cycle - core_reset_cycle));
        @(negedge clk);
      end
    end
    if (cut_read) begin
      if (!cut_answered)
        fail($sformatf("core reset: read cut by the reset not answered within %0d cycles", hold));
      else if (cut_response === 2'b00 && cut_data !== ID_VALUE)
        fail($sformatf("core reset: read answered before the reset returned %h", cut_data));
      $display("NOTE core reset: read cut by the reset answered %b", cut_response);
    end
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
        core_release_cycle = cycle;
      end
      axil_access(1'b1, write_address, write_data, 4'hF, 1'b1, read_address, write_response, last_read,
                  read_response);
    join
    if (write_response !== 2'b00 || read_response !== 2'b00)
      fail($sformatf("core reset: first accesses answered %b and %b", write_response, read_response));
    ready_cycle = cycle;
    while (mac_rx_tready !== 16'hFFFF && cycle < core_release_cycle + 2000)
      @(negedge clk);
    if (mac_rx_tready !== 16'hFFFF)
      fail("core reset: mac_rx_tready never rose");
    else if (cycle - core_release_cycle > 300)
      fail($sformatf("core reset: readies rose %0d cycles after rst_n", cycle - core_release_cycle));
    $display("NOTE core reset: readies high %0d cycles after rst_n rose", cycle - core_release_cycle);
    core_reset_watch = 1'b0;
    tx_cut_allowed = 1'b0;
  endtask

  task automatic axil_reset(input int hold, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [11:0] read_address, input int mode);
    logic [1:0] write_response;
    logic [1:0] read_response;
    int waited;
    logic [31:0] old_high;
    logic [31:0] old_low;
    logic [31:0] new_high;
    logic [31:0] new_low;
    logic [31:0] high;
    logic [31:0] low;
    bit address_done;
    bit data_done;
    if (mode == 2) begin
      axil_read(REG_TBL_DATA_HI, new_high);
      axil_read(REG_TBL_DATA_LO, new_low);
      axil_write(REG_TBL_CMD, 32'd1, 4'hF, 2'b00);
      axil_read(REG_TBL_DATA_HI, old_high);
      axil_read(REG_TBL_DATA_LO, old_low);
      axil_write(REG_TBL_DATA_HI, new_high, 4'hF, 2'b00);
      axil_write(REG_TBL_DATA_LO, new_low, 4'hF, 2'b00);
    end
    @(negedge clk);
    if (mode == 2) begin
      s_axil_awaddr = REG_TBL_CMD;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'd2;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done) && waited < 100) begin
        @(posedge axil_clk);
        if (s_axil_awready === 1'b1)
          address_done = 1'b1;
        if (s_axil_wready === 1'b1)
          data_done = 1'b1;
        @(negedge clk);
        if (address_done)
          s_axil_awvalid = 1'b0;
        if (data_done)
          s_axil_wvalid = 1'b0;
        waited++;
      end
      if (!(address_done && data_done))
        fail("AXI4-Lite reset: table write never accepted");
    end else if (mode == 0) begin
      s_axil_rready = 1'b0;
      s_axil_araddr = 12'h000;
      s_axil_arvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge axil_clk);
        waited++;
      end while (!(s_axil_arready === 1'b1) && waited < 100);
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      waited = 0;
      while (s_axil_rvalid !== 1'b1 && waited < 100) begin
        @(posedge axil_clk);
        waited++;
      end
      if (s_axil_rvalid !== 1'b1)
        fail("AXI4-Lite reset: read response never pending");
    end else begin
      s_axil_awaddr = REG_TBL_INDEX;
      s_axil_awvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge axil_clk);
        waited++;
      end while (!(s_axil_awready === 1'b1) && waited < 20);
    end
    if (mode != 2)
      @(negedge clk);
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(posedge axil_clk);
      if (edge_count >= 5 && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                              s_axil_rvalid} !== 5'b00000)
        fail($sformatf("AXI4-Lite reset: outputs %b %0d cycles after axil_rst_n fell",
                       {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid},
                       edge_count));
    end
    fork
      begin
        @(negedge clk);
        axil_rst_n = 1'b1;
        for (int edge_count = 1; edge_count <= 8; edge_count++) begin
          @(posedge axil_clk);
          if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b00000)
            fail($sformatf("AXI4-Lite reset: outputs %b %0d cycles after axil_rst_n rose",
                           {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                            s_axil_rvalid}, edge_count));
        end
      end
      axil_access(1'b1, write_address, write_data, 4'hF, 1'b1, read_address, write_response, last_read,
                  read_response);
    join
    if (write_response !== 2'b00 || read_response !== 2'b00)
      fail($sformatf("AXI4-Lite reset: first accesses answered %b and %b", write_response, read_response));

    // a table write cut by the reset either completed in the core or never reached it
    if (mode == 2) begin
      axil_write(REG_TBL_CMD, 32'd1, 4'hF, 2'b00);
      axil_read(REG_TBL_DATA_HI, high);
      axil_read(REG_TBL_DATA_LO, low);
      if ({high, low[31:21]} === {new_high, new_low[31:21]})
        $display("NOTE AXI4-Lite reset: the cut table write completed");
      else if ({high, low[31:21]} === {old_high, old_low[31:21]})
        $display("NOTE AXI4-Lite reset: the cut table write did not reach the table");
      else
        fail($sformatf("AXI4-Lite reset: entry %h_%h after a cut table write, neither %h_%h nor %h_%h",
                       high, low, old_high, old_low, new_high, new_low));
    end
  endtask

  // The credit that an accept leaves is the frame's arrival time plus the
  // gap. With one tick a cycle, every such credit of a group must stand at
  // the same distance from the cycle of its frame's link-ID beat, and that
  // distance must agree with a reading of TIME whose request and answer
  // cycles bracket the time base.
  task automatic arrival_credit(input logic [15:0] link, input int id, input int gap, input int slot,
                                input bit first);
    logic [31:0] high;
    logic [31:0] low;
    int offset;
    int least;
    int most;
    read_entry(link, high, low);
    if (link_cycle[id] < 0) begin
      fail($sformatf("arrival credit: frame %0d has no link-ID beat", id));
      return;
    end
    offset = (int'(low[20:0]) - gap - (link_cycle[id] + ARRIVAL_STAMP_CYCLE)) & TIME_MASK;
    if (first) begin
      arrival_reference = offset;
      arrival_reference_set = 1'b1;
      least = (time_slot[slot] - time_answered[slot]) & TIME_MASK;
      most = (time_slot[slot] - time_asked[slot]) & TIME_MASK;
      $display("NOTE arrival credit: time base %0d ticks ahead of the cycle count, TIME read gives %0d to %0d",
               offset, least, most);
      if (((offset - least) & TIME_MASK) > ((most - least) & TIME_MASK))
        fail($sformatf("link %h: credit %0d left by frame %0d puts the time base %0d ticks ahead, TIME %0d to %0d",
                       link, low[20:0], id, offset, least, most));
    end else if (!arrival_reference_set || offset != arrival_reference) begin
      fail($sformatf("link %h: credit %0d, expected %0d from frame %0d's arrival", link, low[20:0],
                     (link_cycle[id] + ARRIVAL_STAMP_CYCLE + arrival_reference + gap) & TIME_MASK, id));
    end
  endtask

  task automatic read_entry(input logic [15:0] link, output logic [31:0] high, output logic [31:0] low);
    axil_write(REG_TBL_INDEX, 32'(link), 4'hF, 2'b00);
    axil_write(REG_TBL_CMD, 32'd1, 4'hF, 2'b00);
    axil_read(REG_TBL_DATA_HI, high);
    axil_read(REG_TBL_DATA_LO, low);
  endtask

  task automatic race(input logic [15:0] link, input int trial, input int follow, input int old_output,
                      input int new_output, input int offset);
    logic [31:0] new_high;
    logic [31:0] new_low;
    logic [31:0] charged_low;
    logic [31:0] high;
    logic [31:0] low;
    int gap;
    int base;
    bit lookup_first;
    axil_read(REG_TBL_DATA_HI, new_high);
    axil_read(REG_TBL_DATA_LO, new_low);
    gap = int'({new_high[2:0], new_low[31:21]});
    charged_low = {new_low[31:21], 21'((new_low[20:0] + gap) & TIME_MASK)};

    @(posedge axil_clk);
    @(negedge clk);
    base = cycle + 40;
    queue_frame(trial, base);
    while (cycle < base - 1)
      @(negedge clk);
    axil_write(REG_TBL_CMD, 32'd2, 4'hF, 2'b00);
    wait_idle(60);

    lookup_first = delivered[trial] == 16'(1 << old_output);
    if (!lookup_first && delivered[trial] != 16'(1 << new_output))
      fail($sformatf("race offset %0d: trial frame delivered to %h", offset, delivered[trial]));
    frame_mask[trial] = lookup_first ? 16'(1 << old_output) : 16'(1 << new_output);
    race_order[offset] = lookup_first ? 1 : 2;

    read_entry(link, high, low);
    if (high !== new_high)
      fail($sformatf("race offset %0d: entry high word %h, written %h", offset, high, new_high));
    if (low !== (lookup_first ? new_low : charged_low))
      fail($sformatf("race offset %0d (%s): entry low word %h, expected %h", offset,
                     lookup_first ? "lookup first" : "write first", low,
                     lookup_first ? new_low : charged_low));

    frame_mask[follow] = lookup_first ? 16'(1 << new_output) : 16'h0000;
    queue_frame(follow, cycle + 2);
    wait_idle(60);
    if (delivered[follow] !== frame_mask[follow])
      fail($sformatf("race offset %0d: later frame delivered to %h, expected %h", offset,
                     delivered[follow], frame_mask[follow]));
    read_entry(link, high, low);
    if (high !== new_high || low !== charged_low)
      fail($sformatf("race offset %0d: entry after the later frame %h_%h, expected %h_%h", offset,
                     high, low, new_high, charged_low));
  endtask

  // The lookup issues in cycle 4 after the link-ID beat, so the first offset
  // at which the write wins is the one whose write issues in cycle 4, and an
  // offset k places the write in cycle first_write_first + 4 - k.
  function automatic void race_summary();
    int lookup_first;
    int write_first;
    int last_lookup_first;
    int first_write_first;
    string line;
    if (race_order.num() == 0)
      return;
    lookup_first = 0;
    write_first = 0;
    last_lookup_first = -1000;
    first_write_first = 1000;
    line = "";
    for (int offset = -100; offset <= 100; offset++) begin
      if (!race_order.exists(offset))
        continue;
      line = {line, race_order[offset] == 1 ? "L" : "W"};
      if (race_order[offset] == 1) begin
        lookup_first++;
        if (offset > last_lookup_first)
          last_lookup_first = offset;
      end else begin
        write_first++;
        if (offset < first_write_first)
          first_write_first = offset;
      end
    end
    $display("NOTE race: %0d trials, lookup first %0d, write first %0d, by offset %s", race_order.num(),
             lookup_first, write_first, line);
    if (last_lookup_first > first_write_first) begin
      fail("race: table order is not monotonic in the offset");
      return;
    end
    for (int table_cycle = 3; table_cycle <= 8; table_cycle++) begin
      int offset;
      offset = first_write_first + 4 - table_cycle;
      if (!race_order.exists(offset))
        fail($sformatf("race: no trial with the write in cycle %0d of the lookup", table_cycle));
      else begin
        string order;
        order = race_order[offset] == 1 ? "lookup first" : "write first";
        $display("NOTE race: write in cycle %0d of the lookup at offset %0d, %s", table_cycle, offset, order);
      end
    end
  endfunction

  // ==========================================================================
  // Operation interpreter
  // ==========================================================================

  task automatic run_operations();
    int pc;
    logic [7:0]  code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] data;
    pc = 0;
    while (!finished) begin
      {code, a, b, c, d, e} = op_memory[pc];
      pc++;
      case (code)
        OP_BEGIN: begin
          max_cycles = int'(b);
        end
        OP_END: begin
          race_summary();
          finish_run("");
        end
        OP_WRITE: axil_write(a[11:0], b, c[3:0], d[1:0]);
        OP_READ: begin
          logic [31:0] value;
          logic [1:0] unused_write;
          logic [1:0] response;
          axil_access(1'b0, '0, '0, '0, 1'b1, a[11:0], unused_write, value, response);
          if (response !== d[1:0])
            fail($sformatf("read %h: response %b, expected %b", a[11:0], response, d[1:0]));
          if ((value & c) !== (b & c))
            fail($sformatf("read %h: %h, expected %h (mask %h)", a[11:0], value, b, c));
        end
        OP_SEND: begin
          int mark;
          @(negedge clk);
          mark = cycle + 2;
          if (d == 0)
            last_mark = mark;
          for (int id = int'(b); id < int'(b) + int'(c); id++)
            queue_frame(id, d == 0 ? mark : -1);
        end
        OP_REPEAT: begin
          int mark;
          @(negedge clk);
          mark = cycle + 2;
          last_mark = mark;
          for (int round = 0; round < int'(e); round++)
            for (int id = int'(b); id < int'(b) + int'(c); id++)
              queue_frame(id, mark, round * int'(d));
        end
        OP_WAIT: wait_cycles(int'(b));
        OP_WAIT_MARK: begin
          while (cycle < last_mark + int'(b))
            @(negedge clk);
        end
        OP_WAIT_IDLE: wait_idle(int'(b));
        OP_CHECK_DELIVERED: check_delivered(int'(b), int'(c));
        OP_TREADY: begin
          for (int port = 0; port < PORTS; port++)
            if (b[port]) begin
              tready_mode[port] = int'(c);
              tready_low_per_256[port] = int'(d);
            end
        end
        OP_EXPECT_ORDER: begin
          if (int'(b) >= tx_log_count[a] || int'(b) >= LOG_DEPTH)
            fail($sformatf("output %0d: only %0d frames sent, expected frame %0d at position %0d",
                           a, tx_log_count[a], c, b));
          else if (tx_log[a][b] != int'(c))
            fail($sformatf("output %0d: frame %0d at position %0d, expected frame %0d", a,
                           tx_log[a][b], b, c));
        end
        OP_LOG_CLEAR: begin
          for (int port = 0; port < PORTS; port++)
            tx_log_count[port] = 0;
        end
        OP_TIME_READ: begin
          time_asked[a] = cycle;
          axil_read(REG_TIME, data);
          time_answered[a] = cycle;
          if (data[31:21] !== '0)
            fail($sformatf("TIME reads %h, bits above 20 set", data));
          time_slot[a] = int'(data & TIME_MASK);
        end
        OP_TIME_DIFF: begin
          int difference;
          difference = (time_slot[b] - time_slot[a]) & TIME_MASK;
          $display("NOTE time base advanced %0d ticks", difference);
          if (difference < int'(c) || difference > int'(d))
            fail($sformatf("TIME advanced %0d ticks, expected %0d to %0d", difference, c, d));
        end
        OP_WRITE_CREDIT: begin
          data = {b[31:21], 21'((time_slot[c] + int'(d)) & TIME_MASK)};
          axil_write(a[11:0], data, 4'hF, 2'b00);
        end
        OP_READ_CREDIT: begin
          int credit;
          axil_read(a[11:0], data);
          credit = int'(data[20:0]);
          if (data[31:21] !== b[31:21])
            fail($sformatf("read %h: %h, expected upper bits %h", a[11:0], data, b[31:21]));
          case (e[1:0])
            2'd0: if (credit != ((time_slot[c] + int'(d)) & TIME_MASK))
              fail($sformatf("credit %0d, expected %0d", credit, (time_slot[c] + int'(d)) & TIME_MASK));
            2'd1: if (((credit - int'(d) - time_slot[0]) & TIME_MASK)
                      > ((time_slot[1] - time_slot[0]) & TIME_MASK))
              fail($sformatf("credit %0d not moved to T - %0d for a T between %0d and %0d", credit,
                             (-int'(d)) & TIME_MASK, time_slot[0], time_slot[1]));
            default: begin
              int behind;
              behind = (time_slot[c] + int'(d) - credit) & TIME_MASK;
              if (behind > int'(e[31:8]))
                fail($sformatf("credit %0d last moved to T - %0d %0d ticks before T = %0d, more than %0d",
                               credit, (-int'(d)) & TIME_MASK, behind, time_slot[c], e[31:8]));
            end
          endcase
          if (e[2] && receive_idle())
            fail($sformatf("read %h: the load on the inputs ended before the read", a[11:0]));
        end
        OP_MEASURE: measure(int'(b), int'(c), int'(d));
        OP_POL_CHECK: begin
          axil_read(REG_POL_CYCLES, data);
          $display("NOTE POL_CYCLES %0d (expected %0d to %0d)", data, b, c);
          if (int'(data) > pol_max)
            pol_max = int'(data);
          if (int'(data) < int'(b) || int'(data) > int'(c))
            fail($sformatf("POL_CYCLES %0d, expected %0d to %0d", data, b, c));
        end
        OP_POL_FIGURE: begin
          $display("FIGURE policing_cycles %0d", pol_max);
          if (pol_max > int'(c))
            fail($sformatf("policing latency %0d cycles, above the required %0d", pol_max, c));
          if (pol_max != int'(b))
            fail($sformatf("policing latency %0d cycles, specified %0d", pol_max, b));
        end
        OP_CORE_RESET: core_reset(int'(a), b[11:0], c, d[11:0], e[0], int'(e[15:8]));
        OP_AXIL_RESET: axil_reset(int'(a), b[11:0], c, d[11:0], int'(e));
        OP_CHECK_LAST: begin
          if ((last_read & c) !== (b & c))
            fail($sformatf("access in the first cycle after reset read %h, expected %h", last_read, b));
        end
        OP_EXPECT_CUT: begin
          $display("NOTE transmit frames cut by the core reset: %h", tx_cut_mask);
          if ((tx_cut_mask & b[15:0]) == 0)
            fail("core reset cut no transmit frame");
        end
        OP_ACCOUNTS: check_accounts(b[15:0]);
        OP_READ_SUM: begin
          logic [31:0] first;
          logic [31:0] second;
          axil_read(a[11:0], first);
          axil_read(b[11:0], second);
          if (first + second !== c)
            fail($sformatf("read %h and %h: %0d + %0d, expected a sum of %0d", a[11:0], b[11:0], first,
                           second, c));
        end
        OP_OUTCOMES: check_outcomes(int'(b), int'(c), d[15:0], e[0]);
        OP_DELAYS: report_delays(int'(b), int'(c), int'(a));
        OP_SAME_DELAYS: check_same_delays(int'(b), int'(c));
        OP_SAME_ADMISSION: check_same_admission(int'(b), int'(c));
        // TIME after the last core reset, with b the TICK_CYCLES in force
        // since then and c the cycles by which the reset's end may follow
        // rst_n rising. TIME resets to 0 and advances one tick every b
        // cycles from the reset's end, which comes no earlier than rst_n
        // rising and at most c cycles after it (interface, sections 3.1 and
        // 4.1). The value read lies between the ticks of the cycles from
        // the reset's latest end to the request and those from rst_n rising
        // to the answer.
        OP_TIME_AFTER_RESET: begin
          int asked;
          int least;
          int most;
          asked = cycle - core_release_cycle;
          axil_read(REG_TIME, data);
          least = (asked - int'(c)) / int'(b) - 1;
          if (least < 0)
            least = 0;
          most = (cycle - core_release_cycle) / int'(b) + 1;
          $display("NOTE TIME reads %0d, %0d to %0d cycles after rst_n rose", data, asked,
                   cycle - core_release_cycle);
          if (data[31:21] !== '0 || int'(data) < least || int'(data) > most)
            fail($sformatf("TIME reads %0d after the core reset, expected %0d to %0d", data, least, most));
        end
        OP_ARRIVAL_CREDIT: arrival_credit(a[15:0], int'(b), int'(c), int'(d), e[0]);
        OP_RACE: race(a[15:0], int'(b), int'(c), int'(d[15:8]), int'(d[7:0]), int'(e));
        OP_SAME_CYCLE: begin
          logic [1:0] write_response;
          logic [1:0] read_response;
          axil_access(1'b1, a[11:0], b, 4'hF, 1'b1, a[11:0], write_response, data, read_response);
          if (write_response !== 2'b00 || read_response !== 2'b00)
            fail($sformatf("same-cycle access %h: responses %b %b", a[11:0], write_response, read_response));
          if ((data & c) !== (b & c))
            fail($sformatf("same-cycle read of %h returned %h, written %h", a[11:0], data, b));
        end
        OP_NOTE: begin
          phase = int'(b);
          $display("NOTE phase %0d done at cycle %0d, %0d errors so far", b, cycle, errors);
        end
        default: finish_run($sformatf("unknown operation %h at %0d", code, pc - 1));
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string operation_file;
    string frames_file;
    logic [31:0] seed_word;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watch=%d", watch_port))
      watch_port = -1;
    if (test_name == "random")
      test_name = $sformatf("random_%0d", seed);

    for (int index = 0; index < MAX_OPS; index++)
      op_memory[index] = '0;
    for (int index = 0; index < MAX_FRAMES; index++)
      frame_memory[index] = '0;
    operation_file = $sformatf("tests/cases/%s_ops.hex", test_name);
    frames_file = $sformatf("tests/cases/%s_frames.hex", test_name);
    $readmemh(operation_file, op_memory);
    $readmemh(frames_file, frame_memory);
    if (op_memory[0][159:152] != OP_BEGIN) begin
      $display("ERROR no case file %s", operation_file);
      $display("BENCH FAIL");
      $finish;
    end
    frame_count = int'(op_memory[0][95:64]);

    for (int id = 0; id < MAX_FRAMES; id++) begin
      logic [159:0] record;
      record = frame_memory[id];
      frame_flags[id] = record[159:152];
      frame_port[id] = int'(record[143:128]);
      frame_start[id] = int'(record[127:96]);
      frame_length[id] = int'(record[95:80]);
      frame_link[id] = record[79:64];
      frame_seed[id] = record[63:48];
      frame_mask[id] = record[47:32];
      frame_fcs[id] = record[31:0];
      frame_mark[id] = -2;
      delivered[id] = '0;
      link_cycle[id] = -1;
      sent_cycle[id] = -1;
    end

    seed_word = 32'(seed) * 32'h2545_F491 + 32'h1234_5678;
    for (int port = 0; port < PORTS; port++) begin
      rx_head[port] = 0;
      rx_tail[port] = 0;
      rx_frame[port] = -1;
      rx_beat[port] = 0;
      rx_noise[port] = seed_word ^ (32'h9E37_79B9 * 32'(port + 1));
      tx_count[port] = 0;
      tx_in_frame[port] = 1'b0;
      tx_stalled[port] = 1'b0;
      tx_gap[port] = 1'b0;
      tx_log_count[port] = 0;
      tready_mode[port] = 1;
      tready_low_per_256[port] = 0;
      tready_noise[port] = seed_word ^ (32'h85EB_CA6B * 32'(port + 7));
      for (int source = 0; source < PORTS; source++) begin
        tx_order[source][port][0] = -1;
        tx_order[source][port][1] = -1;
      end
    end
    mac_rx_tvalid = '0;
    mac_rx_tdata = '0;
    mac_rx_tkeep = '0;
    mac_rx_tlast = '0;
    mac_rx_tuser = '0;
    rx_valid_drive = '0;
    rx_data_drive = '0;
    rx_keep_drive = '0;
    rx_last_drive = '0;
    rx_user_drive = '0;

    // power-up: both resets together
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (mac_rx_tready !== 16'hFFFF && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (mac_rx_tready !== 16'hFFFF) begin
        $display("ERROR mac_rx_tready not high 2000 cycles after reset (%h)", mac_rx_tready);
        $display("BENCH FAIL");
        $finish;
      end
      $display("NOTE test %s: readies high %0d cycles after reset", test_name, waited);
    end
    checking = 1'b1;
    run_operations();
  end

endmodule
