// Reset synchronizer with two plain flops after it
module wcob_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;
  reg delay1;
  reg delay2;

  // asynchronous assertion, synchronous release
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The plain flops make assertion synchronous too. An assertion just before an
  // edge can then never reach some users in one cycle and others in the next.
  always @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
  end

  assign rst_n_out = delay2;

endmodule
