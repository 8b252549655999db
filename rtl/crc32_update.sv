// ============================================================================
// crc32_update.sv   CRC-32 register update over one to four bytes
// ============================================================================

module crc32_update (
  input  logic        start,         // take the initial value in place of crc
  input  logic [31:0] crc,
  input  logic [31:0] data,
  input  logic [1:0]  byte_count,    // 0 stands for four bytes
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL    = 32'hFFFFFFFF;

  // Bit-serial reflected update, used only on constants
  function automatic logic [31:0] advance(
    input logic [31:0] state,
    input logic [31:0] bytes,
    input int          count
  );
    logic [31:0] value;
    value = state;
    for (int bit_index = 0; bit_index < 8 * count; bit_index++) begin
      if (value[0] ^ bytes[bit_index])
        value = (value >> 1) ^ POLYNOMIAL;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // The update is linear, so each result bit is a flat XOR of register and
  // data bits. The initial value enters as a constant after the register
  // terms, which keeps the frame-start select off the XOR trees.
  logic [31:0] state_term [4];
  logic [31:0] data_term  [4];
  logic [31:0] after      [4];

  always_comb begin
    for (int width = 1; width <= 4; width++) begin
      state_term[width-1] = '0;
      data_term[width-1] = '0;
      for (int b = 0; b < 32; b++) begin
        if (crc[b])
          state_term[width-1] = state_term[width-1] ^ advance(32'd1 << b, 32'd0, width);
      end
      for (int b = 0; b < 8 * width; b++) begin
        if (data[b])
          data_term[width-1] = data_term[width-1] ^ advance(32'd0, 32'd1 << b, width);
      end
      after[width-1] = (start ? advance(INITIAL, 32'd0, width) : state_term[width-1])
                       ^ data_term[width-1];
    end

    case (byte_count)
      2'd1:    crc_next = after[0];
      2'd2:    crc_next = after[1];
      2'd3:    crc_next = after[2];
      default: crc_next = after[3];
    endcase
  end

endmodule
