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

  // Bit-serial reflected update, run on constants only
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

  typedef logic [31:0] columns_t [32];

  function automatic columns_t state_columns(input int count);
    columns_t columns;
    for (int b = 0; b < 32; b++)
      columns[b] = advance(32'd1 << b, 32'd0, count);
    return columns;
  endfunction

  function automatic columns_t data_columns(input int count);
    columns_t columns;
    for (int b = 0; b < 32; b++)
      columns[b] = advance(32'd0, 32'd1 << b, count);
    return columns;
  endfunction

  // The update is linear, so each result bit is a flat XOR of register and
  // data bits. The initial value enters as a constant after the register
  // terms, which keeps the frame-start select off the XOR trees.
  localparam columns_t STATE_ONE   = state_columns(1);
  localparam columns_t STATE_TWO   = state_columns(2);
  localparam columns_t STATE_THREE = state_columns(3);
  localparam columns_t STATE_FOUR  = state_columns(4);
  localparam columns_t DATA_ONE    = data_columns(1);
  localparam columns_t DATA_TWO    = data_columns(2);
  localparam columns_t DATA_THREE  = data_columns(3);
  localparam columns_t DATA_FOUR   = data_columns(4);

  logic [31:0] state_term [4];
  logic [31:0] data_term  [4];
  logic [31:0] after      [4];

  always_comb begin
    state_term = '{default: '0};
    data_term = '{default: '0};
    for (int b = 0; b < 32; b++) begin
      if (crc[b]) begin
        state_term[0] = state_term[0] ^ STATE_ONE[b];
        state_term[1] = state_term[1] ^ STATE_TWO[b];
        state_term[2] = state_term[2] ^ STATE_THREE[b];
        state_term[3] = state_term[3] ^ STATE_FOUR[b];
      end
      if (data[b]) begin
        if (b < 8)
          data_term[0] = data_term[0] ^ DATA_ONE[b];
        if (b < 16)
          data_term[1] = data_term[1] ^ DATA_TWO[b];
        if (b < 24)
          data_term[2] = data_term[2] ^ DATA_THREE[b];
        data_term[3] = data_term[3] ^ DATA_FOUR[b];
      end
    end

    after[0] = (start ? advance(INITIAL, 32'd0, 1) : state_term[0]) ^ data_term[0];
    after[1] = (start ? advance(INITIAL, 32'd0, 2) : state_term[1]) ^ data_term[1];
    after[2] = (start ? advance(INITIAL, 32'd0, 3) : state_term[2]) ^ data_term[2];
    after[3] = (start ? advance(INITIAL, 32'd0, 4) : state_term[3]) ^ data_term[3];

    case (byte_count)
      2'd1:    crc_next = after[0];
      2'd2:    crc_next = after[1];
      2'd3:    crc_next = after[2];
      default: crc_next = after[3];
    endcase
  end

endmodule
