module pfr_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fail_valid,
  input  logic [7:0]   fail_index,

  output logic [7:0]   query_index,
  input  logic [3:0]   query_state,
  input  logic [5:0]   query_tag,
  input  logic [8:0]   query_stripe,
  input  logic         query_rebuilt,
  input  logic [8:0]   query_age,
  input  logic         query_in_table,
  input  logic         query_group_ready,
  input  logic         query_group_active,
  output logic [5:0]   group_mask_tag,
  input  logic [255:0] group_mask,
  input  logic [255:0] lost_mask,
  output logic [8:0]   check_stripe,
  output logic [7:0]   check_index,
  input  logic         check_pending,
  input  logic         check_lost,
  input  logic [8:0]   head_age,

  output logic         walker_state_valid,
  output logic [7:0]   walker_state_index,
  output logic [3:0]   walker_state_value,
  output logic         walker_set_rebuilt,
  output logic         walker_set_stale,
  output logic         walker_disturb_valid,
  output logic [7:0]   walker_disturb_index,
  output logic         walker_fail_valid,
  output logic [7:0]   walker_fail_index,
  input  logic         walker_fail_ready,
  output logic         walker_group_valid,
  output logic [1:0]   walker_group_op,
  output logic [5:0]   walker_group_tag,
  output logic         walker_free_stripe_valid,
  output logic [8:0]   walker_free_stripe,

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

  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] WAITING = 4'd1;
  localparam logic [3:0] PROGRAMMING = 4'd2;
  localparam logic [3:0] PASSED = 4'd3;
  localparam logic [3:0] FAILED = 4'd4;
  localparam logic [3:0] LOST = 4'd5;
  localparam logic [3:0] EXPOSED = 4'd6;
  localparam logic [3:0] RELEASING = 4'd7;
  localparam logic [3:0] SENDING = 4'd8;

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
    G_SNAP,
    G_PICK_WAIT,
    G_PICK,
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
    P_FAIL,
    G_END,
    L_QUERY,
    L_CHECK,
    L_EVALUATE,
    L_READ,
    L_READ_WAIT,
    L_RETIRE_WAIT,
    L_WRITE,
    L_RELOCATE,
    L_CLAIM,
    L_ISSUE,
    L_ISSUE_WAIT,
    L_WAIT,
    L_FINISH,
    L_ABORT
  } walker_state_t;

  walker_state_t state;
  logic [1:0]    delay;
  logic [1:0]    quiet;
  logic          prefer_lost;

  // failure queue, one entry a failed group at most
  logic [7:0]    queue_memory [64];
  logic [5:0]    queue_read;
  logic [5:0]    queue_write;
  logic [6:0]    queue_count;
  logic          queue_pop;

  // group walk
  logic [5:0]    group_tag;
  logic          spare_ok;
  logic [9:0]    spare_block;
  logic [255:0]  snapshot;
  logic          snapshot_found;
  logic [7:0]    snapshot_index;
  logic [7:0]    page_index;
  logic [8:0]    page_age;
  logic [8:0]    page_stripe;

  // lost pages
  logic          lost_found;
  logic [7:0]    lost_index;
  logic [7:0]    lost_pointer;
  logic          stripe_open;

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

  // relocation records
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

  // rebuild reads
  logic [1:0]    bank;
  logic [2:0]    sequence_number;
  logic [3:0]    member;
  logic [2:0]    read_die;
  logic [7:0]    expected;
  logic [7:0]    received;
  logic          rebuild_active;
  logic          page_active;
  logic [7:0]    page_tag;
  logic [8:0]    page_count;
  logic          page_init;
  logic          read_failed;
  logic [17:0]   timer;
  logic          timed_out;
  logic          tag_ok;
  logic [2:0]    tag_member;

  // failure queue
  assign queue_pop = (state == G_QUERY) && (delay == 2'd0) && (query_group_ready || !query_group_active);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= 6'd0;
      queue_write <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (fail_valid) begin
        queue_write <= queue_write + 6'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 6'd1;
      end
      queue_count <= queue_count + {6'd0, fail_valid} - {6'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fail_valid) begin
      queue_memory[queue_write] <= fail_index;
    end
  end

  // candidate pickers
  pfr_pick u_snapshot_pick (
    .clk     (clk),
    .reset   (reset),
    .request (snapshot),
    .base    (8'd0),
    .found   (snapshot_found),
    .index   (snapshot_index)
  );

  pfr_pick u_lost_pick (
    .clk     (clk),
    .reset   (reset),
    .request (lost_mask),
    .base    (lost_pointer),
    .found   (lost_found),
    .index   (lost_index)
  );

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

  assign record_insert = ((state == P_RELOCATE) || (state == L_RELOCATE)) && record_room;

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

  // walker datapath on a gated clock
  assign capture = walker_mem_rvalid && ((state == P_READ_WAIT) || (state == L_READ_WAIT));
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
      page_offset <= mem_rdata_b[56:49];
      page_die <= mem_rdata_b[59:57];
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

  assign new_ppa = {page_ppa[31:18], spare_block, page_ppa[7:0]};

  // read-back of a rebuild
  assign tag_member = rb_beat_tag[2:0];
  assign tag_ok = rb_beat_tag[7] && (rb_beat_tag[6:4] == sequence_number) && !rb_beat_tag[3]
    && expected[tag_member] && !received[tag_member];

  always_comb begin
    if (page_active) begin
      rb_accept = rb_beat_valid && rebuild_active && (rb_beat_tag == page_tag);
    end else begin
      rb_accept = rb_beat_valid && rebuild_active && tag_ok;
    end
    rb_accept_bank = bank;
    rb_accept_row = page_count[8:1];
    rb_accept_half = page_count[0];
    rb_accept_init = page_active ? page_init : (received == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (reset || !rebuild_active) begin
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

  always_ff @(posedge clk) begin
    if (reset || !rebuild_active || (expected == 8'd0)) begin
      timer <= 18'd0;
    end else if (timer != 18'h3ffff) begin
      timer <= timer + 18'd1;
    end
  end

  assign timed_out = (timeout != 8'd0) && (timer[17:10] >= timeout);

  // walker sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      delay <= 2'd0;
      quiet <= 2'd0;
      prefer_lost <= 1'b0;
      lost_pointer <= 8'd0;
      snapshot <= '0;
      walker_mem_request <= 1'b0;
      walker_mem_write <= 1'b0;
      retire_request <= 1'b0;
      command_valid <= 1'b0;
      claim_request <= 1'b0;
      rebuild_active <= 1'b0;
      sequence_number <= 3'd0;
      walker_state_valid <= 1'b0;
      walker_set_rebuilt <= 1'b0;
      walker_set_stale <= 1'b0;
      walker_disturb_valid <= 1'b0;
      walker_fail_valid <= 1'b0;
      walker_group_valid <= 1'b0;
      walker_free_stripe_valid <= 1'b0;
      rebuild_finish <= 1'b0;
      rebuild_abort <= 1'b0;
      error_no_spare <= 1'b0;
      error_read_timeout <= 1'b0;
      error_read_error <= 1'b0;
      error_unrecoverable <= 1'b0;
      spare_ok <= 1'b0;
      spare_block <= 10'd0;
    end else begin
      walker_state_valid <= 1'b0;
      walker_set_rebuilt <= 1'b0;
      walker_set_stale <= 1'b0;
      walker_disturb_valid <= 1'b0;
      walker_group_valid <= 1'b0;
      walker_free_stripe_valid <= 1'b0;
      rebuild_finish <= 1'b0;
      rebuild_abort <= 1'b0;
      error_no_spare <= 1'b0;
      error_read_timeout <= 1'b0;
      error_read_error <= 1'b0;
      error_unrecoverable <= 1'b0;
      if (delay != 2'd0) begin
        delay <= delay - 2'd1;
      end
      if (walker_state_valid || walker_free_stripe_valid) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end

      case (state)
        IDLE: begin
          if ((queue_count != 7'd0) && !prefer_lost) begin
            query_index <= queue_memory[queue_read];
            delay <= 2'd3;
            state <= G_QUERY;
          end else if (lost_found && (quiet == 2'd3)) begin
            query_index <= lost_index;
            delay <= 2'd3;
            prefer_lost <= 1'b0;
            state <= L_QUERY;
          end else begin
            prefer_lost <= 1'b0;
          end
        end

        // failed group: retire its block, then walk its pages
        G_QUERY: begin
          if (delay == 2'd0) begin
            if (!query_group_active) begin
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
          walker_group_valid <= 1'b1;
          walker_group_op <= GROUP_START;
          walker_group_tag <= group_tag;
          group_mask_tag <= group_tag;
          delay <= 2'd1;
          state <= G_SNAP;
        end
        G_SNAP: begin
          if (delay == 2'd0) begin
            snapshot <= group_mask;
            delay <= 2'd3;
            state <= G_PICK_WAIT;
          end
        end
        G_PICK_WAIT: begin
          if (delay == 2'd0) begin
            state <= G_PICK;
          end
        end
        G_PICK: begin
          if (snapshot_found && snapshot[snapshot_index]) begin
            snapshot[snapshot_index] <= 1'b0;
            page_index <= snapshot_index;
            query_index <= snapshot_index;
            delay <= 2'd3;
            state <= P_QUERY;
          end else if (!(|snapshot)) begin
            state <= G_END;
          end
        end
        P_QUERY: begin
          if (delay == 2'd0) begin
            page_age <= query_age;
            page_stripe <= query_stripe;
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
            state <= P_ACT;
          end
        end
        P_ACT: begin
          if (!spare_ok) begin
            walker_state_valid <= 1'b1;
            walker_state_index <= page_index;
            walker_state_value <= page_parity ? FREE : RELEASING;
            walker_set_stale <= !page_parity;
            state <= P_DISTURB;
          end else if (page_parity) begin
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
          if (record_room) begin
            command_valid <= 1'b1;
            command_kind <= 2'd0;
            command_ppa <= new_ppa;
            command_buffer <= page_buffer;
            command_tag <= 8'd0;
            command_index <= page_index;
            state <= P_COMMAND_WAIT;
          end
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
            delay <= 2'd3;
            state <= G_PICK_WAIT;
          end
        end
        P_DISTURB_QUERY: begin
          if (delay == 2'd0) begin
            state <= P_DISTURB_ACT;
          end
        end
        P_DISTURB_ACT: begin
          delay <= 2'd3;
          state <= G_PICK_WAIT;
          if (!query_in_table || query_rebuilt) begin
            state <= G_PICK_WAIT;
          end else if ((query_state == WAITING) || (query_state == PROGRAMMING)
                       || (query_state == PASSED) || (query_state == FAILED)) begin
            if (query_tag != group_tag) begin
              walker_fail_index <= query_index;
              walker_fail_valid <= 1'b1;
              state <= P_FAIL;
            end
          end else if (query_state == EXPOSED) begin
            walker_state_valid <= 1'b1;
            walker_state_index <= query_index;
            walker_state_value <= spare_ok ? LOST : FREE;
          end else if ((query_state == RELEASING) || (query_state == SENDING)) begin
            walker_disturb_valid <= 1'b1;
            walker_disturb_index <= query_index;
          end
        end
        P_FAIL: begin
          if (walker_fail_ready) begin
            walker_fail_valid <= 1'b0;
            delay <= 2'd3;
            state <= G_PICK_WAIT;
          end
        end
        G_END: begin
          walker_group_valid <= 1'b1;
          walker_group_op <= spare_ok ? GROUP_END : GROUP_DROP;
          walker_group_tag <= group_tag;
          state <= IDLE;
        end

        // lost page: rebuild once its stripe has closed and every other page has passed
        L_QUERY: begin
          if (delay == 2'd0) begin
            if (query_state == LOST) begin
              page_index <= query_index;
              page_stripe <= query_stripe;
              check_stripe <= query_stripe;
              check_index <= query_index;
              delay <= 2'd3;
              state <= L_CHECK;
            end else begin
              state <= IDLE;
            end
          end
        end
        L_CHECK: begin
          if (delay == 2'd0) begin
            state <= L_EVALUATE;
          end
        end
        L_EVALUATE: begin
          if (check_lost) begin
            walker_free_stripe_valid <= 1'b1;
            walker_free_stripe <= page_stripe;
            error_unrecoverable <= 1'b1;
            state <= IDLE;
          end else if (stripe_open || check_pending) begin
            lost_pointer <= page_index + 8'd1;
            state <= IDLE;
          end else begin
            walker_mem_index <= page_index;
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b0;
            state <= L_READ;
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
            retire_die <= mem_rdata_a[52:50];
            retire_block <= mem_rdata_a[49:40];
            retire_request <= 1'b1;
            state <= L_RETIRE_WAIT;
          end
        end
        L_RETIRE_WAIT: begin
          retire_request <= 1'b0;
          if (retire_done) begin
            spare_ok <= retire_ok;
            spare_block <= retire_spare;
            if (retire_ok) begin
              state <= L_WRITE;
            end else begin
              error_no_spare <= 1'b1;
              walker_state_valid <= 1'b1;
              walker_state_index <= page_index;
              walker_state_value <= FREE;
              state <= IDLE;
            end
          end
        end
        L_WRITE: begin
          if (!walker_mem_request && !walker_mem_grant) begin
            walker_mem_index <= page_index;
            walker_mem_wdata <= {new_ppa, page_lpn};
            walker_mem_request <= 1'b1;
            walker_mem_write <= 1'b1;
          end else if (walker_mem_grant) begin
            walker_mem_request <= 1'b0;
            state <= L_RELOCATE;
          end
        end
        L_RELOCATE: begin
          if (record_room) begin
            claim_request <= 1'b1;
            state <= L_CLAIM;
          end
        end
        L_CLAIM: begin
          if (claim_grant) begin
            claim_request <= 1'b0;
            bank <= claim_bank;
            rebuild_active <= 1'b1;
            expected <= 8'd0;
            member <= 4'd0;
            read_die <= page_die - page_member;
            state <= L_ISSUE;
          end
        end
        L_ISSUE: begin
          if (member > {1'b0, page_width}) begin
            state <= L_WAIT;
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
        L_WAIT: begin
          if (read_failed) begin
            error_read_error <= 1'b1;
            state <= L_ABORT;
          end else if (timed_out) begin
            error_read_timeout <= 1'b1;
            state <= L_ABORT;
          end else if ((received == expected) && !page_active) begin
            state <= L_FINISH;
          end
        end
        L_FINISH: begin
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
        L_ABORT: begin
          rebuild_abort <= 1'b1;
          rebuild_target <= bank;
          walker_state_valid <= 1'b1;
          walker_state_index <= page_index;
          walker_state_value <= FREE;
          rebuild_active <= 1'b0;
          sequence_number <= sequence_number + 3'd1;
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
    end
  end

endmodule
