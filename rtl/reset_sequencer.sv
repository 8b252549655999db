// ============================================================================
// reset_sequencer.sv   Core reset entry and exit ordering
// ============================================================================

module reset_sequencer (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic sweep_done,
  output logic logic_rst_n,
  output logic frame_rst_n,
  output logic cfg_run,
  output logic core_ready
);

  typedef enum logic [1:0] {
    WAIT_ENTRY,
    WAIT_RELEASE,
    WAIT_SWEEP,
    RUN
  } state_t;

  state_t     state;
  logic [3:0] delay_line;
  logic       frame_reset_q;

  // ==========================================================================
  // Logic reset delay
  // ==========================================================================

  // The logic reset follows the synchronized reset by four cycles. The readies
  // fall at most two cycles after cfg_run (partition boundary registers), so
  // they are low at the pins two cycles before the top's units are reset and
  // three before the partitions, which register rst_n once more. The line has
  // no reset of its own, because it carries the reset.
  always_ff @(posedge clk) begin
    delay_line <= {delay_line[2:0], core_rst_n};
  end

  assign logic_rst_n = delay_line[3] | scan_en;

  // ==========================================================================
  // Run and ready control
  // ==========================================================================

  // The sequence restarts on every synchronized reset, however short, and
  // waits for the delayed reset to pass so a stale sweep_done is never taken.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state      <= WAIT_ENTRY;
      cfg_run    <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      case (state)
        WAIT_ENTRY: begin
          if (!delay_line[3]) begin
            state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (delay_line[3]) begin
            state <= WAIT_SWEEP;
          end
        end
        WAIT_SWEEP: begin
          if (sweep_done) begin
            state      <= RUN;
            cfg_run    <= 1'b1;
            core_ready <= 1'b1;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // ==========================================================================
  // Framing reset
  // ==========================================================================

  // Low only while both resets are active, which is the power-up case. The
  // AXI4-Lite reset comes from an axil_clk register and is a level here.
  always_ff @(posedge clk) begin
    frame_reset_q <= core_rst_n | axil_rst_n;
  end

  assign frame_rst_n = frame_reset_q | scan_en;

endmodule
