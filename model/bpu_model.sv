//------------------------------------------------------------------------------
// bpu_model.sv  Cycle-accurate reference model of the predictor
//------------------------------------------------------------------------------
module bpu_model #(
  parameter int HIST_LEN = 192
) (
  input  logic         clk,
  input  logic         rst_n,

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

  input  logic         redir_valid,
  input  logic         redir_tid,
  input  logic [4:0]   redir_ckpt,
  input  logic [47:0]  redir_va,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,

  input  logic         key_clk,
  input  logic         key_rst_n,
  input  logic         key_req,
  input  logic         key_tid,
  input  logic [63:0]  key_data,
  output logic         key_ack,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic [31:0]  row_rewrites,
  output logic         ovr_hint,
  output logic         ovr_hint_tid
);

  localparam int S    = HIST_LEN + 32;
  localparam int NONE = 8;
  localparam int L1   = 16;
  localparam int L2   = 64;
  localparam int L3   = HIST_LEN;

  //----------------------------------------------------------------------------
  // Types
  //----------------------------------------------------------------------------
  typedef struct packed {
    logic             valid;
    logic             killed;
    logic             tid;
    logic [4:0]       id;
    logic             restart;
    logic [47:0]      va;
    // Loop stage
    logic [7:0]       branches;
    logic [7:0]       cond;
    logic [7:0]       indirect;
    logic [7:0][47:0] target;
    logic [7:0]       base_dir;
    logic [7:0][1:0]  base_ctr;
    logic [7:0]       chosen;
    logic [3:0]       end_slot;
    logic [47:0]      next_va;
    logic [3:1][7:0]  tag_index;
    logic [3:1][8:0]  tag_tag;
    logic [7:0]       ind_index;
    logic [13:0]      ind_tag;
    // Override stage
    logic             differs;
    logic [3:0]       final_end;
    logic [47:0]      final_va;
    logic [63:0]      meta;
  } block_t;

  typedef struct packed {
    logic        tid;
    logic [4:0]  id;
    logic [47:0] va;
    logic [47:0] next_va;
    logic [7:0]  branches;
    logic [7:0]  taken;
  } skid_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic         tid;
    logic [4:0]   id;
    logic [127:0] data;
    logic         restart;
    logic [S-1:0] hist;
    logic [63:0]  meta;
  } packet_t;

  // A scheduled packet: everything the reread and rewrite need
  typedef struct packed {
    logic             valid;
    logic             config_pkt;
    logic             useful_reset;
    logic [63:0]      key;
    logic [7:0]       cond;
    logic [7:0]       outcome;
    logic [7:0]       chosen;
    logic [5:0]       choice_index;
    logic             btb_write;
    logic             btb_bank;
    logic [7:0]       btb_index;
    logic [63:0]      btb_entry;
    logic             biased_write;
    logic [8:0]       biased_index;
    logic [3:1]       tag_write;
    logic [3:1][7:0]  tag_index;
    logic [3:1][8:0]  tag_tag;
    logic [3:1][7:0]  provider_mask;
    logic [3:1][7:0]  useful_mask;
    logic             alloc;
    logic [1:0]       alloc_table;
    logic [2:0]       alloc_slot;
    logic             ind_write;
    logic [7:0]       ind_index;
    logic [63:0]      ind_entry;
  } sched_t;

  //----------------------------------------------------------------------------
  // Key port, key_clk domain
  //----------------------------------------------------------------------------
  logic        rst_key;
  logic [63:0] key_data_q;
  logic        key_tid_q;
  logic        req_sent;
  logic [1:0]  ack_sync;
  logic        ack_core;

  always_ff @(posedge key_clk) begin : key_port
    logic accept;
    logic sent_next;

    accept    = rst_key && key_req && !req_sent && !ack_sync[1];
    sent_next = accept || (req_sent && key_req);

    rst_key <= key_rst_n;
    if (!rst_key) begin
      req_sent <= 1'b0;
      ack_sync <= 2'b11;
      key_ack  <= 1'b0;
    end else begin
      ack_sync <= {ack_sync[0], ack_core};
      req_sent <= sent_next;
      key_ack  <= sent_next && ack_sync[1];
      if (accept) begin
        key_data_q <= key_data;
        key_tid_q  <= key_tid;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Core state
  //----------------------------------------------------------------------------
  logic         rst_core;
  logic [8:0]   init_count;
  logic [1:0]   req_sync;

  logic [63:0]  key [2];
  logic [1:0]   key_valid;
  logic         install_pending;
  logic         install_tid;
  logic [63:0]  install_key;

  logic [1:0]   fetch_ok;
  logic [1:0]   restart;
  logic [1:0]   repairing;
  logic [47:0]  next_va [2];
  logic [5:0]   head [2];
  logic [5:0]   tail [2];
  logic         last_tid;

  logic [S-1:0] hist [2];
  logic [1:0]   rebuild_pending;
  logic [1:0]   rebuild_started;

  logic [1:0]   request_valid;
  logic [1:0]   request_fired;
  logic [4:0]   request_id [2];
  logic [47:0]  request_va [2];

  block_t       loop_q;
  block_t       o1_q;
  block_t       o2_q;

  skid_t        skid [3];
  logic [1:0]   skid_count;

  logic         fetch_valid_q;
  logic         ovr_valid_q;
  skid_t        ovr_q;

  logic         taken_q;
  packet_t      u1_q;
  packet_t      u2_q;
  packet_t      u3_q;
  sched_t       s3_q;
  sched_t       s4_q;
  sched_t       s5_q;
  logic [1:0]   reserve_count;

  logic [3:1]       enable_tagged;
  logic             enable_indirect;
  logic [3:1][1:0]  threshold;
  logic [3:1][1:0]  alloc_count;
  logic [1:0]       victim;

  // Queue entries, row {t, id}
  logic [S-1:0] entry_hist [64];
  logic         entry_restart [64];
  logic [63:0]  meta [64];

  // Tables
  logic [63:0]  btb [4][256];
  logic [255:0] biased [64];
  logic [15:0]  choice [64];
  logic [63:0]  tagged_table [1:3][256];
  logic         useful_flag [1:3][256];
  logic [63:0]  indirect [256];

  //----------------------------------------------------------------------------
  // Outputs
  //----------------------------------------------------------------------------
  assign fetch_valid   = rst_core & fetch_valid_q;
  assign pred_valid    = rst_core & (skid_count != 2'd0);
  assign pred_tid      = skid[0].tid;
  assign pred_id       = skid[0].id;
  assign pred_va       = skid[0].va;
  assign pred_next_va  = skid[0].next_va;
  assign pred_branches = skid[0].branches;
  assign pred_taken    = skid[0].taken;
  assign ovr_valid     = rst_core & ovr_valid_q;
  assign ovr_tid       = ovr_q.tid;
  assign ovr_id        = ovr_q.id;
  assign ovr_taken     = ovr_q.taken;
  assign ovr_va        = ovr_q.next_va;
  assign upd_ready     = rst_core & (init_count == 9'd256) & !taken_q;
  assign scan_out      = 8'd0;
  assign ovr_hint      = o2_q.valid & !o2_q.killed & o2_q.differs;
  assign ovr_hint_tid  = o2_q.tid;

  //----------------------------------------------------------------------------
  // Hashes
  //----------------------------------------------------------------------------
  function automatic logic [8:0] fold(input logic [S-1:0] h, input int len, input int width);
    logic [8:0] f;
    f = '0;
    for (int j = 0; j < len; j++)
      f[j % width] = f[j % width] ^ h[j];
    return f;
  endfunction

  function automatic logic path_bit(input logic [47:0] va);
    return ^va[20:2];
  endfunction

  function automatic logic [7:0] btb_index(input logic [47:0] va, input logic [63:0] k);
    return {va[47], va[11:5] ^ k[6:0]};
  endfunction

  function automatic logic [19:0] btb_tag(input logic [47:0] va, input logic [63:0] k);
    return va[31:12] ^ k[26:7];
  endfunction

  function automatic logic [5:0] choice_index(input logic [47:0] va, input logic [63:0] k);
    return {va[47], va[9:5] ^ k[31:27]};
  endfunction

  function automatic logic [8:0] biased_index(input logic [47:0] va, input logic [S-1:0] h,
                                              input logic [63:0] k);
    return {va[47], va[12:5] ^ h[7:0] ^ k[39:32]};
  endfunction

  function automatic int hist_length(input int n);
    return (n == 1) ? L1 : (n == 2) ? L2 : L3;
  endfunction

  function automatic logic [7:0] tagged_index(input logic [47:0] va, input logic [S-1:0] h,
                                              input logic [63:0] k, input int n);
    logic [8:0] f;
    f = fold(h, hist_length(n), 7);
    return {va[47], va[11:5] ^ va[18:12] ^ f[6:0] ^ k[46:40]};
  endfunction

  function automatic logic [8:0] tagged_tag(input logic [47:0] va, input logic [S-1:0] h,
                                            input logic [63:0] k, input int n);
    logic [8:0] f;
    f = fold(h, hist_length(n), 9);
    return va[13:5] ^ va[22:14] ^ f ^ k[55:47];
  endfunction

  function automatic logic [7:0] indirect_index(input logic [47:0] va, input logic [S-1:0] h,
                                                input logic [63:0] k);
    logic [8:0] f;
    f = fold(h, L2, 7);
    return {va[47], va[11:5] ^ f[6:0] ^ k[62:56]};
  endfunction

  function automatic logic [13:0] indirect_tag(input logic [47:0] va, input logic [S-1:0] h,
                                               input logic [63:0] k);
    logic [8:0] f;
    f = fold(h, L2, 9);
    return va[25:12] ^ {5'b0, f} ^ k[13:0];
  endfunction

  function automatic logic [47:0] fall_through(input logic [47:0] va);
    return {va[47:5] + 43'd1, 5'b0};
  endfunction

  function automatic logic [1:0] toward2(input logic [1:0] c, input logic o);
    if (o)
      return (c == 2'd3) ? c : c + 2'd1;
    return (c == 2'd0) ? c : c - 2'd1;
  endfunction

  function automatic logic [2:0] toward3(input logic [2:0] c, input logic o);
    if (o)
      return (c == 3'd7) ? c : c + 3'd1;
    return (c == 3'd0) ? c : c - 3'd1;
  endfunction

  //----------------------------------------------------------------------------
  // Loop stage, evaluated in the cycle after issue
  //----------------------------------------------------------------------------
  function automatic block_t evaluate_loop(input block_t b);
    block_t       r;
    logic [63:0]  k;
    logic [S-1:0] h;
    logic [7:0]   index;
    logic [19:0]  tag;
    logic [2:0]   start;
    logic [63:0]  way_entry [4];
    logic [3:0]   way_slot [4];
    logic [3:0]   way_hit;
    logic [15:0]  choice_row;
    logic [8:0]   bindex;
    logic [31:0]  group;
    int           w;

    r     = b;
    k     = key[b.tid];
    h     = b.restart ? '0 : hist[b.tid];
    index = btb_index(b.va, k);
    tag   = btb_tag(b.va, k);
    start = b.va[4:2];

    // BTB ways: 0 and 1 in bank 0, 2 and 3 in bank 1
    for (int i = 0; i < 4; i++) begin
      way_entry[i] = btb[i][index];
      way_slot[i]  = 4'(4 * (i / 2)) + {2'b00, way_entry[i][60:59]};
      way_hit[i]   = way_entry[i][63] && (way_entry[i][58:39] == tag) && (way_slot[i] >= {1'b0, start});
    end

    // Base counters
    choice_row = choice[choice_index(b.va, k)];
    bindex     = biased_index(b.va, h, k);
    group      = biased[bindex[8:3]][32 * bindex[2:0] +: 32];

    r.branches = '0;
    r.cond     = '0;
    r.indirect = '0;
    r.end_slot = 4'(NONE);
    for (int s = 0; s < 8; s++) begin
      r.chosen[s]   = choice_row[2 * s + 1];
      r.base_ctr[s] = r.chosen[s] ? group[16 + 2 * s +: 2] : group[2 * s +: 2];
      r.base_dir[s] = r.base_ctr[s][1];
      r.target[s]   = '0;
      w = -1;
      if (way_hit[2 * (s / 4)] && way_slot[2 * (s / 4)] == 4'(s))
        w = 2 * (s / 4);
      else if (way_hit[2 * (s / 4) + 1] && way_slot[2 * (s / 4) + 1] == 4'(s))
        w = 2 * (s / 4) + 1;
      if (w >= 0) begin
        r.branches[s] = 1'b1;
        r.indirect[s] = way_entry[w][62];
        r.cond[s]     = way_entry[w][61];
        r.target[s]   = {b.va[47:41], way_entry[w][38:0] ^ k[63:25], 2'b00};
        if (r.end_slot == 4'(NONE) && (!r.cond[s] || r.base_dir[s]))
          r.end_slot = 4'(s);
      end
    end
    r.next_va = (r.end_slot == 4'(NONE)) ? fall_through(b.va) : r.target[r.end_slot[2:0]];

    // Later tables, indexed with the same history
    for (int n = 1; n <= 3; n++) begin
      r.tag_index[n] = tagged_index(b.va, h, k, n);
      r.tag_tag[n]   = tagged_tag(b.va, h, k, n);
    end
    r.ind_index = indirect_index(b.va, h, k);
    r.ind_tag   = indirect_tag(b.va, h, k);
    return r;
  endfunction

  //----------------------------------------------------------------------------
  // Override stage, evaluated as the block enters it
  //----------------------------------------------------------------------------
  function automatic block_t evaluate_override(input block_t b, input logic [3:1] en_tagged,
                                               input logic en_indirect);
    block_t      r;
    logic [63:0] k;
    logic [63:0] row;
    logic [15:0] entry;
    logic [1:0]  provider;
    logic [2:0]  counter;
    logic        final_dir;
    logic [63:0] ind_row;
    logic [3:0]  e;

    r         = b;
    k         = key[b.tid];
    r.meta    = '0;
    e         = 4'(NONE);
    for (int s = 0; s < 8; s++) begin
      provider = 2'd0;
      counter  = 3'd0;
      if (b.branches[s] && b.cond[s]) begin
        for (int n = 1; n <= 3; n++) begin
          if (en_tagged[n]) begin
            row = tagged_table[n][b.tag_index[n]];
            for (int i = 3; i >= 0; i--) begin
              entry = row[16 * i +: 16];
              if (entry[12:4] == b.tag_tag[n] && entry[15:13] == 3'(s)) begin
                provider = 2'(n);
                counter  = entry[3:1];
              end
            end
          end
        end
      end
      r.meta[8 * s +: 8] = {counter, b.base_ctr[s], b.chosen[s], provider};
      final_dir = (provider != 2'd0) ? counter[2] : b.base_dir[s];
      if (b.branches[s] && e == 4'(NONE) && (!b.cond[s] || final_dir))
        e = 4'(s);
    end
    r.final_end = e;

    ind_row = indirect[b.ind_index];
    if (e == 4'(NONE))
      r.final_va = fall_through(b.va);
    else if (b.indirect[e[2:0]] && en_indirect && ind_row[63] && ind_row[59:46] == b.ind_tag &&
             ind_row[62:60] == e[2:0])
      r.final_va = {ind_row[45:0] ^ k[63:18], 2'b00};
    else
      r.final_va = b.target[e[2:0]];

    r.differs = (r.final_end != b.end_slot) || (r.final_va != b.next_va);
    return r;
  endfunction

  function automatic logic [7:0] slot_mask(input logic [3:0] e);
    return (e == 4'(NONE)) ? 8'd0 : 8'd1 << e[2:0];
  endfunction

  //----------------------------------------------------------------------------
  // Training decision in U3
  //----------------------------------------------------------------------------
  function automatic sched_t decide(input packet_t p, input logic [63:0] k, input logic [3:1] en_tagged,
                                    input logic en_indirect, input logic [3:1][1:0] thr,
                                    input logic [3:1][1:0] count, output logic [3:1][1:0] count_next);
    sched_t       d;
    logic [47:0]  va;
    logic [S-1:0] h;
    logic [7:0]   cond;
    logic         taken;
    logic [2:0]   tslot;
    logic         is_indirect;
    logic         is_cond;
    logic [45:0]  target;
    logic         write_btb;
    logic [7:0]   m;
    logic         o;
    logic         pred;
    logic         useful_set;
    logic         want_alloc;
    logic [2:0]   want_slot;
    logic [1:0]   want_table;

    va          = {p.data[119:74], 2'b00};
    cond        = p.data[73:66];
    taken       = p.data[65];
    tslot       = p.data[64:62];
    is_indirect = p.data[61];
    is_cond     = p.data[60];
    target      = p.data[59:14];
    write_btb   = p.data[13];
    h           = p.restart ? '0 : (p.hist >> 1);

    d              = '0;
    d.valid        = 1'b1;
    d.key          = k;
    d.cond         = cond;
    d.choice_index = choice_index(va, k);
    d.biased_index = biased_index(va, h, k);
    for (int n = 1; n <= 3; n++) begin
      d.tag_index[n] = tagged_index(va, h, k, n);
      d.tag_tag[n]   = tagged_tag(va, h, k, n);
    end
    count_next = count;
    want_alloc = 1'b0;
    want_slot  = '0;
    want_table = '0;

    for (int s = 0; s < 8; s++) begin
      m = p.meta[8 * s +: 8];
      o = taken && tslot == 3'(s);
      d.outcome[s] = o;
      d.chosen[s]  = m[2];
      if (cond[s]) begin
        pred = (m[1:0] != 2'd0) ? m[7] : m[4];
        if (o ? (m[4:3] != 2'd3) : (m[4:3] != 2'd0))
          d.biased_write = 1'b1;
        if (m[1:0] != 2'd0 && en_tagged[m[1:0]]) begin
          useful_set = (pred == o) && (m[4] != o);
          d.provider_mask[m[1:0]][s] = 1'b1;
          d.useful_mask[m[1:0]][s]   = useful_set;
          if ((o ? (m[7:5] != 3'd7) : (m[7:5] != 3'd0)) || useful_set)
            d.tag_write[m[1:0]] = 1'b1;
        end
        if (!want_alloc && pred != o && m[1:0] != 2'd3) begin
          want_alloc = 1'b1;
          want_slot  = 3'(s);
          want_table = m[1:0] + 2'd1;
        end
      end
    end

    // Allocation against the table's threshold
    if (want_alloc && en_tagged[want_table]) begin
      if (count[want_table] >= thr[want_table]) begin
        d.alloc                 = 1'b1;
        d.alloc_table           = want_table;
        d.alloc_slot            = want_slot;
        d.tag_write[want_table] = 1'b1;
        count_next[want_table]  = 2'd0;
      end else begin
        count_next[want_table] = count[want_table] + 2'd1;
      end
    end

    // BTB and indirect entries
    d.btb_write = taken && write_btb;
    d.btb_bank  = tslot[2];
    d.btb_index = btb_index(va, k);
    d.btb_entry = {1'b1, is_indirect, is_cond, tslot[1:0], btb_tag(va, k), target[38:0] ^ k[63:25]};
    d.ind_write = taken && write_btb && is_indirect && en_indirect;
    d.ind_index = indirect_index(va, h, k);
    d.ind_entry = {1'b1, tslot, indirect_tag(va, h, k), target ^ k[63:18]};
    return d;
  endfunction

  //----------------------------------------------------------------------------
  // Core clock domain
  //----------------------------------------------------------------------------
  always_ff @(posedge clk) begin : core
    logic         capture;
    logic [1:0]   inst;
    logic [1:0]   redirect;
    logic         fire;
    logic [1:0]   fire_t;
    logic [1:0]   kill;
    logic         loop_killed;
    logic         o1_killed;
    block_t       lp;
    block_t       o2_next;
    logic [1:0]   new_request;
    logic [5:0]   cut_head [2];
    logic [5:0]   cut_tail [2];
    logic [5:0]   head_next [2];
    logic [5:0]   tail_next [2];
    logic [S-1:0] hist_next [2];
    logic [1:0]   restored;
    logic [1:0]   requested;
    logic [4:0]   distance;
    logic         live;
    logic         packet_live;
    logic [1:0]   ready;
    logic         issue;
    logic         sel;
    logic [47:0]  addr [2];
    logic [1:0]   loop_owns;
    logic [5:0]   live_count [2];
    logic         sweeping;
    logic [1:0]   start;
    skid_t        sk [3];
    int           count;
    int           found;
    logic [3:1]       en_tagged_next;
    logic             en_indirect_next;
    logic [3:1][1:0]  count_next;
    sched_t       decision;
    logic [63:0]  row;
    logic [63:0]  way0;
    logic [63:0]  way1;
    logic [1:0]   way;
    logic [31:0]  group;
    int           position;
    int           victim_entry;
    logic [15:0]  entry;
    logic [31:0]  rewrites;

    rst_core <= rst_n;

    // Handshake state, which the core reset leaves alone
    req_sync <= {req_sync[0], req_sent};
    ack_core <= req_sync[1] && (ack_core || (rst_core && install_pending));

    if (!rst_core) begin
      //--------------------------------------------------------------------
      // Core reset
      //--------------------------------------------------------------------
      init_count      <= '0;
      install_pending <= 1'b0;
      key[0]          <= '0;
      key[1]          <= '0;
      key_valid       <= '0;
      fetch_ok        <= '0;
      restart         <= '0;
      repairing       <= '0;
      last_tid        <= 1'b1;
      rebuild_pending <= '0;
      rebuild_started <= '0;
      request_valid   <= '0;
      request_fired   <= '0;
      loop_q.valid    <= 1'b0;
      o1_q.valid      <= 1'b0;
      o2_q.valid      <= 1'b0;
      skid_count      <= '0;
      fetch_valid_q   <= 1'b0;
      ovr_valid_q     <= 1'b0;
      taken_q         <= 1'b0;
      u1_q.valid      <= 1'b0;
      u2_q.valid      <= 1'b0;
      u3_q.valid      <= 1'b0;
      s3_q.valid      <= 1'b0;
      s4_q.valid      <= 1'b0;
      s5_q.valid      <= 1'b0;
      reserve_count   <= '0;
      enable_tagged   <= '1;
      enable_indirect <= 1'b1;
      threshold       <= '0;
      alloc_count     <= '0;
      victim          <= '0;
      row_rewrites    <= '0;
      for (int t = 0; t < 2; t++) begin
        head[t] <= '0;
        tail[t] <= '0;
        hist[t] <= '0;
      end
      for (int i = 0; i < 64; i++)
        choice[i] <= {8{2'b01}};
      for (int n = 1; n <= 3; n++)
        for (int i = 0; i < 256; i++)
          useful_flag[n][i] <= 1'b0;
    end else begin
      rewrites = 0;

      //--------------------------------------------------------------------
      // Key capture, and the install one edge later
      //--------------------------------------------------------------------
      capture  = req_sync[1] && !ack_core && !install_pending;
      inst[0]  = install_pending && !install_tid;
      inst[1]  = install_pending && install_tid;
      install_pending <= capture;
      if (capture) begin
        install_tid <= key_tid_q;
        install_key <= key_data_q;
      end
      if (install_pending) begin
        key[install_tid]       <= install_key;
        key_valid[install_tid] <= 1'b1;
      end

      //--------------------------------------------------------------------
      // Table sweep
      //--------------------------------------------------------------------
      sweeping = init_count < 9'd256;
      if (sweeping) begin
        for (int i = 0; i < 4; i++)
          btb[i][init_count[7:0]] <= '0;
        for (int n = 1; n <= 3; n++)
          tagged_table[n][init_count[7:0]] <= '0;
        indirect[init_count[7:0]] <= '0;
        if (init_count < 9'd64)
          biased[init_count[5:0]] <= {8{32'hAAAA_5555}};
        init_count <= init_count + 9'd1;
      end

      //--------------------------------------------------------------------
      // Events of this cycle
      //--------------------------------------------------------------------
      lp = evaluate_loop(loop_q);
      for (int t = 0; t < 2; t++)
        redirect[t] = redir_valid && redir_tid == 1'(t);
      fire = o2_q.valid && !o2_q.killed && o2_q.differs && !redirect[o2_q.tid] && !inst[o2_q.tid];
      for (int t = 0; t < 2; t++) begin
        fire_t[t]      = fire && o2_q.tid == 1'(t);
        kill[t]        = redirect[t] || fire_t[t] || inst[t];
        new_request[t] = (redirect[t] || fire_t[t]) && !inst[t];
      end
      loop_killed = loop_q.valid && kill[loop_q.tid];
      o1_killed   = o1_q.valid && kill[o1_q.tid];

      // A redirect in the ovr_ cycle withdraws that override's request, so
      // the queue and history stay as the fetch target queue sees them
      for (int t = 0; t < 2; t++)
        requested[t] = request_valid[t] && !(request_fired[t] && redirect[t]);

      //--------------------------------------------------------------------
      // Queue cut and history restore of a registered request
      //--------------------------------------------------------------------
      for (int t = 0; t < 2; t++) begin
        cut_head[t]  = head[t];
        cut_tail[t]  = tail[t];
        hist_next[t] = hist[t];
        restored[t]  = 1'b0;
        if (requested[t]) begin
          distance = request_id[t] - head[t][4:0];
          live = {1'b0, distance} < (tail[t] - head[t]);
          if (live) begin
            cut_tail[t]  = head[t] + {1'b0, distance} + 6'd1;
            hist_next[t] = {entry_hist[{1'(t), request_id[t]}][S-2:0], path_bit(request_va[t])};
          end else begin
            cut_head[t]  = tail[t];
            hist_next[t] = {{(S-1){1'b0}}, path_bit(request_va[t])};
          end
          restored[t] = 1'b1;
        end
        head_next[t] = cut_head[t];
        tail_next[t] = cut_tail[t];
      end

      // Packet in U1 against the queue after the cut
      packet_live = 1'b0;
      if (u1_q.valid && u1_q.kind == 2'b00) begin
        distance        = u1_q.id - cut_head[u1_q.tid][4:0];
        packet_live = {1'b0, distance} < (cut_tail[u1_q.tid] - cut_head[u1_q.tid]);
        if (packet_live && !inst[u1_q.tid])
          head_next[u1_q.tid] = cut_head[u1_q.tid] + {1'b0, distance};
      end

      // Allocation and history shift of the block leaving the loop stage
      if (loop_q.valid && !loop_killed) begin
        lp.id = cut_tail[loop_q.tid][4:0];
        tail_next[loop_q.tid] = cut_tail[loop_q.tid] + 6'd1;
        if (!loop_q.restart) begin
          if (restored[loop_q.tid])
            $display("BENCH FAIL model: history restore and shift of thread %0d at one edge", loop_q.tid);
          hist_next[loop_q.tid] = {hist[loop_q.tid][S-2:0], path_bit(loop_q.va)};
        end
        entry_hist[{loop_q.tid, lp.id}]    <= hist_next[loop_q.tid];
        entry_restart[{loop_q.tid, lp.id}] <= loop_q.restart;
      end

      // An install frees every entry and clears the history
      for (int t = 0; t < 2; t++) begin
        if (inst[t]) begin
          head_next[t] = tail[t];
          tail_next[t] = tail[t];
          hist_next[t] = '0;
        end
        head[t] <= head_next[t];
        tail[t] <= tail_next[t];
        hist[t] <= hist_next[t];
      end

      //--------------------------------------------------------------------
      // Thread select and next address
      //--------------------------------------------------------------------
      for (int t = 0; t < 2; t++) begin
        live_count[t] = tail[t] - head[t];
        loop_owns[t]  = loop_q.valid && loop_q.tid == 1'(t);
        ready[t] = fetch_ok[t] && key_valid[t] && !inst[t] && (!repairing[t] || restart[t]) &&
                   ({1'b0, live_count[t]} + 7'(loop_owns[t]) < 7'd32) &&
                   (3'(skid_count) + 3'(loop_q.valid) + 3'd1 <= 3'd3) &&
                   reserve_count == 2'd0 && !sweeping;
        if (redirect[t])
          addr[t] = redir_va;
        else if (fire_t[t])
          addr[t] = o2_q.final_va;
        else if (loop_owns[t] && !loop_killed)
          addr[t] = lp.next_va;
        else
          addr[t] = next_va[t];
        next_va[t] <= addr[t];
      end
      issue = ready[0] || ready[1];
      sel   = (ready[0] && ready[1]) ? !last_tid : ready[1];

      loop_q        <= '0;
      fetch_valid_q <= issue;
      if (issue) begin
        loop_q.valid   <= 1'b1;
        loop_q.tid     <= sel;
        loop_q.va      <= addr[sel];
        loop_q.restart <= redirect[sel] || fire_t[sel] || restart[sel];
        fetch_tid      <= sel;
        fetch_va       <= addr[sel];
        last_tid       <= sel;
      end

      //--------------------------------------------------------------------
      // Thread state
      //--------------------------------------------------------------------
      start[0] = rebuild_pending[0];
      start[1] = rebuild_pending[1] && !rebuild_pending[0];
      for (int t = 0; t < 2; t++) begin
        if (issue && sel == 1'(t))
          restart[t] <= 1'b0;
        if (rebuild_started[t])
          repairing[t] <= 1'b0;
        rebuild_pending[t] <= (rebuild_pending[t] && !start[t]) || restored[t];
        rebuild_started[t] <= start[t];
        request_valid[t]   <= new_request[t];
        request_fired[t]   <= new_request[t] && !redirect[t];
        if (new_request[t]) begin
          request_id[t]      <= redirect[t] ? redir_ckpt : o2_q.id;
          request_va[t]      <= addr[t];
          fetch_ok[t]        <= 1'b1;
          repairing[t]       <= 1'b1;
          restart[t]         <= !(issue && sel == 1'(t));
          rebuild_pending[t] <= 1'b0;
          rebuild_started[t] <= 1'b0;
        end
        if (inst[t]) begin
          fetch_ok[t]        <= 1'b0;
          restart[t]         <= 1'b0;
          repairing[t]       <= 1'b0;
          rebuild_pending[t] <= 1'b0;
          rebuild_started[t] <= 1'b0;
        end
      end

      //--------------------------------------------------------------------
      // Skid buffer and override outputs
      //--------------------------------------------------------------------
      count = int'(skid_count);
      for (int i = 0; i < 3; i++)
        sk[i] = skid[i];
      if (count > 0 && pred_ready) begin
        sk[0] = sk[1];
        sk[1] = sk[2];
        count = count - 1;
      end

      ovr_valid_q <= 1'b0;
      if (fire) begin
        found = -1;
        for (int i = 0; i < count; i++)
          if (sk[i].tid == o2_q.tid && sk[i].id == o2_q.id)
            found = i;
        if (found >= 0) begin
          sk[found].taken   = slot_mask(o2_q.final_end);
          sk[found].next_va = o2_q.final_va;
        end else begin
          ovr_valid_q   <= 1'b1;
          ovr_q.tid     <= o2_q.tid;
          ovr_q.id      <= o2_q.id;
          ovr_q.taken   <= slot_mask(o2_q.final_end);
          ovr_q.next_va <= o2_q.final_va;
        end
        // Younger blocks of the thread go
        position = 0;
        for (int i = 0; i < count; i++) begin
          if (!(sk[i].tid == o2_q.tid && i > found)) begin
            sk[position] = sk[i];
            position++;
          end
        end
        count = position;
      end

      for (int t = 0; t < 2; t++) begin
        if (redirect[t] || inst[t]) begin
          position = 0;
          for (int i = 0; i < count; i++) begin
            if (sk[i].tid != 1'(t)) begin
              sk[position] = sk[i];
              position++;
            end
          end
          count = position;
        end
      end

      if (loop_q.valid && !loop_killed) begin
        if (count == 3)
          $display("BENCH FAIL model: skid buffer overflow");
        else begin
          sk[count].tid      = loop_q.tid;
          sk[count].id       = lp.id;
          sk[count].va       = loop_q.va;
          sk[count].next_va  = lp.next_va;
          sk[count].branches = lp.branches;
          sk[count].taken    = slot_mask(lp.end_slot);
          count++;
        end
      end
      for (int i = 0; i < 3; i++)
        skid[i] <= sk[i];
      skid_count <= 2'(count);

      //--------------------------------------------------------------------
      // Update pipeline
      //--------------------------------------------------------------------
      taken_q <= upd_valid && upd_ready;
      u1_q    <= '0;
      if (upd_valid && upd_ready) begin
        u1_q.valid <= 1'b1;
        u1_q.kind  <= upd_data[127:126];
        u1_q.tid   <= upd_data[125];
        u1_q.id    <= upd_data[124:120];
        u1_q.data  <= upd_data;
      end

      // U1: liveness, pointer and restart flag
      u2_q <= '0;
      if (u1_q.valid && u1_q.kind == 2'b10) begin
        u2_q <= u1_q;
      end else if (u1_q.valid && u1_q.kind == 2'b00 && packet_live && !inst[u1_q.tid]) begin
        u2_q         <= u1_q;
        u2_q.restart <= entry_restart[{u1_q.tid, u1_q.id}];
        u2_q.hist    <= entry_hist[{u1_q.tid, u1_q.id}];
      end

      // U2: metadata
      u3_q <= '0;
      if (u2_q.valid && (u2_q.kind == 2'b10 || !inst[u2_q.tid])) begin
        u3_q      <= u2_q;
        u3_q.meta <= meta[{u2_q.tid, u2_q.id}];
      end

      // U3: configuration, or the rows a training packet changes
      en_tagged_next   = enable_tagged;
      en_indirect_next = enable_indirect;
      s3_q <= '0;
      if (u3_q.valid && u3_q.kind == 2'b10) begin
        en_indirect_next = u3_q.data[125];
        en_tagged_next   = u3_q.data[124:122];
        threshold        <= u3_q.data[120:115];
        s3_q.valid        <= 1'b1;
        s3_q.config_pkt   <= 1'b1;
        s3_q.useful_reset <= u3_q.data[121];
      end else if (u3_q.valid && !inst[u3_q.tid]) begin
        decision = decide(u3_q, key[u3_q.tid], enable_tagged, enable_indirect, threshold, alloc_count,
                          count_next);
        alloc_count <= count_next;
        s3_q        <= decision;
      end
      enable_tagged   <= en_tagged_next;
      enable_indirect <= en_indirect_next;

      if (u3_q.valid && u3_q.kind == 2'b00 && !inst[u3_q.tid] &&
          (decision.btb_write || decision.biased_write || decision.tag_write != '0 || decision.ind_write))
        reserve_count <= 2'd2;
      else if (reserve_count != 2'd0)
        reserve_count <= reserve_count - 2'd1;

      s4_q <= s3_q;
      s5_q <= s4_q;

      // S4: BTB and biased rows reread and merged, written at the next edge
      if (s4_q.valid && !s4_q.config_pkt) begin
        if (s4_q.btb_write) begin
          way0 = btb[2 * s4_q.btb_bank][s4_q.btb_index];
          way1 = btb[2 * s4_q.btb_bank + 1][s4_q.btb_index];
          if (way0[63] && way0[60:39] == s4_q.btb_entry[60:39])
            way = 2'd0;
          else if (way1[63] && way1[60:39] == s4_q.btb_entry[60:39])
            way = 2'd1;
          else if (!way0[63])
            way = 2'd0;
          else if (!way1[63])
            way = 2'd1;
          else begin
            way = {1'b0, victim[s4_q.btb_bank]};
            victim[s4_q.btb_bank] <= !victim[s4_q.btb_bank];
          end
          btb[2 * s4_q.btb_bank + way][s4_q.btb_index] <= s4_q.btb_entry;
          rewrites++;
        end
        if (s4_q.biased_write) begin
          row   = '0;
          group = biased[s4_q.biased_index[8:3]][32 * s4_q.biased_index[2:0] +: 32];
          for (int s = 0; s < 8; s++) begin
            if (s4_q.cond[s]) begin
              position = s4_q.chosen[s] ? 16 + 2 * s : 2 * s;
              group[position +: 2] = toward2(group[position +: 2], s4_q.outcome[s]);
            end
          end
          biased[s4_q.biased_index[8:3]][32 * s4_q.biased_index[2:0] +: 32] <= group;
          rewrites++;
        end
        for (int s = 0; s < 8; s++)
          if (s4_q.cond[s])
            choice[s4_q.choice_index][2 * s +: 2] <= toward2(choice[s4_q.choice_index][2 * s +: 2],
                                                             s4_q.outcome[s]);
      end

      // S5: tagged and indirect rows reread and merged, written at the next edge
      if (s5_q.valid && s5_q.config_pkt && s5_q.useful_reset) begin
        for (int n = 1; n <= 3; n++)
          for (int i = 0; i < 256; i++)
            useful_flag[n][i] <= 1'b1;
      end
      if (s5_q.valid && !s5_q.config_pkt) begin
        for (int n = 1; n <= 3; n++) begin
          if (s5_q.tag_write[n]) begin
            row = tagged_table[n][s5_q.tag_index[n]];
            if (useful_flag[n][s5_q.tag_index[n]])
              for (int i = 0; i < 4; i++)
                row[16 * i] = 1'b0;
            victim_entry = -1;
            if (s5_q.alloc && s5_q.alloc_table == 2'(n))
              for (int i = 3; i >= 0; i--)
                if (!row[16 * i])
                  victim_entry = i;
            for (int s = 0; s < 8; s++) begin
              if (s5_q.provider_mask[n][s]) begin
                found = -1;
                for (int i = 3; i >= 0; i--) begin
                  entry = row[16 * i +: 16];
                  if (entry[12:4] == s5_q.tag_tag[n] && entry[15:13] == 3'(s))
                    found = i;
                end
                if (found >= 0) begin
                  entry       = row[16 * found +: 16];
                  entry[3:1]  = toward3(entry[3:1], s5_q.outcome[s]);
                  entry[0]    = entry[0] | s5_q.useful_mask[n][s];
                  row[16 * found +: 16] = entry;
                end
              end
            end
            if (victim_entry >= 0)
              row[16 * victim_entry +: 16] = {s5_q.alloc_slot, s5_q.tag_tag[n],
                                              s5_q.outcome[s5_q.alloc_slot] ? 3'd4 : 3'd3, 1'b0};
            tagged_table[n][s5_q.tag_index[n]]      <= row;
            useful_flag[n][s5_q.tag_index[n]] <= 1'b0;
            rewrites++;
          end
        end
        if (s5_q.ind_write) begin
          indirect[s5_q.ind_index] <= s5_q.ind_entry;
          rewrites++;
        end
      end
      row_rewrites <= row_rewrites + rewrites;

      // An install resets the shared choice table, after any training update
      if (install_pending)
        for (int i = 0; i < 64; i++)
          choice[i] <= {8{2'b01}};

      //--------------------------------------------------------------------
      // Override stages
      //--------------------------------------------------------------------
      o1_q <= '0;
      if (loop_q.valid && !loop_killed)
        o1_q <= lp;

      o2_next = '0;
      if (o1_q.valid) begin
        o2_next        = evaluate_override(o1_q, en_tagged_next, en_indirect_next);
        o2_next.killed = o1_q.killed || o1_killed;
      end
      o2_q <= o2_next;

      if (o2_q.valid)
        meta[{o2_q.tid, o2_q.id}] <= o2_q.meta;
    end
  end

endmodule
