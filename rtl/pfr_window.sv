module pfr_window #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic [1:0]  update_kind,
  input  logic [31:0] update_lpn,
  input  logic [31:0] update_ppa,
  input  logic [15:0] update_buffer,
  input  logic [8:0]  update_age,
  output logic        update_taken,
  output logic        update_done,
  output logic        update_rejected,
  input  logic [8:0]  head_age,
  input  logic        head_step,

  output logic        map_valid,
  output logic [1:0]  map_kind,
  output logic [63:0] map_data,
  input  logic        map_ready,

  output logic [5:0]  window_count
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_STALE = 2'd1;
  localparam logic [1:0] KIND_REDIRECTED = 2'd2;

  logic             gated_clk;
  logic             gate_enable;

  logic [DEPTH-1:0] entry_valid;
  logic [31:0]      entry_lpn [DEPTH];
  logic [8:0]       entry_age [DEPTH];
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] entry_retire;
  logic [DEPTH-1:0] entry_free_first;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_younger;
  logic [DEPTH-1:0] entry_younger_next;
  logic [8:0]       entry_age_next [DEPTH];
  logic [8:0]       entry_newer [DEPTH];
  logic [8:0]       entry_behind [DEPTH];

  // compare stage
  logic        compare_valid;
  logic [1:0]  compare_kind;
  logic [31:0] compare_lpn;
  logic [31:0] compare_ppa;
  logic [15:0] compare_buffer;
  logic [8:0]  compare_age;
  logic        superseded;
  logic        is_head;
  logic        is_head_next;
  logic [8:0]  compare_age_next;
  logic [8:0]  head_next;
  logic        window_full;
  logic        dropped;
  logic        advance;
  logic        reject;
  logic        enter;
  logic        update_head;
  logic        insert;
  logic [1:0]  out_kind;
  logic [63:0] out_data;

  // two-entry output stage of the map port
  logic [1:0]  port_valid;
  logic [1:0]  port_kind [2];
  logic [63:0] port_data [2];
  logic        port_write;
  logic        port_read;
  logic        port_publish;
  logic        queue_room;
  logic        port_take;

  // a full window turns back every update but the head's before the compare, so that the head's
  // update is never held behind one that cannot enter
  assign update_taken = update_valid && !compare_valid;
  assign update_head = (update_age == head_age) || (9'(update_age - head_age) >= 9'd256);
  assign enter = update_taken && (update_head || !window_full);
  assign reject = update_taken && !enter;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else if (enter) begin
      compare_valid <= 1'b1;
    end else if (advance) begin
      compare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      compare_kind <= update_kind;
      compare_lpn <= update_lpn;
      compare_ppa <= update_ppa;
      compare_buffer <= update_buffer;
      compare_age <= update_age;
    end
  end

  // The age half of the compare is worked out a cycle ahead, against the ages that the compare
  // stage and the entries will hold, so that only the LPN compare lies before the insert.
  assign compare_age_next = enter ? update_age : compare_age;
  assign head_next = head_age + {8'd0, head_step};
  assign is_head_next = (compare_age_next == head_next) || (9'(compare_age_next - head_next) >= 9'd256);

  always_comb begin
    entry_free_first = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        entry_free_first = '0;
        entry_free_first[k] = 1'b1;
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      entry_write[k] = compare_valid && entry_free_first[k];
      entry_age_next[k] = entry_write[k] ? compare_age : entry_age[k];
      entry_newer[k] = entry_age_next[k] - compare_age_next;
      entry_younger_next[k] = (entry_age_next[k] != compare_age_next) && !entry_newer[k][8];
      entry_behind[k] = head_age - entry_age[k];
      entry_retire[k] = entry_valid[k] && (entry_age[k] != head_age) && !entry_behind[k][8];
    end
  end

  always_ff @(posedge clk) begin
    entry_younger <= entry_younger_next;
    is_head <= is_head_next;
  end

  // one-cycle LPN compare against every valid entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_match[k] = entry_valid[k] && entry_younger[k] && (entry_lpn[k] == compare_lpn);
    end
  end

  assign superseded = |entry_match;
  assign window_full = &entry_valid;
  assign dropped = superseded && (compare_kind == KIND_REDIRECTED);
  assign queue_room = !port_valid[port_write];
  assign advance = compare_valid && (is_head || !window_full) && (dropped || queue_room);
  assign insert = advance && !superseded && (compare_kind != KIND_STALE) && !is_head;

  always_comb begin
    if (compare_kind == KIND_REDIRECTED) begin
      out_kind = KIND_REDIRECTED;
      out_data = {compare_lpn, compare_ppa};
    end else if (superseded || (compare_kind == KIND_STALE)) begin
      out_kind = KIND_STALE;
      out_data = {16'd0, compare_buffer, 32'd0};
    end else begin
      out_kind = KIND_NORMAL;
      out_data = {16'd0, compare_buffer, compare_ppa};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_done <= 1'b0;
      update_rejected <= 1'b0;
    end else begin
      update_done <= advance;
      update_rejected <= reject;
    end
  end

  // Window entries: an entry leaves once the head is younger than it. The compare stage is written
  // into the first free entry every cycle, and only the valid bit waits for the compare's result.
  assign gate_enable = reset || compare_valid;

  pfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (insert && entry_free_first[k]) begin
          entry_valid[k] <= 1'b1;
        end else if (entry_retire[k]) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_write[k]) begin
        entry_lpn[k] <= compare_lpn;
        entry_age[k] <= compare_age;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 6'd0;
    end else begin
      window_count <= 6'($countones(entry_valid));
    end
  end

  // Map port: the free entry takes the compare stage's output every cycle, and map_ready moves only the
  // entry valids and the read pointer.
  assign port_publish = advance && !dropped;
  assign port_take = map_valid && map_ready;
  assign map_valid = port_valid[port_read];
  assign map_kind = port_kind[port_read];
  assign map_data = port_data[port_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 2'd0;
      port_write <= 1'b0;
      port_read <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (port_publish && (port_write == k[0])) begin
          port_valid[k] <= 1'b1;
        end else if (port_take && (port_read == k[0])) begin
          port_valid[k] <= 1'b0;
        end
      end
      if (port_publish) begin
        port_write <= !port_write;
      end
      if (port_take) begin
        port_read <= !port_read;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : port_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        port_kind[k] <= KIND_NORMAL;
      end else if (compare_valid && queue_room && (port_write == 1'(k))) begin
        port_kind[k] <= out_kind;
      end
    end

    always_ff @(posedge clk) begin
      if (compare_valid && queue_room && (port_write == 1'(k))) begin
        port_data[k] <= out_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(insert && window_full))
        else $error("window: insert into a full window");
    end
  end

endmodule
