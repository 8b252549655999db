// ============================================================================
// reset_sync.sv   Two-stage reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage;

  // Assertion and release both take two edges, because the kit's flops have
  // no asynchronous reset.
  always_ff @(posedge clk) begin
    stage      <= rst_async_n;
    rst_sync_n <= stage;
  end

endmodule
