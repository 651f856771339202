// Shared output buffer and the two home-port registers.
// Each merge column writes its own group of entries, so an entry never needs
// a write mux. An age matrix orders the entries. Each port loads the oldest
// entry for it whose source has no older transfer waiting, in the buffer or
// in the other port's register, and holds it there until home_ready. Entries
// leave when they move to a port register, and their column credits return
// to the head check together with the entries that merging left unused.
module wcob_output_buffer #(
  parameter integer COLUMN_DEPTH = 4
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [3:0]    emit,
  input  wire [3:0]    merged,
  input  wire [7:0]    position,
  input  wire [3:0]    port,
  input  wire [3:0]    source,
  input  wire [127:0]  addr,
  input  wire [127:0]  mask,
  input  wire [1023:0] data,

  output wire [7:0]    column_return,

  output wire          home0_valid,
  input  wire          home0_ready,
  output wire [31:0]   home0_addr,
  output wire [31:0]   home0_mask,
  output wire [255:0]  home0_data,
  output wire          home1_valid,
  input  wire          home1_ready,
  output wire [31:0]   home1_addr,
  output wire [31:0]   home1_mask,
  output wire [255:0]  home1_data
);

  localparam integer ENTRIES = 4 * COLUMN_DEPTH;
  localparam integer PAYLOAD = 320;

  reg  [ENTRIES-1:0]         valid;
  wire [ENTRIES-1:0]         written;
  wire [ENTRIES-1:0]         leave;
  wire [ENTRIES-1:0]         entry_port;
  wire [4*ENTRIES-1:0]       entry_source;
  wire [PAYLOAD*ENTRIES-1:0] entry_payload;
  wire [ENTRIES*ENTRIES-1:0] ahead;
  wire [ENTRIES*ENTRIES-1:0] same_source;

  genvar gc;
  genvar gk;
  genvar gi;
  genvar gj;

  // entries, column c holding entries c*COLUMN_DEPTH and up
  generate
    for (gc = 0; gc < 4; gc = gc + 1) begin : column
      wire [COLUMN_DEPTH-1:0] column_valid;
      wire [COLUMN_DEPTH-1:0] taken_below;
      wire [PAYLOAD-1:0]      incoming;

      assign column_valid = valid[gc*COLUMN_DEPTH +: COLUMN_DEPTH];
      assign incoming = {addr[32*gc +: 32], mask[32*gc +: 32], data[256*gc +: 256]};

      // lowest free entry of the column
      assign taken_below[0] = 1'b1;
      for (gk = 1; gk < COLUMN_DEPTH; gk = gk + 1) begin : scan
        assign taken_below[gk] = taken_below[gk-1] & column_valid[gk-1];
      end

      for (gk = 0; gk < COLUMN_DEPTH; gk = gk + 1) begin : entry
        localparam integer E = gc * COLUMN_DEPTH + gk;
        reg  [PAYLOAD-1:0] payload;
        reg                entry_port_bit;
        reg  [3:0]         entry_source_bits;
        wire               entry_clk;

        assign written[E] = emit[gc] & taken_below[gk] & ~column_valid[gk];

        wcob_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (written[E]),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          payload <= incoming;
          entry_port_bit <= port[gc];
          entry_source_bits <= source;
        end

        assign entry_payload[PAYLOAD*E +: PAYLOAD] = payload;
        assign entry_port[E] = entry_port_bit;
        assign entry_source[4*E +: 4] = entry_source_bits;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {ENTRIES{1'b0}};
    end else begin
      valid <= written | (valid & ~leave);
    end
  end

  // Age and same-source bits, one pair of flops for each i < j.
  // Entries written together come from one run and are ordered by their
  // position in it.
  generate
    for (gi = 0; gi < ENTRIES; gi = gi + 1) begin : row
      assign ahead[ENTRIES*gi + gi] = 1'b0;
      assign same_source[ENTRIES*gi + gi] = 1'b0;
      for (gj = gi + 1; gj < ENTRIES; gj = gj + 1) begin : pair
        localparam integer COLUMN_I = gi / COLUMN_DEPTH;
        localparam integer COLUMN_J = gj / COLUMN_DEPTH;
        reg older;
        reg same;

        always @(posedge clk) begin
          if (written[gi] && written[gj]) begin
            older <= position[2*COLUMN_I +: 2] < position[2*COLUMN_J +: 2];
            same <= 1'b1;
          end else if (written[gj]) begin
            older <= 1'b1;
            same <= entry_source[4*gi +: 4] == source;
          end else if (written[gi]) begin
            older <= 1'b0;
            same <= entry_source[4*gj +: 4] == source;
          end
        end

        assign ahead[ENTRIES*gi + gj] = older;
        assign ahead[ENTRIES*gj + gi] = ~older;
        assign same_source[ENTRIES*gi + gj] = same;
        assign same_source[ENTRIES*gj + gi] = same;
      end
    end
  endgenerate

  // port registers
  reg  [1:0]     hold_valid;
  reg  [3:0]         hold_source0;
  reg  [3:0]         hold_source1;
  wire [1:0]         home_ready;
  wire [1:0]         load;
  wire [ENTRIES-1:0] select0;
  wire [ENTRIES-1:0] select1;
  wire [ENTRIES-1:0] leave0;
  wire [ENTRIES-1:0] leave1;

  assign home_ready = {home1_ready, home0_ready};

  // entries held back by an older transfer of their source
  wire [ENTRIES-1:0] held;
  wire [ENTRIES-1:0] eligible0;
  wire [ENTRIES-1:0] eligible1;

  generate
    for (gi = 0; gi < ENTRIES; gi = gi + 1) begin : order
      wire [ENTRIES-1:0] older_same;
      wire [ENTRIES-1:0] older_eligible0;
      wire [ENTRIES-1:0] older_eligible1;
      wire               other_port;

      for (gj = 0; gj < ENTRIES; gj = gj + 1) begin : other
        assign older_same[gj] = valid[gj] & ahead[ENTRIES*gj + gi] & same_source[ENTRIES*gj + gi];
        assign older_eligible0[gj] = eligible0[gj] & ahead[ENTRIES*gj + gi];
        assign older_eligible1[gj] = eligible1[gj] & ahead[ENTRIES*gj + gi];
      end

      // only the other port's register can hold a transfer back
      assign other_port = entry_port[gi] ? (hold_valid[0] & (hold_source0 == entry_source[4*gi +: 4]))
                                         : (hold_valid[1] & (hold_source1 == entry_source[4*gi +: 4]));
      assign held[gi] = (|older_same) | other_port;
      assign eligible0[gi] = valid[gi] & ~entry_port[gi] & ~held[gi];
      assign eligible1[gi] = valid[gi] & entry_port[gi] & ~held[gi];
      assign select0[gi] = eligible0[gi] & ~(|older_eligible0);
      assign select1[gi] = eligible1[gi] & ~(|older_eligible1);
    end
  endgenerate

  assign load[0] = (|eligible0) & (~hold_valid[0] | home0_ready);
  assign load[1] = (|eligible1) & (~hold_valid[1] | home1_ready);
  assign leave0 = {ENTRIES{load[0]}} & select0;
  assign leave1 = {ENTRIES{load[1]}} & select1;
  assign leave = leave0 | leave1;

  // selected payloads
  reg [PAYLOAD-1:0] next0;
  reg [PAYLOAD-1:0] next1;
  reg [3:0]         next_source0;
  reg [3:0]         next_source1;
  integer           e;

  always @* begin
    next0 = {PAYLOAD{1'b0}};
    next1 = {PAYLOAD{1'b0}};
    next_source0 = 4'd0;
    next_source1 = 4'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      next0 = next0 | ({PAYLOAD{select0[e]}} & entry_payload[PAYLOAD*e +: PAYLOAD]);
      next1 = next1 | ({PAYLOAD{select1[e]}} & entry_payload[PAYLOAD*e +: PAYLOAD]);
      next_source0 = next_source0 | ({4{select0[e]}} & entry_source[4*e +: 4]);
      next_source1 = next_source1 | ({4{select1[e]}} & entry_source[4*e +: 4]);
    end
  end

  reg  [PAYLOAD-1:0] hold0;
  reg  [PAYLOAD-1:0] hold1;
  wire               hold0_clk;
  wire               hold1_clk;

  wcob_clock_gate u_hold0_gate (
    .clk       (clk),
    .enable    (load[0]),
    .scan_en   (scan_en),
    .gated_clk (hold0_clk)
  );

  wcob_clock_gate u_hold1_gate (
    .clk       (clk),
    .enable    (load[1]),
    .scan_en   (scan_en),
    .gated_clk (hold1_clk)
  );

  always @(posedge hold0_clk) begin
    hold0 <= next0;
    hold_source0 <= next_source0;
  end

  always @(posedge hold1_clk) begin
    hold1 <= next1;
    hold_source1 <= next_source1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 2'd0;
    end else begin
      hold_valid <= load | (hold_valid & ~home_ready);
    end
  end

  assign home0_valid = hold_valid[0];
  assign home0_addr = hold0[319:288];
  assign home0_mask = hold0[287:256];
  assign home0_data = hold0[255:0];
  assign home1_valid = hold_valid[1];
  assign home1_addr = hold1[319:288];
  assign home1_mask = hold1[287:256];
  assign home1_data = hold1[255:0];

  // column credits
  generate
    for (gc = 0; gc < 4; gc = gc + 1) begin : credit
      assign column_return[2*gc +: 2] = {1'b0, merged[gc]}
                                      + {1'b0, |leave0[gc*COLUMN_DEPTH +: COLUMN_DEPTH]}
                                      + {1'b0, |leave1[gc*COLUMN_DEPTH +: COLUMN_DEPTH]};
    end
  endgenerate

endmodule
