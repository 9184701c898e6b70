module pfr_parity (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   bank_reset,
  input  logic         scan_en,
  input  logic [3:0]   time_now,

  input  logic         stream_valid,
  input  logic [1:0]   stream_bank,
  input  logic [7:0]   stream_row,
  input  logic         stream_half,
  input  logic         stream_init,
  input  logic         stream_close,
  input  logic [3:0]   stream_stamp,
  input  logic [255:0] stream_data,

  input  logic         parity_valid,
  input  logic [1:0]   parity_bank,
  input  logic [31:0]  parity_ppa,
  input  logic [7:0]   parity_index,

  input  logic         rebuild_valid,
  input  logic [1:0]   rebuild_bank,
  input  logic [7:0]   rebuild_row,
  input  logic         rebuild_half,
  input  logic         rebuild_init,
  input  logic [255:0] rebuild_data,

  input  logic         claim_request,
  input  logic [3:0]   claim_allowed,
  output logic         claim_grant,
  output logic [1:0]   claim_bank,
  input  logic         rebuild_finish,
  input  logic         rebuild_abort,
  input  logic [1:0]   rebuild_target,
  input  logic [31:0]  rebuild_ppa,
  input  logic [7:0]   rebuild_index,

  output logic [3:0]   bank_free,
  output logic [3:0]   bank_parity_ready,
  output logic [3:0]   bank_rebuilt_ready,
  output logic [127:0] bank_ppa,
  output logic [31:0]  bank_index,

  input  logic         send_start,
  input  logic [1:0]   send_bank,
  input  logic         send_done,
  input  logic [1:0]   send_done_bank,
  input  logic         read_request,
  input  logic [1:0]   read_bank,
  output logic         read_valid,
  output logic [255:0] read_data,

  output logic         writeback_valid,
  output logic [3:0]   writeback_time
);

  typedef enum logic [2:0] {
    FREE,
    OPEN,
    CLOSING,
    PARITY,
    SENDING,
    CLAIMED,
    FILLED,
    REBUILT
  } bank_state_t;

  bank_state_t state [4];
  logic        abort_pending [4];
  logic [31:0] ppa [4];
  logic [7:0]  index [4];

  logic [3:0]   beat_valid;
  logic [7:0]   beat_row [4];
  logic [3:0]   beat_half;
  logic [3:0]   beat_init;
  logic [3:0]   beat_timed;
  logic [255:0] beat_data [4];
  logic [3:0]   busy;
  logic [3:0]   bank_read_valid;
  logic [255:0] bank_read_data [4];
  logic [3:0]   bank_writeback_valid;
  logic [3:0]   bank_writeback_time [4];
  logic [3:0]   grant_candidates;
  logic         grant_now;
  logic [1:0]   grant_index;
  logic [3:0]   drained;
  logic [3:0]   writeback_maximum;

  // claim of a free bank for a rebuild
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant_candidates[b] = (state[b] == FREE) && claim_allowed[b];
    end
  end

  assign grant_now = claim_request && !claim_grant && (|grant_candidates);

  always_comb begin
    if (grant_candidates[0]) begin
      grant_index = 2'd0;
    end else if (grant_candidates[1]) begin
      grant_index = 2'd1;
    end else if (grant_candidates[2]) begin
      grant_index = 2'd2;
    end else begin
      grant_index = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_grant <= 1'b0;
    end else begin
      claim_grant <= grant_now;
    end
    if (grant_now) begin
      claim_bank <= grant_index;
    end
  end

  // bank states
  for (genvar b = 0; b < 4; b++) begin : bank
    assign drained[b] = !busy[b] && !beat_valid[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        state[b] <= FREE;
        abort_pending[b] <= 1'b0;
      end else begin
        case (state[b])
          FREE: begin
            if (grant_now && (grant_index == b)) begin
              state[b] <= CLAIMED;
            end else if (stream_valid && (stream_bank == b) && stream_init) begin
              state[b] <= OPEN;
            end
          end
          OPEN: begin
            if (stream_valid && (stream_bank == b) && stream_close) begin
              state[b] <= CLOSING;
            end
          end
          CLOSING: begin
            if (drained[b]) begin
              state[b] <= PARITY;
            end
          end
          PARITY, REBUILT: begin
            if (send_start && (send_bank == b)) begin
              state[b] <= SENDING;
            end
          end
          SENDING: begin
            if (send_done && (send_done_bank == b)) begin
              state[b] <= FREE;
            end
          end
          CLAIMED: begin
            if ((rebuild_finish || rebuild_abort) && (rebuild_target == b)) begin
              state[b] <= FILLED;
              abort_pending[b] <= rebuild_abort;
            end
          end
          FILLED: begin
            if (drained[b]) begin
              state[b] <= abort_pending[b] ? FREE : REBUILT;
            end
          end
          default: state[b] <= FREE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (parity_valid && (parity_bank == b)) begin
        ppa[b] <= parity_ppa;
        index[b] <= parity_index;
      end else if (rebuild_finish && (rebuild_target == b)) begin
        ppa[b] <= rebuild_ppa;
        index[b] <= rebuild_index;
      end
    end

    // beats from the ingress or from the read-back, never both for one bank
    always_comb begin
      if (stream_valid && (stream_bank == b)) begin
        beat_valid[b] = 1'b1;
        beat_row[b] = stream_row;
        beat_half[b] = stream_half;
        beat_init[b] = stream_init;
        beat_timed[b] = 1'b1;
        beat_data[b] = stream_data;
      end else begin
        beat_valid[b] = rebuild_valid && (rebuild_bank == b) && (state[b] == CLAIMED);
        beat_row[b] = rebuild_row;
        beat_half[b] = rebuild_half;
        beat_init[b] = rebuild_init;
        beat_timed[b] = 1'b0;
        beat_data[b] = rebuild_data;
      end
    end

    pfr_parity_bank u_bank (
      .clk             (clk),
      .reset           (bank_reset[b]),
      .scan_en         (scan_en),
      .time_now        (time_now),
      .beat_valid      (beat_valid[b]),
      .beat_row        (beat_row[b]),
      .beat_half       (beat_half[b]),
      .beat_init       (beat_init[b]),
      .beat_timed      (beat_timed[b]),
      .beat_stamp      (stream_stamp),
      .beat_data       (beat_data[b]),
      .read_restart    (send_start && (send_bank == b)),
      .read_request    (read_request && (read_bank == b)),
      .read_valid      (bank_read_valid[b]),
      .read_data       (bank_read_data[b]),
      .busy            (busy[b]),
      .writeback_valid (bank_writeback_valid[b]),
      .writeback_time  (bank_writeback_time[b])
    );

    assign bank_free[b] = state[b] == FREE;
    assign bank_parity_ready[b] = state[b] == PARITY;
    assign bank_rebuilt_ready[b] = state[b] == REBUILT;
    assign bank_ppa[32*b +: 32] = ppa[b];
    assign bank_index[8*b +: 8] = index[b];

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(stream_valid && (stream_bank == b) && rebuild_valid && (rebuild_bank == b)))
          else $error("parity: ingress and read-back beats for one bank");
        assert (!(stream_valid && (stream_bank == b) && !((state[b] == FREE) || (state[b] == OPEN))))
          else $error("parity: ingress beat for a bank that it does not own");
      end
    end
  end

  // read-out mux, one bank at a time
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      read_data = read_data | (bank_read_data[b] & {256{bank_read_valid[b]}});
    end
  end

  assign read_valid = |bank_read_valid;

  always_comb begin
    writeback_maximum = 4'd0;
    for (int b = 0; b < 4; b++) begin
      if (bank_writeback_valid[b] && (bank_writeback_time[b] > writeback_maximum)) begin
        writeback_maximum = bank_writeback_time[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= |bank_writeback_valid;
    end
    writeback_time <= writeback_maximum;
  end

endmodule
