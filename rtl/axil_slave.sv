// ============================================================================
// axil_slave.sv   AXI4-Lite slave and register request side
// ============================================================================

module axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_ready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        csr_request,
  output logic        csr_write,
  output logic [9:0]  csr_address,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    RELEASE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  settle;
  logic        bus_ready;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_address;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        write_pending;
  logic        read_pending;
  logic        issue;
  logic        response_taken;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;

  // ==========================================================================
  // Reset settle count
  // ==========================================================================

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      settle <= '0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  // core_ready is a core_clk register that changes at most once per reset,
  // so it is sampled here directly.
  assign bus_ready = core_ready && settle == 3'd7;

  // ==========================================================================
  // Channel handshakes
  // ==========================================================================

  assign write_address_taken = s_axil_awvalid && s_axil_awready;
  assign write_data_taken    = s_axil_wvalid && s_axil_wready;
  assign read_address_taken  = s_axil_arvalid && s_axil_arready;
  assign response_taken      = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

  // A complete write is served ahead of a waiting read
  assign write_pending = write_address_held && write_data_held;
  assign read_pending  = read_address_held && !write_pending;
  assign issue         = state == IDLE && (write_pending || read_pending);

  // ==========================================================================
  // Transaction state
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (issue) begin
          state_next = core_ready ? REQUEST : RESPOND;
        end
      end
      REQUEST: begin
        if (!core_ready || csr_ack) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (response_taken) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!csr_ack) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    write_address_held_next = write_address_held || write_address_taken;
    write_data_held_next    = write_data_held || write_data_taken;
    read_address_held_next  = read_address_held || read_address_taken;
    if (issue && write_pending) begin
      write_address_held_next = 1'b0;
      write_data_held_next    = 1'b0;
    end
    if (issue && read_pending) begin
      read_address_held_next = 1'b0;
    end
  end

  // The reset state waits for the acknowledge to fall, in case this side was
  // reset in the middle of a transfer.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state              <= RELEASE;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
    end else begin
      state              <= state_next;
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
    end
  end

  // ==========================================================================
  // Address and data holding
  // ==========================================================================

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
      read_address  <= '0;
    end else begin
      if (write_address_taken) begin
        write_address <= s_axil_awaddr[11:2];
      end
      if (write_data_taken) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
      if (read_address_taken) begin
        read_address <= s_axil_araddr[11:2];
      end
    end
  end

  // ==========================================================================
  // Readies
  // ==========================================================================

  // Readies are registered and only high in IDLE, so at most one transaction
  // is accepted per channel before it is served.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= bus_ready && state_next == IDLE && !write_address_held_next;
      s_axil_wready  <= bus_ready && state_next == IDLE && !write_data_held_next;
      s_axil_arready <= bus_ready && state_next == IDLE && !read_address_held_next;
    end
  end

  // ==========================================================================
  // Request to the core domain
  // ==========================================================================

  // The request is held until the acknowledge is seen, and dropped at once
  // when the core domain stops being ready, so a core reset ends the
  // transaction here with SLVERR.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      csr_request <= 1'b0;
      csr_write   <= 1'b0;
      csr_address <= '0;
      csr_wdata   <= '0;
      csr_wstrb   <= '0;
    end else if (issue && core_ready) begin
      csr_request <= 1'b1;
      csr_write   <= write_pending;
      csr_address <= write_pending ? write_address : read_address;
      csr_wdata   <= write_data;
      csr_wstrb   <= write_pending ? write_strobe : 4'b0000;
    end else if (state == REQUEST && (!core_ready || csr_ack)) begin
      csr_request <= 1'b0;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      s_axil_rdata  <= '0;
    end else begin
      if (issue && !core_ready) begin
        s_axil_bvalid <= write_pending;
        s_axil_bresp  <= RESP_SLVERR;
        s_axil_rvalid <= read_pending;
        s_axil_rresp  <= RESP_SLVERR;
        s_axil_rdata  <= '0;
      end else if (state == REQUEST && (!core_ready || csr_ack)) begin
        s_axil_bvalid <= csr_write;
        s_axil_bresp  <= core_ready ? RESP_OKAY : RESP_SLVERR;
        s_axil_rvalid <= !csr_write;
        s_axil_rresp  <= core_ready ? RESP_OKAY : RESP_SLVERR;
        s_axil_rdata  <= core_ready ? csr_rdata : 32'd0;
      end else if (response_taken) begin
        s_axil_bvalid <= 1'b0;
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
