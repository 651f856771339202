// Link transmitter and lane word streams
`timescale 1ns/1ps

package wcob_lane_driver_pkg;

  import wcob_bench_pkg::*;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    int          index;
  } lane_word_t;

  class LinkTransmitter;

    int link;
    PacketSource source;
    int position;
    int flit_count;
    bit running;

    // 0: zero pads and idles, 1: marker words and fake headers in them
    int junk_mode;

    // no packets until the next marker has gone out
    bit quiet_until_marker;

    // flits are generated but never reach the lanes
    bit muted;

    // pauses of all four lanes together, in percent of flits
    int pause_percent;

    // markers sent as idle flits
    int markers_to_skip;
    int markers_sent;

    logic [255:0] held_flit;
    bit held_valid;
    lane_word_t lane_queue[4][$];
    int last_index[4];

    function new(int link_number, PacketSource packet_source);
      link = link_number;
      source = packet_source;
      position = 0;
      flit_count = 0;
      running = 0;
      junk_mode = 0;
      held_valid = 0;
      quiet_until_marker = 0;
      muted = 0;
      pause_percent = 0;
      markers_to_skip = 0;
      markers_sent = 0;
    endfunction

    // A delayed lane emits idle lane cycles first, so its words of every
    // flit trail the other lanes by that many words.
    function void delay_lane(int lane, int words);
      for (int k = 0; k < words; k++)
        lane_queue[lane].push_back({1'b0, 64'd0, -32'sd1});
    endfunction

    function void pause(int words);
      for (int lane = 0; lane < 4; lane++)
        delay_lane(lane, words);
    endfunction

    // Words still queued are dropped, so every lane starts again with the
    // same flit. Used while the lanes are held in reset.
    function void restart_lanes(int delays [4]);
      for (int lane = 0; lane < 4; lane++) begin
        lane_queue[lane].delete();
        delay_lane(lane, delays[lane]);
      end
      held_valid = 0;
    endfunction

    function void start();
      running = 1;
    endfunction

    function logic [255:0] filler(bit odd);
      logic [255:0] flit;
      if (junk_mode == 0)
        return '0;
      case ($urandom % 4)
        0: flit = marker_flit();
        1: begin
          store_t fake;
          fake.source = 4'($urandom);
          fake.seq = 7'($urandom);
          fake.addr = $urandom;
          fake.mask = $urandom;
          fake.data = marker_flit();
          flit = store_packet(fake).first;
        end
        2: flit = random_flit();
        default: flit = {marker_word(3), 64'($urandom), marker_word(1), 64'($urandom)};
      endcase
      // an idle at an even position must keep type 0
      if (!odd)
        flit[3:0] = TYPE_IDLE;
      return flit;
    endfunction

    function void generate_flit();
      logic [255:0] flit;
      if (position == 0) begin
        flit = marker_flit();
        if (markers_to_skip > 0) begin
          flit = '0;
          markers_to_skip--;
        end
        markers_sent++;
        quiet_until_marker = 0;
      end else if (held_valid) begin
        flit = held_flit;
        held_valid = 0;
      end else if (position % 2 == 1) begin
        flit = filler(1);
      end else if (quiet_until_marker) begin
        flit = filler(0);
      end else begin
        packet_t packet;
        packet = source.next_packet(link);
        if (packet.present) begin
          flit = packet.first;
          if (packet.two_flits) begin
            held_flit = packet.second;
            held_valid = 1;
          end
        end else begin
          flit = filler(0);
        end
      end
      for (int lane = 0; lane < 4; lane++)
        lane_queue[lane].push_back({1'b1, flit[64*lane +: 64], flit_count});
      if (pause_percent > 0 && ($urandom % 100) < pause_percent)
        pause(1 + $urandom % 3);
      flit_count++;
      position = (position + 1) % MARKER_INTERVAL;
    endfunction

    function logic [64:0] next_word(int lane);
      lane_word_t word;
      last_index[lane] = -1;
      if (!running)
        return {1'b0, 64'd0};
      if (lane_queue[lane].size() == 0)
        generate_flit();
      word = lane_queue[lane].pop_front();
      if (muted)
        return {1'b0, word.data};
      last_index[lane] = word.index;
      return {word.valid, word.data};
    endfunction

  endclass

endpackage
