// ============================================================================
// crc32_update.sv   CRC-32 register update over one to four bytes
// ============================================================================

module crc32_update (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  input  logic [1:0]  byte_count,    // 0 stands for four bytes
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Bit-serial reflected update, unrolled into an XOR network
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

  // Four parallel widths and a select, so the narrow cases do not sit
  // behind the XOR depth of the wide one.
  logic [31:0] after_one;
  logic [31:0] after_two;
  logic [31:0] after_three;
  logic [31:0] after_four;

  always_comb begin
    after_one = advance(crc, data, 1);
    after_two = advance(crc, data, 2);
    after_three = advance(crc, data, 3);
    after_four = advance(crc, data, 4);
    case (byte_count)
      2'd1:    crc_next = after_one;
      2'd2:    crc_next = after_two;
      2'd3:    crc_next = after_three;
      default: crc_next = after_four;
    endcase
  end

endmodule
