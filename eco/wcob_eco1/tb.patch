--- a/tb/wcob_bench_pkg.sv
+++ b/tb/wcob_bench_pkg.sv
@@ -18,12 +18,14 @@
   localparam logic [7:0] REG_GAP_STATUS = 8'h02;
   localparam logic [7:0] REG_LINK_STATUS = 8'h03;
   localparam logic [7:0] REG_SLOT_DROPS = 8'h04;
+  localparam logic [7:0] REG_GAP_LIMIT = 8'h05;
   localparam logic [7:0] REG_CRC_ERRORS = 8'h10;
   localparam logic [7:0] REG_ALIGN_LOSS = 8'h11;
   localparam logic [7:0] REG_OVERFLOWS = 8'h12;
   localparam logic [7:0] REG_STORE_DROPS = 8'h13;
   localparam logic [7:0] REG_CONFIG_DROPS = 8'h14;
-  localparam logic [31:0] IDENT_VALUE = 32'h5743_0001;
+  localparam logic [31:0] IDENT_VALUE = 32'h5743_0002;
+  localparam logic [31:0] GAP_LIMIT_RESET = 32'd1024;
 
   typedef struct packed {
     logic         present;
--- a/tb/wcob_reference.sv
+++ b/tb/wcob_reference.sv
@@ -141,4 +141,309 @@
 
   endclass
 
+  localparam int CASE_REACHED = 0;
+  localparam int CASE_BELOW = 1;
+  localparam int CASE_AT = 2;
+  localparam int CASE_ONE_ABOVE = 3;
+  localparam int CASE_ABOVE = 4;
+  localparam int CASE_PERIOD = 5;
+  localparam int CASE_CLEAR_MET = 6;
+  localparam int CASES = 7;
+
+  // Gap timers of sources whose gaps stay open, replayed against the
+  // GAP_STATUS reads. Edges are the bench's core cycles. Only the edge at
+  // which a gap opened is unknown, so every source keeps the opening edges
+  // that still fit its reads.
+  class GapTimerModel;
+
+    localparam int SPAN = 16384;
+
+    int first_edge;
+    int last_edge;
+    int start_limit;
+    bit read_valid[];
+    logic [15:0] read_bits[];
+    logic [15:0] clear_bits[];
+    int limit_value[];
+    int openings[16][$];
+
+    int seen[CASES];
+    int pinned[CASES];
+    string example[CASES];
+
+    function new(int at, int limit);
+      first_edge = at;
+      last_edge = at;
+      start_limit = limit;
+      read_valid = new[SPAN];
+      read_bits = new[SPAN];
+      clear_bits = new[SPAN];
+      limit_value = new[SPAN];
+      for (int k = 0; k < SPAN; k++) begin
+        read_valid[k] = 0;
+        clear_bits[k] = '0;
+        limit_value[k] = 0;
+      end
+    endfunction
+
+    function void opens_between(int s, int first, int last);
+      openings[s].delete();
+      for (int open = first; open <= last; open++)
+        openings[s].push_back(open);
+    endfunction
+
+    function int index(int at);
+      if (at < first_edge || at >= first_edge + SPAN) begin
+        report_error($sformatf("gap model: edge %0d outside its span", at));
+        return 0;
+      end
+      return at - first_edge;
+    endfunction
+
+    // GAP_STATUS as it stood after the edge
+    function void read(int at, logic [15:0] bits);
+      read_valid[index(at)] = 1;
+      read_bits[index(at)] = bits;
+      if (at > last_edge)
+        last_edge = at;
+    endfunction
+
+    function void clear(int at, logic [15:0] bits);
+      clear_bits[index(at)] = bits;
+    endfunction
+
+    // a write that the register took, carried out at the edge
+    function void limit(int at, int value);
+      limit_value[index(at)] = value;
+    endfunction
+
+    function int limit_before(int at);
+      int value;
+      value = start_limit;
+      for (int t = first_edge; t < at; t++)
+        if (limit_value[t - first_edge] != 0)
+          value = limit_value[t - first_edge];
+      return value;
+    endfunction
+
+    // Replays one timer with its gap open from the edge 'open'. A set can be
+    // added at 'add' or dropped at 'drop', which asks whether the reads would
+    // notice a bit set one cycle off, and a clear can win over a set at
+    // 'cleared'. Returns the first edge whose read disagrees, or -1, and the
+    // edges at which the bit was set.
+    function int replay(int s, int open, output int sets[$], input int add = -1, input int drop = -1,
+                        input int cleared = -1);
+      int value;
+      int restart;
+      bit status;
+      value = start_limit;
+      restart = open;
+      status = 0;
+      sets.delete();
+      for (int t = first_edge; t <= last_edge; t++) begin
+        int k;
+        bit set;
+        k = t - first_edge;
+        if (k > 0 && limit_value[k - 1] != 0)
+          value = limit_value[k - 1];
+        set = t > open && t - restart >= value;
+        if (t == drop)
+          set = 0;
+        if (t == add)
+          set = 1;
+        if (set) begin
+          status = t != cleared;
+          restart = t;
+          sets.push_back(t);
+        end else if (clear_bits[k][s]) begin
+          status = 0;
+        end
+        if (read_valid[k] && read_bits[k][s] != status)
+          return t;
+      end
+      return -1;
+    endfunction
+
+    // drops the opening edges that no longer fit, and reports a source with none left
+    function void narrow();
+      for (int s = 0; s < 16; s++) begin
+        int kept[$];
+        int latest;
+        int latest_open;
+        int sets[$];
+        if (openings[s].size() == 0)
+          continue;
+        latest = -1;
+        foreach (openings[s][k]) begin
+          int wrong;
+          wrong = replay(s, openings[s][k], sets);
+          if (wrong < 0)
+            kept.push_back(openings[s][k]);
+          else if (wrong > latest) begin
+            latest = wrong;
+            latest_open = openings[s][k];
+          end
+        end
+        if (kept.size() == 0) begin
+          int at;
+          string near;
+          at = replay(s, latest_open, sets);
+          near = "";
+          foreach (sets[n])
+            if (sets[n] > at - 50)
+              near = {near, $sformatf(" %0d", sets[n])};
+          report_error($sformatf("GAP_STATUS bit %0d: no gap timer fits the reads. The closest opened at edge %0d and reads %0b after edge %0d, where the bit read %0b. Its last sets:%s",
+                                 s, latest_open, ~read_bits[at - first_edge][s], at, read_bits[at - first_edge][s],
+                                 near));
+        end
+        openings[s] = kept;
+      end
+    endfunction
+
+    // Openings a whole number of periods apart give the same sets once the
+    // latest has set its bit, so they count as one.
+    function bit settled(int s);
+      int sets[$];
+      int other[$];
+      if (openings[s].size() == 0)
+        return 0;
+      void'(replay(s, openings[s][$], sets));
+      foreach (openings[s][k]) begin
+        void'(replay(s, openings[s][k], other));
+        while (other.size() > 0 && sets.size() > 0 && other[0] < sets[0])
+          void'(other.pop_front());
+        if (other != sets)
+          return 0;
+      end
+      return 1;
+    endfunction
+
+    function int reads();
+      int total;
+      total = 0;
+      foreach (read_valid[k])
+        total += read_valid[k];
+      return total;
+    endfunction
+
+    function int clears();
+      int total;
+      total = 0;
+      foreach (clear_bits[k])
+        total += clear_bits[k] != 0;
+      return total;
+    endfunction
+
+    function bit all_settled();
+      for (int s = 0; s < 16; s++)
+        if (!settled(s))
+          return 0;
+      return 1;
+    endfunction
+
+    // a set that the reads place exactly: one cycle earlier or later would show
+    function bit exact(int s, int at);
+      int sets[$];
+      return replay(s, openings[s][$], sets, at - 1, -1) >= 0 && replay(s, openings[s][$], sets, -1, at) >= 0;
+    endfunction
+
+    function void note(int which, bit is_exact, string text);
+      seen[which]++;
+      if (is_exact) begin
+        if (pinned[which] == 0)
+          example[which] = text;
+        pinned[which]++;
+      end
+    endfunction
+
+    // every set and every limit write sorted by the timer's count at that moment
+    function void classify();
+      for (int c = 0; c < CASES; c++) begin
+        seen[c] = 0;
+        pinned[c] = 0;
+        example[c] = "";
+      end
+      for (int s = 0; s < 16; s++) begin
+        int sets[$];
+        int other[$];
+        int restart;
+        int open;
+        if (!settled(s))
+          continue;
+        open = openings[s][$];
+        void'(replay(s, open, sets));
+
+        // sets with no limit write since the previous one, and clears that met a set
+        restart = open;
+        foreach (sets[n]) begin
+          bit written;
+          written = 0;
+          for (int t = restart; t < sets[n]; t++)
+            if (limit_value[t - first_edge] != 0)
+              written = 1;
+          if (!written && n > 0)
+            note(CASE_PERIOD, exact(s, sets[n]), $sformatf("source %0d set at %0d and %0d", s, restart, sets[n]));
+          if (clear_bits[sets[n] - first_edge][s])
+            note(CASE_CLEAR_MET, replay(s, open, other, -1, -1, sets[n]) >= 0,
+                 $sformatf("source %0d set at %0d as a clear landed", s, sets[n]));
+          restart = sets[n];
+        end
+
+        for (int t = open + 1; t <= last_edge; t++) begin
+          int value;
+          int old_value;
+          int last_set;
+          int count;
+          int next;
+          int which;
+          string text;
+          value = limit_value[t - first_edge];
+          if (value == 0)
+            continue;
+          old_value = limit_before(t);
+          last_set = open;
+          next = -1;
+          foreach (sets[n]) begin
+            if (sets[n] < t)
+              last_set = sets[n];
+            else if (next < 0)
+              next = sets[n];
+          end
+          if (next < 0)
+            continue;
+          for (int u = t + 1; u <= next; u++)
+            if (limit_value[u - first_edge] != 0)
+              next = -1;
+          if (next < 0)
+            continue;
+          count = t - last_set;
+          if (next == t)
+            which = CASE_REACHED;
+          else if (value < count)
+            which = CASE_BELOW;
+          else if (value == count)
+            which = CASE_AT;
+          else if (value == count + 1)
+            which = CASE_ONE_ABOVE;
+          else
+            which = CASE_ABOVE;
+          text = $sformatf("limit %0d written at %0d over %0d, source %0d at count %0d, set at %0d", value, t, old_value,
+                           s, next == t ? old_value : count, next);
+          if (which == CASE_REACHED) begin
+            int after;
+            after = -1;
+            foreach (sets[n])
+              if (sets[n] > t && after < 0)
+                after = sets[n];
+            if (after >= 0)
+              note(which, exact(s, t) && exact(s, after), {text, $sformatf(" and %0d", after)});
+          end else begin
+            note(which, exact(s, next), text);
+          end
+        end
+      end
+    endfunction
+
+  endclass
+
 endpackage
--- a/tb/wcob_sender.sv
+++ b/tb/wcob_sender.sv
@@ -96,6 +96,7 @@
     int next_id;
     bit response_done[int];
     logic [31:0] response_data[int];
+    int response_cycle[int];
     int max_outstanding[4];
     int config_limit[4];
 
@@ -549,6 +550,7 @@
 
       response_done[request.id] = 1;
       response_data[request.id] = data;
+      response_cycle[request.id] = cycle;
       if (request.write && data != 32'd0)
         report_error($sformatf("link %0d: write to 0x%02h answered with data %08h", link, request.address, data));
       if (request.check == CHECK_EXACT && data != request.expected)
--- a/tb/wcob_tb.sv
+++ b/tb/wcob_tb.sv
@@ -695,6 +695,289 @@
     expect_quiet_counters();
   endtask
 
+  // GAP_LIMIT requests whose outcome the gap model takes
+  localparam int LOG_STATUS_READ = 0;
+  localparam int LOG_CLEAR = 1;
+  localparam int LOG_LIMIT_WRITE = 2;
+  localparam int LOG_LIMIT_READ = 3;
+
+  GapTimerModel gap_model;
+  int gap_log[$];
+  int gap_log_kind[int];
+  logic [31:0] gap_log_value[int];
+  int polls_sent;
+
+  function automatic int gap_submit(int link, int kind, logic [31:0] value = '0);
+    int id;
+    case (kind)
+      LOG_STATUS_READ: id = sender.submit(link, 0, REG_GAP_STATUS, '0);
+      LOG_CLEAR: id = sender.submit(link, 1, REG_GAP_STATUS, value);
+      LOG_LIMIT_WRITE: id = sender.submit(link, 1, REG_GAP_LIMIT, value);
+      default: id = sender.submit(link, 0, REG_GAP_LIMIT, '0);
+    endcase
+    gap_log.push_back(id);
+    gap_log_kind[id] = kind;
+    gap_log_value[id] = value;
+    return id;
+  endfunction
+
+  // A response is taken in the cycle it first shows, because the port is
+  // always ready in this part, so the edge before that cycle carried the
+  // request out. A read gives the registers as they stood after the edge
+  // before that one.
+  function automatic void feed_gap_model();
+    for (int k = gap_log.size() - 1; k >= 0; k--) begin
+      int id;
+      int at;
+      logic [31:0] data;
+      id = gap_log[k];
+      if (!sender.done(id))
+        continue;
+      at = sender.response_cycle[id] - 1;
+      data = sender.response_data[id];
+      case (gap_log_kind[id])
+        LOG_STATUS_READ: begin
+          if (data[31:16] != 0)
+            report_error($sformatf("GAP_STATUS reads %08h", data));
+          gap_model.read(at - 1, data[15:0]);
+        end
+        LOG_CLEAR:
+          gap_model.clear(at, gap_log_value[id][15:0]);
+        LOG_LIMIT_WRITE:
+          if (gap_log_value[id] >= 1 && gap_log_value[id] <= 1024)
+            gap_model.limit(at, gap_log_value[id]);
+        default:
+          if (data != 32'(gap_model.limit_before(at)))
+            report_error($sformatf("GAP_LIMIT read at edge %0d gave %0d, expected %0d", at, data,
+                                   gap_model.limit_before(at)));
+      endcase
+      gap_log.delete(k);
+    end
+  endfunction
+
+  // Every link keeps one request waiting, so the links carry out a request
+  // about every other cycle. Every third request of link 0 clears all bits.
+  task automatic poll_gaps(int length);
+    repeat (length) begin
+      for (int l = 0; l < 4; l++)
+        if (sender.config_queue[l].size() == 0) begin
+          if (l == 0 && polls_sent % 3 == 0)
+            void'(gap_submit(l, LOG_CLEAR, 32'h0000_FFFF));
+          else
+            void'(gap_submit(l, LOG_STATUS_READ));
+          if (l == 0)
+            polls_sent++;
+        end
+      @(posedge core_clk);
+      feed_gap_model();
+    end
+  endtask
+
+  task automatic wait_gap_log();
+    int start;
+    start = cycle;
+    while (gap_log.size() > 0 && cycle - start < 400) begin
+      @(posedge core_clk);
+      feed_gap_model();
+    end
+    if (gap_log.size() > 0)
+      report_error($sformatf("%0d GAP_STATUS and GAP_LIMIT requests unanswered", gap_log.size()));
+  endtask
+
+  // A limit write with a read of the limit from the next link, which is
+  // carried out before or after the write. Then polls for three periods of
+  // the longest limit in use.
+  task automatic limit_step(int link, logic [31:0] value, int longest);
+    void'(gap_submit(link, LOG_LIMIT_WRITE, value));
+    void'(gap_submit((link + 1) % 4, LOG_LIMIT_READ));
+    poll_gaps(3 * longest + 40);
+    gap_model.narrow();
+  endtask
+
+  // exact cases over all rounds
+  int cases_exact [CASES];
+  string case_names [CASES] = '{"limit written as a timer reaches the old one", "limit written below the count",
+                                "limit written at the count", "limit written one above the count",
+                                "limit written further above the count", "set again a limit after the last set",
+                                "set as a clear lands"};
+
+  // One round of open gaps, with the limit at 16 before and after. Every
+  // source loses its next store but one, the limit is written as the plan
+  // says, and the lost stores go out again at the end.
+  task automatic gap_round(int plan [$], bit pair);
+    int withheld [16];
+    int stalled [16];
+    int start;
+    int sent;
+    gap_model = new(cycle, 16);
+    for (int s = 0; s < 16; s++) begin
+      withheld[s] = sender.issued[s] + 1;
+      sender.withhold[sender.key(s, withheld[s])] = 1;
+    end
+    sender.stores_enabled = 1;
+    polls_sent = 0;
+
+    // a gap opens once the store behind the lost one is written
+    start = cycle;
+    for (int s = 0; s < 16; s++) begin
+      while (sender.issued[s] < withheld[s] + 2 && cycle - start < 400)
+        poll_gaps(1);
+      sent = sender.issue_time(s, withheld[s] + 2);
+      gap_model.opens_between(s, sent + 1, sent + 200);
+    end
+    poll_gaps(400);
+    gap_model.narrow();
+
+    foreach (plan[k])
+      limit_step(k % 4, plan[k], 24);
+
+    // two links write at once, and the later write stays
+    if (pair) begin
+      void'(gap_submit(1, LOG_LIMIT_WRITE, 32'd20));
+      void'(gap_submit(2, LOG_LIMIT_WRITE, 32'd13));
+      limit_step(3, 32'h0001_0010, 20);
+      limit_step(0, 32'd16, 20);
+    end
+
+    wait_gap_log();
+    gap_model.narrow();
+    gap_model.classify();
+    for (int c = 0; c < CASES; c++) begin
+      $display("gap_limit: %s: %0d times, %0d exact, e.g. %s", case_names[c], gap_model.seen[c], gap_model.pinned[c],
+               gap_model.example[c]);
+      cases_exact[c] += gap_model.pinned[c];
+    end
+    for (int s = 0; s < 16; s++)
+      if (!gap_model.settled(s))
+        report_error($sformatf("gap_limit: the phase of source %0d is not fixed by its reads", s));
+    $display("gap_limit: %0d reads of GAP_STATUS, %0d clears, over %0d cycles", gap_model.reads(), gap_model.clears(),
+             cycle - start);
+
+    // The lost stores go out again. The stores stalled behind them, about 50
+    // a source, take several hundred cycles to leave the home ports, and a
+    // new gap would open late until they have.
+    for (int s = 0; s < 16; s++) begin
+      sender.resend(s % 4, s, withheld[s]);
+      stalled[s] = sender.issued[s];
+    end
+    start = cycle;
+    for (int s = 0; s < 16; s++)
+      while (sender.released[s] < stalled[s] && cycle - start < 2000)
+        @(posedge core_clk);
+    write_register(0, REG_GAP_STATUS, 32'h0000_FFFF);
+    expect_register(1, REG_GAP_STATUS, 32'd0);
+  endtask
+
+  function automatic bit case_missing();
+    for (int c = 0; c < CASES; c++)
+      if (cases_exact[c] == 0)
+        return 1;
+    return 0;
+  endfunction
+
+  // Follows run_gap, whose checks see the limit as reset
+  task automatic run_gap_limit();
+    int ids [4];
+    int start;
+    int epoch;
+    int released;
+    int first_sent;
+    int last_sent;
+    int id;
+    int delay;
+
+    expect_register(0, REG_GAP_LIMIT, GAP_LIMIT_RESET);
+    write_register(1, REG_GAP_LIMIT, 32'd16);
+    expect_register(2, REG_GAP_LIMIT, 32'd16);
+
+    // Limits below, at and above the counts, and writes the register must
+    // refuse. Each limit below a count gives its timers one phase, so a
+    // case the first round missed gets fresh gaps of its own.
+    for (int c = 0; c < CASES; c++)
+      cases_exact[c] = 0;
+    gap_round('{14, 16, 0, 12, 1025, 24, 32'h0000_0810, 8, 16}, 1);
+    for (int round = 0; round < 3 && case_missing(); round++)
+      gap_round('{14, 16, 12, 16}, 0);
+    for (int c = 0; c < CASES; c++)
+      if (cases_exact[c] == 0)
+        report_error($sformatf("gap_limit: no exact case of '%s'", case_names[c]));
+    sender.withhold.delete();
+
+    // a core reset in mid-traffic with the limit at 200
+    write_register(2, REG_GAP_LIMIT, 32'd200);
+    expect_register(3, REG_GAP_LIMIT, 32'd200);
+    sender.restart_delay = 60;
+    cycles(300);
+    stall_outputs();
+    cycles(40);
+    #0.3;
+    core_rst_n = 1'b0;
+    epoch = sender.epoch;
+    begin_core_reset();
+    for (int s = 0; s < 16; s++)
+      sender.withhold[sender.key(s, 20)] = 1;
+    expect_assertion_edges();
+    ready_mode = 0;
+    response_ready_mode = 0;
+    cycles(30);
+
+    // The pin rises four flits ahead of link 0's next marker, so the links
+    // align on it soon after they leave reset. A read of the limit is the
+    // first request behind it on every link.
+    while (transmitter[0].position != 252)
+      @(posedge rx_clk[0][0]);
+    @(posedge core_clk);
+    #0.27;
+    core_rst_n = 1'b1;
+    released = cycle;
+    for (int l = 0; l < 4; l++) begin
+      sender.lossy_until[l] = cycle + 2;
+      transmitter[l].quiet_until_marker = 1;
+      ids[l] = sender.submit(l, 0, REG_GAP_LIMIT, '0, CHECK_EXACT, GAP_LIMIT_RESET);
+    end
+    in_reset_window = 0;
+    expect_release_edges();
+    wait_restarted(epoch);
+    for (int l = 0; l < 4; l++) begin
+      wait_request(ids[l]);
+      $display("gap_limit: the read over link %0d was carried out %0d cycles after the block left reset", l,
+               sender.response_cycle[ids[l]] - 1 - (released + 4));
+    end
+    for (int l = 0; l < 4; l++)
+      expect_register(l, REG_GAP_LIMIT, GAP_LIMIT_RESET);
+    sender.restart_delay = 0;
+
+    // The gaps open no earlier than the cycle after store 21 is sent, so no
+    // bit may be set 1,024 cycles after the first was sent.
+    start = cycle;
+    for (int s = 0; s < 16; s++)
+      while (sender.issued[s] < 22 && cycle - start < 1000)
+        @(posedge core_clk);
+    first_sent = sender.issue_time(0, 22);
+    last_sent = first_sent;
+    for (int s = 1; s < 16; s++) begin
+      first_sent = sender.issue_time(s, 22) < first_sent ? sender.issue_time(s, 22) : first_sent;
+      last_sent = sender.issue_time(s, 22) > last_sent ? sender.issue_time(s, 22) : last_sent;
+    end
+    while (cycle < first_sent + 1000)
+      @(posedge core_clk);
+    id = sender.submit(0, 0, REG_GAP_STATUS, '0);
+    wait_request(id);
+    delay = sender.response_cycle[id] - 2 - first_sent;
+    if (delay > 1024)
+      report_error($sformatf("gap_limit: the read meant for 1,000 cycles after the stores came %0d cycles after", delay));
+    else if (sender.response_data[id] != 0)
+      report_error($sformatf("gap_limit: GAP_STATUS %08h %0d cycles after the first store behind a lost one was sent",
+                             sender.response_data[id], delay));
+    while (cycle < last_sent + 1150)
+      @(posedge core_clk);
+    expect_register(1, REG_GAP_STATUS, 32'h0000_FFFF);
+
+    drain(5000);
+    expect_register(2, REG_GAP_STATUS, 32'd0);
+    expect_register(3, REG_SLOT_DROPS, 32'd0);
+  endtask
+
   task automatic run_crc();
     int expected [4];
     power_on_reset();
@@ -1387,11 +1670,32 @@
       report_error($sformatf("CONFIG_DROPS of link 0 reads %0d after the sweep", value));
   endtask
 
+  // GAP_LIMIT takes 1 to 1,024 and keeps its value for any other write
+  task automatic limit_writes();
+    logic [31:0] taken [6];
+    logic [31:0] refused [8];
+    taken = '{32'd1, 32'd1024, 32'd16, 32'd1023, 32'd2, 32'd517};
+    refused = '{32'd0, 32'd1025, 32'h0000_07FF, 32'h0000_0800, 32'h0000_0810, 32'h0001_0010, 32'h8000_0001,
+                32'hFFFF_FFFF};
+    for (int l = 0; l < 4; l++)
+      expect_register(l, REG_GAP_LIMIT, GAP_LIMIT_RESET);
+    foreach (taken[k]) begin
+      write_register(k % 4, REG_GAP_LIMIT, taken[k]);
+      expect_register((k + 1) % 4, REG_GAP_LIMIT, taken[k]);
+      for (int r = 2 * k; r < 2 * k + 2; r++) begin
+        write_register((k + 2) % 4, REG_GAP_LIMIT, refused[r % 8]);
+        expect_register((k + 3) % 4, REG_GAP_LIMIT, taken[k]);
+      end
+    end
+    write_register(0, REG_GAP_LIMIT, GAP_LIMIT_RESET);
+    expect_register(1, REG_GAP_LIMIT, GAP_LIMIT_RESET);
+  endtask
+
   task automatic run_config();
     logic [31:0] value;
     logic [7:0] unlisted [6];
     int unanswered;
-    unlisted = '{8'h05, 8'h0F, 8'h15, 8'h30, 8'h7F, 8'hFF};
+    unlisted = '{8'h06, 8'h0F, 8'h15, 8'h30, 8'h7F, 8'hFF};
     power_on_reset(1);
     cycles(200);
 
@@ -1405,6 +1709,7 @@
       write_register(l, REG_SCRATCH, ~(32'hA5C3_0000 | 32'(l * 257)));
       expect_register(l, REG_SCRATCH, ~(32'hA5C3_0000 | 32'(l * 257)));
     end
+    limit_writes();
     for (int l = 0; l < 4; l++) begin
       void'(sender.submit(l, 0, REG_LINK_STATUS, '0, CHECK_EXACT, 32'h0000_00FF));
       void'(sender.submit(l, 1, REG_LINK_STATUS, '0));
@@ -1522,7 +1827,10 @@
     case (test_name)
       "workload": run_workload();
       "backpressure": run_backpressure();
-      "gap": run_gap();
+      "gap": begin
+        run_gap();
+        run_gap_limit();
+      end
       "crc": run_crc();
       "markers": run_markers();
       "skew": run_skew();
