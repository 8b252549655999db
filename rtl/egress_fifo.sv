// ============================================================================
// egress_fifo.sv   Output FIFO with commit, rollback and header word
// ============================================================================

module egress_fifo #(
  parameter int WORD_BEATS = 2,
  parameter int WORD_WIDTH = 32 * WORD_BEATS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic                  in_good,
  input  logic [31:0]           in_data,
  input  logic [3:0]            in_keep,
  input  logic [8:0]            in_words,
  output logic [8:0]            release_words,

  output logic                  frame_ready,
  input  logic                  read_request,
  output logic                  read_granted,
  output logic [WORD_WIDTH-1:0] read_data
);

  localparam int SLOT_WIDTH = (WORD_BEATS > 2) ? 2 : 1;

  // ==========================================================================
  // Frame write
  // ==========================================================================

  // The counters are set up for the next frame at each last beat, so a
  // first beat needs no select of its own.
  logic [8:0]            start_pointer;
  logic [8:0]            data_pointer;
  logic [8:0]            words_used;
  logic [10:0]           byte_count;
  logic [SLOT_WIDTH-1:0] beat_slot;
  logic                  overflow;
  logic [31:0]           lane [WORD_BEATS];

  logic [10:0]           bytes_now;
  logic [2:0]            beat_bytes;
  logic                  word_complete;
  logic                  word_fits;
  logic                  overflow_now;
  logic                  commit;
  logic [8:0]            end_pointer;
  logic [8:0]            next_start;
  logic [WORD_WIDTH-1:0] word_now;

  // Beat placement and word accounting
  always_comb begin
    case (in_last ? in_keep : 4'b1111)
      4'b0001: beat_bytes = 3'd1;
      4'b0011: beat_bytes = 3'd2;
      4'b0111: beat_bytes = 3'd3;
      default: beat_bytes = 3'd4;
    endcase
    bytes_now = byte_count + {8'd0, beat_bytes};

    // A word beyond the reservation is never written, and the frame is bad
    word_complete = (beat_slot == SLOT_WIDTH'(WORD_BEATS - 1)) || in_last;
    word_fits = words_used < in_words;
    overflow_now = overflow || (word_complete && !word_fits);
    commit = in_valid && in_last && in_good && !overflow_now;
    end_pointer = data_pointer + 9'(word_complete);
    next_start = commit ? end_pointer : start_pointer;

    for (int k = 0; k < WORD_BEATS; k++)
      word_now[32*k +: 32] = (SLOT_WIDTH'(k) == beat_slot) ? in_data : lane[k];
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lane[beat_slot] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer <= '0;
      data_pointer <= 9'd1;
      words_used <= 9'd1;
      byte_count <= '0;
      beat_slot <= '0;
      overflow <= 1'b0;
    end else if (in_valid && in_last) begin
      start_pointer <= next_start;
      data_pointer <= next_start + 9'd1;
      words_used <= 9'd1;
      byte_count <= '0;
      beat_slot <= '0;
      overflow <= 1'b0;
    end else if (in_valid) begin
      byte_count <= bytes_now;
      beat_slot <= word_complete ? '0 : beat_slot + SLOT_WIDTH'(1);
      overflow <= overflow_now;
      if (word_complete && word_fits) begin
        data_pointer <= data_pointer + 9'd1;
        words_used <= words_used + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic                  data_pending;
  logic [7:0]            data_address;
  logic [WORD_WIDTH-1:0] data_word;
  logic                  header_pending;
  logic [7:0]            header_address;
  logic [10:0]           header_length;
  logic [8:0]            header_end;
  logic [8:0]            committed_pointer;
  logic [8:0]            read_pointer;
  logic                  write_header;
  logic                  release_valid;
  logic                  release_commit;
  logic [8:0]            release_reserved;
  logic [8:0]            release_used;

  // A read goes ahead of a data word once, since words arrive no faster than
  // every other cycle; a word that has waited, or is about to be replaced,
  // goes at once. A header goes right after the data of its own frame and
  // ahead of reads, so it is written before the next frame can commit.
  logic data_waited;
  logic data_urgent;
  logic write_data;

  always_comb begin
    data_urgent = data_waited || header_pending || (in_valid && word_complete && word_fits);
    write_data = data_pending && (data_urgent || !read_request);
    write_header = header_pending && !data_pending;
    read_granted = read_request && !write_data && !write_header;
  end

  assign frame_ready = read_pointer != committed_pointer;

  always_ff @(posedge clk) begin
    if (in_valid && word_complete && word_fits) begin
      data_address <= data_pointer[7:0];
      data_word <= word_now;
    end
    if (commit) begin
      header_address <= start_pointer[7:0];
      header_length <= bytes_now;
      header_end <= end_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_waited <= 1'b0;
      header_pending <= 1'b0;
      committed_pointer <= '0;
      read_pointer <= '0;
      release_valid <= 1'b0;
      release_commit <= 1'b0;
    end else begin
      if (in_valid && word_complete && word_fits)
        data_pending <= 1'b1;
      else if (write_data)
        data_pending <= 1'b0;
      data_waited <= data_pending && !write_data;

      if (commit)
        header_pending <= 1'b1;
      else if (write_header)
        header_pending <= 1'b0;

      if (write_header)
        committed_pointer <= header_end;
      if (read_granted)
        read_pointer <= read_pointer + 9'd1;

      release_valid <= in_valid && in_last;
      release_commit <= commit;
    end
  end

  // Unused reservation at commit, the whole of it at rollback, a cycle
  // after the last beat
  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      release_reserved <= in_words;
      release_used <= words_used + 9'(word_complete && word_fits);
    end
  end

  always_comb begin
    if (!release_valid)
      release_words = '0;
    else if (release_commit)
      release_words = release_reserved - release_used;
    else
      release_words = release_reserved;
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic                  memory_ce;
  logic                  memory_we;
  logic [7:0]            memory_addr;
  logic [WORD_WIDTH-1:0] memory_wdata;

  always_comb begin
    memory_we = write_data || write_header;
    memory_ce = memory_we || read_granted;
    if (write_data)
      memory_addr = data_address;
    else if (write_header)
      memory_addr = header_address;
    else
      memory_addr = read_pointer[7:0];
    memory_wdata = write_data ? data_word : WORD_WIDTH'(header_length);
  end

  if (WORD_BEATS == 2) begin : g_high
    sram_256x64 u_fifo_memory (
      .clk   (clk),
      .ce    (memory_ce),
      .we    (memory_we),
      .addr  (memory_addr),
      .wdata (memory_wdata),
      .rdata (read_data)
    );
  end else begin : g_low
    sram_256x128 u_fifo_memory (
      .clk   (clk),
      .ce    (memory_ce),
      .we    (memory_we),
      .addr  (memory_addr),
      .wdata (memory_wdata),
      .rdata (read_data)
    );
  end

endmodule
