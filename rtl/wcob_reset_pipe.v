// Registered copies of the core reset, one per link partition
module wcob_reset_pipe (
  input  wire       clk,
  input  wire       rst_n,
  output reg  [3:0] link_rst_n
);

  always @(posedge clk) begin
    link_rst_n <= {4{rst_n}};
  end

endmodule
