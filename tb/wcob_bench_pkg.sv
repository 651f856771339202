// Link formats, CRC and the error log of the benches
`timescale 1ns/1ps

package wcob_bench_pkg;

  localparam logic [63:0] MARKER_BASE = 64'hD1A5_E3C7_9B2F_4860;
  localparam int MARKER_INTERVAL = 256;
  localparam int WINDOW = 64;

  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_STORE = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [3:0] TYPE_RESTART = 4'd3;

  // register map
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_GAP_STATUS = 8'h02;
  localparam logic [7:0] REG_LINK_STATUS = 8'h03;
  localparam logic [7:0] REG_SLOT_DROPS = 8'h04;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h10;
  localparam logic [7:0] REG_ALIGN_LOSS = 8'h11;
  localparam logic [7:0] REG_OVERFLOWS = 8'h12;
  localparam logic [7:0] REG_STORE_DROPS = 8'h13;
  localparam logic [7:0] REG_CONFIG_DROPS = 8'h14;
  localparam logic [31:0] IDENT_VALUE = 32'h5743_0001;

  typedef struct packed {
    logic         present;
    logic         two_flits;
    logic [255:0] first;
    logic [255:0] second;
  } packet_t;

  typedef struct packed {
    logic [3:0]   source;
    logic [6:0]   seq;
    logic [31:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
  } store_t;

  typedef struct packed {
    logic [31:0]  addr;
    logic [31:0]  mask;
    logic [255:0] data;
  } transfer_t;

  // error log
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %t: %s", $realtime, message);
  endfunction

  function automatic logic [63:0] marker_word(int lane);
    return MARKER_BASE | 64'(lane);
  endfunction

  function automatic logic [255:0] marker_flit();
    return {marker_word(3), marker_word(2), marker_word(1), marker_word(0)};
  endfunction

  // CRC-32, reflected 0xEDB88320, over bytes from bit 0 upwards
  function automatic logic [31:0] crc32(logic [511:0] message, int byte_count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < byte_count; b++) begin
      crc = crc ^ {24'd0, message[8*b +: 8]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] seal_flit(logic [255:0] flit);
    logic [255:0] sealed;
    sealed = flit;
    sealed[255:224] = 32'd0;
    sealed[255:224] = crc32({256'd0, sealed}, 32);
    return sealed;
  endfunction

  // Bits that the format gives as zero may carry fill, because the receiver
  // does not check them and the CRC still covers them.
  function automatic packet_t store_packet(store_t store, logic [255:0] fill = '0);
    packet_t packet;
    logic [255:0] header;
    logic [31:0] crc;
    header = '0;
    header[223:80] = fill[223:80];
    header[15] = fill[15];
    header[3:0] = TYPE_STORE;
    header[7:4] = store.source;
    header[14:8] = store.seq;
    header[47:16] = store.addr;
    header[79:48] = store.mask;
    crc = crc32({store.data, header}, 64);
    header[255:224] = crc;
    packet.present = 1'b1;
    packet.two_flits = 1'b1;
    packet.first = header;
    packet.second = store.data;
    return packet;
  endfunction

  function automatic packet_t config_packet(bit write, logic [7:0] address, logic [7:0] tag,
                                            logic [31:0] wdata, logic [255:0] fill = '0);
    packet_t packet;
    logic [255:0] flit;
    flit = '0;
    flit[223:56] = fill[223:56];
    flit[7:5] = fill[7:5];
    flit[3:0] = TYPE_CONFIG;
    flit[4] = write;
    flit[15:8] = address;
    flit[23:16] = tag;
    flit[55:24] = write ? wdata : fill[55:24];
    packet.present = 1'b1;
    packet.two_flits = 1'b0;
    packet.first = seal_flit(flit);
    packet.second = '0;
    return packet;
  endfunction

  function automatic packet_t restart_packet();
    packet_t packet;
    logic [255:0] flit;
    flit = '0;
    flit[3:0] = TYPE_RESTART;
    packet.present = 1'b1;
    packet.two_flits = 1'b0;
    packet.first = seal_flit(flit);
    packet.second = '0;
    return packet;
  endfunction

  function automatic packet_t reserved_packet(logic [3:0] packet_type, logic [255:0] body);
    packet_t packet;
    logic [255:0] flit;
    flit = body;
    flit[3:0] = packet_type;
    packet.present = 1'b1;
    packet.two_flits = 1'b0;
    packet.first = seal_flit(flit);
    packet.second = '0;
    return packet;
  endfunction

  function automatic logic [255:0] random_flit();
    logic [255:0] flit;
    for (int k = 0; k < 8; k++)
      flit[32*k +: 32] = $urandom;
    return flit;
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    case ($urandom % 6)
      0: mask = 32'hFFFF_FFFF;
      1: mask = 32'h0000_FFFF << (8 * ($urandom % 3));
      default: mask = $urandom | (32'h0000_00FF << (8 * ($urandom % 4)));
    endcase
    return mask;
  endfunction

  // merge of one committed run, as the home ports must carry it
  function automatic void merge_run(store_t run[$], ref transfer_t transfers[$]);
    int i;
    i = 0;
    while (i < run.size()) begin
      transfer_t merged;
      int j;
      merged.addr = run[i].addr;
      merged.mask = '0;
      merged.data = '0;
      j = i;
      while (j < run.size() && run[j].addr == run[i].addr) begin
        for (int b = 0; b < 32; b++)
          if (run[j].mask[b])
            merged.data[8*b +: 8] = run[j].data[8*b +: 8];
        merged.mask = merged.mask | run[j].mask;
        j++;
      end
      transfers.push_back(merged);
      i = j;
    end
  endfunction

  function automatic bit transfer_equal(transfer_t a, transfer_t b);
    if (a.addr != b.addr || a.mask != b.mask)
      return 0;
    for (int k = 0; k < 32; k++)
      if (a.mask[k] && a.data[8*k +: 8] != b.data[8*k +: 8])
        return 0;
    return 1;
  endfunction

  // supplier of packets to a link transmitter, called at every even position but 0
  virtual class PacketSource;
    pure virtual function packet_t next_packet(int link);
  endclass

endpackage
