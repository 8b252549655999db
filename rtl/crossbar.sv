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

endmodule
