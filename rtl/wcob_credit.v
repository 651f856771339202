// Release messages: sixteen empty messages after reset, then one per run
module wcob_credit (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       run_valid,
  input  wire [3:0] run_source,
  input  wire [2:0] run_length,

  output wire       announced,
  output reg        credit_valid,
  output reg  [3:0] credit_source,
  output reg  [2:0] credit_count
);

  reg [4:0] announce;

  // the head check starts once the last empty message is out
  assign announced = announce[4];

  always @(posedge clk) begin
    if (!rst_n) begin
      announce <= 5'd0;
      credit_valid <= 1'b0;
    end else if (!announce[4]) begin
      announce <= announce + 5'd1;
      credit_valid <= 1'b1;
    end else begin
      credit_valid <= run_valid;
    end
  end

  always @(posedge clk) begin
    if (!announce[4]) begin
      credit_source <= announce[3:0];
      credit_count <= 3'd0;
    end else begin
      credit_source <= run_source;
      credit_count <= run_length;
    end
  end

endmodule
