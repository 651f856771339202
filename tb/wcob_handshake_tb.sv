// Restart handshake with the sender's time-out, and the configuration response bound
`timescale 1ns/1ps

package wcob_handshake_pkg;

  import wcob_bench_pkg::*;
  import wcob_lane_driver_pkg::*;

  typedef struct packed {
    int          id;
    int          link;
    logic        write;
    logic [7:0]  address;
    logic [7:0]  tag;
    logic [31:0] wdata;
    logic        probe;
    int          flit;
    int          counted;
    int          cycles;
  } request_t;

  // capture edges of the lane words, per link and flit
  class CaptureLog;
    int words [4][int];
    real last_word [4][int];

    function void word(int link, int flit, real now);
      if (!words[link].exists(flit)) begin
        words[link][flit] = 0;
        last_word[link][flit] = now;
      end
      words[link][flit]++;
      if (now > last_word[link][flit])
        last_word[link][flit] = now;
    endfunction

    // The count of a request starts after the edge that captured the last
    // lane word of its pad, so an edge at the same instant is not counted.
    function bit captured(int link, int flit, real now);
      return words[link].exists(flit) && words[link][flit] == 4 && last_word[link][flit] < now;
    endfunction
  endclass

  // Sender rules 4 and 5 with the time-out, and stores from sequence 0. No
  // store is lost in these runs, and every run ends long before the 2,000
  // cycles after which rule 3 would resend one.
  class HandshakeSender extends PacketSource;

    int bound;
    bit time_out;
    CaptureLog captures;
    LinkTransmitter transmitters [4];
    int cycle;

    // handshake
    bit waiting_reset;
    bit restart_mode [4];
    bit read_due [4];
    bit read_outstanding [4];
    int restarts [4];
    int reads [4];
    int reads_given_up [4];
    int reads_clear [4];
    bit first_read_answered [4];
    int done_cycle [4];
    int restart_position [4];
    int read_position [4];
    int restart_marker [4];

    // configuration requests
    request_t waiting [4][$];
    request_t outstanding [4][$];
    request_t sent [4][$];
    int next_tag [4];
    int next_id;
    int most_outstanding [4];
    int given_up [4];
    int late [4];
    logic [31:0] answer [int];

    // stores
    store_t stores [4][$];

    function new(int response_bound, bit use_time_out, CaptureLog log);
      bound = response_bound;
      time_out = use_time_out;
      captures = log;
      cycle = 0;
      waiting_reset = 1;
      next_id = 1;
      for (int l = 0; l < 4; l++) begin
        restart_mode[l] = 0;
        read_due[l] = 0;
        read_outstanding[l] = 0;
        restarts[l] = 0;
        reads[l] = 0;
        reads_given_up[l] = 0;
        reads_clear[l] = 0;
        first_read_answered[l] = 0;
        done_cycle[l] = -1;
        restart_position[l] = -1;
        read_position[l] = -1;
        restart_marker[l] = -1;
        next_tag[l] = 0;
        most_outstanding[l] = 0;
        given_up[l] = 0;
        late[l] = 0;
      end
    endfunction

    function int submit(int link, bit write, logic [7:0] address, logic [31:0] wdata);
      request_t request;
      request = '0;
      request.id = next_id;
      request.link = link;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      waiting[link].push_back(request);
      next_id++;
      return request.id;
    endfunction

    function bit answered(int id);
      return answer.exists(id);
    endfunction

    function packet_t send_request(int link, request_t request);
      request.tag = 8'(next_tag[link]);
      next_tag[link] = (next_tag[link] + 1) % 256;
      request.flit = transmitters[link].flit_count;
      request.counted = 0;
      request.cycles = 0;
      outstanding[link].push_back(request);
      sent[link].push_back(request);
      if (outstanding[link].size() > most_outstanding[link])
        most_outstanding[link] = outstanding[link].size();
      return config_packet(request.write, request.address, request.tag, request.wdata);
    endfunction

    // packet at an even position
    virtual function packet_t next_packet(int link);
      packet_t idle;
      idle = '0;
      if (waiting_reset)
        return idle;

      // rule 5
      if (restart_mode[link]) begin
        request_t read;
        if (read_outstanding[link])
          return idle;
        if (!read_due[link]) begin
          if (restarts[link] == 0) begin
            restart_position[link] = transmitters[link].position;
            restart_marker[link] = transmitters[link].markers_sent;
          end
          restarts[link]++;
          read_due[link] = 1;
          return restart_packet();
        end
        if (outstanding[link].size() >= 2)
          return idle;
        if (reads[link] == 0)
          read_position[link] = transmitters[link].position;
        read = '0;
        read.id = next_id;
        read.link = link;
        read.address = REG_LINK_STATUS;
        read.probe = 1;
        next_id++;
        reads[link]++;
        read_due[link] = 0;
        read_outstanding[link] = 1;
        return send_request(link, read);
      end

      if (waiting[link].size() > 0 && outstanding[link].size() < 2)
        return send_request(link, waiting[link].pop_front());
      if (stores[link].size() > 0)
        return store_packet(stores[link].pop_front());
      return idle;
    endfunction

    // first count-0 message
    function void credit(int source, int count);
      if (count != 0 || !waiting_reset)
        return;
      waiting_reset = 0;
      for (int l = 0; l < 4; l++) begin
        restart_mode[l] = 1;
        stores[l].delete();
      end
    endfunction

    // Counted cycles at the block since the pad's last lane word, before this
    // edge's transfer: every cycle but those in which the block offered a
    // response and the fabric held it back. The sender drives the lanes and
    // the fabric itself, so it knows that capture edge and the held cycles
    // and adds no delay of its own.
    function void count(bit held, real now);
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < outstanding[l].size(); k++)
          if (captures.captured(l, outstanding[l][k].flit + 1, now)) begin
            outstanding[l][k].cycles++;
            if (!held)
              outstanding[l][k].counted++;
          end
    endfunction

    // A response whose tag matches no outstanding request is late and ignored.
    function void response(int link, logic [7:0] tag, logic [31:0] data);
      request_t request;
      int position;
      position = -1;
      for (int k = 0; k < outstanding[link].size(); k++)
        if (outstanding[link][k].tag == tag) begin
          position = k;
          break;
        end
      if (position < 0) begin
        late[link]++;
        return;
      end
      request = outstanding[link][position];
      outstanding[link].delete(position);
      answer[request.id] = data;
      if (request.probe) begin
        read_outstanding[link] = 0;
        if (reads[link] == 1)
          first_read_answered[link] = 1;
        if (data[4 + link]) begin
          restart_mode[link] = 0;
          done_cycle[link] = cycle;
        end else begin
          reads_clear[link]++;
        end
      end
    endfunction

    // rule 4: given up once B counted cycles have passed without the response
    function void expire();
      if (!time_out)
        return;
      for (int l = 0; l < 4; l++)
        for (int k = outstanding[l].size() - 1; k >= 0; k--)
          if (outstanding[l][k].counted >= bound) begin
            if (outstanding[l][k].probe) begin
              read_outstanding[l] = 0;
              reads_given_up[l]++;
            end
            given_up[l]++;
            outstanding[l].delete(k);
          end
    endfunction

    function bit handshake_done(int link);
      return !waiting_reset && !restart_mode[link];
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int l = 0; l < 4; l++)
        total += waiting[l].size() + outstanding[l].size();
      return total;
    endfunction

  endclass

  // The line between sender and lanes. It can damage the CRC of the first
  // LINK_STATUS read sent after a chosen marker.
  class Line extends PacketSource;
    HandshakeSender sender;
    LinkTransmitter transmitters [4];
    int damage_marker [4];
    int damage_from [4];
    int damaged [4];
    int damaged_read [4];

    function new(HandshakeSender packet_sender);
      sender = packet_sender;
      for (int l = 0; l < 4; l++) begin
        damage_marker[l] = -1;
        damage_from[l] = -1;
        damaged[l] = 0;
        damaged_read[l] = 0;
      end
    endfunction

    virtual function packet_t next_packet(int link);
      packet_t packet;
      packet = sender.next_packet(link);
      if (damage_marker[link] >= 0 && transmitters[link].markers_sent >= damage_marker[link]
          && packet.present && packet.first[3:0] == TYPE_CONFIG && !packet.first[4]
          && packet.first[15:8] == REG_LINK_STATUS) begin
        packet.first[224] = ~packet.first[224];
        damage_marker[link] = -1;
        damaged[link]++;
        damaged_read[link] = sender.reads[link];
      end
      return packet;
    endfunction
  endclass

endpackage

module wcob_handshake_tb;

  import wcob_bench_pkg::*;
  import wcob_lane_driver_pkg::*;
  import wcob_handshake_pkg::*;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real LANE_PERIOD_NS = 1.6;

  // A link aligns within one marker period (256 flits, about 435 core
  // cycles), and the handshake is given two.
  localparam int HANDSHAKE_LIMIT = 870;
  localparam int STORE_LIMIT = 1000;
  localparam int STORES_PER_SOURCE = 12;

  string test_name;
  string ready_name;
  int bound;
  bit time_out = 1;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk [4][4];
  logic rx_rst_n [4][4];
  logic [63:0] rx_data [4][4];
  logic rx_valid [4][4];
  int word_flit [4][4];
  real lane_shift [4][4];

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
  logic config_rsp_ready = 1'b1;
  wire [1:0] config_rsp_link;
  wire [7:0] config_rsp_tag;
  wire [31:0] config_rsp_data;
  wire [39:0] scan_out;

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
    .config_rsp_ready(config_rsp_ready),
    .config_rsp_link(config_rsp_link),
    .config_rsp_tag(config_rsp_tag),
    .config_rsp_data(config_rsp_data),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  CaptureLog captures;
  HandshakeSender sender;
  Line line;
  LinkTransmitter transmitter [4];
  bit lanes_on = 0;
  bit running = 0;
  int markers [4];
  real marker_time [4];
  int hold_position [4] = '{-1, -1, -1, -1};

  // lanes paused at a flit boundary until the sender starts its handshake
  function automatic bit holding(int l, int n);
    return hold_position[l] >= 0 && sender.waiting_reset && transmitter[l].position == hold_position[l]
           && transmitter[l].lane_queue[n].size() == 0;
  endfunction

  // error log
  int errors = 0;
  string first_error = "";
  int cycle = 0;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 20)
      $display("handshake: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  // Each lane clock takes a new phase by stretching one low half cycle,
  // which happens only while its lane is held in reset.
  for (genvar l = 0; l < 4; l++) begin : g_link
    for (genvar n = 0; n < 4; n++) begin : g_lane
      initial begin
        rx_clk[l][n] = 1'b0;
        rx_rst_n[l][n] = 1'b0;
        rx_valid[l][n] = 1'b0;
        rx_data[l][n] = 64'd0;
        word_flit[l][n] = -1;
        forever begin
          if (lane_shift[l][n] > 0.0) begin
            #(lane_shift[l][n]);
            lane_shift[l][n] = 0.0;
          end
          rx_clk[l][n] = 1'b1;
          #(LANE_PERIOD_NS / 2.0);
          rx_clk[l][n] = 1'b0;
          #(LANE_PERIOD_NS / 2.0);
        end
      end

      // words change at the falling edge, half a lane cycle before capture
      always @(negedge rx_clk[l][n]) begin
        if (lanes_on && !holding(l, n)) begin
          logic [64:0] word;
          word = transmitter[l].next_word(n);
          if (transmitter[l].markers_sent != markers[l]) begin
            markers[l] = transmitter[l].markers_sent;
            marker_time[l] = $realtime;
          end
          rx_valid[l][n] <= word[64];
          rx_data[l][n] <= word[63:0];
          word_flit[l][n] <= transmitter[l].last_index[n];
        end else begin
          rx_valid[l][n] <= 1'b0;
          word_flit[l][n] <= -1;
        end
      end

      always @(posedge rx_clk[l][n]) begin
        if (lanes_on && rx_valid[l][n] && word_flit[l][n] >= 0)
          captures.word(l, word_flit[l][n], $realtime);
      end
    end
  end

  // config_rsp_ready: 0 always high, 1 random at 50 %, 2 high in one cycle of
  // ten, 3 high only in cycles in which config_rsp_valid is high, 4 high only
  // in such cycles and there at random at 50 %. Valid changes at the rising
  // edge, so in modes 3 and 4 ready waits for it within the cycle.
  localparam int READY_MODES = 5;
  int ready_mode = 0;

  always @(negedge core_clk) begin
    case (ready_mode)
      0: config_rsp_ready <= 1'b1;
      1: config_rsp_ready <= ($urandom % 2) == 1;
      2: config_rsp_ready <= ($urandom % 10) == 0;
      3: config_rsp_ready <= config_rsp_valid;
      default: config_rsp_ready <= config_rsp_valid && ($urandom % 2) == 1;
    endcase
  end

  // Response monitor. Every request the sender puts on a lane is followed
  // from the capture of its pad's last lane word, whether or not the sender gives
  // it up, and a later request with the same tag replaces it.
  request_t open [4][$];
  int responses [READY_MODES];
  int worst_counted [READY_MODES];
  int worst_total [READY_MODES];
  int late_total = 0;
  logic [31:0] scratch = 32'd0;
  int crc_cleared [4] = '{0, 0, 0, 0};

  function automatic string mode_text(int mode);
    case (mode)
      0: return "always high";
      1: return "high at random in half the cycles";
      2: return "high at random in one cycle of ten";
      3: return "high only in cycles with config_rsp_valid high";
      default: return "high only in cycles with config_rsp_valid high, there at random in half";
    endcase
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      0: return "high";
      1: return "random";
      2: return "low";
      3: return "valid";
      default: return "valid_random";
    endcase
  endfunction

  function automatic void take_new_requests();
    for (int l = 0; l < 4; l++)
      while (sender.sent[l].size() > 0) begin
        request_t request;
        request = sender.sent[l].pop_front();
        for (int k = open[l].size() - 1; k >= 0; k--)
          if (open[l][k].tag == request.tag)
            open[l].delete(k);
        open[l].push_back(request);
      end
  endfunction

  function automatic void count_cycles(bit held, real now);
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < open[l].size(); k++)
        if (captures.captured(l, open[l][k].flit + 1, now)) begin
          open[l][k].cycles++;
          if (!held)
            open[l][k].counted++;
        end
  endfunction

  function automatic logic [31:0] expected_data(request_t request, output bit known);
    known = 1;
    if (request.write)
      return 32'd0;
    case (request.address)
      REG_SCRATCH: return scratch;
      REG_LINK_STATUS: begin
        known = !request.probe;
        return 32'h0000_00FF;
      end
      REG_IDENT: begin
        known = 0;
        return IDENT_VALUE;
      end
      default: begin
        for (int m = 0; m < 4; m++)
          if (request.address == REG_CRC_ERRORS + 8'(8 * m))
            return 32'(line.damaged[m] - crc_cleared[m]);
        return 32'd0;
      end
    endcase
  endfunction

  function automatic void check_response(int link, logic [7:0] tag, logic [31:0] data);
    request_t request;
    int position;
    bit known;
    logic [31:0] expected;
    position = -1;
    for (int k = 0; k < open[link].size(); k++)
      if (open[link][k].tag == tag) begin
        position = k;
        break;
      end
    if (position < 0) begin
      fail($sformatf("response on link %0d with tag %0d, which no request carries", link, tag));
      return;
    end
    request = open[link][position];
    open[link].delete(position);

    responses[ready_mode]++;
    if (request.counted > worst_counted[ready_mode])
      worst_counted[ready_mode] = request.counted;
    if (request.cycles > worst_total[ready_mode])
      worst_total[ready_mode] = request.cycles;
    if (request.counted > bound)
      fail($sformatf("response to link %0d tag %0d (%s 0x%02h) came after %0d counted cycles (%0d in all), above the bound of %0d",
                     link, tag, request.write ? "write" : "read", request.address, request.counted,
                     request.cycles, bound));

    // Responses leave in the order the requests were carried out, so the
    // model of SCRATCH follows them.
    expected = expected_data(request, known);
    if (known && data !== expected)
      fail($sformatf("link %0d: %s of 0x%02h returned %08h, expected %08h", link,
                     request.write ? "write" : "read", request.address, data, expected));
    if (!request.write && request.address == REG_IDENT && data !== 32'h5743_0001 && data !== 32'h5743_0002)
      fail($sformatf("link %0d: IDENT reads %08h", link, data));
    if (!request.write && request.address == REG_LINK_STATUS && !data[link])
      fail($sformatf("link %0d: LINK_STATUS %08h read over the link shows it not aligned", link, data));
    if (request.write && request.address == REG_SCRATCH)
      scratch = request.wdata;
    for (int m = 0; m < 4; m++)
      if (request.write && request.address == REG_CRC_ERRORS + 8'(8 * m))
        crc_cleared[m] = line.damaged[m];
  endfunction

  // stores expected on the home ports, per source in order
  store_t expected [16][$];
  int stores_sent [16];
  int released [16];
  int transfers [16];

  function automatic void check_transfer(int port, logic [31:0] addr, logic [31:0] mask, logic [255:0] data);
    int source;
    store_t want;
    source = addr[31:28];
    if (expected[source].size() == 0) begin
      fail($sformatf("home%0d transfer at 0x%08h that no store asked for", port, addr));
      return;
    end
    want = expected[source].pop_front();
    transfers[source]++;
    if (addr != want.addr || mask != want.mask)
      fail($sformatf("home%0d: source %0d seq %0d left as address 0x%08h mask 0x%08h", port, source, want.seq,
                     addr, mask));
    for (int b = 0; b < 32; b++)
      if (mask[b] && data[8*b +: 8] != want.data[8*b +: 8]) begin
        fail($sformatf("home%0d: source %0d seq %0d data byte %0d is 0x%02h, not 0x%02h", port, source, want.seq,
                       b, data[8*b +: 8], want.data[8*b +: 8]));
        break;
      end
    if (^addr != port)
      fail($sformatf("home%0d carries address 0x%08h", port, addr));
  endfunction

  // core edge
  int first_zero = -1;

  always @(posedge core_clk) begin
    if (running) begin
      real now;
      bit ready;
      bit held;
      cycle++;
      now = $realtime;
      ready = config_rsp_ready;
      sender.cycle = cycle;

      // A cycle in which the block offers a response and the fabric holds it
      // back is left out of the response time.
      held = config_rsp_valid && !ready;
      take_new_requests();
      count_cycles(held, now);
      sender.count(held, now);

      if (config_rsp_valid && ready) begin
        check_response(config_rsp_link, config_rsp_tag, config_rsp_data);
        sender.response(config_rsp_link, config_rsp_tag, config_rsp_data);
      end

      if (credit_valid) begin
        if (credit_count == 3'd0) begin
          if (first_zero < 0)
            first_zero = cycle;
        end else begin
          released[credit_source] += credit_count;
          if (released[credit_source] > stores_sent[credit_source])
            fail($sformatf("source %0d: %0d stores released, %0d sent", credit_source, released[credit_source],
                           stores_sent[credit_source]));
        end
        sender.credit(credit_source, credit_count);
      end

      sender.expire();

      if (home0_valid)
        check_transfer(0, home0_addr, home0_mask, home0_data);
      if (home1_valid)
        check_transfer(1, home1_addr, home1_mask, home1_data);
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void finish_test();
    int late;
    late = 0;
    if (sender != null)
      for (int l = 0; l < 4; l++) begin
        late += sender.late[l];
        if (sender.most_outstanding[l] > 2)
          fail($sformatf("link %0d had %0d requests outstanding", l, sender.most_outstanding[l]));
      end
    late_total += late;
    $display("handshake: late responses: %0d", late_total);
    if (late_total != 0)
      fail($sformatf("%0d responses came after their requests were given up", late_total));
    if (errors != 0) begin
      $display("handshake: FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $fatal(1, "handshake: FAIL %s", test_name);
    end
    $display("handshake: PASS %s", test_name);
    $finish;
  endfunction

  // Power-up as the interface's Resets section gives it. marker_lead[l] is
  // how many flits before the rise of core_rst_n link l sends its marker, and
  // a negative lead sends it after the rise. damage marks the links whose
  // first LINK_STATUS read behind a marker sent after the rise loses its CRC.
  task automatic power_up(int marker_lead [4], bit [3:0] damage, int skew_lane [4]);
    int first_position;
    int wait_flits;
    int seen;

    running = 0;
    lanes_on = 0;
    core_rst_n = 1'b0;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++)
        rx_rst_n[l][n] = 1'b0;
    cycles(4);

    captures = new();
    sender = new(bound, time_out, captures);
    line = new(sender);
    first_position = 216;
    for (int l = 0; l < 4; l++) begin
      transmitter[l] = new(l, line);
      transmitter[l].position = (first_position + marker_lead[l] - marker_lead[0] + 512) % 256;
      if (skew_lane[l] >= 0)
        transmitter[l].delay_lane(skew_lane[l], 1);
      sender.transmitters[l] = transmitter[l];
      line.transmitters[l] = transmitter[l];
      markers[l] = 0;
      for (int n = 0; n < 4; n++)
        lane_shift[l][n] = 0.001 * ($urandom % 1600);
      open[l].delete();
    end
    for (int s = 0; s < 16; s++) begin
      expected[s].delete();
      stores_sent[s] = 0;
      released[s] = 0;
      transfers[s] = 0;
    end
    first_zero = -1;
    scratch = 32'd0;
    crc_cleared = '{0, 0, 0, 0};
    cycles(4);

    // lanes at line rate, then their resets released at random moments
    running = 1;
    for (int l = 0; l < 4; l++)
      transmitter[l].start();
    lanes_on = 1;
    cycles(6);
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 4; n++) begin
        #(0.001 * ($urandom % 900));
        rx_rst_n[l][n] = 1'b1;
      end
    cycles(20);

    // core_rst_n rises marker_lead[0] flits after a marker of link 0
    seen = markers[0];
    while (markers[0] == seen)
      @(posedge core_clk);
    wait_flits = (marker_lead[0] + 256) % 256;
    #(marker_time[0] + LANE_PERIOD_NS * wait_flits - $realtime);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++)
      if (damage[l]) begin
        line.damage_marker[l] = transmitter[l].markers_sent + 1;
        line.damage_from[l] = line.damage_marker[l];
      end
  endtask

  // the handshake on every link, timed from the first count-0 message
  task automatic expect_handshake(string name);
    int start;
    start = cycle;
    while (first_zero < 0 && cycle - start < 100)
      @(posedge core_clk);
    if (first_zero < 0) begin
      fail("no count-0 message after the core reset");
      finish_test();
    end
    while (!(sender.handshake_done(0) && sender.handshake_done(1) && sender.handshake_done(2)
             && sender.handshake_done(3)) && cycle - first_zero < HANDSHAKE_LIMIT)
      @(posedge core_clk);
    for (int l = 0; l < 4; l++) begin
      if (!sender.handshake_done(l)) begin
        fail($sformatf("link %0d never showed its restart bit within %0d cycles of the first count-0 message (%0d restarts, %0d reads given up, %0d answered with the bit clear, read outstanding %0b)",
                       l, HANDSHAKE_LIMIT, sender.restarts[l], sender.reads_given_up[l], sender.reads_clear[l],
                       sender.read_outstanding[l]));
      end else begin
        $display("handshake: %s link %0d: restart bit seen %0d cycles after the first count-0 message, %0d restarts, %0d reads given up, %0d answered clear, first restart at %0d, first read at %0d",
                 name, l, sender.done_cycle[l] - first_zero, sender.restarts[l], sender.reads_given_up[l],
                 sender.reads_clear[l], sender.restart_position[l], sender.read_position[l]);
      end
    end
    if (errors != 0)
      finish_test();
  endtask

  function automatic store_t make_store(int source, int seq);
    store_t store;
    store.source = 4'(source);
    store.seq = 7'(seq);
    store.addr = {4'(source), 20'h5A3C0, 8'(seq)};
    store.mask = $urandom | 32'd1;
    store.data = random_flit();
    return store;
  endfunction

  // two sources on every link, sequence numbers from 0
  task automatic send_stores(string name);
    int start;
    bit done;
    for (int seq = 0; seq < STORES_PER_SOURCE; seq++)
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 2; k++) begin
          store_t store;
          int source;
          source = l + 4 * k;
          store = make_store(source, seq);
          expected[source].push_back(store);
          stores_sent[source]++;
          sender.stores[l].push_back(store);
        end
    start = cycle;
    done = 0;
    while (!done && cycle - start < STORE_LIMIT) begin
      @(posedge core_clk);
      done = 1;
      for (int s = 0; s < 8; s++)
        if (released[s] != STORES_PER_SOURCE || transfers[s] != STORES_PER_SOURCE)
          done = 0;
    end
    for (int s = 0; s < 8; s++)
      if (released[s] != STORES_PER_SOURCE || transfers[s] != STORES_PER_SOURCE)
        fail($sformatf("source %0d: %0d stores sent, %0d released and %0d left in %0d cycles", s,
                       STORES_PER_SOURCE, released[s], transfers[s], STORE_LIMIT));
    $display("handshake: %s: %0d stores released and left on the home ports within %0d cycles", name,
             8 * STORES_PER_SOURCE, cycle - start);
  endtask

  task automatic read_register(int link, logic [7:0] address, output logic [31:0] value);
    int id;
    int start;
    id = sender.submit(link, 0, address, '0);
    start = cycle;
    while (!sender.answered(id) && cycle - start < 400)
      @(posedge core_clk);
    if (!sender.answered(id)) begin
      fail($sformatf("read of 0x%02h over link %0d got no response", address, link));
      value = 32'hDEAD_DEAD;
    end else begin
      value = sender.answer[id];
    end
  endtask

  // handshakes lost to the search, the marker just gone out in the first case
  task automatic run_power_up();
    int leads [3][4];
    int quickest;
    int slowest;
    quickest = 1 << 30;
    slowest = 0;
    leads[0] = '{1, 2, 3, 2};
    leads[1] = '{8, 60, 130, 200};
    for (int l = 0; l < 4; l++)
      leads[2][l] = 2 + $urandom % 238;
    for (int c = 0; c < 3; c++) begin
      string name;
      name = $sformatf("case %0d", c);
      $display("handshake: power_up %s: markers %0d, %0d, %0d and %0d flits before core_rst_n rises", name,
               leads[c][0], leads[c][1], leads[c][2], leads[c][3]);
      power_up(leads[c], 4'b0000, '{-1, -1, -1, -1});
      expect_handshake(name);
      for (int l = 0; l < 4; l++) begin
        if (sender.first_read_answered[l])
          fail($sformatf("%s: link %0d answered its first LINK_STATUS read, so the search did not take the handshake",
                         name, l));
        if (sender.done_cycle[l] - first_zero < quickest)
          quickest = sender.done_cycle[l] - first_zero;
        if (sender.done_cycle[l] - first_zero > slowest)
          slowest = sender.done_cycle[l] - first_zero;
      end
      send_stores(name);
    end
    $display("handshake: summary power_up: 3 cases, config_rsp_ready %s, restart bit seen %0d to %0d cycles after the first count-0 message (limit %0d), %0d stores per case released and left, worst response %0d counted cycles (bound %0d)",
             mode_text(ready_mode), quickest, slowest, HANDSHAKE_LIMIT, 8 * STORES_PER_SOURCE,
             worst_counted[ready_mode], bound);
  endtask

  // Link 0 loses its handshake to the search and then the first read on the
  // aligned link. Link 1 is aligned before its first restart, which is
  // taken, and loses that read. Link 2 gets the marker between its first
  // restart and read, so the restart is lost to the search and the read to
  // its CRC. Link 3 loses its handshake to the search only.
  // Where the first restart lands depends on the lane phases, so link 2's
  // lanes pause ahead of position 254 until the sender starts its handshake.
  task automatic run_read_crc();
    logic [31:0] value;
    int slowest;
    slowest = 0;
    hold_position[2] = 254;
    power_up('{1, -3, -3, 50}, 4'b0111, '{-1, -1, -1, -1});
    expect_handshake("read_crc");
    for (int l = 0; l < 3; l++)
      if (line.damaged[l] != 1)
        fail($sformatf("link %0d: %0d LINK_STATUS reads damaged, expected 1", l, line.damaged[l]));
    if (line.damaged_read[0] < 2)
      fail("link 0: the damaged read was its first, so the search did not take the handshake");
    if (sender.restart_marker[1] < line.damage_from[1])
      fail("link 1: its first restart went out ahead of the marker, so it was not taken");
    if (line.damaged_read[1] != 1 || line.damaged_read[2] != 1)
      fail($sformatf("links 1 and 2: damaged reads %0d and %0d, expected the first on each", line.damaged_read[1],
                     line.damaged_read[2]));
    if (!(sender.read_position[2] < sender.restart_position[2]))
      fail($sformatf("link 2: first restart at position %0d and read at %0d, so no marker lies between them",
                     sender.restart_position[2], sender.read_position[2]));
    for (int l = 0; l < 4; l++) begin
      if (sender.first_read_answered[l])
        fail($sformatf("link %0d answered its first LINK_STATUS read", l));
      if (sender.done_cycle[l] - first_zero > slowest)
        slowest = sender.done_cycle[l] - first_zero;
    end
    send_stores("read_crc");

    // each damaged read reached the aligned link and was counted there
    for (int l = 0; l < 4; l++) begin
      read_register(l, REG_CRC_ERRORS + 8'(8 * l), value);
      if (value != 32'(line.damaged[l]))
        fail($sformatf("CRC_ERRORS of link %0d reads %0d, expected %0d", l, value, line.damaged[l]));
    end
    $display("handshake: summary read_crc: config_rsp_ready %s, reads lost to their CRC on links 0 to 2 (CRC_ERRORS %0d %0d %0d %0d), restart bit seen within %0d cycles of the first count-0 message (limit %0d), %0d stores released and left, worst response %0d counted cycles (bound %0d)",
             mode_text(ready_mode),
             line.damaged[0], line.damaged[1], line.damaged[2], line.damaged[3], slowest, HANDSHAKE_LIMIT,
             8 * STORES_PER_SOURCE, worst_counted[ready_mode], bound);
  endtask

  function automatic void submit_random(int link);
    int choice;
    choice = $urandom % 10;
    case (choice)
      0: void'(sender.submit(link, 0, REG_IDENT, '0));
      1, 2: void'(sender.submit(link, 0, REG_SCRATCH, '0));
      3, 4: void'(sender.submit(link, 1, REG_SCRATCH, $urandom));
      5: void'(sender.submit(link, 0, REG_LINK_STATUS, '0));
      6: void'(sender.submit(link, 0, (($urandom % 2) == 0) ? REG_GAP_STATUS : REG_SLOT_DROPS, '0));
      7: void'(sender.submit(link, $urandom % 2, REG_CRC_ERRORS + 8'(8 * ($urandom % 4) + $urandom % 5), '0));
      8: void'(sender.submit(link, 1, REG_IDENT, $urandom));
      default: begin
        logic [7:0] unlisted [4];
        unlisted = '{8'h06, 8'h0F, 8'h30, 8'hFF};
        void'(sender.submit(link, 0, unlisted[$urandom % 4], '0));
      end
    endcase
  endfunction

  // Two requests outstanding on every link, in each ready mode. In the
  // second half of each mode every link sends its two in the same flit
  // positions, so that all eight meet at the register block.
  task automatic run_bound();
    int lengths [READY_MODES];
    int start;
    int worst;
    int all_responses;
    lengths = '{3000, 3000, 6000, 3000, 3000};
    power_up('{-3, -3, -3, -3}, 4'b0000, '{-1, 3, -1, 0});
    expect_handshake("bound");

    // lane pauses, also between a request and its pad
    for (int l = 0; l < 4; l++)
      transmitter[l].pause_percent = 15;
    for (int mode = 0; mode < READY_MODES; mode++) begin
      responses[mode] = 0;
      worst_counted[mode] = 0;
      worst_total[mode] = 0;
    end
    for (int mode = 0; mode < READY_MODES; mode++) begin
      ready_mode = mode;
      start = cycle;
      while (cycle - start < lengths[mode] / 2) begin
        for (int l = 0; l < 4; l++)
          if (sender.waiting[l].size() == 0)
            submit_random(l);
        @(posedge core_clk);
      end
      while (cycle - start < lengths[mode]) begin
        if (sender.pending() == 0) begin
          cycles($urandom % 4);
          for (int l = 0; l < 4; l++) begin
            submit_random(l);
            submit_random(l);
          end
        end
        @(posedge core_clk);
      end
      start = cycle;
      while (sender.pending() > 0 && cycle - start < 2000)
        @(posedge core_clk);
      if (sender.pending() > 0)
        fail($sformatf("%0d requests still pending %0d cycles after the %s mode", sender.pending(), cycle - start,
                       mode_name(mode)));
      cycles(20);
      $display("handshake: bound ready %s: %0d responses, worst %0d counted cycles, worst %0d cycles in all",
               mode_name(mode), responses[mode], worst_counted[mode], worst_total[mode]);
    end
    ready_mode = 0;
    for (int l = 0; l < 4; l++)
      transmitter[l].pause_percent = 0;
    for (int l = 0; l < 4; l++)
      $display("handshake: bound link %0d: %0d requests given up, at most %0d outstanding", l, sender.given_up[l],
               sender.most_outstanding[l]);
    worst = 0;
    all_responses = 0;
    for (int mode = 0; mode < READY_MODES; mode++) begin
      if (worst_counted[mode] > worst)
        worst = worst_counted[mode];
      all_responses += responses[mode];
    end
    $display("handshake: worst_counted_cycles %0d", worst);
    $display("handshake: summary bound: worst counted cycles %0d (high), %0d (random), %0d (low), %0d (valid), %0d (valid_random), worst total %0d with ready high, %0d responses, bound %0d",
             worst_counted[0], worst_counted[1], worst_counted[2], worst_counted[3], worst_counted[4],
             worst_total[0], all_responses, bound);
  endtask

  // watchdog
  initial begin
    #(60000.0);
    fail("watchdog expired");
    finish_test();
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "power_up";
    if (!$value$plusargs("bound=%d", bound))
      bound = 32;
    // +ready=MODE sets the fabric of the power_up and read_crc runs
    if ($value$plusargs("ready=%s", ready_name)) begin
      ready_mode = -1;
      for (int mode = 0; mode < READY_MODES; mode++)
        if (mode_name(mode) == ready_name)
          ready_mode = mode;
      if (ready_mode < 0) begin
        fail($sformatf("unknown ready mode %s", ready_name));
        finish_test();
      end
    end
    $display("handshake: test %s, response bound %0d, sender time-out %s, config_rsp_ready %s", test_name, bound,
             time_out ? "on" : "off", mode_name(ready_mode));
    for (int mode = 0; mode < READY_MODES; mode++) begin
      responses[mode] = 0;
      worst_counted[mode] = 0;
      worst_total[mode] = 0;
    end

    case (test_name)
      "power_up": run_power_up();
      "read_crc": run_read_crc();
      "bound": run_bound();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
