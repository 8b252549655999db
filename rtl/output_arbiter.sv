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

endmodule
