// Reference model of commits and release messages
`timescale 1ns/1ps

package wcob_reference_pkg;

  import wcob_bench_pkg::*;

  class WcobReference;

    // stores sent and not yet released, in sequence order
    store_t expected[16][$];
    transfer_t expected_transfers[16][$];
    transfer_t received[16][$];

    bit reset_pending;
    int zero_next;
    int zero_last_cycle;

    int released_stores;
    int checked_transfers;

    function new();
      reset_pending = 0;
      zero_next = 0;
      released_stores = 0;
      checked_transfers = 0;
    endfunction

    function void add_store(store_t store);
      expected[store.source].push_back(store);
    endfunction

    function void begin_reset();
      reset_pending = 1;
      zero_next = 0;
    endfunction

    function bit in_old_epoch();
      return reset_pending && zero_next == 0;
    endfunction

    function void clear_epoch();
      for (int s = 0; s < 16; s++) begin
        expected[s].delete();
        expected_transfers[s].delete();
        received[s].delete();
      end
    endfunction

    function void credit(int cycle, int source, int count);
      store_t run[$];

      // release messages after a core reset
      if (count == 0) begin
        if (!reset_pending)
          report_error($sformatf("release message of count 0 for source %0d without a core reset", source));
        else if (source != zero_next)
          report_error($sformatf("count 0 message for source %0d, expected source %0d", source, zero_next));
        else if (zero_next > 0 && cycle != zero_last_cycle + 1)
          report_error($sformatf("count 0 message for source %0d came %0d cycles after the previous one",
                                 source, cycle - zero_last_cycle));
        if (zero_next == 0)
          clear_epoch();
        zero_next++;
        zero_last_cycle = cycle;
        if (zero_next == 16)
          reset_pending = 0;
        return;
      end

      // Commits that left between the assertion of a core reset and the
      // first count 0 message belong to the old epoch and are not judged.
      if (in_old_epoch())
        return;
      if (reset_pending) begin
        report_error($sformatf("release of %0d for source %0d inside the count 0 series", count, source));
        return;
      end
      if (count > 4) begin
        report_error($sformatf("release count %0d for source %0d", count, source));
        return;
      end
      if (count > expected[source].size()) begin
        report_error($sformatf("source %0d released %0d stores with %0d outstanding",
                               source, count, expected[source].size()));
        return;
      end

      for (int k = 0; k < count; k++)
        run.push_back(expected[source].pop_front());
      released_stores += count;
      merge_run(run, expected_transfers[source]);
      match(source);
    endfunction

    function void home_transfer(int port, transfer_t transfer);
      int source;
      source = transfer.addr[31:28];
      if (in_old_epoch())
        return;
      if (^transfer.addr != port[0])
        report_error($sformatf("sector 0x%08h left on home port %0d", transfer.addr, port));
      received[source].push_back(transfer);
      match(source);
    endfunction

    function void match(int source);
      while (expected_transfers[source].size() > 0 && received[source].size() > 0) begin
        transfer_t want;
        transfer_t got;
        want = expected_transfers[source].pop_front();
        got = received[source].pop_front();
        checked_transfers++;
        if (!transfer_equal(want, got))
          report_error($sformatf("source %0d: home transfer addr %08h mask %08h data %064h, expected addr %08h mask %08h data %064h",
                                 source, got.addr, got.mask, got.data, want.addr, want.mask, want.data));
      end
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int s = 0; s < 16; s++)
        total += expected[s].size();
      return total;
    endfunction

    function void end_check();
      for (int s = 0; s < 16; s++) begin
        if (expected[s].size() > 0)
          report_error($sformatf("source %0d: %0d stores never released, oldest seq %0d",
                                 s, expected[s].size(), expected[s][0].seq));
        if (expected_transfers[s].size() > 0)
          report_error($sformatf("source %0d: %0d released transfers never left a home port",
                                 s, expected_transfers[s].size()));
        if (received[s].size() > 0)
          report_error($sformatf("source %0d: %0d home transfers without a release message",
                                 s, received[s].size()));
      end
    endfunction

  endclass

endpackage
