// ============================================================================
// policer.sv   Virtual-link table lookup and account test
// ============================================================================

module policer #(
  parameter int STAMP_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sweep_done,
  input  logic [15:0]  tick_cycles,
  output logic [20:0]  time_now,
  input  logic [15:0]  req_valid,
  input  logic [15:0]  req_seen,
  input  logic [255:0] req_id,
  output logic [15:0]  rsp_valid,
  output logic [15:0]  rsp_accept,
  output logic [255:0] rsp_mask,
  output logic [15:0]  rsp_prio,
  output logic [175:0] rsp_maxlen,
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [9:0]   tbl_index,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_ready,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata
);

  typedef enum logic [1:0] {
    OP_LOOKUP = 2'd0,
    OP_READ   = 2'd1,
    OP_WRITE  = 2'd2,
    OP_SCRUB  = 2'd3
  } operation_t;

  // One-hot bank of a link ID, whose bank address is index[9:2]
  function automatic logic [3:0] bank_of(input logic [9:0] index);
    logic [1:0] bank;
    bank = index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8];
    return 4'b0001 << bank;
  endfunction

  // ==========================================================================
  // Time base
  // ==========================================================================

  // The count runs down to zero, so the tick is a zero test rather than a
  // comparison in series with the increment. A new TICK_CYCLES applies from
  // the next tick.
  logic [15:0] tick_remaining;
  logic        tick;

  always_comb begin
    tick = tick_remaining == 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_remaining <= '0;
      time_now <= '0;
    end else if (tick) begin
      tick_remaining <= (tick_cycles == 16'd0) ? 16'd0 : tick_cycles - 16'd1;
      time_now <= time_now + 21'd1;
    end else begin
      tick_remaining <= tick_remaining - 16'd1;
    end
  end

  // ==========================================================================
  // Table sweep after reset
  // ==========================================================================

  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_done <= sweep_address == 8'hFF;
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // Issue stage outputs feed stage 2 (SRAM data), stage 3 (account test)
  // and the write-back stage, which drives the bank three cycles after the
  // read.
  logic              s2_valid;
  operation_t        s2_operation;
  logic              s2_urgent;
  logic [9:0]        s2_index;
  logic [3:0]        s2_bank;
  logic [20:0]       s2_time;
  logic [3:0]        s2_port;
  logic              s2_in_range;
  logic [63:0]       s2_wdata;

  logic              s3_valid;
  operation_t        s3_operation;
  logic              s3_urgent;
  logic [9:0]        s3_index;
  logic [3:0]        s3_bank;
  logic [20:0]       s3_time;
  logic [3:0]        s3_port;
  logic              s3_in_range;
  logic [63:0]       s3_word;
  logic              s3_forward;

  logic              wb_valid;
  logic              wb_write;
  logic              wb_scrub;
  logic              wb_urgent;
  logic [9:0]        wb_index;
  logic [3:0]        wb_bank;
  logic [63:0]       wb_word;

  // ==========================================================================
  // Request slots
  // ==========================================================================

  logic [15:0] slot_valid;
  logic [9:0]  slot_index [16];
  logic [3:0]  slot_bank [16];
  logic [15:0] slot_in_range;
  logic [20:0] slot_time [16];
  logic [15:0] eligible;
  logic [15:0] lookup_grant;

  logic [15:0] slot_valid_next;
  logic [3:0]  slot_bank_next [16];
  logic [15:0] eligible_next;

  // Eligibility is registered one cycle ahead. The bank that the write-back
  // takes in the next cycle is the bank of the operation now in stage 3.
  // Lookups and register operations give way to every write-back but that
  // of a scrub in a free cycle, so an uncontended lookup is never delayed.
  // The scrub gives way to every write-back.
  logic [3:0] reserved_next;
  logic [3:0] reserved_all_next;

  always_comb begin
    reserved_next = s3_bank & {4{s3_valid && (s3_operation != OP_SCRUB || s3_urgent)}};
    reserved_all_next = s3_bank & {4{s3_valid}};
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      slot_valid_next[p] = req_valid[p] | (slot_valid[p] & !lookup_grant[p]);
      slot_bank_next[p] = req_valid[p] ? bank_of(req_id[16*p +: 10]) : slot_bank[p];
      eligible_next[p] = sweep_done & slot_valid_next[p]
                       & ~|(slot_bank_next[p] & reserved_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      eligible <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      eligible <= eligible_next;
    end
  end

  // Arrival stamps
  // A port announces each link ID as it completes but sends its request only
  // after its previous verdict, so the time is stamped on the announcement
  // and kept in order until the request comes. STAMP_DEPTH must be at least
  // the partitions' DESC_DEPTH.
  localparam int STAMP_WIDTH = $clog2(STAMP_DEPTH);

  logic [20:0]            stamp [16][STAMP_DEPTH];
  logic [STAMP_WIDTH-1:0] stamp_head [16];
  logic [STAMP_WIDTH-1:0] stamp_tail [16];
  logic [STAMP_WIDTH:0]   stamp_count [16];
  logic [15:0]            stamp_bypass;
  logic [20:0]            arrival [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      stamp_bypass[p] = req_valid[p] && stamp_count[p] == '0;
      arrival[p] = stamp_bypass[p] ? time_now : stamp[p][stamp_head[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        stamp_head[p] <= '0;
        stamp_tail[p] <= '0;
        stamp_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (req_seen[p] && !stamp_bypass[p])
          stamp_tail[p] <= stamp_tail[p] + STAMP_WIDTH'(1);
        if (req_valid[p] && !stamp_bypass[p])
          stamp_head[p] <= stamp_head[p] + STAMP_WIDTH'(1);
        stamp_count[p] <= stamp_count[p] + (STAMP_WIDTH+1)'(req_seen[p] && !stamp_bypass[p])
                                         - (STAMP_WIDTH+1)'(req_valid[p] && !stamp_bypass[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (req_seen[p] && !stamp_bypass[p])
        stamp[p][stamp_tail[p]] <= time_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (req_valid[p]) begin
        slot_index[p] <= req_id[16*p +: 10];
        slot_bank[p] <= slot_bank_next[p];
        slot_in_range[p] <= req_id[16*p+10 +: 6] == 6'd0;
        slot_time[p] <= arrival[p];
      end
    end
  end

  logic [255:0] older;

  age_matrix u_age (
    .clk   (clk),
    .rst_n (rst_n),
    .raise (req_valid),
    .older (older)
  );

  logic [15:0] oldest;

  oldest_pick u_pick (
    .request (eligible),
    .older   (older),
    .oldest  (oldest)
  );

  // ==========================================================================
  // Register operations and scrub
  // ==========================================================================

  // A register operation takes the slot ahead of every lookup whenever its
  // bank is free. The register block holds one operation at a time, so
  // lookups lose at most one slot per register access.
  logic       register_eligible;
  logic       register_issue;
  logic [9:0] scrub_index;
  logic       scrub_eligible;
  logic       scrub_issue;
  logic [9:0] scrub_index_next;
  logic       scrub_lost;

  // The scrub takes the cycles that lookups leave free. After SCRUB_WAIT
  // cycles without progress it goes ahead of the lookups once, and that
  // scrub's write-back is reserved. A free-cycle scrub whose write yields to
  // a read of its bank is issued again from that entry. The scrubs issued
  // behind it are then repeated, so for the three cycles after a yield
  // neither their completions count as progress nor their yields restart
  // the pointer. No free-cycle scrub issues in the last SCRUB_QUIET cycles
  // of the wait, so the pointer has settled on the oldest entry not done
  // when the urgent scrub issues. A round of the table therefore takes at
  // most about 1,024 x 64 cycles, which with the 2^19 ticks of a stale
  // credit stays inside the 2^20 ticks after which a silent link's credit
  // would read as in the future.
  localparam int SCRUB_WAIT  = 63;
  localparam int SCRUB_QUIET = 4;

  logic [5:0] scrub_wait;
  logic       scrub_urgent;
  logic       scrub_quiet;
  logic       scrub_restart;
  logic [2:0] scrub_shadow;
  logic       scrub_done;

  always_comb begin
    scrub_urgent = scrub_wait == 6'(SCRUB_WAIT);
    scrub_quiet = scrub_wait >= 6'(SCRUB_WAIT - SCRUB_QUIET);
    register_issue = register_eligible & tbl_valid;
    scrub_issue = scrub_eligible & !register_issue & (scrub_urgent | (~|eligible & !scrub_quiet));
    lookup_grant = oldest & {16{!register_issue && !(scrub_eligible && scrub_urgent)}};
    tbl_ready = register_issue;
    scrub_restart = scrub_lost & ~|scrub_shadow;
    scrub_index_next = scrub_restart ? wb_index : scrub_index + 10'(scrub_issue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_eligible <= 1'b0;
      scrub_eligible <= 1'b0;
      scrub_index <= '0;
      scrub_wait <= '0;
      scrub_shadow <= '0;
      scrub_done <= 1'b0;
    end else begin
      register_eligible <= sweep_done & tbl_valid & !register_issue
                         & ~|(bank_of(tbl_index) & reserved_next);
      scrub_eligible <= sweep_done & ~|(bank_of(scrub_index_next) & reserved_all_next);
      scrub_index <= scrub_index_next;
      scrub_shadow <= {scrub_shadow[1:0], scrub_restart};

      // Progress is a free-cycle scrub that completed outside a restart's
      // shadow, taken a cycle late, or the issue of the urgent one
      scrub_done <= wb_valid & wb_scrub & !wb_urgent & !scrub_lost & ~|scrub_shadow;
      if (scrub_done || (scrub_issue && scrub_urgent) || !sweep_done)
        scrub_wait <= '0;
      else if (!scrub_urgent)
        scrub_wait <= scrub_wait + 6'd1;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       issue_valid;
  operation_t issue_operation;
  logic [9:0] issue_index;
  logic [3:0] issue_bank;
  logic [20:0] issue_time;
  logic [3:0] issue_port;
  logic       issue_in_range;

  always_comb begin
    issue_valid = register_issue | scrub_issue | (|lookup_grant);
    if (register_issue) begin
      issue_operation = tbl_write ? OP_WRITE : OP_READ;
    end else if (scrub_issue) begin
      issue_operation = OP_SCRUB;
    end else begin
      issue_operation = OP_LOOKUP;
    end
    issue_index = (tbl_index & {10{register_issue}}) | (scrub_index & {10{scrub_issue}});
    issue_bank = (bank_of(tbl_index) & {4{register_issue}}) | (bank_of(scrub_index) & {4{scrub_issue}});
    issue_time = time_now & {21{scrub_issue}};
    issue_port = '0;
    issue_in_range = register_issue | scrub_issue;
    for (int p = 0; p < 16; p++) begin
      issue_index = issue_index | (slot_index[p] & {10{lookup_grant[p]}});
      issue_bank = issue_bank | (slot_bank[p] & {4{lookup_grant[p]}});
      issue_time = issue_time | (slot_time[p] & {21{lookup_grant[p]}});
      issue_port = issue_port | (4'(p) & {4{lookup_grant[p]}});
      issue_in_range = issue_in_range | (slot_in_range[p] & lookup_grant[p]);
    end
  end

  // ==========================================================================
  // Table banks
  // ==========================================================================

  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [4];
  logic [3:0]  write_here;
  logic [3:0]  read_here;

  // Only a free-cycle scrub's write can meet a read of its bank, and it
  // yields. Every other operation writes back, which also stores a scrubbed
  // word that it received by forwarding.
  always_comb begin
    read_here = issue_bank & {4{issue_valid}};
    write_here = wb_bank & {4{wb_valid & wb_write}} & ~read_here;
    scrub_lost = wb_valid & wb_write & wb_scrub & |(wb_bank & read_here);
    bank_wdata = wb_word & {64{sweep_done}};
    for (int b = 0; b < 4; b++) begin
      if (!sweep_done) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = sweep_address;
      end else begin
        bank_ce[b] = write_here[b] | read_here[b];
        bank_we[b] = write_here[b];
        bank_addr[b] = read_here[b] ? issue_index[9:2] : wb_index[9:2];
      end
    end
  end

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Stage 2, SRAM data and forwarding
  // ==========================================================================

  logic [63:0] read_word;
  logic [63:0] stage2_word;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 4; b++) begin
      read_word = read_word | (bank_rdata[b] & {64{s2_bank[b]}});
    end
    if (s2_operation == OP_WRITE) begin
      stage2_word = s2_wdata;
    end else if (wb_valid && wb_index == s2_index) begin
      stage2_word = wb_word;
    end else begin
      stage2_word = read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_forward <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
      s3_valid <= s2_valid;
      s3_forward <= s2_valid & s3_valid & (s2_index == s3_index) & (s2_operation != OP_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    s2_operation <= issue_operation;
    s2_urgent <= scrub_urgent;
    s2_index <= issue_index;
    s2_bank <= issue_bank;
    s2_time <= issue_time;
    s2_port <= issue_port;
    s2_in_range <= issue_in_range;
    s2_wdata <= tbl_wdata;
    s3_operation <= s2_operation;
    s3_urgent <= s2_urgent;
    s3_index <= s2_index;
    s3_bank <= s2_bank;
    s3_time <= s2_time;
    s3_port <= s2_port;
    s3_in_range <= s2_in_range;
    s3_word <= stage2_word;
  end

  // ==========================================================================
  // Stage 3, account test
  // ==========================================================================

  // The account test is formed for the stage-2 word and for the forwarded
  // write-back word side by side, and the forwarding select comes last.
  // The select then drives no 64-bit fan-out in front of the adders.
  typedef struct packed {
    logic        credit_past;
    logic        credit_stale;
    logic        gap_met;
    logic [20:0] new_credit;
  } account_t;

  // With d = t - C modulo 2^21 taken as signed, d + B >= 0 when d >= 0, and
  // for d < 0 exactly when the 21-bit sum of d and B carries. That carry is
  // bit 21 of t - C + B corrected by the carry out of t - C, so both sums
  // are formed in parallel rather than in series.
  // A credit is stale when d lies between 2^19 and 2^20 - 1. The scrub moves
  // only a stale credit, and to T - 2^19. A lookup issues a few hundred
  // cycles at most after its link ID beat, and a tick is at least a cycle,
  // so every stamp t still waiting lies after T - 2^19: both the old and
  // the moved credit are in the past for it, and its verdict and new credit
  // t + B stand. A silent link's credit stays within 2^19 plus one round of
  // the table behind T, well inside 2^20.
  function automatic account_t account(input logic [20:0] arrival, input logic [13:0] gap,
                                       input logic [20:0] credit);
    logic [2:0]  difference_top;
    logic        window_carry;
    account_t    result;
    difference_top = 3'(({1'b0, arrival} + {1'b0, ~credit} + 22'd1) >> 19);
    window_carry = 1'(({2'b0, arrival} + {2'b0, ~credit} + 23'd1 + {9'b0, gap}) >> 21);
    result.credit_past = !difference_top[1];
    result.credit_stale = !difference_top[1] & difference_top[0];
    result.gap_met = (gap == 14'd0) | result.credit_past | (window_carry ^ difference_top[2]);
    result.new_credit = result.credit_past ? arrival + {7'b0, gap} : credit + {7'b0, gap};
    return result;
  endfunction

  logic [63:0] word;
  account_t    stage_account;
  account_t    forward_account;
  account_t    entry_account;
  logic        accept;
  logic        lookup;
  logic        scrub;
  logic [63:0] wb_word_next;
  logic        wb_write_next;

  always_comb begin
    stage_account = account(s3_time, s3_word[34:21], s3_word[20:0]);
    forward_account = account(s3_time, wb_word[34:21], wb_word[20:0]);
    word = s3_forward ? wb_word : s3_word;
    entry_account = s3_forward ? forward_account : stage_account;

    lookup = s3_operation == OP_LOOKUP;
    scrub = s3_operation == OP_SCRUB;
    accept = lookup & s3_in_range & word[63] & (|word[62:47]) & entry_account.gap_met;

    wb_word_next = word;
    wb_write_next = !scrub || entry_account.credit_stale;
    if (accept) begin
      wb_word_next[20:0] = entry_account.new_credit;
    end
    if (scrub && entry_account.credit_stale) begin
      wb_word_next[20:0] = {s3_time[20:19] - 2'd1, s3_time[18:0]};
    end
  end

  // ==========================================================================
  // Write-back and verdict registers
  // ==========================================================================

  logic        verdict_accept;
  logic [15:0] verdict_mask;
  logic        verdict_prio;
  logic [10:0] verdict_maxlen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_write <= 1'b0;
      rsp_valid <= '0;
      tbl_done <= 1'b0;
      verdict_accept <= 1'b0;
    end else begin
      verdict_accept <= accept;
      wb_valid <= s3_valid;
      wb_write <= s3_valid & wb_write_next;
      for (int p = 0; p < 16; p++) begin
        rsp_valid[p] <= s3_valid & lookup & (s3_port == 4'(p));
      end
      tbl_done <= s3_valid & (s3_operation == OP_READ || s3_operation == OP_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    wb_index <= s3_index;
    wb_scrub <= scrub;
    wb_urgent <= s3_urgent;
    wb_bank <= s3_bank;
    wb_word <= wb_word_next;
    verdict_mask <= word[62:47];
    verdict_prio <= word[46];
    verdict_maxlen <= word[45:35];
    tbl_rdata <= word;
  end

  // One verdict register serves every port, since only the port whose
  // rsp_valid is set reads the fields.
  always_comb begin
    rsp_accept = {16{verdict_accept}};
    rsp_mask = {16{verdict_mask}};
    rsp_prio = {16{verdict_prio}};
    rsp_maxlen = {16{verdict_maxlen}};
  end

endmodule
