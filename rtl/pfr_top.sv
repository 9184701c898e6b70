module pfr_top #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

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
  input  logic [255:0] rb_data,
  input  logic         rb_last,
  input  logic         rb_error,
  input  logic [7:0]   rb_tag,
  output logic         rb_ready,

  input  logic [7:0]   st_valid,
  input  logic [63:0]  st_status,

  output logic         egr_valid,
  output logic [255:0] egr_data,
  output logic [2:0]   egr_channel,
  output logic [1:0]   egr_kind,
  output logic         egr_last,
  input  logic         egr_ready,

  output logic         map_valid,
  output logic [1:0]   map_kind,
  output logic [63:0]  map_data,
  input  logic         map_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset;
  (* keep *) logic reset_ring;
  (* keep *) logic reset_registers;
  (* keep *) logic reset_ingress;
  (* keep *) logic reset_parity;
  (* keep *) logic [3:0] reset_bank;
  (* keep *) logic reset_descriptor;
  (* keep *) logic reset_status;
  (* keep *) logic reset_walker;
  (* keep *) logic reset_retire;
  (* keep *) logic reset_window;
  (* keep *) logic reset_egress;

  // ring and register bus
  logic         reg_request;
  logic         reg_write;
  logic [15:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic         reg_done;
  logic [31:0]  reg_read_data;
  logic         reg_error;
  logic         access_request;
  logic         access_write;
  logic         access_spare;
  logic [7:0]   access_index;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic [7:0]   timeout;

  // ingress
  logic [3:0]   time_now;
  logic [3:0]   claim_allowed;
  logic         alloc_valid;
  logic         alloc_parity;
  logic [31:0]  alloc_lpn;
  logic [31:0]  alloc_ppa;
  logic [15:0]  alloc_buffer;
  logic [2:0]   alloc_member;
  logic [2:0]   alloc_width;
  logic [5:0]   alloc_group;
  logic [1:0]   alloc_group_size;
  logic [7:0]   alloc_pair;
  logic         alloc_lower;
  logic [8:0]   alloc_stripe;
  logic [1:0]   alloc_slot;
  logic         stream_valid;
  logic [1:0]   stream_bank;
  logic [7:0]   stream_row;
  logic         stream_half;
  logic         stream_init;
  logic         stream_close;
  logic [3:0]   stream_stamp;
  logic [255:0] stream_data;
  logic [3:0]   stripe_active;
  logic [35:0]  stripe_id;
  logic         rb_beat_valid;
  logic [7:0]   rb_beat_tag;
  logic         rb_beat_last;
  logic         rb_beat_error;
  logic         rb_accept;
  logic [1:0]   rb_accept_bank;
  logic [7:0]   rb_accept_row;
  logic         rb_accept_half;
  logic         rb_accept_init;
  logic         rebuild_valid;
  logic [1:0]   rebuild_bank;
  logic [7:0]   rebuild_row;
  logic         rebuild_half;
  logic         rebuild_init;
  logic [255:0] rebuild_data;
  logic         framing_error;

  // parity
  logic [3:0]   bank_free;
  logic [3:0]   bank_parity_ready;
  logic [3:0]   bank_rebuilt_ready;
  logic [127:0] bank_ppa;
  logic [31:0]  bank_index;
  logic         claim_request;
  logic         claim_grant;
  logic [1:0]   claim_bank;
  logic         rebuild_finish;
  logic         rebuild_abort;
  logic [1:0]   rebuild_target;
  logic [31:0]  rebuild_ppa;
  logic [7:0]   rebuild_index;
  logic         send_start;
  logic [1:0]   send_bank;
  logic         send_done;
  logic [1:0]   send_done_bank;
  logic         read_request;
  logic [1:0]   read_bank;
  logic         read_valid;
  logic [255:0] read_data;
  logic         writeback_valid;
  logic [3:0]   writeback_time;

  // descriptor table and status
  logic [8:0]   alloc_age;
  logic [8:0]   free_count;
  logic [8:0]   head_age;
  logic         head_step;
  logic [8:0]   occupancy;
  logic         push_valid;
  logic [2:0]   push_channel;
  logic [7:0]   push_index;
  logic         apply_valid;
  logic [7:0]   apply_index;
  logic         apply_failed;
  logic         status_error;
  logic         fail_valid;
  logic [7:0]   fail_index;
  logic         update_valid;
  logic [1:0]   update_kind;
  logic [31:0]  update_lpn;
  logic [31:0]  update_ppa;
  logic [15:0]  update_buffer;
  logic [8:0]   update_age;
  logic         update_taken;
  logic         update_done;
  logic         update_rejected;
  logic         abandoned_event;
  logic [3:0]   queue_count;

  // walker
  logic [7:0]   query_index;
  logic [2:0]   query_state;
  logic [5:0]   query_tag;
  logic         query_rebuilt;
  logic [8:0]   query_age;
  logic         query_in_table;
  logic         query_group_ready;
  logic         query_group_active;
  logic         query_group_failed;
  logic         query_group_allocated;
  logic         query_disturbed;
  logic         query_copy_failed;
  logic         walker_state_valid;
  logic [7:0]   walker_state_index;
  logic [2:0]   walker_state_value;
  logic         walker_set_rebuilt;
  logic         walker_set_stale;
  logic         walker_pair_left;
  logic         walker_disturb_valid;
  logic [7:0]   walker_disturb_index;
  logic         walker_fail_valid;
  logic [7:0]   walker_fail_index;
  logic         walker_fail_ready;
  logic         walker_group_valid;
  logic [1:0]   walker_group_op;
  logic [5:0]   walker_group_tag;
  logic         walker_mem_request;
  logic         walker_mem_write;
  logic [7:0]   walker_mem_index;
  logic [63:0]  walker_mem_wdata;
  logic         walker_mem_grant;
  logic         walker_mem_rvalid;
  logic [63:0]  mem_rdata_a;
  logic [63:0]  mem_rdata_b;
  logic         retire_request;
  logic [2:0]   retire_die;
  logic [9:0]   retire_block;
  logic         retire_done;
  logic         retire_ok;
  logic [9:0]   retire_spare;
  logic         retire_new;
  logic         command_valid;
  logic [1:0]   command_kind;
  logic [31:0]  command_ppa;
  logic [15:0]  command_buffer;
  logic [7:0]   command_tag;
  logic [7:0]   command_index;
  logic         command_taken;
  logic         error_no_spare;
  logic         error_read_timeout;
  logic         error_read_error;
  logic         error_unrecoverable;

  logic [5:0]   window_count;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  pfr_reset_sync u_reset_sync_core (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset)
  );

  // Each unit and each parity bank takes its own registered copy of the core reset, so that no single
  // net reaches every reset flop. The keep attributes stop synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_ring <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_registers <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_ingress <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_parity <= core_reset;
  end

  for (genvar b = 0; b < 4; b++) begin : bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_bank[b] <= core_reset;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_descriptor <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_status <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_walker <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_retire <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_window <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_egress <= core_reset;
  end

  pfr_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_reset     (reset_ring),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  pfr_registers u_registers (
    .clk                 (clk),
    .reset               (reset_registers),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_done            (reg_done),
    .reg_read_data       (reg_read_data),
    .reg_error           (reg_error),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_spare        (access_spare),
    .access_index        (access_index),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .timeout             (timeout),
    .event_abandoned     (abandoned_event),
    .event_no_spare      (error_no_spare),
    .event_read_timeout  (error_read_timeout),
    .event_read_error    (error_read_error),
    .event_unrecoverable (error_unrecoverable),
    .event_status        (status_error),
    .event_framing       (framing_error),
    .event_retired       (retire_new),
    .writeback_valid     (writeback_valid),
    .writeback_time      (writeback_time),
    .occupancy           (occupancy),
    .window_count        (window_count)
  );

  pfr_ingress u_ingress (
    .clk              (clk),
    .reset            (reset_ingress),
    .ready_reset      (core_reset),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_stripe        (wr_stripe),
    .wr_open          (wr_open),
    .wr_close         (wr_close),
    .wr_desc          (wr_desc),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_data          (rb_data),
    .rb_last          (rb_last),
    .rb_error         (rb_error),
    .rb_tag           (rb_tag),
    .time_now         (time_now),
    .bank_free        (bank_free),
    .claim_request    (claim_request),
    .claim_allowed    (claim_allowed),
    .free_count       (free_count),
    .queue_count      (queue_count),
    .alloc_age        (alloc_age),
    .alloc_valid      (alloc_valid),
    .alloc_parity     (alloc_parity),
    .alloc_lpn        (alloc_lpn),
    .alloc_ppa        (alloc_ppa),
    .alloc_buffer     (alloc_buffer),
    .alloc_member     (alloc_member),
    .alloc_width      (alloc_width),
    .alloc_group      (alloc_group),
    .alloc_group_size (alloc_group_size),
    .alloc_pair       (alloc_pair),
    .alloc_lower      (alloc_lower),
    .alloc_stripe     (alloc_stripe),
    .alloc_slot       (alloc_slot),
    .stream_valid     (stream_valid),
    .stream_bank      (stream_bank),
    .stream_row       (stream_row),
    .stream_half      (stream_half),
    .stream_init      (stream_init),
    .stream_close     (stream_close),
    .stream_stamp     (stream_stamp),
    .stream_data      (stream_data),
    .stripe_active    (stripe_active),
    .stripe_id        (stripe_id),
    .rb_beat_valid    (rb_beat_valid),
    .rb_beat_tag      (rb_beat_tag),
    .rb_beat_last     (rb_beat_last),
    .rb_beat_error    (rb_beat_error),
    .rb_accept        (rb_accept),
    .rb_accept_bank   (rb_accept_bank),
    .rb_accept_row    (rb_accept_row),
    .rb_accept_half   (rb_accept_half),
    .rb_accept_init   (rb_accept_init),
    .rebuild_valid    (rebuild_valid),
    .rebuild_bank     (rebuild_bank),
    .rebuild_row      (rebuild_row),
    .rebuild_half     (rebuild_half),
    .rebuild_init     (rebuild_init),
    .rebuild_data     (rebuild_data),
    .framing_error    (framing_error)
  );

  pfr_parity u_parity (
    .clk                (clk),
    .reset              (reset_parity),
    .bank_reset         (reset_bank),
    .scan_en            (scan_en),
    .time_now           (time_now),
    .stream_valid       (stream_valid),
    .stream_bank        (stream_bank),
    .stream_row         (stream_row),
    .stream_half        (stream_half),
    .stream_init        (stream_init),
    .stream_close       (stream_close),
    .stream_stamp       (stream_stamp),
    .stream_data        (stream_data),
    .parity_valid       (alloc_valid && alloc_parity),
    .parity_bank        (alloc_slot),
    .parity_ppa         (alloc_ppa),
    .parity_index       (alloc_age[7:0]),
    .rebuild_valid      (rebuild_valid),
    .rebuild_bank       (rebuild_bank),
    .rebuild_row        (rebuild_row),
    .rebuild_half       (rebuild_half),
    .rebuild_init       (rebuild_init),
    .rebuild_data       (rebuild_data),
    .claim_request      (claim_request),
    .claim_allowed      (claim_allowed),
    .claim_grant        (claim_grant),
    .claim_bank         (claim_bank),
    .rebuild_finish     (rebuild_finish),
    .rebuild_abort      (rebuild_abort),
    .rebuild_target     (rebuild_target),
    .rebuild_ppa        (rebuild_ppa),
    .rebuild_index      (rebuild_index),
    .bank_free          (bank_free),
    .bank_parity_ready  (bank_parity_ready),
    .bank_rebuilt_ready (bank_rebuilt_ready),
    .bank_ppa           (bank_ppa),
    .bank_index         (bank_index),
    .send_start         (send_start),
    .send_bank          (send_bank),
    .send_done          (send_done),
    .send_done_bank     (send_done_bank),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .writeback_valid    (writeback_valid),
    .writeback_time     (writeback_time)
  );

  pfr_descriptor u_descriptor (
    .clk                      (clk),
    .reset                    (reset_descriptor),
    .alloc_valid              (alloc_valid),
    .alloc_parity             (alloc_parity),
    .alloc_lpn                (alloc_lpn),
    .alloc_ppa                (alloc_ppa),
    .alloc_buffer             (alloc_buffer),
    .alloc_member             (alloc_member),
    .alloc_width              (alloc_width),
    .alloc_group              (alloc_group),
    .alloc_group_size         (alloc_group_size),
    .alloc_pair               (alloc_pair),
    .alloc_lower              (alloc_lower),
    .alloc_stripe             (alloc_stripe),
    .alloc_age                (alloc_age),
    .free_count               (free_count),
    .head_age                 (head_age),
    .head_step                (head_step),
    .occupancy                (occupancy),
    .stripe_active            (stripe_active),
    .status_valid             (apply_valid),
    .status_index             (apply_index),
    .status_failed            (apply_failed),
    .fail_valid               (fail_valid),
    .fail_index               (fail_index),
    .update_valid             (update_valid),
    .update_kind              (update_kind),
    .update_lpn               (update_lpn),
    .update_ppa               (update_ppa),
    .update_buffer            (update_buffer),
    .update_age               (update_age),
    .update_taken             (update_taken),
    .update_done              (update_done),
    .update_rejected          (update_rejected),
    .query_index              (query_index),
    .query_state              (query_state),
    .query_tag                (query_tag),
    .query_rebuilt            (query_rebuilt),
    .query_age                (query_age),
    .query_in_table           (query_in_table),
    .query_group_ready        (query_group_ready),
    .query_group_active       (query_group_active),
    .query_group_failed       (query_group_failed),
    .query_group_allocated    (query_group_allocated),
    .query_disturbed          (query_disturbed),
    .query_copy_failed        (query_copy_failed),
    .walker_state_valid       (walker_state_valid),
    .walker_state_index       (walker_state_index),
    .walker_state_value       (walker_state_value),
    .walker_set_rebuilt       (walker_set_rebuilt),
    .walker_set_stale         (walker_set_stale),
    .walker_pair_left         (walker_pair_left),
    .walker_disturb_valid     (walker_disturb_valid),
    .walker_disturb_index     (walker_disturb_index),
    .walker_fail_valid        (walker_fail_valid),
    .walker_fail_index        (walker_fail_index),
    .walker_fail_ready        (walker_fail_ready),
    .walker_group_valid       (walker_group_valid),
    .walker_group_op          (walker_group_op),
    .walker_group_tag         (walker_group_tag),
    .walker_mem_request       (walker_mem_request),
    .walker_mem_write         (walker_mem_write),
    .walker_mem_index         (walker_mem_index),
    .walker_mem_wdata         (walker_mem_wdata),
    .walker_mem_grant         (walker_mem_grant),
    .walker_mem_rvalid        (walker_mem_rvalid),
    .mem_rdata_a              (mem_rdata_a),
    .mem_rdata_b              (mem_rdata_b),
    .abandoned_event          (abandoned_event)
  );

  pfr_status u_status (
    .clk          (clk),
    .reset        (reset_status),
    .st_valid     (st_valid),
    .st_status    (st_status),
    .push_valid   (push_valid),
    .push_channel (push_channel),
    .push_index   (push_index),
    .apply_valid  (apply_valid),
    .apply_index  (apply_index),
    .apply_failed (apply_failed),
    .status_error (status_error)
  );

  pfr_walker u_walker (
    .clk                      (clk),
    .reset                    (reset_walker),
    .scan_en                  (scan_en),
    .fail_valid               (fail_valid),
    .fail_index               (fail_index),
    .query_index              (query_index),
    .query_state              (query_state),
    .query_tag                (query_tag),
    .query_rebuilt            (query_rebuilt),
    .query_age                (query_age),
    .query_in_table           (query_in_table),
    .query_group_ready        (query_group_ready),
    .query_group_active       (query_group_active),
    .query_group_failed       (query_group_failed),
    .query_group_allocated    (query_group_allocated),
    .query_disturbed          (query_disturbed),
    .query_copy_failed        (query_copy_failed),
    .head_age                 (head_age),
    .alloc_valid              (alloc_valid),
    .alloc_age                (alloc_age),
    .walker_state_valid       (walker_state_valid),
    .walker_state_index       (walker_state_index),
    .walker_state_value       (walker_state_value),
    .walker_set_rebuilt       (walker_set_rebuilt),
    .walker_set_stale         (walker_set_stale),
    .walker_pair_left         (walker_pair_left),
    .walker_disturb_valid     (walker_disturb_valid),
    .walker_disturb_index     (walker_disturb_index),
    .walker_fail_valid        (walker_fail_valid),
    .walker_fail_index        (walker_fail_index),
    .walker_fail_ready        (walker_fail_ready),
    .walker_group_valid       (walker_group_valid),
    .walker_group_op          (walker_group_op),
    .walker_group_tag         (walker_group_tag),
    .walker_mem_request       (walker_mem_request),
    .walker_mem_write         (walker_mem_write),
    .walker_mem_index         (walker_mem_index),
    .walker_mem_wdata         (walker_mem_wdata),
    .walker_mem_grant         (walker_mem_grant),
    .walker_mem_rvalid        (walker_mem_rvalid),
    .mem_rdata_a              (mem_rdata_a),
    .mem_rdata_b              (mem_rdata_b),
    .stripe_active            (stripe_active),
    .stripe_id                (stripe_id),
    .retire_request           (retire_request),
    .retire_die               (retire_die),
    .retire_block             (retire_block),
    .retire_done              (retire_done),
    .retire_ok                (retire_ok),
    .retire_spare             (retire_spare),
    .command_valid            (command_valid),
    .command_kind             (command_kind),
    .command_ppa              (command_ppa),
    .command_buffer           (command_buffer),
    .command_tag              (command_tag),
    .command_index            (command_index),
    .command_taken            (command_taken),
    .claim_request            (claim_request),
    .claim_grant              (claim_grant),
    .claim_bank               (claim_bank),
    .rebuild_finish           (rebuild_finish),
    .rebuild_abort            (rebuild_abort),
    .rebuild_target           (rebuild_target),
    .rebuild_ppa              (rebuild_ppa),
    .rebuild_index            (rebuild_index),
    .rb_beat_valid            (rb_beat_valid),
    .rb_beat_tag              (rb_beat_tag),
    .rb_beat_last             (rb_beat_last),
    .rb_beat_error            (rb_beat_error),
    .rb_accept                (rb_accept),
    .rb_accept_bank           (rb_accept_bank),
    .rb_accept_row            (rb_accept_row),
    .rb_accept_half           (rb_accept_half),
    .rb_accept_init           (rb_accept_init),
    .timeout                  (timeout),
    .error_no_spare           (error_no_spare),
    .error_read_timeout       (error_read_timeout),
    .error_read_error         (error_read_error),
    .error_unrecoverable      (error_unrecoverable)
  );

  pfr_retire u_retire (
    .clk            (clk),
    .reset          (reset_retire),
    .retire_request (retire_request),
    .retire_die     (retire_die),
    .retire_block   (retire_block),
    .retire_done    (retire_done),
    .retire_ok      (retire_ok),
    .retire_spare   (retire_spare),
    .retire_new     (retire_new),
    .access_request (access_request),
    .access_write   (access_write),
    .access_spare   (access_spare),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  pfr_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk),
    .reset           (reset_window),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_kind     (update_kind),
    .update_lpn      (update_lpn),
    .update_ppa      (update_ppa),
    .update_buffer   (update_buffer),
    .update_age      (update_age),
    .update_taken    (update_taken),
    .update_done     (update_done),
    .update_rejected (update_rejected),
    .head_age        (head_age),
    .head_step       (head_step),
    .map_valid       (map_valid),
    .map_kind        (map_kind),
    .map_data        (map_data),
    .map_ready       (map_ready),
    .window_count    (window_count)
  );

  pfr_egress u_egress (
    .clk                (clk),
    .reset              (reset_egress),
    .egr_valid          (egr_valid),
    .egr_data           (egr_data),
    .egr_channel        (egr_channel),
    .egr_kind           (egr_kind),
    .egr_last           (egr_last),
    .egr_ready          (egr_ready),
    .queue_push         (alloc_valid && !alloc_parity),
    .queue_ppa          (alloc_ppa),
    .queue_buffer       (alloc_buffer),
    .queue_index        (alloc_age[7:0]),
    .queue_count        (queue_count),
    .walker_valid       (command_valid),
    .walker_kind        (command_kind),
    .walker_ppa         (command_ppa),
    .walker_buffer      (command_buffer),
    .walker_tag         (command_tag),
    .walker_index       (command_index),
    .walker_taken       (command_taken),
    .bank_parity_ready  (bank_parity_ready),
    .bank_rebuilt_ready (bank_rebuilt_ready),
    .bank_ppa           (bank_ppa),
    .bank_index         (bank_index),
    .send_start         (send_start),
    .send_bank          (send_bank),
    .send_done          (send_done),
    .send_done_bank     (send_done_bank),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .push_valid         (push_valid),
    .push_channel       (push_channel),
    .push_index         (push_index)
  );

endmodule
