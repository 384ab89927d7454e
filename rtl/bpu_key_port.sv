//------------------------------------------------------------------------------
// bpu_key_port.sv  Key clock side of the key handshake
//------------------------------------------------------------------------------
module bpu_key_port (
  input  logic        key_clk,
  input  logic        key_rst_n,
  input  logic        scan_en,
  input  logic        key_req,
  input  logic        key_tid,
  input  logic [63:0] key_data,
  output logic        key_ack,
  input  logic        ack_core,
  output logic        req_sent,
  output logic        key_tid_q,
  output logic [63:0] key_data_q
);

  logic rst_key;
  logic ack_seen;
  logic accept;
  logic req_next;
  logic key_ack_q;
  logic data_clk;

  always_ff @(posedge key_clk) begin
    rst_key <= key_rst_n;
  end

  bpu_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk       (key_clk),
    .rst_n_q   (rst_key),
    .data      (ack_core),
    .data_sync (ack_seen)
  );

  assign accept   = rst_key & key_req & ~req_sent & ~ack_seen;
  assign req_next = accept | req_sent & key_req;

  // Request state. key_ack comes from a flop of its own, so that it cannot
  // pulse while req_sent, ack_seen and rst_key switch at one edge.
  always_ff @(posedge key_clk) begin
    if (!rst_key) begin
      req_sent  <= 1'b0;
      key_ack_q <= 1'b0;
    end else begin
      req_sent  <= req_next;
      key_ack_q <= req_next & ack_seen;
    end
  end

  assign key_ack = key_ack_q;

  // Key data, loaded only while the handshake is idle
  bpu_clock_gate u_data_gate (
    .clk       (key_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    key_tid_q  <= key_tid;
    key_data_q <= key_data;
  end

endmodule
