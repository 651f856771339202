// Commit read pipeline: carries the run beside its bank reads and registers
// the read data of each bank that the run touched. The sector addresses of
// neighbouring stores are compared on the SRAM outputs, so that the merge
// starts from registered join bits.
module wcob_commit (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [3:0]    read_enable,
  input  wire [3:0]    run_source,
  input  wire [1:0]    run_bank,

  input  wire [1023:0] ram_data_rdata,
  input  wire [255:0]  ram_meta_rdata,

  output reg  [3:0]    merge_member,
  output reg  [3:0]    merge_joins,
  output reg  [3:0]    merge_source,
  output reg  [1:0]    merge_bank,
  output wire [1023:0] merge_data,
  output wire [255:0]  merge_meta
);

  // read data stage
  reg [3:0] data_member;
  reg [3:0] data_source;
  reg [1:0] data_bank;

  // store in bank b follows the one in bank b-1 and has its sector address
  wire [3:0] same_sector;

  genvar gj;
  generate
    for (gj = 0; gj < 4; gj = gj + 1) begin : join_test
      localparam integer PREVIOUS = (gj + 3) % 4;
      assign same_sector[gj] = data_member[gj] & (data_bank != gj[1:0])
                             & (ram_meta_rdata[64*gj + 32 +: 32] == ram_meta_rdata[64*PREVIOUS + 32 +: 32]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      data_member <= 4'd0;
      merge_member <= 4'd0;
      merge_joins <= 4'd0;
    end else begin
      data_member <= read_enable;
      merge_member <= data_member;
      merge_joins <= same_sector;
    end
  end

  always @(posedge clk) begin
    data_source <= run_source;
    data_bank <= run_bank;
    merge_source <= data_source;
    merge_bank <= data_bank;
  end

  // read registers
  genvar gb;
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : bank
      reg  [255:0] data;
      reg  [63:0]  meta;
      wire         read_clk;

      wcob_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (data_member[gb]),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
      );

      always @(posedge read_clk) begin
        data <= ram_data_rdata[256*gb +: 256];
        meta <= ram_meta_rdata[64*gb +: 64];
      end

      assign merge_data[256*gb +: 256] = data;
      assign merge_meta[64*gb +: 64] = meta;
    end
  endgenerate

endmodule
