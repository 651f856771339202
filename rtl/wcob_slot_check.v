// Window test of the store at the head of one link FIFO
module wcob_slot_check (
  input  wire [3:0]   source,
  input  wire [6:0]   seq,
  input  wire [111:0] heads,
  output wire         in_window,
  output wire         near_head,
  output wire [1:0]   offset
);

  reg  [6:0] head;
  wire [6:0] distance;
  integer    s;

  // head of the store's source
  always @* begin
    head = 7'd0;
    for (s = 0; s < 16; s = s + 1) begin
      if (source == s[3:0]) begin
        head = heads[7*s +: 7];
      end
    end
  end

  // Distance 64 to 127 is behind the head or beyond the window.
  assign distance = seq - head;
  assign in_window = ~distance[6];
  assign near_head = distance[6:2] == 5'd0;
  assign offset = distance[1:0];

endmodule
