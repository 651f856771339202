// Three-entry store FIFO beside the bank arbiters, at the far end of the hop.
// Entries shift toward entry 0, which is always the head, so the arbiters and
// the slot check read the head straight from flops. Each pop sends one credit
// back to the skid.
module wcob_link_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         send_valid,
  input  wire [334:0] send_store,
  output reg          send_credit,

  input  wire         pop,
  output wire         head_valid,
  output wire [3:0]   head_bank,
  output wire [3:0]   head_source,
  output wire [6:0]   head_seq,
  output wire [31:0]  head_addr,
  output wire [31:0]  head_mask,
  output wire [255:0] head_data
);

  reg  [1:0]   count;
  reg  [334:0] entry0;
  reg  [334:0] entry1;
  reg  [334:0] entry2;
  wire [1:0]   after_pop;
  wire         shift0;
  wire         shift1;
  wire         load0;
  wire         load1;
  wire         load2;
  wire         entry0_clk;
  wire         entry1_clk;
  wire         entry2_clk;

  // load and shift enables
  assign after_pop = count - {1'b0, pop};
  assign shift0 = pop & (count >= 2'd2);
  assign shift1 = pop & (count == 2'd3);
  assign load0 = shift0 | (send_valid & (after_pop == 2'd0));
  assign load1 = shift1 | (send_valid & (after_pop == 2'd1));
  assign load2 = send_valid & (after_pop == 2'd2);

  wcob_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (load0),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  wcob_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (load1),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  wcob_clock_gate u_entry2_gate (
    .clk       (clk),
    .enable    (load2),
    .scan_en   (scan_en),
    .gated_clk (entry2_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= shift0 ? entry1 : send_store;
  end

  always @(posedge entry1_clk) begin
    entry1 <= shift1 ? entry2 : send_store;
  end

  always @(posedge entry2_clk) begin
    entry2 <= send_store;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      send_credit <= 1'b0;
    end else begin
      count <= after_pop + {1'b0, send_valid};
      send_credit <= pop;
    end
  end

  // head fields
  assign head_valid = count != 2'd0;
  assign head_bank = entry0[334:331];
  assign head_source = entry0[330:327];
  assign head_seq = entry0[326:320];
  assign head_addr = entry0[319:288];
  assign head_mask = entry0[287:256];
  assign head_data = entry0[255:0];

endmodule
