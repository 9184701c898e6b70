module pfr_descriptor (
  input  logic         clk,
  input  logic         reset,

  input  logic         alloc_valid,
  input  logic         alloc_parity,
  input  logic [31:0]  alloc_lpn,
  input  logic [31:0]  alloc_ppa,
  input  logic [15:0]  alloc_buffer,
  input  logic [2:0]   alloc_member,
  input  logic [2:0]   alloc_width,
  input  logic [5:0]   alloc_group,
  input  logic [1:0]   alloc_group_size,
  input  logic [7:0]   alloc_pair,
  input  logic         alloc_lower,
  input  logic [8:0]   alloc_stripe,
  output logic [8:0]   alloc_age,
  output logic [8:0]   free_count,
  output logic [8:0]   head_age,
  output logic         head_step,
  output logic [8:0]   occupancy,
  input  logic [3:0]   stripe_active,

  input  logic         status_valid,
  input  logic [7:0]   status_index,
  input  logic         status_failed,

  output logic         fail_valid,
  output logic [7:0]   fail_index,

  output logic         update_valid,
  output logic [1:0]   update_kind,
  output logic [31:0]  update_lpn,
  output logic [31:0]  update_ppa,
  output logic [15:0]  update_buffer,
  output logic [8:0]   update_age,
  input  logic         update_taken,
  input  logic         update_done,
  input  logic         update_rejected,

  input  logic [7:0]   query_index,
  output logic [2:0]   query_state,
  output logic [5:0]   query_tag,
  output logic         query_rebuilt,
  output logic [8:0]   query_age,
  output logic         query_in_table,
  output logic         query_group_ready,
  output logic         query_group_active,
  output logic         query_group_failed,
  output logic         query_group_allocated,
  output logic         query_disturbed,
  output logic         query_copy_failed,


  input  logic         walker_state_valid,
  input  logic [7:0]   walker_state_index,
  input  logic [2:0]   walker_state_value,
  input  logic         walker_set_rebuilt,
  input  logic         walker_set_stale,
  input  logic         walker_pair_left,
  input  logic         walker_disturb_valid,
  input  logic [7:0]   walker_disturb_index,
  input  logic         walker_fail_valid,
  input  logic [7:0]   walker_fail_index,
  output logic         walker_fail_ready,
  input  logic         walker_group_valid,
  input  logic [1:0]   walker_group_op,
  input  logic [5:0]   walker_group_tag,

  input  logic         walker_mem_request,
  input  logic         walker_mem_write,
  input  logic [7:0]   walker_mem_index,
  input  logic [63:0]  walker_mem_wdata,
  output logic         walker_mem_grant,
  output logic         walker_mem_rvalid,
  output logic [63:0]  mem_rdata_a,
  output logic [63:0]  mem_rdata_b,

  output logic         abandoned_event
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] PASSED = 3'd3;
  localparam logic [2:0] FAILED = 3'd4;
  localparam logic [2:0] LOST = 3'd5;
  localparam logic [2:0] EXPOSED = 3'd6;
  localparam logic [2:0] RELEASING = 3'd7;

  localparam logic [1:0] GROUP_START = 2'd0;
  localparam logic [1:0] GROUP_REISSUE = 2'd1;
  localparam logic [1:0] GROUP_END = 2'd2;
  localparam logic [1:0] GROUP_DROP = 2'd3;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_STALE = 2'd1;
  localparam logic [1:0] KIND_REDIRECTED = 2'd2;

  // entry state in flops
  logic [2:0]   state [256];
  logic [2:0]   state_next [256];
  logic [5:0]   tag [256];
  logic [255:0] pair_passed;
  logic [255:0] pair_allocated;
  logic [255:0] rebuilt;
  logic [255:0] stale;
  logic [255:0] disturbed;
  logic [255:0] copy_failed;

  // group table by tag
  logic [63:0]  group_active;
  logic [63:0]  group_failed;
  logic [63:0]  group_walking;
  logic [2:0]   group_target [64];
  logic [2:0]   group_allocated [64];
  logic [2:0]   group_returned [64];
  logic [2:0]   group_passed [64];
  logic [63:0]  group_complete;

  logic [8:0]   head;
  logic [8:0]   span;
  logic [255:0] live;
  logic [255:0] exposed;
  logic         head_advance;
  logic         head_free;
  logic         head_fresh;

  // one-hot index decodes shared by every entry
  logic [255:0] alloc_hit;
  logic [255:0] lower_hit;
  logic [255:0] stage_hit;
  logic [255:0] head_hit;
  logic [255:0] release_hit;
  logic [255:0] pair_hit;
  logic [255:0] walker_hit;
  logic [7:0]   stage_source;
  logic         abandon;
  logic         abandon_gate;

  // status apply pipeline
  logic         stage_valid;
  logic         stage_walker;
  logic [7:0]   stage_index;
  logic         stage_failed;
  logic [5:0]   stage_tag;
  logic         stage_rebuilt;
  logic         stage_group_failed;
  logic         stage_held;
  logic         stage_group_live;
  logic         stage_apply;
  logic         stage_late;
  logic         fail_now;
  logic         rebuilt_fail;
  logic         broadcast_valid;
  logic         broadcast_fail;
  logic [5:0]   broadcast_tag;
  logic         release_pick_valid;
  logic [5:0]   release_pick_tag;
  logic         release_pick_load;
  logic         stage_force;
  logic [2:0]   stage_value;

  // release engine
  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_MEMORY,
    RELEASE_WAIT,
    RELEASE_READ,
    RELEASE_PAIR,
    RELEASE_SEND,
    RELEASE_DONE
  } release_state_t;

  release_state_t release_state;
  logic [255:0] releasing_mask;
  logic         release_found;
  logic         release_restart;
  logic         search_restart;
  logic         search_active;
  logic [7:0]   search_index;
  logic [7:0]   search_count;
  logic [7:0]   release_index;
  logic [7:0]   release_base;
  logic         release_rotate;
  logic [8:0]   release_age;
  logic         release_rebuilt;
  logic         release_parity;
  logic         release_stale;
  logic         release_lower;
  logic         release_disturbed;
  logic         release_exposed;
  logic [2:0]   release_value;
  logic [7:0]   release_pair;
  logic         release_pair_valid;
  logic         release_take;
  logic         release_finish;
  logic         pair_apply;
  logic         pair_only;
  logic [7:0]   pair_index;
  logic         abandon_now;
  logic [7:0]   walker_index;
  logic [8:0]   query_age_next;
  logic         release_mem_request;
  logic         release_mem_grant;

  // macros
  logic         word_a_ce;
  logic         word_a_we;
  logic [7:0]   word_a_addr;
  logic [63:0]  word_a_wdata;
  logic         word_b_ce;
  logic         word_b_we;
  logic [7:0]   word_b_addr;
  logic [63:0]  word_b_wdata;
  logic [1:0]   read_owner_issue;
  logic [1:0]   read_owner_data;

  logic [8:0]   alloc_distance;
  logic [7:0]   alloc_lower_index;
  logic         alloc_pair_valid;

  // ages and head
  assign head_age = head;
  assign head_step = head_advance;
  assign span = alloc_age - head;
  // the head entry's state is looked up a cycle ahead, so the head moves at most every other cycle;
  // a free entry between the head and the next age stays free, so the lookup cannot go stale
  assign head_advance = head_free && head_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_free <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      head_free <= !live[head[7:0]] && (head != alloc_age);
      head_fresh <= !head_advance;
    end
  end
  assign abandon_gate = !(|stripe_active) && (free_count < 9'd8) && (head != alloc_age)
    && !release_finish && !pair_apply;
  assign abandon = !(|stripe_active) && (free_count < 9'd8) && (head != alloc_age)
    && exposed[head[7:0]] && !pair_allocated[head[7:0]];

  // the full-table rule waits a cycle when a release or a pairing page takes the central write
  assign abandon_now = abandon && !release_finish && !pair_apply;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_age <= 9'd0;
      head <= 9'd0;
      free_count <= 9'd256;
      abandoned_event <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_age <= alloc_age + 9'd1;
      end
      if (head_advance) begin
        head <= head + 9'd1;
      end
      free_count <= free_count - {8'd0, alloc_valid} + {8'd0, head_advance};
      abandoned_event <= abandon_now;
    end
  end

  // table entries in use, the distance from the head to the next age
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 9'd0;
    end else begin
      occupancy <= span;
    end
  end

  assign alloc_distance = alloc_age - head;
  assign alloc_lower_index = alloc_age[7:0] - alloc_pair;
  assign alloc_pair_valid = (alloc_pair != 8'd0) && (alloc_pair <= 8'd192) && ({1'b0, alloc_pair} <= alloc_distance);

  // status apply, first stage reads the entry, second stage applies it
  assign walker_fail_ready = !status_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_walker <= 1'b0;
    end else begin
      stage_valid <= status_valid || walker_fail_valid;
      stage_walker <= !status_valid;
    end
  end

  assign stage_source = status_valid ? status_index : walker_fail_index;

  always_ff @(posedge clk) begin
    stage_index <= stage_source;
    stage_failed <= !status_valid || status_failed;
    stage_tag <= tag[stage_source];
    stage_rebuilt <= status_valid && rebuilt[stage_source];
    stage_held <= !rebuilt[stage_source] && ((state[stage_source] == WAITING) || (state[stage_source] == PASSED)
      || (state[stage_source] == FAILED));
  end

  assign stage_group_failed = group_failed[stage_tag];

  // the walker decides a disturbance on a state read a few cycles earlier, so it fails the group only
  // if the page is still held and its group has not been picked for release; otherwise the page is
  // marked disturbed, and its release makes it lost
  assign stage_group_live = group_active[stage_tag] && !(release_pick_valid && (release_pick_tag == stage_tag));
  assign stage_apply = !stage_walker || (stage_held && stage_group_live);
  assign stage_late = stage_valid && stage_walker && !stage_apply;

  // a rebuilt page that fails is recovered alone, so its group tag is neither failed nor broadcast
  assign fail_now = stage_valid && stage_failed && !stage_rebuilt && stage_apply;
  assign rebuilt_fail = stage_valid && stage_failed && stage_rebuilt;
  assign stage_force = stage_rebuilt || (stage_failed && stage_apply);

  always_comb begin
    if (stage_rebuilt) begin
      stage_value = stage_failed ? FAILED : RELEASING;
    end else if (stage_failed) begin
      stage_value = FAILED;
    end else begin
      stage_value = PASSED;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= (fail_now && !stage_group_failed) || rebuilt_fail;
    end
  end

  always_ff @(posedge clk) begin
    fail_index <= stage_index;
  end

  // one tag broadcast a cycle, a failure ahead of a completed group
  assign release_pick_load = !release_pick_valid || !fail_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= fail_now || release_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_fail <= fail_now;
    broadcast_tag <= fail_now ? stage_tag : release_pick_tag;
  end

  // group table
  always_comb begin
    for (int g = 0; g < 64; g++) begin
      group_complete[g] = group_active[g] && !group_failed[g] && !group_walking[g]
        && (group_target[g] != 3'd0) && (group_allocated[g] == group_target[g])
        && (group_passed[g] == group_target[g])
        && !(release_pick_valid && (release_pick_tag == 6'(g)))
        && !(stage_valid && stage_walker && (stage_tag == g));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pick_valid <= 1'b0;
    end else if (release_pick_load) begin
      release_pick_valid <= |group_complete;
      for (int g = 63; g >= 0; g--) begin
        if (group_complete[g]) begin
          release_pick_tag <= 6'(g);
        end
      end
    end
  end

  for (genvar g = 0; g < 64; g++) begin : group
    always_ff @(posedge clk) begin
      if (reset) begin
        group_active[g] <= 1'b0;
        group_failed[g] <= 1'b0;
        group_walking[g] <= 1'b0;
        group_target[g] <= 3'd0;
        group_allocated[g] <= 3'd0;
        group_returned[g] <= 3'd0;
        group_passed[g] <= 3'd0;
      end else begin
        if (alloc_valid && (alloc_group == g)) begin
          if (!group_active[g]) begin
            group_active[g] <= 1'b1;
            group_failed[g] <= 1'b0;
            group_walking[g] <= 1'b0;
            group_target[g] <= {1'b0, alloc_group_size} + 3'd1;
            group_allocated[g] <= 3'd1;
            group_returned[g] <= 3'd0;
            group_passed[g] <= 3'd0;
          end else begin
            group_allocated[g] <= group_allocated[g] + 3'd1;
          end
        end
        if (stage_valid && !stage_rebuilt && stage_apply && (stage_tag == g)) begin
          if (!stage_walker) begin
            group_returned[g] <= group_returned[g] + 3'd1;
          end
          if (stage_failed) begin
            group_failed[g] <= 1'b1;
          end else if (!stage_walker) begin
            group_passed[g] <= group_passed[g] + 3'd1;
          end
        end
        if (walker_group_valid && (walker_group_tag == g)) begin
          case (walker_group_op)
            GROUP_START: begin
              group_failed[g] <= 1'b0;
              group_walking[g] <= 1'b1;
              group_target[g] <= 3'd0;
              group_allocated[g] <= 3'd0;
              group_returned[g] <= 3'd0;
              group_passed[g] <= 3'd0;
            end
            GROUP_REISSUE: begin
              group_target[g] <= group_target[g] + 3'd1;
              group_allocated[g] <= group_allocated[g] + 3'd1;
            end
            GROUP_END: begin
              group_walking[g] <= 1'b0;
              if (group_target[g] == 3'd0) begin
                group_active[g] <= 1'b0;
              end
            end
            GROUP_DROP: begin
              group_walking[g] <= 1'b0;
              group_active[g] <= 1'b0;
            end
            default: ;
          endcase
        end
        if (release_pick_load && group_complete[g] && (group_complete & ((64'd1 << g) - 64'd1)) == 64'd0) begin
          group_active[g] <= 1'b0;
        end
      end
    end
  end

  // entries
  assign release_finish = ((release_state == RELEASE_PAIR) && release_parity)
    || ((release_state == RELEASE_DONE) && update_done);

  assign pair_only = pair_apply && !release_finish;
  assign walker_index = (walker_state_valid || walker_pair_left) ? walker_state_index : walker_disturb_index;

  assign alloc_hit = alloc_valid ? (256'd1 << alloc_age[7:0]) : 256'd0;
  assign lower_hit = (alloc_valid && alloc_pair_valid) ? (256'd1 << alloc_lower_index) : 256'd0;
  assign stage_hit = stage_valid ? (256'd1 << stage_index) : 256'd0;
  assign walker_hit = (walker_state_valid || walker_pair_left || walker_disturb_valid)
    ? (256'd1 << walker_index) : 256'd0;
  assign head_hit = 256'd1 << head[7:0];
  assign release_hit = 256'd1 << release_index;
  assign pair_hit = 256'd1 << pair_index;

  // the released page's next state, from its word B and its flags, with this cycle's disturbance or
  // pairing page exit on the same entry
  assign release_disturbed = disturbed[release_index]
    || (walker_disturb_valid && (walker_index == release_index))
    || (stage_late && (stage_index == release_index));
  assign release_exposed = release_lower && !pair_passed[release_index]
    && !(walker_pair_left && (walker_index == release_index));

  always_comb begin
    if (release_disturbed) begin
      release_value = LOST;
    end else if (release_exposed) begin
      release_value = EXPOSED;
    end else begin
      release_value = FREE;
    end
  end

  for (genvar j = 0; j < 256; j++) begin : entry
    logic held;
    logic tag_match;
    logic release_write;
    logic pair_left;
    logic central_write;
    logic disturb_now;
    logic [2:0] central_value;

    assign held = !rebuilt[j] && ((state[j] == WAITING) || (state[j] == PASSED));
    assign tag_match = broadcast_valid && (tag[j] == broadcast_tag);

    // release, pairing page and full-table writes
    assign release_write = release_finish && release_hit[j];
    assign disturb_now = (walker_hit[j] && walker_disturb_valid) || (stage_late && stage_hit[j]);
    assign pair_left = walker_pair_left && walker_hit[j];
    assign central_write = release_write || (pair_apply && pair_hit[j] && exposed[j])
      || (pair_left && exposed[j]) || (abandon_gate && head_hit[j] && exposed[j] && !pair_allocated[j]);

    assign central_value = release_write ? release_value : FREE;

    always_comb begin
      state_next[j] = state[j];
      if (stage_hit[j] && (stage_force || (state[j] == WAITING))) begin
        state_next[j] = stage_value;
      end
      if (tag_match && broadcast_fail && held) begin
        state_next[j] = FAILED;
      end
      if (tag_match && !broadcast_fail && !rebuilt[j] && (state[j] == PASSED)) begin
        state_next[j] = RELEASING;
      end
      if (central_write) begin
        state_next[j] = central_value;
      end
      if (disturb_now && exposed[j]) begin
        state_next[j] = LOST;
      end
      if (walker_hit[j] && walker_state_valid) begin
        state_next[j] = walker_state_value;
      end
      if (alloc_hit[j]) begin
        state_next[j] = WAITING;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state[j] <= FREE;
        pair_passed[j] <= 1'b0;
        pair_allocated[j] <= 1'b0;
        rebuilt[j] <= 1'b0;
        stale[j] <= 1'b0;
        disturbed[j] <= 1'b0;
        copy_failed[j] <= 1'b0;
      end else begin
        state[j] <= state_next[j];
        if (alloc_hit[j]) begin
          pair_passed[j] <= 1'b0;
          pair_allocated[j] <= 1'b0;
          rebuilt[j] <= 1'b0;
          stale[j] <= 1'b0;
          disturbed[j] <= 1'b0;
          copy_failed[j] <= 1'b0;
        end else begin
          if (lower_hit[j]) begin
            pair_allocated[j] <= 1'b1;
          end
          if ((pair_only && pair_hit[j]) || pair_left) begin
            pair_passed[j] <= 1'b1;
          end
          if (walker_hit[j]) begin
            if (walker_set_rebuilt) begin
              rebuilt[j] <= 1'b1;
            end
            if (walker_set_stale) begin
              stale[j] <= 1'b1;
            end
          end
          if (disturb_now && !release_write && ((state[j] == PASSED) || (state[j] == RELEASING))) begin
            disturbed[j] <= 1'b1;
          end
          if (release_write) begin
            disturbed[j] <= 1'b0;
          end

          // a failed status, or a held page failed by a disturbance, leaves no good copy until the
          // page is programmed again
          if (fail_now && stage_hit[j]) begin
            copy_failed[j] <= 1'b1;
          end
          if (walker_hit[j] && walker_state_valid && (walker_state_value == WAITING)) begin
            copy_failed[j] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit[j]) begin
        tag[j] <= alloc_group;
      end
    end

    assign releasing_mask[j] = state[j] == RELEASING;
    assign live[j] = state[j] != FREE;
    assign exposed[j] = state[j] == EXPOSED;
  end

  // walker queries
  assign query_age_next = {head[8] ^ (query_index < head[7:0]), query_index};

  always_ff @(posedge clk) begin
    query_state <= state[query_index];
    query_tag <= tag[query_index];
    query_rebuilt <= rebuilt[query_index];
    query_age <= query_age_next;
    query_in_table <= ((query_index - head[7:0]) < span[7:0]) || span[8];
    query_disturbed <= disturbed[query_index];
    query_copy_failed <= copy_failed[query_index];
    query_group_active <= group_active[query_tag];
    query_group_failed <= group_failed[query_tag];
    query_group_allocated <= group_allocated[query_tag] == group_target[query_tag];
    query_group_ready <= group_active[query_tag] && !group_walking[query_tag]
      && (group_allocated[query_tag] == group_target[query_tag])
      && (group_returned[query_tag] == group_allocated[query_tag]);
  end

  // release search, one entry a cycle round the table from its start
  assign release_restart = (broadcast_valid && !broadcast_fail)
    || (stage_valid && stage_force && (stage_value == RELEASING))
    || (walker_state_valid && (walker_state_value == RELEASING))
    || ((release_state == RELEASE_PAIR) && release_parity)
    || ((release_state == RELEASE_DONE) && (update_done || update_rejected));
  assign release_found = search_active && releasing_mask[search_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      search_restart <= 1'b0;
      search_active <= 1'b0;
    end else begin
      search_restart <= release_restart;
      if (search_restart) begin
        search_active <= 1'b1;
      end else if (search_active && !release_found && (search_count == 8'd255)) begin
        search_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_restart) begin
      search_index <= release_base;
      search_count <= 8'd0;
    end else if (search_active && !release_found) begin
      search_index <= search_index + 8'd1;
      search_count <= search_count + 8'd1;
    end
  end

  // after a full window hands an update back, the scan moves past it so that the pairing page of an
  // exposed head is reached and frees the head
  always_ff @(posedge clk) begin
    if (reset) begin
      release_rotate <= 1'b0;
      release_base <= 8'd0;
    end else if ((release_state == RELEASE_DONE) && update_rejected) begin
      release_rotate <= 1'b1;
      release_base <= release_index + 8'd1;
    end else if ((release_state == RELEASE_DONE) && update_done) begin
      release_rotate <= 1'b0;
      release_base <= head[7:0];
    end else if (!release_rotate) begin
      release_base <= head[7:0];
    end
  end

  // an entry that became releasing in this cycle may be older than the one found, so the search
  // starts again before anything is taken
  assign release_take = (release_state == RELEASE_IDLE) && release_found
    && !release_restart && !search_restart;
  assign release_mem_request = release_state == RELEASE_MEMORY;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_state <= RELEASE_IDLE;
      update_valid <= 1'b0;
      pair_apply <= 1'b0;
    end else begin
      pair_apply <= 1'b0;
      case (release_state)
        RELEASE_IDLE: begin
          if (release_take) begin
            release_state <= RELEASE_MEMORY;
          end
        end
        // an entry that became releasing while the port was busy may be older, so nothing read yet
        // is kept and the search starts again
        RELEASE_MEMORY: begin
          if (release_restart) begin
            release_state <= RELEASE_IDLE;
          end else if (release_mem_grant) begin
            release_state <= RELEASE_WAIT;
          end
        end
        RELEASE_WAIT: begin
          release_state <= RELEASE_READ;
        end
        RELEASE_READ: begin
          release_state <= RELEASE_PAIR;
        end
        RELEASE_PAIR: begin
          pair_apply <= release_pair_valid;
          if (release_parity) begin
            release_state <= RELEASE_IDLE;
          end else begin
            update_valid <= 1'b1;
            release_state <= RELEASE_SEND;
          end
        end
        RELEASE_SEND: begin
          if (update_taken) begin
            update_valid <= 1'b0;
            release_state <= RELEASE_DONE;
          end
        end
        RELEASE_DONE: begin
          if (update_done || update_rejected) begin
            release_state <= RELEASE_IDLE;
          end
        end
        default: release_state <= RELEASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      release_index <= search_index;
      release_age <= {head[8] ^ (search_index < head[7:0]), search_index};
    end
    if (release_state == RELEASE_WAIT) begin
      release_rebuilt <= rebuilt[release_index];
      release_stale <= stale[release_index];
    end
    if (release_state == RELEASE_READ) begin
      release_parity <= mem_rdata_b[60];
      update_lpn <= mem_rdata_a[31:0];
      update_ppa <= mem_rdata_a[63:32];
      update_buffer <= mem_rdata_b[15:0];
      release_pair <= mem_rdata_b[37:30];
      release_lower <= mem_rdata_b[38];
      if (release_rebuilt) begin
        update_kind <= KIND_REDIRECTED;
      end else if (release_stale) begin
        update_kind <= KIND_STALE;
      end else begin
        update_kind <= KIND_NORMAL;
      end
    end
    if (release_state == RELEASE_PAIR) begin
      pair_index <= release_index - release_pair;
    end
  end

  assign update_age = release_age;
  assign release_pair_valid = (release_pair != 8'd0) && (release_pair <= 8'd192)
    && ({1'b0, release_pair} <= 9'(release_age - head));

  // macro ports: allocation first, then walker, then release
  assign walker_mem_grant = walker_mem_request && !alloc_valid;
  assign release_mem_grant = release_mem_request && !alloc_valid && !walker_mem_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_a_ce <= 1'b0;
      word_a_we <= 1'b0;
      word_b_ce <= 1'b0;
      word_b_we <= 1'b0;
      read_owner_issue <= 2'd0;
      read_owner_data <= 2'd0;
    end else begin
      read_owner_data <= read_owner_issue;
      if (alloc_valid) begin
        word_a_ce <= 1'b1;
        word_a_we <= 1'b1;
        word_b_ce <= 1'b1;
        word_b_we <= 1'b1;
        read_owner_issue <= 2'd0;
      end else if (walker_mem_request) begin
        word_a_ce <= 1'b1;
        word_a_we <= walker_mem_write;
        word_b_ce <= !walker_mem_write;
        word_b_we <= 1'b0;
        read_owner_issue <= walker_mem_write ? 2'd0 : 2'd1;
      end else if (release_mem_request) begin
        word_a_ce <= 1'b1;
        word_a_we <= 1'b0;
        word_b_ce <= 1'b1;
        word_b_we <= 1'b0;
        read_owner_issue <= 2'd2;
      end else begin
        word_a_ce <= 1'b0;
        word_a_we <= 1'b0;
        word_b_ce <= 1'b0;
        word_b_we <= 1'b0;
        read_owner_issue <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      word_a_addr <= alloc_age[7:0];
      word_b_addr <= alloc_age[7:0];
      word_a_wdata <= {alloc_ppa, alloc_lpn};
      word_b_wdata <= {3'd0, alloc_parity, 5'd0, 6'(alloc_age - alloc_stripe), alloc_ppa[17:8], alloc_lower,
                       alloc_pair, alloc_group_size, alloc_group, alloc_width, alloc_member, alloc_buffer};
    end else if (walker_mem_request) begin
      word_a_addr <= walker_mem_index;
      word_b_addr <= walker_mem_index;
      word_a_wdata <= walker_mem_wdata;
    end else if (release_mem_request) begin
      word_a_addr <= release_index;
      word_b_addr <= release_index;
    end
  end

  assign walker_mem_rvalid = read_owner_data == 2'd1;

  pfr_sram_256x64 u_word_a (
    .clk   (clk),
    .ce    (word_a_ce),
    .we    (word_a_we),
    .addr  (word_a_addr),
    .wdata (word_a_wdata),
    .rdata (mem_rdata_a)
  );

  pfr_sram_256x64 u_word_b (
    .clk   (clk),
    .ce    (word_b_ce),
    .we    (word_b_we),
    .addr  (word_b_addr),
    .wdata (word_b_wdata),
    .rdata (mem_rdata_b)
  );

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(release_finish && pair_apply))
        else $error("descriptor: release and pairing page write in one cycle");
      assert (!(alloc_valid && (free_count == 9'd0)))
        else $error("descriptor: allocation into a full table");
      assert (!(alloc_valid && live[alloc_age[7:0]]))
        else $error("descriptor: allocation over a live entry");
    end
  end

endmodule
