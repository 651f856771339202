// Lane-to-core latency of one link partition
`timescale 1ns/1ps

module wcob_latency_tb;

  import wcob_bench_pkg::*;
  import wcob_lane_driver_pkg::*;

  // idles only: flits are told apart by their position
  class IdleSource extends PacketSource;
    virtual function packet_t next_packet(int link);
      packet_t idle;
      idle = '0;
      return idle;
    endfunction
  endclass

  localparam real RX_PERIOD_NS = 1.6;

  real period_ns;
  real core_high_ns;
  real core_phase_ns;
  int extra_words;
  string skew_case;
  real limit_ns;
  bit configured = 0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk [4];
  logic rx_rst_n [4];
  logic [63:0] rx_data [4];
  logic rx_valid [4];
  real lane_phase [4];
  int lane_delay [4];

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
    .store_ready(1'b1),
    .store_source(store_source),
    .store_seq(store_seq),
    .store_addr(store_addr),
    .store_mask(store_mask),
    .store_data(store_data),
    .config_valid(config_valid),
    .config_ready(1'b1),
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

  IdleSource idle_source;
  LinkTransmitter transmitter;

  // clocks
  initial begin
    wait (configured);
    #(core_phase_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(period_ns - core_high_ns);
    end
  end

  // capture time of the last lane word of every flit
  real last_capture [int];
  int lanes_captured [int];
  int driven_index [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      rx_clk[n] = 1'b0;
      rx_valid[n] = 1'b0;
      rx_data[n] = 64'd0;
      driven_index[n] = -1;
      wait (configured);
      #(lane_phase[n]);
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
        driven_index[n] <= word[64] ? transmitter.last_index[n] : -1;
      end
    end

    always @(posedge rx_clk[n]) begin
      if (configured && rx_rst_n[n] && driven_index[n] >= 0) begin
        int index;
        index = driven_index[n];
        if (!lanes_captured.exists(index)) begin
          lanes_captured[index] = 0;
          last_capture[index] = 0.0;
        end
        lanes_captured[index]++;
        if ($realtime > last_capture[index])
          last_capture[index] = $realtime;
      end
    end
  end

  // loads of the deskewed flit register
  real load_edge;
  real worst_ns = 0.0;
  real best_ns = 1.0e9;
  int worst_index = -1;
  int measured = 0;
  int unmatched = 0;
  int newest_complete = -1;

  always @(posedge core_clk)
    load_edge = $realtime;

  always @(negedge core_clk) begin
    if (configured && core_rst_n && dut.u_deskew.flit_valid) begin
      int position;
      int index;
      real latency;
      position = dut.u_deskew.flit_position;

      // the newest fully captured flit with this position
      index = -1;
      for (int k = newest_complete; k >= 0 && k > newest_complete - MARKER_INTERVAL; k--)
        if (k % MARKER_INTERVAL == position && lanes_captured.exists(k) && lanes_captured[k] == 4
            && last_capture[k] <= load_edge) begin
          index = k;
          break;
        end
      if (index < 0) begin
        unmatched++;
      end else begin
        latency = load_edge - last_capture[index];
        measured++;
        if (latency > worst_ns) begin
          worst_ns = latency;
          worst_index = index;
        end
        if (latency < best_ns)
          best_ns = latency;
      end
    end
  end

  always @(posedge core_clk) begin
    while (lanes_captured.exists(newest_complete + 1) && lanes_captured[newest_complete + 1] == 4)
      newest_complete++;
  end

  initial begin
    period_ns = 0.941;
    core_phase_ns = 0.0;
    skew_case = "late3";
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    void'($value$plusargs("skew=%s", skew_case));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    limit_ns = 2.0 * RX_PERIOD_NS + 8.0 * period_ns;

    // two words of skew at most, counted from the earliest lane
    case (skew_case)
      "late3": begin
        lane_phase = '{0.0, 0.53, 1.06, 1.59};
        lane_delay = '{0, 0, 0, 1};
      end
      "late0": begin
        lane_phase = '{1.59, 1.06, 0.53, 0.0};
        lane_delay = '{1, 0, 0, 0};
      end
      "late2": begin
        lane_phase = '{0.001, 0.001, 0.0, 0.001};
        lane_delay = '{0, 0, 2, 0};
      end
      default: begin
        lane_phase = '{0.0, 0.0, 0.0, 0.0};
        lane_delay = '{0, 0, 0, 0};
      end
    endcase

    // skew beyond the limit, to see the bench fail
    extra_words = 0;
    void'($value$plusargs("extra_words=%d", extra_words));
    lane_delay[3] += extra_words;

    idle_source = new();
    transmitter = new(0, idle_source);
    for (int n = 0; n < 4; n++)
      transmitter.delay_lane(n, lane_delay[n]);
    for (int n = 0; n < 4; n++)
      rx_rst_n[n] = 1'b0;
    configured = 1;

    repeat (8) @(posedge core_clk);
    for (int n = 0; n < 4; n++)
      rx_rst_n[n] = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    transmitter.start();

    repeat (3000) @(posedge core_clk);

    $display("LATENCY skew=%s core_phase_ns=%.3f lane_phase_ns=%.3f,%.3f,%.3f,%.3f lane_delay_words=%0d,%0d,%0d,%0d flits=%0d unmatched=%0d min_ns=%.3f max_ns=%.3f limit_ns=%.3f worst_flit=%0d",
             skew_case, core_phase_ns, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3],
             lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
             measured, unmatched, best_ns, worst_ns, limit_ns, worst_index);
    if (measured < 1000)
      $display("BENCH FAIL: only %0d flits measured", measured);
    else if (unmatched > 0)
      $display("BENCH FAIL: %0d loaded flits match no captured flit", unmatched);
    else if (worst_ns > limit_ns)
      $display("BENCH FAIL: latency %.3f ns over the limit of %.3f ns", worst_ns, limit_ns);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
