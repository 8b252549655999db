// ============================================================================
// desc_queue.sv   Frame descriptors, policing and arbitration requests
// ============================================================================

module desc_queue #(
  parameter int DESC_DEPTH  = 8,
  parameter int INDEX_WIDTH = (DESC_DEPTH > 1) ? $clog2(DESC_DEPTH) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   frame_admit,
  input  logic                   frame_refuse,
  input  logic [9:0]             write_beat,
  input  logic                   write_step,
  input  logic                   link_valid,
  input  logic [15:0]            link_id,
  input  logic                   long_valid,
  input  logic                   end_valid,
  input  logic [10:0]            end_length,
  input  logic [8:0]             end_last_index,
  input  logic [1:0]             end_last_bytes,
  input  logic                   end_crc_ok,
  input  logic                   end_mac_error,
  output logic                   can_admit,

  output logic                   pol_req_valid,
  output logic                   pol_req_seen,
  output logic [15:0]            pol_req_id,
  input  logic                   pol_rsp_valid,
  input  logic                   pol_rsp_accept,
  input  logic [15:0]            pol_rsp_mask,
  input  logic                   pol_rsp_prio,
  input  logic [10:0]            pol_rsp_maxlen,

  output logic                   arb_req_valid,
  output logic [15:0]            arb_req_mask,
  output logic                   arb_req_prio,
  output logic [8:0]             arb_req_words,
  input  logic                   arb_gnt_done,
  input  logic                   arb_gnt_any,

  input  logic [INDEX_WIDTH-1:0] fetch_index,
  input  logic                   fetch_active,
  input  logic [8:0]             fetch_word,
  input  logic                   fetch_pass,
  output logic [1:0]             fetch_valid,
  output logic [1:0]             fetch_granted,
  output logic [1:0]             fetch_skip,
  output logic [19:0]            fetch_start,
  output logic [1:0]             fetch_ended,
  output logic [17:0]            fetch_last_index,
  output logic [7:0]             fetch_last_keep,
  output logic [1:0]             fetch_last_good,
  output logic                   follow_multi,
  output logic                   grant_now,
  output logic [INDEX_WIDTH-1:0] grant_index,
  input  logic                   frame_sent,

  output logic                   evt_rx_frame,
  output logic                   evt_drop_full,
  output logic                   evt_drop_error,
  output logic                   evt_drop_police,
  output logic                   evt_pol_valid,
  output logic [4:0]             evt_pol_cycles
);

  localparam int          LAST_INDEX   = DESC_DEPTH - 1;
  localparam logic [10:0] MIN_LENGTH   = 11'd64;
  localparam logic [10:0] MAX_LENGTH   = 11'd1518;
  // Buffer beats in use before a frame of 380 beats still fits in 512
  localparam logic [9:0]  ROOM_LIMIT   = 10'd132;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t step(input index_t index);
    return (index == index_t'(LAST_INDEX)) ? '0 : index + index_t'(1);
  endfunction

  // ==========================================================================
  // Descriptor entries
  // ==========================================================================

  logic                   entry_valid   [DESC_DEPTH];
  logic                   entry_id      [DESC_DEPTH];
  logic                   entry_asked   [DESC_DEPTH];
  logic                   entry_verdict [DESC_DEPTH];
  logic                   entry_accept  [DESC_DEPTH];
  logic                   entry_long    [DESC_DEPTH];
  logic                   entry_ended   [DESC_DEPTH];
  logic                   entry_granted [DESC_DEPTH];
  logic                   entry_discard [DESC_DEPTH];
  logic                   entry_arbitrated [DESC_DEPTH];
  logic                   entry_fetched [DESC_DEPTH];
  logic [4:0]             entry_age     [DESC_DEPTH];

  logic [9:0]             entry_start   [DESC_DEPTH];
  logic [15:0]            entry_link    [DESC_DEPTH];
  logic [15:0]            entry_mask    [DESC_DEPTH];
  logic                   entry_prio    [DESC_DEPTH];
  logic [10:0]            entry_maxlen  [DESC_DEPTH];
  logic [10:0]            entry_length  [DESC_DEPTH];
  logic [8:0]             entry_end_index [DESC_DEPTH];
  logic [1:0]             entry_end_bytes [DESC_DEPTH];
  logic [8:0]             entry_limit_index [DESC_DEPTH];
  logic [1:0]             entry_limit_bytes [DESC_DEPTH];
  logic                   entry_crc_ok  [DESC_DEPTH];
  logic                   entry_mac_err [DESC_DEPTH];

  logic                   entry_short   [DESC_DEPTH];
  logic                   entry_over    [DESC_DEPTH];
  logic                   entry_fault   [DESC_DEPTH];
  logic                   entry_drop    [DESC_DEPTH];

  // Derived state per entry
  always_comb begin
    for (int i = 0; i < DESC_DEPTH; i++) begin
      entry_short[i] = entry_ended[i] && (entry_length[i] < MIN_LENGTH);
      entry_over[i] = (entry_length[i] > MAX_LENGTH) || (entry_length[i] > entry_maxlen[i]);
      entry_fault[i] = !entry_crc_ok[i] || entry_mac_err[i] || entry_over[i];
      entry_drop[i] = entry_short[i] || (entry_verdict[i] && !entry_accept[i]) || entry_discard[i];
    end
  end

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  // Each entry records that arbitration and the reader have passed it, so
  // neither pointer can lap the queue when every entry is in use.

  index_t                 tail;
  index_t                 head;
  index_t                 receive_index;
  logic [INDEX_WIDTH:0]   count;
  logic                   retire;
  logic [INDEX_WIDTH:0]   count_next;

  assign count_next = count + (INDEX_WIDTH+1)'(frame_admit) - (INDEX_WIDTH+1)'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      receive_index <= '0;
      count <= '0;
    end else begin
      if (frame_admit) begin
        tail <= step(tail);
        receive_index <= tail;
      end
      if (retire)
        head <= step(head);
      count <= count_next;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // Buffer space is freed behind the reader, so a frame being sent gives
  // back its beats as they are read. Everything before the first beat the
  // reader still needs may be overwritten. An entry retires only once the
  // reader has passed it, so an entry at the reader's index that is not
  // valid, or valid and passed, means that no stored beat is still needed.
  // The needed word only moves forward, so it is taken a cycle late, which
  // errs on the safe side.
  logic [8:0] needed_word;
  logic [9:0] room_used;
  logic       room_ok;
  logic       descriptor_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      needed_word <= '0;
    else if (fetch_active)
      needed_word <= fetch_word;
    else if (entry_valid[fetch_index] && !entry_fetched[fetch_index])
      needed_word <= entry_start[fetch_index][9:1];
    else
      needed_word <= write_beat[9:1];
  end

  assign room_used = write_beat - {needed_word, 1'b0};

  // Judged from the next state, so a frame that starts in the cycle after a
  // one-beat frame sees that frame's descriptor and space. Both outcomes of
  // the current beat are worked out first and picked last.
  always_comb begin
    room_ok = write_step ? (room_used < ROOM_LIMIT) : (room_used <= ROOM_LIMIT);
    if (frame_admit)
      descriptor_ok = (count + (INDEX_WIDTH+1)'(1)) < ((INDEX_WIDTH+1)'(DESC_DEPTH) + (INDEX_WIDTH+1)'(retire));
    else
      descriptor_ok = count < ((INDEX_WIDTH+1)'(DESC_DEPTH) + (INDEX_WIDTH+1)'(retire));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      can_admit <= 1'b0;
    else
      can_admit <= descriptor_ok && room_ok;
  end

  // ==========================================================================
  // Policing requests
  // ==========================================================================

  index_t policing_index;
  index_t waiting_index;
  logic   policing_busy;
  logic   issue_direct;
  logic   issue_stored;
  logic   policing_skip;

  // Every completed link ID is announced on pol_req_seen at once, even when
  // its request must wait for the previous verdict, so that the top takes
  // the arrival time at a fixed distance from the link ID beat.

  // Issue from the receive path or from the entry
  always_comb begin
    issue_direct = !policing_busy && link_valid && (policing_index == receive_index)
                   && entry_valid[policing_index] && !entry_id[policing_index];
    issue_stored = !policing_busy && entry_valid[policing_index] && entry_id[policing_index]
                   && !entry_asked[policing_index];
    policing_skip = entry_valid[policing_index] && entry_ended[policing_index]
                    && !entry_id[policing_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policing_index <= '0;
      waiting_index <= '0;
      policing_busy <= 1'b0;
      pol_req_valid <= 1'b0;
      pol_req_seen <= 1'b0;
    end else begin
      pol_req_valid <= issue_direct || issue_stored;
      pol_req_seen <= link_valid;
      if (issue_direct || issue_stored) begin
        waiting_index <= policing_index;
        policing_busy <= 1'b1;
      end else if (pol_rsp_valid) begin
        policing_busy <= 1'b0;
      end
      if (issue_direct || issue_stored || policing_skip)
        policing_index <= step(policing_index);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_direct)
      pol_req_id <= link_id;
    else if (issue_stored)
      pol_req_id <= entry_link[policing_index];
  end

  // Latency report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pol_valid <= 1'b0;
      evt_pol_cycles <= '0;
    end else begin
      evt_pol_valid <= pol_rsp_valid && policing_busy;
      if (entry_age[waiting_index] == 5'd31)
        evt_pol_cycles <= 5'd31;
      else
        evt_pol_cycles <= entry_age[waiting_index] + 5'd1;
    end
  end

  // ==========================================================================
  // Arbitration requests
  // ==========================================================================

  index_t     arbitration_index;
  logic [1:0] granted_unsent;
  logic       request_gap;
  logic       request_raise;
  logic       arbitration_open;
  logic       arbitration_skip;
  logic       request_done;
  logic [10:0] capped_length;

  // Raise, skip or wait
  always_comb begin
    request_done = arb_req_valid && arb_gnt_done;
    arbitration_open = entry_valid[arbitration_index] && !entry_arbitrated[arbitration_index];
    arbitration_skip = !arb_req_valid && arbitration_open
                       && (entry_drop[arbitration_index]
                           || (entry_ended[arbitration_index] && !entry_id[arbitration_index]));
    request_raise = !arb_req_valid && !request_gap && (granted_unsent < 2'd2)
                    && arbitration_open && entry_verdict[arbitration_index]
                    && entry_accept[arbitration_index] && !entry_drop[arbitration_index]
                    && (entry_long[arbitration_index]
                        || (entry_ended[arbitration_index] && !entry_short[arbitration_index]));
    capped_length = (entry_maxlen[arbitration_index] > MAX_LENGTH) ? MAX_LENGTH
                                                                    : entry_maxlen[arbitration_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbitration_index <= '0;
      granted_unsent <= '0;
      request_gap <= 1'b0;
      arb_req_valid <= 1'b0;
    end else begin
      request_gap <= request_done;
      if (request_raise)
        arb_req_valid <= 1'b1;
      else if (request_done)
        arb_req_valid <= 1'b0;
      if (request_done || arbitration_skip)
        arbitration_index <= step(arbitration_index);
      granted_unsent <= granted_unsent + 2'(request_done && arb_gnt_any) - 2'(frame_sent);
    end
  end

  // Early grant for the reader
  assign grant_now = request_done && arb_gnt_any;
  assign grant_index = arbitration_index;

  // Reservation in FIFO words, header word included
  always_ff @(posedge clk) begin
    if (request_raise) begin
      arb_req_mask <= entry_mask[arbitration_index];
      arb_req_prio <= entry_prio[arbitration_index];
      if (entry_prio[arbitration_index])
        arb_req_words <= 9'((capped_length + 11'd7) >> 3) + 9'd1;
      else
        arb_req_words <= 9'((capped_length + 11'd15) >> 4) + 9'd1;
    end
  end

  // ==========================================================================
  // Retirement and outcome events
  // ==========================================================================

  logic [1:0] sent_pending;
  logic       head_fragment;
  logic       head_decided;
  logic       head_sent;
  logic       head_error;
  logic       head_police;
  logic [4:0] refused_pending;
  logic       refused_emit;

  // Outcome of the head frame. The head retires once it has ended, its
  // outcome is known and the reader has passed it (read out or skipped).
  always_comb begin
    head_fragment = entry_ended[head] && !entry_id[head];
    head_sent = entry_granted[head] && (sent_pending != 2'd0);
    head_decided = entry_short[head] || (entry_verdict[head] && !entry_accept[head])
                   || entry_discard[head] || head_sent;
    retire = entry_valid[head] && entry_ended[head] && entry_fetched[head]
             && (head_fragment || (entry_id[head] && entry_verdict[head] && head_decided));
    head_police = !entry_short[head] && !entry_accept[head];
    head_error = entry_short[head] || (!head_police && entry_fault[head]);
    refused_emit = !retire && (frame_refuse || (refused_pending != '0));
  end

  // Refused frames wait behind retirements so that each port reports at
  // most one frame a cycle; the backlog stays below DESC_DEPTH plus one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_pending <= '0;
      refused_pending <= '0;
      evt_rx_frame <= 1'b0;
      evt_drop_full <= 1'b0;
      evt_drop_error <= 1'b0;
      evt_drop_police <= 1'b0;
    end else begin
      sent_pending <= sent_pending + 2'(frame_sent) - 2'(retire && entry_granted[head]);
      if (frame_refuse && !refused_emit && (refused_pending != 5'd31))
        refused_pending <= refused_pending + 5'd1;
      else if (!frame_refuse && refused_emit)
        refused_pending <= refused_pending - 5'd1;
      evt_rx_frame <= retire || refused_emit;
      evt_drop_full <= refused_emit;
      evt_drop_error <= retire && head_error;
      evt_drop_police <= retire && head_police && !head_error;
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // Control flags
  logic verdict_write;

  assign verdict_write = pol_rsp_valid && policing_busy;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DESC_DEPTH; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_id[i] <= 1'b0;
        entry_asked[i] <= 1'b0;
        entry_verdict[i] <= 1'b0;
        entry_accept[i] <= 1'b0;
        entry_long[i] <= 1'b0;
        entry_ended[i] <= 1'b0;
        entry_granted[i] <= 1'b0;
        entry_discard[i] <= 1'b0;
        entry_arbitrated[i] <= 1'b0;
        entry_fetched[i] <= 1'b0;
        entry_age[i] <= '0;
      end else if (frame_admit && (index_t'(i) == tail)) begin
        entry_valid[i] <= 1'b1;
        entry_id[i] <= 1'b0;
        entry_asked[i] <= 1'b0;
        entry_verdict[i] <= 1'b0;
        entry_accept[i] <= 1'b0;
        entry_long[i] <= 1'b0;
        entry_ended[i] <= 1'b0;
        entry_granted[i] <= 1'b0;
        entry_discard[i] <= 1'b0;
        entry_arbitrated[i] <= 1'b0;
        entry_fetched[i] <= 1'b0;
        entry_age[i] <= '0;
      end else begin
        if (retire && (index_t'(i) == head))
          entry_valid[i] <= 1'b0;
        if (link_valid && (index_t'(i) == receive_index)) begin
          entry_id[i] <= 1'b1;
          entry_age[i] <= 5'd1;
        end else if (entry_id[i] && !entry_verdict[i] && (entry_age[i] != 5'd31)) begin
          entry_age[i] <= entry_age[i] + 5'd1;
        end
        if ((issue_direct || issue_stored) && (index_t'(i) == policing_index))
          entry_asked[i] <= 1'b1;
        if (verdict_write && (index_t'(i) == waiting_index)) begin
          entry_verdict[i] <= 1'b1;
          entry_accept[i] <= pol_rsp_accept;
        end
        if (long_valid && (index_t'(i) == receive_index))
          entry_long[i] <= 1'b1;
        if (end_valid && (index_t'(i) == receive_index))
          entry_ended[i] <= 1'b1;
        if ((request_done || arbitration_skip) && (index_t'(i) == arbitration_index))
          entry_arbitrated[i] <= 1'b1;
        if (fetch_pass && (index_t'(i) == fetch_index))
          entry_fetched[i] <= 1'b1;
        if (request_done && (index_t'(i) == arbitration_index)) begin
          entry_granted[i] <= arb_gnt_any;
          entry_discard[i] <= !arb_gnt_any;
        end
      end
    end
  end

  // Last beat at the length limit, kept with the verdict. A limit below four
  // bytes still sends one beat, marked bad.
  logic [10:0] verdict_limit;
  logic [8:0]  verdict_limit_index;

  always_comb begin
    verdict_limit = (pol_rsp_maxlen > MAX_LENGTH) ? MAX_LENGTH : pol_rsp_maxlen;
    verdict_limit_index = (verdict_limit < 11'd4) ? 9'd0 : 9'((verdict_limit + 11'd3) >> 2) - 9'd1;
  end

  // Wide fields sit behind one clock gate per entry, opened only in the
  // cycles that write that entry.
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_entry
    logic write_start;
    logic write_link;
    logic write_verdict;
    logic write_end;
    logic entry_clk;

    always_comb begin
      write_start = frame_admit && (index_t'(i) == tail);
      write_link = link_valid && (index_t'(i) == receive_index);
      write_verdict = verdict_write && (index_t'(i) == waiting_index);
      write_end = end_valid && (index_t'(i) == receive_index);
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_start || write_link || write_verdict || write_end),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [9:0]  start_q;
    logic [15:0] link_q;
    logic [15:0] mask_q;
    logic        prio_q;
    logic [10:0] maxlen_q;
    logic [10:0] length_q;
    logic [8:0]  end_index_q;
    logic [1:0]  end_bytes_q;
    logic [8:0]  limit_index_q;
    logic [1:0]  limit_bytes_q;
    logic        crc_ok_q;
    logic        mac_err_q;

    always_ff @(posedge entry_clk) begin
      if (write_start)
        start_q <= write_beat;
      if (write_link)
        link_q <= link_id;
      if (write_verdict) begin
        mask_q <= pol_rsp_mask;
        prio_q <= pol_rsp_prio;
        maxlen_q <= pol_rsp_maxlen;
        limit_index_q <= verdict_limit_index;
        limit_bytes_q <= verdict_limit[1:0];
      end
      if (write_end) begin
        length_q <= end_length;
        end_index_q <= end_last_index;
        end_bytes_q <= end_last_bytes;
        crc_ok_q <= end_crc_ok;
        mac_err_q <= end_mac_error;
      end
    end

    assign entry_start[i] = start_q;
    assign entry_link[i] = link_q;
    assign entry_mask[i] = mask_q;
    assign entry_prio[i] = prio_q;
    assign entry_maxlen[i] = maxlen_q;
    assign entry_length[i] = length_q;
    assign entry_end_index[i] = end_index_q;
    assign entry_end_bytes[i] = end_bytes_q;
    assign entry_limit_index[i] = limit_index_q;
    assign entry_limit_bytes[i] = limit_bytes_q;
    assign entry_crc_ok[i] = crc_ok_q;
    assign entry_mac_err[i] = mac_err_q;
  end

  // ==========================================================================
  // Reader view
  // ==========================================================================

  // Registered views of the reader's entry and of the one after it, taken
  // from the registered index so that no reader decision reaches the entry
  // multiplexers. The reader uses the second view in the cycle after it
  // moves on. Until a frame has ended, its last beat is the one at the
  // length limit.
  // A granted frame is at least 64 bytes long, so the next one has a second
  // beat unless its limit is below five bytes
  always_ff @(posedge clk) begin
    if (!rst_n)
      follow_multi <= 1'b0;
    else
      follow_multi <= entry_limit_index[step(fetch_index)] != 9'd0;
  end

  for (genvar v = 0; v < 2; v++) begin : g_view
    index_t     view_index;
    logic       view_ended;
    logic       view_truncate;
    logic [8:0] view_last_index;
    logic [1:0] view_last_bytes;

    always_comb begin
      view_index = (v == 0) ? fetch_index : step(fetch_index);
      view_ended = entry_ended[view_index];
      view_truncate = !view_ended || entry_over[view_index];
      view_last_index = view_truncate ? entry_limit_index[view_index] : entry_end_index[view_index];
      view_last_bytes = view_truncate ? entry_limit_bytes[view_index] : entry_end_bytes[view_index];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_valid[v] <= 1'b0;
        fetch_granted[v] <= 1'b0;
        fetch_skip[v] <= 1'b0;
        fetch_ended[v] <= 1'b0;
        fetch_last_good[v] <= 1'b0;
      end else begin
        fetch_valid[v] <= entry_valid[view_index] && !entry_fetched[view_index];
        fetch_granted[v] <= entry_granted[view_index];
        fetch_skip[v] <= entry_drop[view_index] || (view_ended && !entry_id[view_index]);
        fetch_ended[v] <= view_ended;
        fetch_last_good[v] <= !view_truncate && !entry_fault[view_index] && !entry_short[view_index];
      end
    end

    always_ff @(posedge clk) begin
      fetch_start[10*v +: 10] <= entry_start[view_index];
      fetch_last_index[9*v +: 9] <= view_last_index;
      case (view_last_bytes)
        2'd1:    fetch_last_keep[4*v +: 4] <= 4'b0001;
        2'd2:    fetch_last_keep[4*v +: 4] <= 4'b0011;
        2'd3:    fetch_last_keep[4*v +: 4] <= 4'b0111;
        default: fetch_last_keep[4*v +: 4] <= 4'b1111;
      endcase
    end
  end

endmodule
