module pfr_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_reset,

  input  logic         wr_valid,
  output logic [3:0]   wr_ready,
  input  logic [255:0] wr_data,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [1:0]   wr_stripe,
  input  logic         wr_open,
  input  logic         wr_close,
  input  logic [127:0] wr_desc,

  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [255:0] rb_data,
  input  logic         rb_last,
  input  logic         rb_error,
  input  logic [7:0]   rb_tag,

  output logic [3:0]   time_now,
  input  logic [3:0]   bank_free,
  input  logic         claim_request,
  output logic [3:0]   claim_allowed,
  input  logic [8:0]   free_count,
  input  logic [3:0]   queue_count,
  input  logic [8:0]   alloc_age,

  output logic         alloc_valid,
  output logic         alloc_parity,
  output logic [31:0]  alloc_lpn,
  output logic [31:0]  alloc_ppa,
  output logic [15:0]  alloc_buffer,
  output logic [2:0]   alloc_member,
  output logic [2:0]   alloc_width,
  output logic [5:0]   alloc_group,
  output logic [1:0]   alloc_group_size,
  output logic [7:0]   alloc_pair,
  output logic         alloc_lower,
  output logic [8:0]   alloc_stripe,
  output logic [1:0]   alloc_slot,

  output logic         stream_valid,
  output logic [1:0]   stream_bank,
  output logic [7:0]   stream_row,
  output logic         stream_half,
  output logic         stream_init,
  output logic         stream_close,
  output logic [3:0]   stream_stamp,
  output logic [255:0] stream_data,

  output logic [3:0]   stripe_active,
  output logic [35:0]  stripe_id,

  output logic         rb_beat_valid,
  output logic [7:0]   rb_beat_tag,
  output logic         rb_beat_last,
  output logic         rb_beat_error,
  input  logic         rb_accept,
  input  logic [1:0]   rb_accept_bank,
  input  logic [7:0]   rb_accept_row,
  input  logic         rb_accept_half,
  input  logic         rb_accept_init,
  output logic         rebuild_valid,
  output logic [1:0]   rebuild_bank,
  output logic [7:0]   rebuild_row,
  output logic         rebuild_half,
  output logic         rebuild_init,
  output logic [255:0] rebuild_data,

  output logic         framing_error
);

  localparam int QUEUE_DEPTH = 8;

  logic [8:0]   beat_count [4];
  logic [3:0]   slot_open;
  logic [3:0]   page_init;
  logic [3:0]   page_close;
  logic [3:0]   accept;
  logic [3:0]   take;
  logic [3:0]   count_zero;
  logic [3:0]   count_last;

  // terms from registers alone, kept as nets because synthesis otherwise folds the late ingress pins
  // into their logic
  (* keep *) logic [8:0] count_now [4];
  (* keep *) logic [3:0] count_before_last;
  (* keep *) logic [3:0] slot_starts;
  (* keep *) logic [3:0] slot_open_after;
  (* keep *) logic [3:0] init_value;

  logic [3:0]   in_page;
  logic [3:0]   between_ready;
  logic [3:0]   between_next;
  logic [3:0]   may_start;
  logic         start_possible;
  logic         open_possible;
  logic         pin_opening;
  logic         entries_ok;
  logic         queue_ok;
  logic         beat_framing;

  logic         port_valid;
  logic [1:0]   port_slot;
  logic [8:0]   port_count;
  logic         port_first;
  logic         port_last;
  logic         port_opening;
  logic         port_init;
  logic         port_close;
  logic [3:0]   port_stamp;
  logic [255:0] port_data;
  logic [127:0] port_desc;
  logic         port_framing;

  logic [8:0]   reserved;
  logic         port_open_pending;
  logic [9:0]   available;
  logic         available_ge8;
  logic         available_ge16;
  logic         available_ge24;
  logic [8:0]   slot_stripe [4];
  logic [31:0]  close_ppa [4];
  logic [2:0]   close_member [4];
  logic [2:0]   close_width [4];
  logic [5:0]   close_group [4];
  logic [1:0]   close_group_size [4];
  logic [7:0]   close_pair [4];
  logic         close_lower [4];
  logic         data_alloc;
  logic         parity_alloc;
  logic [2:0]   parity_die;
  logic [2:0]   port_width;

  logic         rb_port_valid;
  logic [255:0] rb_port_data;

  // the beat counters lag the port register by one beat so that no pin reaches them, and count_now
  // adds that beat back
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count_now[s] = beat_count[s] + {8'd0, port_valid && (port_slot == s[1:0])};
      count_before_last[s] = count_now[s] == 9'd510;
      slot_starts[s] = count_zero[s] && !slot_open[s];
      slot_open_after[s] = (slot_open[s] || count_zero[s]) && !(count_last[s] && page_close[s]);
      init_value[s] = count_zero[s] ? !slot_open[s] : page_init[s];
    end
  end

  // beat acceptance, counted per slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      accept[s] = wr_valid && wr_ready[s] && (wr_stripe == s[1:0]);
      take[s] = accept[s] && (!count_zero[s] || wr_first);
    end
  end

  // Ready is the OR of two registers and never sees the pins. Within a page the beat counter holds it
  // high. Between pages the registered ready decides, and it allows for a page start in the current
  // cycle on any slot whose ready is high, because the pins are not looked at.
  assign wr_ready = in_page | between_ready;
  assign may_start = between_ready & ~in_page;
  assign start_possible = |may_start;
  assign open_possible = |(may_start & ~slot_open);
  assign port_open_pending = port_valid && port_first && port_opening;
  assign pin_opening = |(take & slot_starts);

  always_comb begin
    if (open_possible) begin
      entries_ok = port_open_pending ? available_ge24 : available_ge16;
    end else begin
      entries_ok = port_open_pending ? available_ge16 : available_ge8;
    end
    case ({start_possible, port_valid && port_first})
      2'b00: queue_ok = queue_count <= 4'(QUEUE_DEPTH - 1);
      2'b11: queue_ok = queue_count <= 4'(QUEUE_DEPTH - 3);
      default: queue_ok = queue_count <= 4'(QUEUE_DEPTH - 2);
    endcase
    for (int s = 0; s < 4; s++) begin
      if (in_page[s]) begin
        between_next[s] = count_last[s] && !page_close[s] && queue_ok;
      end else begin
        between_next[s] = queue_ok && (slot_open[s] || (bank_free[s] && !claim_request && entries_ok));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_page <= 4'd0;
      between_ready <= 4'd0;
      time_now <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (take[s]) begin
          in_page[s] <= !count_last[s];
        end
      end
      between_ready <= between_next;
      time_now <= time_now + 4'd1;
    end
  end

  // read-back ready takes the synchronizer's output rather than the unit's reset copy, so that it
  // rises in the first cycle after the reset ends
  always_ff @(posedge clk) begin
    if (ready_reset) begin
      rb_ready <= 1'b0;
    end else begin
      rb_ready <= 1'b1;
    end
  end

  assign claim_allowed = ~slot_open & ~wr_ready;

  // the count's zero and last flags are registers of their own, so that no compare follows the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 4; s++) begin
        beat_count[s] <= 9'd0;
      end
      count_zero <= 4'hf;
      count_last <= 4'd0;
      slot_open <= 4'd0;
      page_init <= 4'd0;
      page_close <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        beat_count[s] <= count_now[s];
        if (take[s]) begin
          count_zero[s] <= count_last[s];
          count_last[s] <= count_before_last[s];
          slot_open[s] <= slot_open_after[s];
        end
        if (take[s] && count_zero[s]) begin
          page_init[s] <= !slot_open[s];
          page_close[s] <= wr_close;
        end
      end
    end
  end

  // framing: a beat at a page start without wr_first is dropped
  always_comb begin
    beat_framing = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (accept[s] && !take[s]) begin
        beat_framing = 1'b1;
      end
      if (take[s] && ((!count_zero[s] && wr_first) || (count_last[s] != wr_last))) begin
        beat_framing = 1'b1;
      end
      if (take[s] && count_zero[s] && (slot_open[s] == wr_open)) begin
        beat_framing = 1'b1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_framing <= 1'b0;
    end else begin
      port_valid <= |take;
      port_framing <= beat_framing;
    end
  end

  // the port registers load every cycle and only port_valid qualifies them, so that the pins drive
  // no load enables
  always_ff @(posedge clk) begin
    port_slot <= wr_stripe;
    port_count <= count_now[wr_stripe];
    port_first <= count_zero[wr_stripe];
    port_last <= count_last[wr_stripe];
    port_opening <= pin_opening;
    port_init <= init_value[wr_stripe];
    port_close <= count_zero[wr_stripe] ? wr_close : page_close[wr_stripe];
    port_stamp <= time_now;
    port_data <= wr_data;
    port_desc <= wr_desc;
  end

  assign framing_error = port_framing;

  // allocation from the port register
  assign data_alloc = port_valid && port_first;
  assign parity_alloc = port_valid && port_last && port_close;
  assign port_width = port_desc[86:84];
  assign parity_die = close_ppa[port_slot][20:18] - close_member[port_slot] + close_width[port_slot];

  always_comb begin
    alloc_valid = data_alloc || parity_alloc;
    alloc_parity = !data_alloc;
    alloc_slot = port_slot;
    if (data_alloc) begin
      alloc_lpn = port_desc[31:0];
      alloc_ppa = port_desc[63:32];
      alloc_buffer = port_desc[79:64];
      alloc_member = port_desc[82:80];
      alloc_width = port_width;
      alloc_group = port_desc[93:88];
      alloc_group_size = port_desc[95:94];
      alloc_pair = port_desc[103:96];
      alloc_lower = port_desc[104];
      alloc_stripe = port_opening ? alloc_age : slot_stripe[port_slot];
    end else begin
      alloc_lpn = 32'd0;
      alloc_ppa = {close_ppa[port_slot][31:21], parity_die, close_ppa[port_slot][17:0]};
      alloc_buffer = 16'd0;
      alloc_member = close_width[port_slot];
      alloc_width = close_width[port_slot];
      alloc_group = close_group[port_slot];
      alloc_group_size = close_group_size[port_slot];
      alloc_pair = close_pair[port_slot];
      alloc_lower = close_lower[port_slot];
      alloc_stripe = slot_stripe[port_slot];
    end
  end

  // stripes and reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 9'd0;
      stripe_active <= 4'd0;
    end else begin
      if (data_alloc && port_opening) begin
        reserved <= reserved + {6'd0, port_width};
        stripe_active[port_slot] <= 1'b1;
      end else if (alloc_valid && (reserved != 9'd0)) begin
        reserved <= reserved - 9'd1;
      end
      if (parity_alloc) begin
        stripe_active[port_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_alloc && port_opening) begin
      slot_stripe[port_slot] <= alloc_age;
    end
    if (data_alloc) begin
      close_ppa[port_slot] <= port_desc[63:32];
      close_member[port_slot] <= port_desc[82:80];
      close_width[port_slot] <= port_width;
      close_group[port_slot] <= port_desc[110:105];
      close_group_size[port_slot] <= port_desc[112:111];
      close_pair[port_slot] <= port_desc[120:113];
      close_lower[port_slot] <= port_desc[121];
    end
  end

  // entries free beyond reservations and an open still in the port register
  assign available = {1'b0, free_count} - {1'b0, reserved} - (port_open_pending ? 10'd8 : 10'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      available_ge8 <= 1'b0;
      available_ge16 <= 1'b0;
      available_ge24 <= 1'b0;
    end else begin
      available_ge8 <= !available[9] && (available >= 10'd8);
      available_ge16 <= !available[9] && (available >= 10'd16);
      available_ge24 <= !available[9] && (available >= 10'd24);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : slot
    assign stripe_id[9*s +: 9] = slot_stripe[s];
  end

  // stream register at the bank region
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      stream_bank <= port_slot;
      stream_row <= port_count[8:1];
      stream_half <= port_count[0];
      stream_init <= port_init;
      stream_close <= port_last && port_close;
      stream_stamp <= port_stamp;
      stream_data <= port_data;
    end
  end

  // read-back port and its stream register
  always_ff @(posedge clk) begin
    if (reset) begin
      rb_port_valid <= 1'b0;
      rebuild_valid <= 1'b0;
    end else begin
      rb_port_valid <= rb_valid && rb_ready;
      rebuild_valid <= rb_accept;
    end
  end

  always_ff @(posedge clk) begin
    rb_beat_tag <= rb_tag;
    rb_beat_last <= rb_last;
    rb_beat_error <= rb_error;
    rb_port_data <= rb_data;
    if (rb_accept) begin
      rebuild_bank <= rb_accept_bank;
      rebuild_row <= rb_accept_row;
      rebuild_half <= rb_accept_half;
      rebuild_init <= rb_accept_init;
      rebuild_data <= rb_port_data;
    end
  end

  assign rb_beat_valid = rb_port_valid;

endmodule
