// two_chains.v with the second flop of chain 0 fed from the scan input, so that the chain is one flop short
module dpt (clk, rst_n, cfg_rst_n, test_mode, scan_en, scan_in, scan_out, data, result);
  input clk;
  input rst_n;
  input cfg_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  output result;
  wire gated_clk;
  wire [4:0] q_n;
  wire lockup_q;
  wire logic_0;

  TIELOx1_ASAP7_75t_L tie (.L(logic_0));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(logic_0), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_SL first_1 (.CLK(clk), .D(q_n[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q_n[1]));
  SDFHx2_ASAP7_75t_L first_2 (.CLK(clk), .D(q_n[1]), .SE(scan_en), .SI(q_n[1]), .QN(q_n[2]));
  BUFx2_ASAP7_75t_L out_0 (.A(q_n[2]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(q_n[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q_n[3]));
  DLLx1_ASAP7_75t_L lockup (.CLK(clk), .D(q_n[3]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(gated_clk), .D(q_n[3]), .SE(scan_en), .SI(lockup_q), .QN(q_n[4]));
  BUFx2_ASAP7_75t_L out_1 (.A(q_n[4]), .Y(scan_out[1]));

  INVx1_ASAP7_75t_L result_inv (.A(q_n[4]), .Y(result));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
