// ============================================================================
// policer.sv   Virtual-link table lookup and account test
// ============================================================================

module policer (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sweep_done,
  input  logic [15:0]  tick_cycles,
  output logic [20:0]  time_now,
  input  logic [15:0]  req_valid,
  input  logic [255:0] req_id,
  output logic [15:0]  rsp_valid,
  output logic [15:0]  rsp_accept,
  output logic [255:0] rsp_mask,
  output logic [15:0]  rsp_prio,
  output logic [175:0] rsp_maxlen,
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [9:0]   tbl_index,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_ready,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata
);

endmodule
