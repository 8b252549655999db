// ============================================================================
// oldest_pick.sv   One-hot pick of the oldest request
// ============================================================================

module oldest_pick (
  input  logic [15:0]  request,
  input  logic [255:0] older,
  output logic [15:0]  oldest
);

  // Flat AND of 16 terms per requester, no priority chain
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      oldest[i] = request[i];
      for (int k = 0; k < 16; k++) begin
        if (k != i) begin
          oldest[i] = oldest[i] & (older[16*i+k] | !request[k]);
        end
      end
    end
  end

endmodule
