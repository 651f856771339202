// Four-state reset check: no control output is unknown once the core reset has acted
`timescale 1ps/1ps

module wcob_reset_x_tb;

`ifdef WCOB_TOP
  localparam int LINKS = 4;
  localparam string LEVEL = "wcob";
`else
  localparam int LINKS = 1;
  localparam string LEVEL = "wcob_link";
`endif

  localparam int CORE_HIGH = 470;
  localparam int CORE_LOW = 471;
  localparam int RX_HALF = 800;
  localparam int IDLE_CYCLES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 48;

  // At the top the reset passes the synchronizer's two plain flops, the pipe
  // register and the link's own register before a valid bit clears, five
  // edges in all, so sampling starts eight edges into the reset.
  localparam int SETTLE_CYCLES = 8;

  localparam int REPORT_LIMIT = 20;

  // stimulus
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_clk [LINKS][4];
  logic rx_rst_n [LINKS][4];
  logic [63:0] rx_data [LINKS][4];
  logic rx_valid [LINKS][4];
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  // Each lane clock starts at its own phase, so lane and core edges meet at
  // many offsets during the run.
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      initial begin
        rx_clk[link][lane] = 1'b0;
        rx_rst_n[link][lane] = 1'b1;
        rx_data[link][lane] = 64'd0;
        rx_valid[link][lane] = 1'b0;
        #((link * 4 + lane) * 97 + 13);
        forever #RX_HALF rx_clk[link][lane] = ~rx_clk[link][lane];
      end
    end
  end

  task automatic set_resets(logic value);
    core_rst_n = value;
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < 4; lane++) begin
        rx_rst_n[link][lane] = value;
      end
    end
  endtask

  // design
`ifdef WCOB_TOP
  logic home0_ready = 1'b1;
  logic home1_ready = 1'b1;
  logic config_rsp_ready = 1'b1;
  logic [39:0] scan_in = 40'd0;

  wire home0_valid;
  wire [31:0] home0_addr;
  wire [31:0] home0_mask;
  wire [255:0] home0_data;
  wire home1_valid;
  wire [31:0] home1_addr;
  wire [31:0] home1_mask;
  wire [255:0] home1_data;
  wire credit_valid;
  wire [3:0] credit_source;
  wire [2:0] credit_count;
  wire config_rsp_valid;
  wire [1:0] config_rsp_link;
  wire [7:0] config_rsp_tag;
  wire [31:0] config_rsp_data;
  wire [39:0] scan_out;

`define LANE_PORTS(L, N) \
    .l``L``_rx_clk``N (rx_clk[L][N]), \
    .l``L``_rx_rst``N``_n (rx_rst_n[L][N]), \
    .l``L``_rx_data``N (rx_data[L][N]), \
    .l``L``_rx_valid``N (rx_valid[L][N]),

  wcob dut (
    `LANE_PORTS(0, 0) `LANE_PORTS(0, 1) `LANE_PORTS(0, 2) `LANE_PORTS(0, 3)
    `LANE_PORTS(1, 0) `LANE_PORTS(1, 1) `LANE_PORTS(1, 2) `LANE_PORTS(1, 3)
    `LANE_PORTS(2, 0) `LANE_PORTS(2, 1) `LANE_PORTS(2, 2) `LANE_PORTS(2, 3)
    `LANE_PORTS(3, 0) `LANE_PORTS(3, 1) `LANE_PORTS(3, 2) `LANE_PORTS(3, 3)
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .home0_valid(home0_valid),
    .home0_ready(home0_ready),
    .home0_addr(home0_addr),
    .home0_mask(home0_mask),
    .home0_data(home0_data),
    .home1_valid(home1_valid),
    .home1_ready(home1_ready),
    .home1_addr(home1_addr),
    .home1_mask(home1_mask),
    .home1_data(home1_data),
    .credit_valid(credit_valid),
    .credit_source(credit_source),
    .credit_count(credit_count),
    .config_rsp_valid(config_rsp_valid),
    .config_rsp_ready(config_rsp_ready),
    .config_rsp_link(config_rsp_link),
    .config_rsp_tag(config_rsp_tag),
    .config_rsp_data(config_rsp_data),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef LANE_PORTS
`else
  logic store_ready = 1'b1;
  logic config_ready = 1'b1;
  logic [7:0] scan_in = 8'd0;

  wire store_valid;
  wire [3:0] store_source;
  wire [6:0] store_seq;
  wire [31:0] store_addr;
  wire [31:0] store_mask;
  wire [255:0] store_data;
  wire config_valid;
  wire config_write;
  wire [7:0] config_addr;
  wire [31:0] config_wdata;
  wire [7:0] config_tag;
  wire status_aligned;
  wire status_restarted;
  wire status_align_loss;
  wire status_crc_error;
  wire status_overflow;
  wire status_store_drop;
  wire status_config_drop;
  wire [7:0] scan_out;

  wcob_link dut (
    .rx_clk0(rx_clk[0][0]), .rx_rst0_n(rx_rst_n[0][0]), .rx_data0(rx_data[0][0]), .rx_valid0(rx_valid[0][0]),
    .rx_clk1(rx_clk[0][1]), .rx_rst1_n(rx_rst_n[0][1]), .rx_data1(rx_data[0][1]), .rx_valid1(rx_valid[0][1]),
    .rx_clk2(rx_clk[0][2]), .rx_rst2_n(rx_rst_n[0][2]), .rx_data2(rx_data[0][2]), .rx_valid2(rx_valid[0][2]),
    .rx_clk3(rx_clk[0][3]), .rx_rst3_n(rx_rst_n[0][3]), .rx_data3(rx_data[0][3]), .rx_valid3(rx_valid[0][3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .store_valid(store_valid),
    .store_ready(store_ready),
    .store_source(store_source),
    .store_seq(store_seq),
    .store_addr(store_addr),
    .store_mask(store_mask),
    .store_data(store_data),
    .config_valid(config_valid),
    .config_ready(config_ready),
    .config_write(config_write),
    .config_addr(config_addr),
    .config_wdata(config_wdata),
    .config_tag(config_tag),
    .status_aligned(status_aligned),
    .status_restarted(status_restarted),
    .status_align_loss(status_align_loss),
    .status_crc_error(status_crc_error),
    .status_overflow(status_overflow),
    .status_store_drop(status_store_drop),
    .status_config_drop(status_config_drop),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // checks
  int samples = 0;
  int unknowns = 0;

  function automatic void check(string name, logic [7:0] value);
    samples++;
    if (!$isunknown(value)) return;
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset_x: %s unknown at %0t ps", name, $time);
    end
  endfunction

  // Outputs leave core_clk registers, so the falling edge sees them settled
  // in RTL and in a zero-delay netlist alike.
  task automatic sample_outputs();
`ifdef WCOB_TOP
    check("home0_valid", home0_valid);
    check("home1_valid", home1_valid);
    check("config_rsp_valid", config_rsp_valid);
    check("credit_valid", credit_valid);
    if (credit_valid === 1'b1) begin
      check("credit_source", credit_source);
      check("credit_count", credit_count);
    end
`else
    check("store_valid", store_valid);
    check("config_valid", config_valid);
    check("status_aligned", status_aligned);
    check("status_restarted", status_restarted);
    check("status_align_loss", status_align_loss);
    check("status_crc_error", status_crc_error);
    check("status_overflow", status_overflow);
    check("status_store_drop", status_store_drop);
    check("status_config_drop", status_config_drop);
`endif
  endtask

  // sequence
  initial begin
    repeat (IDLE_CYCLES) @(negedge core_clk);
    set_resets(1'b0);

    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= SETTLE_CYCLES) sample_outputs();
      if (cycle == RESET_CYCLES - 1) set_resets(1'b1);
    end

    $display("reset_x: %s, %0d samples over %0d cycles, %0d unknown", LEVEL, samples,
             RESET_CYCLES + RUN_CYCLES - SETTLE_CYCLES, unknowns);
    if (unknowns != 0 || samples == 0) begin
      $fatal(1, "reset_x: FAIL");
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
