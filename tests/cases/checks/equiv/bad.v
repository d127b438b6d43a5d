// counter.sv with the reset of bit 1 lost: an OR where the AND should be
module counter (clk, rst_n, scan_en, scan_in, scan_out, load, data, count);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input load;
  input [1:0] data;
  output [1:0] count;
  wire load_n;
  wire [1:0] q_n;
  wire sum_1;
  wire [1:0] pick;
  wire [1:0] next;

  INVx1_ASAP7_75t_L load_inv (.A(load), .Y(load_n));
  AO22x1_ASAP7_75t_L pick_0 (.A1(load), .A2(data[0]), .B1(load_n), .B2(q_n[0]), .Y(pick[0]));
  AND2x2_ASAP7_75t_L clear_0 (.A(pick[0]), .B(rst_n), .Y(next[0]));
  XOR2xp5_ASAP7_75t_L sum (.A(count[0]), .B(count[1]), .Y(sum_1));
  AO22x1_ASAP7_75t_L pick_1 (.A1(load), .A2(data[1]), .B1(load_n), .B2(sum_1), .Y(pick[1]));
  OR2x2_ASAP7_75t_L clear_1 (.A(pick[1]), .B(rst_n), .Y(next[1]));
  SDFHx1_ASAP7_75t_L count_0 (.CLK(clk), .D(next[0]), .SE(scan_en), .SI(scan_in), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_L count_1 (.CLK(clk), .D(next[1]), .SE(scan_en), .SI(q_n[0]), .QN(q_n[1]));
  INVx1_ASAP7_75t_L out_0 (.A(q_n[0]), .Y(count[0]));
  INVx1_ASAP7_75t_L out_1 (.A(q_n[1]), .Y(count[1]));
  BUFx2_ASAP7_75t_L scan_buffer (.A(q_n[1]), .Y(scan_out));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
