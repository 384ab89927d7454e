//------------------------------------------------------------------------------
// bpu_key_unit.sv  Thread keys, key install and valid bits
//------------------------------------------------------------------------------
module bpu_key_unit (
  input  logic             clk,
  input  logic             rst_core,
  input  logic             scan_en,
  input  logic             req_sent,
  input  logic             key_tid_q,
  input  logic [63:0]      key_data_q,
  output logic             ack_core,
  output logic [1:0]       install_thread,
  output logic [1:0][63:0] keys,
  output logic [1:0]       key_valid
);

  logic        request_seen;
  logic        capture;
  logic        install_pending;
  logic        install_tid;
  logic [63:0] install_key;
  logic        capture_clk;

  // The handshake state of the core side is not cleared by the core reset,
  // so that a reset cannot make the core take one request twice: the
  // synchronizer follows req_sent, which the key reset clears, and ack_core
  // falls only when the request is seen low. A request that is not yet
  // installed when the core reset comes is captured again after it.
  bpu_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk       (clk),
    .rst_n_q   (1'b1),
    .data      (req_sent),
    .data_sync (request_seen)
  );

  assign capture = rst_core & request_seen & ~ack_core & ~install_pending;

  // The acknowledge rises at the edge that installs the key
  always_ff @(posedge clk) begin
    ack_core        <= request_seen & (ack_core | rst_core & install_pending);
    install_pending <= capture;
  end

  // The key-side registers feed only these, and the install follows one edge
  // later from core registers alone.
  bpu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    install_tid <= key_tid_q;
    install_key <= key_data_q;
  end

  assign install_thread[0] = install_pending & ~install_tid;
  assign install_thread[1] = install_pending & install_tid;

  // Keys and valid bits
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [63:0] key_q;
    logic        valid_q;
    logic        key_clk_gated;

    bpu_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (install_thread[t] | ~rst_core),
      .scan_en   (scan_en),
      .gated_clk (key_clk_gated)
    );

    always_ff @(posedge key_clk_gated) begin
      if (!rst_core) begin
        key_q   <= '0;
        valid_q <= 1'b0;
      end else begin
        key_q   <= install_key;
        valid_q <= 1'b1;
      end
    end

    assign keys[t]      = key_q;
    assign key_valid[t] = valid_q;
  end

endmodule
