// Head check: picks one source a cycle whose head slot is full and registers
// its commit run. A run is the full slots from the head, up to four, cut at a
// bank that a waiting write has reserved or whose output column has no free
// entry. Sources are taken in round-robin order. The registered run drives the
// bank reads in the next cycle, and the heads advance at the same edge.
module wcob_head_check #(
  parameter integer COLUMN_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,

  input  wire [63:0]  window,
  input  wire [95:0]  head_slot,
  input  wire [3:0]   reserve,
  input  wire [7:0]   column_return,

  output wire [15:0]  advance,
  output wire [47:0]  advance_length,

  output reg          run_valid,
  output reg  [15:0]  run_chosen,
  output reg  [3:0]   run_source,
  output reg  [2:0]   run_length,
  output reg  [1:0]   run_bank,
  output reg  [3:0]   read_enable,
  output reg  [31:0]  read_row
);

  // output column credits
  wire [3:0] bank_blocked;

  genvar gc;
  generate
    for (gc = 0; gc < 4; gc = gc + 1) begin : column
      reg  [2:0] free;
      reg        empty;
      reg        last;
      wire [2:0] free_next;

      // The run registered last cycle has taken its entries, but the count
      // drops only at the end of this cycle.
      assign bank_blocked[gc] = reserve[gc] | empty | (last & read_enable[gc]);
      assign free_next = free - {2'd0, read_enable[gc]} + {1'b0, column_return[2*gc +: 2]};

      always @(posedge clk) begin
        if (!rst_n) begin
          free <= COLUMN_DEPTH[2:0];
          empty <= 1'b0;
          last <= COLUMN_DEPTH == 1;
        end else begin
          free <= free_next;
          empty <= free_next == 3'd0;
          last <= free_next == 3'd1;
        end
      end
    end
  endgenerate

  // runs of every source
  wire [15:0]  request;
  wire [63:0]  member;
  wire [255:0] row_high_bits;
  wire [31:0]  first_bank;

  genvar gs;
  genvar gb;
  generate
    for (gs = 0; gs < 16; gs = gs + 1) begin : source
      wire [5:0] head;
      wire [1:0] bank0;
      wire [3:0] slot_blocked;
      wire [3:0] full;
      wire [3:0] run;
      wire [3:0] head_next_row;

      assign head = head_slot[6*gs +: 6];
      assign bank0 = head[1:0] + gs[1:0];
      assign first_bank[2*gs +: 2] = bank0;
      assign head_next_row = head[5:2] + 4'd1;

      assign slot_blocked[0] = bank_blocked[bank0];
      assign slot_blocked[1] = bank_blocked[bank0 + 2'd1];
      assign slot_blocked[2] = bank_blocked[bank0 + 2'd2];
      assign slot_blocked[3] = bank_blocked[bank0 + 2'd3];
      assign full = window[4*gs +: 4] & ~slot_blocked;

      assign run[0] = full[0];
      assign run[1] = full[0] & full[1];
      assign run[2] = full[0] & full[1] & full[2];
      assign run[3] = full[0] & full[1] & full[2] & full[3];

      // the source whose window is refilled this cycle waits
      assign request[gs] = run[0] & enable & ~run_chosen[gs];
      assign advance_length[3*gs +: 3] = {2'd0, run[0]} + {2'd0, run[1]} + {2'd0, run[2]} + {2'd0, run[3]};

      // bank b holds run slot (b - bank0) mod 4, one row further on past a row end
      for (gb = 0; gb < 4; gb = gb + 1) begin : bank
        wire [1:0] position;
        wire       row_carry;

        assign position = gb[1:0] - bank0;
        assign row_carry = (head[1] & position[1]) | ((head[1] | position[1]) & head[0] & position[0]);
        assign member[4*gs + gb] = run[position];
        assign row_high_bits[16*gs + 4*gb +: 4] = row_carry ? head_next_row : head[5:2];
      end
    end
  endgenerate

  // round-robin choice
  reg  [3:0]  pointer;
  wire [15:0] masked;
  reg  [15:0] masked_seen;
  reg  [15:0] request_seen;
  wire [15:0] chosen;
  integer     step;

  assign masked = request & ~((16'd1 << pointer) - 16'd1);

  // which lower requests exist, as a parallel prefix OR
  always @* begin
    masked_seen = {masked[14:0], 1'b0};
    request_seen = {request[14:0], 1'b0};
    for (step = 1; step < 16; step = step * 2) begin
      masked_seen = masked_seen | (masked_seen << step);
      request_seen = request_seen | (request_seen << step);
    end
  end

  // lowest request at or above the pointer, else the lowest of all
  assign chosen = (|masked) ? (masked & ~masked_seen) : (request & ~request_seen);
  assign advance = chosen;

  // registered run
  reg  [3:0]  chosen_source;
  reg  [2:0]  chosen_length;
  reg  [1:0]  chosen_bank;
  reg  [3:0]  chosen_member;
  reg  [15:0] chosen_row;
  integer     s;

  always @* begin
    chosen_source = 4'd0;
    chosen_length = 3'd0;
    chosen_bank = 2'd0;
    chosen_member = 4'd0;
    chosen_row = 16'd0;
    for (s = 0; s < 16; s = s + 1) begin
      chosen_source = chosen_source | ({4{chosen[s]}} & s[3:0]);
      chosen_length = chosen_length | ({3{chosen[s]}} & advance_length[3*s +: 3]);
      chosen_bank = chosen_bank | ({2{chosen[s]}} & first_bank[2*s +: 2]);
      chosen_member = chosen_member | ({4{chosen[s]}} & member[4*s +: 4]);
      chosen_row = chosen_row | ({16{chosen[s]}} & row_high_bits[16*s +: 16]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'd0;
      run_valid <= 1'b0;
      run_chosen <= 16'd0;
      read_enable <= 4'd0;
    end else begin
      run_valid <= |request;
      run_chosen <= chosen;
      read_enable <= chosen_member;
      if (|request) begin
        pointer <= chosen_source + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    run_source <= chosen_source;
    run_length <= chosen_length;
    run_bank <= chosen_bank;
    read_row <= {chosen_source, chosen_row[15:12], chosen_source, chosen_row[11:8],
                 chosen_source, chosen_row[7:4], chosen_source, chosen_row[3:0]};
  end

endmodule
