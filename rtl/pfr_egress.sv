module pfr_egress (
  input  logic         clk,
  input  logic         reset,

  output logic         egr_valid,
  output logic [255:0] egr_data,
  output logic [2:0]   egr_channel,
  output logic [1:0]   egr_kind,
  output logic         egr_last,
  input  logic         egr_ready,

  input  logic         queue_push,
  input  logic [31:0]  queue_ppa,
  input  logic [15:0]  queue_buffer,
  input  logic [7:0]   queue_index,
  output logic [3:0]   queue_count,

  input  logic         walker_valid,
  input  logic [1:0]   walker_kind,
  input  logic [31:0]  walker_ppa,
  input  logic [15:0]  walker_buffer,
  input  logic [7:0]   walker_tag,
  input  logic [7:0]   walker_index,
  output logic         walker_taken,

  input  logic [3:0]   bank_parity_ready,
  input  logic [3:0]   bank_rebuilt_ready,
  input  logic [127:0] bank_ppa,
  input  logic [31:0]  bank_index,
  output logic         send_start,
  output logic [1:0]   send_bank,
  output logic         send_done,
  output logic [1:0]   send_done_bank,
  output logic         read_request,
  output logic [1:0]   read_bank,
  input  logic         read_valid,
  input  logic [255:0] read_data,

  output logic         push_valid,
  output logic [2:0]   push_channel,
  output logic [7:0]   push_index
);

  localparam logic [1:0] KIND_PROGRAM = 2'd0;
  localparam logic [1:0] KIND_PROGRAM_DATA = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  // command queue of data page programs
  logic [31:0]  queue_ppa_memory [8];
  logic [15:0]  queue_buffer_memory [8];
  logic [7:0]   queue_index_memory [8];
  logic [2:0]   queue_read;
  logic [2:0]   queue_write;
  logic         queue_pop;

  // command stage between arbitration and the port register
  logic         stage_valid;
  logic [1:0]   stage_kind;
  logic [31:0]  stage_ppa;
  logic [15:0]  stage_buffer;
  logic [7:0]   stage_tag;
  logic [7:0]   stage_index;
  logic         stage_load;
  logic [3:0]   rebuilt_first;
  logic [3:0]   parity_first;
  logic         choose_walker;
  logic         choose_queue;
  logic         choose_rebuilt;
  logic         choose_parity;
  logic [1:0]   chosen_bank;

  // data transfer of a bank page
  logic         transfer_active;
  logic [1:0]   transfer_bank;
  logic [9:0]   requested;
  logic [9:0]   delivered;
  logic [3:0]   outstanding;
  logic [255:0] fifo_data [8];
  logic [2:0]   fifo_read;
  logic [2:0]   fifo_write;
  logic [3:0]   fifo_count;
  logic         fifo_pop;
  logic         request_next;

  // two-entry output stage
  logic [1:0]   out_valid;
  logic [255:0] out_data [2];
  logic [2:0]   out_channel [2];
  logic [1:0]   out_kind [2];
  logic [1:0]   out_last;
  logic [1:0]   out_command;
  logic [7:0]   out_index [2];
  logic [1:0]   out_bank [2];
  logic         out_write;
  logic         out_read;
  logic         out_free;
  logic         out_load_command;
  logic         out_load_data;
  logic         out_take;

  // command queue
  assign queue_pop = stage_load && choose_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_ppa_memory[queue_write] <= queue_ppa;
      queue_buffer_memory[queue_write] <= queue_buffer;
      queue_index_memory[queue_write] <= queue_index;
    end
  end

  // arbitration between transfers: walker, queued program, rebuilt page, parity page
  always_comb begin
    rebuilt_first = bank_rebuilt_ready & (~bank_rebuilt_ready + 4'd1);
    parity_first = bank_parity_ready & (~bank_parity_ready + 4'd1);
    choose_walker = walker_valid;
    choose_queue = !choose_walker && (queue_count != 4'd0);
    choose_rebuilt = !choose_walker && !choose_queue && (|bank_rebuilt_ready);
    choose_parity = !choose_walker && !choose_queue && !choose_rebuilt && (|bank_parity_ready);
    chosen_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if ((choose_rebuilt && rebuilt_first[b]) || (choose_parity && parity_first[b])) begin
        chosen_bank = 2'(b);
      end
    end
  end

  assign stage_load = !stage_valid && !transfer_active && !reset
    && (choose_walker || choose_queue || choose_rebuilt || choose_parity);
  assign walker_taken = stage_load && choose_walker;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_start <= 1'b0;
    end else begin
      send_start <= stage_load && (choose_rebuilt || choose_parity);
    end
  end

  always_ff @(posedge clk) begin
    send_bank <= chosen_bank;
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      if (choose_walker) begin
        stage_kind <= walker_kind;
        stage_ppa <= walker_ppa;
        stage_buffer <= walker_buffer;
        stage_tag <= walker_tag;
        stage_index <= walker_index;
      end else if (choose_queue) begin
        stage_kind <= KIND_PROGRAM;
        stage_ppa <= queue_ppa_memory[queue_read];
        stage_buffer <= queue_buffer_memory[queue_read];
        stage_tag <= 8'd0;
        stage_index <= queue_index_memory[queue_read];
      end else begin
        stage_kind <= KIND_PROGRAM_DATA;
        stage_ppa <= bank_ppa[32*chosen_bank +: 32];
        stage_buffer <= 16'd0;
        stage_tag <= 8'd0;
        stage_index <= bank_index[8*chosen_bank +: 8];
      end
    end
  end

  // a bank page streams through the fifo once its command is staged
  always_ff @(posedge clk) begin
    if (stage_load && (choose_rebuilt || choose_parity)) begin
      transfer_bank <= chosen_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      transfer_active <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        if (choose_rebuilt || choose_parity) begin
          transfer_active <= 1'b1;
        end
      end else if (out_load_command) begin
        stage_valid <= 1'b0;
      end
      if (transfer_active && out_load_data && (delivered == 10'd511)) begin
        transfer_active <= 1'b0;
      end
    end
  end

  assign request_next = transfer_active && (requested != 10'd512) && ((fifo_count + outstanding) < 4'd8);

  always_ff @(posedge clk) begin
    read_bank <= transfer_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      requested <= 10'd0;
      outstanding <= 4'd0;
    end else begin
      read_request <= request_next;
      if (stage_load) begin
        requested <= 10'd0;
      end else if (request_next) begin
        requested <= requested + 10'd1;
      end
      outstanding <= outstanding + {3'd0, request_next} - {3'd0, read_valid};
    end
  end

  assign fifo_pop = out_load_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (read_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, read_valid} - {3'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fifo_data[fifo_write] <= read_data;
    end
  end

  // The output stage loads only an entry that is empty at the start of the cycle, and egr_ready moves
  // only the entry valids and the read pointer. Two entries alternate, so a beat can leave every cycle.
  assign out_free = !out_valid[out_write];
  assign out_take = egr_valid && egr_ready;
  assign out_load_command = out_free && stage_valid;
  assign out_load_data = out_free && !stage_valid && transfer_active && (fifo_count != 4'd0);

  assign egr_valid = out_valid[out_read];
  assign egr_data = out_data[out_read];
  assign egr_channel = out_channel[out_read];
  assign egr_kind = out_kind[out_read];
  assign egr_last = out_last[out_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
      delivered <= 10'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if ((out_load_command || out_load_data) && (out_write == k[0])) begin
          out_valid[k] <= 1'b1;
        end else if (out_take && (out_read == k[0])) begin
          out_valid[k] <= 1'b0;
        end
      end
      if (out_load_command || out_load_data) begin
        out_write <= !out_write;
      end
      if (out_take) begin
        out_read <= !out_read;
      end
      if (out_load_command) begin
        delivered <= 10'd0;
      end else if (out_load_data) begin
        delivered <= delivered + 10'd1;
      end
    end
  end

  // kind, channel and last are reset so that no port control is unknown before the first transfer
  for (genvar k = 0; k < 2; k++) begin : entry
    always_ff @(posedge clk) begin
      if (reset) begin
        out_channel[k] <= 3'd0;
        out_kind[k] <= 2'd0;
        out_last[k] <= 1'b0;
      end else if (out_load_command && (out_write == 1'(k))) begin
        out_channel[k] <= stage_ppa[20:18];
        out_kind[k] <= stage_kind;
        out_last[k] <= stage_kind != KIND_PROGRAM_DATA;
      end else if (out_load_data && (out_write == 1'(k))) begin
        out_channel[k] <= out_channel[1 - k];
        out_kind[k] <= KIND_PROGRAM_DATA;
        out_last[k] <= delivered == 10'd511;
      end
    end

    always_ff @(posedge clk) begin
      if (out_load_command && (out_write == 1'(k))) begin
        out_data[k] <= {192'd0, stage_index, stage_tag, stage_buffer, stage_ppa};
        out_command[k] <= stage_kind != KIND_READ;
        out_index[k] <= stage_index;
      end else if (out_load_data && (out_write == 1'(k))) begin
        out_data[k] <= fifo_data[fifo_read];
        out_command[k] <= 1'b0;
        out_bank[k] <= transfer_bank;
      end
    end
  end

  // a page joins its channel's status order when its command beat leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      send_done <= 1'b0;
    end else begin
      push_valid <= out_take && out_command[out_read];
      send_done <= out_take && !out_command[out_read] && egr_last && (egr_kind == KIND_PROGRAM_DATA);
    end
  end

  always_ff @(posedge clk) begin
    push_channel <= egr_channel;
    push_index <= out_index[out_read];
    send_done_bank <= out_bank[out_read];
  end

endmodule
