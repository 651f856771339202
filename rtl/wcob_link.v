module wcob_link #(
  parameter integer LINK_QUEUE_DEPTH = 6
) (
  input  wire         rx_clk0,
  input  wire         rx_rst0_n,
  input  wire [63:0]  rx_data0,
  input  wire         rx_valid0,
  input  wire         rx_clk1,
  input  wire         rx_rst1_n,
  input  wire [63:0]  rx_data1,
  input  wire         rx_valid1,
  input  wire         rx_clk2,
  input  wire         rx_rst2_n,
  input  wire [63:0]  rx_data2,
  input  wire         rx_valid2,
  input  wire         rx_clk3,
  input  wire         rx_rst3_n,
  input  wire [63:0]  rx_data3,
  input  wire         rx_valid3,
  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire         store_valid,
  input  wire         store_ready,
  output wire [3:0]   store_source,
  output wire [6:0]   store_seq,
  output wire [31:0]  store_addr,
  output wire [31:0]  store_mask,
  output wire [255:0] store_data,
  output wire         config_valid,
  input  wire         config_ready,
  output wire         config_write,
  output wire [7:0]   config_addr,
  output wire [31:0]  config_wdata,
  output wire [7:0]   config_tag,
  output wire         status_aligned,
  output wire         status_restarted,
  output wire         status_align_loss,
  output wire         status_crc_error,
  output wire         status_overflow,
  output wire         status_store_drop,
  output wire         status_config_drop,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // clock roots
  wire core_clock;
  wire [3:0] lane_clock;

  wcob_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  wcob_clock_mux u_rx_clock_mux0 (
    .func_clk  (rx_clk0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (lane_clock[0])
  );

  wcob_clock_mux u_rx_clock_mux1 (
    .func_clk  (rx_clk1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (lane_clock[1])
  );

  wcob_clock_mux u_rx_clock_mux2 (
    .func_clk  (rx_clk2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (lane_clock[2])
  );

  wcob_clock_mux u_rx_clock_mux3 (
    .func_clk  (rx_clk3),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (lane_clock[3])
  );

  // core reset
  // The pin comes from a register in the top and is registered once more here
  // before it fans out.
  reg reset;

  always @(posedge core_clock) begin
    reset <= ~core_rst_n;
  end

  // lanes
  wire         flush;
  wire [3:0]   head_pop;
  wire [3:0]   head_valid;
  wire [3:0]   head_marker;
  wire [255:0] head_data;
  wire [3:0]   lane_in_reset;
  wire [3:0]   overflow_event;

  wcob_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .lane_clk       (lane_clock[0]),
    .rx_rst_n       (rx_rst0_n),
    .rx_data        (rx_data0),
    .rx_valid       (rx_valid0),
    .core_clk       (core_clock),
    .flush          (flush),
    .head_pop       (head_pop[0]),
    .scan_en        (scan_en),
    .head_valid     (head_valid[0]),
    .head_marker    (head_marker[0]),
    .head_data      (head_data[63:0]),
    .lane_in_reset  (lane_in_reset[0]),
    .overflow_event (overflow_event[0])
  );

  wcob_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .lane_clk       (lane_clock[1]),
    .rx_rst_n       (rx_rst1_n),
    .rx_data        (rx_data1),
    .rx_valid       (rx_valid1),
    .core_clk       (core_clock),
    .flush          (flush),
    .head_pop       (head_pop[1]),
    .scan_en        (scan_en),
    .head_valid     (head_valid[1]),
    .head_marker    (head_marker[1]),
    .head_data      (head_data[127:64]),
    .lane_in_reset  (lane_in_reset[1]),
    .overflow_event (overflow_event[1])
  );

  wcob_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .lane_clk       (lane_clock[2]),
    .rx_rst_n       (rx_rst2_n),
    .rx_data        (rx_data2),
    .rx_valid       (rx_valid2),
    .core_clk       (core_clock),
    .flush          (flush),
    .head_pop       (head_pop[2]),
    .scan_en        (scan_en),
    .head_valid     (head_valid[2]),
    .head_marker    (head_marker[2]),
    .head_data      (head_data[191:128]),
    .lane_in_reset  (lane_in_reset[2]),
    .overflow_event (overflow_event[2])
  );

  wcob_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .lane_clk       (lane_clock[3]),
    .rx_rst_n       (rx_rst3_n),
    .rx_data        (rx_data3),
    .rx_valid       (rx_valid3),
    .core_clk       (core_clock),
    .flush          (flush),
    .head_pop       (head_pop[3]),
    .scan_en        (scan_en),
    .head_valid     (head_valid[3]),
    .head_marker    (head_marker[3]),
    .head_data      (head_data[255:192]),
    .lane_in_reset  (lane_in_reset[3]),
    .overflow_event (overflow_event[3])
  );

  // While the core or any lane is in reset, every buffer reads as empty and
  // deskew goes back to searching.
  assign flush = reset | (|lane_in_reset);

  // deskew
  wire         take_first;
  wire         flit_valid;
  wire [255:0] flit_data;
  wire [7:0]   flit_position;

  wcob_deskew u_deskew (
    .clk               (core_clock),
    .reset             (reset),
    .flush             (flush),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_marker       (head_marker),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .take_first        (take_first),
    .overflow_event    (overflow_event),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .flit_position     (flit_position),
    .status_aligned    (status_aligned),
    .status_align_loss (status_align_loss),
    .status_overflow   (status_overflow)
  );

  // CRC
  wire [31:0] crc_state;

  wcob_crc32 u_crc (
    .clk        (core_clock),
    .take_data  (head_data),
    .take_first (take_first),
    .flit_valid (flit_valid),
    .crc_state  (crc_state)
  );

  // decode
  wire         store_load;
  wire [330:0] store_load_data;
  wire         store_commit;
  wire         store_space;
  wire         config_load;
  wire [48:0]  config_load_data;
  wire         config_commit;
  wire         config_space;

  wcob_link_decode u_decode (
    .clk                (core_clock),
    .reset              (reset),
    .scan_en            (scan_en),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .flit_position      (flit_position),
    .crc_state          (crc_state),
    .store_load         (store_load),
    .store_load_data    (store_load_data),
    .store_commit       (store_commit),
    .store_space        (store_space),
    .config_load        (config_load),
    .config_load_data   (config_load_data),
    .config_commit      (config_commit),
    .config_space       (config_space),
    .status_restarted   (status_restarted),
    .status_crc_error   (status_crc_error),
    .status_store_drop  (status_store_drop),
    .status_config_drop (status_config_drop)
  );

  // store queue
  wcob_link_queue #(
    .WIDTH (331),
    .DEPTH (LINK_QUEUE_DEPTH)
  ) u_store_queue (
    .clk       (core_clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (store_load),
    .load_data (store_load_data),
    .commit    (store_commit),
    .space     (store_space),
    .out_valid (store_valid),
    .out_ready (store_ready),
    .out_data  ({store_source, store_seq, store_addr, store_mask, store_data})
  );

  // configuration queue
  wcob_link_queue #(
    .WIDTH (49),
    .DEPTH (2)
  ) u_config_queue (
    .clk       (core_clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (config_load),
    .load_data (config_load_data),
    .commit    (config_commit),
    .space     (config_space),
    .out_valid (config_valid),
    .out_ready (config_ready),
    .out_data  ({config_write, config_addr, config_wdata, config_tag})
  );

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;

endmodule
