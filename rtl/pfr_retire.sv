module pfr_retire (
  input  logic        clk,
  input  logic        reset,

  input  logic        retire_request,
  input  logic [2:0]  retire_die,
  input  logic [9:0]  retire_block,
  output logic        retire_done,
  output logic        retire_ok,
  output logic [9:0]  retire_spare,
  output logic        retire_new,

  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_spare,
  input  logic [7:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    BITMAP_WAIT,
    BITMAP_DATA,
    SPARE_ISSUE,
    SPARE_WAIT,
    SPARE_DATA,
    SPARE_WRITE,
    BITMAP_WRITE,
    FINISH,
    ACCESS_WAIT,
    ACCESS_DATA
  } retire_state_t;

  retire_state_t state;
  logic        pending;
  logic [2:0]  die;
  logic [9:0]  block;
  logic        was_set;
  logic [2:0]  slot;
  logic        found;
  logic [27:0] found_entry;
  logic        entry_match;

  logic        bitmap_ce;
  logic        bitmap_we;
  logic [7:0]  bitmap_addr;
  logic [31:0] bitmap_wdata;
  logic [31:0] bitmap_rdata;
  logic        spares_ce;
  logic        spares_we;
  logic [5:0]  spares_addr;
  logic [27:0] spares_wdata;
  logic [27:0] spares_rdata;

  // a spare entry is bit 27 valid, bit 26 used, 25:16 spare block, 15:6 retired block
  assign entry_match = was_set
    ? (spares_rdata[27] && spares_rdata[26] && (spares_rdata[15:6] == block))
    : (spares_rdata[27] && !spares_rdata[26]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (retire_request) begin
      pending <= 1'b1;
    end else if ((state == IDLE) && pending) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_request) begin
      die <= retire_die;
      block <= retire_block;
    end
  end

  // the walker holds both macros from the bitmap read until the spare entry is written
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bitmap_ce <= 1'b0;
      bitmap_we <= 1'b0;
      spares_ce <= 1'b0;
      spares_we <= 1'b0;
      retire_done <= 1'b0;
      retire_ok <= 1'b0;
      retire_new <= 1'b0;
      access_done <= 1'b0;
      found <= 1'b0;
      slot <= 3'd0;
      was_set <= 1'b0;
    end else begin
      bitmap_ce <= 1'b0;
      bitmap_we <= 1'b0;
      spares_ce <= 1'b0;
      spares_we <= 1'b0;
      retire_done <= 1'b0;
      retire_new <= 1'b0;
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (pending) begin
            bitmap_ce <= 1'b1;
            bitmap_addr <= {die, block[9:5]};
            found <= 1'b0;
            slot <= 3'd0;
            state <= BITMAP_WAIT;
          end else if (access_request && !access_done) begin
            bitmap_ce <= !access_spare;
            bitmap_we <= !access_spare && access_write;
            bitmap_addr <= access_index;
            bitmap_wdata <= access_wdata;
            spares_ce <= access_spare;
            spares_we <= access_spare && access_write;
            spares_addr <= access_index[5:0];
            spares_wdata <= access_wdata[27:0];
            state <= ACCESS_WAIT;
          end
        end
        BITMAP_WAIT: begin
          state <= BITMAP_DATA;
        end
        BITMAP_DATA: begin
          was_set <= bitmap_rdata[block[4:0]];
          bitmap_wdata <= bitmap_rdata | (32'd1 << block[4:0]);
          state <= SPARE_ISSUE;
        end
        SPARE_ISSUE: begin
          spares_ce <= 1'b1;
          spares_addr <= {die, slot};
          state <= SPARE_WAIT;
        end
        SPARE_WAIT: begin
          state <= SPARE_DATA;
        end
        SPARE_DATA: begin
          if (entry_match) begin
            found <= 1'b1;
            found_entry <= spares_rdata;
            state <= was_set ? FINISH : SPARE_WRITE;
          end else if (slot == 3'd7) begin
            state <= was_set ? FINISH : BITMAP_WRITE;
          end else begin
            slot <= slot + 3'd1;
            state <= SPARE_ISSUE;
          end
        end

        // the spare entry is written before the bitmap bit, so a reset between the two leaves a used
        // entry and a clear bit, which the next retirement of the block repairs
        SPARE_WRITE: begin
          spares_ce <= 1'b1;
          spares_we <= 1'b1;
          spares_wdata <= {1'b1, 1'b1, found_entry[25:16], block, found_entry[5:0]};
          state <= BITMAP_WRITE;
        end
        BITMAP_WRITE: begin
          bitmap_ce <= 1'b1;
          bitmap_we <= 1'b1;
          retire_new <= 1'b1;
          state <= FINISH;
        end
        FINISH: begin
          retire_done <= 1'b1;
          retire_ok <= found;
          retire_spare <= found_entry[25:16];
          state <= IDLE;
        end
        ACCESS_WAIT: begin
          state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          access_done <= 1'b1;
          access_rdata <= access_spare ? {4'd0, spares_rdata} : bitmap_rdata;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  pfr_sram_256x32 u_bitmap (
    .clk   (clk),
    .ce    (bitmap_ce),
    .we    (bitmap_we),
    .addr  (bitmap_addr),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata)
  );

  pfr_sram_64x28 u_spares (
    .clk   (clk),
    .ce    (spares_ce),
    .we    (spares_we),
    .addr  (spares_addr),
    .wdata (spares_wdata),
    .rdata (spares_rdata)
  );

endmodule
