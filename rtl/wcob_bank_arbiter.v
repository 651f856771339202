// Write arbitration and pin drive of the four slot banks.
// A bank serves the registered commit read if there is one. Otherwise its
// write goes to one of the link FIFO heads that want it, in round-robin order.
// A granted head always pops. It claims its slot if it lies in its source's
// window, and is written only if the slot is also empty. Anything else is
// counted as a drop. A head refused two cycles in a row reserves its bank,
// which keeps new commit runs off that bank until the write is done.
module wcob_bank_arbiter (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [3:0]    head_valid,
  input  wire [15:0]   head_bank,
  input  wire [31:0]   head_row,
  input  wire [63:0]   head_row_high,
  input  wire [63:0]   head_row_low,
  input  wire [1023:0] head_data,
  input  wire [255:0]  head_meta,
  input  wire [3:0]    head_in_window,
  input  wire [3:0]    bank_full,

  input  wire [3:0]    read_enable,
  input  wire [31:0]   read_row,

  output wire [3:0]    pop,
  output wire [3:0]    claim,
  output wire [63:0]   claim_row_high,
  output wire [63:0]   claim_row_low,
  output reg  [3:0]    reserve,
  output reg  [3:0]    dropped,

  output wire [3:0]    ram_ce,
  output wire [3:0]    ram_we,
  output wire [31:0]   ram_addr,
  output wire [1023:0] ram_data_wdata,
  output wire [255:0]  ram_meta_wdata
);

  wire [3:0]  bank_write;
  reg  [3:0]  refused;
  wire [15:0] grant;
  integer     l;

  genvar gb;
  genvar gl;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : link_pop
      assign pop[gl] = grant[gl] | grant[4 + gl] | grant[8 + gl] | grant[12 + gl];
    end

    for (gb = 0; gb < 4; gb = gb + 1) begin : bank
      wire [3:0]   bank_grant;
      wire [7:0]   write_row;
      wire [255:0] write_data;
      wire [63:0]  write_meta;
      wire [3:0]   request;
      wire [3:0]   masked;
      wire [3:0]   first_masked;
      wire [3:0]   first_any;
      reg  [3:0]   priority_mask;

      // lowest request at or after the mask, else the lowest of all
      assign request = {head_valid[3] & head_bank[12 + gb], head_valid[2] & head_bank[8 + gb],
                        head_valid[1] & head_bank[4 + gb], head_valid[0] & head_bank[gb]}
                     & {4{~read_enable[gb]}};
      // round-robin state: the links at and after the one that goes first
      assign masked = request & priority_mask;
      assign first_masked = masked & ~{masked[2:0], 1'b0} & ~{masked[1:0], 2'b0} & ~{masked[0], 3'b0};
      assign first_any = request & ~{request[2:0], 1'b0} & ~{request[1:0], 2'b0} & ~{request[0], 3'b0};
      assign bank_grant = (|masked) ? first_masked : first_any;
      assign grant[4*gb +: 4] = bank_grant;

      // the link after the granted one goes first next time
      always @(posedge clk) begin
        if (!rst_n) begin
          priority_mask <= 4'b1111;
        end else if (|request) begin
          priority_mask <= {bank_grant[2:0], 1'b0} | {bank_grant[1:0], 2'b0} | {bank_grant[0], 3'b0};
        end
      end

      // one-hot selects of the granted head
      assign write_row = ({8{bank_grant[0]}} & head_row[7:0])
                       | ({8{bank_grant[1]}} & head_row[15:8])
                       | ({8{bank_grant[2]}} & head_row[23:16])
                       | ({8{bank_grant[3]}} & head_row[31:24]);
      assign write_data = ({256{bank_grant[0]}} & head_data[255:0])
                        | ({256{bank_grant[1]}} & head_data[511:256])
                        | ({256{bank_grant[2]}} & head_data[767:512])
                        | ({256{bank_grant[3]}} & head_data[1023:768]);
      assign write_meta = ({64{bank_grant[0]}} & head_meta[63:0])
                        | ({64{bank_grant[1]}} & head_meta[127:64])
                        | ({64{bank_grant[2]}} & head_meta[191:128])
                        | ({64{bank_grant[3]}} & head_meta[255:192]);

      // Setting a valid bit that is already set changes nothing, so the
      // bitmap takes the claim and only the SRAM write waits for the slot test.
      assign claim[gb] = |(bank_grant & head_in_window);
      assign bank_write[gb] = claim[gb] & ~bank_full[gb];
      assign claim_row_high[16*gb +: 16] = ({16{bank_grant[0]}} & head_row_high[15:0])
                                         | ({16{bank_grant[1]}} & head_row_high[31:16])
                                         | ({16{bank_grant[2]}} & head_row_high[47:32])
                                         | ({16{bank_grant[3]}} & head_row_high[63:48]);
      assign claim_row_low[16*gb +: 16] = ({16{bank_grant[0]}} & head_row_low[15:0])
                                        | ({16{bank_grant[1]}} & head_row_low[31:16])
                                        | ({16{bank_grant[2]}} & head_row_low[47:32])
                                        | ({16{bank_grant[3]}} & head_row_low[63:48]);

      // SRAM pins
      assign ram_ce[gb] = read_enable[gb] | bank_write[gb];
      assign ram_we[gb] = bank_write[gb];
      assign ram_addr[8*gb +: 8] = read_enable[gb] ? read_row[8*gb +: 8] : write_row;
      assign ram_data_wdata[256*gb +: 256] = write_data;
      assign ram_meta_wdata[64*gb +: 64] = write_meta;
    end
  endgenerate

  // reservations and drops
  reg  [3:0] reserve_next;
  wire [3:0] written;

  always @* begin
    reserve_next = 4'd0;
    for (l = 0; l < 4; l = l + 1) begin
      if (head_valid[l] && !pop[l] && refused[l]) begin
        reserve_next = reserve_next | head_bank[4*l +: 4];
      end
    end
  end

  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : link_write
      assign written[gl] = (grant[gl] & bank_write[0]) | (grant[4 + gl] & bank_write[1])
                         | (grant[8 + gl] & bank_write[2]) | (grant[12 + gl] & bank_write[3]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      refused <= 4'd0;
      reserve <= 4'd0;
      dropped <= 4'd0;
    end else begin
      refused <= head_valid & ~pop;
      reserve <= reserve_next;
      dropped <= pop & ~written;
    end
  end

endmodule
