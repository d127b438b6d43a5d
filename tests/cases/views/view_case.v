module view_case (clk, in_a, in_b, in_spare, in_north, out_y, out_z, out_zero);
 input clk;
 input in_a;
 input [1:0] in_b;
 input in_spare;
 input in_north;
 output out_y;
 output out_z;
 output out_zero;

 wire clk_root;
 wire a_buf;
 wire b0_buf;
 wire b1_buf;
 wire b_nand;
 wire q0;
 wire q2;

 BUFx4_ASAP7_75t_L root (.A(clk), .Y(clk_root));
 BUFx2_ASAP7_75t_L in_buf (.A(in_a), .Y(a_buf));
 BUFx2_ASAP7_75t_L in_buf_b0 (.A(in_b[0]), .Y(b0_buf));
 BUFx2_ASAP7_75t_L in_buf_b1 (.A(in_b[1]), .Y(b1_buf));
 NAND2xp5_ASAP7_75t_L nand (.A(b0_buf), .B(b1_buf), .Y(b_nand));
 DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk_root), .D(a_buf), .QN(q0));
 DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(clk_root), .D(b_nand), .QN(out_z));
 DFFHQNx1_ASAP7_75t_L flop_2 (.CLK(clk_root), .D(q0), .QN(q2));
 BUFx2_ASAP7_75t_L out_buf (.A(q0), .Y(out_y));
 TIELOx1_ASAP7_75t_L tie (.L(out_zero));
endmodule
