// ============================================================================
// output_arbiter.sv   Age-ordered grant and FIFO credit per output
// ============================================================================

module output_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  wait_limit,
  input  logic [15:0]  req_valid,
  input  logic [255:0] req_mask,
  input  logic [15:0]  req_prio,
  input  logic [143:0] req_words,
  output logic [15:0]  gnt_done,
  output logic [15:0]  gnt_any,
  input  logic [143:0] return_hp,
  input  logic [143:0] return_lp,
  output logic [15:0]  drop_wait,
  output logic [15:0]  xb_grant_valid,
  output logic [63:0]  xb_grant_input,
  output logic [15:0]  xb_grant_prio,
  output logic [143:0] xb_grant_words,
  output logic [15:0]  xb_frame_start,
  input  logic [15:0]  xb_frame_end
);

  localparam logic [8:0] FIFO_WORDS = 9'd256;

  // ==========================================================================
  // Request state per input
  // ==========================================================================

  logic [15:0]  active;
  logic [15:0]  ignore;
  logic [15:0]  granted_any;
  logic [15:0]  expire;
  logic [15:0]  wait_count [16];
  logic [15:0]  pending [16];
  logic [15:0]  raise;
  logic [15:0]  done;

  // ==========================================================================
  // State per output
  // ==========================================================================

  logic [15:0]  busy;
  logic [15:0]  ahead;
  logic [3:0]   current [16];
  logic [8:0]   free_hp [16];
  logic [8:0]   free_lp [16];
  logic [15:0]  qualified [16];

  // ==========================================================================
  // Age order
  // ==========================================================================

  logic [255:0] older;

  always_comb begin
    raise = req_valid & ~active & ~ignore;
  end

  age_matrix u_age (
    .clk   (clk),
    .rst_n (rst_n),
    .raise (raise),
    .older (older)
  );

  // ==========================================================================
  // Grant pick per output
  // ==========================================================================

  logic [15:0]  waiting [16];
  logic [15:0]  oldest [16];
  logic [15:0]  available [16];
  logic [15:0]  grant [16];
  logic [15:0]  drop [16];
  logic [15:0]  grant_valid;
  logic [15:0]  grant_prio;
  logic [8:0]   grant_words [16];
  logic [3:0]   grant_input [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        waiting[j][i] = pending[i][j];
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_pick
    oldest_pick u_pick (
      .request (waiting[j]),
      .older   (older),
      .oldest  (oldest[j])
    );
  end

  // A younger request never passes the oldest one, so the oldest waiting
  // request either qualifies or blocks the output for this cycle.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        available[j][i] = !busy[j] || (current[j] == 4'(i) && !ahead[j]);
      end
      grant[j] = oldest[j] & qualified[j] & available[j];
      grant_valid[j] = |grant[j];
      grant_prio[j] = |(grant[j] & req_prio);
      grant_words[j] = '0;
      grant_input[j] = '0;
      for (int i = 0; i < 16; i++) begin
        grant_words[j] = grant_words[j] | (req_words[9*i +: 9] & {9{grant[j][i]}});
        grant_input[j] = grant_input[j] | (4'(i) & {4{grant[j][i]}});
      end
    end
  end

  // Wait expiry drops the request at every output that has not granted it
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        drop[j][i] = expire[i] & pending[i][j] & !grant[j][i];
      end
    end
  end

  // ==========================================================================
  // Request state update
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      done[i] = active[i] & ~|pending[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        active[i] <= 1'b0;
        ignore[i] <= 1'b0;
        granted_any[i] <= 1'b0;
        pending[i] <= '0;
      end else if (raise[i]) begin
        active[i] <= 1'b1;
        granted_any[i] <= 1'b0;
        pending[i] <= req_mask[16*i +: 16];
      end else begin
        active[i] <= active[i] & !done[i];
        ignore[i] <= done[i] | (ignore[i] & req_valid[i]);
        for (int j = 0; j < 16; j++) begin
          if (grant[j][i]) begin
            granted_any[i] <= 1'b1;
          end
          if (grant[j][i] || drop[j][i]) begin
            pending[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Wait counter, with its limit compared one cycle ahead
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        wait_count[i] <= '0;
        expire[i] <= 1'b0;
      end else if (raise[i]) begin
        wait_count[i] <= 16'd1;
        expire[i] <= (wait_limit <= 16'd1);
      end else if (active[i]) begin
        if (wait_count[i] != 16'hFFFF) begin
          wait_count[i] <= wait_count[i] + 16'd1;
        end
        expire[i] <= expire[i] | (wait_limit <= wait_count[i] + 16'd1);
      end else begin
        expire[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Qualification, registered one cycle ahead
  // ==========================================================================

  // The count compared here lags the grant by two cycles. An output that
  // grants is busy until that frame has crossed, except for the next request
  // of the same input, which is raised four cycles after the grant at the
  // earliest. No grant can meet a count that misses an earlier one.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        if (!rst_n) begin
          qualified[j][i] <= 1'b0;
        end else if (req_prio[i]) begin
          qualified[j][i] <= free_hp[j] >= req_words[9*i +: 9];
        end else begin
          qualified[j][i] <= free_lp[j] >= req_words[9*i +: 9];
        end
      end
    end
  end

  // ==========================================================================
  // Free words and busy state per output
  // ==========================================================================

  // The reservation is taken from the registered grant, one cycle after the
  // pick, to keep the subtraction out of the grant loop.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (!rst_n) begin
        free_hp[j] <= FIFO_WORDS;
        free_lp[j] <= FIFO_WORDS;
      end else begin
        free_hp[j] <= free_hp[j] + return_hp[9*j +: 9] - (xb_grant_words[9*j +: 9] & {9{xb_grant_valid[j] & xb_grant_prio[j]}});
        free_lp[j] <= free_lp[j] + return_lp[9*j +: 9] - (xb_grant_words[9*j +: 9] & {9{xb_grant_valid[j] & !xb_grant_prio[j]}});
      end
    end
  end

  // A grant to a busy output is the grant ahead. A frame end in the same
  // cycle promotes it at once, as the crossbar does.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (!rst_n) begin
        busy[j] <= 1'b0;
        ahead[j] <= 1'b0;
        current[j] <= '0;
      end else if (grant_valid[j] && !busy[j]) begin
        busy[j] <= 1'b1;
        ahead[j] <= 1'b0;
        current[j] <= grant_input[j];
      end else if (grant_valid[j]) begin
        ahead[j] <= !xb_frame_end[j];
      end else if (xb_frame_end[j] && ahead[j]) begin
        ahead[j] <= 1'b0;
      end else if (xb_frame_end[j]) begin
        busy[j] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Wait drops
  // ==========================================================================

  // Requests raised together can expire together at one output, while
  // drop_wait carries one drop per cycle. The drops not yet reported are
  // counted and given out one per cycle.
  logic [4:0] drop_backlog [16];
  logic [4:0] drop_total [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      drop_total[j] = drop_backlog[j];
      for (int i = 0; i < 16; i++) begin
        drop_total[j] = drop_total[j] + 5'(drop[j][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (!rst_n) begin
        drop_backlog[j] <= '0;
        drop_wait[j] <= 1'b0;
      end else begin
        drop_backlog[j] <= (drop_total[j] == 5'd0) ? 5'd0 : drop_total[j] - 5'd1;
        drop_wait[j] <= drop_total[j] != 5'd0;
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_done <= '0;
      gnt_any <= '0;
      xb_frame_start <= '0;
      xb_grant_valid <= '0;
    end else begin
      gnt_done <= done;
      gnt_any <= done & granted_any;
      xb_frame_start <= done & granted_any;
      xb_grant_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      xb_grant_input[4*j +: 4] <= grant_input[j];
      xb_grant_prio[j] <= grant_prio[j];
      xb_grant_words[9*j +: 9] <= grant_words[j];
    end
  end

endmodule
