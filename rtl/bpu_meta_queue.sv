//------------------------------------------------------------------------------
// bpu_meta_queue.sv  Metadata queue and per-thread entry pointers
//------------------------------------------------------------------------------
module bpu_meta_queue (
  input  logic            clk,
  input  logic            rst_core,
  input  logic            scan_en,
  input  logic [1:0]      install_thread,

  // Restart requests, registered
  input  logic [1:0]      request_valid,
  input  logic [1:0]      request_cancel,
  input  logic [1:0][4:0] request_id,
  output logic [1:0]      request_live,

  // Training packet in U1
  input  logic            packet_check,
  input  logic            packet_tid,
  input  logic [4:0]      packet_id,
  output logic            packet_live,

  // Allocation from the loop stage, and the redirect that may kill the block
  input  logic            loop_kept,
  input  logic            loop_tid,
  input  logic            redir_valid,
  input  logic            redir_tid,
  output logic [4:0]      alloc_id,
  output logic [1:0][5:0] live_count,

  // Metadata rows
  input  logic            meta_write,
  input  logic [5:0]      meta_write_address,
  input  logic [63:0]     meta_write_data,
  input  logic            meta_read,
  input  logic [5:0]      meta_read_address,
  output logic [63:0]     meta_read_data
);

  logic [1:0][5:0] head;
  logic [1:0][5:0] tail;
  logic [1:0][5:0] tail_cut;
  logic [1:0]      packet_thread_live;

  //----------------------------------------------------------------------------
  // Cut, free and allocate
  //----------------------------------------------------------------------------
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [4:0] request_offset;
    logic [4:0] packet_offset;
    logic       packet_live_cut;
    logic [4:0] uncut_offset;
    logic       packet_live_uncut;
    logic [5:0] head_next_cut;
    logic [5:0] head_next_uncut;
    logic [5:0] head_next;
    logic [5:0] tail_kept;
    logic [5:0] head_cut;
    logic [5:0] live_cut;
    logic       allocate;
    logic [5:0] tail_allocated;
    logic [5:0] head_q;
    logic [5:0] tail_kept_q;
    logic [5:0] tail_allocated_q;
    logic       allocated_q;
    logic       kept_clk;
    logic       allocated_clk;

    assign live_count[t]   = tail[t] - head[t];
    assign request_offset  = request_id[t] - head[t][4:0];
    assign request_live[t] = request_valid[t] & ({1'b0, request_offset} < live_count[t]);

    // A redirect or override cuts the queue before the packet is checked
    assign head_cut    = (request_valid[t] & ~request_live[t]) ? tail[t] : head[t];
    assign tail_cut[t] = request_live[t] ? head[t] + {1'b0, request_offset} + 6'd1 : tail[t];
    assign live_cut    = tail_cut[t] - head_cut;

    assign packet_offset   = packet_id - head_cut[4:0];
    assign packet_live_cut = packet_check & (packet_tid == 1'(t)) & ~install_thread[t]
                           & ({1'b0, packet_offset} < live_cut);

    // The same check without the cut, taken when a redirect cancels the
    // request late in the cycle
    assign uncut_offset      = packet_id - head[t][4:0];
    assign packet_live_uncut = packet_check & (packet_tid == 1'(t)) & ~install_thread[t]
                             & ({1'b0, uncut_offset} < live_count[t]);

    assign head_next_cut   = packet_live_cut ? head_cut + {1'b0, packet_offset} : head_cut;
    assign head_next_uncut = packet_live_uncut ? head[t] + {1'b0, uncut_offset} : head[t];

    bpu_late_select #(.WIDTH(13)) u_cancel_select (
      .select (request_cancel[t]),
      .first  ({packet_live_cut, head_next_cut, tail_cut[t]}),
      .second ({packet_live_uncut, head_next_uncut, tail[t]}),
      .result ({packet_thread_live[t], head_next, tail_kept})
    );

    // The redirect's kill is taken from the ports here. The kill needs no
    // core reset term, because the reset clears the tail anyway.
    assign allocate       = loop_kept & (loop_tid == 1'(t)) & ~(redir_valid & (redir_tid == 1'(t)));
    assign tail_allocated = tail_cut[t] + 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_core) begin
        head_q <= '0;
      end else if (install_thread[t]) begin
        head_q <= tail[t];
      end else begin
        head_q <= head_next;
      end
    end

    // Tail registers. The allocation settles late in the cycle, after the
    // override and the redirect, so it only picks which of two registers
    // loads: one takes the tail without an allocation, the other the tail
    // with one. In a plain register synthesis folds it into the increment.
    bpu_clock_gate u_kept_gate (
      .clk       (clk),
      .enable    (~rst_core | ~install_thread[t] & ~allocate),
      .scan_en   (scan_en),
      .gated_clk (kept_clk)
    );

    bpu_clock_gate u_allocated_gate (
      .clk       (clk),
      .enable    (~rst_core | allocate),
      .scan_en   (scan_en),
      .gated_clk (allocated_clk)
    );

    always_ff @(posedge kept_clk) begin
      tail_kept_q <= rst_core ? tail_kept : '0;
    end

    always_ff @(posedge allocated_clk) begin
      tail_allocated_q <= rst_core ? tail_allocated : '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_core) begin
        allocated_q <= 1'b0;
      end else if (!install_thread[t]) begin
        allocated_q <= allocate;
      end
    end

    assign head[t] = head_q;
    assign tail[t] = allocated_q ? tail_allocated_q : tail_kept_q;

    live_within_queue: assert property (@(posedge clk) disable iff (!rst_core)
      live_count[t] <= 6'd32);
  end

  assign packet_live = |packet_thread_live;
  assign alloc_id    = loop_tid ? tail_cut[1][4:0] : tail_cut[0][4:0];

  //----------------------------------------------------------------------------
  // Metadata register file
  //----------------------------------------------------------------------------
  bpu_regfile_64x64 u_queue (
    .clk           (clk),
    .read_enable   (meta_read),
    .read_address  (meta_read_address),
    .read_data     (meta_read_data),
    .write_enable  (meta_write),
    .write_address (meta_write_address),
    .write_data    (meta_write_data)
  );

endmodule
