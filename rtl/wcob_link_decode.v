// Packet decode of flit pairs. An even flit is kept as the header, and the odd
// flit after it is the data of a store or the pad after any other packet. While
// the odd flit is in the flit register, a store or configuration request is
// written into a free queue entry, and in the next cycle the CRC and the type
// decide whether that entry is committed or the packet dropped and counted.
module wcob_link_decode (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         flit_valid,
  input  wire [255:0] flit_data,
  input  wire [7:0]   flit_position,
  input  wire [31:0]  crc_state,

  output wire         store_load,
  output wire [330:0] store_load_data,
  output wire         store_commit,
  input  wire         store_space,

  output wire         config_load,
  output wire [48:0]  config_load_data,
  output wire         config_commit,
  input  wire         config_space,

  output reg          status_restarted,
  output reg          status_crc_error,
  output reg          status_store_drop,
  output reg          status_config_drop
);

  localparam [3:0] TYPE_IDLE    = 4'd0;
  localparam [3:0] TYPE_STORE   = 4'd1;
  localparam [3:0] TYPE_CONFIG  = 4'd2;
  localparam [3:0] TYPE_RESTART = 4'd3;

  wire header_load = flit_valid & ~flit_position[0];

  // header register
  reg [79:4] header;
  reg [31:0] header_crc;
  reg        header_marker;
  reg        header_idle;
  reg        header_store;
  reg        header_config;
  reg        header_restart;

  wire header_clk;

  wcob_clock_gate u_header_clock_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    header <= flit_data[79:4];
    header_crc <= flit_data[255:224];
    header_marker <= (flit_position == 8'd0);
    header_idle <= (flit_data[3:0] == TYPE_IDLE);
    header_store <= (flit_data[3:0] == TYPE_STORE);
    header_config <= (flit_data[3:0] == TYPE_CONFIG);
    header_restart <= (flit_data[3:0] == TYPE_RESTART);
  end

  // CRC of the header flit alone, checked in the cycle after it
  reg header_fresh;
  reg header_crc_good;

  always @(posedge clk) begin
    if (reset)
      header_fresh <= 1'b0;
    else
      header_fresh <= header_load;
  end

  always @(posedge clk) begin
    if (header_fresh)
      header_crc_good <= (~crc_state == header_crc);
  end

  // queue loads with the odd flit
  wire pair_arrives = flit_valid & flit_position[0] & ~header_marker;

  assign store_load = pair_arrives & header_store & store_space;
  assign config_load = pair_arrives & header_config & config_space;

  assign store_load_data = {header[7:4], header[14:8], header[47:16], header[79:48], flit_data};
  assign config_load_data = {header[4], header[15:8], header[55:24], header[23:16]};

  // decision in the next cycle
  reg pair_ready;
  reg store_loaded;
  reg config_loaded;

  always @(posedge clk) begin
    if (reset)
      pair_ready <= 1'b0;
    else
      pair_ready <= pair_arrives;
    store_loaded <= store_load;
    config_loaded <= config_load;
  end

  wire pair_crc_good = (~crc_state == header_crc);
  wire crc_good = header_store ? pair_crc_good : header_crc_good;
  wire type_known = header_store | header_config | header_restart;
  wire packet_checked = pair_ready & ~header_idle;
  wire packet_good = packet_checked & type_known & crc_good;
  wire packet_bad = packet_checked & ~(type_known & crc_good);

  wire store_good = packet_good & header_store;
  wire config_good = packet_good & header_config;

  assign store_commit = store_good & status_restarted & store_loaded;
  assign config_commit = config_good & config_loaded;

  // status
  always @(posedge clk) begin
    if (reset) begin
      status_restarted <= 1'b0;
      status_crc_error <= 1'b0;
      status_store_drop <= 1'b0;
      status_config_drop <= 1'b0;
    end else begin
      status_restarted <= status_restarted | (packet_good & header_restart);
      status_crc_error <= packet_bad;
      status_store_drop <= store_good & ~(status_restarted & store_loaded);
      status_config_drop <= config_good & ~config_loaded;
    end
  end

endmodule
