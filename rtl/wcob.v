// Write-combining ordering buffer of one fabric quadrant.
// Four link partitions deliver stores, which are written into reorder slots
// of four SRAM banks by source and sequence number. A head check commits each
// source's full slots in sequence order, the runs are merged by sector and
// leave on two home ports, and every run returns a release message.
module wcob (
  input  wire         l0_rx_clk0,
  input  wire         l0_rx_rst0_n,
  input  wire [63:0]  l0_rx_data0,
  input  wire         l0_rx_valid0,
  input  wire         l0_rx_clk1,
  input  wire         l0_rx_rst1_n,
  input  wire [63:0]  l0_rx_data1,
  input  wire         l0_rx_valid1,
  input  wire         l0_rx_clk2,
  input  wire         l0_rx_rst2_n,
  input  wire [63:0]  l0_rx_data2,
  input  wire         l0_rx_valid2,
  input  wire         l0_rx_clk3,
  input  wire         l0_rx_rst3_n,
  input  wire [63:0]  l0_rx_data3,
  input  wire         l0_rx_valid3,
  input  wire         l1_rx_clk0,
  input  wire         l1_rx_rst0_n,
  input  wire [63:0]  l1_rx_data0,
  input  wire         l1_rx_valid0,
  input  wire         l1_rx_clk1,
  input  wire         l1_rx_rst1_n,
  input  wire [63:0]  l1_rx_data1,
  input  wire         l1_rx_valid1,
  input  wire         l1_rx_clk2,
  input  wire         l1_rx_rst2_n,
  input  wire [63:0]  l1_rx_data2,
  input  wire         l1_rx_valid2,
  input  wire         l1_rx_clk3,
  input  wire         l1_rx_rst3_n,
  input  wire [63:0]  l1_rx_data3,
  input  wire         l1_rx_valid3,
  input  wire         l2_rx_clk0,
  input  wire         l2_rx_rst0_n,
  input  wire [63:0]  l2_rx_data0,
  input  wire         l2_rx_valid0,
  input  wire         l2_rx_clk1,
  input  wire         l2_rx_rst1_n,
  input  wire [63:0]  l2_rx_data1,
  input  wire         l2_rx_valid1,
  input  wire         l2_rx_clk2,
  input  wire         l2_rx_rst2_n,
  input  wire [63:0]  l2_rx_data2,
  input  wire         l2_rx_valid2,
  input  wire         l2_rx_clk3,
  input  wire         l2_rx_rst3_n,
  input  wire [63:0]  l2_rx_data3,
  input  wire         l2_rx_valid3,
  input  wire         l3_rx_clk0,
  input  wire         l3_rx_rst0_n,
  input  wire [63:0]  l3_rx_data0,
  input  wire         l3_rx_valid0,
  input  wire         l3_rx_clk1,
  input  wire         l3_rx_rst1_n,
  input  wire [63:0]  l3_rx_data1,
  input  wire         l3_rx_valid1,
  input  wire         l3_rx_clk2,
  input  wire         l3_rx_rst2_n,
  input  wire [63:0]  l3_rx_data2,
  input  wire         l3_rx_valid2,
  input  wire         l3_rx_clk3,
  input  wire         l3_rx_rst3_n,
  input  wire [63:0]  l3_rx_data3,
  input  wire         l3_rx_valid3,
  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire         home0_valid,
  input  wire         home0_ready,
  output wire [31:0]  home0_addr,
  output wire [31:0]  home0_mask,
  output wire [255:0] home0_data,
  output wire         home1_valid,
  input  wire         home1_ready,
  output wire [31:0]  home1_addr,
  output wire [31:0]  home1_mask,
  output wire [255:0] home1_data,
  output wire         credit_valid,
  output wire [3:0]   credit_source,
  output wire [2:0]   credit_count,
  output wire         config_rsp_valid,
  input  wire         config_rsp_ready,
  output wire [1:0]   config_rsp_link,
  output wire [7:0]   config_rsp_tag,
  output wire [31:0]  config_rsp_data,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  // Three output entries per merge column hold the line rate, two lose about 15%.
  localparam integer COLUMN_DEPTH = 3;

  // clock and reset
  wire       clk;
  wire       rst_n;
  wire [3:0] link_rst_n;

  wcob_clock_mux u_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  wcob_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  wcob_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_rst_n (link_rst_n)
  );

  // The top's own chains are stitched in layout, so their inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] top_scan_in = scan_in[7:0];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[7:0] = 8'd0;

  // link partitions
  wire [3:0]    store_valid;
  wire [3:0]    store_ready;
  wire [15:0]   store_source;
  wire [27:0]   store_seq;
  wire [127:0]  store_addr;
  wire [127:0]  store_mask;
  wire [1023:0] store_data;
  wire [3:0]    config_valid;
  wire [3:0]    config_ready;
  wire [3:0]    config_write;
  wire [31:0]   config_addr;
  wire [127:0]  config_wdata;
  wire [31:0]   config_tag;
  wire [3:0]    status_aligned;
  wire [3:0]    status_restarted;
  wire [3:0]    status_align_loss;
  wire [3:0]    status_crc_error;
  wire [3:0]    status_overflow;
  wire [3:0]    status_store_drop;
  wire [3:0]    status_config_drop;

  wcob_link u_link0 (
    .rx_clk0            (l0_rx_clk0),
    .rx_rst0_n          (l0_rx_rst0_n),
    .rx_data0           (l0_rx_data0),
    .rx_valid0          (l0_rx_valid0),
    .rx_clk1            (l0_rx_clk1),
    .rx_rst1_n          (l0_rx_rst1_n),
    .rx_data1           (l0_rx_data1),
    .rx_valid1          (l0_rx_valid1),
    .rx_clk2            (l0_rx_clk2),
    .rx_rst2_n          (l0_rx_rst2_n),
    .rx_data2           (l0_rx_data2),
    .rx_valid2          (l0_rx_valid2),
    .rx_clk3            (l0_rx_clk3),
    .rx_rst3_n          (l0_rx_rst3_n),
    .rx_data3           (l0_rx_data3),
    .rx_valid3          (l0_rx_valid3),
    .core_clk            (clk),
    .core_rst_n          (link_rst_n[0]),
    .store_valid         (store_valid[0]),
    .store_ready         (store_ready[0]),
    .store_source        (store_source[3:0]),
    .store_seq           (store_seq[6:0]),
    .store_addr          (store_addr[31:0]),
    .store_mask          (store_mask[31:0]),
    .store_data          (store_data[255:0]),
    .config_valid        (config_valid[0]),
    .config_ready        (config_ready[0]),
    .config_write        (config_write[0]),
    .config_addr         (config_addr[7:0]),
    .config_wdata        (config_wdata[31:0]),
    .config_tag          (config_tag[7:0]),
    .status_aligned      (status_aligned[0]),
    .status_restarted    (status_restarted[0]),
    .status_align_loss   (status_align_loss[0]),
    .status_crc_error    (status_crc_error[0]),
    .status_overflow     (status_overflow[0]),
    .status_store_drop   (status_store_drop[0]),
    .status_config_drop  (status_config_drop[0]),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  wcob_link u_link1 (
    .rx_clk0            (l1_rx_clk0),
    .rx_rst0_n          (l1_rx_rst0_n),
    .rx_data0           (l1_rx_data0),
    .rx_valid0          (l1_rx_valid0),
    .rx_clk1            (l1_rx_clk1),
    .rx_rst1_n          (l1_rx_rst1_n),
    .rx_data1           (l1_rx_data1),
    .rx_valid1          (l1_rx_valid1),
    .rx_clk2            (l1_rx_clk2),
    .rx_rst2_n          (l1_rx_rst2_n),
    .rx_data2           (l1_rx_data2),
    .rx_valid2          (l1_rx_valid2),
    .rx_clk3            (l1_rx_clk3),
    .rx_rst3_n          (l1_rx_rst3_n),
    .rx_data3           (l1_rx_data3),
    .rx_valid3          (l1_rx_valid3),
    .core_clk            (clk),
    .core_rst_n          (link_rst_n[1]),
    .store_valid         (store_valid[1]),
    .store_ready         (store_ready[1]),
    .store_source        (store_source[7:4]),
    .store_seq           (store_seq[13:7]),
    .store_addr          (store_addr[63:32]),
    .store_mask          (store_mask[63:32]),
    .store_data          (store_data[511:256]),
    .config_valid        (config_valid[1]),
    .config_ready        (config_ready[1]),
    .config_write        (config_write[1]),
    .config_addr         (config_addr[15:8]),
    .config_wdata        (config_wdata[63:32]),
    .config_tag          (config_tag[15:8]),
    .status_aligned      (status_aligned[1]),
    .status_restarted    (status_restarted[1]),
    .status_align_loss   (status_align_loss[1]),
    .status_crc_error    (status_crc_error[1]),
    .status_overflow     (status_overflow[1]),
    .status_store_drop   (status_store_drop[1]),
    .status_config_drop  (status_config_drop[1]),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  wcob_link u_link2 (
    .rx_clk0            (l2_rx_clk0),
    .rx_rst0_n          (l2_rx_rst0_n),
    .rx_data0           (l2_rx_data0),
    .rx_valid0          (l2_rx_valid0),
    .rx_clk1            (l2_rx_clk1),
    .rx_rst1_n          (l2_rx_rst1_n),
    .rx_data1           (l2_rx_data1),
    .rx_valid1          (l2_rx_valid1),
    .rx_clk2            (l2_rx_clk2),
    .rx_rst2_n          (l2_rx_rst2_n),
    .rx_data2           (l2_rx_data2),
    .rx_valid2          (l2_rx_valid2),
    .rx_clk3            (l2_rx_clk3),
    .rx_rst3_n          (l2_rx_rst3_n),
    .rx_data3           (l2_rx_data3),
    .rx_valid3          (l2_rx_valid3),
    .core_clk            (clk),
    .core_rst_n          (link_rst_n[2]),
    .store_valid         (store_valid[2]),
    .store_ready         (store_ready[2]),
    .store_source        (store_source[11:8]),
    .store_seq           (store_seq[20:14]),
    .store_addr          (store_addr[95:64]),
    .store_mask          (store_mask[95:64]),
    .store_data          (store_data[767:512]),
    .config_valid        (config_valid[2]),
    .config_ready        (config_ready[2]),
    .config_write        (config_write[2]),
    .config_addr         (config_addr[23:16]),
    .config_wdata        (config_wdata[95:64]),
    .config_tag          (config_tag[23:16]),
    .status_aligned      (status_aligned[2]),
    .status_restarted    (status_restarted[2]),
    .status_align_loss   (status_align_loss[2]),
    .status_crc_error    (status_crc_error[2]),
    .status_overflow     (status_overflow[2]),
    .status_store_drop   (status_store_drop[2]),
    .status_config_drop  (status_config_drop[2]),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  wcob_link u_link3 (
    .rx_clk0            (l3_rx_clk0),
    .rx_rst0_n          (l3_rx_rst0_n),
    .rx_data0           (l3_rx_data0),
    .rx_valid0          (l3_rx_valid0),
    .rx_clk1            (l3_rx_clk1),
    .rx_rst1_n          (l3_rx_rst1_n),
    .rx_data1           (l3_rx_data1),
    .rx_valid1          (l3_rx_valid1),
    .rx_clk2            (l3_rx_clk2),
    .rx_rst2_n          (l3_rx_rst2_n),
    .rx_data2           (l3_rx_data2),
    .rx_valid2          (l3_rx_valid2),
    .rx_clk3            (l3_rx_clk3),
    .rx_rst3_n          (l3_rx_rst3_n),
    .rx_data3           (l3_rx_data3),
    .rx_valid3          (l3_rx_valid3),
    .core_clk            (clk),
    .core_rst_n          (link_rst_n[3]),
    .store_valid         (store_valid[3]),
    .store_ready         (store_ready[3]),
    .store_source        (store_source[15:12]),
    .store_seq           (store_seq[27:21]),
    .store_addr          (store_addr[127:96]),
    .store_mask          (store_mask[127:96]),
    .store_data          (store_data[1023:768]),
    .config_valid        (config_valid[3]),
    .config_ready        (config_ready[3]),
    .config_write        (config_write[3]),
    .config_addr         (config_addr[31:24]),
    .config_wdata        (config_wdata[127:96]),
    .config_tag          (config_tag[31:24]),
    .status_aligned      (status_aligned[3]),
    .status_restarted    (status_restarted[3]),
    .status_align_loss   (status_align_loss[3]),
    .status_crc_error    (status_crc_error[3]),
    .status_overflow     (status_overflow[3]),
    .status_store_drop   (status_store_drop[3]),
    .status_config_drop  (status_config_drop[3]),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32])
  );

  // receive, hop and link FIFOs
  wire [3:0]    send_valid;
  wire [1339:0] send_store;
  wire [3:0]    send_credit;
  wire [3:0]    request_valid;
  wire [195:0]  request;
  wire [3:0]    request_taken;
  wire [27:0]   link_status;
  wire [3:0]    head_valid;
  wire [15:0]   head_bank;
  wire [15:0]   head_source;
  wire [27:0]   head_seq;
  wire [127:0]  head_addr;
  wire [127:0]  head_mask;
  wire [1023:0] head_data;
  wire [31:0]   head_row;
  wire [63:0]   head_row_high;
  wire [63:0]   head_row_low;
  wire [255:0]  head_meta;
  wire [3:0]    head_in_window;
  wire [3:0]    head_near;
  wire [7:0]    head_offset;
  wire [3:0]    pop;
  wire [111:0]  heads;
  wire [95:0]   head_slot;

  genvar gl;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : link
      wcob_link_receive u_receive (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .store_valid        (store_valid[gl]),
        .store_ready        (store_ready[gl]),
        .store_source       (store_source[4*gl +: 4]),
        .store_seq          (store_seq[7*gl +: 7]),
        .store_addr         (store_addr[32*gl +: 32]),
        .store_mask         (store_mask[32*gl +: 32]),
        .store_data         (store_data[256*gl +: 256]),
        .send_valid         (send_valid[gl]),
        .send_store         (send_store[335*gl +: 335]),
        .send_credit        (send_credit[gl]),
        .config_valid       (config_valid[gl]),
        .config_ready       (config_ready[gl]),
        .config_write       (config_write[gl]),
        .config_addr        (config_addr[8*gl +: 8]),
        .config_wdata       (config_wdata[32*gl +: 32]),
        .config_tag         (config_tag[8*gl +: 8]),
        .request_valid      (request_valid[gl]),
        .request            (request[49*gl +: 49]),
        .request_taken      (request_taken[gl]),
        .status_aligned     (status_aligned[gl]),
        .status_restarted   (status_restarted[gl]),
        .status_align_loss  (status_align_loss[gl]),
        .status_crc_error   (status_crc_error[gl]),
        .status_overflow    (status_overflow[gl]),
        .status_store_drop  (status_store_drop[gl]),
        .status_config_drop (status_config_drop[gl]),
        .status             (link_status[7*gl +: 7])
      );

      wcob_link_fifo u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .send_valid  (send_valid[gl]),
        .send_store  (send_store[335*gl +: 335]),
        .send_credit (send_credit[gl]),
        .pop         (pop[gl]),
        .head_valid  (head_valid[gl]),
        .head_bank   (head_bank[4*gl +: 4]),
        .head_source (head_source[4*gl +: 4]),
        .head_seq    (head_seq[7*gl +: 7]),
        .head_addr   (head_addr[32*gl +: 32]),
        .head_mask   (head_mask[32*gl +: 32]),
        .head_data   (head_data[256*gl +: 256])
      );

      wcob_slot_check u_slot_check (
        .source    (head_source[4*gl +: 4]),
        .seq       (head_seq[7*gl +: 7]),
        .heads     (heads),
        .in_window (head_in_window[gl]),
        .near_head (head_near[gl]),
        .offset    (head_offset[2*gl +: 2])
      );

      assign head_row[8*gl +: 8] = {head_source[4*gl +: 4], head_seq[7*gl + 2 +: 4]};
      assign head_row_high[16*gl +: 16] = 16'd1 << head_source[4*gl +: 4];
      assign head_row_low[16*gl +: 16] = 16'd1 << head_seq[7*gl + 2 +: 4];
      assign head_meta[64*gl +: 64] = {head_addr[32*gl +: 32], head_mask[32*gl +: 32]};
    end
  endgenerate

  genvar gs;
  generate
    for (gs = 0; gs < 16; gs = gs + 1) begin : source
      assign head_slot[6*gs +: 6] = heads[7*gs +: 6];
    end
  endgenerate

  // banks
  wire [3:0]    claim;
  wire [63:0]   claim_row_high;
  wire [63:0]   claim_row_low;
  wire [3:0]    bank_full;
  wire [3:0]    reserve;
  wire [3:0]    dropped;
  wire [3:0]    ram_ce;
  wire [3:0]    ram_we;
  wire [31:0]   ram_addr;
  wire [1023:0] ram_data_wdata;
  wire [255:0]  ram_meta_wdata;
  wire [1023:0] ram_data_rdata;
  wire [255:0]  ram_meta_rdata;
  wire [3:0]    read_enable;
  wire [31:0]   read_row;

  wcob_bank_arbiter u_bank_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .head_row       (head_row),
    .head_row_high  (head_row_high),
    .head_row_low   (head_row_low),
    .head_data      (head_data),
    .head_meta      (head_meta),
    .head_in_window (head_in_window),
    .bank_full      (bank_full),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .pop            (pop),
    .claim          (claim),
    .claim_row_high (claim_row_high),
    .claim_row_low  (claim_row_low),
    .reserve        (reserve),
    .dropped        (dropped),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_data_wdata (ram_data_wdata),
    .ram_meta_wdata (ram_meta_wdata)
  );

  genvar gb;
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : bank
      wcob_sram_data u_data (
        .clk   (clk),
        .ce    (ram_ce[gb]),
        .we    (ram_we[gb]),
        .addr  (ram_addr[8*gb +: 8]),
        .wdata (ram_data_wdata[256*gb +: 256]),
        .rdata (ram_data_rdata[256*gb +: 256])
      );

      wcob_sram_meta u_meta (
        .clk   (clk),
        .ce    (ram_ce[gb]),
        .we    (ram_we[gb]),
        .addr  (ram_addr[8*gb +: 8]),
        .wdata (ram_meta_wdata[64*gb +: 64]),
        .rdata (ram_meta_rdata[64*gb +: 64])
      );
    end
  endgenerate

  // slot tracking and head check
  wire [63:0] window;
  wire [15:0] gap_set;
  wire [15:0] advance;
  wire [47:0] advance_length;
  wire        run_valid;
  wire [15:0] run_chosen;
  wire [3:0]  run_source;
  wire [2:0]  run_length;
  wire [1:0]  run_bank;
  wire [7:0]  column_return;
  wire        announced;

  wcob_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .ram_addr       (ram_addr),
    .claim          (claim),
    .claim_row_high (claim_row_high),
    .claim_row_low  (claim_row_low),
    .read_enable    (read_enable),
    .bank_full      (bank_full),
    .near_write     (pop & head_in_window & head_near),
    .near_source    (head_source),
    .near_offset    (head_offset),
    .advance        (advance),
    .advance_length (advance_length),
    .run_chosen     (run_chosen),
    .heads          (heads),
    .window         (window),
    .gap_set        (gap_set)
  );

  wcob_head_check #(
    .COLUMN_DEPTH (COLUMN_DEPTH)
  ) u_head_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (announced),
    .window         (window),
    .head_slot      (head_slot),
    .reserve        (reserve),
    .column_return  (column_return),
    .advance        (advance),
    .advance_length (advance_length),
    .run_valid      (run_valid),
    .run_chosen     (run_chosen),
    .run_source     (run_source),
    .run_length     (run_length),
    .run_bank       (run_bank),
    .read_enable    (read_enable),
    .read_row       (read_row)
  );

  wcob_credit u_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_valid     (run_valid),
    .run_source    (run_source),
    .run_length    (run_length),
    .announced     (announced),
    .credit_valid  (credit_valid),
    .credit_source (credit_source),
    .credit_count  (credit_count)
  );

  // commit, merge and home ports
  wire [3:0]    merge_member;
  wire [3:0]    merge_joins;
  wire [3:0]    merge_source;
  wire [1:0]    merge_bank;
  wire [1023:0] merge_data;
  wire [255:0]  merge_meta;
  wire [3:0]    emit;
  wire [3:0]    merged;
  wire [7:0]    position;
  wire [3:0]    port;
  wire [127:0]  transfer_addr;
  wire [127:0]  transfer_mask;
  wire [1023:0] transfer_data;

  wcob_commit u_commit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_enable    (read_enable),
    .run_source     (run_source),
    .run_bank       (run_bank),
    .ram_data_rdata (ram_data_rdata),
    .ram_meta_rdata (ram_meta_rdata),
    .merge_member   (merge_member),
    .merge_joins    (merge_joins),
    .merge_source   (merge_source),
    .merge_bank     (merge_bank),
    .merge_data     (merge_data),
    .merge_meta     (merge_meta)
  );

  wcob_merge u_merge (
    .member      (merge_member),
    .joins       (merge_joins),
    .first_bank  (merge_bank),
    .data        (merge_data),
    .meta        (merge_meta),
    .emit        (emit),
    .merged      (merged),
    .position    (position),
    .port        (port),
    .addr        (transfer_addr),
    .mask        (transfer_mask),
    .merged_data (transfer_data)
  );

  wcob_output_buffer #(
    .COLUMN_DEPTH (COLUMN_DEPTH)
  ) u_output_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .emit          (emit),
    .merged        (merged),
    .position      (position),
    .port          (port),
    .source        (merge_source),
    .addr          (transfer_addr),
    .mask          (transfer_mask),
    .data          (transfer_data),
    .column_return (column_return),
    .home0_valid   (home0_valid),
    .home0_ready   (home0_ready),
    .home0_addr    (home0_addr),
    .home0_mask    (home0_mask),
    .home0_data    (home0_data),
    .home1_valid   (home1_valid),
    .home1_ready   (home1_ready),
    .home1_addr    (home1_addr),
    .home1_mask    (home1_mask),
    .home1_data    (home1_data)
  );

  // configuration
  wcob_config_regs u_config_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request          (request),
    .request_taken    (request_taken),
    .status           (link_status),
    .slot_drops       (dropped),
    .gap_set          (gap_set),
    .config_rsp_valid (config_rsp_valid),
    .config_rsp_ready (config_rsp_ready),
    .config_rsp_link  (config_rsp_link),
    .config_rsp_tag   (config_rsp_tag),
    .config_rsp_data  (config_rsp_data)
  );

endmodule
