// CRC-32 of one flit a cycle, kept before the final inversion, in two steps.
// The data part is taken from the lane heads in the cycle in which deskew
// takes the flit, so its tree of about eight XOR levels has a cycle of its own.
// The state part is added while the flit sits in the flit register, starting
// from all ones for a first flit, whose CRC field counts as zero.
module wcob_crc32 (
  input  wire         clk,
  input  wire [255:0] take_data,
  input  wire         take_first,
  input  wire         flit_valid,
  output reg  [31:0]  crc_state
);

  localparam [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // Remainder after 256 data bits sent from bit 0 up, from a given start and
  // with at most one data bit set (none for a negative index).
  function [31:0] crc_remainder;
    input [31:0] start;
    input integer data_bit;
    integer step;
    reg [31:0] remainder;
    reg        feedback;
    begin
      remainder = start;
      for (step = 0; step < 256; step = step + 1) begin
        feedback = remainder[0] ^ (step == data_bit);
        remainder = remainder >> 1;
        if (feedback)
          remainder = remainder ^ POLYNOMIAL;
      end
      crc_remainder = remainder;
    end
  endfunction

  localparam [31:0] START_PART = crc_remainder(32'hFFFF_FFFF, -1);

  // tap matrices
  wire [32*256-1:0] data_taps;
  wire [32*32-1:0]  state_taps;

  genvar input_index;
  genvar output_index;
  generate
    for (input_index = 0; input_index < 256; input_index = input_index + 1) begin : g_data_input
      localparam [31:0] RESPONSE = crc_remainder(32'd0, input_index);
      for (output_index = 0; output_index < 32; output_index = output_index + 1) begin : g_output
        assign data_taps[output_index * 256 + input_index] = RESPONSE[output_index];
      end
    end

    for (input_index = 0; input_index < 32; input_index = input_index + 1) begin : g_state_input
      localparam [31:0] RESPONSE = crc_remainder(32'd1 << input_index, -1);
      for (output_index = 0; output_index < 32; output_index = output_index + 1) begin : g_output
        assign state_taps[output_index * 32 + input_index] = RESPONSE[output_index];
      end
    end
  endgenerate

  // data part
  wire [255:0] data_in = take_first ? {32'd0, take_data[223:0]} : take_data;
  wire [31:0]  data_next;
  reg  [31:0]  data_part;
  reg          data_first;

  generate
    for (output_index = 0; output_index < 32; output_index = output_index + 1) begin : g_data_tree
      assign data_next[output_index] = ^(data_in & data_taps[output_index * 256 +: 256]);
    end
  endgenerate

  // Loaded in every cycle, because it is read only in the cycle after a take.
  always @(posedge clk) begin
    data_part <= data_next;
    data_first <= take_first;
  end

  // state part
  wire [31:0] state_part;

  generate
    for (output_index = 0; output_index < 32; output_index = output_index + 1) begin : g_state_tree
      assign state_part[output_index] = ^(crc_state & state_taps[output_index * 32 +: 32]);
    end
  endgenerate

  always @(posedge clk) begin
    if (flit_valid)
      crc_state <= data_part ^ (data_first ? START_PART : state_part);
  end

endmodule
