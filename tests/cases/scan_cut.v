// Copy of scan_stitched.v with chain 1 cut between its second and third flops
module scan_case (clk_a, clk_b, data_in, data_out, scan_clk, scan_en, test_mode, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input [1:0] data_in;
  output [1:0] data_out;
  input scan_clk;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire test_mode_n;
  wire root_a;
  wire root_b;
  wire tree_a;
  wire tree_b1;
  wire tree_b2;
  wire tree_b;
  wire scan_enable;
  wire a0;
  wire a1;
  wire a1_hold;
  wire a2;
  wire a3;
  wire b0;
  wire b1;
  wire b2;
  wire b1_open;
  wire b2_lockup;
  wire b3;
  wire c0;
  wire c1;
  wire c2;

  // clock roots select scan_clk in test mode
  INVx1_ASAP7_75t_R u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_root_a (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(clk_a), .Y(root_a));
  AO22x1_ASAP7_75t_R u_root_b (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(clk_b), .Y(root_b));
  BUFx2_ASAP7_75t_R u_tree_a (.A(root_a), .Y(tree_a));
  BUFx2_ASAP7_75t_R u_tree_b1 (.A(root_b), .Y(tree_b1));
  BUFx2_ASAP7_75t_R u_tree_b2 (.A(tree_b1), .Y(tree_b2));
  BUFx2_ASAP7_75t_R u_tree_b3 (.A(tree_b2), .Y(tree_b));
  BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en), .Y(scan_enable));

  // chain 0, tree a, with a hold buffer
  SDFHx1_ASAP7_75t_R \bank_a.word[0]$_DFF_P_  (.CLK(tree_a), .D(data_in[0]), .SE(scan_enable), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R \bank_a.word[1]$_DFF_P_  (.CLK(tree_a), .D(a0), .SE(scan_enable), .SI(a0), .QN(a1));
  HB1xp67_ASAP7_75t_R hold_a1 (.A(a1), .Y(a1_hold));
  SDFHx1_ASAP7_75t_R \bank_a.word[2]$_DFF_P_  (.CLK(tree_a), .D(a1), .SE(scan_enable), .SI(a1_hold), .QN(a2));
  SDFHx1_ASAP7_75t_R \bank_a.word[3]$_DFF_P_  (.CLK(tree_a), .D(a2), .SE(scan_enable), .SI(a2), .QN(a3));
  assign scan_out[0] = a3;
  assign data_out[0] = a3;

  // chain 1, from tree a to tree b through a lockup latch
  SDFHx1_ASAP7_75t_R b_first (.CLK(tree_a), .D(a1), .SE(scan_enable), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b_second (.CLK(tree_a), .D(b0), .SE(scan_enable), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R b_third (.CLK(tree_a), .D(data_in[1]), .SE(scan_enable), .SI(b1_open), .QN(b2));
  DLLx1_ASAP7_75t_L lockup_b (.CLK(tree_a), .D(b2), .Q(b2_lockup));
  SDFHx1_ASAP7_75t_R b_fourth (.CLK(tree_b), .D(b2), .SE(scan_enable), .SI(b2_lockup), .QN(b3));
  SDFHx1_ASAP7_75t_R b_fifth (.CLK(tree_b), .D(b3), .SE(scan_enable), .SI(b3), .QN(scan_out[1]));

  // chain 2, tree b, low-threshold cells and an inverter at the output
  SDFHx2_ASAP7_75t_L \bank_c.word[0]$_DFF_P_  (.CLK(tree_b), .D(data_in[1]), .SE(scan_enable), .SI(scan_in[2]), .QN(c0));
  SDFHx2_ASAP7_75t_L \bank_c.word[1]$_DFF_P_  (.CLK(tree_b), .D(c0), .SE(scan_enable), .SI(c0), .QN(c1));
  SDFHx2_ASAP7_75t_L \bank_c.word[2]$_DFF_P_  (.CLK(tree_b), .D(c1), .SE(scan_enable), .SI(c1), .QN(c2));
  INVx1_ASAP7_75t_L u_scan_out_inv (.A(c2), .Y(scan_out[2]));
  assign data_out[1] = c2;
endmodule
