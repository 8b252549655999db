// ============================================================================
// age_matrix.sv   Request age order of 16 requesters
// ============================================================================

module age_matrix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  raise,
  output logic [255:0] older
);

  // Pair index
  function automatic int pair(input int i, input int k);
    return i * 15 - (i * (i - 1)) / 2 + k - i - 1;
  endfunction

  // Only the 120 pairs i < k are stored, a set bit meaning that request i is
  // older than request k. A raised request becomes younger than every other
  // one, and requests raised together keep the lower index older.
  logic [119:0] upper;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int k = i + 1; k < 16; k++) begin
        if (!rst_n) begin
          upper[pair(i, k)] <= 1'b1;
        end else if (raise[k]) begin
          upper[pair(i, k)] <= 1'b1;
        end else if (raise[i]) begin
          upper[pair(i, k)] <= 1'b0;
        end
      end
    end
  end

  // Full matrix, older[16 i + k]
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (k > i) begin
          older[16*i+k] = upper[pair(i, k)];
        end else if (k < i) begin
          older[16*i+k] = !upper[pair(k, i)];
        end else begin
          older[16*i+k] = 1'b0;
        end
      end
    end
  end

endmodule
