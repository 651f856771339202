// Clock root select, scan_clk in test mode
module wcob_clock_mux (
  input  wire func_clk,
  input  wire scan_clk,
  input  wire test_mode,
  output wire clk
);

  assign clk = test_mode ? scan_clk : func_clk;

endmodule
