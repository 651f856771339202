// Top-level testbench of wcob
`timescale 1ns/1ps

module wcob_tb;

  import wcob_bench_pkg::*;
  import wcob_lane_driver_pkg::*;
  import wcob_reference_pkg::*;
  import wcob_sender_pkg::*;

  string test_name;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real watchdog_ns;
  bit configured = 0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk [4][4];
  logic rx_rst_n [4][4];
  logic [63:0] rx_data [4][4];
  logic rx_valid [4][4];
  real lane_phase [4][4];
  int lane_delay [4][4];

  logic home0_valid;
  logic home0_ready = 1'b0;
  logic [31:0] home0_addr;
  logic [31:0] home0_mask;
  logic [255:0] home0_data;
  logic home1_valid;
  logic home1_ready = 1'b0;
  logic [31:0] home1_addr;
  logic [31:0] home1_mask;
  logic [255:0] home1_data;
  logic credit_valid;
  logic [3:0] credit_source;
  logic [2:0] credit_count;
  logic config_rsp_valid;
  logic config_rsp_ready = 1'b0;
  logic [1:0] config_rsp_link;
  logic [7:0] config_rsp_tag;
  logic [31:0] config_rsp_data;
  logic [39:0] scan_out;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  wcob dut (
    .l0_rx_clk0(rx_clk[0][0]), .l0_rx_rst0_n(rx_rst_n[0][0]), .l0_rx_data0(rx_data[0][0]), .l0_rx_valid0(rx_valid[0][0]),
    .l0_rx_clk1(rx_clk[0][1]), .l0_rx_rst1_n(rx_rst_n[0][1]), .l0_rx_data1(rx_data[0][1]), .l0_rx_valid1(rx_valid[0][1]),
    .l0_rx_clk2(rx_clk[0][2]), .l0_rx_rst2_n(rx_rst_n[0][2]), .l0_rx_data2(rx_data[0][2]), .l0_rx_valid2(rx_valid[0][2]),
    .l0_rx_clk3(rx_clk[0][3]), .l0_rx_rst3_n(rx_rst_n[0][3]), .l0_rx_data3(rx_data[0][3]), .l0_rx_valid3(rx_valid[0][3]),
    .l1_rx_clk0(rx_clk[1][0]), .l1_rx_rst0_n(rx_rst_n[1][0]), .l1_rx_data0(rx_data[1][0]), .l1_rx_valid0(rx_valid[1][0]),
    .l1_rx_clk1(rx_clk[1][1]), .l1_rx_rst1_n(rx_rst_n[1][1]), .l1_rx_data1(rx_data[1][1]), .l1_rx_valid1(rx_valid[1][1]),
    .l1_rx_clk2(rx_clk[1][2]), .l1_rx_rst2_n(rx_rst_n[1][2]), .l1_rx_data2(rx_data[1][2]), .l1_rx_valid2(rx_valid[1][2]),
    .l1_rx_clk3(rx_clk[1][3]), .l1_rx_rst3_n(rx_rst_n[1][3]), .l1_rx_data3(rx_data[1][3]), .l1_rx_valid3(rx_valid[1][3]),
    .l2_rx_clk0(rx_clk[2][0]), .l2_rx_rst0_n(rx_rst_n[2][0]), .l2_rx_data0(rx_data[2][0]), .l2_rx_valid0(rx_valid[2][0]),
    .l2_rx_clk1(rx_clk[2][1]), .l2_rx_rst1_n(rx_rst_n[2][1]), .l2_rx_data1(rx_data[2][1]), .l2_rx_valid1(rx_valid[2][1]),
    .l2_rx_clk2(rx_clk[2][2]), .l2_rx_rst2_n(rx_rst_n[2][2]), .l2_rx_data2(rx_data[2][2]), .l2_rx_valid2(rx_valid[2][2]),
    .l2_rx_clk3(rx_clk[2][3]), .l2_rx_rst3_n(rx_rst_n[2][3]), .l2_rx_data3(rx_data[2][3]), .l2_rx_valid3(rx_valid[2][3]),
    .l3_rx_clk0(rx_clk[3][0]), .l3_rx_rst0_n(rx_rst_n[3][0]), .l3_rx_data0(rx_data[3][0]), .l3_rx_valid0(rx_valid[3][0]),
    .l3_rx_clk1(rx_clk[3][1]), .l3_rx_rst1_n(rx_rst_n[3][1]), .l3_rx_data1(rx_data[3][1]), .l3_rx_valid1(rx_valid[3][1]),
    .l3_rx_clk2(rx_clk[3][2]), .l3_rx_rst2_n(rx_rst_n[3][2]), .l3_rx_data2(rx_data[3][2]), .l3_rx_valid2(rx_valid[3][2]),
    .l3_rx_clk3(rx_clk[3][3]), .l3_rx_rst3_n(rx_rst_n[3][3]), .l3_rx_data3(rx_data[3][3]), .l3_rx_valid3(rx_valid[3][3]),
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
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  WcobReference reference;
  WcobSender sender;
  LinkTransmitter transmitter [4];

  // clocks
  initial begin
    wait (configured);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_link
    for (genvar n = 0; n < 4; n++) begin : g_lane
      initial begin
        rx_clk[l][n] = 1'b0;
        rx_valid[l][n] = 1'b0;
        rx_data[l][n] = 64'd0;
        wait (configured);
        #(lane_phase[l][n]);
        forever begin
          rx_clk[l][n] = 1'b1;
          #0.8;
          rx_clk[l][n] = 1'b0;
          #0.8;
        end
      end

      // words change at the falling edge, half a lane cycle before capture
      always @(negedge rx_clk[l][n]) begin
        if (configured) begin
          logic [64:0] word;
          word = transmitter[l].next_word(n);
          rx_valid[l][n] <= word[64];
          rx_data[l][n] <= word[63:0];
        end
      end
    end
  end

  // core side state
  int cycle = 0;
  int reset_low_cycles = 0;
  bit judged = 0;
  bit in_reset_window = 0;
  int ready_mode = 0;
  int ready_start = 0;
  int response_ready_mode = 0;
  int response_pulse_cycle = -1;
  bit window_active = 0;
  int window_released = 0;
  int transfers_seen = 0;

  logic previous_valid [2];
  logic previous_ready [2];
  transfer_t previous_transfer [2];
  logic previous_response_valid = 1'b0;
  logic previous_response_ready = 1'b0;
  logic [41:0] previous_response;

  int response_links [$];
  bit record_responses = 0;

  // ready patterns
  function automatic logic home_ready_value(int port);
    int t;
    t = cycle - ready_start;
    case (ready_mode)
      0: return 1'b1;
      3: return 1'b0;
      1: begin
        case ((t / 400) % 6)
          0: return 1'b1;
          1: return port == 1;
          2: return port == 0;
          3: return ($urandom % 10) < 3;
          4: return (t % 2) == port;
          default: return (t % 400) >= 150;
        endcase
      end
      default: return ($urandom % 2) == 1;
    endcase
  endfunction

  function automatic logic response_ready_value();
    case (response_ready_mode)
      0: return 1'b1;
      1: return cycle == response_pulse_cycle;
      default: return ($urandom % 2) == 1;
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (configured) begin
      home0_ready <= home_ready_value(0);
      home1_ready <= home_ready_value(1);
      config_rsp_ready <= response_ready_value();
    end
  end

  // output monitor
  always @(posedge core_clk) begin
    if (configured) begin
      logic valid [2];
      logic ready [2];
      transfer_t transfer [2];
      logic [41:0] response;

      cycle++;
      sender.tick(cycle);

      valid[0] = home0_valid;
      valid[1] = home1_valid;
      ready[0] = home0_ready;
      ready[1] = home1_ready;
      transfer[0] = {home0_addr, home0_mask, home0_data};
      transfer[1] = {home1_addr, home1_mask, home1_data};
      response = {config_rsp_link, config_rsp_tag, config_rsp_data};

      // Reset reaches the ports through the synchronizer, so outputs are
      // judged only once it has been low for a few functional cycles.
      if (!core_rst_n && !test_mode)
        reset_low_cycles++;
      else
        reset_low_cycles = 0;
      if (reset_low_cycles > 6) begin
        judged = 1;
        if (home0_valid || home1_valid || credit_valid || config_rsp_valid)
          report_error("a valid output is high while the core reset is applied");
      end

      if (judged && !in_reset_window) begin
        if ($isunknown({home0_valid, home1_valid, credit_valid, config_rsp_valid}))
          report_error("a valid output is unknown after reset");

        for (int p = 0; p < 2; p++) begin
          if (previous_valid[p] && !previous_ready[p]) begin
            if (!valid[p])
              report_error($sformatf("home%0d_valid fell before its transfer", p));
            else if (transfer[p] != previous_transfer[p])
              report_error($sformatf("home%0d payload changed before its transfer", p));
          end
        end
        if (valid[0] && valid[1] && home0_addr[31:28] == home1_addr[31:28])
          report_error($sformatf("source %0d offers transfers on both home ports at once", home0_addr[31:28]));

        for (int p = 0; p < 2; p++)
          if (valid[p] && ready[p]) begin
            reference.home_transfer(p, transfer[p]);
            transfers_seen++;
          end

        if (credit_valid) begin
          reference.credit(cycle, credit_source, credit_count);
          sender.credit(credit_source, credit_count);
          if (window_active)
            window_released += credit_count;
        end

        if (previous_response_valid && !previous_response_ready) begin
          if (!config_rsp_valid)
            report_error("config_rsp_valid fell before its transfer");
          else if (response != previous_response)
            report_error("configuration response changed before its transfer");
        end
        if (config_rsp_valid && config_rsp_ready) begin
          if (record_responses)
            response_links.push_back(config_rsp_link);
          sender.config_response(config_rsp_link, config_rsp_tag, config_rsp_data);
        end
      end

      for (int p = 0; p < 2; p++) begin
        previous_valid[p] = valid[p];
        previous_ready[p] = ready[p];
        previous_transfer[p] = transfer[p];
      end
      previous_response_valid = config_rsp_valid;
      previous_response_ready = config_rsp_ready;
      previous_response = response;
    end
  end

  // watchdog
  initial begin
    wait (configured);
    #(watchdog_ns);
    report_error($sformatf("watchdog expired in test %s", test_name));
    finish_bench();
  end

  function automatic void finish_bench();
    $display("test %s: %0d cycles, %0d stores sent, %0d resent, %0d released, %0d home transfers",
             test_name, cycle, sender.stores_sent, sender.resends_sent, reference.released_stores, transfers_seen);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // request and wait tasks
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_request(int id, int limit = 4000);
    int start;
    start = cycle;
    while (!sender.done(id)) begin
      if (cycle - start > limit) begin
        report_error($sformatf("configuration request %0d got no response in %0d cycles", id, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic read_register(int link, logic [7:0] address, output logic [31:0] value);
    int id;
    id = sender.submit(link, 0, address, '0);
    wait_request(id);
    value = sender.done(id) ? sender.response_data[id] : 32'hDEAD_DEAD;
  endtask

  task automatic expect_register(int link, logic [7:0] address, logic [31:0] expected);
    int id;
    id = sender.submit(link, 0, address, '0, CHECK_EXACT, expected);
    wait_request(id);
  endtask

  task automatic write_register(int link, logic [7:0] address, logic [31:0] value);
    int id;
    id = sender.submit(link, 1, address, value);
    wait_request(id);
  endtask

  task automatic wait_restarted(int epoch, int limit = 3000);
    int start;
    start = cycle;
    while (sender.epoch <= epoch || !sender.all_restarted()) begin
      if (cycle - start > limit) begin
        report_error("the restart handshake did not finish on every link");
        finish_bench();
      end
      @(posedge core_clk);
    end
  endtask

  // a few shift cycles on scan_clk before the functional reset
  task automatic shift_prelude();
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (16) begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    #5.0 test_mode = 1'b0;
  endtask

  task automatic power_on_reset(bit shift_first = 0);
    core_rst_n = 1'b0;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        rx_rst_n[l][n] = 1'b0;
    reference.begin_reset();
    if (shift_first)
      shift_prelude();
    cycles(10);
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++) begin
        #(0.001 * ($urandom % 400));
        rx_rst_n[l][n] = 1'b1;
      end
    cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // lanes start once the links are out of reset, so the first marker counts
    cycles(12);
    for (int l = 0; l < 4; l++)
      transmitter[l].start();
    wait_restarted(0);
  endtask

  // stop new stores and wait until every sent store is released and has left
  task automatic drain(int limit);
    int start;
    sender.stores_enabled = 0;
    sender.gap_polling = 1;
    ready_mode = 0;
    response_ready_mode = 0;
    start = cycle;
    while (sender.unreleased_total() > 0 || reference.outstanding() > 0 || sender.config_pending() > 0) begin
      if (cycle - start > limit) begin
        report_error($sformatf("drain: %0d stores still unreleased after %0d cycles", sender.unreleased_total(), limit));
        break;
      end
      @(posedge core_clk);
    end
    sender.gap_polling = 0;
    cycles(60);
    while (sender.config_pending() > 0 && cycle - start < limit)
      @(posedge core_clk);
  endtask

  // counters of every link, read through every link in turn
  task automatic expect_link_counters(logic [7:0] offset, int expected [4]);
    for (int l = 0; l < 4; l++)
      expect_register((l + 1) % 4, offset + 8'(8 * l), 32'(expected[l]));
  endtask

  task automatic expect_quiet_counters();
    int zeros [4];
    zeros = '{0, 0, 0, 0};
    expect_link_counters(REG_CRC_ERRORS, zeros);
    expect_link_counters(REG_ALIGN_LOSS, zeros);
    expect_link_counters(REG_OVERFLOWS, zeros);
    expect_link_counters(REG_STORE_DROPS, zeros);
    expect_link_counters(REG_CONFIG_DROPS, zeros);
  endtask

  function automatic void set_lane(int l, int n, real phase, int delay);
    lane_phase[l][n] = phase;
    lane_delay[l][n] = delay;
  endfunction

  // test set-up
  function automatic void configure_test();
    watchdog_ns = 20000.0;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        set_lane(l, n, 0.1 * (4 * l + n) + 0.05 * ($urandom % 2), 0);

    case (test_name)
      "backpressure": begin
        sender.spread_sources();
        sender.address_mode = ADDRESS_RUNS;
        sender.gap_polling = 1;
      end
      "gap": begin
        sender.store_percent = 60;
        for (int source = 0; source < 16; source++)
          sender.withhold[sender.key(source, 40)] = 1;
        sender.withhold[sender.key(0, 70)] = 1;
      end
      "crc": begin
        sender.spread_sources();
        sender.store_percent = 85;
        sender.gap_polling = 1;
        sender.gap_poll_interval = 300;
      end
      "markers": begin
        sender.spread_sources();
        sender.store_percent = 80;
      end
      "skew": begin
        set_lane(0, 0, 0.0, 0);
        set_lane(0, 1, 0.53, 0);
        set_lane(0, 2, 1.06, 0);
        set_lane(0, 3, 1.59, 1);
        set_lane(1, 0, 1.59, 1);
        set_lane(1, 1, 1.06, 0);
        set_lane(1, 2, 0.53, 0);
        set_lane(1, 3, 0.0, 0);
        set_lane(2, 0, 0.0, 0);
        set_lane(2, 1, 1.599, 1);
        set_lane(2, 2, 1.599, 1);
        set_lane(2, 3, 0.001, 0);
        set_lane(3, 0, 0.8, 0);
        set_lane(3, 1, 0.8, 0);
        set_lane(3, 2, 0.8, 0);
        set_lane(3, 3, 0.799, 2);
      end
      "core_reset": begin
        sender.restart_delay = 60;
      end
      "lane_reset": begin
        sender.spread_sources();
        sender.resend_all_on_gap = 1;
        sender.stall_timeout = 2000;
        sender.gap_polling = 1;
        sender.gap_poll_interval = 300;
        watchdog_ns = 25000.0;
      end
      "recovery": begin
        sender.spread_sources();
        sender.resend_all_on_gap = 1;
        sender.stall_timeout = 2000;
        sender.gap_poll_interval = 300;
        watchdog_ns = 40000.0;
        for (int l = 0; l < 4; l++) begin
          transmitter[l].pause_percent = 8;
          for (int n = 0; n < 4; n++)
            set_lane(l, n, 0.3 * l, n == l ? 0 : 4);
        end
      end
      "order": begin
        sender.address_mode = ADDRESS_RUNS;
      end
      "window": begin
        sender.withhold[sender.key(6, 10)] = 1;
        sender.withhold[sender.key(6, 73)] = 1;
        sender.withhold[sender.key(9, 100)] = 1;
        sender.withhold[sender.key(9, 163)] = 1;
        sender.withhold[sender.key(3, 50)] = 1;
      end
      default: ;
    endcase

    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        transmitter[l].delay_lane(n, lane_delay[l][n]);
  endfunction

  // runs
  task automatic run_workload();
    int window_cycles;
    sender.stores_enabled = 0;
    power_on_reset();

    // every source starts at sequence 0 in the same flit slot
    @(negedge rx_clk[0][0]);
    sender.stores_enabled = 1;
    cycles(1200);

    window_cycles = 5000;
    window_released = 0;
    window_active = 1;
    cycles(window_cycles);
    window_active = 0;
    $display("FIGURE stores_per_kcycle %0d", (window_released * 1000) / window_cycles);
    $display("released %0d stores in %0d cycles, %0d home transfers so far", window_released, window_cycles, transfers_seen);

    drain(4000);
    expect_quiet_counters();
    expect_register(0, REG_SLOT_DROPS, 32'd0);
    expect_register(1, REG_GAP_STATUS, 32'd0);
    expect_register(2, REG_LINK_STATUS, 32'h0000_00FF);
  endtask

  // one batch of stores from every source, sent bank by bank
  task automatic bank_batch(int size);
    sender.bank_batch = size;
    for (int source = 0; source < 16; source++)
      sender.issue_batch(source);
    while (sender.batch_waiting(0) || sender.batch_waiting(1) || sender.batch_waiting(2) || sender.batch_waiting(3))
      @(posedge core_clk);
    sender.bank_batch = 0;
  endtask

  task automatic run_order();
    int rate;
    int drops;
    int resent;
    logic [31:0] value;
    sender.stores_enabled = 0;
    power_on_reset();

    // consecutive sectors from every source alternate between the ports
    @(negedge rx_clk[0][0]);
    sender.stores_enabled = 1;
    cycles(800);
    window_released = 0;
    window_active = 1;
    cycles(3000);
    window_active = 0;
    rate = (window_released * 1000) / 3000;
    $display("order: %0d stores released per 1,000 cycles", rate);
    if (rate < 1150)
      report_error($sformatf("%0d stores per 1,000 cycles with consecutive sectors, expected 1,150 or more", rate));
    settle_stores(0);

    // Every link writes one bank at a time. Sixteen stores from each source
    // fill the link queues to five entries, and each run of four stores
    // writes one sector, so the merges take bytes from all four.
    sender.address_mode = ADDRESS_QUADS;
    bank_batch(16);
    settle_stores(0);
    expect_link_counters(REG_STORE_DROPS, '{0, 0, 0, 0});
    expect_register(1, REG_SLOT_DROPS, 32'd0);

    // Twenty-four overrun the queues. Every store dropped there is resent
    // once by rule 3, and any further copy is a slot drop.
    sender.address_mode = ADDRESS_RUNS;
    resent = sender.resends_sent;
    bank_batch(24);
    drops = 0;
    for (int l = 0; l < 4; l++) begin
      read_register(l, REG_STORE_DROPS + 8'(8 * l), value);
      if (value == 0)
        report_error($sformatf("link %0d dropped no store with its queue overrun", l));
      drops += value;
    end
    sender.stores_enabled = 1;
    cycles(600);
    drain(6000);
    resent = sender.resends_sent - resent;
    $display("order: %0d stores dropped at full queues, %0d resent", drops, resent);
    if (resent < drops)
      report_error($sformatf("%0d stores resent for %0d dropped", resent, drops));
    expect_register(1, REG_SLOT_DROPS, 32'(resent - drops));
    expect_register(2, REG_GAP_STATUS, 32'd0);
  endtask

  // Three batches of 8 stores from 16 sources are 384 stores, and the block
  // writes close to one store per cycle into the bank they share, so no store
  // should wait longer than writing all of them takes. It was 249 to 274.
  localparam int BANK_BATCHES = 3;
  localparam int WAIT_BOUND = 384;

  task automatic run_backpressure();
    power_on_reset();
    ready_start = cycle;
    ready_mode = 1;
    cycles(4800);
    ready_mode = 2;
    cycles(1200);
    drain(6000);
    expect_link_counters(REG_ALIGN_LOSS, '{0, 0, 0, 0});
    expect_link_counters(REG_CRC_ERRORS, '{0, 0, 0, 0});

    // Batches sent bank by bank put new writes from all four links on one
    // bank while the commit reads of the previous batch hit it too.
    for (int l = 0; l < 4; l++) begin
      write_register(l, REG_STORE_DROPS + 8'(8 * l), 32'd0);
      for (int source = 0; source < 16; source++)
        sender.link_source[l][source] = source % 4 == l;
    end
    sender.max_wait = 0;
    sender.max_stay = 0;
    for (int batch = 0; batch < BANK_BATCHES; batch++)
      bank_batch(8);
    drain(3000);
    $display("bank batches: longest wait from sent to released %0d cycles, longest stay %0d",
             sender.max_wait, sender.max_stay);
    if (sender.max_wait > WAIT_BOUND)
      report_error($sformatf("a store was released %0d cycles after it and all older stores of its source were sent, bound %0d",
                             sender.max_wait, WAIT_BOUND));
    expect_link_counters(REG_STORE_DROPS, '{0, 0, 0, 0});
    expect_register(0, REG_SLOT_DROPS, 32'd0);
  endtask

  task automatic run_gap();
    logic [31:0] value;
    int first;
    int last;
    power_on_reset();

    // every source loses sequence 40, source 0 also 70
    first = 0;
    last = 0;
    for (int source = 0; source < 16; source++) begin
      while (sender.issued[source] < 44)
        @(posedge core_clk);
      if (source == 0 || sender.issue_time(source, 44) < first)
        first = sender.issue_time(source, 44);
      if (sender.issue_time(source, 44) > last)
        last = sender.issue_time(source, 44);
    end

    // Sequence 43 of a source is sent about 45 cycles after 41, whose
    // arrival opens the gap, so each bit is due near 980 cycles after it.
    while (cycle < first + 900)
      @(posedge core_clk);
    read_register(2, REG_GAP_STATUS, value);
    if (value != 0)
      report_error($sformatf("GAP_STATUS %08h %0d cycles after the first gap opened", value, cycle - first));

    while (cycle < last + 1150)
      @(posedge core_clk);
    read_register(0, REG_GAP_STATUS, value);
    if (value != 32'h0000_FFFF)
      report_error($sformatf("GAP_STATUS %08h %0d cycles after the last gap opened, expected 0000ffff", value, cycle - last));

    // RW1C: zeros and other ones leave a bit alone
    write_register(1, REG_GAP_STATUS, 32'h0000_0000);
    write_register(3, REG_GAP_STATUS, 32'h0000_0008);
    expect_register(1, REG_GAP_STATUS, 32'h0000_FFF7);

    // resend as the sender would, then clear
    sender.resend(3, 5, 40);
    while (sender.released[5] <= 40 && cycle < last + 1800)
      @(posedge core_clk);
    write_register(3, REG_GAP_STATUS, 32'h0000_0020);
    expect_register(2, REG_GAP_STATUS, 32'h0000_FFD7);

    // Bit 3 was cleared with its gap still open, so the timer sets it again
    // 1,024 cycles after it first did.
    while (cycle < sender.issue_time(3, 44) + 2150)
      @(posedge core_clk);
    expect_register(0, REG_GAP_STATUS, 32'h0000_FFDF);

    // the others recover through the sender's own polling
    sender.gap_polling = 1;
    cycles(1500);
    drain(5000);
    expect_register(0, REG_GAP_STATUS, 32'd0);
    expect_register(1, REG_SLOT_DROPS, 32'd0);
    expect_quiet_counters();
  endtask

  task automatic run_crc();
    int expected [4];
    power_on_reset();
    cycles(300);

    // damaged first copies of stores, then reserved types and bad configuration packets
    for (int kind = DAMAGE_DATA_BIT; kind <= DAMAGE_CRC_FIELD; kind++) begin
      sender.damage_plan[0].push_back(kind);
      sender.damage_plan[kind % 3 + 1].push_back(kind);
      cycles(150);
    end
    for (int l = 0; l < 4; l++) begin
      packet_t bad;
      sender.forced[l].push_back(reserved_packet(4'(4 + l), random_flit()));
      sender.forced[l].push_back(reserved_packet(4'(15 - l), random_flit()));
      bad = config_packet(0, REG_IDENT, 8'hEE, '0);
      bad.first[100] ^= 1'b1;
      sender.forced[l].push_back(bad);
      bad = restart_packet();
      bad.first[8] ^= 1'b1;
      sender.forced[l].push_back(bad);
    end
    cycles(600);
    drain(9000);

    for (int l = 0; l < 4; l++)
      expected[l] = sender.crc_damage_sent[l] + 4;
    expect_link_counters(REG_CRC_ERRORS, expected);
    expect_link_counters(REG_ALIGN_LOSS, '{0, 0, 0, 0});
    expect_link_counters(REG_STORE_DROPS, '{0, 0, 0, 0});
    expect_register(2, REG_SLOT_DROPS, 32'd0);

    // a write of any value sets a counter to 0
    for (int l = 0; l < 4; l++)
      write_register(l, REG_CRC_ERRORS + 8'(8 * l), 32'h0000_1234);
    expect_link_counters(REG_CRC_ERRORS, '{0, 0, 0, 0});
  endtask

  // Marker words go into packets and pads only once every link is aligned.
  // During the search a flit holding all four marker words is a marker, as
  // the alignment rules say, and pads that always held them would frame the
  // link at an odd offset that no later marker check could detect.
  task automatic run_markers();
    power_on_reset();
    sender.address_mode = ADDRESS_MARKERS;
    for (int l = 0; l < 4; l++)
      transmitter[l].junk_mode = 1;
    cycles(3500);
    drain(5000);
    expect_quiet_counters();
    expect_register(3, REG_SLOT_DROPS, 32'd0);
    expect_register(0, REG_LINK_STATUS, 32'h0000_00FF);
  endtask

  task automatic run_skew();
    power_on_reset();
    cycles(3500);
    drain(4000);
    expect_quiet_counters();
    expect_register(1, REG_LINK_STATUS, 32'h0000_00FF);
  endtask

  task automatic stall_outputs();
    for (int l = 0; l < 4; l++)
      void'(sender.submit(l, 0, REG_SCRATCH, '0));
    ready_mode = 3;
    response_ready_mode = 1;
  endtask

  task automatic begin_core_reset();
    in_reset_window = 1;
    reference.begin_reset();
    for (int l = 0; l < 4; l++)
      sender.lossy_until[l] = 1 << 30;
  endtask

  // Assertion acts at core edges only: held valid outputs stay high through
  // the second edge after the pin falls and are low after the third.
  task automatic expect_assertion_edges();
    for (int count = 1; count <= 3; count++) begin
      @(posedge core_clk);
      #0.05;
      if (count < 3 && !(home0_valid && home1_valid && config_rsp_valid))
        report_error($sformatf("a held valid output fell %0d core edges after the reset pin", count));
      if (count == 3 && (home0_valid || home1_valid || config_rsp_valid || credit_valid))
        report_error("a valid output is still high three core edges after the reset pin fell");
    end
  endtask

  // The block leaves reset at the fourth edge after the pin rises, so the
  // first count 0 message follows the fifth.
  task automatic expect_release_edges();
    for (int count = 1; count <= 5; count++) begin
      @(posedge core_clk);
      #0.05;
      if (credit_valid != (count == 5))
        report_error($sformatf("credit_valid is %0b %0d core edges after the reset pin rose", credit_valid, count));
    end
  endtask

  task automatic run_core_reset();
    int ids [3];
    int status_ids [3];
    int released;
    int stale;
    logic [31:0] value;
    power_on_reset();
    cycles(1500);

    // Requests in flight when the reset hits may be lost. The home ports and
    // the response port stall first, so every valid output is high.
    stall_outputs();
    cycles(40);
    #0.3;
    core_rst_n = 1'b0;
    transmitter[3].muted = 1;
    begin_core_reset();
    expect_assertion_edges();
    ready_mode = 0;
    response_ready_mode = 0;
    cycles(37);

    // release some flits ahead of link 0's next marker
    while (transmitter[0].position != 240)
      @(posedge rx_clk[0][0]);
    @(posedge core_clk);
    #0.27;
    core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++) begin
      sender.lossy_until[l] = cycle + 2;
      transmitter[l].quiet_until_marker = 1;
    end
    for (int l = 0; l < 3; l++) begin
      ids[l] = sender.submit(l, 0, REG_IDENT, '0, CHECK_EXACT, IDENT_VALUE);
      status_ids[l] = sender.submit(l, 0, REG_LINK_STATUS, '0);
    end
    in_reset_window = 0;
    released = cycle;
    expect_release_edges();

    // Link 3 gets its lanes back only after the sender has begun to restart,
    // so its first restarts and probes are lost and must be repeated.
    while (sender.epoch < 2 || sender.restarts_sent[3] == 0)
      @(posedge core_clk);
    cycles(20);
    transmitter[3].muted = 0;
    sender.lossy_until[3] = cycle + 600;

    wait_restarted(1);
    for (int l = 0; l < 3; l++) begin
      wait_request(ids[l]);
      wait_request(status_ids[l]);
      value = sender.response_data[status_ids[l]];
      if (!value[l] || value[4 + l])
        report_error($sformatf("LINK_STATUS %08h over link %0d before its restart packet", value, l));
    end
    if (reference.zero_next != 16)
      report_error($sformatf("%0d count 0 messages after the core reset", reference.zero_next));
    $display("restart handshake finished %0d cycles after the reset, %0d restarts on link 3",
             cycle - released, sender.restarts_sent[3]);

    // stale stores behind the marker are dropped before the restart
    stale = 0;
    for (int l = 0; l < 4; l++) begin
      read_register(l, REG_STORE_DROPS + 8'(8 * l), value);
      stale += value;
    end
    $display("%0d stale stores dropped after the core reset", stale);
    if (stale == 0)
      report_error("no stale store reached a link between the core reset and the restart");

    cycles(1500);
    drain(4000);
    expect_register(0, REG_LINK_STATUS, 32'h0000_00FF);
    expect_register(1, REG_SLOT_DROPS, 32'd0);

    // a second reset, the pin falling 40 ps before an edge and rising 20 ps after one
    sender.restart_delay = 0;
    sender.stores_enabled = 1;
    stall_outputs();
    cycles(40);
    #(period_ns - 0.04);
    core_rst_n = 1'b0;
    begin_core_reset();
    expect_assertion_edges();
    ready_mode = 0;
    response_ready_mode = 0;
    cycles(20);
    #0.02;
    core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++)
      sender.lossy_until[l] = cycle + 2;
    in_reset_window = 0;
    expect_release_edges();
    wait_restarted(2);

    cycles(600);
    drain(4000);
    expect_register(0, REG_LINK_STATUS, 32'h0000_00FF);
    expect_register(1, REG_SLOT_DROPS, 32'd0);
    expect_link_counters(REG_CRC_ERRORS, '{0, 0, 0, 0});
    expect_link_counters(REG_ALIGN_LOSS, '{0, 0, 0, 0});
    expect_link_counters(REG_OVERFLOWS, '{0, 0, 0, 0});

    reset_during_handshake();
  endtask

  // Core reset with the lanes of link 3 in reset, or silent, as well. The
  // lanes come back once the sender has sent its first restart there, so
  // that restart and its read are lost. Returns when links 0 to 2 carry
  // stores again.
  task automatic reset_with_link3_lanes(bit silent);
    int epoch;
    sender.restart_delay = 60;
    sender.stores_enabled = 1;
    cycles(300);
    #0.3;
    core_rst_n = 1'b0;
    if (silent)
      transmitter[3].muted = 1;
    else
      for (int n = 0; n < 4; n++)
        rx_rst_n[3][n] = 1'b0;
    begin_core_reset();
    sender.link_down[3] = 1;
    cycles(20);
    core_rst_n = 1'b1;
    for (int l = 0; l < 3; l++)
      sender.lossy_until[l] = cycle + 2;
    in_reset_window = 0;

    epoch = sender.epoch;
    while (sender.epoch == epoch || sender.restarts_sent[3] == 0)
      @(posedge core_clk);
    cycles(20);
    transmitter[3].muted = 0;
    for (int n = 0; n < 4; n++) begin
      #(0.001 * ($urandom % 900));
      rx_rst_n[3][n] = 1'b1;
    end
    sender.lossy_until[3] = cycle + 600;
    sender.link_down[3] = 0;
    while (sender.restart_mode[0] || sender.restart_mode[1] || sender.restart_mode[2])
      @(posedge core_clk);
  endtask

  task automatic reset_during_handshake();
    int epoch;
    int start;
    int restarts;
    int stale;
    int drops;
    bit caught;
    logic [31:0] value;

    // the first restart on link 3 is lost and the handshake still completes
    reset_with_link3_lanes(0);
    start = cycle;
    while (sender.restart_mode[3] && cycle - start < 3000)
      @(posedge core_clk);
    $display("lane reset of link 3: handshake done after %0d restarts", sender.restarts_sent[3]);
    if (sender.restart_mode[3])
      report_error("link 3 did not finish its restart handshake after its lane reset");
    else if (sender.restarts_sent[3] < 2)
      report_error("link 3 took its first restart although its lanes were in reset");
    cycles(600);
    drain(4000);

    // Again with link 3 silent. A second core reset hits while the first
    // restart sent after link 3 shows aligned and its LINK_STATUS read are
    // on link 3, and links 0 to 2 carry stores that the sender keeps sending
    // for 60 cycles after the reset. A restart already in flight may finish
    // the handshake first, and then the attempt is repeated.
    caught = 0;
    for (int attempt = 0; attempt < 3 && !caught; attempt++) begin
      reset_with_link3_lanes(1);
      value = '0;
      while (!value[3] && sender.restart_mode[3])
        read_register(0, REG_LINK_STATUS, value);
      restarts = sender.restarts_sent[3];
      while (sender.restart_mode[3] && !(sender.restarts_sent[3] > restarts && sender.probe_outstanding[3]))
        @(posedge core_clk);
      caught = sender.restart_mode[3];
      if (!caught) begin
        cycles(300);
        drain(4000);
      end
    end
    if (!caught)
      report_error("link 3 finished its restart handshake before the core reset could catch it, three times");
    $display("core reset with restart %0d and its read on link 3, %0d stores unreleased",
             sender.restarts_sent[3], sender.unreleased_total());

    // The pin rises 16 flits ahead of link 0's next marker, so the links
    // align again while the sender still sends old stores.
    stale = sender.stale_releases;
    epoch = sender.epoch;
    #0.3;
    core_rst_n = 1'b0;
    begin_core_reset();
    cycles(20);
    while (transmitter[0].position != 240)
      @(posedge rx_clk[0][0]);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;

    // requests sent before the links align at the marker may be lost
    for (int l = 0; l < 4; l++)
      sender.lossy_until[l] = cycle + 100;
    in_reset_window = 0;
    wait_restarted(epoch);

    drops = 0;
    for (int l = 0; l < 4; l++) begin
      read_register(l, REG_STORE_DROPS + 8'(8 * l), value);
      drops += value;
    end
    $display("%0d old stores dropped, %0d released between the count 0 messages and the restart",
             drops, sender.stale_releases - stale);
    if (sender.stale_releases != stale)
      report_error($sformatf("%0d stores sent before the core reset were committed after it",
                             sender.stale_releases - stale));
    if (drops == 0)
      report_error("no old store reached a link after the core reset during the handshake");

    cycles(600);
    drain(4000);
    expect_register(2, REG_LINK_STATUS, 32'h0000_00FF);
    expect_register(3, REG_SLOT_DROPS, 32'd0);
    if (sender.stale_releases > 0)
      report_error($sformatf("%0d stores committed between the count 0 messages and the restart over the run",
                             sender.stale_releases));
  endtask

  task automatic lane_reset(int l, int n, int length_cycles, int watch_link);
    logic [31:0] value;
    int released;
    #(0.001 * ($urandom % 900));
    rx_rst_n[l][n] = 1'b0;
    sender.lossy_until[l] = 1 << 30;
    sender.link_down[l] = 1;
    cycles(200);
    read_register(watch_link, REG_LINK_STATUS, value);
    if (value[l])
      report_error($sformatf("link %0d shows aligned with lane %0d in reset", l, n));
    cycles(length_cycles - 200);
    #(0.001 * ($urandom % 900));
    rx_rst_n[l][n] = 1'b1;
    released = cycle;

    // realignment at the first marker after the release
    value = '0;
    while (!value[l] && cycle - released < 700)
      read_register(watch_link, REG_LINK_STATUS, value);
    if (!value[l])
      report_error($sformatf("link %0d not aligned %0d cycles after lane %0d left reset", l, cycle - released, n));
    else
      $display("link %0d aligned again within %0d cycles of the lane reset", l, cycle - released);

    // requests sent before the realignment may be lost
    sender.lossy_until[l] = cycle;
    sender.link_down[l] = 0;
  endtask

  task automatic run_lane_reset();
    power_on_reset();
    cycles(800);
    lane_reset(0, 2, 2200, 1);
    cycles(600);
    lane_reset(3, 0, 300, 0);
    cycles(600);
    drain(12000);
    expect_link_counters(REG_OVERFLOWS, '{0, 0, 0, 0});
    expect_link_counters(REG_ALIGN_LOSS, '{0, 0, 0, 0});
    expect_link_counters(REG_CRC_ERRORS, '{0, 0, 0, 0});
    expect_link_counters(REG_STORE_DROPS, '{0, 0, 0, 0});
  endtask

  // A marker is generated ahead of the lanes that trail, by up to 16 words
  // after an overrun, so 60 cycles are allowed for it to be taken.
  task automatic wait_markers(int count);
    int start [4];
    for (int l = 0; l < 4; l++)
      start[l] = transmitter[l].markers_sent;
    for (int l = 0; l < 4; l++)
      while (transmitter[l].markers_sent < start[l] + count)
        @(posedge core_clk);
    cycles(60);
  endtask

  task automatic links_down();
    for (int l = 0; l < 4; l++) begin
      sender.lossy_until[l] = 1 << 30;
      sender.link_down[l] = 1;
    end
  endtask

  task automatic links_up();
    for (int l = 0; l < 4; l++) begin
      sender.lossy_until[l] = cycle;
      sender.link_down[l] = 0;
    end
  endtask

  // every lane into reset, new word delays, then the first marker after release
  task automatic restart_lanes(int delays [4][4]);
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        rx_rst_n[l][n] = 1'b0;
    for (int l = 0; l < 4; l++)
      transmitter[l].restart_lanes(delays[l]);
    cycles(20);
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        rx_rst_n[l][n] = 1'b1;
    cycles(30);
    wait_markers(1);
  endtask

  // stores for a while, then every one of them released without a resend
  task automatic settle_stores(int length);
    int start;
    int resent;
    resent = sender.resends_sent;
    sender.stores_enabled = 1;
    cycles(length);
    sender.stores_enabled = 0;
    start = cycle;
    while (sender.unreleased_total() > 0 && cycle - start < 1500)
      @(posedge core_clk);
    if (sender.unreleased_total() > 0 || sender.resends_sent != resent)
      report_error($sformatf("%0d stores unreleased and %0d resent where none was lost",
                             sender.unreleased_total(), sender.resends_sent - resent));
  endtask

  // Lanes in 'ahead' run on while the others pause for 'words', so their
  // buffers overflow. Then every lane is reset and starts again in step,
  // which keeps the lanes that were held back from overflowing in turn.
  task automatic lanes_ahead(bit [3:0] ahead, int words);
    int delays [4][4];
    links_down();
    for (int l = 0; l < 4; l++) begin
      delays[l] = '{0, 0, 0, 0};
      for (int n = 0; n < 4; n++)
        if (!ahead[n])
          transmitter[l].delay_lane(n, words);
    end
    cycles(2 * words + 40);
    restart_lanes(delays);
    links_up();
  endtask

  task automatic expect_overflows(int previous [4], int most, output int now [4]);
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      read_register((l + 2) % 4, REG_OVERFLOWS + 8'(8 * l), value);
      now[l] = value;
      if (value <= previous[l] || value > previous[l] + most)
        report_error($sformatf("OVERFLOWS of link %0d went from %0d to %0d, expected 1 to %0d more",
                               l, previous[l], value, most));
    end
    $display("overflows counted: %0d %0d %0d %0d", now[0] - previous[0], now[1] - previous[1],
             now[2] - previous[2], now[3] - previous[3]);
  endtask

  // The last store of a source is lost and the source falls quiet, so no
  // gap opens. Only the time-out resend can recover it. A copy of it sent
  // after it committed must then be dropped and counted.
  task automatic quiet_source_lost(int source);
    int last;
    int lost_at;
    int timeouts;
    store_t lost;
    logic [31:0] value;

    last = sender.issued[source];
    sender.withhold[sender.key(source, last)] = 1;
    sender.issue_limit[source] = last + 1;
    while (sender.issued[source] <= last)
      @(posedge core_clk);
    lost = sender.unreleased[source][last - sender.released[source]];
    lost_at = cycle;
    timeouts = sender.timeout_resends;

    while (sender.released[source] <= last && cycle - lost_at < sender.stall_timeout + 1000)
      @(posedge core_clk);
    $display("quiet source %0d: last store released %0d cycles after it was lost", source, cycle - lost_at);
    if (sender.released[source] <= last)
      report_error($sformatf("the lost last store of quiet source %0d was not recovered in %0d cycles",
                             source, cycle - lost_at));
    if (sender.timeout_resends == timeouts)
      report_error($sformatf("the lost last store of source %0d was recovered without a time-out resend", source));
    read_register(0, REG_GAP_STATUS, value);
    if (value[source])
      report_error($sformatf("GAP_STATUS bit %0d set by a source with no later store", source));

    // a late copy of the committed store
    write_register(1, REG_SLOT_DROPS, 32'd0);
    sender.forced[2].push_back(store_packet(lost));
    cycles(150);
    expect_register(3, REG_SLOT_DROPS, 32'd1);
    sender.issue_limit[source] = 1 << 30;
  endtask

  task automatic run_recovery();
    int delays [4][4];
    int overflows [4];

    // aligned with four words of skew, lane L of link L early
    power_on_reset();
    settle_stores(400);

    // each other lane early in turn
    for (int round = 1; round < 4; round++) begin
      for (int l = 0; l < 4; l++)
        for (int n = 0; n < 4; n++)
          delays[l][n] = (l + round) % 4 == n ? 0 : 4;
      restart_lanes(delays);
      expect_register(round, REG_LINK_STATUS, 32'h0000_00FF);
      settle_stores(400);
    end

    // Six words of skew hold a marker more than eight cycles, so it is
    // dropped and the link never aligns. Links 0 and 1 first, then 2 and 3.
    for (int half = 0; half < 2; half++) begin
      for (int l = 0; l < 4; l++)
        for (int n = 0; n < 4; n++)
          delays[l][n] = (l / 2 == half && n != l) ? 6 : 0;
      restart_lanes(delays);
      wait_markers(1);
      expect_register(2 - 2 * half, REG_LINK_STATUS, half == 0 ? 32'h0000_00FC : 32'h0000_00F3);
    end
    for (int l = 0; l < 4; l++)
      delays[l] = '{0, 0, 0, 0};
    restart_lanes(delays);
    expect_register(3, REG_LINK_STATUS, 32'h0000_00FF);
    expect_quiet_counters();

    // traffic from here on, with losses recovered by resend
    sender.gap_polling = 1;
    sender.stores_enabled = 1;
    cycles(300);

    // a marker sent as an idle flit costs one alignment loss and nothing else
    links_down();
    for (int l = 0; l < 4; l++)
      transmitter[l].markers_to_skip = 1;
    wait_markers(2);
    links_up();
    expect_link_counters(REG_ALIGN_LOSS, '{1, 1, 1, 1});
    expect_link_counters(REG_CRC_ERRORS, '{0, 0, 0, 0});
    expect_link_counters(REG_OVERFLOWS, '{0, 0, 0, 0});

    // one lane sixteen words ahead of the other three, each lane in turn
    overflows = '{0, 0, 0, 0};
    for (int lane = 0; lane < 4; lane++) begin
      lanes_ahead(4'b0001 << lane, 16);
      expect_overflows(overflows, 16, overflows);
    end

    // three lanes ahead at once, more lost words than the backlog holds
    lanes_ahead(4'b1110, 17);
    expect_overflows(overflows, 51, overflows);
    cycles(300);

    quiet_source_lost(13);

    drain(12000);
    $display("FIGURE max_store_stay_cycles %0d", sender.max_stay);
    $display("longest wait from a store and all older stores of its source sent to its release: %0d cycles",
             sender.max_wait);
    expect_link_counters(REG_STORE_DROPS, '{0, 0, 0, 0});
    expect_link_counters(REG_CONFIG_DROPS, '{0, 0, 0, 0});
    expect_register(1, REG_LINK_STATUS, 32'h0000_00FF);
  endtask

  function automatic packet_t garbage_store(int source, int seq);
    store_t store;
    store.source = 4'(source);
    store.seq = 7'(seq);
    store.addr = {4'(source), 28'h0FF_FFF0};
    store.mask = 32'hFFFF_FFFF;
    store.data = {8{32'hBAD0_BAD0}};
    return store_packet(store);
  endfunction

  // a full slot of stalled source 6 or 9 whose sequence bits [5:2] are 'row'
  function automatic int full_slot(int source, int row);
    if (source == 6)
      return row == 0 ? 64 : row == 1 ? 68 : row == 2 ? 11 : 4 * row;
    return row <= 8 ? 4 * row + 1 : 64 + 4 * row + 1;
  endfunction

  task automatic run_window();
    store_t old_store;
    power_on_reset();

    // both sources stall on a full window with their heads empty
    while (sender.issued[6] < 74 || sender.issued[9] < 164) begin
      if (cycle > 6000) begin
        report_error("window test: sources did not fill their windows");
        break;
      end
      @(posedge core_clk);
    end
    cycles(100);

    sender.forced[0].push_back(garbage_store(6, 74));
    sender.forced[0].push_back(garbage_store(6, 15));
    sender.forced[0].push_back(garbage_store(6, 9));
    sender.forced[0].push_back(garbage_store(9, 164 % 128));
    sender.forced[0].push_back(garbage_store(9, 120 % 128));
    cycles(150);
    expect_register(1, REG_SLOT_DROPS, 32'd5);

    // one store on two links in the same flit slot: the second copy finds the slot full
    old_store = sender.unreleased[3][50 - sender.released[3]];
    sender.forced[1].push_back(store_packet(old_store));
    sender.forced[2].push_back(store_packet(old_store));
    cycles(150);
    expect_register(3, REG_SLOT_DROPS, 32'd6);

    // a duplicate of a full slot in every row of a source, on every link
    for (int l = 0; l < 4; l++)
      for (int row = 0; row < 16; row++) begin
        int source;
        source = (row + l) % 2 == 0 ? 6 : 9;
        sender.forced[l].push_back(garbage_store(source, full_slot(source, row)));
      end
    cycles(200);
    expect_register(2, REG_SLOT_DROPS, 32'd70);

    // the last slot of the window takes a first copy, then the heads close
    sender.resend(2, 6, 73);
    sender.resend(3, 9, 163);
    cycles(100);
    expect_register(1, REG_SLOT_DROPS, 32'd70);
    sender.resend(0, 6, 10);
    sender.resend(1, 9, 100);
    cycles(300);
    expect_register(2, REG_SLOT_DROPS, 32'd70);
    write_register(3, REG_SLOT_DROPS, 32'hFFFF_FFFF);
    expect_register(0, REG_SLOT_DROPS, 32'd0);
    write_register(0, REG_GAP_STATUS, 32'h0000_FFFF);

    cycles(800);
    drain(5000);
    expect_register(0, REG_SLOT_DROPS, 32'd0);
    expect_quiet_counters();
  endtask

  // Rule 4 broken on purpose, with a request that reaches link 0's queue
  // around the cycle an entry leaves it. With responses held, five requests
  // fill the response queue, the request register, the capture register and
  // one queue entry. A sixth is sent, and the response port takes a single
  // response a given number of cycles later, which lets the waiting entry
  // leave. Somewhere in the sweep the sixth request arrives in the very cycle
  // the entry leaves. The queue then has room, so all six must be answered.
  task automatic queue_leave_sweep();
    logic [31:0] value;
    sender.config_limit[0] = 6;
    for (int pass = 0; pass < 3; pass++)
      for (int delay = 3; delay <= 12; delay++) begin
        int last;
        int sent;
        response_ready_mode = 1;
        for (int k = 0; k < 5; k++)
          void'(sender.submit(0, 0, REG_IDENT, '0, CHECK_EXACT, IDENT_VALUE));
        cycles(60 + $urandom % 4);
        last = sender.submit(0, 1, REG_SCRATCH, 32'(1000 * pass + delay));
        sent = -1;
        while (sent < 0) begin
          @(posedge core_clk);
          foreach (sender.outstanding[0][k])
            if (sender.outstanding[0][k].id == last)
              sent = sender.outstanding[0][k].sent_cycle;
        end
        response_pulse_cycle = sent + delay;
        cycles(delay + 24);
        response_ready_mode = 0;
        wait_request(last, 400);
      end
    sender.config_limit[0] = 2;
    if (sender.max_outstanding[0] != 6)
      report_error($sformatf("link 0 had at most %0d requests outstanding in the sweep, not 6", sender.max_outstanding[0]));
    expect_register(1, REG_SCRATCH, 32'(2000 + 12));
    read_register(2, REG_CONFIG_DROPS, value);
    if (value != 0)
      report_error($sformatf("CONFIG_DROPS of link 0 reads %0d after the sweep", value));
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [7:0] unlisted [6];
    int unanswered;
    unlisted = '{8'h05, 8'h0F, 8'h15, 8'h30, 8'h7F, 8'hFF};
    power_on_reset(1);
    cycles(200);

    // every register through every link
    for (int l = 0; l < 4; l++) begin
      expect_register(l, REG_IDENT, IDENT_VALUE);
      write_register(l, REG_IDENT, 32'hFFFF_FFFF);
      expect_register(l, REG_IDENT, IDENT_VALUE);
      write_register(l, REG_SCRATCH, 32'hA5C3_0000 | 32'(l * 257));
      expect_register(l, REG_SCRATCH, 32'hA5C3_0000 | 32'(l * 257));
      write_register(l, REG_SCRATCH, ~(32'hA5C3_0000 | 32'(l * 257)));
      expect_register(l, REG_SCRATCH, ~(32'hA5C3_0000 | 32'(l * 257)));
    end
    for (int l = 0; l < 4; l++) begin
      void'(sender.submit(l, 0, REG_LINK_STATUS, '0, CHECK_EXACT, 32'h0000_00FF));
      void'(sender.submit(l, 1, REG_LINK_STATUS, '0));
      void'(sender.submit(l, 0, REG_LINK_STATUS, '0, CHECK_EXACT, 32'h0000_00FF));
      void'(sender.submit(l, 0, REG_GAP_STATUS, '0, CHECK_EXACT, 32'd0));
      void'(sender.submit(l, 1, REG_GAP_STATUS, 32'hFFFF_FFFF));
      void'(sender.submit(l, 0, REG_SLOT_DROPS, '0, CHECK_EXACT, 32'd0));
      void'(sender.submit(l, 1, REG_SLOT_DROPS, 32'd7));
      void'(sender.submit(l, 0, REG_SLOT_DROPS, '0, CHECK_EXACT, 32'd0));
      for (int m = 0; m < 4; m++)
        for (int r = 0; r < 5; r++) begin
          void'(sender.submit(l, 0, REG_CRC_ERRORS + 8'(8 * m + r), '0, CHECK_EXACT, 32'd0));
          void'(sender.submit(l, 1, REG_CRC_ERRORS + 8'(8 * m + r), 32'h0000_FFFF));
        end
      foreach (unlisted[k]) begin
        void'(sender.submit(l, 1, unlisted[k], 32'hFFFF_FFFF));
        void'(sender.submit(l, 0, unlisted[k], '0, CHECK_EXACT, 32'd0));
      end
    end
    while (sender.config_pending() > 0 && cycle < 20000)
      @(posedge core_clk);
    expect_quiet_counters();

    // responses held back while stores run at line rate
    for (int hold = 0; hold < 2; hold++) begin
      response_ready_mode = 1;
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 4; k++)
          void'(sender.submit(l, 0, REG_IDENT, '0, CHECK_EXACT, IDENT_VALUE));
      cycles(hold == 0 ? 1500 : 800);
      response_links.delete();
      record_responses = 1;
      response_ready_mode = 0;
      while (response_links.size() < 5)
        @(posedge core_clk);
      record_responses = 0;
      for (int l = 0; l < 4; l++) begin
        bit found;
        found = 0;
        foreach (response_links[k])
          if (response_links[k] == l)
            found = 1;
        if (!found)
          report_error($sformatf("link %0d got no response among the first five after a hold", l));
      end
      response_ready_mode = 2;
      cycles(600);
    end
    response_ready_mode = 0;
    while (sender.config_pending() > 0)
      @(posedge core_clk);
    for (int l = 0; l < 4; l++)
      if (sender.max_outstanding[l] > 2)
        report_error($sformatf("link %0d had %0d requests outstanding", l, sender.max_outstanding[l]));
    expect_link_counters(REG_CONFIG_DROPS, '{0, 0, 0, 0});
    expect_link_counters(REG_STORE_DROPS, '{0, 0, 0, 0});

    queue_leave_sweep();

    // counters that count
    sender.forced[1].push_back(reserved_packet(4'h7, random_flit()));
    sender.forced[1].push_back(reserved_packet(4'h9, random_flit()));
    sender.forced[1].push_back(reserved_packet(4'hC, random_flit()));
    sender.forced[0].push_back(reserved_packet(4'hF, random_flit()));
    sender.forced[0].push_back(reserved_packet(4'h4, random_flit()));
    cycles(100);
    expect_link_counters(REG_CRC_ERRORS, '{2, 3, 0, 0});
    write_register(2, REG_CRC_ERRORS + 8'd8, 32'd0);
    expect_link_counters(REG_CRC_ERRORS, '{2, 0, 0, 0});

    // Rule 4 broken on purpose: sixteen requests with responses held. Every
    // one of them is either answered or dropped and counted.
    response_ready_mode = 1;
    for (int k = 0; k < 16; k++) begin
      sender.forced[3].push_back(config_packet(0, REG_IDENT, 8'(200 + k), '0));
      sender.lost_tags[3 * 256 + 200 + k] = 1;
    end
    cycles(200);
    response_ready_mode = 0;
    cycles(100);
    read_register(0, REG_CONFIG_DROPS + 8'd24, value);
    unanswered = 0;
    for (int k = 0; k < 16; k++)
      if (sender.lost_tags.exists(3 * 256 + 200 + k))
        unanswered++;
    if (value == 0 || value != unanswered)
      report_error($sformatf("CONFIG_DROPS of link 3 reads %0d with %0d of sixteen requests unanswered", value, unanswered));
    write_register(1, REG_CONFIG_DROPS + 8'd24, 32'd1);
    expect_register(2, REG_CONFIG_DROPS + 8'd24, 32'd0);

    drain(4000);
    expect_register(3, REG_SLOT_DROPS, 32'd0);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        rx_rst_n[l][n] = 1'b0;

    reference = new();
    sender = new(reference);
    for (int l = 0; l < 4; l++)
      transmitter[l] = new(l, sender);
    configure_test();
    $display("test %s, core period %.3f ns", test_name, period_ns);
    configured = 1;

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "gap": run_gap();
      "crc": run_crc();
      "markers": run_markers();
      "skew": run_skew();
      "core_reset": run_core_reset();
      "lane_reset": run_lane_reset();
      "window": run_window();
      "config": run_config();
      "recovery": run_recovery();
      "order": run_order();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    reference.end_check();
    finish_bench();
  end

endmodule
