module pfr_parity_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   time_now,

  input  logic         beat_valid,
  input  logic [7:0]   beat_row,
  input  logic         beat_half,
  input  logic         beat_init,
  input  logic         beat_timed,
  input  logic [3:0]   beat_stamp,
  input  logic [255:0] beat_data,

  input  logic         read_restart,
  input  logic         read_request,
  output logic         read_valid,
  output logic [255:0] read_data,

  output logic         busy,
  output logic         writeback_valid,
  output logic [3:0]   writeback_time
);

  logic         gated_clk;
  logic         gate_enable;

  logic [1:0]   entry_valid;
  logic [7:0]   entry_row [2];
  logic [1:0]   entry_init;
  logic [1:0]   entry_timed;
  logic [3:0]   entry_stamp [2];
  logic [255:0] entry_data [2];

  logic [1:0]   hold_valid;
  logic [7:0]   hold_row [2];
  logic [1:0]   hold_init;
  logic [1:0]   hold_timed;
  logic [3:0]   hold_stamp [2];

  logic [8:0]   read_count;
  logic         read_issue;
  logic [7:0]   read_row;
  logic         read_half;
  logic         capture_valid;
  logic         capture_half;

  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_wdata [4];
  logic [127:0] macro_rdata [4];

  logic [3:0]   elapsed [2];

  // data registers run on a gated clock
  assign gate_enable = reset || beat_valid || capture_valid;

  pfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // row half pipelines: entry reads the row, hold writes it back one cycle later
  for (genvar h = 0; h < 2; h++) begin : half
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[h] <= 1'b0;
        hold_valid[h] <= 1'b0;
      end else begin
        entry_valid[h] <= beat_valid && (beat_half == h[0]);
        hold_valid[h] <= entry_valid[h];
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid && (beat_half == h[0])) begin
        entry_row[h] <= beat_row;
        entry_init[h] <= beat_init;
        entry_timed[h] <= beat_timed;
        entry_stamp[h] <= beat_stamp;
      end
      if (entry_valid[h]) begin
        hold_row[h] <= entry_row[h];
        hold_init[h] <= entry_init[h];
        hold_timed[h] <= entry_timed[h];
        hold_stamp[h] <= entry_stamp[h];
      end
    end

    // the write-back takes its data from the entry register, which the next beat of this half can
    // overwrite no earlier than the write cycle's closing edge
    always_ff @(posedge gated_clk) begin
      if (beat_valid && (beat_half == h[0])) begin
        entry_data[h] <= beat_data;
      end
    end

    assign elapsed[h] = time_now - hold_stamp[h];
  end

  // read-out for the egress, one half row a request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= 9'd0;
      read_issue <= 1'b0;
      capture_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_restart) begin
        read_count <= 9'd0;
      end else if (read_request) begin
        read_count <= read_count + 9'd1;
      end
      read_issue <= read_request;
      capture_valid <= read_issue;
      read_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_row <= read_count[8:1];
      read_half <= read_count[0];
    end
    if (read_issue) begin
      capture_half <= read_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      read_data <= capture_half ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};
    end
  end

  // macros: slices 0 and 1 hold even beats, slices 2 and 3 odd beats
  for (genvar k = 0; k < 4; k++) begin : slice
    localparam int H = k / 2;
    localparam int LOW = (k % 2) * 128;

    assign macro_ce[k] = entry_valid[H] || hold_valid[H] || (read_issue && (read_half == H[0]));
    assign macro_we[k] = hold_valid[H];
    assign macro_addr[k] = hold_valid[H] ? hold_row[H] : (entry_valid[H] ? entry_row[H] : read_row);
    assign macro_wdata[k] = hold_init[H] ? entry_data[H][LOW +: 128] : (entry_data[H][LOW +: 128] ^ macro_rdata[k]);

    pfr_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[k]),
      .we    (macro_we[k]),
      .addr  (macro_addr[k]),
      .wdata (macro_wdata[k]),
      .rdata (macro_rdata[k])
    );
  end

  // write-back time of ingress beats
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= (hold_valid[0] && hold_timed[0]) || (hold_valid[1] && hold_timed[1]);
    end
    writeback_time <= (hold_valid[1] && hold_timed[1]) ? elapsed[1] : elapsed[0];
  end

  assign busy = (|entry_valid) || (|hold_valid) || read_issue || capture_valid;

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int h = 0; h < 2; h++) begin
        assert (!(entry_valid[h] && hold_valid[h]))
          else $error("parity bank: read and write of one half in one cycle");
        assert (!(entry_valid[h] && hold_valid[h] && (entry_row[h] == hold_row[h])))
          else $error("parity bank: read of a row half whose write is pending");
        assert (!((entry_valid[h] || hold_valid[h]) && read_issue && (read_half == h[0])))
          else $error("parity bank: read-out collides with a write-back");
        assert (!(hold_valid[h] && hold_timed[h] && (elapsed[h] > 4'd8)))
          else $error("parity bank: write-back later than 8 cycles");
      end
      assert (!(beat_valid && entry_valid[beat_half]))
        else $error("parity bank: two beats of one half in consecutive cycles");
    end
  end

endmodule
