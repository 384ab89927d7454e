//------------------------------------------------------------------------------
// bpu.sv  Conness-BPU keyed branch predictor, top level
//------------------------------------------------------------------------------
module bpu #(
  parameter int HIST_LEN = 192
) (
  input  logic         clk,
  input  logic         rst_n,

  // North
  output logic         fetch_valid,
  output logic         fetch_tid,
  output logic [47:0]  fetch_va,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic         pred_tid,
  output logic [4:0]   pred_id,
  output logic [47:0]  pred_va,
  output logic [47:0]  pred_next_va,
  output logic [7:0]   pred_branches,
  output logic [7:0]   pred_taken,
  output logic         ovr_valid,
  output logic         ovr_tid,
  output logic [4:0]   ovr_id,
  output logic [7:0]   ovr_taken,
  output logic [47:0]  ovr_va,

  // East
  input  logic         redir_valid,
  input  logic         redir_tid,
  input  logic [4:0]   redir_ckpt,
  input  logic [47:0]  redir_va,
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,

  // West
  input  logic         key_clk,
  input  logic         key_rst_n,
  input  logic         key_req,
  input  logic         key_tid,
  input  logic [63:0]  key_data,
  output logic         key_ack,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  //----------------------------------------------------------------------------
  // Core reset
  //----------------------------------------------------------------------------
  logic rst_core;

  always_ff @(posedge clk) begin
    rst_core <= rst_n;
  end

  //----------------------------------------------------------------------------
  // Keys
  //----------------------------------------------------------------------------
  logic             ack_core;
  logic             req_sent;
  logic             key_tid_q;
  logic [63:0]      key_data_q;
  logic [1:0]       install_thread;
  logic [1:0][63:0] keys;
  logic [1:0]       key_valid;

  bpu_key_port u_key_port (
    .key_clk    (key_clk),
    .key_rst_n  (key_rst_n),
    .scan_en    (scan_en),
    .key_req    (key_req),
    .key_tid    (key_tid),
    .key_data   (key_data),
    .key_ack    (key_ack),
    .ack_core   (ack_core),
    .req_sent   (req_sent),
    .key_tid_q  (key_tid_q),
    .key_data_q (key_data_q)
  );

  bpu_key_unit u_key_unit (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .req_sent       (req_sent),
    .key_tid_q      (key_tid_q),
    .key_data_q     (key_data_q),
    .ack_core       (ack_core),
    .install_thread (install_thread),
    .keys           (keys),
    .key_valid      (key_valid)
  );

  //----------------------------------------------------------------------------
  // Nets between units
  //----------------------------------------------------------------------------
  // Loop
  logic             issue;
  logic [7:0]       btb_index_next;
  logic [19:0]      btb_tag_next;
  logic [5:0]       choice_index_next;
  logic [8:0]       biased_index_next;
  logic [47:5]      fall_through;
  logic             loop_valid;
  logic             loop_tid;
  logic             loop_restart;
  logic             loop_kept;
  logic             loop_live;
  logic [1:0]       kill_thread;
  logic [7:0]       loop_branches;
  logic [7:0]       loop_conditional;
  logic [7:0]       loop_indirect;
  logic [7:0]       loop_way;
  logic [7:0]       loop_taken;
  logic [47:0]      loop_next;
  logic [3:0][38:0] loop_targets;
  logic [7:0][1:0]  base_counter;
  logic [7:0]       chosen;
  logic [7:0]       base_direction;

  // Restart requests and queue
  logic [1:0]       request_valid;
  logic [1:0]       request_cancel;
  logic [1:0][4:0]  request_id;
  logic [1:0]       request_path;
  logic [1:0]       request_live;
  logic [4:0]       alloc_id;
  logic [1:0][5:0]  live_count;

  // History
  logic [1:0]       rebuild_load;
  logic [1:0][7:0]  recent_history;
  logic [63:0]      loop_window;
  logic [6:0]       loop_fold7;
  logic [8:0]       loop_fold9;

  // Override
  logic [7:0][1:0]  provider;
  logic [7:0][2:0]  provider_counter;
  logic [7:0]       provider_hit;
  logic [7:0]       provider_taken;
  logic             indirect_hit;
  logic [2:0]       indirect_slot;
  logic [45:0]      indirect_target;
  logic             steer;
  logic             fire;
  logic             fire_tid;
  logic [4:0]       fire_id;
  logic [47:0]      fire_next;
  logic [7:0]       fire_taken;
  logic             stays;
  logic             meta_write;
  logic [5:0]       meta_write_address;
  logic [63:0]      meta_write_data;

  // Update
  logic             sweep_done;
  logic             sweep_write;
  logic [7:0]       sweep_index;
  logic             sweep_biased;
  logic             reserve;
  logic             packet_check;
  logic             packet_tid;
  logic [4:0]       packet_id;
  logic             packet_live;
  logic             train_read;
  logic             train_fold;
  logic [7:0]       train_recent;
  logic [2:0][6:0]  train_fold7;
  logic [2:0][8:0]  train_fold9;
  logic             meta_read;
  logic [5:0]       meta_read_address;
  logic [63:0]      meta_read_data;
  logic [3:1]       table_enable_next;
  logic             indirect_enable;
  logic             btb_read;
  logic             btb_write;
  logic             btb_bank;
  logic [7:0]       btb_index_update;
  logic [19:0]      btb_tag_update;
  logic [1:0]       btb_slot;
  logic [63:0]      btb_entry;
  logic             biased_read;
  logic             biased_write;
  logic [8:0]       biased_index_update;
  logic [7:0]       biased_mask;
  logic [7:0]       biased_chosen;
  logic [7:0]       outcome;
  logic             choice_update;
  logic [5:0]       choice_index_update;
  logic [3:1]       tagged_read;
  logic [3:1]       tagged_write;
  logic [3:1][7:0]  tagged_index_update;
  logic [3:1][8:0]  tagged_tag_update;
  logic [3:1][7:0]  tagged_provider;
  logic [7:0]       tagged_outcome;
  logic [7:0]       tagged_useful;
  logic [3:1]       allocate;
  logic [2:0]       allocate_slot;
  logic             allocate_outcome;
  logic             indirect_write;
  logic [7:0]       indirect_index_update;
  logic [63:0]      indirect_entry;
  logic             useful_reset;

  //----------------------------------------------------------------------------
  // Next-fetch loop
  //----------------------------------------------------------------------------
  bpu_fetch_loop u_fetch_loop (
    .clk               (clk),
    .rst_core          (rst_core),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .reserve           (reserve),
    .install_thread    (install_thread),
    .key_valid         (key_valid),
    .keys              (keys),
    .redir_valid       (redir_valid),
    .redir_tid         (redir_tid),
    .redir_ckpt        (redir_ckpt),
    .redir_va          (redir_va),
    .fetch_valid       (fetch_valid),
    .fetch_tid         (fetch_tid),
    .fetch_va          (fetch_va),
    .fall_through      (fall_through),
    .pred_valid        (pred_valid),
    .pred_ready        (pred_ready),
    .pred_tid          (pred_tid),
    .pred_id           (pred_id),
    .pred_va           (pred_va),
    .pred_next_va      (pred_next_va),
    .pred_branches     (pred_branches),
    .pred_taken        (pred_taken),
    .steer             (steer),
    .fire              (fire),
    .fire_tid          (fire_tid),
    .fire_id           (fire_id),
    .fire_next         (fire_next),
    .fire_taken        (fire_taken),
    .stays             (stays),
    .live_count        (live_count),
    .alloc_id          (alloc_id),
    .recent_history    (recent_history),
    .rebuild_load      (rebuild_load),
    .loop_next         (loop_next),
    .loop_taken        (loop_taken),
    .loop_branches     (loop_branches),
    .issue             (issue),
    .btb_index_next    (btb_index_next),
    .btb_tag_next      (btb_tag_next),
    .choice_index_next (choice_index_next),
    .biased_index_next (biased_index_next),
    .loop_valid        (loop_valid),
    .loop_tid          (loop_tid),
    .loop_restart      (loop_restart),
    .loop_kept         (loop_kept),
    .loop_live         (loop_live),
    .kill_thread       (kill_thread),
    .request_valid     (request_valid),
    .request_cancel    (request_cancel),
    .request_id        (request_id),
    .request_path      (request_path)
  );

  bpu_btb u_btb (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .issue          (issue),
    .index_next     (btb_index_next),
    .tag_next       (btb_tag_next),
    .loop_va_high   (fetch_va[47:41]),
    .start_slot     (fetch_va[4:2]),
    .fall_through   (fall_through),
    .target_key     (loop_tid ? keys[1][63:25] : keys[0][63:25]),
    .base_direction (base_direction),
    .branches       (loop_branches),
    .conditional    (loop_conditional),
    .indirect       (loop_indirect),
    .way_select     (loop_way),
    .taken          (loop_taken),
    .next_va        (loop_next),
    .targets        (loop_targets),
    .sweep_write    (sweep_write),
    .sweep_index    (sweep_index),
    .update_read    (btb_read),
    .update_write   (btb_write),
    .update_bank    (btb_bank),
    .update_index   (btb_index_update),
    .update_tag     (btb_tag_update),
    .update_slot    (btb_slot),
    .update_entry   (btb_entry)
  );

  bpu_base u_base (
    .clk                   (clk),
    .rst_core              (rst_core),
    .scan_en               (scan_en),
    .issue                 (issue),
    .choice_index_next     (choice_index_next),
    .biased_index_next     (biased_index_next),
    .base_counter          (base_counter),
    .chosen                (chosen),
    .base_direction        (base_direction),
    .choice_update         (choice_update),
    .choice_update_index   (choice_index_update),
    .choice_update_mask    (biased_mask),
    .choice_update_outcome (outcome),
    .choice_reset          (|install_thread),
    .sweep_write           (sweep_biased),
    .sweep_index           (sweep_index[5:0]),
    .update_read           (biased_read),
    .update_write          (biased_write),
    .update_index          (biased_index_update),
    .update_mask           (biased_mask),
    .update_chosen         (biased_chosen),
    .update_outcome        (outcome)
  );

  //----------------------------------------------------------------------------
  // Override path
  //----------------------------------------------------------------------------
  bpu_tagged u_tagged (
    .clk                  (clk),
    .rst_core             (rst_core),
    .scan_en              (scan_en),
    .keys                 (keys),
    .loop_valid           (loop_valid),
    .loop_tid             (loop_tid),
    .loop_restart         (loop_restart),
    .loop_va              (fetch_va),
    .loop_window          (loop_window),
    .loop_fold7           (loop_fold7),
    .loop_fold9           (loop_fold9),
    .table_enable_next    (table_enable_next),
    .provider             (provider),
    .provider_counter     (provider_counter),
    .provider_hit         (provider_hit),
    .provider_taken       (provider_taken),
    .indirect_hit         (indirect_hit),
    .indirect_slot        (indirect_slot),
    .indirect_target      (indirect_target),
    .sweep_write          (sweep_write),
    .sweep_index          (sweep_index),
    .update_read          (tagged_read),
    .update_write         (tagged_write),
    .update_index         (tagged_index_update),
    .update_tag           (tagged_tag_update),
    .update_provider      (tagged_provider),
    .update_outcome       (tagged_outcome),
    .update_useful        (tagged_useful),
    .allocate             (allocate),
    .allocate_slot        (allocate_slot),
    .allocate_outcome     (allocate_outcome),
    .indirect_write       (indirect_write),
    .indirect_index_write (indirect_index_update),
    .indirect_entry       (indirect_entry),
    .useful_reset         (useful_reset)
  );

  bpu_override u_override (
    .clk              (clk),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .loop_valid       (loop_valid),
    .loop_live        (loop_live),
    .loop_tid         (loop_tid),
    .alloc_id         (alloc_id),
    .loop_va          (fetch_va[47:5]),
    .loop_next        (loop_next[47:2]),
    .loop_taken       (loop_taken),
    .loop_branches    (loop_branches),
    .loop_conditional (loop_conditional),
    .loop_indirect    (loop_indirect),
    .loop_way         (loop_way),
    .loop_targets     (loop_targets),
    .base_counter     (base_counter),
    .chosen           (chosen),
    .kill_thread      (kill_thread),
    .provider         (provider),
    .provider_counter (provider_counter),
    .provider_hit     (provider_hit),
    .provider_taken   (provider_taken),
    .indirect_hit     (indirect_hit),
    .indirect_slot    (indirect_slot),
    .indirect_target  (indirect_target),
    .indirect_enable  (indirect_enable),
    .stays            (stays),
    .steer            (steer),
    .fire             (fire),
    .fire_tid         (fire_tid),
    .fire_id          (fire_id),
    .fire_next        (fire_next),
    .fire_taken       (fire_taken),
    .ovr_valid        (ovr_valid),
    .ovr_tid          (ovr_tid),
    .ovr_id           (ovr_id),
    .ovr_taken        (ovr_taken),
    .ovr_va           (ovr_va),
    .meta_write       (meta_write),
    .meta_address     (meta_write_address),
    .meta_data        (meta_write_data)
  );

  //----------------------------------------------------------------------------
  // Queue and history
  //----------------------------------------------------------------------------
  bpu_meta_queue u_meta_queue (
    .clk                (clk),
    .rst_core           (rst_core),
    .scan_en            (scan_en),
    .install_thread     (install_thread),
    .request_valid      (request_valid),
    .request_cancel     (request_cancel),
    .request_id         (request_id),
    .request_live       (request_live),
    .packet_check       (packet_check),
    .packet_tid         (packet_tid),
    .packet_id          (packet_id),
    .packet_live        (packet_live),
    .loop_kept          (loop_kept),
    .loop_tid           (loop_tid),
    .redir_valid        (redir_valid),
    .redir_tid          (redir_tid),
    .alloc_id           (alloc_id),
    .live_count         (live_count),
    .meta_write         (meta_write),
    .meta_write_address (meta_write_address),
    .meta_write_data    (meta_write_data),
    .meta_read          (meta_read),
    .meta_read_address  (meta_read_address),
    .meta_read_data     (meta_read_data)
  );

  bpu_history #(.HIST_LEN(HIST_LEN)) u_history (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .install_thread (install_thread),
    .loop_valid     (loop_valid),
    .loop_tid       (loop_tid),
    .loop_restart   (loop_restart),
    .loop_va        (fetch_va),
    .alloc_id       (alloc_id),
    .request_valid  (request_valid),
    .request_cancel (request_cancel),
    .request_id     (request_id),
    .request_path   (request_path),
    .request_live   (request_live),
    .rebuild_load   (rebuild_load),
    .recent_history (recent_history),
    .loop_window    (loop_window),
    .loop_fold7     (loop_fold7),
    .loop_fold9     (loop_fold9),
    .train_read     (train_read),
    .train_tid      (packet_tid),
    .train_id       (packet_id),
    .train_fold     (train_fold),
    .train_recent   (train_recent),
    .train_fold7    (train_fold7),
    .train_fold9    (train_fold9)
  );

  //----------------------------------------------------------------------------
  // Update pipeline
  //----------------------------------------------------------------------------
  bpu_update u_update (
    .clk                   (clk),
    .rst_core              (rst_core),
    .scan_en               (scan_en),
    .upd_valid             (upd_valid),
    .upd_ready             (upd_ready),
    .upd_data              (upd_data),
    .install_thread        (install_thread),
    .keys                  (keys),
    .sweep_done            (sweep_done),
    .sweep_write           (sweep_write),
    .sweep_index           (sweep_index),
    .sweep_biased          (sweep_biased),
    .packet_check          (packet_check),
    .packet_tid            (packet_tid),
    .packet_id             (packet_id),
    .packet_live           (packet_live),
    .train_read            (train_read),
    .train_fold            (train_fold),
    .train_recent          (train_recent),
    .train_fold7           (train_fold7),
    .train_fold9           (train_fold9),
    .meta_read             (meta_read),
    .meta_read_address     (meta_read_address),
    .meta_read_data        (meta_read_data),
    .table_enable_next     (table_enable_next),
    .indirect_enable       (indirect_enable),
    .reserve               (reserve),
    .btb_read              (btb_read),
    .btb_write             (btb_write),
    .btb_bank              (btb_bank),
    .btb_index_update      (btb_index_update),
    .btb_tag_update        (btb_tag_update),
    .btb_slot              (btb_slot),
    .btb_entry             (btb_entry),
    .biased_read           (biased_read),
    .biased_write          (biased_write),
    .biased_index_update   (biased_index_update),
    .biased_mask           (biased_mask),
    .biased_chosen         (biased_chosen),
    .outcome               (outcome),
    .choice_update         (choice_update),
    .choice_index_update   (choice_index_update),
    .tagged_read           (tagged_read),
    .tagged_write          (tagged_write),
    .tagged_index_update   (tagged_index_update),
    .tagged_tag_update     (tagged_tag_update),
    .tagged_provider       (tagged_provider),
    .tagged_outcome        (tagged_outcome),
    .tagged_useful         (tagged_useful),
    .allocate              (allocate),
    .allocate_slot         (allocate_slot),
    .allocate_outcome      (allocate_outcome),
    .indirect_write        (indirect_write),
    .indirect_index_update (indirect_index_update),
    .indirect_entry        (indirect_entry),
    .useful_reset          (useful_reset)
  );

endmodule
