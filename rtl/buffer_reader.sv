// ============================================================================
// buffer_reader.sv   Input buffer read behind the writer, crossbar send
// ============================================================================

module buffer_reader #(
  parameter int DESC_DEPTH  = 8,
  parameter int INDEX_WIDTH = (DESC_DEPTH > 1) ? $clog2(DESC_DEPTH) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_read,
  input  logic [9:0]             written_beat,

  output logic [INDEX_WIDTH-1:0] fetch_index,
  output logic                   fetch_active,
  output logic [8:0]             fetch_word,
  output logic                   fetch_pass,
  input  logic [1:0]             fetch_valid,
  input  logic [1:0]             fetch_granted,
  input  logic [1:0]             fetch_skip,
  input  logic [19:0]            fetch_start,
  input  logic [1:0]             fetch_ended,
  input  logic [17:0]            fetch_last_index,
  input  logic [7:0]             fetch_last_keep,
  input  logic [1:0]             fetch_last_good,
  input  logic                   follow_multi,
  input  logic                   grant_now,
  input  logic [INDEX_WIDTH-1:0] grant_index,
  output logic                   frame_sent,

  output logic                   buffer_ce,
  output logic [7:0]             buffer_addr,
  input  logic [63:0]            buffer_rdata,

  output logic [31:0]            xbar_data,
  output logic [3:0]             xbar_keep,
  output logic                   xbar_valid,
  output logic                   xbar_last,
  output logic                   xbar_good
);

  localparam int LAST_INDEX = DESC_DEPTH - 1;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  // ==========================================================================
  // Fetch decision
  // ==========================================================================

  // The write pointer is taken one cycle late, so a frame's end is always
  // seen in the descriptor before the next frame's beats are seen here.
  logic [9:0] written_seen;
  logic       active;
  logic [9:0] fetch_beat;
  logic [8:0] fetch_count;

  logic       grant_held;
  logic       grant_early;
  logic       frame_ready;
  logic [9:0] position;
  logic [8:0] beat_number;
  logic [9:0] distance;
  logic [9:0] available;
  logic       first_ok;
  logic       first_last;
  logic       second_ok;
  logic       second_last;
  logic       carry;
  logic       issue;
  logic       frame_done;
  logic       skip_frame;

  // Entry in use, from the view that holds it this cycle
  logic       advanced;
  logic       view_valid;
  logic       view_granted;
  logic       view_skip;
  logic [9:0] view_start;
  logic       view_ended;
  logic [8:0] view_last_index;
  logic [3:0] view_last_keep;
  logic       view_last_good;
  logic       follow_ready;
  logic [9:0] follow_start;

  always_comb begin
    view_valid = advanced ? fetch_valid[1] : fetch_valid[0];
    view_granted = advanced ? fetch_granted[1] : fetch_granted[0];
    view_skip = advanced ? fetch_skip[1] : fetch_skip[0];
    view_start = advanced ? fetch_start[19:10] : fetch_start[9:0];
    view_ended = advanced ? fetch_ended[1] : fetch_ended[0];
    view_last_index = advanced ? fetch_last_index[17:9] : fetch_last_index[8:0];
    view_last_keep = advanced ? fetch_last_keep[7:4] : fetch_last_keep[3:0];
    view_last_good = advanced ? fetch_last_good[1] : fetch_last_good[0];
    follow_ready = !advanced && fetch_valid[1] && fetch_granted[1] && follow_multi;
    follow_start = fetch_start[19:10];
  end

  always_comb begin
    grant_early = grant_held || (grant_now && (grant_index == fetch_index));
    frame_ready = active || (view_valid && (view_granted || grant_early));
    position = active ? fetch_beat : view_start;
    beat_number = active ? fetch_count : 9'd0;
    distance = written_seen - position;
    available = (distance > 10'd512) ? 10'd0 : distance;

    // Before the frame has ended, a beat goes only once a later one exists
    first_last = beat_number == view_last_index;
    first_ok = view_ended ? (available >= 10'd1) : (available >= 10'd2);
    second_last = (beat_number + 9'd1) == view_last_index;
    second_ok = !position[0] && !first_last
                && (view_ended ? (available >= 10'd2) : (available >= 10'd3));

    // A frame ending in a low half hands the high half to the next frame
    carry = !position[0] && first_last && follow_ready && (follow_start == position + 10'd1)
            && (available >= 10'd2);

    issue = slot_read && frame_ready && first_ok;
    frame_done = issue && (first_last || (second_ok && second_last));
    skip_frame = !active && view_valid && view_skip;
  end

  assign fetch_pass = frame_done || skip_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_seen <= '0;
      fetch_index <= '0;
      advanced <= 1'b0;
      grant_held <= 1'b0;
      active <= 1'b0;
      fetch_beat <= '0;
      fetch_count <= '0;
    end else begin
      written_seen <= written_beat;
      advanced <= fetch_pass;
      grant_held <= grant_early && !fetch_pass;
      if (fetch_pass)
        fetch_index <= (fetch_index == index_t'(LAST_INDEX)) ? '0 : fetch_index + index_t'(1);
      if (frame_done && carry) begin
        active <= 1'b1;
        fetch_beat <= position + 10'd2;
        fetch_count <= 9'd1;
      end else if (frame_done) begin
        active <= 1'b0;
      end else if (issue) begin
        active <= 1'b1;
        fetch_beat <= position + (second_ok ? 10'd2 : 10'd1);
        fetch_count <= beat_number + (second_ok ? 9'd2 : 9'd1);
      end
    end
  end

  assign fetch_active = active;
  assign fetch_word = fetch_beat[9:1];
  assign buffer_ce = issue;
  assign buffer_addr = position[8:1];

  // ==========================================================================
  // Read in flight
  // ==========================================================================

  logic       flight_valid;
  logic       flight_high;
  logic       flight_pair;
  logic       flight_first_last;
  logic       flight_second_last;
  logic [3:0] flight_keep;
  logic       flight_good;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_valid <= 1'b0;
    else
      flight_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_high <= position[0];
      flight_pair <= second_ok || carry;
      flight_first_last <= first_last;
      flight_second_last <= second_ok && second_last;
      flight_keep <= view_last_keep;
      flight_good <= view_last_good;
    end
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // The crossbar side never stalls, so the queue pops every cycle it holds a
  // beat and four entries always leave room for a two-beat push.
  logic [31:0] queue_data [4];
  logic [3:0]  queue_keep [4];
  logic        queue_last [4];
  logic        queue_good [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        pop;
  logic [1:0]  push_count;

  // Push and pop counts
  always_comb begin
    pop = queue_count != 3'd0;
    push_count = flight_valid ? (flight_pair ? 2'd2 : 2'd1) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (flight_valid) begin
      queue_data[queue_write] <= flight_high ? buffer_rdata[63:32] : buffer_rdata[31:0];
      queue_last[queue_write] <= flight_first_last;
      queue_keep[queue_write] <= flight_first_last ? flight_keep : 4'b1111;
      queue_good[queue_write] <= flight_good;
      if (flight_pair) begin
        queue_data[queue_write + 2'd1] <= buffer_rdata[63:32];
        queue_last[queue_write + 2'd1] <= flight_second_last;
        queue_keep[queue_write + 2'd1] <= flight_second_last ? flight_keep : 4'b1111;
        queue_good[queue_write + 2'd1] <= flight_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + push_count;
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + {1'b0, push_count} - 3'(pop);
    end
  end

  // Crossbar beat
  always_comb begin
    xbar_valid = pop;
    xbar_data = queue_data[queue_read];
    xbar_keep = queue_keep[queue_read];
    xbar_last = pop && queue_last[queue_read];
    xbar_good = pop && queue_last[queue_read] && queue_good[queue_read];
    frame_sent = xbar_last;
  end

endmodule
