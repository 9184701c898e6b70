`timescale 1ns / 1ps

module pfr_tb;

  localparam int PAGE_BEATS = 512;
  localparam int MAX_RECORDS = 8192;
  localparam int STORE_PAGES = 640;

  localparam byte REC_PAGE = 8'h01;
  localparam byte REC_FAIL = 8'h02;
  localparam byte REC_READ_ERROR = 8'h03;
  localparam byte REC_READ_SILENT = 8'h04;
  localparam byte REC_LATENCY = 8'h05;
  localparam byte REC_KNOB = 8'h06;
  localparam byte REC_RING = 8'h07;
  localparam byte REC_WAIT = 8'h08;
  localparam byte REC_RESET = 8'h09;
  localparam byte REC_EXPECT_BUFFER = 8'h0A;
  localparam byte REC_EXPECT_LPN = 8'h0B;
  localparam byte REC_EXPECT_REDIRECT = 8'h0C;
  localparam byte REC_EXPECT_PROGRAM = 8'h0D;
  localparam byte REC_EXPECT_REGISTER = 8'h0E;
  localparam byte REC_MARK = 8'h0F;
  localparam byte REC_READ_LATE = 8'h10;
  localparam byte REC_EXPECT_MOVE = 8'h11;
  localparam byte REC_END = 8'hFF;

  localparam int FLASH_PENDING_BUFFER = 0;
  localparam int FLASH_BUFFER = 1;
  localparam int FLASH_STORE = 2;
  localparam int FLASH_DAMAGED = 3;
  localparam int FLASH_PENDING_STORE = 4;
  localparam int FLASH_DISTURBED = 5;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic wr_valid = 1'b0;
  logic [3:0] wr_ready;
  logic [255:0] wr_data = '0;
  logic wr_first = 1'b0;
  logic wr_last = 1'b0;
  logic [1:0] wr_stripe = '0;
  logic wr_open = 1'b0;
  logic wr_close = 1'b0;
  logic [127:0] wr_desc = '0;
  logic rb_valid = 1'b0;
  logic [255:0] rb_data = '0;
  logic rb_last = 1'b0;
  logic rb_error = 1'b0;
  logic [7:0] rb_tag = '0;
  logic rb_ready;
  logic [7:0] st_valid = '0;
  logic [63:0] st_status = '0;
  logic egr_valid;
  logic [255:0] egr_data;
  logic [2:0] egr_channel;
  logic [1:0] egr_kind;
  logic egr_last;
  logic egr_ready = 1'b0;
  logic map_valid;
  logic [1:0] map_kind;
  logic [63:0] map_data;
  logic map_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pfr_top dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data), .wr_first(wr_first),
    .wr_last(wr_last), .wr_stripe(wr_stripe), .wr_open(wr_open), .wr_close(wr_close),
    .wr_desc(wr_desc),
    .rb_valid(rb_valid), .rb_data(rb_data), .rb_last(rb_last), .rb_error(rb_error),
    .rb_tag(rb_tag), .rb_ready(rb_ready),
    .st_valid(st_valid), .st_status(st_status),
    .egr_valid(egr_valid), .egr_data(egr_data), .egr_channel(egr_channel), .egr_kind(egr_kind),
    .egr_last(egr_last), .egr_ready(egr_ready),
    .map_valid(map_valid), .map_kind(map_kind), .map_data(map_data), .map_ready(map_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run state

  string test_name = "workload";
  string script_path = "";
  real clk_half = 0.4545;
  real ring_half = 5.0;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  int unsigned errors = 0;
  int unsigned watchdog_cycles = 250000;
  logic [255:0] script [MAX_RECORDS];
  int unsigned record_count = 0;
  longint unsigned core_reset_edge = 0;
  longint unsigned ring_reset_edge = 0;
  longint unsigned core_rise_cycle = 0;
  longint unsigned ring_rise_cycle = 0;
  bit judge_core = 1'b0;
  bit verbose = 1'b0;
  int unsigned core_resets = 0;
  bit judge_ring = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // knobs
  int unsigned egress_stall = 0;
  int unsigned map_stall = 0;
  int unsigned write_gap = 0;
  int unsigned read_gap = 0;
  int unsigned read_latency = 40;
  int unsigned page_gap = 0;
  logic [7:0] hold_channels = '0;
  int unsigned latency [8];
  int unsigned status_spacing = 8;
  logic [7:0] release_on_read = '0;
  bit pin_active = 1'b0;
  int unsigned pin_age = 0;
  bit map_order_active = 1'b0;
  int unsigned map_order_skip = 0;
  longint unsigned map_order_last = 0;
  int unsigned reads_expected = 0;

  // page database, keyed by buffer handle
  int unsigned buffer_lpn [int unsigned];
  longint unsigned buffer_serial [int unsigned];
  int unsigned buffer_ppa [int unsigned];
  int unsigned buffer_pair [int unsigned];
  int unsigned buffer_age [int unsigned];
  bit buffer_returned [int unsigned];
  int unsigned buffer_mask [int unsigned];
  int unsigned buffer_expect_ppa [int unsigned];
  bit buffer_move [longint unsigned];
  int unsigned ppa_buffer [int unsigned];
  int unsigned parity_age [int unsigned];
  longint unsigned page_serial = 0;
  int unsigned age_counter = 0;
  longint unsigned last_program_serial = 0;

  // flash model, keyed by PPA
  int unsigned flash_state [int unsigned];
  int unsigned flash_ref [int unsigned];
  int unsigned passed_buffer [int unsigned];
  int unsigned fail_left [int unsigned];
  bit read_error_ppa [int unsigned];
  bit read_silent_ppa [int unsigned];
  int unsigned read_late_ppa [int unsigned];
  logic [255:0] store [];
  int unsigned store_used = 0;
  int unsigned parity_store [int unsigned];
  int unsigned program_source_kind [int unsigned];
  int unsigned program_source [int unsigned];

  // parity accumulation per stripe slot
  logic [255:0] accumulator [4][PAGE_BEATS];

  // FTL
  int unsigned ftl_ppa [int unsigned];
  longint unsigned ftl_serial [int unsigned];
  int unsigned ftl_buffer [int unsigned];
  int unsigned redirect_expect [int unsigned];
  int unsigned redirect_flags [int unsigned];
  int unsigned redirect_buffer [int unsigned];
  int unsigned redirect_seen [int unsigned];
  int unsigned map_count = 0;

  // counters
  int unsigned fail_statuses = 0;
  int unsigned reads_issued = 0;
  int unsigned rebuilt_programs = 0;
  int unsigned parity_programs = 0;
  bit measuring = 1'b0;
  longint unsigned measure_cycles = 0;
  longint unsigned measure_beats = 0;
  longint unsigned measure_idle = 0;
  int unsigned measure_opens [4];
  int unsigned writeback_max = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned per256);
    logic [31:0] value;
    if (per256 == 0)
      return 1'b0;
    value = next_random();
    return value[7:0] < per256;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(int unsigned buffer, int unsigned beat);
    logic [255:0] value;
    for (int j = 0; j < 8; j++)
      value[32*j +: 32] = mix32((buffer << 16) ^ (beat << 3) ^ j ^ 32'h9E37_79B9);
    return value;
  endfunction

  function automatic int unsigned die_of(int unsigned ppa);
    return (ppa >> 18) & 7;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic int unsigned new_store();
    int unsigned index;
    if (store_used >= STORE_PAGES) begin
      $display("BENCH FAIL page store full");
      $finish;
    end
    index = store_used;
    store_used++;
    return index;
  endfunction

  function automatic logic [255:0] flash_beat(int unsigned ppa, int unsigned beat);
    if (!flash_state.exists(ppa))
      return '1;
    case (flash_state[ppa])
      FLASH_BUFFER: return beat_data(flash_ref[ppa], beat);
      FLASH_STORE: return store[flash_ref[ppa] * PAGE_BEATS + beat];
      default: return {8{32'hDEAD_BEEF}};
    endcase
  endfunction

  // clocks

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(ring_half) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // quiet ports in reset

  always @(negedge clk) begin
    if (judge_core && ((!rst_n && cycle > core_reset_edge + 4)
                       || (rst_n && core_resets != 0 && cycle <= core_rise_cycle + 1))) begin
      if (wr_ready !== 4'b0)
        fail("wr_ready high in core reset");
      if (rb_ready !== 1'b0)
        fail("rb_ready high in core reset");
      if (egr_valid !== 1'b0)
        fail("egr_valid high in core reset");
      if (map_valid !== 1'b0)
        fail("map_valid high in core reset or its synchronizer latency");
    end
    if (rst_n && judge_core) begin
      if ($isunknown({wr_ready, rb_ready, egr_valid, map_valid}))
        fail("unknown control output out of reset");
    end
  end

  always @(negedge ring_clk) begin
    if (judge_ring && ((!ring_rst_n && ring_cycle > ring_reset_edge + 3)
                       || (ring_rst_n && ring_cycle <= ring_rise_cycle + 1))
        && ring_out_valid !== 1'b0)
      fail("ring_out_valid high in ring reset or its synchronizer latency");
  end

  // write ingress

  bit ingress_abort = 1'b0;
  bit ingress_stalled = 1'b0;
  longint unsigned stall_cycles = 0;
  int unsigned release_on_stall = 0;
  bit ring_lenient = 1'b0;

  bit page_open [4];
  bit stripe_open [4];
  bit parity_pending [4];
  int unsigned parity_pending_ppa [4];
  longint unsigned parity_pending_cycle [4];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && judge_core && cycle > core_reset_edge + 16 && page_open[s] && wr_ready[s] !== 1'b1)
        fail($sformatf("wr_ready[%0d] fell within a page", s));
      if (rst_n && parity_pending[s] && cycle > parity_pending_cycle[s] && wr_ready[s] === 1'b1 && !page_open[s])
        fail($sformatf("wr_ready[%0d] high while its bank still holds parity page %h", s, parity_pending_ppa[s]));
    end
  end

  always @(negedge clk) begin
    if (measuring && (measure_cycles != 0 || wr_valid)) begin
      measure_cycles++;
      if (!wr_valid)
        measure_idle++;
    end
  end

  always @(negedge clk) begin
    if (release_on_stall != 0 && ingress_stalled && stall_cycles >= release_on_stall) begin
      if (pin_active)
        check_pinned_span();
      $display("BENCH note cycle %0d: ingress stalled %0d cycles, held channels %b released", cycle, stall_cycles, hold_channels);
      hold_channels = '0;
      release_on_stall = 0;
      for (int i = 0; i < 3; i++)
        ring_queue.push_back('{node: 8'h50, opcode: 8'h01, address: 16'h0104 + 4 * i, data: 0, expect_data: 0,
                               mask: 0, expect_error: 0, either: 1, overrun: 0});
      ring_queue.push_back('{node: 8'h50, opcode: 8'h01, address: 16'h0114, data: 0, expect_data: 0,
                             mask: 0, expect_error: 0, either: 1, overrun: 0});
    end
  end

  // the table is a ring, so the span from an exposed head bounds the ingress
  task automatic check_pinned_span();
    logic [31:0] value;
    int unsigned span;
    span = (age_counter + 512 - pin_age) % 512;
    ring_read(16'h0114, value);
    $display("BENCH note cycle %0d: stalled with span %0d from the exposed head, OCCUPANCY %h", cycle, span, value);
    if (value[8:0] != span)
      fail($sformatf("OCCUPANCY reads %0d entries in use, the span from the exposed head is %0d", value[8:0], span));
    if (span > 256 || span < 240)
      fail($sformatf("ingress stalled with a span of %0d from the exposed head", span));
    pin_active = 1'b0;
  endtask

  task automatic send_page(logic [255:0] record);
    logic [127:0] descriptor;
    logic [1:0] slot;
    int unsigned buffer;
    int unsigned beat;
    int unsigned ppa;
    int unsigned gap;
    bit victim;
    bit accepted;

    descriptor = record[127:0];
    slot = record[131:130];
    victim = record[132];
    gap = record[191:176];
    buffer = descriptor[79:64];
    ppa = descriptor[63:32];

    for (int i = 0; i < gap + page_gap; i++) begin
      wr_valid = 1'b0;
      @(negedge clk);
    end

    beat = 0;
    while (beat < PAGE_BEATS) begin
      if (ingress_abort) begin
        wr_valid = 1'b0;
        return;
      end
      if (beat > 0 && !measuring && chance(write_gap)) begin
        wr_valid = 1'b0;
        @(negedge clk);
        continue;
      end
      wr_valid = 1'b1;
      wr_stripe = slot;
      wr_first = beat == 0;
      wr_last = beat == PAGE_BEATS - 1;
      wr_open = beat == 0 ? record[128] : 1'b0;
      wr_close = beat == 0 ? record[129] : 1'b0;
      wr_desc = beat == 0 ? descriptor : 128'b0;
      wr_data = beat_data(buffer, beat);
      // a one-page stripe may go to any slot whose ready is high
      if (beat == 0 && record[133] && wr_ready[slot] !== 1'b1) begin
        for (int s = 0; s < 4; s++) begin
          if (wr_ready[s] === 1'b1 && !stripe_open[s]) begin
            slot = s;
            wr_stripe = slot;
            break;
          end
        end
      end
      accepted = rst_n && wr_ready[slot] === 1'b1;
      if (accepted) begin
        page_open[slot] = beat != PAGE_BEATS - 1;
        if (beat == 0 && record[128])
          stripe_open[slot] = 1'b1;
        if (beat == PAGE_BEATS - 1 && record[129])
          stripe_open[slot] = 1'b0;
        if (beat == 0 && verbose)
          $display("TRACE %0d page buffer %h ppa %h slot %0d open %0d close %0d age %0d", cycle, buffer, ppa, slot,
                   record[128], record[129], age_counter);
        if (beat == 0) begin
          if (pin_active && (age_counter + 512 - pin_age) % 512 >= 256)
            fail($sformatf("page allocated at age %0d, into the entry of the exposed head at age %0d", age_counter, pin_age));
          register_page(descriptor, record);
          buffer_age[buffer] = age_counter;
          age_counter = (age_counter + 1) % 512;
          if (record[128] && measuring)
            measure_opens[slot]++;
        end
        if (record[128])
          accumulator[slot][beat] = wr_data;
        else
          accumulator[slot][beat] = accumulator[slot][beat] ^ wr_data;
        if (measuring)
          measure_beats++;
        stall_cycles = 0;
        ingress_stalled = 1'b0;
        if (beat == PAGE_BEATS - 1 && record[129])
          close_stripe(slot, ppa, descriptor);
        beat++;
      end else begin
        stall_cycles++;
        if (stall_cycles > 64)
          ingress_stalled = 1'b1;
      end
      @(negedge clk);
    end
    wr_valid = measuring ? 1'b1 : 1'b0;
    wr_first = 1'b0;
    wr_last = 1'b0;
  endtask

  task automatic register_page(logic [127:0] descriptor, logic [255:0] record);
    int unsigned buffer;
    buffer = descriptor[79:64];
    if (buffer_lpn.exists(buffer))
      fail($sformatf("scenario reuses buffer %0h", buffer));
    buffer_lpn[buffer] = descriptor[31:0];
    buffer_ppa[buffer] = descriptor[63:32];
    buffer_serial[buffer] = page_serial;
    buffer_pair[buffer] = record[168] ? record[167:136] : 32'hFFFF_FFFF;
    buffer_returned[buffer] = 1'b0;
    ppa_buffer[descriptor[63:32]] = buffer;
    page_serial++;
  endtask

  task automatic close_stripe(logic [1:0] slot, int unsigned ppa, logic [127:0] descriptor);
    int unsigned die0;
    int unsigned parity_ppa;
    int unsigned index;
    die0 = (die_of(ppa) + 8 - descriptor[82:80]) % 8;
    parity_ppa = (ppa & 32'hFFE3_FFFF) | (((die0 + descriptor[86:84]) % 8) << 18);
    index = new_store();
    for (int k = 0; k < PAGE_BEATS; k++)
      store[index * PAGE_BEATS + k] = accumulator[slot][k];
    parity_store[parity_ppa] = index;
    parity_pending[slot] = 1'b1;
    parity_pending_ppa[slot] = parity_ppa;
    parity_pending_cycle[slot] = cycle;
    parity_age[parity_ppa] = age_counter;
    age_counter = (age_counter + 1) % 512;
  endtask

  // program egress and channel sequencers

  typedef struct {
    int unsigned ppa;
    longint unsigned due;
  } program_t;

  program_t channel_queue [8][$];
  longint unsigned last_status [8];
  bit freeze_egress = 1'b0;
  bit freeze_armed = 1'b0;
  bit egress_in_transfer = 1'b0;
  int unsigned transfer_beat = 0;
  int unsigned transfer_ppa = 0;
  logic [2:0] transfer_channel = '0;
  int unsigned transfer_store = 0;
  int unsigned transfer_kind = 0;
  int unsigned transfer_mismatch = 0;
  int unsigned transfer_expect_kind = 0;
  int unsigned transfer_expect = 0;
  event fail_issued;

  typedef struct {
    int unsigned ppa;
    logic [7:0] tag;
    longint unsigned due;
    longint unsigned sent;
  } read_t;

  read_t read_queue [$];

  task automatic egress_command(logic [255:0] beat, logic [2:0] channel, logic [1:0] kind, logic last);
    int unsigned ppa;
    int unsigned buffer;
    int unsigned index;
    program_t entry;
    ppa = beat[31:0];
    buffer = beat[47:32];
    index = beat[63:56];
    if (beat[255:64] != 0)
      fail($sformatf("egress command bits 255:64 not zero: %h", beat[255:64]));
    if (ppa[31:21] != 0)
      fail($sformatf("egress PPA reserved bits set: %h", ppa));
    if (channel != die_of(ppa))
      fail($sformatf("egress channel %0d for PPA %h", channel, ppa));
    case (kind)
      2'd0: begin
        if (!last)
          fail("program command without egr_last");
        if (beat[55:48] != 0)
          fail("program command with a read tag");
        if (!buffer_lpn.exists(buffer)) begin
          fail($sformatf("program of unknown buffer %h to PPA %h", buffer, ppa));
        end else begin
          if (ppa != buffer_ppa[buffer] && !(buffer_expect_ppa.exists(buffer) && ppa == buffer_expect_ppa[buffer])
              && !buffer_move.exists({buffer, ppa}))
            fail($sformatf("program of buffer %h to PPA %h, written for %h", buffer, ppa, buffer_ppa[buffer]));
          if (buffer_age.exists(buffer) && index != (buffer_age[buffer] & 8'hFF))
            fail($sformatf("program of buffer %h carries index %0d, age %0d", buffer, index, buffer_age[buffer]));
          if (ppa == buffer_ppa[buffer]) begin
            if (buffer_serial[buffer] < last_program_serial && last_program_serial != 0)
              fail($sformatf("program command of buffer %h left after a younger one", buffer));
            last_program_serial = buffer_serial[buffer];
          end
        end
        flash_state[ppa] = FLASH_PENDING_BUFFER;
        flash_ref[ppa] = buffer;
        passed_buffer.delete(ppa);
        if (fail_left.exists(ppa) && fail_left[ppa] > 0)
          ->fail_issued;
        entry.ppa = ppa;
        entry.due = cycle + latency[channel];
        channel_queue[channel].push_back(entry);
      end
      2'd1: begin
        if (last)
          fail("program with data ends on its command beat");
        if (beat[55:32] != 0)
          fail("program with data carries a buffer or tag");
        egress_in_transfer = 1'b1;
        transfer_beat = 0;
        transfer_ppa = ppa;
        transfer_channel = channel;
        transfer_kind = kind;
        transfer_mismatch = 0;
        transfer_store = new_store();
        if (parity_store.exists(ppa)) begin
          transfer_expect_kind = 2;
          transfer_expect = parity_store[ppa];
          parity_programs++;
          if (index != (parity_age[ppa] & 8'hFF))
            fail($sformatf("parity program to %h carries index %0d, age %0d", ppa, index, parity_age[ppa]));
        end else if (program_source_kind.exists(ppa)) begin
          transfer_expect_kind = program_source_kind[ppa];
          transfer_expect = program_source[ppa];
          rebuilt_programs++;
        end else begin
          transfer_expect_kind = 0;
          fail($sformatf("program with data to unexpected PPA %h", ppa));
        end
        flash_state[ppa] = FLASH_PENDING_STORE;
        flash_ref[ppa] = transfer_store;
        entry.ppa = ppa;
        entry.due = cycle + latency[channel];
        channel_queue[channel].push_back(entry);
      end
      2'd2: begin
        read_t request;
        if (!last)
          fail("read command without egr_last");
        if (beat[47:32] != 0 || beat[63:56] != 0)
          fail("read command carries a buffer or index");
        if (beat[55] != 1'b1)
          fail($sformatf("read tag %h without bit 7", beat[55:48]));
        if (!flash_state.exists(ppa))
          fail($sformatf("rebuild reads PPA %h that was never programmed", ppa));
        else if (flash_state[ppa] == FLASH_DISTURBED)
          $display("BENCH note cycle %0d: rebuild reads PPA %h, disturbed by a failure that the walker has not yet taken",
                   cycle, ppa);
        else if (flash_state[ppa] != FLASH_BUFFER && flash_state[ppa] != FLASH_STORE)
          fail($sformatf("rebuild reads PPA %h in flash state %0d (not passed, or failed)", ppa, flash_state[ppa]));
        // reads of one rebuild leave together, so an outstanding read of the same sequence number
        // sent long before belongs to an earlier rebuild
        foreach (read_queue[i]) begin
          if (read_queue[i].tag == beat[55:48])
            fail($sformatf("read tag %h reused while outstanding", beat[55:48]));
          else if (read_queue[i].tag[6:4] == beat[54:52] && read_queue[i].sent + 4000 < cycle)
            fail($sformatf("read sequence %0d used again while tag %h, sent at cycle %0d, is outstanding",
                           beat[54:52], read_queue[i].tag, read_queue[i].sent));
        end
        request.ppa = ppa;
        request.tag = beat[55:48];
        request.due = cycle + read_latency;
        request.sent = cycle;
        reads_issued++;
        if (read_silent_ppa.exists(ppa))
          request.due = cycle + 6000;
        if (read_late_ppa.exists(ppa))
          request.due = cycle + read_late_ppa[ppa];
        if (release_on_read != 0) begin
          $display("BENCH note cycle %0d: read of %h sent, held channels %b released", cycle, ppa, release_on_read);
          hold_channels = hold_channels & ~release_on_read;
          release_on_read = '0;
        end
        read_queue.push_back(request);
      end
      default: fail("egress kind 3");
    endcase
  endtask

  function automatic logic [255:0] expected_beat(int unsigned kind, int unsigned source, int unsigned beat);
    if (kind == 1)
      return beat_data(source, beat);
    if (kind == 2)
      return store[source * PAGE_BEATS + beat];
    if (kind == 3)
      return parity_store.exists(source) ? store[parity_store[source] * PAGE_BEATS + beat] : '0;
    return '0;
  endfunction

  always @(negedge clk) begin
    bit take;
    if (!rst_n) begin
      egr_ready = 1'b1;
      egress_in_transfer = 1'b0;
      freeze_egress = 1'b0;
    end else begin
      egr_ready = freeze_egress ? 1'b0 : !chance(egress_stall);
      take = egr_ready && egr_valid === 1'b1;
      if (take) begin
        if (egress_in_transfer) begin
          if (egr_channel != transfer_channel || egr_kind != transfer_kind)
            fail("egress transfer interleaved or changed channel");
          store[transfer_store * PAGE_BEATS + transfer_beat] = egr_data;
          if (transfer_expect_kind != 0 && egr_data != expected_beat(transfer_expect_kind, transfer_expect, transfer_beat)) begin
            if (transfer_mismatch == 0)
              fail($sformatf("program data to %h differs at beat %0d", transfer_ppa, transfer_beat));
            transfer_mismatch++;
          end
          if (egr_last != (transfer_beat == PAGE_BEATS - 1))
            fail($sformatf("egr_last at data beat %0d", transfer_beat));
          transfer_beat++;
          if (transfer_beat == PAGE_BEATS) begin
            egress_in_transfer = 1'b0;
            for (int s = 0; s < 4; s++)
              if (parity_pending[s] && parity_pending_ppa[s] == transfer_ppa)
                parity_pending[s] = 1'b0;
          end
          if (freeze_armed && transfer_beat == 24) begin
            freeze_armed = 1'b0;
            freeze_egress = 1'b1;
          end
        end else begin
          if (verbose)
            $display("TRACE %0d egress kind %0d channel %0d ppa %h buffer %h tag %h index %0d", cycle, egr_kind,
                     egr_channel, egr_data[31:0], egr_data[47:32], egr_data[55:48], egr_data[63:56]);
          egress_command(egr_data, egr_channel, egr_kind, egr_last);
        end
      end
    end
  end

  // status return

  always @(negedge clk) begin
    logic [7:0] valid;
    logic [63:0] status;
    program_t entry;
    valid = '0;
    status = '0;
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        if (channel_queue[c].size() == 0 || hold_channels[c])
          continue;
        entry = channel_queue[c][0];
        if (entry.due > cycle || cycle < last_status[c] + status_spacing)
          continue;
        void'(channel_queue[c].pop_front());
        last_status[c] = cycle;
        valid[c] = 1'b1;
        if (verbose)
          $display("TRACE %0d status channel %0d ppa %h fail %0d", cycle, c, entry.ppa,
                   fail_left.exists(entry.ppa) && fail_left[entry.ppa] > 0);
        if (fail_left.exists(entry.ppa) && fail_left[entry.ppa] > 0) begin
          fail_left[entry.ppa]--;
          status[8*c] = 1'b1;
          fail_statuses++;
          disturb(entry.ppa);
          flash_state[entry.ppa] = FLASH_DAMAGED;
        end else begin
          status[8*c + 1 +: 7] = 7'h55;
          if (flash_state[entry.ppa] == FLASH_PENDING_BUFFER) begin
            flash_state[entry.ppa] = FLASH_BUFFER;
            passed_buffer[entry.ppa] = flash_ref[entry.ppa];
          end
          else if (flash_state[entry.ppa] == FLASH_PENDING_STORE)
            flash_state[entry.ppa] = FLASH_STORE;
        end
      end
    end
    st_valid = valid;
    st_status = status;
  end

  task automatic disturb(int unsigned ppa);
    int unsigned buffer;
    int unsigned lower;
    if (!ppa_buffer.exists(ppa))
      return;
    buffer = ppa_buffer[ppa];
    lower = buffer_pair[buffer];
    if (lower != 32'hFFFF_FFFF && flash_state.exists(lower))
      flash_state[lower] = FLASH_DISTURBED;
  endtask

  // ECC decoder read-back

  bit read_active = 1'b0;
  read_t read_current;
  int unsigned read_beat = 0;
  bit freeze_read = 1'b0;
  bit freeze_read_armed = 1'b0;
  bit stray_page = 1'b0;
  int unsigned stray_beat = 0;

  // a beat is accepted at the next rising edge when rb_ready is high now
  always @(negedge clk) begin
    bit ready_now;
    if (!rst_n) begin
      read_queue.delete();
      read_active = 1'b0;
      freeze_read = 1'b0;
    end
    if (!read_active && !stray_page && rst_n) begin
      foreach (read_queue[i]) begin
        if (read_queue[i].due <= cycle) begin
          read_current = read_queue[i];
          read_queue.delete(i);
          read_active = 1'b1;
          read_beat = 0;
          break;
        end
      end
    end
    ready_now = rst_n && rb_ready === 1'b1;
    rb_valid = 1'b0;
    rb_last = 1'b0;
    rb_error = 1'b0;
    if (stray_page && !read_active) begin
      rb_valid = 1'b1;
      rb_tag = 8'h05;
      rb_data = beat_data(16'hFFFF, stray_beat);
      rb_last = stray_beat == PAGE_BEATS - 1;
      if (ready_now) begin
        stray_beat++;
        if (stray_beat == PAGE_BEATS)
          stray_page = 1'b0;
      end
    end else if (read_active && !freeze_read && !chance(read_gap)) begin
      rb_valid = 1'b1;
      rb_tag = read_current.tag;
      rb_data = flash_beat(read_current.ppa, read_beat);
      rb_last = read_beat == PAGE_BEATS - 1;
      rb_error = read_beat == PAGE_BEATS - 1 && read_error_ppa.exists(read_current.ppa);
      if (ready_now) begin
        read_beat++;
        if (read_beat == PAGE_BEATS)
          read_active = 1'b0;
        if (freeze_read_armed && read_beat == 100) begin
          freeze_read_armed = 1'b0;
          freeze_read = 1'b1;
        end
      end
    end
  end

  // FTL

  task automatic map_update(logic [1:0] kind, logic [63:0] data);
    int unsigned buffer;
    int unsigned lpn;
    int unsigned ppa;
    map_count++;
    if (verbose)
      $display("TRACE %0d map kind %0d data %h", cycle, kind, data);
    if (map_order_active)
      check_map_order(kind, data);
    case (kind)
      2'd0, 2'd1: begin
        buffer = data[47:32];
        ppa = data[31:0];
        if (data[63:48] != 0)
          fail("map update bits 63:48 not zero");
        if (!buffer_lpn.exists(buffer)) begin
          fail($sformatf("map update for unknown buffer %h", buffer));
          return;
        end
        if (buffer_returned[buffer])
          fail($sformatf("buffer %h returned twice", buffer));
        buffer_returned[buffer] = 1'b1;
        lpn = buffer_lpn[buffer];
        if (buffer_mask.exists(buffer) && !buffer_mask[buffer][kind])
          fail($sformatf("buffer %h returned as kind %0d, allowed mask %b", buffer, kind, buffer_mask[buffer]));
        if (kind == 2'd1) begin
          if (ppa != 0)
            fail("stale update carries a PPA");
          if (buffer_mask.exists(buffer) && buffer_mask[buffer] == 3
              && !(ftl_serial.exists(lpn) && ftl_serial[lpn] > buffer_serial[buffer]))
            fail($sformatf("stale update of buffer %h while LPN %h has no younger mapping", buffer, lpn));
        end else begin
          // a released page may be disturbed before its normal update leaves
          if (!passed_buffer.exists(ppa) || passed_buffer[ppa] != buffer
              || (flash_state[ppa] != FLASH_BUFFER && flash_state[ppa] != FLASH_DISTURBED))
            fail($sformatf("normal update of buffer %h to PPA %h, which does not hold it", buffer, ppa));
          if (ftl_serial.exists(lpn) && ftl_serial[lpn] > buffer_serial[buffer])
            fail($sformatf("normal update of buffer %h overwrites a younger mapping of LPN %h", buffer, lpn));
          ftl_ppa[lpn] = ppa;
          ftl_serial[lpn] = buffer_serial[buffer];
          ftl_buffer[lpn] = buffer;
        end
      end
      2'd2: begin
        lpn = data[63:32];
        ppa = data[31:0];
        if (!redirect_expect.exists(lpn) || redirect_expect[lpn] != ppa) begin
          fail($sformatf("unexpected redirected update LPN %h PPA %h", lpn, ppa));
          return;
        end
        buffer = redirect_buffer[lpn];
        redirect_seen[lpn]++;
        if (!buffer_returned.exists(buffer) || !buffer_returned[buffer])
          fail($sformatf("redirected update of LPN %h before the normal or stale update of its buffer %h", lpn, buffer));
        if (ftl_serial.exists(lpn) && ftl_serial[lpn] > buffer_serial[buffer])
          fail($sformatf("redirected update of LPN %h overwrites a younger mapping", lpn));
        ftl_ppa[lpn] = ppa;
        ftl_serial[lpn] = buffer_serial[buffer];
        ftl_buffer[lpn] = buffer;
      end
      default: fail("map kind 3");
    endcase
  endtask

  // waiting updates leave oldest page first once the pipeline ahead of the port has drained
  task automatic check_map_order(logic [1:0] kind, logic [63:0] data);
    int unsigned buffer;
    longint unsigned serial;
    if (kind == 2'd2) begin
      if (!redirect_buffer.exists(data[63:32]))
        return;
      buffer = redirect_buffer[data[63:32]];
    end else begin
      buffer = data[47:32];
    end
    if (!buffer_serial.exists(buffer))
      return;
    serial = buffer_serial[buffer];
    if (map_order_skip != 0) begin
      map_order_skip--;
      return;
    end
    if (serial < map_order_last)
      fail($sformatf("map update of buffer %h (page %0d) after a younger page's (page %0d)", buffer, serial, map_order_last));
    map_order_last = serial;
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      map_ready = 1'b1;
    end else begin
      map_ready = !chance(map_stall);
      if (map_ready && map_valid === 1'b1)
        map_update(map_kind, map_data);
    end
  end

  // register ring master

  typedef struct {
    logic [7:0] node;
    logic [7:0] opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    bit expect_error;
    bit either;
    bit overrun;
  } ring_op_t;

  ring_op_t ring_queue [$];
  bit ring_busy = 1'b0;
  bit ring_abort = 1'b0;
  int unsigned ring_core_accesses = 0;
  logic [31:0] ring_last_data = '0;
  bit ring_last_error = 1'b0;
  logic [7:0] ring_seen [$];
  int unsigned ring_sent_bytes = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_rst_n && judge_ring)
      ring_seen.push_back(ring_out_data);
  end

  initial begin : ring_master
    ring_op_t op;
    logic [7:0] bytes [8];
    logic [7:0] response [8];
    int unsigned waited;
    bit aborted;
    forever begin
      @(negedge ring_clk);
      if (ring_queue.size() == 0 || !ring_rst_n)
        continue;
      op = ring_queue.pop_front();
      ring_busy = 1'b1;
      if (verbose)
        $display("TRACE %0d ring node %h opcode %h address %h data %h", cycle, op.node, op.opcode, op.address, op.data);
      ring_abort = 1'b0;
      aborted = 1'b0;
      bytes[0] = op.node;
      bytes[1] = op.opcode;
      bytes[2] = op.address[15:8];
      bytes[3] = op.address[7:0];
      bytes[4] = op.data[31:24];
      bytes[5] = op.data[23:16];
      bytes[6] = op.data[15:8];
      bytes[7] = op.data[7:0];
      ring_seen.delete();
      for (int i = 0; i < 8; i++) begin
        if (ring_abort) begin
          aborted = 1'b1;
          break;
        end
        ring_in_valid = 1'b1;
        ring_in_data = bytes[i];
        ring_sent_bytes = i + 1;
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      waited = 0;
      while (!aborted && ring_seen.size() < 8) begin
        if (op.overrun && ring_seen.size() == 3) begin
          ring_in_valid = 1'b1;
          ring_in_data = 8'hA5;
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          op.overrun = 1'b0;
          continue;
        end
        if (ring_abort) begin
          aborted = 1'b1;
          break;
        end
        @(negedge ring_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("no ring response to opcode %h address %h", op.opcode, op.address));
          aborted = 1'b1;
        end
      end
      if (!aborted) begin
        for (int i = 0; i < 8; i++)
          response[i] = ring_seen[i];
        check_ring_response(op, bytes, response);
        ring_lenient = 1'b0;
        if (op.node == 8'h50 && op.address >= 16'h0100)
          ring_core_accesses++;
      end
      ring_busy = 1'b0;
    end
  end

  task automatic check_ring_response(ring_op_t op, logic [7:0] request [8], logic [7:0] response [8]);
    logic [31:0] data;
    bit error;
    data = {response[4], response[5], response[6], response[7]};
    if (op.node != 8'h50) begin
      for (int i = 0; i < 8; i++)
        if (response[i] != request[i])
          fail($sformatf("forwarded ring byte %0d is %h, sent %h", i, response[i], request[i]));
      return;
    end
    error = response[1][6];
    if (op.either)
      $display("BENCH note cycle %0d: register %h reads %h, error %0d", cycle, op.address, data, error);
    ring_last_data = data;
    ring_last_error = error;
    if (response[0] != 8'h00 || response[1][7] != 1'b1 || response[1][5:0] != op.opcode[5:0]
        || response[2] != op.address[15:8] || response[3] != op.address[7:0])
      fail($sformatf("ring response framing %h %h %h %h to opcode %h address %h",
                     response[0], response[1], response[2], response[3], op.opcode, op.address));
    if (op.either || ring_lenient)
      return;
    if (error != op.expect_error)
      fail($sformatf("ring response error %0d to opcode %h address %h, expected %0d",
                     error, op.opcode, op.address, op.expect_error));
    else if (!error && ((data ^ op.expect_data) & op.mask) != 0)
      fail($sformatf("ring read %h gave %h, expected %h mask %h", op.address, data, op.expect_data, op.mask));
    if ((error || op.opcode == 8'h02) && data != 0)
      fail($sformatf("ring response data %h for a write or an error", data));
  endtask

  task automatic ring_access(ring_op_t op);
    ring_queue.push_back(op);
    do
      @(negedge ring_clk);
    while (ring_queue.size() != 0 || ring_busy);

    // drives resume on the core clock's falling edge
    @(negedge clk);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    ring_op_t op;
    op = '{node: 8'h50, opcode: 8'h01, address: address, data: 0, expect_data: 0, mask: 0,
           expect_error: 0, either: 1, overrun: 0};
    ring_access(op);
    data = ring_last_data;
    if (ring_last_error)
      fail($sformatf("ring read %h answered with an error", address));
  endtask

  function automatic ring_op_t ring_from_record(logic [255:0] record);
    ring_op_t op;
    op.opcode = record[7:0];
    op.address = record[23:8];
    op.data = record[55:24];
    op.expect_data = record[87:56];
    op.mask = record[119:88];
    op.expect_error = record[120];
    op.either = record[121];
    op.node = record[167:160];
    op.overrun = record[122];
    return op;
  endfunction

  // ring pulses triggered by a failing status

  ring_op_t pending_trigger_op;
  longint unsigned pending_trigger_delay = 0;
  bit pending_trigger = 1'b0;

  initial begin : ring_trigger
    forever begin
      @(fail_issued);
      if (pending_trigger) begin
        pending_trigger = 1'b0;
        repeat (pending_trigger_delay) @(negedge clk);
        ring_queue.push_back(pending_trigger_op);
      end
    end
  end

  // resets

  task automatic core_reset(logic [255:0] record, int unsigned index);
    int unsigned length;
    int unsigned victims;
    int unsigned waited;
    int unsigned failures;
    ring_op_t op;
    length = record[63:32];
    victims = record[103:96];

    // a read-back frozen mid-page first, then a parity transfer frozen behind it
    if (record[9]) begin
      freeze_read_armed = 1'b1;
      wait_flag(freeze_read, "read-back in flight");
    end
    if (victims != 0) begin
      fork
        begin
          int unsigned resets_before;
          resets_before = core_resets;
          for (int v = 1; v <= victims && core_resets == resets_before; v++)
            send_page(script[index + v]);
        end
      join_none
    end
    if (record[8]) begin
      freeze_armed = 1'b1;
      wait_flag(freeze_egress, "parity transfer in flight");
    end

    // a set number of cycles after the next failing status, to land inside the walk that it starts
    if (record[13]) begin
      failures = fail_statuses;
      waited = 0;
      while (fail_statuses == failures && waited < 200000) begin
        @(negedge clk);
        waited++;
      end
      if (fail_statuses == failures)
        fail("core reset condition not reached: failing status");
      repeat (record[127:112]) @(negedge clk);
    end
    waited = 0;
    while ((record[10] && total_outstanding() == 0) || (record[11] && !ring_busy)) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail("core reset conditions not reached");
        break;
      end
    end
    $display("BENCH note cycle %0d: core reset, egress frozen %0d, read frozen %0d, programs %0d, ring access %0d (%0d core accesses so far)",
             cycle, freeze_egress, freeze_read, total_outstanding(), ring_busy, ring_core_accesses);

    #(0.05);
    rst_n = 1'b0;
    core_resets++;
    core_reset_edge = cycle;
    if (ring_busy)
      ring_lenient = 1'b1;
    freeze_armed = 1'b0;
    freeze_read_armed = 1'b0;
    for (int c = 0; c < 8; c++)
      channel_queue[c].delete();
    ingress_abort = 1'b1;
    for (int s = 0; s < 4; s++) begin
      page_open[s] = 1'b0;
      stripe_open[s] = 1'b0;
      parity_pending[s] = 1'b0;
    end
    stray_page = 1'b1;
    stray_beat = 0;
    age_counter = 0;
    last_program_serial = 0;
    for (int i = 0; i < ring_queue.size(); i++)
      ring_queue[i].either = 1'b1;
    repeat (8) @(negedge clk);
    ingress_abort = 1'b0;

    // core registers answer with an error while the core is in reset
    while (ring_busy || ring_queue.size() != 0)
      @(negedge clk);
    op = '{node: 8'h50, opcode: 8'h01, address: 16'h0100, data: 0, expect_data: 0, mask: 0,
           expect_error: 1, either: 0, overrun: 0};
    ring_access(op);
    op = '{node: 8'h50, opcode: 8'h01, address: 16'h0004, data: 0, expect_data: 1, mask: 1,
           expect_error: 0, either: 0, overrun: 0};
    ring_access(op);
    while (cycle < core_reset_edge + length)
      @(negedge clk);

    // statuses in the two cycles of synchronizer latency are ignored without error, and every port
    // is offered an access in the first cycle after the reset ends
    @(negedge clk);
    #(0.05);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    st_valid = 8'hFF;
    st_status = '0;
    op = '{node: 8'h50, opcode: 8'h01, address: 16'h0100, data: 0, expect_data: 16, mask: 32'hFF,
           expect_error: 0, either: 0, overrun: 0};
    ring_queue.push_back(op);
    @(negedge clk);
    #(0.05);
    st_valid = 8'hFF;
    st_status = 64'h0101_0101_0101_0101;
    if (record[12]) begin
      @(negedge clk);
      #(0.05);
      st_valid = 8'hFF;
      st_status = '0;
      op = '{node: 8'h50, opcode: 8'h01, address: 16'h0104, data: 0, expect_data: 32'h20, mask: 32'h20,
             expect_error: 0, either: 0, overrun: 0};
      ring_queue.push_back(op);
    end else begin
      op = '{node: 8'h50, opcode: 8'h01, address: 16'h0104, data: 0, expect_data: 0, mask: 32'h20,
             expect_error: 0, either: 0, overrun: 0};
      ring_queue.push_back(op);
    end
  endtask

  task automatic wait_flag(ref bit flag, input string what);
    int unsigned waited;
    waited = 0;
    while (!flag) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail({"core reset condition not reached: ", what});
        return;
      end
    end
  endtask

  task automatic ring_reset(logic [255:0] record, int unsigned index);
    int unsigned length;
    int unsigned waited;
    int unsigned victims;
    bit concurrent_done;
    ring_op_t op;
    length = record[63:32];
    victims = record[103:96];
    concurrent_done = 1'b0;
    if (victims != 0) begin
      fork
        begin
          for (int v = 1; v <= victims; v++)
            send_page(script[index + v]);
          concurrent_done = 1'b1;
        end
      join_none
      repeat (100) @(negedge clk);
    end else begin
      concurrent_done = 1'b1;
    end
    waited = 0;
    while (record[11] && !(ring_busy && ring_sent_bytes >= 4)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 100000) begin
        fail("ring reset condition not reached");
        break;
      end
    end
    $display("BENCH note cycle %0d: ring reset, ring access in flight %0d (%0d core accesses so far), programs %0d",
             cycle, ring_busy, ring_core_accesses, total_outstanding());
    #(0.1);
    ring_rst_n = 1'b0;
    ring_reset_edge = ring_cycle;
    ring_abort = 1'b1;
    ring_queue.delete();
    while (ring_busy)
      @(negedge ring_clk);
    ring_abort = 1'b0;

    // bytes in reset are ignored
    for (int i = 0; i < length; i++) begin
      ring_in_valid = i < 4;
      ring_in_data = 8'h50 + i;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    op = '{node: 8'h50, opcode: 8'h01, address: 16'h0100, data: 0, expect_data: record[95:64], mask: 32'hFF,
           expect_error: 0, either: 0, overrun: 0};
    @(posedge ring_clk);
    #(ring_half - 0.1);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;

    // a byte in the second cycle falls in the synchronizer latency and must be lost, so the packet
    // that starts in the third cycle is served normally
    repeat (2) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h50;
    @(posedge ring_clk);
    #(0.1);
    ring_in_valid = 1'b0;
    ring_queue.push_back(op);
    do
      @(negedge clk);
    while (!concurrent_done);
  endtask

  function automatic int unsigned total_outstanding();
    int unsigned total;
    total = 0;
    for (int c = 0; c < 8; c++)
      total += channel_queue[c].size();
    return total;
  endfunction

  // quiet cycles are counted all the time, so that a wait that follows another ends at once
  longint unsigned quiet_cycles = 0;

  always @(negedge clk) begin
    if (total_outstanding() != 0 || read_active || read_queue.size() != 0 || egr_valid === 1'b1
        || map_valid === 1'b1 || egress_in_transfer || wr_valid)
      quiet_cycles = 0;
    else
      quiet_cycles++;
  end

  task automatic wait_quiet();
    do
      @(negedge clk);
    while (quiet_cycles < 1000);
  endtask

  // script

  task automatic load_script();
    int unsigned index;
    logic [255:0] record;
    for (int i = 0; i < MAX_RECORDS; i++)
      script[i] = {8'hFF, 248'b0};
    $readmemh(script_path, script);
    for (index = 0; index < MAX_RECORDS; index++) begin
      record = script[index];
      case (record[255:248])
        REC_FAIL: fail_left[record[31:0]] = record[39:32];
        REC_READ_ERROR: read_error_ppa[record[31:0]] = 1'b1;
        REC_READ_SILENT: read_silent_ppa[record[31:0]] = 1'b1;
        REC_READ_LATE: read_late_ppa[record[31:0]] = record[63:32];
        REC_EXPECT_MOVE: buffer_move[{record[31:0], record[63:32]}] = 1'b1;
        REC_EXPECT_BUFFER: begin
          buffer_mask[record[15:0]] = record[18:16];
          if (record[63:32] != 0)
            buffer_expect_ppa[record[15:0]] = record[63:32];
        end
        REC_EXPECT_REDIRECT: begin
          redirect_expect[record[31:0]] = record[63:32];
          redirect_flags[record[31:0]] = record[65:64];
          redirect_buffer[record[31:0]] = record[95:80];
          redirect_seen[record[31:0]] = 0;
        end
        REC_EXPECT_PROGRAM: begin
          program_source_kind[record[31:0]] = record[32] ? 1 : 3;
          program_source[record[31:0]] = record[32] ? record[79:64] : record[127:96];
        end
        default: ;
      endcase
      if (record[255:248] == REC_END)
        break;
    end
    record_count = index;
    $display("BENCH note %0d records from %s", record_count, script_path);
    if (record_count == 0) begin
      $display("BENCH FAIL no script %s", script_path);
      $finish;
    end
  endtask

  task automatic run_script();
    logic [255:0] record;
    ring_op_t op;
    for (int index = 0; index < record_count; index++) begin
      record = script[index];
      case (record[255:248])
        REC_PAGE: send_page(record);
        REC_LATENCY: latency[record[2:0]] = record[63:32];
        REC_KNOB: apply_knob(record[7:0], record[63:32]);
        REC_MARK: $display("BENCH note cycle %0d: phase %0d", cycle, record[7:0]);
        REC_WAIT: begin
          wr_valid = 1'b0;
          case (record[7:0])
            8'd0: repeat (record[63:32]) @(negedge clk);
            8'd1: wait_quiet();
            8'd2: while (ring_busy || ring_queue.size() != 0) @(negedge clk);
            8'd3: wait_stall(record[63:32]);
            default: ;
          endcase
        end
        REC_RING: begin
          op = ring_from_record(record);
          case (record[127:124])
            4'd0: ring_access(op);
            4'd1: ring_queue.push_back(op);
            4'd2: begin
              pending_trigger_op = op;
              pending_trigger_delay = record[159:128];
              pending_trigger = 1'b1;
            end
            default: ;
          endcase
        end
        REC_RESET: begin
          if (record[0])
          begin
            ring_reset(record, index);
            index += record[103:96];
          end
          else
          begin
            core_reset(record, index);
            index += record[103:96];
          end
        end
        default: ;
      endcase
    end
    wr_valid = 1'b0;
  endtask

  task automatic wait_stall(int unsigned count);
    int unsigned waited;
    waited = 0;
    while (!ingress_stalled || stall_cycles < count) begin
      @(negedge clk);
      waited++;
      if (waited > 400000) begin
        fail("ingress never stalled");
        return;
      end
    end
  endtask

  task automatic apply_knob(int unsigned knob, int unsigned value);
    case (knob)
      1: egress_stall = value;
      2: map_stall = value;
      3: write_gap = value;
      4: read_gap = value;
      5: read_latency = value;
      6: for (int c = 0; c < 8; c++) latency[c] = value;
      7: hold_channels = value[7:0];
      9: begin
        measuring = value != 0;
        if (value != 0) begin
          measure_cycles = 0;
          measure_beats = 0;
          measure_idle = 0;
          for (int s = 0; s < 4; s++)
            measure_opens[s] = 0;
        end else begin
          report_sustained();
        end
      end
      10: random_state = value | 1;
      11: page_gap = value;
      8: release_on_stall = value;
      12: watchdog_cycles = value;
      13: status_spacing = value < 8 ? 8 : value;
      14: release_on_read = value[7:0];
      17: reads_expected = value;
      15: begin
        pin_active = value != 0;
        pin_age = (value - 1) % 512;
      end
      16: begin
        map_order_active = value != 0;
        map_order_skip = value - 1;
        map_order_last = 0;
      end
      default: ;
    endcase
  endtask

  task automatic report_sustained();
    longint unsigned hundredths;
    if (measure_cycles == 0)
      return;
    hundredths = (measure_beats * 10000) / measure_cycles;
    $display("FIGURE sustained_beats_pct %0d.%02d", hundredths / 100, hundredths % 100);
    $display("BENCH note sustained window %0d cycles, %0d beats, %0d cycles without wr_valid, opens per slot %0d %0d %0d %0d",
             measure_cycles, measure_beats, measure_idle, measure_opens[0], measure_opens[1],
             measure_opens[2], measure_opens[3]);
    if (measure_cycles < 16384)
      fail("sustained window shorter than 16,384 cycles");
    if (measure_idle != 0)
      fail("wr_valid fell inside the sustained window");
    for (int s = 0; s < 4; s++)
      if (measure_opens[s] < 3)
        fail($sformatf("slot %0d opened %0d times in the sustained window", s, measure_opens[s]));
  endtask

  // final checks

  task automatic final_checks();
    logic [255:0] record;
    logic [31:0] value;
    int unsigned lpn;
    foreach (buffer_mask[buffer]) begin
      if (buffer_mask[buffer][2] == 1'b0 && (!buffer_returned.exists(buffer) || !buffer_returned[buffer]))
        fail($sformatf("buffer %h never returned", buffer));
    end
    foreach (buffer_returned[buffer])
      if (!buffer_mask.exists(buffer))
        fail($sformatf("buffer %h has no expectation", buffer));
    foreach (redirect_expect[lpn_key]) begin
      if (redirect_flags[lpn_key] == 2'b01 && redirect_seen[lpn_key] != 1)
        fail($sformatf("redirected update of LPN %h seen %0d times, expected once", lpn_key, redirect_seen[lpn_key]));
      if (redirect_flags[lpn_key] == 2'b00 && redirect_seen[lpn_key] != 0)
        fail($sformatf("redirected update of LPN %h was not dropped", lpn_key));
      if (redirect_seen[lpn_key] > 1)
        fail($sformatf("redirected update of LPN %h sent twice", lpn_key));
    end
    for (int index = 0; index < record_count; index++) begin
      record = script[index];
      if (record[255:248] == REC_EXPECT_LPN) begin
        lpn = record[31:0];
        if (!ftl_ppa.exists(lpn))
          fail($sformatf("LPN %h never mapped, expected %h", lpn, record[63:32]));
        else if (ftl_ppa[lpn] != record[63:32])
          fail($sformatf("LPN %h maps to %h, expected %h", lpn, ftl_ppa[lpn], record[63:32]));
        else if (record[64])
          check_page(ftl_ppa[lpn], record[95:80], lpn);
      end
    end
    for (int index = 0; index < record_count; index++) begin
      record = script[index];
      if (record[255:248] == REC_EXPECT_REGISTER) begin
        ring_read(record[15:0], value);
        if (((value ^ record[63:32]) & record[95:64]) != 0
            && !(record[128] && ((value ^ record[127:96]) & record[95:64]) == 0))
          fail($sformatf("register %h reads %h, expected %h mask %h", record[15:0], value, record[63:32], record[95:64]));
      end
    end
  endtask

  task automatic check_page(int unsigned ppa, int unsigned buffer, int unsigned lpn);
    for (int k = 0; k < PAGE_BEATS; k += 37) begin
      if (flash_beat(ppa, k) != beat_data(buffer, k)) begin
        fail($sformatf("LPN %h at PPA %h does not hold its data (beat %0d, flash state %0d)", lpn, ppa, k,
                       flash_state.exists(ppa) ? flash_state[ppa] : 99));
        return;
      end
    end
  endtask

  // main

  initial begin : main
    logic [31:0] value;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    script_path = {"tests/cases/", test_name, ".hex"};
    store = new[STORE_PAGES * PAGE_BEATS];
    for (int c = 0; c < 8; c++) begin
      latency[c] = 300;
      last_status[c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      measure_opens[s] = 0;
      page_open[s] = 1'b0;
      stripe_open[s] = 1'b0;
      parity_pending[s] = 1'b0;
      parity_pending_ppa[s] = 0;
    end
    load_script();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    judge_core = 1'b1;
    judge_ring = 1'b1;
    core_reset_edge = cycle;
    ring_reset_edge = ring_cycle;
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    #(0.05);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(ring_half - 0.1);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    ring_read(16'h0000, value);
    if (value != 32'h5046_5231)
      fail($sformatf("ID reads %h", value));

    run_script();
    wait_quiet();
    while (ring_busy || ring_queue.size() != 0)
      @(negedge clk);

    if (release_on_stall != 0)
      fail("the ingress never stalled long enough to release the held channels");
    if (reads_issued < reads_expected)
      fail($sformatf("%0d read commands, at least %0d expected", reads_issued, reads_expected));
    final_checks();
    ring_read(16'h0110, value);
    writeback_max = value[3:0];
    $display("FIGURE parity_writeback_max_cycles %0d", writeback_max);
    if (writeback_max > 8)
      fail($sformatf("WB_MAX %0d exceeds 8 cycles", writeback_max));
    $display("BENCH note %s: %0d cycles, %0d map updates, %0d parity programs, %0d rebuilt programs, %0d reads, %0d failing statuses",
             test_name, cycle, map_count, parity_programs, rebuilt_programs, reads_issued, fail_statuses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
