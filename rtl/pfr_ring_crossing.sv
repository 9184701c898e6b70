module pfr_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        start,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        finish,
  output logic        finish_error,
  output logic [31:0] finish_data,
  output logic        core_in_reset,

  input  logic        clk,
  input  logic        core_reset,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  logic request_toggle;
  logic waiting;
  logic acknowledge;
  logic acknowledge_sync;
  logic acknowledge_matches;
  logic request_sync;
  logic request_seen;
  logic ring_reset_core;
  logic ring_reset_tail_first;
  logic ring_reset_tail_second;
  logic ring_reset_absorb;
  logic busy;
  logic accept;
  logic respond;
  logic response_error;
  logic [31:0] response_data;

  // synchronizers
  pfr_sync u_sync_request (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  pfr_sync u_sync_ring_reset (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ring_reset),
    .data_out (ring_reset_core)
  );

  pfr_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  pfr_sync u_sync_core_reset (
    .clk      (ring_clk),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // ring half
  assign acknowledge_matches = acknowledge_sync == request_toggle;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= waiting && acknowledge_matches;
      if (start) begin
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end else if (acknowledge_matches) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (waiting && acknowledge_matches) begin
      finish_error <= response_error;
      finish_data <= response_data;
    end
  end

  // core half
  // During either reset the core half takes the toggle as it stands, so that the toggle's
  // return to zero after a ring reset is never seen as a request and no access is replayed.
  // A ring reset of one ring cycle ends at the edge that clears the toggle, and the two
  // synchronizers may differ by a cycle, so the ring reset is held two more cycles here.
  always_ff @(posedge clk) begin
    ring_reset_tail_first <= ring_reset_core;
    ring_reset_tail_second <= ring_reset_tail_first;
  end

  assign ring_reset_absorb = ring_reset_core || ring_reset_tail_first || ring_reset_tail_second;
  assign accept = !busy && !ring_reset_absorb && (request_sync != request_seen);
  assign respond = busy && reg_done;

  always_ff @(posedge clk) begin
    if (ring_reset_absorb || !busy) begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (reg_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_write_data <= request_write_data;
    end
  end

  // A core reset answers a waiting request with an error. The response changes only together
  // with the acknowledge, so the ring half never samples it while it moves.
  always_ff @(posedge clk) begin
    if (core_reset || ring_reset_absorb) begin
      acknowledge <= request_sync;
    end else if (respond) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      if (request_sync != acknowledge) begin
        response_error <= 1'b1;
        response_data <= '0;
      end
    end else if (respond) begin
      response_error <= reg_error;
      response_data <= (reg_write || reg_error) ? '0 : reg_read_data;
    end
  end

endmodule
