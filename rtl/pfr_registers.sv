module pfr_registers (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  output logic        access_request,
  output logic        access_write,
  output logic        access_spare,
  output logic [7:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,

  output logic [7:0]  timeout,
  input  logic        event_abandoned,
  input  logic        event_no_spare,
  input  logic        event_read_timeout,
  input  logic        event_read_error,
  input  logic        event_unrecoverable,
  input  logic        event_status,
  input  logic        event_framing,
  input  logic        event_retired,
  input  logic        writeback_valid,
  input  logic [3:0]  writeback_time,
  input  logic [8:0]  occupancy,
  input  logic [5:0]  window_count
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0100;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h0104;
  localparam logic [15:0] ADDRESS_ABANDONED = 16'h0108;
  localparam logic [15:0] ADDRESS_RETIRED = 16'h010C;
  localparam logic [15:0] ADDRESS_WB_MAX = 16'h0110;
  localparam logic [15:0] ADDRESS_OCCUPANCY = 16'h0114;

  logic [6:0]  errors;
  logic [6:0]  error_events;
  logic [15:0] abandoned;
  logic [15:0] retired;
  logic [3:0]  writeback_max;
  logic        is_bitmap;
  logic        is_spare;
  logic        is_core;
  logic        aligned;
  logic        write_control;
  logic        write_errors;
  logic        write_writeback;
  logic [31:0] core_read_data;

  // decode
  assign aligned = reg_address[1:0] == 2'd0;
  assign is_bitmap = aligned && (reg_address[15:10] == 6'b000100);
  assign is_spare = aligned && (reg_address[15:8] == 8'h20);
  assign is_core = aligned && ((reg_address == ADDRESS_CONTROL) || (reg_address == ADDRESS_ERRORS)
    || (reg_address == ADDRESS_ABANDONED) || (reg_address == ADDRESS_RETIRED)
    || (reg_address == ADDRESS_WB_MAX) || (reg_address == ADDRESS_OCCUPANCY));

  always_comb begin
    case (reg_address)
      ADDRESS_CONTROL: core_read_data = {24'd0, timeout};
      ADDRESS_ERRORS: core_read_data = {25'd0, errors};
      ADDRESS_ABANDONED: core_read_data = {16'd0, abandoned};
      ADDRESS_RETIRED: core_read_data = {16'd0, retired};
      ADDRESS_WB_MAX: core_read_data = {28'd0, writeback_max};
      ADDRESS_OCCUPANCY: core_read_data = {10'd0, window_count, 7'd0, occupancy};
      default: core_read_data = 32'd0;
    endcase
  end

  assign write_control = reg_request && reg_write && (reg_address == ADDRESS_CONTROL);
  assign write_errors = reg_request && reg_write && (reg_address == ADDRESS_ERRORS);
  assign write_writeback = reg_request && reg_write && (reg_address == ADDRESS_WB_MAX);

  // responses: core registers answer in one cycle, the retire macros when their access is done
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
      access_request <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (reg_request && !is_bitmap && !is_spare) begin
        reg_done <= 1'b1;
      end else if (reg_request) begin
        access_request <= 1'b1;
      end else if (access_request && access_done) begin
        access_request <= 1'b0;
        reg_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request && !is_bitmap && !is_spare) begin
      reg_error <= !is_core;
      reg_read_data <= is_core ? core_read_data : 32'd0;
    end else if (!reg_request && access_request && access_done) begin
      reg_error <= 1'b0;
      reg_read_data <= access_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      access_write <= reg_write;
      access_spare <= is_spare;
      access_index <= is_spare ? {2'd0, reg_address[7:2]} : reg_address[9:2];
      access_wdata <= reg_write_data;
    end
  end

  // error bits: an event in the cycle of a clear wins
  assign error_events = {event_framing, event_status, event_unrecoverable, event_read_error,
                         event_read_timeout, event_no_spare, event_abandoned};

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout <= 8'd16;
      errors <= 7'd0;
      abandoned <= 16'd0;
      retired <= 16'd0;
      writeback_max <= 4'd0;
    end else begin
      if (write_control) begin
        timeout <= reg_write_data[7:0];
      end
      errors <= (write_errors ? (errors & ~reg_write_data[6:0]) : errors) | error_events;
      if (event_abandoned) begin
        abandoned <= abandoned + 16'd1;
      end
      if (event_retired) begin
        retired <= retired + 16'd1;
      end
      if (write_writeback) begin
        writeback_max <= 4'd0;
      end else if (writeback_valid && (writeback_time > writeback_max)) begin
        writeback_max <= writeback_time;
      end
    end
  end

endmodule
