//------------------------------------------------------------------------------
// bpu_tb.sv  Self-checking testbench of the bpu against its model
//------------------------------------------------------------------------------
module bpu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS    = 64;
  localparam int FTQ_SIZE  = 64;
  localparam int PKT_SIZE  = 64;
  localparam int ISSUE_LOG = 64;
  localparam int MAX_FAIL  = 8;

  localparam int NONE = 0;
  localparam int COND = 1;
  localparam int JUMP = 2;
  localparam int IND  = 3;

  localparam int MIXED   = 0;
  localparam int CROWDED = 1;
  localparam int HISTORY = 2;
  localparam int STEADY  = 3;
  localparam int HOT     = 4;

  localparam int NEVER   = 0;
  localparam int ALWAYS  = 1;
  localparam int LOOP    = 2;
  localparam int PATTERN = 3;
  localparam int RANDOM  = 4;
  localparam int RECALL  = 5;

  //----------------------------------------------------------------------------
  // Stimulus ports
  //----------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         pred_ready;
  logic         redir_valid;
  logic         redir_tid;
  logic [4:0]   redir_ckpt;
  logic [47:0]  redir_va;
  logic         upd_valid;
  logic [127:0] upd_data;
  logic         key_clk;
  logic         key_rst_n;
  logic         key_req;
  logic         key_tid;
  logic [63:0]  key_data;
  logic         scan_en;
  logic [7:0]   scan_in;

  //----------------------------------------------------------------------------
  // Outputs of the design (d_) and of the model (m_)
  //----------------------------------------------------------------------------
  logic         d_fetch_valid,   m_fetch_valid;
  logic         d_fetch_tid,     m_fetch_tid;
  logic [47:0]  d_fetch_va,      m_fetch_va;
  logic         d_pred_valid,    m_pred_valid;
  logic         d_pred_tid,      m_pred_tid;
  logic [4:0]   d_pred_id,       m_pred_id;
  logic [47:0]  d_pred_va,       m_pred_va;
  logic [47:0]  d_pred_next_va,  m_pred_next_va;
  logic [7:0]   d_pred_branches, m_pred_branches;
  logic [7:0]   d_pred_taken,    m_pred_taken;
  logic         d_ovr_valid,     m_ovr_valid;
  logic         d_ovr_tid,       m_ovr_tid;
  logic [4:0]   d_ovr_id,        m_ovr_id;
  logic [7:0]   d_ovr_taken,     m_ovr_taken;
  logic [47:0]  d_ovr_va,        m_ovr_va;
  logic         d_upd_ready,     m_upd_ready;
  logic         d_key_ack,       m_key_ack;
  logic [7:0]   d_scan_out,      m_scan_out;
  logic [31:0]  m_row_rewrites;
  logic         m_ovr_hint;
  logic         m_ovr_hint_tid;

  bpu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fetch_valid   (d_fetch_valid),
    .fetch_tid     (d_fetch_tid),
    .fetch_va      (d_fetch_va),
    .pred_valid    (d_pred_valid),
    .pred_ready    (pred_ready),
    .pred_tid      (d_pred_tid),
    .pred_id       (d_pred_id),
    .pred_va       (d_pred_va),
    .pred_next_va  (d_pred_next_va),
    .pred_branches (d_pred_branches),
    .pred_taken    (d_pred_taken),
    .ovr_valid     (d_ovr_valid),
    .ovr_tid       (d_ovr_tid),
    .ovr_id        (d_ovr_id),
    .ovr_taken     (d_ovr_taken),
    .ovr_va        (d_ovr_va),
    .redir_valid   (redir_valid),
    .redir_tid     (redir_tid),
    .redir_ckpt    (redir_ckpt),
    .redir_va      (redir_va),
    .upd_valid     (upd_valid),
    .upd_ready     (d_upd_ready),
    .upd_data      (upd_data),
    .key_clk       (key_clk),
    .key_rst_n     (key_rst_n),
    .key_req       (key_req),
    .key_tid       (key_tid),
    .key_data      (key_data),
    .key_ack       (d_key_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (d_scan_out)
  );

  bpu_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .fetch_valid   (m_fetch_valid),
    .fetch_tid     (m_fetch_tid),
    .fetch_va      (m_fetch_va),
    .pred_valid    (m_pred_valid),
    .pred_ready    (pred_ready),
    .pred_tid      (m_pred_tid),
    .pred_id       (m_pred_id),
    .pred_va       (m_pred_va),
    .pred_next_va  (m_pred_next_va),
    .pred_branches (m_pred_branches),
    .pred_taken    (m_pred_taken),
    .ovr_valid     (m_ovr_valid),
    .ovr_tid       (m_ovr_tid),
    .ovr_id        (m_ovr_id),
    .ovr_taken     (m_ovr_taken),
    .ovr_va        (m_ovr_va),
    .redir_valid   (redir_valid),
    .redir_tid     (redir_tid),
    .redir_ckpt    (redir_ckpt),
    .redir_va      (redir_va),
    .upd_valid     (upd_valid),
    .upd_ready     (m_upd_ready),
    .upd_data      (upd_data),
    .key_clk       (key_clk),
    .key_rst_n     (key_rst_n),
    .key_req       (key_req),
    .key_tid       (key_tid),
    .key_data      (key_data),
    .key_ack       (m_key_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (m_scan_out),
    .row_rewrites  (m_row_rewrites),
    .ovr_hint      (m_ovr_hint),
    .ovr_hint_tid  (m_ovr_hint_tid)
  );

  //----------------------------------------------------------------------------
  // Run options, clocks and failures
  //----------------------------------------------------------------------------
  real   period_ns;
  string test;
  int    seed;
  int    cyc;
  int    key_cyc;
  int    fail_count;
  int unsigned rng_state;
  logic  started;

  initial begin
    period_ns = 1.25;
    test      = "workload";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // key_clk 2.0 ns, offset so that its edges never meet those of clk
  initial begin
    key_clk = 1'b0;
    #0.37;
    forever #1.0 key_clk = !key_clk;
  end

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= MAX_FAIL)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (fail_count == MAX_FAIL) begin
      $display("BENCH FAIL stopped after %0d failures", fail_count);
      $finish;
    end
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int pick(input int n);
    return int'(rnd() % n);
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  function automatic int unsigned mix(input int a, input int b, input int c, input int d);
    int unsigned h;
    h = 32'h9E37_79B9 ^ a;
    h = (h ^ b) * 32'h85EB_CA6B;
    h = (h ^ c) * 32'hC2B2_AE35;
    h = (h ^ d) * 32'h27D4_EB2F;
    return h ^ (h >> 15);
  endfunction

  function automatic logic [47:0] fall_through(input logic [47:0] va);
    return {va[47:5] + 43'd1, 5'b0};
  endfunction

  function automatic int first_slot(input logic [7:0] mask);
    for (int s = 0; s < 8; s++)
      if (mask[s])
        return s;
    return 8;
  endfunction

  function automatic logic one_hot0(input logic [7:0] mask);
    return (mask & (mask - 8'd1)) == 8'd0;
  endfunction

  //----------------------------------------------------------------------------
  // Synthetic programs, one per thread
  //----------------------------------------------------------------------------
  logic [47:0] base [2];
  int br_kind   [2][BLOCKS][8];
  int br_mode   [2][BLOCKS][8];
  int br_param  [2][BLOCKS][8];
  int br_length [2][BLOCKS][8];
  int br_count  [2][BLOCKS][8];
  int br_ntarg  [2][BLOCKS][8];
  int br_target [2][BLOCKS][8][4];
  logic [63:0] outcome_log [2];

  function automatic logic [47:0] position_va(input int t, input int position);
    return base[t] + 48'(position * 4);
  endfunction

  task automatic make_program(input int t, input int style);
    int n;
    int s;
    int roll;
    int mode;
    for (int b = 0; b < BLOCKS; b++)
      for (int i = 0; i < 8; i++) begin
        br_kind[t][b][i]  = NONE;
        br_count[t][b][i] = 0;
      end

    for (int b = 0; b < BLOCKS; b++) begin
      case (style)
        CROWDED: n = 3 + pick(4);
        HOT:     n = 3 + pick(3);
        HISTORY: n = 1 + pick(3);
        STEADY:  n = 1 + pick(3);
        default: n = pick(4);
      endcase
      for (int j = 0; j < n; j++) begin
        s = pick(8);
        if (br_kind[t][b][s] != NONE)
          continue;
        roll = pick(100);
        if (roll < ((style == HISTORY) ? 75 : (style == CROWDED || style == HOT) ? 80 : 65))
          br_kind[t][b][s] = COND;
        else if (roll < ((style == HISTORY) ? 80 : (style == STEADY) ? 92 : 85))
          br_kind[t][b][s] = JUMP;
        else
          br_kind[t][b][s] = IND;

        // Targets, mostly block starts, often a short backward loop
        br_ntarg[t][b][s] = 1;
        if (br_kind[t][b][s] == IND)
          br_ntarg[t][b][s] = (style == STEADY) ? 1 : 2 + pick(3);
        for (int i = 0; i < 4; i++) begin
          if (style == STEADY)
            // Forward flow through the whole program, loops aside
            br_target[t][b][s][i] = 8 * ((b + 1 + pick(3)) % BLOCKS);
          else if (pick(100) < 40 && b > 0)
            br_target[t][b][s][i] = 8 * (b - pick((b < 4) ? b : 4)) + ((pick(100) < 70) ? 0 : pick(8));
          else
            br_target[t][b][s][i] = 8 * pick(BLOCKS) + ((pick(100) < 70) ? 0 : pick(8));
        end

        // Direction behaviour of a conditional branch
        roll = pick(100);
        case (style)
          CROWDED: mode = (roll < 40) ? NEVER : (roll < 60) ? ALWAYS : (roll < 80) ? PATTERN : LOOP;
          HISTORY: mode = (roll < 35) ? PATTERN : (roll < 55) ? RANDOM : (roll < 75) ? RECALL :
                          (roll < 90) ? LOOP : NEVER;
          HOT:     mode = (roll < 10) ? RANDOM : RECALL;
          STEADY:  mode = (roll < 25) ? NEVER : (roll < 35) ? ALWAYS : (roll < 60) ? LOOP :
                          (roll < 75) ? PATTERN : RANDOM;
          default: mode = (roll < 20) ? NEVER : (roll < 35) ? ALWAYS : (roll < 60) ? LOOP :
                          (roll < 80) ? PATTERN : RANDOM;
        endcase
        br_mode[t][b][s] = mode;
        case (mode)
          LOOP: begin
            br_param[t][b][s] = (style == STEADY) ? 4 + pick(16) : (style == HISTORY) ? 2 + pick(5) : 3 + pick(12);
            if (b > 0)
              br_target[t][b][s][0] = 8 * (b - 1 - pick((b < 3) ? b : 3));
          end
          PATTERN: begin
            br_length[t][b][s] = 2 + pick((style == STEADY) ? 3 : 6);
            br_param[t][b][s]  = int'(rnd());
          end
          RECALL: begin
            br_length[t][b][s] = 4 + pick(12);
            br_param[t][b][s]  = int'(rnd());
          end
          RANDOM: begin
            // Strongly biased in the steady workload, unbiased elsewhere
            if (style == STEADY)
              br_param[t][b][s] = (pick(2) == 1) ? 4 + pick(8) : 88 + pick(8);
            else
              br_param[t][b][s] = 25 + pick(50);
          end
          default: br_param[t][b][s] = 0;
        endcase
      end
    end

    // A hot program is a few blocks that loop on each other
    if (style == HOT) begin
      for (int b = 0; b < BLOCKS; b++)
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 4; j++)
            br_target[t][b][i][j] = br_target[t][b][i][j] % 64;
          if (b >= 8 || (b == 7 && i == 7))
            br_kind[t][b][i] = NONE;
        end
      br_kind[t][7][7]      = JUMP;
      br_ntarg[t][7][7]     = 1;
      br_target[t][7][7][0] = 0;
    end

    // The last block always leaves for the first
    for (int i = 0; i < 8; i++)
      br_kind[t][BLOCKS-1][i] = NONE;
    br_kind[t][BLOCKS-1][7]      = JUMP;
    br_ntarg[t][BLOCKS-1][7]     = 1;
    br_target[t][BLOCKS-1][7][0] = 0;
  endtask

  // Block 0 ends in an indirect branch to blocks 1 and 3 in turn, and both
  // jump back. The BTB keeps one target while the indirect table, which sees
  // the other in the path history, overrides every second visit. Blocks 1
  // and 3 have path bits of opposite value. With cond set, blocks 1 and 3
  // also hold a conditional branch to block 0 ahead of their jump, taken at
  // random 30% of the time, whose training reads the history that the block
  // was predicted with.
  task automatic make_switch(input int t, input logic cond = 1'b0);
    for (int b = 0; b < BLOCKS; b++)
      for (int i = 0; i < 8; i++) begin
        br_kind[t][b][i]  = NONE;
        br_count[t][b][i] = 0;
      end
    br_kind[t][0][7]      = IND;
    br_mode[t][0][7]      = NEVER;
    br_ntarg[t][0][7]     = 2;
    br_target[t][0][7][0] = 8;
    br_target[t][0][7][1] = 24;
    for (int b = 1; b <= 3; b += 2) begin
      br_kind[t][b][7]      = JUMP;
      br_ntarg[t][b][7]     = 1;
      br_target[t][b][7][0] = 0;
      if (cond) begin
        br_kind[t][b][3]      = COND;
        br_mode[t][b][3]      = RANDOM;
        br_param[t][b][3]     = 30;
        br_ntarg[t][b][3]     = 1;
        br_target[t][b][3][0] = 0;
      end
    end
  endtask

  // RECALL repeats the outcome of an older conditional branch, which the
  // tagged tables can see in their longer histories and the base cannot
  function automatic logic cond_outcome(input int t, input int b, input int s, input logic [63:0] outcomes);
    int k;
    k = br_count[t][b][s];
    case (br_mode[t][b][s])
      RECALL:  return outcomes[br_length[t][b][s]] ^ br_param[t][b][s][0];
      NEVER:   return 1'b0;
      ALWAYS:  return 1'b1;
      LOOP:    return (k % br_param[t][b][s]) != br_param[t][b][s] - 1;
      PATTERN: return br_param[t][b][s][k % br_length[t][b][s]];
      default: return (mix(t, b, s, k) % 100) < br_param[t][b][s];
    endcase
  endfunction

  function automatic int indirect_pick(input int t, input int b, input int s);
    int k;
    k = br_count[t][b][s];
    if (br_mode[t][b][s] == RANDOM)
      return int'(mix(t, b, s, k) % br_ntarg[t][b][s]);
    return k % br_ntarg[t][b][s];
  endfunction

  //----------------------------------------------------------------------------
  // Fetch target queue, issue log and back end
  //----------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  id;
    logic [47:0] va;
    logic [47:0] next_va;
    logic [7:0]  branches;
    logic [7:0]  taken;
    logic [31:0] delivered;
  } ftq_t;

  typedef struct packed {
    logic         mispredict;
    logic [47:0]  next_va;
    logic [127:0] packet;
    logic [3:0]   last_slot;
    logic [63:0]  outcomes;
  } exec_t;

  ftq_t        ftq [2][FTQ_SIZE];
  int          ftq_head [2];
  int          ftq_count [2];
  logic [47:0] issue_log [2][ISSUE_LOG];
  int          issue_head [2];
  int          issue_count [2];

  logic [47:0] arch_pc [2];
  logic        last_exec_valid [2];
  logic [4:0]  last_exec_id [2];
  logic        expect_valid [2];
  logic [47:0] expect_va [2];
  logic        expect_id_valid [2];
  logic [4:0]  expect_id [2];
  logic        wait_start [2];
  logic        key_seen [2];
  int          seen_ack_seq [2];
  logic [1:0]  trained_valid [2];
  logic [4:0]  trained_id [2][2];

  logic [127:0] pkt_data [PKT_SIZE];
  logic         pkt_tid [PKT_SIZE];
  logic         pkt_training [PKT_SIZE];
  int           pkt_head;
  int           pkt_count;

  // Directed redirects from the sequencer
  logic        dir_tid [8];
  logic [47:0] dir_va [8];
  logic        dir_start [8];
  logic        dir_given [8];
  logic [4:0]  dir_ckpt [8];
  int          dir_head;
  int          dir_count;

  // Restart block of the last directed visit, as delivered and as overridden
  logic        watch_armed [2];
  logic        watch_done [2];
  logic [47:0] watch_va [2];
  logic [4:0]  watch_id [2];
  logic [7:0]  watch_loop [2];
  logic [7:0]  watch_final [2];
  logic [7:0]  watch_branches [2];

  // Controls set by the sequencer
  int   run_thread [2];        // 0 stopped, 1 running, 2 training but sending no redirect
  int   ready_mode;          // 0 always, 1 random, 2 random and never right after a transfer
  int   ready_percent;
  int   ftq_limit;
  int   pkt_limit;
  int   offer_percent;
  logic filler;
  int   collide_mode;        // 1 redirect with an override, 2 also the cycle after
  int   younger_percent;     // redirects in an ovr_ cycle naming the next delivered block
  int   replay_percent;      // random refetch redirects, per thousand cycles
  logic stale_armed [2];     // a redirect naming a freed entry is due
  logic pair_armed [2];      // a redirect pair is due after the next correct block
  int   hold_cycles;         // the update channel offers nothing
  int   r1_phase [2];
  int   r1_count [2];
  int   r1_wait [2];
  logic [4:0] r1_id [2];
  int   core_reset_cycles;
  logic core_in_reset;
  logic core_released;
  int   reset_low_edges;
  logic check_core;
  int   start_at_ack [2];    // key_ack count at which the thread starts, 0 none
  int   live_since [2];      // cycle of a starting redirect not yet followed by an issue
  logic [1:0] ack_view;      // key_ack through the back end's two flops on clk

  // Observations
  logic        fetch_hist_valid [8];
  logic        fetch_hist_tid [8];
  logic [47:0] fetch_hist_va [8];
  logic        taken_last;
  logic        pred_taken_last;
  int          n_fetch;
  int          n_pred;
  int          n_ovr;
  int          n_hint;
  int          n_redirect;
  int          n_mispredict;
  int          n_updates;
  int          n_collide;
  int          n_r1;
  int          n_stale;
  int          n_two_cond;
  int          n_younger;
  int          n_repair;
  int          n_reinstall;
  int          n_free;
  int          n_pair;
  int          n_pair_restart;
  int          collide_next [2];
  logic        younger_armed [2];
  logic [4:0]  younger_id [2];
  int          pair_next [2];
  logic [4:0]  pair_first_id [2];
  logic [4:0]  pair_second_id [2];
  logic        pair_watch [2];

  function automatic void ftq_flush(input int t);
    ftq_count[t] = 0;
  endfunction

  function automatic void packets_flush(input int t);
    int kept;
    logic [127:0] data [PKT_SIZE];
    logic         tid [PKT_SIZE];
    logic         training [PKT_SIZE];
    kept = 0;
    for (int i = 0; i < pkt_count; i++) begin
      int j;
      j = (pkt_head + i) % PKT_SIZE;
      if (!(pkt_training[j] && pkt_tid[j] == 1'(t))) begin
        data[kept]     = pkt_data[j];
        tid[kept]      = pkt_tid[j];
        training[kept] = pkt_training[j];
        kept++;
      end
    end
    for (int i = 0; i < kept; i++) begin
      pkt_data[i]     = data[i];
      pkt_tid[i]      = tid[i];
      pkt_training[i] = training[i];
    end
    pkt_head  = 0;
    pkt_count = kept;
  endfunction

  function automatic void push_packet(input logic [127:0] data);
    int j;
    if (pkt_count == PKT_SIZE)
      return;
    j = (pkt_head + pkt_count) % PKT_SIZE;
    pkt_data[j]     = data;
    pkt_tid[j]      = data[125];
    pkt_training[j] = data[127:126] == 2'b00;
    pkt_count++;
  endfunction

  function automatic int packets_of(input int t);
    int n;
    n = 0;
    for (int i = 0; i < pkt_count; i++)
      if (pkt_training[(pkt_head + i) % PKT_SIZE] && pkt_tid[(pkt_head + i) % PKT_SIZE] == 1'(t))
        n++;
    return n;
  endfunction

  function automatic void thread_stop(input int t);
    ftq_flush(t);
    packets_flush(t);
    expect_valid[t]    = 1'b0;
    expect_id_valid[t] = 1'b0;
    last_exec_valid[t] = 1'b0;
    trained_valid[t]   = '0;
    stale_armed[t]     = 1'b0;
    wait_start[t]      = 1'b1;
    r1_phase[t]        = 0;
    live_since[t]      = -1;
    younger_armed[t]   = 1'b0;
    pair_armed[t]      = 1'b0;
    pair_next[t]       = 0;
    pair_watch[t]      = 1'b0;
  endfunction

  // Execute the oldest block of a thread, without side effects
  function automatic exec_t execute(input int t, input ftq_t e);
    exec_t       r;
    int          offset;
    int          b;
    int          s0;
    int          pe;
    int          stop;
    logic [7:0]  cond;
    logic        taken;
    int          ts;
    logic        is_ind;
    logic        is_cond;
    logic [47:0] target;
    logic [47:0] block_va;
    logic        write_btb;
    logic        outcome;

    r          = '0;
    r.outcomes = outcome_log[t];
    offset   = int'(e.va - base[t]);
    block_va = {e.va[47:5], 5'b0};
    if (e.va < base[t] || offset >= BLOCKS * 32) begin
      fail($sformatf("thread %0d executes %h outside its program", t, e.va));
      r.next_va = position_va(t, 0);
      return r;
    end
    b       = offset / 32;
    s0      = int'(e.va[4:2]);
    pe      = first_slot(e.taken);
    cond    = '0;
    taken   = 1'b0;
    ts      = 0;
    is_ind  = 1'b0;
    is_cond = 1'b0;
    target  = '0;
    stop    = 7;
    for (int s = s0; s < 8; s++) begin
      if (br_kind[t][b][s] == COND) begin
        cond[s]    = 1'b1;
        outcome    = cond_outcome(t, b, s, r.outcomes);
        r.outcomes = {r.outcomes[62:0], outcome};
        if (outcome) begin
          taken   = 1'b1;
          is_cond = 1'b1;
          target  = position_va(t, br_target[t][b][s][0]);
        end
      end else if (br_kind[t][b][s] == JUMP) begin
        taken  = 1'b1;
        target = position_va(t, br_target[t][b][s][0]);
      end else if (br_kind[t][b][s] == IND) begin
        taken  = 1'b1;
        is_ind = 1'b1;
        target = position_va(t, br_target[t][b][s][indirect_pick(t, b, s)]);
      end
      if (taken) begin
        ts   = s;
        stop = s;
        break;
      end
      if (s == pe) begin
        stop = s;
        break;
      end
    end

    if (taken) begin
      r.next_va    = target;
      r.mispredict = !(pe == ts && e.next_va == target);
    end else if (pe < 8 && stop == pe) begin
      r.next_va    = block_va + 48'(4 * (pe + 1));
      r.mispredict = 1'b1;
    end else begin
      r.next_va    = block_va + 48'd32;
      r.mispredict = 1'b0;
    end
    write_btb   = taken && (!e.branches[ts] || (pe == ts && e.next_va != target) || (is_ind && pe != ts));
    r.packet    = {2'b00, 1'(t), e.id, e.va[47:2], cond, taken, 3'(ts), is_ind, is_cond, target[47:2],
                   write_btb, 13'd0};
    r.last_slot = 4'(stop);
    return r;
  endfunction

  function automatic void commit(input int t, input ftq_t e, input exec_t r);
    int b;
    b = int'(e.va - base[t]) / 32;
    for (int s = int'(e.va[4:2]); s <= int'(r.last_slot); s++)
      if (br_kind[t][b][s] != NONE)
        br_count[t][b][s]++;
    outcome_log[t] = r.outcomes;
  endfunction

  //----------------------------------------------------------------------------
  // Output comparison
  //----------------------------------------------------------------------------
  function automatic void compare(input string port, input logic [127:0] expected, input logic [127:0] actual);
    if (expected !== actual)
      fail($sformatf("port %s expected %0h actual %0h", port, expected, actual));
  endfunction

  function automatic void compare_core();
    compare("fetch_valid", 128'(m_fetch_valid), 128'(d_fetch_valid));
    if (m_fetch_valid) begin
      compare("fetch_tid", 128'(m_fetch_tid), 128'(d_fetch_tid));
      compare("fetch_va", 128'(m_fetch_va), 128'(d_fetch_va));
    end
    compare("pred_valid", 128'(m_pred_valid), 128'(d_pred_valid));
    if (m_pred_valid) begin
      compare("pred_tid", 128'(m_pred_tid), 128'(d_pred_tid));
      compare("pred_id", 128'(m_pred_id), 128'(d_pred_id));
      compare("pred_va", 128'(m_pred_va), 128'(d_pred_va));
      compare("pred_next_va", 128'(m_pred_next_va), 128'(d_pred_next_va));
      compare("pred_branches", 128'(m_pred_branches), 128'(d_pred_branches));
      compare("pred_taken", 128'(m_pred_taken), 128'(d_pred_taken));
    end
    compare("ovr_valid", 128'(m_ovr_valid), 128'(d_ovr_valid));
    if (m_ovr_valid) begin
      compare("ovr_tid", 128'(m_ovr_tid), 128'(d_ovr_tid));
      compare("ovr_id", 128'(m_ovr_id), 128'(d_ovr_id));
      compare("ovr_taken", 128'(m_ovr_taken), 128'(d_ovr_taken));
      compare("ovr_va", 128'(m_ovr_va), 128'(d_ovr_va));
    end
    compare("upd_ready", 128'(m_upd_ready), 128'(d_upd_ready));

    // scan_out is tied low in the RTL and carries the stitched chains in the
    // layout's netlist, so its functional-mode value is left unchecked
  endfunction

  //----------------------------------------------------------------------------
  // Core clock process: checks, back end, fetch target queue, drive
  //----------------------------------------------------------------------------
  always @(posedge clk)
    ack_view <= {ack_view[0], d_key_ack};

  always @(negedge clk) begin : core_side
    logic        redirect;
    logic        redirect_tid;
    logic [4:0]  redirect_ckpt;
    logic [47:0] redirect_va;
    logic        redirect_known;
    logic        pair_second;
    logic        transfer;
    int          t;
    int          found;
    ftq_t        e;
    exec_t       r;
    int          order;
    int          kept;
    logic        stray;

    if (started === 1'b1) begin
      cyc++;

      // Reset bookkeeping: judge nothing before reset has acted
      if (!rst_n)
        reset_low_edges++;
      if (reset_low_edges >= 2)
        check_core = 1'b1;
      if (check_core)
        compare_core();

      // Key acknowledges seen by the key manager
      for (int i = 0; i < 2; i++) begin
        if (seen_ack_seq[i] != key_ack_seq[i]) begin
          seen_ack_seq[i] = key_ack_seq[i];
          key_seen[i]     = 1'b1;
          thread_stop(i);
        end
      end

      redirect       = 1'b0;
      redirect_tid   = 1'b0;
      redirect_ckpt  = '0;
      redirect_va    = '0;
      redirect_known = 1'b0;
      pair_second    = 1'b0;

      if (!check_core) begin
        redir_valid = 1'b0;
        upd_valid   = 1'b0;
        pred_ready  = 1'b0;
      end else if (core_reset_cycles > 0 || core_in_reset) begin
        //------------------------------------------------------------------
        // Core reset: junk on every input while the core is in reset
        //------------------------------------------------------------------
        redir_valid = pick(2) == 1;
        redir_tid   = 1'(pick(2));
        redir_ckpt  = 5'(pick(32));
        redir_va    = {rnd(), rnd()};
        upd_valid   = pick(2) == 1;
        upd_data    = {rnd(), rnd(), rnd(), rnd()};
        pred_ready  = pick(2) == 1;
        if (core_reset_cycles > 0) begin
          rst_n = 1'b0;
          core_reset_cycles--;
          if (!core_in_reset) begin
            // The core samples this cycle's inputs before it enters reset
            redir_valid = 1'b0;
            upd_valid   = 1'b0;
            pred_ready  = 1'b0;
            for (int i = 0; i < 2; i++) begin
              thread_stop(i);
              key_seen[i] = 1'b0;
            end
            pkt_count = 0;
            dir_count = 0;
          end
          core_in_reset = 1'b1;
        end else begin
          // Released: a redirect of thread 0, which has no key, goes in the first cycle
          rst_n         = 1'b1;
          core_in_reset = 1'b0;
          core_released = 1'b1;
          push_redirect(0, entry_point(0), 1'b1);
        end
        taken_last      = 1'b0;
        pred_taken_last = 1'b0;
        for (int i = 0; i < 8; i++)
          fetch_hist_valid[i] = 1'b0;
      end else begin
        //------------------------------------------------------------------
        // Protocol checks
        //------------------------------------------------------------------
        if (taken_last && d_upd_ready)
          fail("upd_ready high in the cycle after a packet was taken");
        if (d_fetch_valid) begin
          t = int'(d_fetch_tid);
          n_fetch++;
          if (!key_seen[t])
            fail($sformatf("thread %0d predicted without a valid key", t));
          else if (wait_start[t])
            fail($sformatf("thread %0d predicted before its starting redirect", t));
          live_since[t] = -1;
        end

        // The sweep after a core reset takes 256 cycles, so a thread started
        // after key_ack issues well within 400
        for (int i = 0; i < 2; i++) begin
          if (live_since[i] >= 0 && cyc - live_since[i] > 400) begin
            fail($sformatf("thread %0d issued nothing in 400 cycles after key_ack and its starting redirect", i));
            live_since[i] = -1;
          end
        end

        //------------------------------------------------------------------
        // Starting redirect as soon as key_ack has passed the synchronizer
        //------------------------------------------------------------------
        for (int i = 0; i < 2; i++) begin
          if (start_at_ack[i] != 0 && key_ack_seq[i] >= start_at_ack[i] && ack_view[1]) begin
            push_redirect(i, entry_point(i), 1'b1);
            run_thread[i]   = 1;
            start_at_ack[i] = 0;
            live_since[i]   = cyc;
            n_reinstall++;
          end
        end

        //------------------------------------------------------------------
        // Back end: directed redirects first, then one block per thread
        //------------------------------------------------------------------
        if (dir_count > 0) begin
          t              = int'(dir_tid[dir_head]);
          redirect       = 1'b1;
          redirect_tid   = 1'(t);
          redirect_va    = dir_va[dir_head];
          redirect_known = !dir_start[dir_head] && last_exec_valid[t];
          redirect_ckpt  = dir_given[dir_head] ? dir_ckpt[dir_head] :
                           redirect_known ? last_exec_id[t] : 5'(pick(32));
          if (dir_given[dir_head]) begin
            watch_armed[t] = 1'b1;
            watch_va[t]    = redirect_va;
          end
          if (dir_start[dir_head]) begin
            wait_start[t] = 1'b0;
            arch_pc[t]    = redirect_va;
          end else begin
            redirect_va = arch_pc[t];
          end
          dir_head  = (dir_head + 1) % 8;
          dir_count = dir_count - 1;
        end

        // Second redirect of a pair, naming a block that the first one's cut
        // has freed. The thread restarts with every entry free, so its queued
        // packets and the ids it has trained are dropped here.
        for (int i = 0; i < 2 && !redirect; i++) begin
          if (pair_next[i] == cyc && run_thread[i] == 1 && !wait_start[i]) begin
            redirect       = 1'b1;
            redirect_tid   = 1'(i);
            redirect_va    = arch_pc[i];
            redirect_ckpt  = pair_second_id[i];
            redirect_known = 1'b1;
            pair_second    = 1'b1;
            n_pair++;
            packets_flush(i);
            trained_valid[i] = '0;
          end
        end

        // Redirect with an override in flight, or the cycle after it
        for (int i = 0; i < 2 && !redirect; i++) begin
          if (collide_next[i] == cyc && last_exec_valid[i] && run_thread[i] == 1 && !wait_start[i]) begin
            redirect       = 1'b1;
            redirect_tid   = 1'(i);
            redirect_va    = arch_pc[i];
            redirect_ckpt  = last_exec_id[i];
            redirect_known = 1'b1;
            n_collide++;
          end
        end
        if (!redirect && collide_mode != 0 && m_ovr_hint) begin
          t = int'(m_ovr_hint_tid);
          if (last_exec_valid[t] && run_thread[t] == 1 && !wait_start[t] && r1_phase[t] == 0) begin
            if (collide_mode == 2 && pick(2) == 1) begin
              collide_next[t] = cyc + 1;
            end else begin
              redirect       = 1'b1;
              redirect_tid   = 1'(t);
              redirect_va    = arch_pc[t];
              redirect_ckpt  = last_exec_id[t];
              redirect_known = 1'b1;
              n_collide++;
            end
          end
        end

        // Redirect in an ovr_ cycle naming the block delivered after the
        // overridden one. The queue drops the ovr_ and keeps both blocks.
        kept = 0;
        if (!redirect && younger_percent > 0 && d_ovr_valid) begin
          t = int'(d_ovr_tid);
          if (run_thread[t] == 1 && !wait_start[t] && r1_phase[t] == 0 && pick(100) < younger_percent) begin
            for (int i = 0; i + 1 < ftq_count[t]; i++)
              if (ftq[t][(ftq_head[t] + i) % FTQ_SIZE].id == d_ovr_id)
                kept = i + 2;
            if (kept > 0) begin
              e                = ftq[t][(ftq_head[t] + kept - 1) % FTQ_SIZE];
              redirect         = 1'b1;
              redirect_tid     = 1'(t);
              redirect_va      = e.next_va;
              redirect_ckpt    = e.id;
              redirect_known   = 1'b1;
              younger_armed[t] = 1'b1;
              younger_id[t]    = d_ovr_id;
              n_younger++;
            end
          end
        end

        // Redirect naming an entry whose packet has been taken
        for (int i = 0; i < 2; i++) begin
          if (r1_phase[i] == 3) begin
            if (r1_wait[i] > 0)
              r1_wait[i]--;
            else if (!redirect) begin
              redirect       = 1'b1;
              redirect_tid   = 1'(i);
              redirect_va    = arch_pc[i];
              redirect_ckpt  = r1_id[i];
              redirect_known = 1'b1;
              r1_phase[i]    = 0;
              n_r1++;
            end
          end
        end

        // Random refetch redirects
        for (int i = 0; i < 2 && !redirect; i++) begin
          if (replay_percent > 0 && pick(1000) < replay_percent && last_exec_valid[i] &&
              run_thread[i] == 1 && !wait_start[i] && r1_phase[i] == 0) begin
            redirect       = 1'b1;
            redirect_tid   = 1'(i);
            redirect_va    = arch_pc[i];
            redirect_ckpt  = last_exec_id[i];
            redirect_known = 1'b1;
          end
        end

        // Redirect naming the entry before the next to last one trained,
        // which that packet has freed, so the thread restarts with every
        // entry free. The update channel then pauses, and the thread fills
        // all 32 entries before it stops.
        for (int i = 0; i < 2 && !redirect; i++) begin
          if (stale_armed[i] && trained_valid[i][1] && last_exec_valid[i] && run_thread[i] == 1 && !wait_start[i] &&
              r1_phase[i] == 0) begin
            redirect       = 1'b1;
            redirect_tid   = 1'(i);
            redirect_va    = arch_pc[i];
            redirect_ckpt  = trained_id[i][1] - 5'd1;
            redirect_known = 1'b0;
            stale_armed[i] = 1'b0;
            hold_cycles    = 80;
            n_stale++;

            // The packets still queued for the thread name entries that this
            // redirect frees, and its new blocks take those ids again during
            // the pause, so they are dropped here
            packets_flush(i);
          end
        end

        order = pick(2);
        for (int k = 0; k < 2; k++) begin
          t = k ^ order;
          if (run_thread[t] == 0 || wait_start[t] || ftq_count[t] == 0 || r1_phase[t] >= 2)
            continue;
          if (redirect && redirect_tid == 1'(t))
            continue;
          e = ftq[t][ftq_head[t]];
          if (cyc < int'(e.delivered) + 4 + int'(e.id % 3))
            continue;
          if (e.va != arch_pc[t]) begin
            fail($sformatf("thread %0d block %h is off the executed path %h", t, e.va, arch_pc[t]));
            continue;
          end
          r = execute(t, e);
          if (r.mispredict && (redirect || run_thread[t] == 2))
            continue;
          commit(t, e, r);
          ftq_head[t]        = (ftq_head[t] + 1) % FTQ_SIZE;
          ftq_count[t]       = ftq_count[t] - 1;
          arch_pc[t]         = r.next_va;
          last_exec_valid[t] = 1'b1;
          last_exec_id[t]    = e.id;
          if (r.mispredict || pkt_count < pkt_limit || r1_phase[t] == 1) begin
            push_packet(r.packet);
            if ($countones(r.packet[73:66]) >= 2)
              n_two_cond++;
          end
          if (r1_phase[t] == 1) begin
            r1_phase[t] = 2;
            r1_id[t]    = e.id;
          end
          if (r.mispredict) begin
            n_mispredict++;
            if (younger_armed[t] && e.id == younger_id[t])
              n_repair++;
            redirect       = 1'b1;
            redirect_tid   = 1'(t);
            redirect_va    = r.next_va;
            redirect_ckpt  = e.id;
            redirect_known = 1'b1;
          end

          // First redirect of a pair: a refetch after a correct block while
          // a younger block is delivered, which its cut frees
          if (!r.mispredict && !redirect && pair_armed[t] && ftq_count[t] > 0 && run_thread[t] == 1 &&
              r1_phase[t] == 0 && !stale_armed[t]) begin
            redirect          = 1'b1;
            redirect_tid      = 1'(t);
            redirect_va       = r.next_va;
            redirect_ckpt     = e.id;
            redirect_known    = 1'b1;
            pair_armed[t]     = 1'b0;
            pair_next[t]      = cyc + 1;
            pair_first_id[t]  = e.id;
            pair_second_id[t] = ftq[t][(ftq_head[t] + ftq_count[t] - 1) % FTQ_SIZE].id;
          end
        end

        //------------------------------------------------------------------
        // Override of an accepted block
        //------------------------------------------------------------------
        if (d_ovr_valid) begin
          t = int'(d_ovr_tid);
          n_ovr++;
          if (!(redirect && redirect_tid == d_ovr_tid)) begin
            found = -1;
            for (int i = 0; i < ftq_count[t]; i++)
              if (ftq[t][(ftq_head[t] + i) % FTQ_SIZE].id == d_ovr_id)
                found = i;
            if (found < 0) begin
              fail($sformatf("ovr_ names block %0d of thread %0d, which the queue does not hold", d_ovr_id, t));
            end else begin
              e = ftq[t][(ftq_head[t] + found) % FTQ_SIZE];
              if (!fetch_hist_valid[(cyc - 3) % 8] || fetch_hist_tid[(cyc - 3) % 8] != d_ovr_tid ||
                  fetch_hist_va[(cyc - 3) % 8] != e.va)
                fail($sformatf("ovr_ of block %0d of thread %0d is not at the third edge after its fetch_va", d_ovr_id, t));
              if (!one_hot0(d_ovr_taken) || (d_ovr_taken & ~e.branches) != 8'd0)
                fail($sformatf("ovr_taken %b is not one slot of the branch mask %b", d_ovr_taken, e.branches));
              if (d_ovr_taken == 8'd0 && d_ovr_va != fall_through(e.va))
                fail("ovr_ falls through to an address that is not the next block");
              if (watch_done[t] && d_ovr_id == watch_id[t])
                watch_final[t] = d_ovr_taken;
              e.taken   = d_ovr_taken;
              e.next_va = d_ovr_va;
              ftq[t][(ftq_head[t] + found) % FTQ_SIZE] = e;
              ftq_count[t]       = found + 1;
              expect_valid[t]    = 1'b1;
              expect_va[t]       = d_ovr_va;
              expect_id_valid[t] = 1'b1;
              expect_id[t]       = d_ovr_id + 5'd1;
            end
          end
        end
        if (m_ovr_hint)
          n_hint++;

        //------------------------------------------------------------------
        // Fetch target queue intake
        //------------------------------------------------------------------
        case (ready_mode)
          0:       pred_ready = 1'b1;
          1:       pred_ready = pick(100) < ready_percent;
          default: pred_ready = !pred_taken_last && pick(100) < ready_percent;
        endcase
        if (ftq_count[0] + ftq_count[1] >= ftq_limit)
          pred_ready = 1'b0;
        transfer        = d_pred_valid && pred_ready;
        pred_taken_last = transfer;
        if (transfer) begin
          t = int'(d_pred_tid);
          n_pred++;
          if (!one_hot0(d_pred_taken) || (d_pred_taken & ~d_pred_branches) != 8'd0)
            fail($sformatf("pred_taken %b is not one slot of pred_branches %b", d_pred_taken, d_pred_branches));
          if ((d_pred_branches & ((8'd1 << d_pred_va[4:2]) - 8'd1)) != 8'd0)
            fail($sformatf("pred_branches %b holds a slot before the start slot %0d", d_pred_branches, d_pred_va[4:2]));
          if (d_pred_taken == 8'd0 && d_pred_next_va != fall_through(d_pred_va))
            fail("pred_ falls through to an address that is not the next block");

          // In issue order, each block once
          found = -1;
          for (int i = 0; i < issue_count[t] && found < 0; i++)
            if (issue_log[t][(issue_head[t] + i) % ISSUE_LOG] == d_pred_va)
              found = i;
          if (found < 0) begin
            fail($sformatf("thread %0d delivered %h, which was not issued after its previous delivery", t, d_pred_va));
          end else begin
            issue_head[t]  = (issue_head[t] + found + 1) % ISSUE_LOG;
            issue_count[t] = issue_count[t] - found - 1;
          end

          if (!(redirect && redirect_tid == d_pred_tid)) begin
            if (watch_armed[t] && d_pred_va == watch_va[t]) begin
              watch_armed[t]    = 1'b0;
              watch_done[t]     = 1'b1;
              watch_id[t]       = d_pred_id;
              watch_loop[t]     = d_pred_taken;
              watch_final[t]    = d_pred_taken;
              watch_branches[t] = d_pred_branches;
            end
            if (expect_valid[t] && d_pred_va != expect_va[t])
              fail($sformatf("thread %0d delivered %h where its path continues at %h", t, d_pred_va, expect_va[t]));
            if (expect_id_valid[t] && d_pred_id != expect_id[t])
              fail($sformatf("thread %0d delivered queue id %0d where %0d follows", t, d_pred_id, expect_id[t]));
            if (pair_watch[t] && d_pred_id == expect_id[t])
              n_pair_restart++;
            pair_watch[t] = 1'b0;
            if (ftq_count[t] == FTQ_SIZE) begin
              fail("fetch target queue model overflow");
            end else begin
              e.id        = d_pred_id;
              e.va        = d_pred_va;
              e.next_va   = d_pred_next_va;
              e.branches  = d_pred_branches;
              e.taken     = d_pred_taken;
              e.delivered = 32'(cyc);
              ftq[t][(ftq_head[t] + ftq_count[t]) % FTQ_SIZE] = e;
              ftq_count[t]++;
            end
            expect_valid[t]    = 1'b1;
            expect_va[t]       = d_pred_next_va;
            expect_id_valid[t] = 1'b1;
            expect_id[t]       = d_pred_id + 5'd1;
          end
        end

        // Issue log, after the deliveries of this cycle
        if (d_fetch_valid) begin
          t = int'(d_fetch_tid);
          if (issue_count[t] == ISSUE_LOG) begin
            issue_head[t]  = (issue_head[t] + 1) % ISSUE_LOG;
            issue_count[t] = issue_count[t] - 1;
          end
          issue_log[t][(issue_head[t] + issue_count[t]) % ISSUE_LOG] = d_fetch_va;
          issue_count[t]++;
        end
        fetch_hist_valid[cyc % 8] = d_fetch_valid;
        fetch_hist_tid[cyc % 8]   = d_fetch_tid;
        fetch_hist_va[cyc % 8]    = d_fetch_va;

        //------------------------------------------------------------------
        // Redirect of this cycle: the queue drops the thread's blocks
        //------------------------------------------------------------------
        redir_valid = redirect;
        redir_tid   = redirect_tid;
        redir_ckpt  = redirect ? redirect_ckpt : 5'(pick(32));
        redir_va    = redirect ? redirect_va : {rnd(), rnd()};
        if (redirect) begin
          t = int'(redirect_tid);
          n_redirect++;
          if (kept > 0) begin
            ftq_count[t] = kept;
          end else begin
            ftq_flush(t);
            younger_armed[t] = 1'b0;
          end
          expect_valid[t]    = 1'b1;
          expect_va[t]       = redirect_va;
          expect_id_valid[t] = redirect_known;
          expect_id[t]       = redirect_ckpt + 5'd1;
          collide_next[t]    = 0;
          pair_watch[t]      = pair_second;

          // After a pair the next block takes the entry after the first
          // redirect's block, where that redirect's cut left the tail
          if (pair_second)
            expect_id[t] = pair_first_id[t] + 5'd1;
        end

        //------------------------------------------------------------------
        // Update channel
        //------------------------------------------------------------------
        for (int i = 0; i < 2; i++)
          if (r1_phase[i] == 2 && packets_of(i) == 0) begin
            r1_phase[i] = 3;
            r1_wait[i]  = 5 + pick(3);
          end
        upd_valid = pkt_count > 0 && pick(100) < offer_percent;
        if (hold_cycles > 0) begin
          upd_valid = 1'b0;
          hold_cycles--;
        end
        upd_data  = upd_valid ? pkt_data[pkt_head] : {rnd(), rnd(), rnd(), rnd()};
        if (filler && pkt_count == 0) begin
          // A reserved packet kind, taken and ignored, keeps the channel busy
          upd_valid = 1'b1;
          upd_data  = {1'(pick(2)), 1'b1, 126'(rnd64())};
        end
        if (core_released) begin
          // First cycle after a core reset: a transfer offered on every port
          upd_valid     = 1'b1;
          if (pkt_count == 0)
            upd_data = {2'b10, 1'b1, 3'b111, 1'b0, 6'd0, 115'd0};
          pred_ready    = 1'b1;
          core_released = 1'b0;
        end

        // A packet naming the entry after the newest delivered block of a
        // thread whose override fires. It reaches U1 in the ovr_ cycle, where
        // a redirect may cancel the override's cut, and names a free entry
        // either way.
        stray = 1'b0;
        if (younger_percent > 0 && m_ovr_hint && hold_cycles == 0 && ftq_count[int'(m_ovr_hint_tid)] > 0) begin
          t         = int'(m_ovr_hint_tid);
          e         = ftq[t][(ftq_head[t] + ftq_count[t] - 1) % FTQ_SIZE];
          upd_valid = 1'b1;
          upd_data  = {2'b00, 1'(t), e.id + 5'd1, 120'({rnd(), rnd(), rnd(), rnd()})};
          stray     = 1'b1;
        end

        taken_last = upd_valid && d_upd_ready;
        if (taken_last && stray) begin
          n_updates++;
          n_free++;
        end else if (taken_last) begin
          n_updates++;
          if (pkt_count > 0 && pkt_training[pkt_head] && upd_data == pkt_data[pkt_head]) begin
            t                = int'(pkt_tid[pkt_head]);
            trained_valid[t] = {trained_valid[t][0], 1'b1};
            trained_id[t]    = '{pkt_data[pkt_head][124:120], trained_id[t][0]};
          end
          if (pkt_count > 0) begin
            pkt_head  = (pkt_head + 1) % PKT_SIZE;
            pkt_count = pkt_count - 1;
          end
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Key manager on key_clk
  //----------------------------------------------------------------------------
  logic        job_tid [8];
  logic [63:0] job_key [8];
  int          job_head;
  int          job_count;
  int          key_state;
  int          key_ack_seq [2];
  int          key_reset_cycles;
  logic        key_in_reset;
  int          key_reset_low;
  logic        check_key;
  logic        key_ack_last;
  logic        key_req_last;
  int          req_age;

  always @(negedge key_clk) begin : key_side
    if (started === 1'b1) begin
      key_cyc++;
      if (!key_rst_n)
        key_reset_low++;
      if (key_reset_low >= 2)
        check_key = 1'b1;
      if (key_req_last)
        req_age++;
      if (check_key) begin
        compare("key_ack", 128'(m_key_ack), 128'(d_key_ack));
        if (d_key_ack && !key_ack_last && !key_req_last)
          fail("key_ack rose while key_req was low");

        // key_ack needs the acceptance edge, then two ack_sync edges and
        // its own after the install, so it never rises within four edges
        // of key_req
        if (d_key_ack && !key_ack_last && key_req_last && req_age < 4)
          fail($sformatf("key_ack rose %0d key_clk edges after key_req, before the key can be installed", req_age));
        if (!d_key_ack && key_ack_last && key_req_last && key_rst_n)
          fail("key_ack fell while key_req was high");
      end
      key_ack_last = d_key_ack;

      if (key_reset_cycles > 0) begin
        key_rst_n     = 1'b0;
        key_req       = 1'b0;
        key_state     = 0;
        key_in_reset  = 1'b1;
        key_reset_cycles--;
      end else if (key_in_reset) begin
        key_rst_n    = 1'b1;
        key_in_reset = 1'b0;
      end else if (key_rst_n) begin
        // The next request goes up at the edge that sees key_ack low
        if (key_state == 2 && !d_key_ack)
          key_state = 0;
        case (key_state)
          0: begin
            if (job_count > 0 && !d_key_ack) begin
              key_req   = 1'b1;
              key_tid   = job_tid[job_head];
              key_data  = job_key[job_head];
              key_state = 1;
              req_age   = 0;
            end else begin
              key_req  = 1'b0;
              key_tid  = 1'(pick(2));
              key_data = rnd64();
            end
          end
          1: begin
            if (d_key_ack) begin
              key_req = 1'b0;
              key_ack_seq[int'(key_tid)]++;
              job_head  = (job_head + 1) % 8;
              job_count = job_count - 1;
              key_state = 2;
            end
          end
        endcase
      end
      key_req_last = key_req;
    end
  end

  //----------------------------------------------------------------------------
  // Sequencer helpers
  //----------------------------------------------------------------------------
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic key_cycles(input int n);
    repeat (n) @(posedge key_clk);
  endtask

  function automatic void push_key(input int t, input logic [63:0] k);
    job_tid[(job_head + job_count) % 8] = 1'(t);
    job_key[(job_head + job_count) % 8] = k;
    job_count++;
  endfunction

  function automatic void push_redirect(input int t, input logic [47:0] va, input logic start);
    dir_tid[(dir_head + dir_count) % 8]   = 1'(t);
    dir_va[(dir_head + dir_count) % 8]    = va;
    dir_start[(dir_head + dir_count) % 8] = start;
    dir_given[(dir_head + dir_count) % 8] = 1'b0;
    dir_count++;
  endfunction

  function automatic logic [47:0] entry_point(input int t);
    return position_va(t, 8 * pick(4) + pick(2) * pick(8));
  endfunction

  task automatic wait_key(input int t, input int ack_count);
    int limit;
    limit = 0;
    while (key_ack_seq[t] == ack_count && limit < 2000) begin
      cycles(1);
      limit++;
    end
    if (key_ack_seq[t] == ack_count)
      fail($sformatf("key_ack for thread %0d never came", t));
    cycles(2);
  endtask

  // Install a key, then send the starting redirect
  task automatic start_thread(input int t);
    int ack_count;
    ack_count = key_ack_seq[t];
    push_key(t, rnd64());
    wait_key(t, ack_count);
    push_redirect(t, entry_point(t), 1'b1);
    cycles(1);
    run_thread[t] = 1;
  endtask

  // Stop the back end of a thread and let its packets pass the pipeline
  task automatic drain(input int t);
    run_thread[t] = 0;
    while (packets_of(t) != 0)
      cycles(1);
    cycles(6);
  endtask

  task automatic core_reset(input int n);
    core_reset_cycles = n;
    cycles(n + 2);
  endtask

  function automatic int jobs_of(input int t);
    int n;
    n = 0;
    for (int i = 0; i < job_count; i++)
      if (job_tid[(job_head + i) % 8] == 1'(t))
        n++;
    return n;
  endfunction

  // Core reset with a new request for each key, and each thread started as
  // soon as the back end sees its key_ack
  task automatic reset_reinstall(input int n);
    int limit;
    for (int t = 0; t < 2; t++) begin
      push_key(t, rnd64());
      start_at_ack[t] = key_ack_seq[t] + jobs_of(t);
    end
    core_reset(n);
    limit = 0;
    while ((start_at_ack[0] != 0 || start_at_ack[1] != 0 || live_since[0] >= 0 || live_since[1] >= 0) &&
           limit < 1500) begin
      cycles(1);
      limit++;
    end
    if (limit == 1500)
      fail("a thread did not start again after a core reset in a key handshake");
  endtask

  task automatic send_config(input logic en_ind, input logic [2:0] en_tagged, input logic useful_reset,
                             input logic [5:0] thresholds);
    push_packet({2'b10, en_ind, en_tagged, useful_reset, thresholds, rnd(), rnd(), rnd(), 19'(rnd())});
  endtask

  //----------------------------------------------------------------------------
  // Directed table phases on thread 0
  //----------------------------------------------------------------------------
  // Every directed block is a restart block, indexed with h = 0, so its tagged
  // row and tag are the same in all three tables and follow from its address
  // and the key alone. Each block holds one conditional branch (the choice
  // phase aside) whose taken target has address bit 31 set, where no directed
  // block has a BTB entry.
  logic [63:0] table_key;
  logic [2:0]  table_enables;
  logic [5:0]  table_thresholds;
  logic        low_used [2][128];
  int          next_page;

  function automatic logic [7:0] restart_row(input logic [47:0] va);
    return {va[47], va[11:5] ^ va[18:12] ^ table_key[46:40]};
  endfunction

  function automatic logic [8:0] restart_tag(input logic [47:0] va);
    return va[13:5] ^ va[22:14] ^ table_key[55:47];
  endfunction

  function automatic logic [47:0] landing(input logic [47:0] va);
    return {va[47:32], 1'b1, va[30:5], 5'd0};
  endfunction

  // A block in tagged row {kernel, row}, on a BTB row of its own. The low
  // address bits pick the BTB, choice and biased rows, the middle ones the
  // tagged row, and the page keeps the BTB tags apart.
  function automatic logic [47:0] directed_va(input logic kernel, input int row, input int page, input int low);
    logic [6:0] middle;
    middle = 7'(row) ^ 7'(low) ^ table_key[46:40];
    return {kernel, 15'd0, 13'(page), middle, 7'(low), 5'd0};
  endfunction

  function automatic int take_low(input logic kernel, input int choice_low);
    for (int i = 0; i < 128; i++) begin
      int low;
      low = (i * 37 + 11) % 128;
      if (!low_used[kernel][low] && (choice_low < 0 || ((low % 32) ^ int'(table_key[31:27])) == choice_low)) begin
        low_used[kernel][low] = 1'b1;
        return low;
      end
    end
    fail("directed blocks have used up the BTB rows");
    return 0;
  endfunction

  // Blocks of one tagged row with tags that differ from each other and from
  // the swept entries
  task automatic row_blocks(input logic kernel, input int row, input int count, output logic [47:0] va [5]);
    next_page++;
    for (int i = 0; i < count; i++) begin
      logic fresh;
      do begin
        va[i] = directed_va(kernel, row, next_page, take_low(kernel, -1));
        fresh = restart_tag(va[i]) != '0;
        for (int j = 0; j < i; j++)
          if (restart_tag(va[j]) == restart_tag(va[i]))
            fresh = 1'b0;
      end while (!fresh);
      if (restart_row(va[i]) != 8'({kernel, 7'(row)}))
        fail($sformatf("directed block %h misses tagged row %0d", va[i], row));
    end
  endtask

  function automatic logic [127:0] training(input logic [4:0] id, input logic [47:0] va, input logic [7:0] conditional,
                                            input logic taken, input int slot, input logic write_btb);
    logic [47:0] target;
    target = landing(va);
    return {2'b00, 1'b0, id, va[47:2], conditional, taken, 3'(slot), 1'b0, 1'b1, target[47:2], write_btb, 13'd0};
  endfunction

  // Send one packet and let it pass the tagged rewrite
  task automatic send_wait(input logic [127:0] data);
    push_packet(data);
    while (pkt_count > 0)
      cycles(1);
    cycles(8);
  endtask

  // Redirect thread 0 to a block, naming the last visited entry, and wait for
  // the block's delivery and any override of it
  task automatic visit(input logic [47:0] va);
    int limit;
    dir_tid[(dir_head + dir_count) % 8]   = 1'b0;
    dir_va[(dir_head + dir_count) % 8]    = va;
    dir_start[(dir_head + dir_count) % 8] = 1'b1;
    dir_given[(dir_head + dir_count) % 8] = 1'b1;
    dir_ckpt[(dir_head + dir_count) % 8]  = watch_id[0];
    dir_count++;
    watch_done[0] = 1'b0;
    limit = 0;
    while (!watch_done[0] && limit < 300) begin
      cycles(1);
      limit++;
    end
    if (!watch_done[0])
      fail($sformatf("directed block %h was not delivered", va));
    cycles(6);
  endtask

  // A packet that trains nothing frees the entries before the visited one
  task automatic free_older(input logic [47:0] va);
    send_wait(training(watch_id[0], va, 8'd0, 1'b0, 0, 1'b0));
  endtask

  task automatic set_tables(input logic [2:0] enables, input logic useful_reset);
    table_enables = enables;
    send_wait({2'b10, 1'b1, enables, useful_reset, table_thresholds, rnd(), rnd(), rnd(), 19'(rnd())});
  endtask

  task automatic install_branch(input logic [47:0] va, input int slot);
    send_wait(training(watch_id[0], va, 8'd0, 1'b1, slot, 1'b1));
  endtask

  // The packet names the oldest entry of a full queue: the entries before the
  // block are freed first, and the thread then fills the other 31
  task automatic train(input logic [47:0] va, input int slot, input logic outcome);
    visit(va);
    free_older(va);
    cycles(24);
    send_wait(training(watch_id[0], va, 8'd1 << slot, outcome, slot, 1'b0));
  endtask

  // Move the base prediction of a slot to a direction, with the tagged tables
  // off so that they neither provide nor allocate
  task automatic steer(input logic [47:0] va, input int slot, input logic direction);
    logic [2:0] enables;
    enables = table_enables;
    set_tables(3'b000, 1'b0);
    for (int i = 0; i < 8; i++) begin
      visit(va);
      if (watch_loop[0][slot] == direction)
        break;
      send_wait(training(watch_id[0], va, 8'd1 << slot, direction, slot, 1'b0));
    end
    if (watch_loop[0][slot] != direction)
      fail($sformatf("base prediction of %h slot %0d does not move to %0d", va, slot, direction));
    free_older(va);
    set_tables(enables, 1'b0);
  endtask

  // Final direction of a slot with the base steered against the direction of
  // the entry under test, so that the entry shows only if it provides
  task automatic probe(input string what, input logic [47:0] va, input int slot, input logic [2:0] enables,
                       input logic direction, input logic present);
    steer(va, slot, !direction);
    set_tables(enables, 1'b0);
    visit(va);
    if (watch_branches[0] != 8'd1 << slot)
      fail($sformatf("%s: block %h shows branches %b", what, va, watch_branches[0]));
    else if (watch_final[0][slot] != (present ? direction : !direction))
      fail($sformatf("%s: block %h predicts %0d", what, va, watch_final[0][slot]));
    free_older(va);
  endtask

  // Direction of the entry that build leaves in table n
  function automatic logic entry_direction(input int n);
    return n != 2;
  endfunction

  // Allocate the block into tables 1 to n in turn: the base mispredicts into
  // table 1 (counter 4), table 1 into table 2 (3), table 2 into table 3 (4)
  task automatic build(input logic [47:0] va, input int slot, input int n);
    steer(va, slot, 1'b0);
    set_tables(3'b001, 1'b0);
    train(va, slot, 1'b1);
    if (n >= 2) begin
      set_tables(3'b011, 1'b0);
      train(va, slot, 1'b0);
    end
    if (n >= 3) begin
      set_tables(3'b111, 1'b0);
      train(va, slot, 1'b1);
    end
    set_tables(3'b111, 1'b0);
  endtask

  // Provider right while the base is wrong sets the useful bit
  task automatic make_useful(input logic [47:0] va, input int slot, input int n);
    steer(va, slot, !entry_direction(n));
    train(va, slot, entry_direction(n));
  endtask

  //----------------------------------------------------------------------------
  // Choice selection on fresh tables
  //----------------------------------------------------------------------------
  // After the sweep and an install every choice counter is 2'b01, every
  // not-taken counter 2'b01 and every taken counter 2'b10, so a conditional
  // branch is predicted not taken unless the wrong table is chosen. Two blocks
  // of four branches cover the eight slots of every eighth of the choice rows.
  task automatic choice_phase();
    for (int part = 0; part < 16; part++) begin
      logic [47:0] va;
      int          first;
      first = 2 * (part % 2);
      va = directed_va(1'(part / 8), 0, 1000 + part, take_low(1'(part / 8), 8 * ((part / 2) % 4) + part % 8));
      visit(va);
      install_branch(va, first);
      install_branch(va, first + 1);
      install_branch(va, first + 4);
      install_branch(va, first + 5);
      visit(va);
      if (watch_branches[0] != (8'b0011_0011 << first) || watch_loop[0] != 8'd0)
        fail($sformatf("fresh block %h predicts %b of branches %b", va, watch_loop[0], watch_branches[0]));
      free_older(va);
    end
  endtask

  //----------------------------------------------------------------------------
  // Useful bits and row flags
  //----------------------------------------------------------------------------
  // One row of table n: a useful entry (first) is lost to the next allocation
  // after a useful-bit reset, an entry allocated and made useful after the
  // reset (second) survives the next allocation (third), and a provider update
  // after a second reset clears the useful bits of the other entries, so the
  // fourth block replaces the second.
  task automatic useful_phase(input int n, input int row);
    logic [47:0] va [5];
    int          slot;
    logic        direction;
    slot      = 1 + row % 7;
    direction = entry_direction(n);
    row_blocks(1'(row / 128), row % 128, 4, va);
    for (int i = 0; i < 4; i++) begin
      visit(va[i]);
      install_branch(va[i], slot);
    end

    build(va[0], slot, n);
    make_useful(va[0], slot, n);
    set_tables(3'b111, 1'b1);
    build(va[1], slot, n);
    make_useful(va[1], slot, n);
    build(va[2], slot, n);
    probe("entry behind a row flag", va[0], slot, 3'b111, direction, 1'b0);
    probe("useful entry after a flag clear", va[1], slot, 3'b111, direction, 1'b1);

    set_tables(3'b111, 1'b1);
    steer(va[2], slot, direction);
    train(va[2], slot, direction);
    build(va[3], slot, n);
    probe("entry cleared by a flagged rewrite", va[1], slot, 3'b111, direction, 1'b0);
    probe("entry of the flagged rewrite", va[2], slot, 3'b111, direction, 1'b1);
  endtask

  // A full row of table n refuses an allocation and keeps all four entries,
  // each of which then steps its counter once. After a useful-bit reset the
  // refused block takes entry 0.
  task automatic full_row_phase(input int n, input int row);
    logic [47:0] va [5];
    int          slot;
    logic        direction;
    logic [2:0]  below;
    slot      = 7 - row % 7;
    direction = entry_direction(n);
    below     = 3'((1 << n) - 1);
    row_blocks(1'(row / 128), row % 128, 5, va);
    for (int i = 0; i < 5; i++) begin
      visit(va[i]);
      install_branch(va[i], slot);
    end

    for (int i = 0; i < 4; i++) begin
      build(va[i], slot, n);
      make_useful(va[i], slot, n);
    end
    build(va[4], slot, n);
    for (int i = 0; i < 4; i++) begin
      set_tables(below, 1'b0);
      train(va[i], slot, !direction);
      probe("entry of a full row", va[i], slot, below, direction, 1'b1);
    end

    set_tables(3'b111, 1'b1);
    build(va[4], slot, n);
    probe("entry 0 after a reset", va[0], slot, 3'b111, direction, 1'b0);
    for (int i = 1; i < 5; i++)
      probe("entry kept after a reset", va[i], slot, 3'b111, direction, 1'b1);
  endtask

  //----------------------------------------------------------------------------
  // Table enables
  //----------------------------------------------------------------------------
  // A block with a table-1 entry taken and a table-2 entry not taken: while
  // table 2 is off it neither provides nor takes the allocation of a table-1
  // misprediction.
  task automatic enable_phase();
    logic [47:0] va [5];
    int          slot;
    slot = 6;
    row_blocks(1'b0, 77, 1, va);
    visit(va[0]);
    install_branch(va[0], slot);
    build(va[0], slot, 2);

    set_tables(3'b101, 1'b0);
    train(va[0], slot, 1'b1);
    train(va[0], slot, 1'b1);
    probe("table 2 off", va[0], slot, 3'b101, 1'b1, 1'b1);
    probe("tables 1 and 3 off", va[0], slot, 3'b010, 1'b0, 1'b1);
    probe("all tables on", va[0], slot, 3'b111, 1'b0, 1'b1);
    probe("table 1 alone", va[0], slot, 3'b001, 1'b1, 1'b1);
    set_tables(3'b111, 1'b0);
  endtask

  //----------------------------------------------------------------------------
  // Allocation thresholds
  //----------------------------------------------------------------------------
  // Table n gets threshold n, so it allocates at the (n+1)th request. Each
  // request is a misprediction of the table below, or of the base for table
  // 1. Between requests that provider is trained back without a
  // misprediction, so the new entry and the provider below it point in
  // opposite directions.
  task automatic threshold_phase();
    logic [47:0] va [3][5];
    int          slot;
    slot = 5;
    for (int n = 1; n <= 3; n++) begin
      row_blocks(1'b1, 40 + 9 * n, 1, va[n - 1]);
      visit(va[n - 1][0]);
      install_branch(va[n - 1][0], slot);
    end

    // Table 1 taken and saturated, table 2 not taken and saturated
    build(va[1][0], slot, 1);
    for (int i = 0; i < 3; i++)
      train(va[1][0], slot, 1'b1);
    build(va[2][0], slot, 2);
    set_tables(3'b011, 1'b0);
    for (int i = 0; i < 3; i++)
      train(va[2][0], slot, 1'b0);

    table_thresholds = {2'd3, 2'd2, 2'd1};
    set_tables(3'b111, 1'b0);

    // Table 1: the base mispredicts a taken branch
    for (int i = 0; i <= 1; i++) begin
      probe("table 1 below its threshold", va[0][0], slot, 3'b111, 1'b1, 1'b0);
      steer(va[0][0], slot, 1'b0);
      train(va[0][0], slot, 1'b1);
    end
    probe("table 1 at its threshold", va[0][0], slot, 3'b111, 1'b1, 1'b1);

    // Table 2: table 1 mispredicts a not-taken branch
    for (int i = 0; i <= 2; i++) begin
      probe("table 2 below its threshold", va[1][0], slot, 3'b111, 1'b0, 1'b0);
      train(va[1][0], slot, 1'b0);
      if (i < 2)
        train(va[1][0], slot, 1'b1);
    end
    probe("table 2 at its threshold", va[1][0], slot, 3'b111, 1'b0, 1'b1);

    // Table 3: table 2 mispredicts a taken branch
    for (int i = 0; i <= 3; i++) begin
      probe("table 3 below its threshold", va[2][0], slot, 3'b111, 1'b1, 1'b0);
      train(va[2][0], slot, 1'b1);
      if (i < 3)
        train(va[2][0], slot, 1'b0);
    end
    probe("table 3 at its threshold", va[2][0], slot, 3'b111, 1'b1, 1'b1);

    table_thresholds = '0;
    set_tables(3'b111, 1'b0);
  endtask

  //----------------------------------------------------------------------------
  // BTB ways of a shared row
  //----------------------------------------------------------------------------
  // Four blocks on one BTB row, each on a page of its own, with their branch
  // in the same slot. The first two find no equal entry and take the two
  // free ways. The third and fourth find no free way and replace the victim
  // way, which toggles in between, so only they remain.
  task automatic btb_way_phase(input int slot);
    logic [47:0] va [4];
    int          low;
    low = take_low(1'b0, -1);
    for (int i = 0; i < 4; i++) begin
      next_page++;
      va[i] = directed_va(1'b0, 0, next_page, low);
    end

    for (int i = 0; i < 2; i++) begin
      visit(va[i]);
      install_branch(va[i], slot);
    end
    for (int i = 0; i < 2; i++) begin
      visit(va[i]);
      if (watch_branches[0] != 8'd1 << slot)
        fail($sformatf("block %h shows branches %b after an install of another tag", va[i], watch_branches[0]));
    end

    for (int i = 2; i < 4; i++) begin
      visit(va[i]);
      install_branch(va[i], slot);
    end
    for (int i = 0; i < 4; i++) begin
      visit(va[i]);
      if (watch_branches[0] != ((i >= 2) ? 8'd1 << slot : 8'd0))
        fail($sformatf("block %h shows branches %b after two victim replacements", va[i], watch_branches[0]));
    end
    free_older(va[3]);
  endtask

  //----------------------------------------------------------------------------
  // Biased groups of a shared row
  //----------------------------------------------------------------------------
  // Block 0 saturates the taken-table counter of a slot in one group, and
  // block 1, in another group of the same biased row, then has the row
  // rewritten. One not-taken outcome must leave block 0 predicted taken.
  task automatic group_phase(input int group, input int slot);
    logic [47:0] va [2];
    int          low [2];
    logic [2:0]  enables;

    // Restart blocks use h = 0, so with VA[12] clear VA[11:8] picks the row
    // and VA[7:5] the group
    low[0] = -1;
    for (int high = 0; high < 16 && low[0] < 0; high++) begin
      int first;
      first = 8 * high + (group ^ int'(table_key[34:32]));
      for (int g = 1; g < 8 && low[0] < 0; g++) begin
        if (!low_used[0][first] && !low_used[0][first ^ g]) begin
          low[0] = first;
          low[1] = first ^ g;
        end
      end
    end
    if (low[0] < 0) begin
      fail("no two free BTB rows share a biased row");
      return;
    end
    for (int i = 0; i < 2; i++) begin
      low_used[0][low[i]] = 1'b1;
      next_page++;
      va[i] = {1'b0, 15'd0, 13'(next_page), 7'd0, 7'(low[i]), 5'd0};
      visit(va[i]);
      install_branch(va[i], slot);
    end

    enables = table_enables;
    set_tables(3'b000, 1'b0);

    // Six taken outcomes move the choice counter to the taken table and
    // that table's counter to 2'b11 from any start
    for (int i = 0; i < 6; i++)
      train(va[0], slot, 1'b1);

    // A direction change of block 1 rewrites the row
    visit(va[1]);
    train(va[1], slot, !watch_loop[0][slot]);

    train(va[0], slot, 1'b0);
    visit(va[0]);
    if (watch_loop[0][slot] != 1'b1)
      fail($sformatf("block %h slot %0d turns not taken after a rewrite of another group and one not-taken outcome",
                     va[0], slot));
    free_older(va[0]);
    set_tables(enables, 1'b0);
  endtask

  task automatic finish_test();
    $display("NOTE test %s: %0d cycles, %0d issued, %0d delivered, %0d overrides shown, %0d overrides fired,",
             test, cyc, n_fetch, n_pred, n_ovr, n_hint);
    $display("NOTE %0d redirects (%0d mispredictions, %0d with an override, %0d on trained entries, %0d on freed entries),",
             n_redirect, n_mispredict, n_collide, n_r1, n_stale);
    $display("NOTE %0d updates, %0d rows", n_updates, m_row_rewrites);
    $display("NOTE %0d packets with two or more conditional branches", n_two_cond);
    if (n_younger > 0)
      $display("NOTE %0d redirects in an ovr_ cycle naming the next block, %0d repairs from the overridden block, %0d packets naming a free entry",
               n_younger, n_repair, n_free);
    if (n_reinstall > 0)
      $display("NOTE %0d threads started at key_ack after a core reset in a key handshake", n_reinstall);
    if (n_pair > 0)
      $display("NOTE %0d redirect pairs in consecutive cycles, the second naming a younger block, %0d restarts after the first one's block",
               n_pair, n_pair_restart);
    if (n_pred < 100)
      fail("fewer than 100 blocks delivered");
    if (fail_count == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  //----------------------------------------------------------------------------
  // Tests
  //----------------------------------------------------------------------------
  initial begin : sequencer
    int window_start;
    int predictions_start;
    int rows_start;
    int updates_start;
    int window;
    int predictions;
    int rows;
    int updates;
    int ack_count;

    // Every bench variable is set here, so that random starts change nothing
    cyc               = 0;
    key_cyc           = 0;
    fail_count        = 0;
    rng_state         = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < test.len(); i++)
      rng_state = rng_state ^ (32'(test[i]) << (8 * (i % 4)));
    void'(rnd());
    rst_n             = 1'b0;
    key_rst_n         = 1'b0;
    pred_ready        = 1'b0;
    redir_valid       = 1'b0;
    redir_tid         = 1'b0;
    redir_ckpt        = '0;
    redir_va          = '0;
    upd_valid         = 1'b0;
    upd_data          = '0;
    key_req           = 1'b0;
    key_tid           = 1'b0;
    key_data          = '0;
    scan_en           = 1'b0;
    scan_in           = '0;
    // Programs start at random 2 KB boundaries. Thread 1 runs in kernel space
    // in some tests; elsewhere both share the user half of every table.
    base[0]           = {1'b0, 36'(rnd64()), 11'd0};
    base[1]           = {test == "btb" || test == "workload" || test == "rekey" || test == "core_reset" ||
                         test == "key_reset", 36'(rnd64()), 11'd0};
    for (int t = 0; t < 2; t++) begin
      ftq_head[t]        = 0;
      ftq_count[t]       = 0;
      issue_head[t]      = 0;
      issue_count[t]     = 0;
      arch_pc[t]         = base[t];
      outcome_log[t]     = '0;
      last_exec_valid[t] = 1'b0;
      last_exec_id[t]    = '0;
      trained_valid[t]   = '0;
      trained_id[t]      = '{default: '0};
      stale_armed[t]     = 1'b0;
      expect_valid[t]    = 1'b0;
      expect_va[t]       = '0;
      expect_id_valid[t] = 1'b0;
      expect_id[t]       = '0;
      wait_start[t]      = 1'b1;
      key_seen[t]        = 1'b0;
      seen_ack_seq[t]    = 0;
      key_ack_seq[t]     = 0;
      run_thread[t]      = 0;
      r1_phase[t]        = 0;
      r1_count[t]        = 0;
      r1_wait[t]         = 0;
      r1_id[t]           = '0;
      collide_next[t]    = 0;
      start_at_ack[t]    = 0;
      live_since[t]      = -1;
      younger_armed[t]   = 1'b0;
      younger_id[t]      = '0;
      pair_armed[t]      = 1'b0;
      pair_next[t]       = 0;
      pair_first_id[t]   = '0;
      pair_second_id[t]  = '0;
      pair_watch[t]      = 1'b0;
      watch_armed[t]     = 1'b0;
      watch_done[t]      = 1'b0;
      watch_va[t]        = '0;
      watch_id[t]        = '0;
      watch_loop[t]      = '0;
      watch_final[t]     = '0;
      watch_branches[t]  = '0;
    end
    for (int i = 0; i < 8; i++) begin
      fetch_hist_valid[i] = 1'b0;
      fetch_hist_tid[i]   = 1'b0;
      fetch_hist_va[i]    = '0;
    end
    pkt_head          = 0;
    pkt_count         = 0;
    dir_head          = 0;
    dir_count         = 0;
    job_head          = 0;
    job_count         = 0;
    key_state         = 0;
    key_reset_cycles  = 0;
    key_in_reset      = 1'b0;
    key_reset_low     = 0;
    check_key         = 1'b0;
    key_ack_last      = 1'b0;
    key_req_last      = 1'b0;
    req_age           = 0;
    ack_view          = '0;
    ready_mode        = 0;
    ready_percent     = 100;
    ftq_limit         = 1000;
    pkt_limit         = 4;
    offer_percent     = 100;
    filler            = 1'b0;
    collide_mode      = 0;
    younger_percent   = 0;
    replay_percent    = 0;
    hold_cycles       = 0;
    core_reset_cycles = 0;
    core_in_reset     = 1'b0;
    core_released     = 1'b0;
    reset_low_edges   = 0;
    check_core        = 1'b0;
    taken_last        = 1'b0;
    pred_taken_last   = 1'b0;
    n_fetch           = 0;
    n_pred            = 0;
    n_ovr             = 0;
    n_hint            = 0;
    n_redirect        = 0;
    n_mispredict      = 0;
    n_updates         = 0;
    n_collide         = 0;
    n_r1              = 0;
    n_stale           = 0;
    n_two_cond        = 0;
    n_younger         = 0;
    n_repair          = 0;
    n_reinstall       = 0;
    n_free            = 0;
    n_pair            = 0;
    n_pair_restart    = 0;
    table_key         = '0;
    table_enables     = 3'b111;
    table_thresholds  = '0;
    next_page         = 0;
    for (int i = 0; i < 128; i++) begin
      low_used[0][i] = 1'b0;
      low_used[1][i] = 1'b0;
    end
    started           = 1'b1;

    case (test)
      "btb": begin
        make_program(0, CROWDED);
        make_program(1, CROWDED);
      end
      "override", "backpressure": begin
        make_program(0, HISTORY);
        make_program(1, HISTORY);
      end
      "workload": begin
        make_program(0, STEADY);
        make_program(1, STEADY);
      end
      default: begin
        make_program(0, MIXED);
        make_program(1, HISTORY);
      end
    endcase

    // Both resets from the start
    repeat (6) @(posedge clk);
    @(negedge key_clk);
    key_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles(2);

    case (test)
      "btb": begin
        start_thread(0);
        start_thread(1);
        cycles(3000);
      end

      "override": begin
        start_thread(0);
        start_thread(1);
        cycles(4000);

        // Redirects in an ovr_ cycle naming the block after the overridden
        // one. That block is delivered at the next edge only while its
        // thread issues alone, so thread 0 stops and fills its queue, and
        // thread 1 runs the switch program under a new key.
        run_thread[0] = 0;
        drain(1);
        make_switch(1);
        start_thread(1);
        younger_percent = 75;
        cycles(800);

        // The same with a conditional branch in the blocks after the
        // overridden one. The restart block of each cancelled request is
        // issued at the request's edge, since thread 1 issues alone, and the
        // kept block is trained later from its entry. A kept block trained
        // with another history shows at the ports only once a later
        // prediction reads the rows concerned: with the restart flag of the
        // restart block left in the kept block's entry, every one of five
        // seeds failed within 7,500 cycles of this phase.
        younger_percent = 0;
        drain(1);
        make_switch(1, 1'b1);
        start_thread(1);
        younger_percent = 75;
        cycles(20000);
        younger_percent = 0;
        run_thread[0]   = 1;
        cycles(100);
        if (n_ovr < 5 || n_hint < 20 || n_younger < 5)
          fail($sformatf("too few overrides: %0d shown, %0d fired, %0d redirected in their ovr_ cycle",
                         n_ovr, n_hint, n_younger));
      end

      "redirect": begin
        // Thread 0 starts right after the sweep, thread 1 during it
        start_thread(1);
        cycles(300);
        start_thread(0);
        cycles(600);

        // Start after a rekey
        drain(1);
        start_thread(1);
        cycles(300);

        // Redirects that name an entry whose packet was taken
        for (int i = 0; i < 6; i++) begin
          r1_phase[i % 2] = 1;
          cycles(40);
        end

        // Redirects meeting an override, in its cycle or the next
        collide_mode = 2;
        cycles(1500);
        collide_mode = 1;
        replay_percent = 20;
        cycles(800);
        collide_mode = 0;
        replay_percent = 0;
        cycles(200);

        // Redirect pairs of one thread in consecutive cycles
        for (int i = 0; i < 8; i++) begin
          pair_armed[i % 2] = 1'b1;
          cycles(60);
        end

        // Redirects naming a freed entry, with the update channel paused after each
        for (int i = 0; i < 6; i++) begin
          stale_armed[i % 2] = 1'b1;
          cycles(120);
        end
        cycles(100);
        if (n_r1 < 4 || n_collide < 10 || n_stale < 5)
          fail($sformatf("directed redirects not reached: %0d on trained entries, %0d with overrides, %0d on freed entries",
                         n_r1, n_collide, n_stale));
        if (n_pair < 6 || n_pair_restart < 6)
          fail($sformatf("redirect pairs not reached: %0d sent, %0d restarts delivered", n_pair, n_pair_restart));
      end

      "rekey": begin
        start_thread(0);
        start_thread(1);
        cycles(500);
        for (int i = 0; i < 6; i++) begin
          int t;
          t = (i == 2 || i == 4) ? 0 : 1;
          // Quiet back end: the thread predicts and trains through the install
          if (i < 4)
            run_thread[t] = 2;
          else
            drain(t);
          // This redirect comes before the install and is lost with it
          push_redirect(t, entry_point(t), 1'b0);
          cycles(3);
          ack_count = key_ack_seq[t];
          push_key(t, rnd64());
          wait_key(t, ack_count);
          cycles(20 + pick(40));
          push_redirect(t, entry_point(t), 1'b1);
          cycles(1);
          run_thread[t] = 1;
          cycles(300 + pick(200));
        end
      end

      "core_reset": begin
        start_thread(0);
        start_thread(1);
        cycles(600);
        for (int i = 0; i < 2; i++) begin
          // A rekey request of thread 1 is in flight when the core reset comes
          run_thread[1] = 2;
          ack_count = key_ack_seq[1];
          push_key(1, rnd64());
          key_cycles(1 + 2 * i);
          // The first cycle after the reset carries a redirect of thread 0,
          // which has no key yet, so nothing may be predicted
          core_reset(i == 0 ? 4 : 1);
          wait_key(1, ack_count);
          push_redirect(1, entry_point(1), 1'b1);
          cycles(1);
          run_thread[1] = 1;
          cycles(300);
          start_thread(0);
          cycles(500);
        end

        // Core reset of one or two cycles, swept across a rekey of thread 0
        for (int i = 0; i < 24; i++) begin
          run_thread[0] = 2;
          push_key(0, rnd64());
          @(posedge key_req);
          cycles(i / 2);
          reset_reinstall(1 + i % 2);
          cycles(20 + pick(20));
        end
      end

      "key_reset": begin
        start_thread(0);
        start_thread(1);
        cycles(400);
        // Key reset while idle, then in mid-transfer at several points
        key_reset_cycles = 2;
        key_cycles(4);
        for (int i = 0; i < 4; i++) begin
          int t;
          t = i % 2;
          run_thread[t] = 2;
          ack_count = key_ack_seq[t];
          push_key(t, rnd64());
          key_cycles(1 + i);
          key_reset_cycles = 1 + i % 3;
          key_cycles(1);
          job_count = 0;
          job_head  = 0;
          // A new request waits for the reset's end, then goes in its first cycle
          push_key(t, rnd64());
          wait_key(t, ack_count);
          push_redirect(t, entry_point(t), 1'b1);
          cycles(1);
          run_thread[t] = 1;
          cycles(300);
        end
      end

      "backpressure": begin
        start_thread(0);
        start_thread(1);
        ready_mode    = 1;
        ready_percent = 50;
        ftq_limit     = 12;
        cycles(2500);
        // A queue that refuses a block in the cycle after taking one
        ready_mode    = 2;
        ready_percent = 90;
        ftq_limit     = 8;
        cycles(1500);
        ready_mode    = 1;
        ready_percent = 20;
        cycles(800);

        // A stalled back end lets a thread fill all 32 queue entries
        ready_mode    = 0;
        ftq_limit     = 1000;
        for (int i = 0; i < 4; i++) begin
          run_thread[i % 2] = 0;
          cycles(150);
          run_thread[i % 2] = 1;
          cycles(250);
        end
        if (n_ovr < 3 || n_hint < 20)
          fail($sformatf("too few overrides: %0d shown, %0d fired", n_ovr, n_hint));
      end

      "config": begin
        start_thread(0);
        start_thread(1);
        pkt_limit = 6;
        cycles(800);
        send_config(1'b1, 3'b111, 1'b0, {2'd3, 2'd2, 2'd1});
        cycles(600);
        send_config(1'b0, 3'b011, 1'b0, {2'd0, 2'd1, 2'd0});
        cycles(500);
        send_config(1'b1, 3'b100, 1'b0, 6'd0);
        cycles(400);
        send_config(1'b0, 3'b000, 1'b0, 6'd0);
        cycles(400);
        send_config(1'b1, 3'b111, 1'b0, 6'd0);
        cycles(500);

        // A few blocks full of unbiased branches fill the tagged rows with useful entries
        for (int t = 0; t < 2; t++) begin
          drain(t);
          make_program(t, HOT);
          push_redirect(t, position_va(t, 0), 1'b1);
          cycles(1);
          run_thread[t] = 1;
        end
        for (int i = 0; i < 12; i++) begin
          cycles(200);
          push_packet({2'b11, 126'(rnd64())});
          push_packet({2'b01, 126'(rnd64())});
        end

        // A useful-bit reset inside a measured window keeps the intake
        filler        = 1'b1;
        cycles(100);
        window_start  = cyc;
        updates_start = n_updates;
        cycles(100);
        send_config(1'b1, 3'b111, 1'b1, {2'd1, 2'd0, 2'd2});
        cycles(300);
        window  = cyc - window_start;
        updates = n_updates - updates_start;
        filler  = 1'b0;
        $display("NOTE useful-bit reset window: %0d cycles, %0d updates", window, updates);
        if (window - 2 * updates > 1)
          fail($sformatf("update intake fell to %0d in %0d cycles across a useful-bit reset", updates, window));
        cycles(1200);

        // A second reset, from a tagged table that was off
        send_config(1'b1, 3'b011, 1'b0, 6'd0);
        cycles(300);
        send_config(1'b1, 3'b111, 1'b1, 6'd0);
        cycles(1200);
        if (n_two_cond < 20)
          fail($sformatf("only %0d training packets carried two conditional branches", n_two_cond));
      end

      "workload": begin
        start_thread(0);
        start_thread(1);
        pkt_limit = 6;
        cycles(2000);
        window_start      = cyc;
        predictions_start = n_fetch;
        rows_start        = int'(m_row_rewrites);
        updates_start     = n_updates;
        cycles(3000);
        window      = cyc - window_start;
        predictions = n_fetch - predictions_start;
        rows        = int'(m_row_rewrites) - rows_start;
        updates     = n_updates - updates_start;
        $display("FIGURE cycles %0d", window);
        $display("FIGURE predictions %0d", predictions);
        $display("FIGURE row_rewrites %0d", rows);
        $display("FIGURE updates %0d", updates);
      end

      "random": begin
        start_thread(0);
        start_thread(1);
        for (int i = 0; i < 12; i++) begin
          case (pick(9))
            0: begin
              ready_mode    = pick(3);
              ready_percent = 30 + pick(70);
              ftq_limit     = 6 + pick(20);
            end
            1: send_config(1'(pick(2)), 3'(pick(8)), 1'(pick(2)), 6'(pick(64)));
            2: begin
              if (pick(2) == 1)
                drain(i % 2);
              else
                run_thread[i % 2] = 2;
              start_thread(i % 2);
            end
            3: begin
              core_reset(1 + pick(4));
              start_thread(0);
              start_thread(1);
            end
            4: collide_mode = pick(3);
            5: replay_percent = pick(30);
            6: for (int j = 0; j < 4; j++) push_packet({1'(pick(2)), 1'b1, 126'(rnd64())});
            7: begin
              run_thread[i % 2] = 0;
              cycles(100 + pick(100));
              run_thread[i % 2] = 1;
            end
            default: r1_phase[pick(2)] = 1;
          endcase
          cycles(250 + pick(250));
        end
        ready_mode = 0;
        cycles(300);
      end

      "tables": begin
        // Thread 0 alone is driven block by block, and thread 1 gets no key
        table_key = rnd64();
        ack_count = key_ack_seq[0];
        push_key(0, table_key);
        wait_key(0, ack_count);
        choice_phase();
        enable_phase();
        threshold_phase();
        full_row_phase(1, 45);
        full_row_phase(2, 109);
        full_row_phase(3, 237);
        for (int n = 1; n <= 3; n++)
          for (int g = 0; g < 8; g++)
            useful_phase(n, 32 * g + ((n == 1) ? 25 : (n == 2) ? 9 : 5));
        btb_way_phase(6);
        group_phase(6, 1);
      end

      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_test();
  end

  // Watchdog
  initial begin
    // The directed table test runs longer than the others
    #1;
    #(period_ns * ((test == "tables") ? 120000.0 : 30000.0));
    fail("watchdog: the test did not finish");
    $finish;
  end

endmodule
