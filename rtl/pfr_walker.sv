module pfr_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fail_valid,
  input  logic [7:0]   fail_index,

  output logic [7:0]   query_index,
  input  logic [2:0]   query_state,
  input  logic [5:0]   query_tag,
  input  logic         query_rebuilt,
  input  logic [8:0]   query_age,
  input  logic         query_in_table,
  input  logic         query_group_ready,
  input  logic         query_group_active,
  input  logic         query_group_failed,
  input  logic         query_group_allocated,
  input  logic         query_disturbed,
  input  logic         query_copy_failed,
  input  logic [8:0]   head_age,
  input  logic         alloc_valid,
  input  logic [8:0]   alloc_age,

  output logic         walker_state_valid,
  output logic [7:0]   walker_state_index,
  output logic [2:0]   walker_state_value,
  output logic         walker_set_rebuilt,
  output logic         walker_set_stale,
  output logic         walker_pair_left,
  output logic         walker_disturb_valid,
  output logic [7:0]   walker_disturb_index,
  output logic         walker_fail_valid,
  output logic [7:0]   walker_fail_index,
  input  logic         walker_fail_ready,
  output logic         walker_group_valid,
  output logic [1:0]   walker_group_op,
  output logic [5:0]   walker_group_tag,

  output logic         walker_mem_request,
  output logic         walker_mem_write,
  output logic [7:0]   walker_mem_index,
  output logic [63:0]  walker_mem_wdata,
  input  logic         walker_mem_grant,
  input  logic         walker_mem_rvalid,
  input  logic [63:0]  mem_rdata_a,
  input  logic [63:0]  mem_rdata_b,

  input  logic [3:0]   stripe_active,
  input  logic [35:0]  stripe_id,

  output logic         retire_request,
  output logic [2:0]   retire_die,
  output logic [9:0]   retire_block,
  input  logic         retire_done,
  input  logic         retire_ok,
  input  logic [9:0]   retire_spare,

  output logic         command_valid,
  output logic [1:0]   command_kind,
  output logic [31:0]  command_ppa,
  output logic [15:0]  command_buffer,
  output logic [7:0]   command_tag,
  output logic [7:0]   command_index,
  input  logic         command_taken,

  output logic         claim_request,
  input  logic         claim_grant,
  input  logic [1:0]   claim_bank,
  output logic         rebuild_finish,
  output logic         rebuild_abort,
  output logic [1:0]   rebuild_target,
  output logic [31:0]  rebuild_ppa,
  output logic [7:0]   rebuild_index,

  input  logic         rb_beat_valid,
  input  logic [7:0]   rb_beat_tag,
  input  logic         rb_beat_last,
  input  logic         rb_beat_error,
  output logic         rb_accept,
  output logic [1:0]   rb_accept_bank,
  output logic [7:0]   rb_accept_row,
  output logic         rb_accept_half,
  output logic         rb_accept_init,

  input  logic [7:0]   timeout,
  output logic         error_no_spare,
  output logic         error_read_timeout,
  output logic         error_read_error,
  output logic         error_unrecoverable
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] DROPPING = 3'd2;
  localparam logic [2:0] PASSED = 3'd3;
  localparam logic [2:0] FAILED = 3'd4;
  localparam logic [2:0] LOST = 3'd5;
  localparam logic [2:0] EXPOSED = 3'd6;
  localparam logic [2:0] RELEASING = 3'd7;

  localparam logic [1:0] GROUP_START = 2'd0;
  localparam logic [1:0] GROUP_REISSUE = 2'd1;
  localparam logic [1:0] GROUP_END = 2'd2;
  localparam logic [1:0] GROUP_DROP = 2'd3;

  typedef enum logic [5:0] {
    IDLE,
    G_QUERY,
    G_READ,
    G_READ_WAIT,
    G_RETIRE_WAIT,
    G_START,
    G_SCAN,
    P_QUERY,
    P_READ,
    P_READ_WAIT,
    P_ACT,
    P_WRITE,
    P_RELOCATE,
    P_COMMAND_WAIT,
    P_DISTURB,
    P_DISTURB_QUERY,
    P_DISTURB_ACT,
    P_DISTURB_READ,
    P_DISTURB_WAIT,
    P_FAIL,
    G_END,
    L_SCAN,
    L_STRIPE,
    L_STRIPE_WAIT,
    L_CHECK,
    L_EVALUATE,
    L_READ,
    L_READ_WAIT,
    L_CLAIM,
    L_ISSUE,
    L_ISSUE_WAIT,
    R_CHECK,
    R_EVALUATE,
    R_READ,
    R_READ_WAIT,
    R_RETIRE_WAIT,
    R_WRITE,
    R_RELOCATE,
    R_FINISH,
    R_ABORT,
    R_RETREAT,
    D_READ,
    D_READ_WAIT,
    D_PAIR,
    D_PAIR_QUERY,
    D_PAIR_ACT,
    D_FREE
  } walker_state_t;

  walker_state_t state;
  logic [1:0]    delay;
  logic          prefer_lost;

  // failure queue, one entry a failed group at most
  logic [7:0]    queue_memory [64];
  logic [5:0]    queue_read;
  logic [5:0]    queue_write;
  logic [6:0]    queue_count;
  logic          queue_pop;
  logic          queue_rotate;

  // sequential scan of table entries through the query port
  logic          scan_run;
  logic [7:0]    scan_base;
  logic [8:0]    scan_offset;
  logic [8:0]    scan_limit;
  logic [2:0]    probe_valid;
  logic [8:0]    probe_offset [2];
  logic          probe_hit;
  logic          scan_flush;
  logic          check_scan;
  logic          probe_refused;
  logic [7:0]    check_index;
  logic [2:0]    check_state;
  logic [8:0]    check_distance;
  logic          check_member;
  logic          check_rebuilt;
  logic          check_disturbed;
  logic [63:0]   member_held;
  logic [63:0]   member_released;
  logic [8:0]    lower_distance;
  logic          lower_valid;
  logic          disturber;
  logic          fail_seen;
  logic          open_seen;
  logic [7:0]    lost_resume_base;
  logic [8:0]    lost_resume_offset;
  logic [7:0]    probe_index;
  logic          scan_done;
  logic          check_pending;
  logic          check_lost;

  // group walk
  logic [5:0]    group_tag;
  logic          single;
  logic          page_failed;
  logic          spare_ok;
  logic [9:0]    spare_block;
  logic [7:0]    page_index;
  logic [8:0]    page_age;
  logic [8:0]    page_stripe;
  logic          stripe_open;
  logic [8:0]    exposed_age;
  logic [8:0]    lower_stripe;

  // page fields read from the descriptor macros
  logic          gated_clk;
  logic          gate_enable;
  logic          capture;
  logic [31:0]   page_lpn;
  logic [31:0]   page_ppa;
  logic [15:0]   page_buffer;
  logic [2:0]    page_member;
  logic [2:0]    page_width;
  logic [7:0]    page_pair;
  logic [9:0]    page_block;
  logic [7:0]    page_offset;
  logic [2:0]    page_die;
  logic          page_parity;
  logic [31:0]   new_ppa;

  // relocation records and the overflow register
  logic [15:0]   record_valid;
  logic [2:0]    record_die [16];
  logic [9:0]    record_block [16];
  logic [7:0]    record_page [16];
  logic [9:0]    record_new_block [16];
  logic [8:0]    record_stripe [16];
  logic [15:0]   record_match;
  logic [15:0]   record_drop;
  logic [15:0]   record_slot;
  logic          record_insert;
  logic          record_room;
  logic [15:0]   lookup_match;
  logic [9:0]    lookup_block;
  logic [8:0]    record_distance [16];
  logic          overflow_valid;
  logic [8:0]    overflow_age;
  logic          overflow_set;
  logic [8:0]    overflow_page;
  logic [8:0]    overflow_mark;
  logic          overflow_near;

  // stripes that lost a member without a rebuild, by the age of their first page
  logic [511:0]  gone_map;
  logic [8:0]    mark_stripe;
  logic          gone_insert;
  logic          gone_hit;

  // rebuild in the background
  logic [1:0]    bank;
  logic [2:0]    sequence_number;
  logic [3:0]    sequence_reads [8];
  logic          sequence_issue;
  logic          sequence_answer;
  logic [8:0]    stream_count;
  logic [3:0]    member;
  logic [2:0]    read_die;
  logic [7:0]    expected;
  logic [7:0]    received;
  logic          rebuild_active;
  logic          rebuild_waiting;
  logic          rebuild_restart;
  logic [7:0]    rebuild_page;
  logic [8:0]    rebuild_stripe;
  logic          page_active;
  logic [7:0]    page_tag;
  logic [8:0]    page_count;
  logic          page_init;
  logic          read_failed;
  logic [17:0]   timer;
  logic          timed_out;
  logic          tag_ok;
  logic [2:0]    tag_member;
  logic          rebuild_arrived;

  // failure queue
  assign queue_pop = (state == G_QUERY) && (delay == 2'd0)
    && (query_rebuilt || query_group_ready || !query_group_active);

  // a group still waiting for allocations may need room that only later recovery frees, so it moves
  // behind the others. The write port belongs to a new failure in the same cycle, which retries it.
  assign queue_rotate = (state == G_QUERY) && (delay == 2'd0) && !queue_pop && !query_group_allocated
    && !fail_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= 6'd0;
      queue_write <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (fail_valid || queue_rotate) begin
        queue_write <= queue_write + 6'd1;
      end
      if (queue_pop || queue_rotate) begin
        queue_read <= queue_read + 6'd1;
      end
      queue_count <= queue_count + {6'd0, fail_valid} - {6'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fail_valid) begin
      queue_memory[queue_write] <= fail_index;
    end else if (queue_rotate) begin
      queue_memory[queue_write] <= query_index;
    end
  end

  // one index a cycle, each answer two cycles later
  assign probe_index = scan_base + probe_offset[1][7:0];
  assign scan_done = !scan_run && (probe_valid == 3'd0);

  always_comb begin
    case (state)
      G_SCAN: probe_hit = (query_tag == group_tag) && !query_rebuilt
        && ((query_state == FAILED) || (query_state == PASSED));
      L_SCAN: probe_hit = (query_state == LOST) || (query_state == DROPPING);
      default: probe_hit = 1'b0;
    endcase
  end

  // a stripe check also reads word B of each index, which arrives a cycle after the answer
  assign check_scan = (state == L_EVALUATE) || (state == R_CHECK);
  assign probe_refused = check_scan && probe_valid[0] && !walker_mem_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 3'd0;
    end else begin
      probe_valid[0] <= scan_run && !scan_flush && !probe_refused;
      probe_valid[1] <= probe_valid[0] && !scan_flush && !probe_refused;
      probe_valid[2] <= probe_valid[1] && check_scan;
    end
  end

  assign scan_flush = ((state == G_SCAN) || (state == L_SCAN)) && probe_valid[1] && probe_hit;

  always_ff @(posedge clk) begin
    probe_offset[0] <= scan_offset;
    probe_offset[1] <= probe_offset[0];
    check_index <= probe_index;
    check_state <= query_state;
    check_rebuilt <= query_rebuilt;
    check_disturbed <= query_disturbed;
    check_distance <= query_age - page_stripe;
  end

  // same stripe when the age's distance from the stripe start equals the one in word B
  assign check_member = probe_valid[2] && (check_index != page_index)
    && (check_distance == {3'd0, mem_rdata_b[54:49]});

  // A page of a failed group not yet walked has already disturbed its lower page. Members come
  // first in the scan, so the lower page's distance finds it among those already seen.
  assign disturber = probe_valid[2] && ((check_state == FAILED) || (!check_rebuilt && query_group_failed
    && ((check_state == WAITING) || (check_state == PASSED))));
  assign lower_distance = check_distance - {1'b0, mem_rdata_b[37:30]};
  assign lower_valid = disturber && (mem_rdata_b[37:30] != 8'd0) && (mem_rdata_b[37:30] <= 8'd192)
    && !check_distance[8] && (lower_distance[8:6] == 3'd0);

  always_ff @(posedge clk) begin
    if ((state == L_CHECK) || (state == IDLE)) begin
      member_held <= 64'd0;
      member_released <= 64'd0;
    end else if (check_member && !check_disturbed) begin
      if (check_state == PASSED) begin
        member_held[check_distance[5:0]] <= 1'b1;
      end
      if ((check_state == EXPOSED) || (check_state == RELEASING)) begin
        member_released[check_distance[5:0]] <= 1'b1;
      end
    end
  end

  always_comb begin
    stripe_open = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (stripe_active[s] && (stripe_id[9*s +: 9] == page_stripe)) begin
        stripe_open = 1'b1;
      end
    end
  end

  // relocation records
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      record_match[r] = record_valid[r] && (record_die[r] == page_die) && (record_block[r] == page_block)
        && (record_page[r] == page_offset);
      lookup_match[r] = record_valid[r] && (record_die[r] == read_die) && (record_block[r] == page_block)
        && (record_page[r] == page_offset);
      record_distance[r] = head_age - record_stripe[r];
      record_drop[r] = record_valid[r] && !record_distance[r][8] && (record_distance[r][7:6] != 2'd0);
    end
    record_slot = 16'd0;
    if (|record_match) begin
      record_slot = record_match;
    end else begin
      for (int r = 15; r >= 0; r--) begin
        if (!record_valid[r]) begin
          record_slot = 16'd1 << r;
        end
      end
    end
    record_room = |record_slot;
    lookup_block = page_block;
    for (int r = 0; r < 16; r++) begin
      if (lookup_match[r]) begin
        lookup_block = record_new_block[r];
      end
    end
  end

  assign record_insert = ((state == P_RELOCATE) || (state == R_RELOCATE)) && record_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 16'd0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (record_insert && record_slot[r]) begin
          record_valid[r] <= 1'b1;
        end else if (record_drop[r]) begin
          record_valid[r] <= 1'b0;
        end
      end
    end
  end

  // A page relocated without a record may belong to any stripe older than the youngest one so
  // marked, so every stripe up to 64 ages past that one is unsafe to rebuild. Ages are compared
  // from 64 behind the head, where the oldest stripe with a page in the table can start.
  assign overflow_set = ((state == P_RELOCATE) || (state == R_RELOCATE)) && !record_room;
  assign overflow_page = page_stripe - head_age + 9'd64;
  assign overflow_mark = overflow_age - head_age + 9'd64;
  assign overflow_near = overflow_valid && ({1'b0, overflow_page} < {1'b0, overflow_mark} + 10'd64);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_valid <= 1'b0;
      overflow_age <= 9'd0;
    end else if (overflow_set) begin
      overflow_valid <= 1'b1;
      if (!overflow_valid || (overflow_page >= overflow_mark)) begin
        overflow_age <= page_stripe;
      end
    end else if (overflow_valid && (head_age == overflow_age + 9'd64)) begin
      overflow_valid <= 1'b0;
    end
  end

  // A member that leaves the table without a good copy (freed without a rebuild, or released without
  // a spare block with a failed or disturbed copy) marks its stripe until the stripe's first age is
  // allocated again. Ages reach 320 apart at most, so they never alias.
  assign lower_stripe = exposed_age - 9'(mem_rdata_b[54:49]);
  assign mark_stripe = (state == P_DISTURB_WAIT) ? lower_stripe : page_stripe;
  assign gone_insert = (state == D_FREE) || ((state == P_ACT) && !spare_ok && (page_parity || single || page_failed))
    || ((state == P_DISTURB_WAIT) && walker_mem_rvalid && !spare_ok);
  assign gone_hit = gone_map[page_stripe];

  always_ff @(posedge clk) begin
    if (reset) begin
      gone_map <= 512'd0;
    end else begin
      for (int a = 0; a < 512; a++) begin
        if (gone_insert && (mark_stripe == 9'(a))) begin
          gone_map[a] <= 1'b1;
        end else if (alloc_valid && (alloc_age == 9'(a))) begin
          gone_map[a] <= 1'b0;
        end
      end
    end
  end

  // walker datapath on a gated clock
  assign capture = walker_mem_rvalid && ((state == P_READ_WAIT) || (state == L_READ_WAIT)
    || (state == R_READ_WAIT) || (state == D_READ_WAIT));
  assign gate_enable = reset || capture || record_insert;

  pfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      page_lpn <= mem_rdata_a[31:0];
      page_ppa <= mem_rdata_a[63:32];
      page_buffer <= mem_rdata_b[15:0];
      page_member <= mem_rdata_b[18:16];
      page_width <= mem_rdata_b[21:19];
      page_pair <= mem_rdata_b[37:30];
      page_block <= mem_rdata_b[48:39];
      page_parity <= mem_rdata_b[60];
    end
    for (int r = 0; r < 16; r++) begin
      if (record_insert && record_slot[r]) begin
        record_die[r] <= page_die;
        record_block[r] <= page_block;
        record_page[r] <= page_offset;
        record_new_block[r] <= spare_block;
        record_stripe[r] <= page_stripe;
      end
    end
  end

  // a move to a spare block keeps the die and page offset
  assign page_offset = page_ppa[7:0];
  assign page_die = page_ppa[20:18];
  assign new_ppa = {page_ppa[31:18], spare_block, page_ppa[7:0]};

  // read-back of a rebuild
  assign tag_member = rb_beat_tag[2:0];
  assign tag_ok = rb_beat_tag[7] && (rb_beat_tag[6:4] == sequence_number) && !rb_beat_tag[3]
    && expected[tag_member] && !received[tag_member];

  always_comb begin
    if (page_active) begin
      rb_accept = rb_beat_valid && rebuild_waiting && (rb_beat_tag == page_tag);
    end else begin
      rb_accept = rb_beat_valid && rebuild_waiting && tag_ok;
    end
    rb_accept_bank = bank;
    rb_accept_row = page_count[8:1];
    rb_accept_half = page_count[0];
    rb_accept_init = page_active ? page_init : (received == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (reset || !rebuild_waiting) begin
      page_active <= 1'b0;
      page_count <= 9'd0;
      received <= 8'd0;
      read_failed <= 1'b0;
      page_tag <= 8'd0;
      page_init <= 1'b0;
    end else if (rb_accept) begin
      page_count <= page_count + 9'd1;
      if (!page_active) begin
        page_active <= 1'b1;
        page_tag <= rb_beat_tag;
        page_init <= received == 8'd0;
      end
      if (page_count == 9'd511) begin
        page_active <= 1'b0;
        received[rb_beat_tag[2:0]] <= 1'b1;
      end
      if (rb_beat_last && rb_beat_error) begin
        read_failed <= 1'b1;
      end
    end
  end

  // the count stops once every page has returned, since a queued failure may hold the rebuild back
  always_ff @(posedge clk) begin
    if (reset || !rebuild_waiting || (expected == 8'd0)) begin
      timer <= 18'd0;
    end else if ((timer != 18'h3ffff) && !rebuild_arrived) begin
      timer <= timer + 18'd1;
    end
  end

  assign timed_out = (timeout != 8'd0) && (timer[17:10] >= timeout);
  assign rebuild_arrived = (received == expected) && !page_active;

  // reads in flight per sequence number, so that a number is used again only when all are answered
  assign sequence_issue = (state == L_ISSUE_WAIT) && command_taken;
  assign sequence_answer = rb_beat_valid && (stream_count == 9'd511) && rb_beat_tag[7] && !rb_beat_tag[3];

  // read-back pages arrive whole, so every 512th beat ends a page whatever its tag
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_count <= 9'd0;
    end else if (rb_beat_valid) begin
      stream_count <= stream_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < 8; q++) begin
        sequence_reads[q] <= 4'd0;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        if ((sequence_issue && (sequence_number == 3'(q))) && !(sequence_answer && (rb_beat_tag[6:4] == 3'(q)))) begin
          sequence_reads[q] <= sequence_reads[q] + 4'd1;
        end else if (!(sequence_issue && (sequence_number == 3'(q))) && sequence_answer
                     && (rb_beat_tag[6:4] == 3'(q)) && (sequence_reads[q] != 4'd0)) begin
          sequence_reads[q] <= sequence_reads[q] - 4'd1;
        end
      end
    end
  end

  // The stripe check finds the pages of failed groups that the table holds, so a failure that
  // arrives after the check has begun sends the rebuild back to be checked again.
  always_ff @(posedge clk) begin
    if ((state == L_CHECK) || (state == IDLE)) begin
      fail_seen <= fail_valid;
    end else if (fail_valid) begin
      fail_seen <= 1'b1;
    end
  end

  // the parity page can be allocated behind the stripe check, so a stripe seen open at any time
  // during the check counts as open
  always_ff @(posedge clk) begin
    if (state == L_CHECK) begin
      open_seen <= stripe_open;
    end else if (stripe_open) begin
      open_seen <= 1'b1;
    end
  end

  // walker sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      delay <= 2'd0;
      prefer_lost <= 1'b0;
      scan_run <= 1'b0;
      scan_base <= 8'd0;
      scan_offset <= 9'd0;
      scan_limit <= 9'd0;
      check_pending <= 1'b0;
      check_lost <= 1'b0;
      walker_mem_request <= 1'b0;
      walker_mem_write <= 1'b0;
      retire_request <= 1'b0;
      command_valid <= 1'b0;
      claim_request <= 1'b0;
      rebuild_active <= 1'b0;
      rebuild_waiting <= 1'b0;
      rebuild_restart <= 1'b0;
      sequence_number <= 3'd0;
      walker_state_valid <= 1'b0;
      walker_set_rebuilt <= 1'b0;
      walker_set_stale <= 1'b0;
      walker_pair_left <= 1'b0;
      walker_disturb_valid <= 1'b0;
      walker_fail_valid <= 1'b0;
      walker_group_valid <= 1'b0;
      rebuild_finish <= 1'b0;
      rebuild_abort <= 1'b0;
      error_no_spare <= 1'b0;
      error_read_timeout <= 1'b0;
      error_read_error <= 1'b0;
      error_unrecoverable <= 1'b0;
      spare_ok <= 1'b0;
      single <= 1'b0;
      page_failed <= 1'b0;
    end else begin
      walker_state_valid <= 1'b0;
      walker_set_rebuilt <= 1'b0;
      walker_set_stale <= 1'b0;
      walker_pair_left <= 1'b0;
      walker_disturb_valid <= 1'b0;
      walker_group_valid <= 1'b0;
      rebuild_finish <= 1'b0;
      rebuild_abort <= 1'b0;
      error_no_spare <= 1'b0;
      error_read_timeout <= 1'b0;
      error_read_error <= 1'b0;
      error_unrecoverable <= 1'b0;
      if (delay != 2'd0) begin
        delay <= delay - 2'd1;
      end

      if (scan_run) begin
        query_index <= scan_base + scan_offset[7:0];
        scan_offset <= scan_offset + 9'd1;
        if (scan_offset + 9'd1 == scan_limit) begin
          scan_run <= 1'b0;
        end
      end

      // stripe check reads, one for each query
      if (check_scan) begin
        walker_mem_request <= scan_run && !probe_refused;
        walker_mem_write <= 1'b0;
        walker_mem_index <= scan_base + scan_offset[7:0];
      end

      // a refused read sends the scan back to its index, and the index queried behind it is dropped
      if (probe_refused) begin
        scan_offset <= probe_offset[0];
        scan_run <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (rebuild_waiting && (read_failed || timed_out || rebuild_restart
              || (rebuild_arrived && ((queue_count == 7'd0) || prefer_lost)))) begin
            page_index <= rebuild_page;
            page_stripe <= rebuild_stripe;
            rebuild_waiting <= 1'b0;
            if (read_failed) begin
              error_read_error <= 1'b1;
              state <= R_ABORT;
            end else if (timed_out) begin
              error_read_timeout <= 1'b1;
              state <= R_ABORT;
            end else if (rebuild_restart) begin
              state <= R_RETREAT;
            end else begin
              scan_base <= rebuild_stripe[7:0];
              scan_offset <= 9'd0;
              scan_limit <= 9'd256;
              scan_run <= 1'b1;
              check_pending <= 1'b0;
              check_lost <= 1'b0;
              state <= R_CHECK;
            end
          end else if ((queue_count != 7'd0) && !prefer_lost) begin
            query_index <= queue_memory[queue_read];
            delay <= 2'd3;
            state <= G_QUERY;
          end else if (!rebuild_active) begin
            prefer_lost <= 1'b0;
            scan_base <= head_age[7:0];
            scan_offset <= 9'd0;
            scan_limit <= 9'd256;
            scan_run <= 1'b1;
            state <= L_SCAN;
          end else begin
            prefer_lost <= 1'b0;
          end
        end

        // failed group: retire its block, then walk its pages
        G_QUERY: begin
          if (delay == 2'd0) begin
            single <= query_rebuilt;
            if (query_rebuilt) begin
              page_index <= query_index;
              walker_mem_index <= query_index;
              walker_mem_request <= query_state == FAILED;
              walker_mem_write <= 1'b0;
              state <= (query_state == FAILED) ? G_READ : IDLE;
            end else if (!query_group_active) begin
              state <= IDLE;
            end else if (query_group_ready) begin
              group_tag <= query_tag;
              walker_mem_index <= query_index;
              walker_mem_request <= 1'b1;
              walker_mem_write <= 1'b0;
              state <= G_READ;
            end else begin
              prefer_lost <= 1'b1;
              state <= IDLE;
            end
          end
        end
        G_READ: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= G_READ_WAIT;
          end
        end
        G_READ_WAIT: begin
          if (walker_mem_rvalid) begin
            retire_die <= mem_rdata_a[52:50];
            retire_block <= mem_rdata_a[49:40];
            retire_request <= 1'b1;
            state <= G_RETIRE_WAIT;
          end
        end
        G_RETIRE_WAIT: begin
          retire_request <= 1'b0;
          if (retire_done) begin
            spare_ok <= retire_ok;
            spare_block <= retire_spare;
            error_no_spare <= !retire_ok;
            state <= G_START;
          end
        end
        G_START: begin
          if (single) begin
            query_index <= page_index;
            delay <= 2'd3;
            scan_offset <= 9'd0;
            scan_limit <= 9'd0;
            state <= P_QUERY;
          end else begin
            walker_group_valid <= 1'b1;
            walker_group_op <= GROUP_START;
            walker_group_tag <= group_tag;
            scan_base <= 8'd0;
            scan_offset <= 9'd0;
            scan_limit <= 9'd256;
            scan_run <= 1'b1;
            state <= G_SCAN;
          end
        end
        G_SCAN: begin
          if (probe_valid[1] && probe_hit) begin
            scan_run <= 1'b0;
            scan_offset <= probe_offset[1] + 9'd1;
            page_index <= probe_index;
            query_index <= probe_index;
            delay <= 2'd3;
            state <= P_QUERY;
          end else if (scan_done) begin
            state <= G_END;
          end
        end
        P_QUERY: begin
          if (delay == 2'd0) begin
            page_age <= query_age;
            page_failed <= query_copy_failed;
            walker_mem_index <= page_index;
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b0;
            state <= P_READ;
          end
        end
        P_READ: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= P_READ_WAIT;
          end
        end
        P_READ_WAIT: begin
          if (walker_mem_rvalid) begin
            page_stripe <= page_age - 9'(mem_rdata_b[54:49]);
            state <= P_ACT;
          end
        end
        P_ACT: begin
          if (rebuild_active && (page_stripe == rebuild_stripe)) begin
            rebuild_restart <= 1'b1;
          end
          if (!spare_ok) begin
            walker_state_valid <= 1'b1;
            walker_state_index <= page_index;
            walker_state_value <= (page_parity || single) ? FREE : RELEASING;
            walker_set_stale <= !page_parity && !single;
            state <= P_DISTURB;
          end else if (page_parity || single) begin
            walker_state_valid <= 1'b1;
            walker_state_index <= page_index;
            walker_state_value <= LOST;
            state <= P_DISTURB;
          end else begin
            walker_mem_index <= page_index;
            walker_mem_wdata <= {new_ppa, page_lpn};
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b1;
            state <= P_WRITE;
          end
        end
        P_WRITE: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= P_RELOCATE;
          end
        end
        P_RELOCATE: begin
          command_valid <= 1'b1;
          command_kind <= 2'd0;
          command_ppa <= new_ppa;
          command_buffer <= page_buffer;
          command_tag <= 8'd0;
          command_index <= page_index;
          state <= P_COMMAND_WAIT;
        end
        P_COMMAND_WAIT: begin
          if (command_taken) begin
            command_valid <= 1'b0;
            walker_state_valid <= 1'b1;
            walker_state_index <= page_index;
            walker_state_value <= WAITING;
            walker_group_valid <= 1'b1;
            walker_group_op <= GROUP_REISSUE;
            walker_group_tag <= group_tag;
            state <= P_DISTURB;
          end
        end

        // the lower page that this page pairs with is disturbed
        P_DISTURB: begin
          if ((page_pair != 8'd0) && (page_pair <= 8'd192) && ({1'b0, page_pair} <= 9'(page_age - head_age))) begin
            query_index <= page_index - page_pair;
            delay <= 2'd3;
            state <= P_DISTURB_QUERY;
          end else begin
            scan_run <= scan_offset != scan_limit;
            state <= G_SCAN;
          end
        end
        P_DISTURB_QUERY: begin
          if (delay == 2'd0) begin
            state <= P_DISTURB_ACT;
          end
        end
        // a page that leaves the table for lack of a spare ends its lower page's exposure, now or when
        // the lower page is released
        P_DISTURB_ACT: begin
          scan_run <= scan_offset != scan_limit;
          state <= G_SCAN;
          walker_state_index <= query_index;
          walker_pair_left <= query_in_table && !spare_ok && (page_parity || single);
          if (!query_in_table) begin
            state <= G_SCAN;
          end else if (!query_rebuilt && ((query_state == WAITING)
                       || (query_state == PASSED) || (query_state == FAILED))) begin
            if ((query_tag != group_tag) || single) begin
              walker_fail_index <= query_index;
              walker_fail_valid <= 1'b1;
              scan_run <= 1'b0;
              state <= P_FAIL;
            end else if (!spare_ok) begin
              // a page of this group not yet walked is released with its disturbed copy
              exposed_age <= query_age;
              walker_mem_index <= query_index;
              walker_mem_request <= 1'b1;
              walker_mem_write <= 1'b0;
              scan_run <= 1'b0;
              state <= P_DISTURB_READ;
            end
          end else if (query_state == EXPOSED) begin
            walker_state_valid <= 1'b1;
            walker_state_value <= spare_ok ? LOST : FREE;
            if (rebuild_active || !spare_ok) begin
              exposed_age <= query_age;
              walker_mem_index <= query_index;
              walker_mem_request <= 1'b1;
              walker_mem_write <= 1'b0;
              scan_run <= 1'b0;
              state <= P_DISTURB_READ;
            end
          end else if (query_state == RELEASING) begin
            walker_disturb_valid <= 1'b1;
            walker_disturb_index <= query_index;
          end
        end

        // a disturbed page of the stripe being rebuilt sends the rebuild back to waiting, and one left
        // without a good copy for lack of a spare records its stripe. The page may have just been
        // freed, but it cannot be allocated again before this read, because allocations come at most
        // two cycles in a row.
        P_DISTURB_READ: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= P_DISTURB_WAIT;
          end
        end
        P_DISTURB_WAIT: begin
          if (walker_mem_rvalid) begin
            if (rebuild_active && (lower_stripe == rebuild_stripe)) begin
              rebuild_restart <= 1'b1;
            end
            scan_run <= scan_offset != scan_limit;
            state <= G_SCAN;
          end
        end
        P_FAIL: begin
          if (walker_fail_ready) begin
            walker_fail_valid <= 1'b0;
            scan_run <= scan_offset != scan_limit;
            state <= G_SCAN;
          end
        end
        G_END: begin
          walker_group_valid <= !single;
          walker_group_op <= spare_ok ? GROUP_END : GROUP_DROP;
          walker_group_tag <= group_tag;
          state <= IDLE;
        end

        // lost pages, oldest first, rebuilt once the stripe has closed and every other page has passed
        L_SCAN: begin
          if (probe_valid[1] && probe_hit) begin
            scan_run <= 1'b0;
            scan_offset <= probe_offset[1] + 9'd1;
            page_index <= probe_index;
            page_age <= query_age;
            walker_mem_index <= probe_index;
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b0;
            if (query_state == DROPPING) begin
              state <= D_READ;
            end else begin
              state <= L_STRIPE;
            end
          end else if (scan_done) begin
            state <= IDLE;
          end
        end
        L_STRIPE: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= L_STRIPE_WAIT;
          end
        end
        L_STRIPE_WAIT: begin
          if (walker_mem_rvalid) begin
            page_stripe <= page_age - 9'(mem_rdata_b[54:49]);
            state <= L_CHECK;
          end
        end
        L_CHECK: begin
          if (scan_done) begin
            lost_resume_base <= scan_base;
            lost_resume_offset <= scan_offset;
            scan_base <= page_stripe[7:0];
            scan_offset <= 9'd0;
            scan_limit <= 9'd256;
            scan_run <= 1'b1;
            check_pending <= 1'b0;
            check_lost <= 1'b0;
            state <= L_EVALUATE;
          end
        end
        L_EVALUATE: begin
          if (check_member) begin
            if ((check_state == WAITING) || (check_state == FAILED)) begin
              check_pending <= 1'b1;
            end
            if ((check_state == LOST) || (check_state == DROPPING) || check_disturbed) begin
              check_lost <= 1'b1;
              walker_state_valid <= check_state == LOST;
              walker_state_index <= check_index;
              walker_state_value <= DROPPING;
            end
          end
          if (lower_valid && member_held[lower_distance[5:0]]) begin
            check_pending <= 1'b1;
          end
          if (lower_valid && member_released[lower_distance[5:0]]) begin
            check_lost <= 1'b1;
          end
          if (scan_done && !walker_state_valid) begin
            if (check_lost || overflow_near || gone_hit) begin
              error_unrecoverable <= 1'b1;
              walker_state_valid <= 1'b1;
              walker_state_index <= page_index;
              walker_state_value <= DROPPING;
              state <= IDLE;
            end else if (stripe_open || open_seen || check_pending || fail_seen
                         || (sequence_reads[sequence_number] != 4'd0)) begin
              scan_base <= lost_resume_base;
              scan_offset <= lost_resume_offset;
              scan_limit <= 9'd256;
              scan_run <= lost_resume_offset != 9'd256;
              state <= L_SCAN;
            end else begin
              walker_mem_index <= page_index;
              walker_mem_request <= 1'b1;
              walker_mem_write <= 1'b0;
              state <= L_READ;
            end
          end
        end

        L_READ: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= L_READ_WAIT;
          end
        end
        L_READ_WAIT: begin
          if (walker_mem_rvalid) begin
            claim_request <= 1'b1;
            state <= L_CLAIM;
          end
        end
        L_CLAIM: begin
          if (claim_grant && fail_seen) begin
            claim_request <= 1'b0;
            rebuild_abort <= 1'b1;
            rebuild_target <= claim_bank;
            state <= IDLE;
          end else if (claim_grant) begin
            claim_request <= 1'b0;
            bank <= claim_bank;
            rebuild_active <= 1'b1;
            rebuild_waiting <= 1'b1;
            rebuild_restart <= 1'b0;
            rebuild_page <= page_index;
            rebuild_stripe <= page_stripe;
            expected <= 8'd0;
            member <= 4'd0;
            read_die <= page_die - page_member;
            state <= L_ISSUE;
          end
        end
        L_ISSUE: begin
          if (member > {1'b0, page_width}) begin
            state <= IDLE;
          end else if (member[2:0] == page_member) begin
            member <= member + 4'd1;
            read_die <= read_die + 3'd1;
          end else begin
            command_valid <= 1'b1;
            command_kind <= 2'd2;
            command_ppa <= {page_ppa[31:21], read_die, lookup_block, page_offset};
            command_buffer <= 16'd0;
            command_tag <= {1'b1, sequence_number, member};
            command_index <= 8'd0;
            expected[member[2:0]] <= 1'b1;
            state <= L_ISSUE_WAIT;
          end
        end
        L_ISSUE_WAIT: begin
          if (command_taken) begin
            command_valid <= 1'b0;
            member <= member + 4'd1;
            read_die <= read_die + 3'd1;
            state <= L_ISSUE;
          end
        end

        // all reads in, stripe checked again before the page is relocated
        R_CHECK: begin
          if (check_member) begin
            if ((check_state == WAITING) || (check_state == FAILED)) begin
              check_pending <= 1'b1;
            end
            if ((check_state == LOST) || (check_state == DROPPING) || check_disturbed) begin
              check_lost <= 1'b1;
              walker_state_valid <= check_state == LOST;
              walker_state_index <= check_index;
              walker_state_value <= DROPPING;
            end
          end
          if (lower_valid && member_held[lower_distance[5:0]]) begin
            check_pending <= 1'b1;
          end
          if (lower_valid && member_released[lower_distance[5:0]]) begin
            check_lost <= 1'b1;
          end
          if (scan_done && !walker_state_valid) begin
            state <= R_EVALUATE;
          end
        end
        R_EVALUATE: begin
          if (check_lost || overflow_near || gone_hit) begin
            error_unrecoverable <= 1'b1;
            state <= R_ABORT;
          end else if (check_pending || fail_seen) begin
            state <= R_RETREAT;
          end else begin
            walker_mem_index <= page_index;
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b0;
            state <= R_READ;
          end
        end
        R_READ: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= R_READ_WAIT;
          end
        end
        R_READ_WAIT: begin
          if (walker_mem_rvalid) begin
            retire_die <= mem_rdata_a[52:50];
            retire_block <= mem_rdata_a[49:40];
            retire_request <= 1'b1;
            state <= R_RETIRE_WAIT;
          end
        end
        R_RETIRE_WAIT: begin
          retire_request <= 1'b0;
          if (retire_done) begin
            spare_ok <= retire_ok;
            spare_block <= retire_spare;
            if (retire_ok) begin
              state <= R_WRITE;
            end else begin
              error_no_spare <= 1'b1;
              state <= R_ABORT;
            end
          end
        end
        R_WRITE: begin
          if (!walker_mem_request && fail_seen) begin
            state <= R_RETREAT;
          end else if (!walker_mem_request && !walker_mem_grant) begin
            walker_mem_index <= page_index;
            walker_mem_wdata <= {new_ppa, page_lpn};
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b1;
          end else if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= R_RELOCATE;
          end
        end
        R_RELOCATE: begin
          state <= R_FINISH;
        end
        R_FINISH: begin
          rebuild_finish <= 1'b1;
          rebuild_target <= bank;
          rebuild_ppa <= new_ppa;
          rebuild_index <= page_index;
          walker_state_valid <= 1'b1;
          walker_state_index <= page_index;
          walker_state_value <= WAITING;
          walker_set_rebuilt <= 1'b1;
          rebuild_active <= 1'b0;
          sequence_number <= sequence_number + 3'd1;
          state <= IDLE;
        end
        R_ABORT: begin
          rebuild_abort <= 1'b1;
          rebuild_target <= bank;
          walker_state_valid <= 1'b1;
          walker_state_index <= page_index;
          walker_state_value <= DROPPING;
          rebuild_active <= 1'b0;
          sequence_number <= sequence_number + 3'd1;
          state <= IDLE;
        end

        // a page of the stripe failed or a failure waits, so the page waits again
        R_RETREAT: begin
          rebuild_abort <= 1'b1;
          rebuild_target <= bank;
          rebuild_active <= 1'b0;
          sequence_number <= sequence_number + 3'd1;
          state <= IDLE;
        end

        // an abandoned page leaves the table, and with it the exposure of the lower page it pairs with
        D_READ: begin
          if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= D_READ_WAIT;
          end
        end
        D_READ_WAIT: begin
          if (walker_mem_rvalid) begin
            page_stripe <= page_age - 9'(mem_rdata_b[54:49]);
            state <= D_PAIR;
          end
        end
        D_PAIR: begin
          if ((page_pair != 8'd0) && (page_pair <= 8'd192) && ({1'b0, page_pair} <= 9'(page_age - head_age))) begin
            query_index <= page_index - page_pair;
            delay <= 2'd3;
            state <= D_PAIR_QUERY;
          end else begin
            state <= D_FREE;
          end
        end
        D_PAIR_QUERY: begin
          if (delay == 2'd0) begin
            state <= D_PAIR_ACT;
          end
        end
        D_PAIR_ACT: begin
          walker_pair_left <= query_in_table;
          walker_state_index <= query_index;
          state <= D_FREE;
        end
        D_FREE: begin
          walker_state_valid <= 1'b1;
          walker_state_index <= page_index;
          walker_state_value <= FREE;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fail_valid && (queue_count == 7'd64)))
        else $error("walker: failure queue overflow");
      assert (!(rb_accept && page_active && (page_count == 9'd0)))
        else $error("walker: read-back page count out of step");
      assert (!(probe_valid[2] && !walker_mem_rvalid))
        else $error("walker: stripe check read out of step");
    end
  end

endmodule
