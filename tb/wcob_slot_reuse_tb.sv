// Slot written again in the cycle after its release, driven at the top's store interface
`timescale 1ns/1ps

module wcob_slot_reuse_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int TRIALS = 16;
  localparam int FIRST_OFFSET = -2;
  localparam int TRIAL_LIMIT = 600;

  // Store q + 64 of source s goes in on link 1, d cycles after store q on
  // link 0, with d swept over the trials. Both take the same path to their
  // link FIFO, and store q is written two cycles before it is read, so the
  // trial with d = 2 brings q + 64 to its bank in the read cycle.
  localparam int LATE_LINK = 1;

  typedef struct packed {
    logic [3:0]   source;
    logic [6:0]   seq;
    logic [31:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
  } store_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // design, its lanes held in reset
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

`define IDLE_LANE(L, N) \
    .l``L``_rx_clk``N (1'b0), \
    .l``L``_rx_rst``N``_n (1'b0), \
    .l``L``_rx_data``N (64'd0), \
    .l``L``_rx_valid``N (1'b0),

  wcob dut (
    `IDLE_LANE(0, 0) `IDLE_LANE(0, 1) `IDLE_LANE(0, 2) `IDLE_LANE(0, 3)
    `IDLE_LANE(1, 0) `IDLE_LANE(1, 1) `IDLE_LANE(1, 2) `IDLE_LANE(1, 3)
    `IDLE_LANE(2, 0) `IDLE_LANE(2, 1) `IDLE_LANE(2, 2) `IDLE_LANE(2, 3)
    `IDLE_LANE(3, 0) `IDLE_LANE(3, 1) `IDLE_LANE(3, 2) `IDLE_LANE(3, 3)
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .home0_valid(home0_valid),
    .home0_ready(1'b1),
    .home0_addr(home0_addr),
    .home0_mask(home0_mask),
    .home0_data(home0_data),
    .home1_valid(home1_valid),
    .home1_ready(1'b1),
    .home1_addr(home1_addr),
    .home1_mask(home1_mask),
    .home1_data(home1_data),
    .credit_valid(credit_valid),
    .credit_source(credit_source),
    .credit_count(credit_count),
    .config_rsp_valid(config_rsp_valid),
    .config_rsp_ready(1'b1),
    .config_rsp_link(config_rsp_link),
    .config_rsp_tag(config_rsp_tag),
    .config_rsp_data(config_rsp_data),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

`undef IDLE_LANE

  // The bench stands in for the four partitions at their store ports.
  logic [3:0]    store_valid = 4'd0;
  logic [15:0]   store_source = 16'd0;
  logic [27:0]   store_seq = 28'd0;
  logic [127:0]  store_addr = 128'd0;
  logic [127:0]  store_mask = 128'd0;
  logic [1023:0] store_data = 1024'd0;

  initial begin
    force dut.store_valid = store_valid;
    force dut.store_source = store_source;
    force dut.store_seq = store_seq;
    force dut.store_addr = store_addr;
    force dut.store_mask = store_mask;
    force dut.store_data = store_data;
  end

  int cycle = 0;

  always @(posedge core_clk)
    cycle++;

  // error log
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("slot_reuse: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // stores waiting for their link, each with the first cycle it may go
  store_t waiting [4][$];
  int not_before [4][$];
  bit offered [4];
  bit ready_seen [4];

  // Everything is driven and sampled at the falling edge, where the
  // registered ready and the slot state of the coming edge are settled.
  always @(negedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (offered[l] && ready_seen[l]) begin
        void'(waiting[l].pop_front());
        void'(not_before[l].pop_front());
      end
      offered[l] = waiting[l].size() > 0 && not_before[l][0] <= cycle;
      ready_seen[l] = dut.store_ready[l];
      store_valid[l] = offered[l];
      if (offered[l]) begin
        store_source[4*l +: 4] = waiting[l][0].source;
        store_seq[7*l +: 7] = waiting[l][0].seq;
        store_addr[32*l +: 32] = waiting[l][0].addr;
        store_mask[32*l +: 32] = waiting[l][0].mask;
        store_data[256*l +: 256] = waiting[l][0].data;
      end
    end
  end

  function automatic void queue_store(int link, store_t store, int first_cycle);
    waiting[link].push_back(store);
    not_before[link].push_back(first_cycle);
  endfunction

  function automatic store_t make_store(int source, int seq);
    store_t store;
    store.source = 4'(source);
    store.seq = 7'(seq);
    store.addr = {4'(source), 17'h0A5C3, 4'(seq / 64), 7'(seq)};
    store.mask = $urandom | 32'd1;
    store.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return store;
  endfunction

  // expected transfers and releases per source
  store_t expected [16][$];
  int released [16];
  int transfers [16];

  always @(negedge core_clk) begin
    if (core_rst_n && credit_valid && credit_count != 3'd0)
      released[credit_source] += credit_count;
  end

  task automatic check_transfer(int port, logic [31:0] addr, logic [31:0] mask, logic [255:0] data);
    int source;
    store_t want;
    source = addr[31:28];
    if (expected[source].size() == 0) begin
      fail($sformatf("home%0d transfer of source %0d at 0x%08h that no store asked for", port, source, addr));
      return;
    end
    want = expected[source].pop_front();
    transfers[source]++;
    if (addr != want.addr || mask != want.mask)
      fail($sformatf("home%0d: source %0d seq %0d arrived as address 0x%08h mask 0x%08h", port, source,
                     want.seq, addr, mask));
    for (int b = 0; b < 32; b++)
      if (mask[b] && data[8*b +: 8] != want.data[8*b +: 8]) begin
        fail($sformatf("home%0d: source %0d seq %0d data byte %0d is 0x%02h, not 0x%02h", port, source,
                       want.seq, b, data[8*b +: 8], want.data[8*b +: 8]));
        break;
      end
    if (^addr != port)
      fail($sformatf("home%0d carries address 0x%08h", port, addr));
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (home0_valid)
        check_transfer(0, home0_addr, home0_mask, home0_data);
      if (home1_valid)
        check_transfer(1, home1_addr, home1_mask, home1_data);
    end
  end

  // slot events of the trial's source
  int trial_source = -1;
  int release_cycle;
  int request_cycles [$];
  int grant_cycle;
  int write_cycle;
  int drops = 0;
  store_t late_store;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      // A read and a write never share a bank cycle.
      for (int b = 0; b < 4; b++)
        if (dut.read_enable[b] && dut.ram_we[b])
          fail($sformatf("bank %0d is written in a cycle in which it is read", b));

      for (int l = 0; l < 4; l++)
        drops += dut.dropped[l];

      if (trial_source >= 0) begin
        int s;
        int bank;
        s = trial_source;
        bank = s % 4;

        // head check that commits store 0 and frees its slot
        if (dut.advance[s] && dut.heads[7*s +: 7] == 7'd0)
          release_cycle = cycle;

        // store 64 at the head of its link FIFO, wanting bank s mod 4
        if (dut.head_valid[LATE_LINK] && dut.head_source[4*LATE_LINK +: 4] == 4'(s)
            && dut.head_seq[7*LATE_LINK +: 7] == 7'd64) begin
          request_cycles.push_back(cycle);
          // Both tests are made when the store wins its bank, so a store granted
          // after the release of slot 0 is expected to commit after store 63.
          if (dut.pop[LATE_LINK]) begin
            grant_cycle = cycle;
            if (dut.ram_we[bank] && dut.ram_addr[8*bank +: 8] == {4'(s), 4'd0})
              write_cycle = cycle;
            if (release_cycle >= 0 && cycle > release_cycle)
              expected[s].push_back(late_store);
          end
        end
      end
    end
  end

  // one trial: store 0 on link 0, store 64 on link 1 `offset` cycles later,
  // then stores 1 to 63 on all four links
  int reuse_trials = 0;
  int written_trials = 0;
  int dropped_trials = 0;

  task automatic run_trial(int source, int offset);
    store_t first;
    int start;
    int total;
    int drops_before;
    bit late_in_read_cycle;

    trial_source = source;
    release_cycle = -1;
    grant_cycle = -1;
    write_cycle = -1;
    request_cycles.delete();
    drops_before = drops;

    @(negedge core_clk);
    start = cycle + 2;
    first = make_store(source, 0);
    late_store = make_store(source, 64);
    queue_store(0, first, start);
    queue_store(LATE_LINK, late_store, start + offset);
    expected[source].push_back(first);
    for (int seq = 1; seq < 64; seq++) begin
      store_t store;
      store = make_store(source, seq);
      expected[source].push_back(store);
      queue_store(seq % 4, store, start + 40);
    end

    // wait until every store is released and has left, or for the limit
    total = 64;
    while (released[source] < total || transfers[source] < total) begin
      if (cycle - start > TRIAL_LIMIT)
        break;
      @(negedge core_clk);
      if (grant_cycle >= 0 && grant_cycle > release_cycle && release_cycle >= 0)
        total = 65;
    end
    repeat (20) @(negedge core_clk);
    if (released[source] != total || transfers[source] != total)
      fail($sformatf("source %0d: %0d stores expected, %0d released and %0d left", source, total,
                     released[source], transfers[source]));

    if (release_cycle < 0 || grant_cycle < 0) begin
      fail($sformatf("source %0d: slot 0 released at cycle %0d, store 64 granted at %0d", source,
                     release_cycle, grant_cycle));
      return;
    end
    late_in_read_cycle = 0;
    foreach (request_cycles[k])
      if (request_cycles[k] == release_cycle + 1)
        late_in_read_cycle = 1;

    // Store 64 is in the window only once the head has passed store 0, and it
    // may be written only after the read of store 0 in the cycle after.
    if (grant_cycle <= release_cycle) begin
      dropped_trials++;
      if (drops - drops_before != 1)
        fail($sformatf("source %0d: store 64 granted at the head %0d cycles before the release, %0d drops counted",
                       source, release_cycle - grant_cycle, drops - drops_before));
    end else begin
      written_trials++;
      if (grant_cycle == release_cycle + 1)
        fail($sformatf("source %0d: store 64 took its bank in the read cycle after the release", source));
      if (write_cycle != grant_cycle)
        fail($sformatf("source %0d: store 64 granted at cycle %0d in the window, but not written", source,
                       grant_cycle));
      if (drops != drops_before)
        fail($sformatf("source %0d: %0d drops counted for a store in the window", source, drops - drops_before));
    end
    if (late_in_read_cycle)
      reuse_trials++;

    $display("slot_reuse: source %2d, offset %3d: slot 0 released at %0d, store 64 at its bank from %0d, %s at %0d%s",
             source, offset, release_cycle, request_cycles.size() > 0 ? request_cycles[0] : -1,
             grant_cycle <= release_cycle ? "dropped" : "written", grant_cycle,
             late_in_read_cycle ? ", refused in the read cycle" : "");
    trial_source = -1;
  endtask

  // watchdog
  initial begin
    #(PERIOD_NS * TRIALS * (TRIAL_LIMIT + 200));
    fail("watchdog expired");
    $display("slot_reuse: FAIL");
    $fatal(1, "slot_reuse: watchdog");
  end

  initial begin
    for (int l = 0; l < 4; l++)
      offered[l] = 0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;

    // sixteen count-0 messages, then the head check starts
    repeat (40) @(negedge core_clk);

    for (int trial = 0; trial < TRIALS; trial++)
      run_trial(trial, FIRST_OFFSET + trial);

    foreach (expected[s])
      if (expected[s].size() != 0)
        fail($sformatf("source %0d: %0d stores never left", s, expected[s].size()));
    if (reuse_trials == 0)
      fail("no trial brought store 64 to its bank in the cycle after the release of its slot");

    $display("slot_reuse: %0d trials, %0d with store 64 written, %0d dropped, %0d refused in the read cycle, %0d errors",
             TRIALS, written_trials, dropped_trials, reuse_trials, errors);
    if (errors != 0)
      $fatal(1, "slot_reuse: FAIL");
    $display("slot_reuse: PASS");
    $finish;
  end

endmodule
