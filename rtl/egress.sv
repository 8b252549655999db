// ============================================================================
// egress.sv   Output FIFOs, strict-priority drain and transmit
// ============================================================================

module egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_last,
  input  logic        in_good,
  input  logic        in_prio,
  input  logic [8:0]  in_words,

  output logic [8:0]  return_hp,
  output logic [8:0]  return_lp,

  output logic [31:0] tx_data,
  output logic [3:0]  tx_keep,
  output logic        tx_valid,
  output logic        tx_last,
  input  logic        tx_ready,
  output logic        evt_tx_frame
);

  // A frame goes out once this many beats wait, enough to ride over the
  // read slots that the FIFO writes take while it is sent. A low-priority
  // word refills four beats and its FIFO has slots to spare, so one word
  // is enough there.
  localparam logic [4:0] START_HIGH = 5'd14;
  localparam logic [4:0] START_LOW  = 5'd4;

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  // The crossbar holds a frame's priority and reservation on every beat, so
  // each beat is steered on its own.

  logic [8:0]   release_hp;
  logic [8:0]   release_lp;
  logic         ready_hp;
  logic         ready_lp;
  logic         request_hp;
  logic         request_lp;
  logic         granted_hp;
  logic         granted_lp;
  logic [63:0]  data_hp;
  logic [127:0] data_lp;

  egress_fifo #(
    .WORD_BEATS (2)
  ) u_fifo_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid && in_prio),
    .in_last       (in_last),
    .in_good       (in_good),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_words      (in_words),
    .release_words (release_hp),
    .frame_ready   (ready_hp),
    .read_request  (request_hp),
    .read_granted  (granted_hp),
    .read_data     (data_hp)
  );

  egress_fifo #(
    .WORD_BEATS (4)
  ) u_fifo_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid && !in_prio),
    .in_last       (in_last),
    .in_good       (in_good),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_words      (in_words),
    .release_words (release_lp),
    .frame_ready   (ready_lp),
    .read_request  (request_lp),
    .read_granted  (granted_lp),
    .read_data     (data_lp)
  );

  // ==========================================================================
  // Credit return
  // ==========================================================================

  logic drained_hp;
  logic drained_lp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_hp <= 1'b0;
      drained_lp <= 1'b0;
    end else begin
      drained_hp <= granted_hp;
      drained_lp <= granted_lp;
    end
  end

  assign return_hp = release_hp + 9'(drained_hp);
  assign return_lp = release_lp + 9'(drained_lp);

  // ==========================================================================
  // Drain
  // ==========================================================================

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_HEADER,
    DRAIN_DATA
  } drain_state_t;

  drain_state_t drain_state;
  logic         drain_high;
  logic [7:0]   words_left;
  logic [8:0]   beats_left;
  logic [1:0]   last_bytes;
  logic         flight_valid;
  logic         flight_high;
  logic [4:0]   queue_count;
  logic         queue_room;
  logic         choose_high;
  logic         header_grant;
  logic         data_grant;
  logic [10:0]  header_length;
  logic [8:0]   header_beats;
  logic [7:0]   header_words;

  // Header decode and read requests
  always_comb begin
    choose_high = ready_hp;
    header_length = drain_high ? data_hp[10:0] : data_lp[10:0];
    header_beats = 9'((header_length + 11'd3) >> 2);
    header_words = drain_high ? 8'((header_beats + 9'd1) >> 1) : 8'((header_beats + 9'd3) >> 2);

    // Room for one more word, counting the one in flight
    queue_room = ({1'b0, queue_count} + (flight_valid ? (flight_high ? 6'd2 : 6'd4) : 6'd0)
                  + (drain_high ? 6'd2 : 6'd4)) <= 6'd16;

    request_hp = 1'b0;
    request_lp = 1'b0;
    case (drain_state)
      DRAIN_IDLE: begin
        request_hp = run && ready_hp;
        request_lp = run && !ready_hp && ready_lp;
      end
      DRAIN_HEADER, DRAIN_DATA: begin
        request_hp = drain_high && queue_room && ((drain_state == DRAIN_HEADER) || (words_left != '0));
        request_lp = !drain_high && queue_room && ((drain_state == DRAIN_HEADER) || (words_left != '0));
      end
      default: ;
    endcase
    header_grant = (drain_state == DRAIN_IDLE) && (granted_hp || granted_lp);
    data_grant = (drain_state != DRAIN_IDLE) && (granted_hp || granted_lp);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_high <= 1'b0;
      words_left <= '0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (header_grant) begin
            drain_state <= DRAIN_HEADER;
            drain_high <= choose_high;
          end
        end
        DRAIN_HEADER: begin
          words_left <= header_words - 8'(data_grant);
          if (data_grant && (header_words == 8'd1))
            drain_state <= DRAIN_IDLE;
          else
            drain_state <= DRAIN_DATA;
        end
        DRAIN_DATA: begin
          if (data_grant) begin
            words_left <= words_left - 8'd1;
            if (words_left == 8'd1)
              drain_state <= DRAIN_IDLE;
          end
        end
        default: drain_state <= DRAIN_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_high <= 1'b0;
    end else begin
      flight_valid <= data_grant;
      flight_high <= drain_high;
    end
  end

  // ==========================================================================
  // Transmit beat queue
  // ==========================================================================

  logic [31:0] queue_data [16];
  logic        queue_high_beat [16];
  logic        queue_high;
  logic        queue_last [16];
  logic [3:0]  queue_keep [16];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [2:0]  push_count;
  logic [31:0] push_beat [4];
  logic        push_final;
  logic        pop;

  // Beats of the returning word
  always_comb begin
    for (int k = 0; k < 4; k++)
      push_beat[k] = flight_high ? ((k < 2) ? data_hp[32*k +: 32] : 32'd0) : data_lp[32*k +: 32];
    push_count = 3'd0;
    push_final = 1'b0;
    if (flight_valid) begin
      if (flight_high) begin
        push_final = beats_left <= 9'd2;
        push_count = push_final ? 3'(beats_left) : 3'd2;
      end else begin
        push_final = beats_left <= 9'd4;
        push_count = push_final ? 3'(beats_left) : 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((drain_state == DRAIN_HEADER)) begin
      beats_left <= header_beats;
      last_bytes <= header_length[1:0];
    end else if (flight_valid) begin
      beats_left <= beats_left - 9'(push_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < push_count) begin
        queue_data[queue_write + 4'(k)] <= push_beat[k];
        queue_high_beat[queue_write + 4'(k)] <= flight_high;
        queue_last[queue_write + 4'(k)] <= push_final && (3'(k + 1) == push_count);
        if (push_final && (3'(k + 1) == push_count)) begin
          case (last_bytes)
            2'd1:    queue_keep[queue_write + 4'(k)] <= 4'b0001;
            2'd2:    queue_keep[queue_write + 4'(k)] <= 4'b0011;
            2'd3:    queue_keep[queue_write + 4'(k)] <= 4'b0111;
            default: queue_keep[queue_write + 4'(k)] <= 4'b1111;
          endcase
        end else begin
          queue_keep[queue_write + 4'(k)] <= 4'b1111;
        end
      end
    end
  end

  // ==========================================================================
  // Transmit register
  // ==========================================================================

  // The MAC ready reaches the transmit register through its load enable.
  // Sampling it first would either leave a gap inside a frame or repeat a
  // beat, so it is the one partition input that is not registered first.
  logic       sending;
  logic       may_load;
  logic       load;
  logic [4:0] lasts_queued;

  assign queue_high = queue_high_beat[queue_read];

  always_comb begin
    may_load = run && (queue_count != 5'd0)
               && (sending || (queue_count >= (queue_high ? START_HIGH : START_LOW))
                   || (lasts_queued != 5'd0));
    load = may_load && (!tx_valid || tx_ready);
    pop = load;
  end

  always_ff @(posedge clk) begin
    if (load)
      tx_data <= queue_data[queue_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_keep <= 4'h0;
    else if (load)
      tx_keep <= queue_keep[queue_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      sending <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      lasts_queued <= '0;
      evt_tx_frame <= 1'b0;
    end else begin
      if (!run)
        tx_valid <= 1'b0;
      else if (load)
        tx_valid <= 1'b1;
      else if (tx_ready)
        tx_valid <= 1'b0;
      if (load) begin
        tx_last <= queue_last[queue_read];
        sending <= !queue_last[queue_read];
      end
      queue_write <= queue_write + 4'(push_count);
      queue_read <= queue_read + 4'(pop);
      queue_count <= queue_count + {2'b0, push_count} - 5'(pop);
      lasts_queued <= lasts_queued + 5'(push_final) - 5'(pop && queue_last[queue_read]);
      evt_tx_frame <= tx_valid && tx_ready && tx_last;
    end
  end

endmodule
