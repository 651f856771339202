// Queue toward the top, with its head in entry 0 so that the port is driven
// from registers, and every entry moving down one place at a transfer. We
// write an entry one cycle before the decoder knows whether the packet is good,
// and it becomes valid only if commit follows in the next cycle. Loads come at
// most every other cycle (one per flit pair), so one entry at most is pending.
module wcob_link_queue #(
  parameter integer WIDTH = 331,
  parameter integer DEPTH = 4
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,

  input  wire             load,
  input  wire [WIDTH-1:0] load_data,
  input  wire             commit,
  output wire             space,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg  [DEPTH-1:0] valid;
  reg  [DEPTH-1:0] pending;
  wire [DEPTH*WIDTH-1:0] entries;

  // The valid bit is masked while the partition is in reset, so the port never
  // offers a transfer in the cycle before the entries clear.
  assign out_valid = valid[0] & ~reset;
  assign out_data = entries[WIDTH-1:0];

  wire pop = out_valid & out_ready;

  // entry states one place up
  wire [DEPTH-1:0] kept = valid | (pending & {DEPTH{commit}});
  wire [DEPTH-1:0] valid_above = {1'b0, valid[DEPTH-1:1]};
  wire [DEPTH-1:0] held_above = {1'b0, valid[DEPTH-1:1] | pending[DEPTH-1:1]};
  wire [DEPTH-1:0] kept_above = {1'b0, kept[DEPTH-1:1]};

  // load target, the first entry free after this cycle's transfer
  wire [DEPTH-1:0] free_after_pop = pop ? ~valid_above : ~valid;
  wire [DEPTH-1:0] load_here;

  assign load_here[0] = load & free_after_pop[0];

  genvar index;
  generate
    for (index = 1; index < DEPTH; index = index + 1) begin : g_target
      assign load_here[index] = load & free_after_pop[index] & ~free_after_pop[index - 1];
    end
  endgenerate

  assign space = free_after_pop[DEPTH-1];

  // state bits
  always @(posedge clk) begin
    if (reset) begin
      valid <= {DEPTH{1'b0}};
      pending <= {DEPTH{1'b0}};
    end else begin
      valid <= pop ? kept_above : kept;
      pending <= load_here;
    end
  end

  // entries
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire entry_clk;
      wire [WIDTH-1:0] entry_next;
      reg  [WIDTH-1:0] word;

      if (index == DEPTH - 1) begin : g_last
        assign entry_next = load_data;
      end else begin : g_inner
        assign entry_next = load_here[index] ? load_data : entries[(index + 1) * WIDTH +: WIDTH];
      end

      wcob_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (load_here[index] | (pop & held_above[index])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= entry_next;
      end

      assign entries[index * WIDTH +: WIDTH] = word;
    end
  endgenerate

endmodule
