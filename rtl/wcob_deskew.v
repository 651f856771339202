// Deskew of the four lane heads into flits. While searching, each lane drops
// words until its own marker is at its head, and a marker that has waited more
// than eight cycles for the others is dropped as well. Four markers together
// align the link at position 0. From then on a flit is taken whenever all four
// heads are full, and position 0 must again hold four markers.
module wcob_deskew (
  input  wire         clk,
  input  wire         reset,
  input  wire         flush,
  input  wire         scan_en,

  input  wire [3:0]   head_valid,
  input  wire [3:0]   head_marker,
  input  wire [255:0] head_data,
  output wire [3:0]   head_pop,
  output wire         take_first,

  input  wire [3:0]   overflow_event,

  output reg          flit_valid,
  output reg  [255:0] flit_data,
  output reg  [7:0]   flit_position,

  output wire         status_aligned,
  output reg          status_align_loss,
  output reg          status_overflow
);

  reg       aligned;
  reg [7:0] position;

  wire all_valid = &head_valid;
  wire all_marker = &(head_valid & head_marker);

  // marker wait counters
  reg  [3:0] wait_count [0:3];
  wire [3:0] marker_waiting = head_valid & head_marker & {4{~aligned & ~all_marker}};
  wire [3:0] marker_expired;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_wait
      assign marker_expired[lane] = marker_waiting[lane] & wait_count[lane][3];

      always @(posedge clk) begin
        if (flush | ~marker_waiting[lane] | marker_expired[lane])
          wait_count[lane] <= 4'd0;
        else
          wait_count[lane] <= wait_count[lane] + 4'd1;
      end
    end
  endgenerate

  // pops
  wire take_flit = all_valid & (aligned | all_marker);
  assign take_first = ~position[0];
  wire [3:0] search_pop = head_valid & (~head_marker | marker_expired);

  assign head_pop = take_flit ? 4'b1111 : (aligned ? 4'b0000 : search_pop);

  // The marker check is made only at position 0, so a marker pattern inside
  // data never breaks alignment.
  wire marker_missing = aligned & (position == 8'd0) & ~all_marker;

  always @(posedge clk) begin
    if (flush) begin
      aligned <= 1'b0;
      position <= 8'd0;
    end else if (take_flit) begin
      aligned <= ~marker_missing;
      position <= marker_missing ? 8'd0 : position + 8'd1;
    end
  end

  assign status_aligned = aligned;

  // flit register
  wire flit_clk;

  wcob_clock_gate u_flit_clock_gate (
    .clk       (clk),
    .enable    (take_flit),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always @(posedge flit_clk) begin
    flit_data <= head_data;
    flit_position <= position;
  end

  always @(posedge clk) begin
    if (flush)
      flit_valid <= 1'b0;
    else
      flit_valid <= take_flit & ~marker_missing;
  end

  always @(posedge clk) begin
    status_align_loss <= ~flush & take_flit & marker_missing;
  end

  // Four lanes can lose words in one cycle, but the port carries one event a
  // cycle. Events therefore wait in a small backlog, which stops at seven.
  reg  [2:0] overflow_backlog;
  wire [2:0] overflow_arrivals = {2'b00, overflow_event[0]} + {2'b00, overflow_event[1]} +
                                 {2'b00, overflow_event[2]} + {2'b00, overflow_event[3]};
  wire [3:0] overflow_total = {1'b0, overflow_backlog} + {1'b0, aligned ? overflow_arrivals : 3'd0};
  wire [3:0] overflow_left = overflow_total - {3'b000, overflow_total != 4'd0};

  always @(posedge clk) begin
    if (reset) begin
      overflow_backlog <= 3'd0;
      status_overflow <= 1'b0;
    end else begin
      overflow_backlog <= overflow_left[3] ? 3'd7 : overflow_left[2:0];
      status_overflow <= overflow_total != 4'd0;
    end
  end

endmodule
