//------------------------------------------------------------------------------
// key_ack_and3.v  key_ack from a gate of three flops
//------------------------------------------------------------------------------
// Deliberate bad input of scripts/check_key_ack.py, written by hand in the
// form of the flow's synthesized netlist. It keeps only the cells on the way
// to key_ack of the earlier key port, which drove it from an AND3 of
// rst_key, req_sent and ack_seen that can pulse when the three flops switch
// at one edge.
module bpu(key_clk, key_rst_n, key_req, key_ack, ack_core);
  input key_clk;
  wire key_clk;
  input key_rst_n;
  wire key_rst_n;
  input key_req;
  wire key_req;
  (* hdlname = "key_ack" *)
  output key_ack;
  wire key_ack;
  input ack_core;
  wire ack_core;
  \bpu_key_port$bpu.u_key_port  u_key_port (
    .key_clk(key_clk),
    .key_rst_n(key_rst_n),
    .key_req(key_req),
    .key_ack(key_ack),
    .ack_core(ack_core)
  );
endmodule

module \bpu_key_port$bpu.u_key_port (key_clk, key_rst_n, key_req, key_ack, ack_core);
  input key_clk;
  wire key_clk;
  input key_rst_n;
  wire key_rst_n;
  input key_req;
  wire key_req;
  output key_ack;
  wire key_ack;
  input ack_core;
  wire ack_core;
  wire rst_key;
  wire req_sent;
  wire ack_seen;
  wire [1:0] _00_;
  DFFHQNx1_ASAP7_75t_L \rst_key$_DFF_P_  (
    .CLK(key_clk),
    .D(key_rst_n),
    .QN(_00_[1])
  );
  INVx1_ASAP7_75t_L _01_ (
    .A(_00_[1]),
    .Y(rst_key)
  );
  DFFHQNx1_ASAP7_75t_L \req_sent$_SDFF_PN0_  (
    .CLK(key_clk),
    .D(key_req),
    .QN(_00_[0])
  );
  INVx1_ASAP7_75t_L _02_ (
    .A(_00_[0]),
    .Y(req_sent)
  );
  \bpu_sync$bpu.u_key_port.u_ack_sync  u_ack_sync (
    .clk(key_clk),
    .data(ack_core),
    .data_sync(ack_seen)
  );
  AND3x1_ASAP7_75t_L _03_ (
    .A(req_sent),
    .B(ack_seen),
    .C(rst_key),
    .Y(key_ack)
  );
endmodule

module \bpu_sync$bpu.u_key_port.u_ack_sync (clk, data, data_sync);
  input clk;
  wire clk;
  input data;
  wire data;
  output data_sync;
  wire data_sync;
  wire [1:0] stage;
  DFFHQNx1_ASAP7_75t_L \stage[0]$_DFF_P_  (
    .CLK(clk),
    .D(data),
    .QN(stage[0])
  );
  DFFHQNx1_ASAP7_75t_L \stage[1]$_DFF_P_  (
    .CLK(clk),
    .D(stage[0]),
    .QN(stage[1])
  );
  assign data_sync = stage[1];
endmodule
