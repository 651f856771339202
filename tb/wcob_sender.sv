// Sender model of the link protocol
`timescale 1ns/1ps

package wcob_sender_pkg;

  import wcob_bench_pkg::*;
  import wcob_reference_pkg::*;

  localparam int PURPOSE_USER = 0;
  localparam int PURPOSE_PROBE = 1;
  localparam int PURPOSE_GAP_POLL = 2;
  localparam int PURPOSE_GAP_CLEAR = 3;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;

  // address patterns
  localparam int ADDRESS_MIXED = 0;
  localparam int ADDRESS_RUNS = 1;
  localparam int ADDRESS_MARKERS = 2;
  localparam int ADDRESS_QUADS = 3;

  // ways to damage the first copy of a store
  localparam int DAMAGE_DATA_BIT = 1;
  localparam int DAMAGE_TYPE_RESERVED = 2;
  localparam int DAMAGE_TYPE_IDLE = 3;
  localparam int DAMAGE_TYPE_RESTART = 4;
  localparam int DAMAGE_CRC_FIELD = 5;

  typedef struct packed {
    int          id;
    int          link;
    logic        write;
    logic [7:0]  address;
    logic [7:0]  tag;
    logic [31:0] wdata;
    int          purpose;
    int          check;
    logic [31:0] expected;
    int          sent_cycle;
  } config_request_t;

  typedef struct packed {
    int source;
    int index;
  } store_ref_t;

  class WcobSender extends PacketSource;

    WcobReference reference;
    int cycle;
    int epoch;

    // sources, counted from 0 since the last restart
    int issued[16];
    int released[16];
    store_t unreleased[16][$];

    // store generation
    bit waiting_reset;
    bit stores_enabled;
    int store_percent;
    int address_mode;
    bit link_source[4][16];
    int round_robin[4];
    int withhold[int];
    int issue_limit[16];
    int damage_plan[4][$];
    bit resend_all_on_gap;

    // Stores issued in batches and sent bank by bank, so that every link
    // writes the same bank at the same time. Slot (s, q) is in bank (q + s) mod 4.
    int bank_batch;
    int send_order[16][$];

    // links
    bit restart_mode[4];
    bit probe_due[4];
    bit probe_outstanding[4];
    int restarts_sent[4];
    packet_t forced[4][$];
    store_ref_t resend_queue[4][$];
    config_request_t config_queue[4][$];
    config_request_t outstanding[4][$];
    int next_tag[4];
    int lossy_until[4];
    int lost_tags[int];
    int resend_link;
    bit link_down[4];
    int stall_timeout;
    int last_progress[16];
    int restart_delay;
    int restart_at;

    // configuration results
    int next_id;
    bit response_done[int];
    logic [31:0] response_data[int];
    int max_outstanding[4];
    int config_limit[4];

    // gap handling
    bit gap_polling;
    int gap_poll_interval;
    int gap_poll_link;
    bit clear_pending[16];
    int clear_after[16];
    int clear_epoch[16];
    int clear_cycle[16];

    // cycle at which each source issued a given count of stores
    int issue_cycle[int];

    // counts for checks
    int stores_sent;
    int resends_sent;
    int timeout_resends;
    int stale_releases;
    int crc_damage_sent[4];

    // Stay of a store, from the last copy handed to the lanes to its
    // release. The wait starts instead once the store and every older store
    // of its source have been sent, so it leaves out time spent behind a gap.
    int send_cycle[int];
    int newest_send[16];
    int max_stay;
    int max_wait;

    function new(WcobReference reference_model);
      reference = reference_model;
      cycle = 0;
      epoch = 0;
      waiting_reset = 1;
      stores_enabled = 1;
      store_percent = 100;
      address_mode = ADDRESS_MIXED;
      resend_all_on_gap = 0;
      bank_batch = 0;
      gap_polling = 0;
      gap_poll_interval = 400;
      gap_poll_link = 0;
      next_id = 1;
      resend_link = 0;
      restart_delay = 0;
      restart_at = -1;
      stall_timeout = 0;
      stores_sent = 0;
      resends_sent = 0;
      timeout_resends = 0;
      stale_releases = 0;
      max_stay = 0;
      max_wait = 0;
      for (int s = 0; s < 16; s++) begin
        issue_limit[s] = 1 << 30;
        newest_send[s] = 0;
        issued[s] = 0;
        released[s] = 0;
        clear_pending[s] = 0;
        last_progress[s] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        round_robin[l] = 0;
        restart_mode[l] = 0;
        probe_due[l] = 0;
        probe_outstanding[l] = 0;
        restarts_sent[l] = 0;
        next_tag[l] = 0;
        lossy_until[l] = -1;
        max_outstanding[l] = 0;
        config_limit[l] = 2;
        crc_damage_sent[l] = 0;
        link_down[l] = 0;
        for (int s = 0; s < 16; s++)
          link_source[l][s] = (s % 4 == l);
      end
    endfunction

    function void spread_sources();
      for (int l = 0; l < 4; l++)
        for (int s = 0; s < 16; s++)
          link_source[l][s] = 1;
    endfunction

    // store contents
    function logic [31:0] sector_address(int source, int index);
      logic [27:0] offset;
      case (address_mode)
        ADDRESS_RUNS:
          offset = 28'h0100 * 28'(source + 1) + 28'(index);
        ADDRESS_MARKERS:
          offset = 28'(index / 2);
        ADDRESS_QUADS:
          offset = 28'h0100 * 28'(source + 1) + 28'(index / 4);
        default:
          case (source % 4)
            0: offset = 28'h40000 + 28'(index);
            1: offset = 28'h80000 + 28'(2 * index);
            2: offset = 28'h10000 + 28'(64 * (index / 2));
            default: offset = 28'h00400 + 28'(1024 * (index / 3));
          endcase
      endcase
      return {4'(source), offset};
    endfunction

    function store_t make_store(int source, int index);
      store_t store;
      store.source = 4'(source);
      store.seq = 7'(index);
      store.addr = sector_address(source, index);
      store.mask = random_mask();
      store.data = random_flit();
      if (address_mode == ADDRESS_MARKERS) begin
        case (index % 4)
          0: store.data = marker_flit();
          1: store.data[64*(index % 3 + 1) +: 64] = marker_word(index % 3 + 1);
          2: store.data = {marker_word(2), marker_word(3), marker_word(0), marker_word(1)};
          default: store.data[63:0] = marker_word(0);
        endcase
        if (index % 2 == 0)
          store.mask[31:16] = marker_word(1)[15:0];
      end
      return store;
    endfunction

    function logic [255:0] header_fill();
      if (address_mode != ADDRESS_MARKERS)
        return '0;
      return {64'd0, marker_word(2), marker_word(1), 64'd0};
    endfunction

    // The bit index is drawn once, because an index with a side effect
    // inside a compound assignment may be evaluated twice.
    function packet_t damage(packet_t packet, int kind, int link);
      int bit_index;
      bit_index = $urandom % 256;
      case (kind)
        DAMAGE_DATA_BIT:
          packet.second[bit_index] = ~packet.second[bit_index];
        DAMAGE_TYPE_RESERVED:
          packet.first[3:0] = 4'h5;
        DAMAGE_TYPE_IDLE:
          packet.first[3:0] = TYPE_IDLE;
        DAMAGE_TYPE_RESTART:
          packet.first[3:0] = TYPE_RESTART;
        default:
          packet.first[224 + bit_index % 32] = ~packet.first[224 + bit_index % 32];
      endcase
      if (kind != DAMAGE_TYPE_IDLE)
        crc_damage_sent[link]++;
      return packet;
    endfunction

    function int key(int source, int index);
      return source * 65536 + index;
    endfunction

    function int issue_time(int source, int count);
      return issue_cycle.exists(key(source, count)) ? issue_cycle[key(source, count)] : -1;
    endfunction

    function store_t issue(int s);
      store_t store;
      store = make_store(s, issued[s]);
      unreleased[s].push_back(store);
      reference.add_store(store);
      issued[s]++;
      issue_cycle[key(s, issued[s])] = cycle;
      return store;
    endfunction

    function void issue_batch(int s);
      if (issued[s] - released[s] + bank_batch > WINDOW)
        return;
      for (int k = 0; k < bank_batch; k++)
        void'(issue(s));
      for (int bank = 0; bank < 4; bank++)
        for (int index = issued[s] - bank_batch; index < issued[s]; index++)
          if ((index + s) % 4 == bank)
            send_order[s].push_back(index);
    endfunction

    function bit batch_waiting(int link);
      for (int s = 0; s < 16; s++)
        if (link_source[link][s] && send_order[s].size() > 0)
          return 1;
      return 0;
    endfunction

    function packet_t new_store(int link);
      packet_t idle;
      idle = '0;
      for (int k = 0; k < 16; k++) begin
        int s;
        s = (round_robin[link] + k) % 16;
        if (link_source[link][s] && bank_batch > 0) begin
          packet_t packet;
          int index;
          if (stores_enabled && send_order[s].size() == 0)
            issue_batch(s);
          if (send_order[s].size() == 0)
            continue;
          round_robin[link] = (s + 1) % 16;
          index = send_order[s].pop_front();
          packet = store_packet(unreleased[s][index - released[s]], header_fill());
          send_cycle[key(s, index)] = cycle;
          stores_sent++;
          return packet;
        end
        if (link_source[link][s] && issued[s] - released[s] < WINDOW && issued[s] < issue_limit[s]) begin
          store_t store;
          packet_t packet;
          int index;
          round_robin[link] = (s + 1) % 16;
          index = issued[s];
          store = issue(s);
          if (withhold.exists(key(s, index)))
            return idle;
          send_cycle[key(s, index)] = cycle;
          packet = store_packet(store, header_fill());
          if (damage_plan[link].size() > 0)
            packet = damage(packet, damage_plan[link].pop_front(), link);
          stores_sent++;
          return packet;
        end
      end
      return idle;
    endfunction

    function config_request_t take_config(int link);
      config_request_t request;
      request = config_queue[link].pop_front();
      request.tag = 8'(next_tag[link]);
      next_tag[link] = (next_tag[link] + 1) % 256;
      request.sent_cycle = cycle;
      outstanding[link].push_back(request);
      if (outstanding[link].size() > max_outstanding[link])
        max_outstanding[link] = outstanding[link].size();
      return request;
    endfunction

    function packet_t request_packet(config_request_t request);
      logic [255:0] fill;
      fill = '0;
      if (address_mode == ADDRESS_MARKERS)
        fill = {64'd0, marker_word(2), marker_word(1), 64'd0};
      return config_packet(request.write, request.address, request.tag, request.wdata, fill);
    endfunction

    function int submit(int link, bit write, logic [7:0] address, logic [31:0] wdata,
                        int check = CHECK_NONE, logic [31:0] expected = '0, int purpose = PURPOSE_USER);
      config_request_t request;
      request.id = next_id;
      request.link = link;
      request.write = write;
      request.address = address;
      request.tag = '0;
      request.wdata = wdata;
      request.purpose = purpose;
      request.check = check;
      request.expected = expected;
      request.sent_cycle = 0;
      config_queue[link].push_back(request);
      next_id++;
      return request.id;
    endfunction

    function bit done(int id);
      return response_done.exists(id);
    endfunction

    // packet choice at an even position
    virtual function packet_t next_packet(int link);
      packet_t idle;
      idle = '0;
      if (waiting_reset)
        return idle;

      if (forced[link].size() > 0)
        return forced[link].pop_front();

      // Restart handshake. The next restart waits until the read behind the
      // previous one is answered or given up, so no restart is left in
      // flight when a core reset hits.
      if (restart_mode[link]) begin
        if (probe_outstanding[link])
          return idle;
        if (probe_due[link]) begin
          if (outstanding[link].size() >= 2)
            return idle;
          void'(submit(link, 0, REG_LINK_STATUS, '0, CHECK_NONE, '0, PURPOSE_PROBE));
          config_queue[link].push_front(config_queue[link].pop_back());
          probe_due[link] = 0;
          probe_outstanding[link] = 1;
          return request_packet(take_config(link));
        end
        restarts_sent[link]++;
        probe_due[link] = 1;
        return restart_packet();
      end

      if (config_queue[link].size() > 0 && outstanding[link].size() < config_limit[link])
        return request_packet(take_config(link));

      while (resend_queue[link].size() > 0) begin
        store_ref_t item;
        item = resend_queue[link].pop_front();
        if (item.index >= released[item.source] && item.index < issued[item.source]) begin
          resends_sent++;
          send_cycle[key(item.source, item.index)] = cycle;
          return store_packet(unreleased[item.source][item.index - released[item.source]], header_fill());
        end
      end

      // stores of a batch already issued are sent even once new stores stop
      if ((stores_enabled || batch_waiting(link)) && ($urandom % 100) < store_percent)
        return new_store(link);
      return idle;
    endfunction

    function void resend(int link, int source, int index);
      store_ref_t item;
      item.source = source;
      item.index = index;
      resend_queue[link].push_back(item);
    endfunction

    // rule 3, or every unreleased store of the source when resend_all_on_gap is set
    function void resend_after_gap(int source);
      int last;
      if (unreleased[source].size() == 0)
        return;
      last = resend_all_on_gap ? issued[source] : released[source] + 1;
      for (int index = released[source]; index < last; index++) begin
        for (int k = 0; k < 4 && link_down[resend_link]; k++)
          resend_link = (resend_link + 1) % 4;
        resend(resend_link, source, index);
        resend_link = (resend_link + 1) % 4;
      end
    endfunction

    // release messages
    function void credit(int source, int count);
      if (count == 0) begin
        if (source == 0) begin
          if (restart_delay == 0)
            begin_restart();
          else
            restart_at = cycle + restart_delay;
        end
        return;
      end
      // between the count 0 messages and the restart, only old stores can commit
      if (restart_at >= 0)
        stale_releases += count;
      if (waiting_reset)
        return;
      last_progress[source] = cycle;
      for (int k = 0; k < count && unreleased[source].size() > 0; k++) begin
        int store_key;
        store_key = key(source, released[source]);
        if (send_cycle.exists(store_key)) begin
          if (send_cycle[store_key] > newest_send[source])
            newest_send[source] = send_cycle[store_key];
          if (cycle - send_cycle[store_key] > max_stay)
            max_stay = cycle - send_cycle[store_key];
          if (cycle - newest_send[source] > max_wait)
            max_wait = cycle - newest_send[source];
          send_cycle.delete(store_key);
        end
        void'(unreleased[source].pop_front());
        released[source]++;
      end
    endfunction

    // rule 5
    function void begin_restart();
      epoch++;
      waiting_reset = 0;
      restart_at = -1;
      reference.clear_epoch();
      for (int s = 0; s < 16; s++) begin
        issued[s] = 0;
        released[s] = 0;
        unreleased[s].delete();
        send_order[s].delete();
        last_progress[s] = cycle;
        newest_send[s] = cycle;
      end
      send_cycle.delete();
      for (int l = 0; l < 4; l++) begin
        restart_mode[l] = 1;
        probe_due[l] = 0;
        probe_outstanding[l] = 0;
        restarts_sent[l] = 0;
        resend_queue[l].delete();
        damage_plan[l].delete();
        for (int k = outstanding[l].size() - 1; k >= 0; k--)
          if (outstanding[l][k].sent_cycle <= lossy_until[l]) begin
            lose(outstanding[l][k]);
            outstanding[l].delete(k);
          end
      end
    endfunction

    function void lose(config_request_t request);
      lost_tags[request.link * 256 + request.tag] = request.id;
      if (request.purpose == PURPOSE_PROBE)
        probe_outstanding[request.link] = 0;
    endfunction

    function bit all_restarted();
      if (waiting_reset)
        return 0;
      for (int l = 0; l < 4; l++)
        if (restart_mode[l])
          return 0;
      return 1;
    endfunction

    // configuration responses
    function void config_response(int link, logic [7:0] tag, logic [31:0] data);
      int position;
      config_request_t request;
      position = -1;
      for (int k = 0; k < outstanding[link].size(); k++)
        if (outstanding[link][k].tag == tag) begin
          position = k;
          break;
        end
      if (position < 0) begin
        if (lost_tags.exists(link * 256 + tag))
          lost_tags.delete(link * 256 + tag);
        else
          report_error($sformatf("configuration response on link %0d with tag %0d that no request carries", link, tag));
        return;
      end

      // responses of one link keep request order, unless the older request was lost
      for (int k = 0; k < position; k++) begin
        config_request_t older;
        older = outstanding[link][k];
        if (older.sent_cycle > lossy_until[link])
          report_error($sformatf("link %0d: response to tag %0d came before the one to tag %0d",
                                 link, tag, older.tag));
      end
      for (int k = 0; k < position; k++)
        lose(outstanding[link].pop_front());
      request = outstanding[link].pop_front();

      response_done[request.id] = 1;
      response_data[request.id] = data;
      if (request.write && data != 32'd0)
        report_error($sformatf("link %0d: write to 0x%02h answered with data %08h", link, request.address, data));
      if (request.check == CHECK_EXACT && data != request.expected)
        report_error($sformatf("link %0d: read of 0x%02h gave %08h, expected %08h",
                               link, request.address, data, request.expected));

      case (request.purpose)
        PURPOSE_PROBE: begin
          probe_outstanding[link] = 0;
          if (!data[link])
            report_error($sformatf("LINK_STATUS read over link %0d shows the link not aligned (%08h)", link, data));
          if (data[4 + link] && restart_mode[link])
            restart_mode[link] = 0;
        end
        PURPOSE_GAP_POLL: begin
          logic [15:0] bits;
          bits = data[15:0];
          for (int s = 0; s < 16; s++)
            if (bits[s] && (!clear_pending[s] || cycle - clear_cycle[s] > 1500)) begin
              clear_pending[s] = 1;
              clear_after[s] = released[s];
              clear_epoch[s] = epoch;
              clear_cycle[s] = cycle;
              resend_after_gap(s);
            end
        end
        default: ;
      endcase
    endfunction

    // once a core cycle
    function void tick(int now);
      cycle = now;
      if (restart_at >= 0 && cycle >= restart_at)
        begin_restart();
      for (int l = 0; l < 4; l++) begin
        while (outstanding[l].size() > 0) begin
          config_request_t oldest;
          int age;
          oldest = outstanding[l][0];
          age = cycle - oldest.sent_cycle;
          if (oldest.purpose == PURPOSE_PROBE && age > 150)
            lose(outstanding[l].pop_front());
          else if (oldest.sent_cycle <= lossy_until[l] && age > 1500)
            lose(outstanding[l].pop_front());
          else
            break;
        end
      end
      // The bit is cleared only once the resent store has moved the head,
      // so that a gap still open cannot set it again behind the clear.
      for (int s = 0; s < 16; s++)
        if (clear_pending[s] && (clear_epoch[s] != epoch || released[s] > clear_after[s]
                                 || unreleased[s].size() == 0)) begin
          clear_pending[s] = 0;
          if (!waiting_reset)
            void'(submit(gap_poll_link, 1, REG_GAP_STATUS, 32'(1) << s, CHECK_NONE, '0, PURPOSE_GAP_CLEAR));
        end

      // A source whose stores were all lost has no gap, so no status bit
      // will ever ask for them. This sender resends after a long silence.
      if (stall_timeout > 0 && !waiting_reset)
        for (int s = 0; s < 16; s++)
          if (unreleased[s].size() > 0 && cycle - last_progress[s] > stall_timeout) begin
            last_progress[s] = cycle;
            timeout_resends++;
            resend_after_gap(s);
          end

      if (gap_polling && !waiting_reset && cycle % gap_poll_interval == 0) begin
        if (outstanding[gap_poll_link].size() + config_queue[gap_poll_link].size() < 2)
          void'(submit(gap_poll_link, 0, REG_GAP_STATUS, '0, CHECK_NONE, '0, PURPOSE_GAP_POLL));
        gap_poll_link = (gap_poll_link + 1) % 4;
      end
    endfunction

    function int config_pending();
      int total;
      total = 0;
      for (int l = 0; l < 4; l++)
        total += outstanding[l].size() + config_queue[l].size();
      return total;
    endfunction

    function int unreleased_total();
      int total;
      total = 0;
      for (int s = 0; s < 16; s++)
        total += unreleased[s].size();
      return total;
    endfunction

  endclass

endpackage
