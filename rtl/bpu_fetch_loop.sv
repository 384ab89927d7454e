//------------------------------------------------------------------------------
// bpu_fetch_loop.sv  Thread select, next address, fetch register, skid buffer
//------------------------------------------------------------------------------
module bpu_fetch_loop
  import bpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_core,
  input  logic             scan_en,
  input  logic             sweep_done,
  input  logic             reserve,

  // Keys
  input  logic [1:0]       install_thread,
  input  logic [1:0]       key_valid,
  input  logic [1:0][63:0] keys,

  // Redirect
  input  logic             redir_valid,
  input  logic             redir_tid,
  input  logic [4:0]       redir_ckpt,
  input  logic [47:0]      redir_va,

  // Fetch and prediction ports
  output logic             fetch_valid,
  output logic             fetch_tid,
  output logic [47:0]      fetch_va,
  output logic [47:5]      fall_through,
  output logic             pred_valid,
  input  logic             pred_ready,
  output logic             pred_tid,
  output logic [4:0]       pred_id,
  output logic [47:0]      pred_va,
  output logic [47:0]      pred_next_va,
  output logic [7:0]       pred_branches,
  output logic [7:0]       pred_taken,

  // Override
  input  logic             steer,
  input  logic             fire,
  input  logic             fire_tid,
  input  logic [4:0]       fire_id,
  input  logic [47:0]      fire_next,
  input  logic [7:0]       fire_taken,
  output logic             stays,

  // Queue and history
  input  logic [1:0][5:0]  live_count,
  input  logic [4:0]       alloc_id,
  input  logic [1:0][7:0]  recent_history,
  input  logic [1:0]       rebuild_load,

  // Loop stage result
  input  logic [47:0]      loop_next,
  input  logic [7:0]       loop_taken,
  input  logic [7:0]       loop_branches,

  // Keyed indices of the next block
  output logic             issue,
  output logic [7:0]       btb_index_next,
  output logic [19:0]      btb_tag_next,
  output logic [5:0]       choice_index_next,
  output logic [8:0]       biased_index_next,

  // Loop stage
  output logic             loop_valid,
  output logic             loop_tid,
  output logic             loop_restart,
  output logic             loop_kept,
  output logic             loop_live,
  output logic [1:0]       kill_thread,

  // Restart requests, registered
  output logic [1:0]       request_valid,
  output logic [1:0]       request_cancel,
  output logic [1:0][4:0]  request_id,
  output logic [1:0]       request_path
);

  typedef struct packed {
    logic        tid;
    logic [4:0]  id;
    logic [47:0] va;
    logic [47:0] next;
    logic [7:0]  branches;
    logic [7:0]  taken;
  } skid_entry_t;

  //----------------------------------------------------------------------------
  // Events of this cycle
  //----------------------------------------------------------------------------
  logic [1:0] redirect_thread;
  logic [1:0] steer_thread;
  logic [1:0] loop_thread;
  logic [1:0] restart_now;
  logic [1:0] new_request;
  logic [1:0] fetch_ok;
  logic [1:0] restart;
  logic [1:0] repairing;

  for (genvar t = 0; t < 2; t++) begin : g_event
    assign redirect_thread[t] = rst_core & redir_valid & (redir_tid == 1'(t));
    assign steer_thread[t]    = steer & (fire_tid == 1'(t));
    assign loop_thread[t]     = loop_valid & (loop_tid == 1'(t));
    assign kill_thread[t]     = redirect_thread[t] | install_thread[t];
    assign restart_now[t]     = restart[t] | redirect_thread[t] | steer_thread[t];
    assign new_request[t]     = (redirect_thread[t] | steer_thread[t]) & ~install_thread[t];
  end

  // An override of a thread that is killed in the same cycle does not fire,
  // but kills the block anyway, so the steer stands in for it
  assign loop_kept = loop_valid & ~steer_thread[loop_tid] & ~install_thread[loop_tid];
  assign loop_live = loop_kept & ~redirect_thread[loop_tid];

  //----------------------------------------------------------------------------
  // Thread select
  //----------------------------------------------------------------------------
  logic [2:0] skid_valid;
  logic       skid_room;
  logic [1:0] ready;
  logic       select;
  logic       last_tid;

  // Room for the block in the loop and the one selected now
  assign skid_room = ~skid_valid[2] & ~(skid_valid[1] & loop_valid);

  for (genvar t = 0; t < 2; t++) begin : g_ready
    assign ready[t] = rst_core & sweep_done & ~reserve & skid_room & fetch_ok[t] & key_valid[t]
                    & ~install_thread[t] & (~repairing[t] | restart[t])
                    & ({1'b0, live_count[t]} + {6'b0, loop_thread[t]} < 7'd32);
  end

  assign select = (ready[0] & ready[1]) ? ~last_tid : ready[1];
  assign issue  = |ready;

  always_ff @(posedge clk) begin
    if (!rst_core) begin
      last_tid   <= 1'b1;
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= issue;
      if (issue) begin
        last_tid <= select;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Next address
  //----------------------------------------------------------------------------
  logic [1:0][47:0] next_address;
  logic [1:0][47:0] stored;
  logic [1:0][47:0] held_address;
  logic             loop_select;
  logic             steer_select;
  logic [47:0]      stored_select;
  logic [47:0]      held_select;
  logic [47:0]      address;
  logic [63:0]      key_select;
  logic [7:0]       recent_select;
  logic [7:0]       history_select;

  // Redirect, override, loop, stored. The override, loop and stored
  // addresses are merged in one AND-OR level by one-hot picks, and the
  // redirect follows in one mux.
  for (genvar t = 0; t < 2; t++) begin : g_next
    logic [47:0] stored_q;
    logic        stored_clk;
    logic        pick_loop;
    logic        pick_stored;

    assign pick_loop        = loop_thread[t] & ~steer_thread[t];
    assign pick_stored      = ~loop_thread[t] & ~steer_thread[t];
    assign held_address[t]  = {48{pick_loop}} & loop_next | {48{steer_thread[t]}} & fire_next
                            | {48{pick_stored}} & stored_q;
    assign next_address[t]  = redirect_thread[t] ? redir_va : held_address[t];

    bpu_clock_gate u_stored_gate (
      .clk       (clk),
      .enable    (redirect_thread[t] | (steer_thread[t] | loop_thread[t]) & ~install_thread[t]),
      .scan_en   (scan_en),
      .gated_clk (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      stored_q <= next_address[t];
    end

    assign stored[t] = stored_q;
  end

  // The same for the selected thread. The redirect enters last, through one
  // mux ahead of the key.
  assign loop_select   = loop_valid & (loop_tid == select);
  assign steer_select  = steer & (fire_tid == select);
  assign stored_select = select ? stored[1] : stored[0];
  assign held_select   = {48{loop_select & ~steer_select}} & loop_next | {48{steer_select}} & fire_next
                       | {48{~loop_select & ~steer_select}} & stored_select;
  assign address       = redirect_thread[select] ? redir_va : held_select;
  assign key_select    = select ? keys[1] : keys[0];
  assign recent_select = select ? recent_history[1] : recent_history[0];

  // History before the next block, with the path bit of the block in the
  // loop. A redirected block is a restart block with h = 0, so the biased
  // index takes the redirect in its last mux, past the history term.
  always_comb begin
    if (restart[select] || steer_select) begin
      history_select = '0;
    end else if (loop_select && !loop_restart) begin
      history_select = {recent_select[6:0], path_bit(fetch_va)};
    end else begin
      history_select = recent_select;
    end
  end

  assign btb_index_next    = btb_index(address, key_select);
  assign btb_tag_next      = btb_tag(address, key_select);
  assign choice_index_next = choice_index(address, key_select);
  assign biased_index_next = redirect_thread[select] ? biased_index(redir_va, 8'd0, key_select)
                                                     : biased_index(held_select, history_select, key_select);

  //----------------------------------------------------------------------------
  // Fetch register
  //----------------------------------------------------------------------------
  logic fetch_clk;

  bpu_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_va     <= address;
    loop_tid     <= select;
    loop_restart <= restart_now[select];
  end

  assign fetch_valid = rst_core & loop_valid;
  assign fetch_tid   = loop_tid;

  // The block's fall-through comes from the register alone, so the loop's
  // last mux selects it without the carry chain
  assign fall_through = fetch_va[47:5] + 43'd1;

  //----------------------------------------------------------------------------
  // Thread state and restart requests
  //----------------------------------------------------------------------------
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic       fetch_ok_q;
    logic       restart_q;
    logic       repairing_q;
    logic       request_q;
    logic       override_q;
    logic [4:0] request_id_q;
    logic       issue_thread;

    assign issue_thread = issue & (select == 1'(t));

    always_ff @(posedge clk) begin
      if (!rst_core || install_thread[t]) begin
        fetch_ok_q  <= 1'b0;
        restart_q   <= 1'b0;
        repairing_q <= 1'b0;
      end else begin
        fetch_ok_q <= fetch_ok_q | new_request[t];
        if (issue_thread) begin
          restart_q <= 1'b0;
        end else if (new_request[t]) begin
          restart_q <= 1'b1;
        end
        if (new_request[t]) begin
          repairing_q <= 1'b1;
        end else if (rebuild_load[t]) begin
          repairing_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core) begin
        request_q  <= 1'b0;
        override_q <= 1'b0;
      end else begin
        request_q  <= new_request[t];
        override_q <= new_request[t] & ~redirect_thread[t];
      end
    end

    // Loads on every steer, because a steer that does not fire leaves no
    // request behind
    always_ff @(posedge clk) begin
      if (redirect_thread[t] || steer_thread[t]) begin
        request_id_q <= redirect_thread[t] ? redir_ckpt : fire_id;
      end
    end

    assign fetch_ok[t]      = fetch_ok_q;
    assign restart[t]       = restart_q;
    assign repairing[t]     = repairing_q;
    // A redirect of the thread in the cycle after an override, the cycle of
    // its ovr_ transfer, cancels the override's request as one in the
    // override's own cycle does: the fetch target queue drops that transfer,
    // so the queue and the history stay as they were before the override.
    // The redirect arrives late, so the cancel only selects between results
    // computed with and without the request, and redir_valid passes one gate
    // to reach it.
    logic cancel_armed;

    assign cancel_armed = rst_core & override_q;

    bpu_late_and u_cancel (
      .late   (redir_valid),
      .match  (redir_tid == 1'(t)),
      .armed  (cancel_armed),
      .result (request_cancel[t])
    );

    assign request_valid[t]  = request_q;
    assign request_id[t]    = request_id_q;

    // The thread's stored address is the request's address in the cycle
    // after the request, so the path bit is taken from it there
    assign request_path[t] = path_bit(stored[t]);
  end

  //----------------------------------------------------------------------------
  // Skid buffer
  //----------------------------------------------------------------------------
  // Kept blocks are compacted in two steps. The first applies the pop and
  // installs, and marks the blocks that an override of this cycle would kill
  // or rewrite. The second applies the override and the redirect, which are
  // the late events, through one mux level. An override whose thread is
  // redirected or rekeyed in the same cycle loses all its blocks either way,
  // so the second step takes the steer in place of the fire.
  skid_entry_t [2:0] skid;
  skid_entry_t [2:0] kept;
  skid_entry_t [2:0] rewritten;
  skid_entry_t [2:0] skid_next;
  skid_entry_t       incoming;
  logic              pop;
  logic              append;
  logic [2:0]        match;
  logic [2:0]        younger;
  logic [2:0]        keep;
  logic [2:0][1:0]   rank;
  logic [1:0]        keep_count;
  logic [2:0]        kept_valid;
  logic [2:0]        kept_match;
  logic [2:0]        kept_younger;
  logic [2:0]        hold;
  logic [2:0]        survive;
  logic [2:0]        next_valid;
  logic              redirect_any;

  assign pop = pred_valid & pred_ready;

  // Overridden block, and the blocks of its thread that are younger
  for (genvar k = 0; k < 3; k++) begin : g_match
    assign match[k]   = skid_valid[k] & (skid[k].tid == fire_tid) & (skid[k].id == fire_id);
    assign younger[k] = (skid[k].tid == fire_tid) & ~|match[2:k];
    assign keep[k]    = skid_valid[k] & ~install_thread[skid[k].tid] & ~((k == 0) & pop);
  end

  assign stays = fire & |match & ~(match[0] & pop);

  assign incoming.tid      = loop_tid;
  assign incoming.id       = alloc_id;
  assign incoming.va       = fetch_va;
  assign incoming.next     = loop_next;
  assign incoming.branches = loop_branches;
  assign incoming.taken    = loop_taken;

  assign append = loop_valid & ~install_thread[loop_tid];

  // First step: compact the kept blocks and append the block leaving the loop
  assign rank[0]    = 2'd0;
  assign rank[1]    = {1'b0, keep[0]};
  assign rank[2]    = {1'b0, keep[0]} + {1'b0, keep[1]};
  assign keep_count = rank[2] + {1'b0, keep[2]};

  for (genvar i = 0; i < 3; i++) begin : g_compact
    logic [2:0] from_skid;
    logic       from_loop;

    for (genvar k = 0; k < 3; k++) begin : g_source
      assign from_skid[k] = keep[k] & (rank[k] == 2'(i));
    end

    assign from_loop = append & (keep_count == 2'(i));

    always_comb begin
      kept[i] = from_loop ? incoming : '0;
      for (int k = 0; k < 3; k++) begin
        if (from_skid[k]) begin
          kept[i] = kept[i] | skid[k];
        end
      end
    end

    assign kept_valid[i]   = |from_skid | from_loop;
    assign kept_match[i]   = |(from_skid & match);
    assign kept_younger[i] = |(from_skid & younger) | from_loop & (loop_tid == fire_tid);
    assign hold[i]         = from_skid[i];
  end

  // Second step: rewrite the overridden block, drop the blocks it kills and
  // the blocks of the redirected thread
  for (genvar i = 0; i < 3; i++) begin : g_survive
    always_comb begin
      rewritten[i] = kept[i];
      if (steer && kept_match[i]) begin
        rewritten[i].next  = fire_next;
        rewritten[i].taken = fire_taken;
      end
    end

    assign survive[i] = kept_valid[i] & ~(steer & kept_younger[i]) & ~redirect_thread[kept[i].tid];
  end

  assign skid_next[0] = survive[0] ? rewritten[0] : survive[1] ? rewritten[1] : rewritten[2];
  assign skid_next[1] = (survive[0] & survive[1]) ? rewritten[1] : rewritten[2];
  assign skid_next[2] = rewritten[2];

  assign next_valid[0] = |survive;
  assign next_valid[1] = survive[0] & survive[1] | survive[0] & survive[2] | survive[1] & survive[2];
  assign next_valid[2] = &survive;

  assign redirect_any = |redirect_thread;

  always_ff @(posedge clk) begin
    if (!rst_core) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= next_valid;
    end
  end

  // An override or a redirect may move or rewrite any block, so every entry
  // loads in their cycle
  for (genvar i = 0; i < 3; i++) begin : g_skid
    skid_entry_t entry_q;
    logic        entry_clk;

    bpu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (kept_valid[i] & ~hold[i] | steer | redirect_any),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= skid_next[i];
    end

    assign skid[i] = entry_q;
  end

  assign pred_valid    = rst_core & skid_valid[0];
  assign pred_tid      = skid[0].tid;
  assign pred_id       = skid[0].id;
  assign pred_va       = skid[0].va;
  assign pred_next_va  = skid[0].next;
  assign pred_branches = skid[0].branches;
  assign pred_taken    = skid[0].taken;

  //----------------------------------------------------------------------------
  // Invariants
  //----------------------------------------------------------------------------
  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_core)
    int'(keep_count) + int'(append) <= 3);

  skid_in_order: assert property (@(posedge clk) disable iff (!rst_core)
    (skid_valid == 3'b000) || (skid_valid == 3'b001) || (skid_valid == 3'b011)
    || (skid_valid == 3'b111));

endmodule
