// Simulation model of the 256x64 SRAM macro: a write replaces the word
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] words [0:255];

  // read data changes only after a read access
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
