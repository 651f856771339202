// Testbench of one link partition at its own ports
`timescale 1ns/1ps

module wcob_link_tb;

  import wcob_bench_pkg::*;
  import wcob_lane_driver_pkg::*;

  // packets handed out in order, idles otherwise
  class ListSource extends PacketSource;
    packet_t packets [$];
    int sent;

    function new();
      sent = 0;
    endfunction

    virtual function packet_t next_packet(int link);
      packet_t idle;
      idle = '0;
      if (packets.size() == 0)
        return idle;
      sent++;
      return packets.pop_front();
    endfunction
  endclass

  localparam real RX_PERIOD_NS = 1.6;
  localparam int STORE_QUEUE_DEPTH = 6;
  localparam int CONFIG_QUEUE_DEPTH = 2;

  string test_name;
  real period_ns;
  real core_high_ns;
  bit configured = 0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk [4];
  logic rx_rst_n [4];
  logic [63:0] rx_data [4];
  logic rx_valid [4];
  logic store_ready = 1'b0;
  logic config_ready = 1'b0;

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
    .rx_clk0(rx_clk[0]), .rx_rst0_n(rx_rst_n[0]), .rx_data0(rx_data[0]), .rx_valid0(rx_valid[0]),
    .rx_clk1(rx_clk[1]), .rx_rst1_n(rx_rst_n[1]), .rx_data1(rx_data[1]), .rx_valid1(rx_valid[1]),
    .rx_clk2(rx_clk[2]), .rx_rst2_n(rx_rst_n[2]), .rx_data2(rx_data[2]), .rx_valid2(rx_valid[2]),
    .rx_clk3(rx_clk[3]), .rx_rst3_n(rx_rst_n[3]), .rx_data3(rx_data[3]), .rx_valid3(rx_valid[3]),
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
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  ListSource source;
  LinkTransmitter transmitter;

  // clocks
  initial begin
    wait (configured);
    forever begin
      #(period_ns - core_high_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      rx_clk[n] = 1'b0;
      rx_valid[n] = 1'b0;
      rx_data[n] = 64'd0;
      wait (configured);
      #(0.37 * n + 0.11);
      forever begin
        rx_clk[n] = 1'b1;
        #(RX_PERIOD_NS / 2.0);
        rx_clk[n] = 1'b0;
        #(RX_PERIOD_NS / 2.0);
      end
    end

    always @(negedge rx_clk[n]) begin
      if (configured) begin
        logic [64:0] word;
        word = transmitter.next_word(n);
        rx_valid[n] <= word[64];
        rx_data[n] <= word[63:0];
      end
    end
  end

  // port monitor
  int cycle = 0;
  bit reset_seen = 1'b1;
  bit judged = 0;
  logic previous_store_valid = 1'b0;
  logic previous_store_ready = 1'b0;
  logic [330:0] previous_store;
  logic previous_config_valid = 1'b0;
  logic previous_config_ready = 1'b0;
  logic [48:0] previous_config;
  int store_drops = 0;
  int config_drops = 0;
  store_t stores_seen [$];
  logic [48:0] requests_seen [$];

  // The partition registers its reset pin once. From the first edge that
  // samples the pin low, no valid output may be high.
  always @(posedge core_clk) begin
    cycle++;
    reset_seen <= !core_rst_n;
  end

  always @(negedge core_clk) begin
    if (configured) begin
      logic [330:0] store;
      logic [48:0] request;
      store = {store_source, store_seq, store_addr, store_mask, store_data};
      request = {config_write, config_addr, config_wdata, config_tag};

      if (reset_seen) begin
        judged = 1;
        if (store_valid !== 1'b0)
          report_error("store_valid is not low while the partition is in reset");
        if (config_valid !== 1'b0)
          report_error("config_valid is not low while the partition is in reset");
      end else if (judged) begin
        if ($isunknown({store_valid, config_valid}))
          report_error("a valid output is unknown after reset");
        if (previous_store_valid && !previous_store_ready && (!store_valid || store != previous_store))
          report_error("store port changed before its transfer");
        if (previous_config_valid && !previous_config_ready && (!config_valid || request != previous_config))
          report_error("configuration port changed before its transfer");
        if (store_valid && store_ready) begin
          store_t taken;
          {taken.source, taken.seq, taken.addr, taken.mask, taken.data} = store;
          stores_seen.push_back(taken);
        end
        if (config_valid && config_ready)
          requests_seen.push_back(request);
        store_drops += status_store_drop;
        config_drops += status_config_drop;
      end

      previous_store_valid = store_valid && !reset_seen;
      previous_store_ready = store_ready;
      previous_store = store;
      previous_config_valid = config_valid && !reset_seen;
      previous_config_ready = config_ready;
      previous_config = request;
    end
  end

  // watchdog
  initial begin
    wait (configured);
    #(12000.0);
    report_error($sformatf("watchdog expired in test %s", test_name));
    finish_bench();
  end

  function automatic void finish_bench();
    $display("test %s: %0d cycles, %0d packets sent, %0d stores and %0d requests taken",
             test_name, cycle, source.sent, stores_seen.size(), requests_seen.size());
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // stores and requests queued behind held ready inputs
  store_t stores_sent [$];
  logic [48:0] requests_sent [$];

  function automatic store_t random_store(int seq);
    store_t store;
    store.source = 4'($urandom);
    store.seq = 7'(seq);
    store.addr = $urandom;
    store.mask = random_mask();
    store.data = random_flit();
    return store;
  endfunction

  task automatic send_traffic(int stores, int requests);
    for (int k = 0; k < stores; k++) begin
      store_t store;
      store = random_store(k);
      stores_sent.push_back(store);
      source.packets.push_back(store_packet(store));
    end
    for (int k = 0; k < requests; k++) begin
      logic [31:0] wdata;
      logic [7:0] address;
      wdata = $urandom;
      address = 8'($urandom);
      requests_sent.push_back({1'b1, address, wdata, 8'(k)});
      source.packets.push_back(config_packet(1, address, 8'(k), wdata));
    end
    while (source.packets.size() > 0)
      @(negedge core_clk);
    cycles(40);
  endtask

  task automatic bring_up();
    int start;
    start = cycle;
    while (status_aligned !== 1'b1 && cycle - start < 1200)
      @(negedge core_clk);
    source.packets.push_back(restart_packet());
    while (status_restarted !== 1'b1 && cycle - start < 1400)
      @(negedge core_clk);
    if (status_restarted !== 1'b1) begin
      report_error($sformatf("the link is not aligned and restarted %0d cycles after reset", cycle - start));
      finish_bench();
    end
  endtask

  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
    cycles(4);
    if (store_valid || config_valid || status_restarted)
      report_error("the partition left reset with a valid output or its restart bit set");
  endtask

  // Both queues are filled behind held ready inputs, and the core reset comes
  // while they offer their heads. Then the queues are filled again and drained.
  task automatic run_reset();
    bring_up();
    send_traffic(STORE_QUEUE_DEPTH + 2, CONFIG_QUEUE_DEPTH + 1);
    if (!store_valid || !config_valid)
      report_error("the queues offer nothing behind held ready inputs");
    if (store_drops != 2 || config_drops != 1)
      report_error($sformatf("%0d stores and %0d requests dropped at full queues, not 2 and 1",
                             store_drops, config_drops));
    core_reset(6);
    stores_sent.delete();
    requests_sent.delete();

    // the link aligns again on the next marker
    bring_up();
    send_traffic(4, 2);
    store_ready = 1'b1;
    config_ready = 1'b1;
    cycles(20);
    if (stores_seen.size() != stores_sent.size() || requests_seen.size() != requests_sent.size())
      report_error($sformatf("%0d of %0d stores and %0d of %0d requests taken after the reset",
                             stores_seen.size(), stores_sent.size(), requests_seen.size(), requests_sent.size()));
    foreach (stores_seen[k])
      if (k < stores_sent.size() && stores_seen[k] != stores_sent[k])
        report_error($sformatf("store %0d after the reset differs from the one sent", k));
    foreach (requests_seen[k])
      if (k < requests_sent.size() && requests_seen[k] != requests_sent[k])
        report_error($sformatf("request %0d after the reset differs from the one sent", k));

    // a reset while both ports take transfers
    store_ready = 1'b0;
    config_ready = 1'b0;
    send_traffic(3, 2);
    store_ready = 1'b1;
    config_ready = 1'b1;
    @(negedge core_clk);
    core_reset(3);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    for (int n = 0; n < 4; n++)
      rx_rst_n[n] = 1'b0;

    source = new();
    transmitter = new(0, source);
    configured = 1;
    $display("test %s, core period %.3f ns", test_name, period_ns);

    cycles(8);
    for (int n = 0; n < 4; n++)
      rx_rst_n[n] = 1'b1;
    cycles(8);
    core_rst_n = 1'b1;
    transmitter.start();

    case (test_name)
      "reset": run_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
