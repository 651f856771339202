// Merge of one commit run into home-port transfers.
// Stores that follow each other in the run and have the same sector address
// (joins[b] set for the store in bank b) form one transfer, which goes to the
// output column of the group's last store. Each byte comes from the latest
// store of the group whose mask bit is set. A store that is merged into a
// later one frees its column entry.
module wcob_merge (
  input  wire [3:0]    member,
  input  wire [3:0]    joins,
  input  wire [1:0]    first_bank,
  input  wire [1023:0] data,
  input  wire [255:0]  meta,

  output wire [3:0]    emit,
  output wire [3:0]    merged,
  output wire [7:0]    position,
  output wire [3:0]    port,
  output wire [127:0]  addr,
  output wire [127:0]  mask,
  output wire [1023:0] merged_data
);

  wire [127:0] bank_addr;
  wire [127:0] bank_mask;

  genvar gb;
  genvar gk;
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : split
      assign bank_addr[32*gb +: 32] = meta[64*gb + 32 +: 32];
      assign bank_mask[32*gb +: 32] = meta[64*gb +: 32];
    end

    for (gb = 0; gb < 4; gb = gb + 1) begin : order
      assign position[2*gb +: 2] = gb[1:0] - first_bank;
    end

    for (gb = 0; gb < 4; gb = gb + 1) begin : column
      localparam integer NEXT = (gb + 1) % 4;
      localparam integer BACK1 = (gb + 3) % 4;
      localparam integer BACK2 = (gb + 2) % 4;
      localparam integer BACK3 = (gb + 1) % 4;

      wire        take1;
      wire        take2;
      wire        take3;
      wire [31:0] own_mask;
      wire [31:0] mask1;
      wire [31:0] mask2;
      wire [31:0] mask3;

      assign emit[gb] = member[gb] & ~joins[NEXT];
      assign merged[gb] = member[gb] & joins[NEXT];
      assign port[gb] = ^bank_addr[32*gb +: 32];
      assign addr[32*gb +: 32] = bank_addr[32*gb +: 32];

      // earlier stores of the group
      assign take1 = joins[gb];
      assign take2 = joins[gb] & joins[BACK1];
      assign take3 = joins[gb] & joins[BACK1] & joins[BACK2];
      assign own_mask = bank_mask[32*gb +: 32];
      assign mask1 = {32{take1}} & bank_mask[32*BACK1 +: 32];
      assign mask2 = {32{take2}} & bank_mask[32*BACK2 +: 32];
      assign mask3 = {32{take3}} & bank_mask[32*BACK3 +: 32];
      assign mask[32*gb +: 32] = own_mask | mask1 | mask2 | mask3;

      // latest store with the byte
      for (gk = 0; gk < 32; gk = gk + 1) begin : byte_lane
        assign merged_data[256*gb + 8*gk +: 8] =
            own_mask[gk] ? data[256*gb + 8*gk +: 8] :
            mask1[gk]    ? data[256*BACK1 + 8*gk +: 8] :
            mask2[gk]    ? data[256*BACK2 + 8*gk +: 8] :
            mask3[gk]    ? data[256*BACK3 + 8*gk +: 8] :
                           data[256*gb + 8*gk +: 8];
      end
    end
  endgenerate

endmodule
