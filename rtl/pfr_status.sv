module pfr_status (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  st_valid,
  input  logic [63:0] st_status,

  input  logic        push_valid,
  input  logic [2:0]  push_channel,
  input  logic [7:0]  push_index,

  output logic        apply_valid,
  output logic [7:0]  apply_index,
  output logic        apply_failed,
  output logic        status_error
);

  // port register
  logic [7:0]  port_valid;
  logic [7:0]  port_failed;

  // two statuses a channel wait to be served
  logic [1:0]  slot_count [8];
  logic [1:0]  slot_failed [8];
  logic [7:0]  slot_pop;
  logic [7:0]  candidate;
  logic        pick_valid;
  logic [2:0]  pick_channel;

  // issue order per channel as a linked list over table indices
  logic [7:0]  list_head [8];
  logic [7:0]  list_tail [8];
  logic [8:0]  list_count [8];
  logic [7:0]  list_next [256];

  logic        serve_valid;
  logic [2:0]  serve_channel;
  logic        serve_failed;
  logic        pop_valid;
  logic [2:0]  pop_channel;
  logic [7:0]  pop_index;
  logic        pop_failed;

  // The port register has no reset, because the slots behind it ignore it while they are in reset.
  // A status in the first cycle after the synchronizer releases the core is then still taken.
  always_ff @(posedge clk) begin
    port_valid <= st_valid;
    for (int c = 0; c < 8; c++) begin
      port_failed[c] <= st_status[8*c];
    end
  end

  // lowest waiting channel that is not already in the pipeline
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidate[c] = (slot_count[c] != 2'd0)
        && !(serve_valid && (serve_channel == 3'(c)))
        && !(pop_valid && (pop_channel == 3'(c)));
    end
    pick_valid = |candidate;
    pick_channel = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (candidate[c]) begin
        pick_channel = 3'(c);
      end
    end
    for (int c = 0; c < 8; c++) begin
      slot_pop[c] = pick_valid && (pick_channel == 3'(c));
    end
  end

  for (genvar c = 0; c < 8; c++) begin : channel
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_count[c] <= 2'd0;
      end else begin
        case ({port_valid[c], slot_pop[c]})
          2'b10: begin
            slot_count[c] <= (slot_count[c] == 2'd2) ? 2'd2 : slot_count[c] + 2'd1;
          end
          2'b01: begin
            slot_count[c] <= slot_count[c] - 2'd1;
          end
          default: ;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (slot_pop[c]) begin
        slot_failed[c][0] <= slot_failed[c][1];
      end
      if (port_valid[c]) begin
        if ((slot_count[c] == 2'd0) || ((slot_count[c] == 2'd1) && slot_pop[c])) begin
          slot_failed[c][0] <= port_failed[c];
        end else begin
          slot_failed[c][1] <= port_failed[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(port_valid[c] && (slot_count[c] == 2'd2) && !slot_pop[c]))
          else $error("status: channel %0d returned statuses faster than one every 8 cycles", c);
      end
    end
  end

  // serve: read the list head, then pop it
  always_ff @(posedge clk) begin
    if (reset) begin
      serve_valid <= 1'b0;
      pop_valid <= 1'b0;
      status_error <= 1'b0;
    end else begin
      serve_valid <= pick_valid;
      pop_valid <= serve_valid && (list_count[serve_channel] != 9'd0);
      status_error <= serve_valid && (list_count[serve_channel] == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      serve_channel <= pick_channel;
      serve_failed <= slot_failed[pick_channel][0];
    end
    if (serve_valid) begin
      pop_channel <= serve_channel;
      pop_index <= list_head[serve_channel];
      pop_failed <= serve_failed;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : list
    logic pop_here;
    logic push_here;
    assign pop_here = pop_valid && (pop_channel == 3'(c));
    assign push_here = push_valid && (push_channel == 3'(c));

    always_ff @(posedge clk) begin
      if (reset) begin
        list_count[c] <= 9'd0;
        list_head[c] <= 8'd0;
        list_tail[c] <= 8'd0;
      end else begin
        list_count[c] <= list_count[c] + {8'd0, push_here} - {8'd0, pop_here};
        if (push_here) begin
          list_tail[c] <= push_index;
        end
        if (push_here && ((list_count[c] == 9'd0) || (pop_here && (list_count[c] == 9'd1)))) begin
          list_head[c] <= push_index;
        end else if (pop_here) begin
          list_head[c] <= list_next[pop_index];
        end
      end
    end
  end

  // an empty list's tail is stale and may be another list's entry, so it is not linked
  always_ff @(posedge clk) begin
    if (push_valid && (list_count[push_channel] != 9'd0)) begin
      list_next[list_tail[push_channel]] <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_index <= pop_index;
    apply_failed <= pop_failed;
  end

endmodule
