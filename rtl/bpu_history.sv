//------------------------------------------------------------------------------
// bpu_history.sv  Path history buffers, folds, repair and read-back
//------------------------------------------------------------------------------
module bpu_history
  import bpu_pkg::*;
#(
  parameter int HIST_LEN = 192
) (
  input  logic                 clk,
  input  logic                 rst_core,
  input  logic                 scan_en,
  input  logic [1:0]           install_thread,

  // Loop stage
  input  logic                 loop_valid,
  input  logic                 loop_tid,
  input  logic                 loop_restart,
  input  logic [47:0]          loop_va,
  input  logic [4:0]           alloc_id,

  // Restart requests
  input  logic [1:0]           request_valid,
  input  logic [1:0]           request_cancel,
  input  logic [1:0][4:0]      request_id,
  input  logic [1:0]           request_path,
  input  logic [1:0]           request_live,
  output logic [1:0]           rebuild_load,

  // Prediction history
  output logic [1:0][7:0]      recent_history,
  output logic [63:0]          loop_window,
  output logic [6:0]           loop_fold7,
  output logic [8:0]           loop_fold9,

  // Training read-back
  input  logic                 train_read,
  input  logic                 train_tid,
  input  logic [4:0]           train_id,
  input  logic                 train_fold,
  output logic [7:0]           train_recent,
  output logic [2:0][6:0]      train_fold7,
  output logic [2:0][8:0]      train_fold9
);

  localparam int SIZE         = HIST_LEN + 32;
  localparam int WORDS        = (SIZE + 31) / 32;
  localparam int POINTER_BITS = $clog2(SIZE);
  // Distance from the newest bit to the window start in the doubled buffer
  localparam int WINDOW_SKEW  = SIZE - HIST_LEN + 1;
  localparam int SHIFT_BITS   = $clog2(SIZE + WINDOW_SKEW);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [SHIFT_BITS-1:0]   shift_t;

  //----------------------------------------------------------------------------
  // Window of HIST_LEN bits ending at the newest bit
  //----------------------------------------------------------------------------
  // Shifts by the largest step first, so each step keeps only the bits that
  // the smaller steps can still reach.
  function automatic logic [HIST_LEN-1:0] window(input logic [SIZE-1:0] buffer,
                                                 input shift_t shift);
    logic [2*SIZE-1:0]   doubled;
    logic [HIST_LEN-1:0] result;
    doubled = {buffer, buffer};
    for (int k = SHIFT_BITS - 1; k >= 0; k--) begin
      if (shift[k]) begin
        doubled = doubled >> (1 << k);
      end
    end
    for (int j = 0; j < HIST_LEN; j++) begin
      result[j] = doubled[HIST_LEN-1-j];
    end
    return result;
  endfunction

  function automatic pointer_t advance(input pointer_t pointer);
    return (pointer == pointer_t'(SIZE - 1)) ? '0 : pointer + pointer_t'(1);
  endfunction

  function automatic logic [FOLD_MAX-1:0] widen(input logic [HIST_LEN-1:0] history);
    return FOLD_MAX'(history);
  endfunction

  //----------------------------------------------------------------------------
  // State
  //----------------------------------------------------------------------------
  logic [1:0][SIZE-1:0] buffer;
  pointer_t [1:0]       pointer;
  logic [1:0][63:0]     recent;
  logic [1:0][6:0]      fold_long7;
  logic [1:0][8:0]      fold_long9;

  pointer_t [63:0]      entry_pointer;
  logic [63:0]          entry_restart;

  // Rebuild engine
  logic [1:0]           pending;
  logic [1:0]           eligible;
  logic [1:0]           start;
  logic                 start_tid;
  logic                 rebuild_valid;
  logic                 rebuild_tid;
  logic [HIST_LEN-1:0]  rebuild_window;
  logic                 window_clk;

  // Shift of the loop block
  logic                 loop_path;
  pointer_t             outgoing_position;
  logic                 outgoing;
  logic [SIZE-1:0]      loop_buffer;

  assign loop_path = path_bit(loop_va);

  // Outgoing bit h[HIST_LEN-1] of the longest fold
  always_comb begin
    shift_t position;
    position = (loop_tid ? shift_t'(pointer[1]) : shift_t'(pointer[0])) + shift_t'(WINDOW_SKEW);
    if (position >= shift_t'(SIZE)) begin
      position = position - shift_t'(SIZE);
    end
    outgoing_position = pointer_t'(position);
  end

  assign loop_buffer = loop_tid ? buffer[1] : buffer[0];
  assign outgoing    = loop_buffer[outgoing_position];

  //----------------------------------------------------------------------------
  // Rebuild engine
  //----------------------------------------------------------------------------
  // A start that an install cancels still holds the engine for its cycle
  assign eligible  = pending & ~request_valid;
  assign start[0]  = eligible[0];
  assign start[1]  = eligible[1] & ~eligible[0];
  assign start_tid = ~start[0];

  always_ff @(posedge clk) begin
    if (!rst_core) begin
      pending       <= '0;
      rebuild_valid <= 1'b0;
      rebuild_tid   <= 1'b0;
    end else begin
      pending       <= (pending & ~start | request_valid) & ~install_thread;
      rebuild_valid <= |(start & ~install_thread);
      rebuild_tid   <= ~start[0];
    end
  end

  // The buffer of a thread under repair does not change between the start
  // cycle and the next, so the window is registered in the start cycle and
  // folded in the next.
  bpu_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (|start),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    rebuild_window <= window(buffer[start_tid], shift_t'(pointer[start_tid]) + shift_t'(WINDOW_SKEW));
  end

  for (genvar t = 0; t < 2; t++) begin : g_load
    assign rebuild_load[t] = rebuild_valid & (rebuild_tid == 1'(t)) & ~request_valid[t]
                           & ~install_thread[t];
  end

  //----------------------------------------------------------------------------
  // Per-thread buffer, pointer and folds
  //----------------------------------------------------------------------------
  pointer_t [1:0] pointer_request;
  logic [1:0]     shifting;

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic      shift;
    logic      restore;
    logic      clear;
    logic      write;
    logic      write_bit;
    pointer_t  restored;
    pointer_t  write_position;
    logic      cancel;
    logic      shift_write;
    pointer_t  shift_position;
    pointer_t  pointer_shift;
    pointer_t  pointer_next;
    logic      state_enable;
    logic      state_clk;

    // A block killed in the loop stage still shifts. Its kill is followed by
    // a restore or a clear before any later block of the thread reads the
    // history, so the shift does not wait for this cycle's redirect.
    assign shift   = loop_valid & (loop_tid == 1'(t)) & ~loop_restart;
    assign restore = request_valid[t];
    assign clear   = install_thread[t] | restore & ~request_live[t];

    assign restored = advance(entry_pointer[{1'(t), request_id[t]}]);

    always_comb begin
      pointer_request[t] = pointer[t];
      write_position     = advance(pointer[t]);
      write              = 1'b0;
      write_bit          = loop_path;
      if (install_thread[t]) begin
        pointer_request[t] = '0;
      end else if (restore) begin
        write_position     = request_live[t] ? restored : '0;
        pointer_request[t] = write_position;
        write              = 1'b1;
        write_bit          = request_path[t];
      end else if (shift) begin
        pointer_request[t] = write_position;
        write              = 1'b1;
      end
    end

    // Without the request. A redirect that cancels it arrives late, so it
    // only selects between the two results.
    assign cancel         = request_cancel[t];
    assign shift_position = advance(pointer[t]);
    assign shift_write    = shift & ~install_thread[t];
    assign pointer_shift  = install_thread[t] ? '0 : shift ? shift_position : pointer[t];

    // The gate opens for either result, so the redirect reaches only data
    // pins. The state without the request holds when only the request
    // enables it.
    assign state_enable = ~rst_core | install_thread[t] | restore | shift | rebuild_load[t];

    bpu_late_select #(.WIDTH(POINTER_BITS)) u_state_select (
      .select (cancel),
      .first  (pointer_request[t]),
      .second (pointer_shift),
      .result (pointer_next)
    );

    // Buffer words, written through a two-level decode of the position
    logic [31:0] request_low;
    logic [31:0] shift_low;

    assign request_low = 32'd1 << write_position[4:0];
    assign shift_low   = 32'd1 << shift_position[4:0];

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int LOW   = 32 * w;
      localparam int WIDTH = (SIZE - LOW < 32) ? SIZE - LOW : 32;
      logic [WIDTH-1:0] bits;
      logic             request_write;
      logic             shift_word_write;
      logic             request_enable;
      logic             shift_enable;
      logic [31:0]      low_select;
      logic [3:0]       word_write;
      logic [3:0]       word_bit;
      logic [3:0]       word_clear;
      logic             word_enable;
      logic             word_clk;

      assign request_write    = write & (write_position[POINTER_BITS-1:5] == (POINTER_BITS - 5)'(w));
      assign shift_word_write = shift_write & (shift_position[POINTER_BITS-1:5] == (POINTER_BITS - 5)'(w));
      assign request_enable   = ~rst_core | clear | request_write;
      assign shift_enable     = ~rst_core | install_thread[t] | shift_word_write;

      // The redirect passes one select ahead of each bit's logic. The write
      // strobe, bit and clear are selected once for every eight bits to keep
      // the fanout behind the select short, and the gate opens for either
      // result as the state gate does.
      bpu_late_select #(.WIDTH(32)) u_low_select (
        .select (cancel),
        .first  (request_low),
        .second (shift_low),
        .result (low_select)
      );

      for (genvar g = 0; g < 4; g++) begin : g_group
        bpu_late_select #(.WIDTH(3)) u_control_select (
          .select (cancel),
          .first  ({request_write, write_bit, clear}),
          .second ({shift_word_write, loop_path, install_thread[t]}),
          .result ({word_write[g], word_bit[g], word_clear[g]})
        );
      end

      assign word_enable = request_enable | shift_enable;

      bpu_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        for (int i = 0; i < WIDTH; i++) begin
          if (!rst_core) begin
            bits[i] <= 1'b0;
          end else if (word_write[i / 8] && low_select[i]) begin
            bits[i] <= word_bit[i / 8];
          end else if (word_clear[i / 8]) begin
            bits[i] <= 1'b0;
          end
        end
      end

      assign buffer[t][LOW +: WIDTH] = bits;
    end

    // Pointer, recent bits and long folds
    pointer_t    pointer_q;
    logic [63:0] recent_q;
    logic [6:0]  fold7_q;
    logic [8:0]  fold9_q;

    bpu_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_core || install_thread[t]) begin
        pointer_q <= '0;
        recent_q  <= '0;
        fold7_q   <= '0;
        fold9_q   <= '0;
      end else begin
        pointer_q <= pointer_next;
        if (shift) begin
          recent_q <= {recent_q[62:0], loop_path};
          fold7_q  <= {fold7_q[5:0], fold7_q[6]} ^ 7'(loop_path)
                    ^ (7'(outgoing) << (HIST_LEN % 7));
          fold9_q  <= {fold9_q[7:0], fold9_q[8]} ^ 9'(loop_path)
                    ^ (9'(outgoing) << (HIST_LEN % 9));
        end else if (rebuild_load[t]) begin
          recent_q <= rebuild_window[63:0];
          fold7_q  <= fold7(widen(rebuild_window), HIST_LEN);
          fold9_q  <= fold9(widen(rebuild_window), HIST_LEN);
        end
      end
    end

    assign pointer[t]        = pointer_q;
    assign recent[t]         = recent_q;
    assign fold_long7[t]     = fold7_q;
    assign fold_long9[t]     = fold9_q;
    assign shifting[t]       = shift;
    assign recent_history[t] = recent_q[7:0];
  end

  assign loop_window = recent[loop_tid];
  assign loop_fold7  = fold_long7[loop_tid];
  assign loop_fold9  = fold_long9[loop_tid];

  //----------------------------------------------------------------------------
  // Entry pointers and restart flags
  //----------------------------------------------------------------------------
  // A block killed in the loop stage still writes the entry at the tail. That
  // entry stays free, so nothing reads it before its allocation writes it
  // again. A redirect that cancels its thread's restart request leaves the
  // queue uncut, so the tail after the request's cut, at which the loop
  // block is allocated, can then be a live entry: the cancel closes the
  // thread's entry gates. The loop block is of the redirect's thread and is
  // killed by it, and the gates of the other thread's entries stay as they
  // are.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    pointer_t pointer_q;
    logic     restart_q;
    logic     entry_clk;

    bpu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (loop_valid & ({loop_tid, alloc_id} == 6'(e)) & ~request_cancel[e / 32]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pointer_q <= pointer_request[e / 32];
      restart_q <= loop_restart;
    end

    assign entry_pointer[e] = pointer_q;
    assign entry_restart[e] = restart_q;
  end

  //----------------------------------------------------------------------------
  // Training read-back
  //----------------------------------------------------------------------------
  pointer_t            read_pointer;
  shift_t              train_shift;
  logic                train_restart;
  logic                train_thread;
  logic [HIST_LEN-1:0] train_window;
  logic                read_clk;
  logic                fold_clk;

  assign read_pointer = entry_pointer[{train_tid, train_id}];

  bpu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (train_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The window ends at the bit before the entry's own path bit
  always_ff @(posedge read_clk) begin
    train_shift   <= (read_pointer == '0) ? shift_t'(SIZE + WINDOW_SKEW - 1)
                                          : shift_t'(read_pointer) + shift_t'(WINDOW_SKEW - 1);
    train_restart <= entry_restart[{train_tid, train_id}];
    train_thread  <= train_tid;
  end

  // The window is registered at the end of U2 and folded in U3
  bpu_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (train_fold),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    train_window <= train_restart ? '0 : window(buffer[train_thread], train_shift);
  end

  assign train_recent   = train_window[7:0];
  assign train_fold7[0] = fold7(widen(train_window), 16);
  assign train_fold9[0] = fold9(widen(train_window), 16);
  assign train_fold7[1] = fold7(widen(train_window), 64);
  assign train_fold9[1] = fold9(widen(train_window), 64);
  assign train_fold7[2] = fold7(widen(train_window), HIST_LEN);
  assign train_fold9[2] = fold9(widen(train_window), HIST_LEN);

  //----------------------------------------------------------------------------
  // Invariants
  //----------------------------------------------------------------------------
  for (genvar t = 0; t < 2; t++) begin : g_check
    shift_outside_repair: assert property (@(posedge clk) disable iff (!rst_core)
      !(shifting[t] && rebuild_load[t]));
    pointer_in_range: assert property (@(posedge clk) disable iff (!rst_core)
      pointer[t] < pointer_t'(SIZE));
  end

endmodule
