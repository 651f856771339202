module wcob_link(core_clk, rx_clk0, rx_data0, store_valid);
  input core_clk;
  input rx_clk0;
  input [63:0] rx_data0;
  output store_valid;
  wire lane_q;
  wire core_in;

  DFFHQNx1_ASAP7_75t_L \u_lane0.stage$_DFF_P_  (
    .QN(lane_q),
    .CLK(rx_clk0),
    .D(rx_data0[0])
  );
  INVx1_ASAP7_75t_R _101_ (
    .A(lane_q),
    .Y(core_in)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.state$_DFF_P_  (
    .QN(store_valid),
    .CLK(core_clk),
    .D(core_in)
  );
endmodule
