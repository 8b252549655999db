// ============================================================================
// ingress.sv   Receive checks, link ID extraction and buffer write
// ============================================================================

module ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [3:0]  beat_keep,
  input  logic        beat_last,
  input  logic        beat_user,

  input  logic        rx_enable,
  input  logic        can_admit,
  input  logic        slot_write,

  output logic        frame_admit,
  output logic        frame_refuse,
  output logic [9:0]  write_beat,
  output logic        write_step,
  output logic [9:0]  written_beat,

  output logic        link_valid,
  output logic [15:0] link_id,
  output logic        long_valid,

  output logic        end_valid,
  output logic [10:0] end_length,
  output logic [8:0]  end_last_index,
  output logic [1:0]  end_last_bytes,
  output logic        end_crc_ok,
  output logic        end_mac_error,

  output logic        buffer_ce,
  output logic [7:0]  buffer_addr,
  output logic [63:0] buffer_wdata
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          STORE_BEATS = 380;

  // ==========================================================================
  // Framing
  // ==========================================================================

  // The inside-a-frame flag survives the core reset and is cleared only by
  // the framing reset, so the tail of a frame cut by a core reset is found
  // and discarded.
  logic       inside_frame;
  logic       frame_active;
  logic       admitted;
  logic [8:0] beat_index;

  logic       first_beat;
  logic       admit;
  logic       take;
  logic [8:0] position;
  logic [1:0] byte_count;
  logic [2:0] byte_total;
  logic       store;

  always_comb begin
    first_beat = beat_valid && !inside_frame;
    admit = rx_enable && can_admit;
    frame_admit = first_beat && admit;
    frame_refuse = first_beat && !admit;
    take = frame_admit || (beat_valid && !first_beat && frame_active && admitted);
    position = first_beat ? 9'd0 : beat_index;

    // Last-beat keep other than 0001, 0011 or 0111 counts as four bytes
    byte_count = 2'd0;
    if (beat_last) begin
      case (beat_keep)
        4'b0001: byte_count = 2'd1;
        4'b0011: byte_count = 2'd2;
        4'b0111: byte_count = 2'd3;
        default: byte_count = 2'd0;
      endcase
    end
    byte_total = (byte_count == 2'd0) ? 3'd4 : {1'b0, byte_count};

    store = take && (position < 9'(STORE_BEATS));
  end

  always_ff @(posedge clk) begin
    if (!frame_rst_n)
      inside_frame <= 1'b0;
    else if (beat_valid)
      inside_frame <= !beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      admitted <= 1'b0;
      beat_index <= '0;
    end else if (beat_valid) begin
      if (first_beat) begin
        frame_active <= !beat_last;
        admitted <= admit;
        beat_index <= 9'd1;
      end else begin
        frame_active <= frame_active && !beat_last;
        if (beat_index != 9'h1FF)
          beat_index <= beat_index + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Link ID and length marks
  // ==========================================================================

  always_comb begin
    link_valid = take && (position == 9'd1) && (!beat_last || byte_total >= 3'd2);
    link_id = {beat_data[7:0], beat_data[15:8]};
    long_valid = take && (position == 9'd16);
  end

  // ==========================================================================
  // CRC and frame end
  // ==========================================================================

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [11:0] length_full;
  logic        end_pending;

  crc32_update u_crc32_update (
    .start      (!inside_frame),
    .crc        (crc),
    .data       (beat_data),
    .byte_count (byte_count),
    .crc_next   (crc_next)
  );

  assign length_full = {1'b0, position, 2'b00} + {9'd0, byte_total};

  always_ff @(posedge clk) begin
    if (take)
      crc <= crc_next;
  end

  // Residue compare one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_pending <= 1'b0;
    else
      end_pending <= take && beat_last;
  end

  always_ff @(posedge clk) begin
    if (take && beat_last) begin
      end_length <= length_full[11] ? 11'h7FF : length_full[10:0];
      end_last_index <= position;
      end_last_bytes <= byte_count;
      end_mac_error <= beat_user;
    end
  end

  assign end_valid = end_pending;
  assign end_crc_ok = crc == CRC_RESIDUE;

  // ==========================================================================
  // Input buffer write
  // ==========================================================================

  // Frames are packed beat after beat, two beats to a word, so the writer
  // never needs more than the even slots.
  logic [31:0] low_beat;
  logic        low_valid;
  logic [63:0] pending_word;
  logic [7:0]  pending_addr;
  logic [9:0]  pending_end;
  logic        pending_valid;
  logic        partial_write;

  assign write_step = store;

  // A lone low beat is written on an idle slot so the reader can pass it
  // before the word is complete; the full word overwrites it later.
  assign partial_write = slot_write && !pending_valid && low_valid && (written_beat != write_beat);

  always_comb begin
    buffer_ce = slot_write && (pending_valid || partial_write);
    buffer_addr = pending_valid ? pending_addr : write_beat[8:1];
    buffer_wdata = pending_valid ? pending_word : {32'd0, low_beat};
  end

  always_ff @(posedge clk) begin
    if (store && !write_beat[0])
      low_beat <= beat_data;
    if (store && write_beat[0]) begin
      pending_word <= {beat_data, low_beat};
      pending_addr <= write_beat[8:1];
      pending_end <= write_beat + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= '0;
      written_beat <= '0;
      low_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      write_beat <= write_beat + {9'd0, store};

      if (store)
        low_valid <= !write_beat[0];

      if (store && write_beat[0])
        pending_valid <= 1'b1;
      else if (slot_write)
        pending_valid <= 1'b0;

      if (slot_write && pending_valid)
        written_beat <= pending_end;
      else if (partial_write)
        written_beat <= write_beat;
    end
  end

endmodule
