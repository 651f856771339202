// One lane of a link. Valid words from the input register go into an 8-entry
// buffer under a Gray write pointer, and the core moves the oldest word into a
// head register as soon as its synchronized copy of that pointer shows it. We
// take the word out of the buffer at once, so deskew waiting on a head never
// holds back the read pointer that the lane uses for its full check.
module wcob_lane #(
  parameter [1:0] LANE = 2'd0
) (
  input  wire        lane_clk,
  input  wire        rx_rst_n,
  input  wire [63:0] rx_data,
  input  wire        rx_valid,

  input  wire        core_clk,
  input  wire        flush,
  input  wire        head_pop,
  input  wire        scan_en,

  output reg         head_valid,
  output reg         head_marker,
  output reg  [63:0] head_data,
  output wire        lane_in_reset,
  output wire        overflow_event
);

  localparam [63:0] MARKER = 64'hD1A5_E3C7_9B2F_4860 | {62'd0, LANE};

  // lane reset
  wire lane_rst_n_sync;

  wcob_reset_sync u_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (lane_rst_n_sync)
  );

  // The lane logic takes its reset one rx cycle after the status bit that
  // tells the core. The core then flushes before the write pointer jumps to 0,
  // which is not a Gray step.
  reg lane_reset;

  always @(posedge lane_clk) begin
    lane_reset <= ~lane_rst_n_sync;
  end

  // input register
  reg        capture_valid;
  reg [63:0] capture_data;

  always @(posedge lane_clk) begin
    if (lane_reset)
      capture_valid <= 1'b0;
    else
      capture_valid <= rx_valid;
    capture_data <= rx_data;
  end

  wire capture_marker = (capture_data == MARKER);

  // full check against the returned read pointer
  reg  [3:0] write_bin;
  reg  [3:0] write_gray;
  wire [3:0] read_gray_lane;
  reg  [3:0] read_gray;

  wcob_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  wire buffer_full = (write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]});
  wire write_enable = capture_valid & ~buffer_full;

  // write pointer
  wire [3:0] write_bin_next = write_bin + 4'd1;

  always @(posedge lane_clk) begin
    if (lane_reset) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ {1'b0, write_bin_next[3:1]};
    end
  end

  // buffer entries
  wire [8*65-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire entry_clk;

      wcob_clock_gate u_clock_gate (
        .clk       (lane_clk),
        .enable    (write_enable & (write_bin[2:0] == index)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      reg [64:0] word;

      always @(posedge entry_clk) begin
        word <= {capture_marker, capture_data};
      end

      assign entries[index * 65 +: 65] = word;
    end
  endgenerate

  // overflow, sent to the core as a toggle
  reg overflow_toggle;

  always @(posedge lane_clk) begin
    if (lane_reset)
      overflow_toggle <= 1'b0;
    else if (capture_valid & buffer_full)
      overflow_toggle <= ~overflow_toggle;
  end

  // lane status into the core domain
  wire [1:0] status_core;

  wcob_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (core_clk),
    .d   ({overflow_toggle, lane_rst_n_sync}),
    .q   (status_core)
  );

  reg overflow_toggle_seen;

  always @(posedge core_clk) begin
    overflow_toggle_seen <= status_core[1];
  end

  assign overflow_event = status_core[1] ^ overflow_toggle_seen;
  assign lane_in_reset = ~status_core[0];

  // write pointer into the core domain
  wire [3:0] write_gray_core;

  wcob_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // read side
  reg  [3:0] read_bin;
  wire [3:0] read_bin_next = read_bin + 4'd1;
  wire [3:0] write_bin_core = {write_gray_core[3],
                               ^write_gray_core[3:2],
                               ^write_gray_core[3:1],
                               ^write_gray_core[3:0]};

  wire buffer_has_word = (read_gray != write_gray_core);
  wire head_load = ~flush & buffer_has_word & (~head_valid | head_pop);

  // While flushing, the read pointer follows the write pointer so that the
  // buffer reads as empty and no stale word survives the reset.
  always @(posedge core_clk) begin
    if (flush) begin
      read_bin <= write_bin_core;
      read_gray <= write_gray_core;
    end else if (head_load) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
    end
  end

  always @(posedge core_clk) begin
    if (flush)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= 1'b1;
    else if (head_pop)
      head_valid <= 1'b0;
  end

  // head register
  wire head_clk;

  wcob_clock_gate u_head_clock_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk) begin
    {head_marker, head_data} <= entries[read_bin[2:0] * 65 +: 65];
  end

endmodule
