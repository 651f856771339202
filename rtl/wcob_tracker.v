// Slot state of the sixteen sources: the valid bitmap, the heads, the window
// bits at head to head+3 that the head check reads, and the gap timers.
// A slot's bit is set at the edge that writes it and cleared at the edge that
// issues its commit read. After a source's head advances, its window bits are
// refilled from the bitmap in the next cycle, and the head check passes the
// source over for that cycle.
module wcob_tracker (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [31:0]   ram_addr,
  input  wire [3:0]    claim,
  input  wire [63:0]   claim_row_high,
  input  wire [63:0]   claim_row_low,
  input  wire [3:0]    read_enable,
  output wire [3:0]    bank_full,

  input  wire [3:0]    near_write,
  input  wire [15:0]   near_source,
  input  wire [7:0]    near_offset,

  input  wire [15:0]   advance,
  input  wire [47:0]   advance_length,
  input  wire [15:0]   run_chosen,

  output wire [111:0]  heads,
  output wire [63:0]   window,
  output wire [15:0]   gap_set
);

  genvar gb;
  genvar gs;
  genvar gq;

  reg [1023:0] slot_valid;

  // Each bank decodes its address pins once, for the set and the clear. The
  // row is the write row when the bank writes and the read row when it reads.
  // The claim and the read gate the sixteen upper predecode lines rather than
  // the 256 rows, to keep their fanout low. The slot test runs beside it on
  // the predecoded row of the granted head.
  wire [63:0]   set_upper;
  wire [63:0]   clear_upper;
  wire [63:0]   lower;
  wire [1023:0] bank_valid;

  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : decode
      wire [15:0] upper;
      wire [15:0] column_hit;

      assign upper = 16'd1 << ram_addr[8*gb + 4 +: 4];
      assign lower[16*gb +: 16] = 16'd1 << ram_addr[8*gb +: 4];
      assign set_upper[16*gb +: 16] = upper & {16{claim[gb]}};
      assign clear_upper[16*gb +: 16] = upper & {16{read_enable[gb]}};

      for (gq = 0; gq < 16; gq = gq + 1) begin : high
        assign column_hit[gq] = |(bank_valid[256*gb + 16*gq +: 16] & claim_row_low[16*gb +: 16]);
      end
      assign bank_full[gb] = |(column_hit & claim_row_high[16*gb +: 16]);
    end
  endgenerate

  // Slot (s, q) is in bank (q + s) mod 4 at row {s, q[5:2]}.
  wire [1023:0] set_bits;
  wire [1023:0] clear_bits;

  generate
    for (gs = 0; gs < 16; gs = gs + 1) begin : source_slots
      for (gq = 0; gq < 64; gq = gq + 1) begin : slot
        localparam integer BANK = (gq + gs) % 4;
        localparam integer ROW = 16 * gs + gq / 4;
        assign bank_valid[256*BANK + ROW] = slot_valid[64*gs + gq];
        assign set_bits[64*gs + gq] = set_upper[16*BANK + ROW / 16] & lower[16*BANK + ROW % 16];
        assign clear_bits[64*gs + gq] = clear_upper[16*BANK + ROW / 16] & lower[16*BANK + ROW % 16];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1024'd0;
    end else begin
      slot_valid <= (slot_valid | set_bits) & ~clear_bits;
    end
  end

  // window refill for the source whose head moved last cycle
  reg  [63:0] refill_row;
  reg  [5:0]  refill_head;
  wire [3:0]  refill_bits;
  integer     s;

  always @* begin
    refill_row = 64'd0;
    refill_head = 6'd0;
    for (s = 0; s < 16; s = s + 1) begin
      refill_row = refill_row | ({64{run_chosen[s]}} & slot_valid[64*s +: 64]);
      refill_head = refill_head | ({6{run_chosen[s]}} & heads[7*s +: 6]);
    end
  end

  assign refill_bits[0] = refill_row[refill_head];
  assign refill_bits[1] = refill_row[refill_head + 6'd1];
  assign refill_bits[2] = refill_row[refill_head + 6'd2];
  assign refill_bits[3] = refill_row[refill_head + 6'd3];

  // per source state
  generate
    for (gs = 0; gs < 16; gs = gs + 1) begin : source
      reg  [6:0] head;
      reg  [3:0] window_bits;
      reg  [9:0] gap_timer;
      wire [3:0] near_set;
      wire       stale;
      wire       waiting;

      assign heads[7*gs +: 7] = head;
      assign window[4*gs +: 4] = window_bits;
      assign stale = run_chosen[gs];

      // window window_bits written this cycle
      for (gq = 0; gq < 4; gq = gq + 1) begin : near
        assign near_set[gq] = (near_write[0] & (near_source[3:0] == gs) & (near_offset[1:0] == gq))
                            | (near_write[1] & (near_source[7:4] == gs) & (near_offset[3:2] == gq))
                            | (near_write[2] & (near_source[11:8] == gs) & (near_offset[5:4] == gq))
                            | (near_write[3] & (near_source[15:12] == gs) & (near_offset[7:6] == gq));
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          head <= 7'd0;
          window_bits <= 4'd0;
        end else begin
          if (advance[gs]) begin
            head <= head + {4'd0, advance_length[3*gs +: 3]};
          end
          if (stale) begin
            window_bits <= refill_bits | near_set;
          end else begin
            window_bits <= window_bits | near_set;
          end
        end
      end

      // The timer restarts after reaching 1,024, so a gap that stays open
      // sets the status bit again every 1,024 cycles.
      assign waiting = ~stale & ~window_bits[0] & (|slot_valid[64*gs +: 64]);
      assign gap_set[gs] = waiting & (gap_timer == 10'd1023);

      always @(posedge clk) begin
        if (!rst_n) begin
          gap_timer <= 10'd0;
        end else if (waiting) begin
          gap_timer <= gap_timer + 10'd1;
        end else begin
          gap_timer <= 10'd0;
        end
      end
    end
  endgenerate

endmodule
