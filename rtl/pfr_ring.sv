module pfr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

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

  localparam logic [7:0] NODE_ID = 8'h50;
  localparam logic [7:0] RESPONSE_NODE = 8'h00;
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_RING_STATUS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h5046_5231;

  typedef enum logic [1:0] {
    RECEIVE,
    DECODE,
    ACCESS,
    RESPOND
  } state_t;

  logic ring_reset;
  state_t state;
  logic [2:0] byte_count;
  logic forwarding;
  logic [7:0] opcode;
  logic request_read;
  logic request_write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [2:0] send_count;
  logic response_error;
  logic [31:0] response_data;
  logic overrun;
  logic byte_taken;
  logic byte_own;
  logic byte_forwarded;
  logic byte_dropped;
  logic core_address;
  logic local_id;
  logic local_status;
  logic status_clear;
  logic start;
  logic finish;
  logic finish_error;
  logic [31:0] finish_data;
  logic core_in_reset;
  logic [31:0] status_value;
  logic [7:0] response_byte;

  pfr_reset_sync u_reset_sync_ring (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .reset         (ring_reset)
  );

  // incoming bytes
  assign byte_taken = ring_in_valid && (state == RECEIVE);
  assign byte_dropped = ring_in_valid && (state != RECEIVE);
  assign byte_forwarded = byte_taken && ((byte_count == 3'd0) ? (ring_in_data != NODE_ID) : forwarding);
  assign byte_own = byte_taken && !byte_forwarded;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_count <= 3'd0;
      forwarding <= 1'b0;
    end else if (byte_taken) begin
      byte_count <= byte_count + 3'd1;
      if (byte_count == 3'd0) begin
        forwarding <= ring_in_data != NODE_ID;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_own) begin
      case (byte_count)
        3'd1: begin
          opcode <= ring_in_data;
          request_read <= ring_in_data == OPCODE_READ;
          request_write <= ring_in_data == OPCODE_WRITE;
        end
        3'd2: address[15:8] <= ring_in_data;
        3'd3: address[7:0] <= ring_in_data;
        3'd4, 3'd5, 3'd6, 3'd7: write_data <= {write_data[23:0], ring_in_data};
        default: ;
      endcase
    end
  end

  // decode
  assign core_address = address[15:8] != 8'h00;
  assign local_id = address == ADDRESS_ID;
  assign local_status = address == ADDRESS_RING_STATUS;
  assign start = (state == DECODE) && (request_read || request_write) && core_address && !core_in_reset;
  assign status_clear = (state == DECODE) && request_write && local_status && write_data[1];
  assign status_value = {30'd0, overrun, core_in_reset};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= RECEIVE;
    end else begin
      case (state)
        RECEIVE: begin
          if (byte_own && (byte_count == 3'd7)) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= start ? ACCESS : RESPOND;
        end
        ACCESS: begin
          if (finish) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (send_count == 3'd7) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // response contents
  always_ff @(posedge ring_clk) begin
    if (state == DECODE) begin
      if (!(request_read || request_write)) begin
        response_error <= 1'b1;
        response_data <= '0;
      end else if (core_address) begin
        response_error <= 1'b1;
        response_data <= '0;
      end else if (local_id) begin
        response_error <= 1'b0;
        response_data <= request_read ? ID_VALUE : '0;
      end else if (local_status) begin
        response_error <= 1'b0;
        response_data <= request_read ? status_value : '0;
      end else begin
        response_error <= 1'b1;
        response_data <= '0;
      end
    end else if (finish) begin
      response_error <= finish_error;
      response_data <= finish_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overrun <= 1'b0;
    end else if (byte_dropped) begin
      overrun <= 1'b1;
    end else if (status_clear) begin
      overrun <= 1'b0;
    end
  end

  // outgoing bytes
  always_comb begin
    case (send_count)
      3'd0: response_byte = RESPONSE_NODE;
      3'd1: response_byte = opcode | 8'h80 | (response_error ? 8'h40 : 8'h00);
      3'd2: response_byte = address[15:8];
      3'd3: response_byte = address[7:0];
      3'd4: response_byte = response_data[31:24];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      send_count <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else if (state == RESPOND) begin
      send_count <= send_count + 3'd1;
      ring_out_valid <= 1'b1;
      ring_out_data <= response_byte;
    end else begin
      ring_out_valid <= byte_forwarded;
      ring_out_data <= ring_in_data;
    end
  end

  pfr_ring_crossing u_crossing (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .start              (start),
    .request_write      (request_write),
    .request_address    (address),
    .request_write_data (write_data),
    .finish             (finish),
    .finish_error       (finish_error),
    .finish_data        (finish_data),
    .core_in_reset      (core_in_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_done           (reg_done),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error)
  );

endmodule
