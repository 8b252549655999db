// ============================================================================
// crossbar.sv   16 x 16 frame crossbar with registered outputs
// ============================================================================

module crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic [15:0]  in_valid,
  input  logic [15:0]  in_last,
  input  logic [15:0]  in_good,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic [15:0]  out_valid,
  output logic [15:0]  out_last,
  output logic [15:0]  out_good,
  output logic [15:0]  out_prio,
  output logic [143:0] out_words,
  input  logic [15:0]  xb_grant_valid,
  input  logic [63:0]  xb_grant_input,
  input  logic [15:0]  xb_grant_prio,
  input  logic [143:0] xb_grant_words,
  input  logic [15:0]  xb_frame_start,
  output logic [15:0]  xb_frame_end
);

  // ==========================================================================
  // Frame counts per input
  // ==========================================================================

  // Counts are kept modulo 4. At most two frames of one input are granted
  // and unfinished, so a two-bit sequence number is never ambiguous.
  logic [1:0]  started [16];
  logic [1:0]  ended [16];
  logic [1:0]  ended_next [16];
  logic [15:0] in_end;

  always_comb begin
    in_end = in_valid & in_last;
    for (int i = 0; i < 16; i++) begin
      ended_next[i] = ended[i] + 2'(in_end[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        started[i] <= '0;
        ended[i] <= '0;
      end else begin
        started[i] <= started[i] + 2'(xb_frame_start[i]);
        ended[i] <= ended_next[i];
      end
    end
  end

  // ==========================================================================
  // Output slices
  // ==========================================================================

  for (genvar j = 0; j < 16; j++) begin : g_output

    // Current frame, and the grant ahead for the same input
    logic        current_valid;
    logic [3:0]  current_input;
    logic [15:0] current_select;
    logic [1:0]  current_sequence;
    logic        current_prio;
    logic [8:0]  current_words;
    logic        ahead_valid;
    logic [1:0]  ahead_sequence;
    logic        ahead_prio;
    logic [8:0]  ahead_words;
    logic [15:0] select;

    // Incoming grant
    logic [15:0] grant_input;
    logic [1:0]  grant_sequence;
    logic [1:0]  grant_ended;
    logic [1:0]  current_ended;

    always_comb begin
      grant_input = '0;
      grant_input[xb_grant_input[4*j +: 4]] = 1'b1;
      current_select = '0;
      current_select[current_input] = 1'b1;
      grant_sequence = '0;
      grant_ended = '0;
      current_ended = '0;
      for (int i = 0; i < 16; i++) begin
        grant_sequence = grant_sequence | (started[i] & {2{grant_input[i]}});
        grant_ended = grant_ended | (ended_next[i] & {2{grant_input[i]}});
        current_ended = current_ended | (ended_next[i] & {2{current_select[i]}});
      end
    end

    // Beat selection
    logic [31:0] beat_data;
    logic [3:0]  beat_keep;
    logic        beat_valid;
    logic        beat_last;
    logic        beat_good;
    logic        frame_end;

    always_comb begin
      beat_data = '0;
      beat_keep = '0;
      beat_valid = 1'b0;
      beat_last = 1'b0;
      beat_good = 1'b0;
      for (int i = 0; i < 16; i++) begin
        beat_data = beat_data | (in_data[32*i +: 32] & {32{select[i]}});
        beat_keep = beat_keep | (in_keep[4*i +: 4] & {4{select[i]}});
        beat_valid = beat_valid | (in_valid[i] & select[i]);
        beat_last = beat_last | (in_last[i] & select[i]);
        beat_good = beat_good | (in_good[i] & select[i]);
      end
      frame_end = beat_valid & beat_last;
    end

    // Frame sequencing. An output takes its frame's beats while the input's
    // count of ended frames equals the frame's sequence number. The count is
    // compared as it will stand in the next cycle, so a frame may start in
    // the cycle after the previous frame of its input ends.
    logic        slot_free;
    logic        next_valid;
    logic [3:0]  next_input;
    logic [15:0] next_select;
    logic        next_pass;

    always_comb begin
      slot_free = !current_valid || frame_end;
      next_valid = current_valid;
      next_input = current_input;
      next_select = current_select;
      next_pass = current_valid && current_ended == current_sequence;
      if (slot_free && ahead_valid) begin
        next_valid = 1'b1;
        next_pass = current_ended == ahead_sequence;
      end else if (slot_free && xb_grant_valid[j]) begin
        next_valid = 1'b1;
        next_input = xb_grant_input[4*j +: 4];
        next_select = grant_input;
        next_pass = grant_ended == grant_sequence;
      end else if (slot_free) begin
        next_valid = 1'b0;
        next_pass = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_valid <= 1'b0;
        current_input <= '0;
        ahead_valid <= 1'b0;
        select <= '0;
      end else begin
        current_valid <= next_valid;
        current_input <= next_input;
        select <= next_select & {16{next_pass}};
        if (slot_free && ahead_valid) begin
          ahead_valid <= xb_grant_valid[j];
        end else if (!slot_free && xb_grant_valid[j]) begin
          ahead_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slot_free && ahead_valid) begin
        current_sequence <= ahead_sequence;
        current_prio <= ahead_prio;
        current_words <= ahead_words;
      end else if (slot_free && xb_grant_valid[j]) begin
        current_sequence <= grant_sequence;
        current_prio <= xb_grant_prio[j];
        current_words <= xb_grant_words[9*j +: 9];
      end
      if (xb_grant_valid[j] && (!slot_free || ahead_valid)) begin
        ahead_sequence <= grant_sequence;
        ahead_prio <= xb_grant_prio[j];
        ahead_words <= xb_grant_words[9*j +: 9];
      end
    end

    // Output register above the destination partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[j] <= 1'b0;
        out_last[j] <= 1'b0;
        out_good[j] <= 1'b0;
        xb_frame_end[j] <= 1'b0;
      end else begin
        out_valid[j] <= beat_valid;
        out_last[j] <= beat_last;
        out_good[j] <= beat_good;
        xb_frame_end[j] <= frame_end;
      end
    end

    always_ff @(posedge clk) begin
      out_data[32*j +: 32] <= beat_data;
      out_keep[4*j +: 4] <= beat_keep;
      out_prio[j] <= current_prio;
      out_words[9*j +: 9] <= current_words;
    end

  end

endmodule
