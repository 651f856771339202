// Configuration register block.
// The capture registers of the four links are served one per cycle in
// round-robin order. A served request waits in the request register and is
// carried out when the two-entry response queue has room, so config_rsp_ready
// only pops the queue and never reaches a register write. A link's request
// stays masked for the cycle after it was taken, while the capture register
// beside the link clears.
module wcob_config_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [3:0]   request_valid,
  input  wire [195:0] request,
  output reg  [3:0]   request_taken,

  input  wire [27:0]  status,
  input  wire [3:0]   slot_drops,
  input  wire [15:0]  gap_set,

  output reg          config_rsp_valid,
  input  wire         config_rsp_ready,
  output reg  [1:0]   config_rsp_link,
  output reg  [7:0]   config_rsp_tag,
  output reg  [31:0]  config_rsp_data
);

  localparam [7:0] IDENT = 8'h00;
  localparam [7:0] SCRATCH = 8'h01;
  localparam [7:0] GAP_STATUS = 8'h02;
  localparam [7:0] LINK_STATUS = 8'h03;
  localparam [7:0] SLOT_DROPS = 8'h04;

  // request register
  reg        response_full;
  reg        pending;
  reg  [1:0] pending_link;
  reg        pending_write;
  reg  [7:0] pending_addr;
  reg  [31:0] pending_wdata;
  reg  [7:0] pending_tag;
  reg  [1:0] pointer;
  wire       execute;
  wire       accept;
  wire [3:0] offered;
  reg  [3:0] grant;
  reg  [1:0] grant_link;
  integer    k;
  integer    l;

  assign execute = pending & ~response_full;
  assign accept = ~pending | execute;
  assign offered = request_valid & ~request_taken;

  always @* begin
    grant = 4'd0;
    grant_link = 2'd0;
    for (k = 3; k >= 0; k = k - 1) begin
      l = ({30'd0, pointer} + k) % 4;
      if (offered[l]) begin
        grant = 4'd1 << l;
        grant_link = l[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pointer <= 2'd0;
      request_taken <= 4'd0;
    end else begin
      if (accept) begin
        pending <= |offered;
      end
      request_taken <= accept ? grant : 4'd0;
      if (accept && (|offered)) begin
        pointer <= grant_link + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      pending_link <= grant_link;
      {pending_write, pending_addr, pending_wdata, pending_tag} <= request[49*grant_link +: 49];
    end
  end

  // writes
  wire        write_now;
  wire [63:0] write_hit;

  assign write_now = execute & pending_write & (pending_addr[7:6] == 2'd0);
  assign write_hit = {63'd0, write_now} << pending_addr[5:0];

  // registers and counters
  reg  [31:0]  scratch;
  reg  [15:0]  gap_status;
  reg  [15:0]  slot_drop_count;
  reg  [3:0]   aligned;
  reg  [3:0]   restarted;
  wire [319:0] counters;
  wire [2:0]   drops;
  wire [16:0]  drop_sum;

  assign drops = {2'd0, slot_drops[0]} + {2'd0, slot_drops[1]} + {2'd0, slot_drops[2]} + {2'd0, slot_drops[3]};
  assign drop_sum = {1'b0, slot_drop_count} + {14'd0, drops};

  always @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
      gap_status <= 16'd0;
      slot_drop_count <= 16'd0;
      aligned <= 4'd0;
      restarted <= 4'd0;
    end else begin
      if (write_hit[SCRATCH[5:0]]) begin
        scratch <= pending_wdata;
      end
      if (write_hit[GAP_STATUS[5:0]]) begin
        gap_status <= (gap_status & ~pending_wdata[15:0]) | gap_set;
      end else begin
        gap_status <= gap_status | gap_set;
      end
      if (write_hit[SLOT_DROPS[5:0]]) begin
        slot_drop_count <= {13'd0, drops};
      end else if (drop_sum[16]) begin
        slot_drop_count <= 16'hffff;
      end else begin
        slot_drop_count <= drop_sum[15:0];
      end
      aligned <= {status[21], status[14], status[7], status[0]};
      restarted <= {status[22], status[15], status[8], status[1]};
    end
  end

  // link counters: CRC errors, alignment losses, overflows, store drops, config drops
  genvar gl;
  genvar gn;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : link
      for (gn = 0; gn < 5; gn = gn + 1) begin : counter
        localparam integer ADDRESS = 16 + 8 * gl + gn;
        localparam integer EVENT = 7 * gl + gn + 2;
        reg [15:0] count;

        always @(posedge clk) begin
          if (!rst_n) begin
            count <= 16'd0;
          end else if (write_hit[ADDRESS]) begin
            count <= {15'd0, status[EVENT]};
          end else if (status[EVENT] && count != 16'hffff) begin
            count <= count + 16'd1;
          end
        end

        assign counters[16*(5*gl + gn) +: 16] = count;
      end
    end
  endgenerate

  // read data
  reg [31:0] read_data;
  integer    n;

  always @* begin
    read_data = 32'd0;
    if (pending_addr == IDENT) begin
      read_data = 32'h5743_0001;
    end
    if (pending_addr == SCRATCH) begin
      read_data = scratch;
    end
    if (pending_addr == GAP_STATUS) begin
      read_data = {16'd0, gap_status};
    end
    if (pending_addr == LINK_STATUS) begin
      read_data = {24'd0, restarted, aligned};
    end
    if (pending_addr == SLOT_DROPS) begin
      read_data = {16'd0, slot_drop_count};
    end
    for (n = 0; n < 20; n = n + 1) begin
      if ({24'd0, pending_addr} == 16 + 8 * (n / 5) + (n % 5)) begin
        read_data = {16'd0, counters[16*n +: 16]};
      end
    end
  end

  // response queue, head in the port registers
  reg  [1:0]  response_count;
  reg  [41:0] second;
  wire [41:0] response;
  wire        response_pop;
  wire [1:0]  after_pop;
  wire [1:0]  count_next;
  wire        load_head;
  wire        load_second;
  wire        head_clk;
  wire        second_clk;

  assign response = {pending_link, pending_tag, pending_write ? 32'd0 : read_data};
  assign response_pop = config_rsp_valid & config_rsp_ready;
  assign after_pop = response_count - {1'b0, response_pop};
  assign count_next = after_pop + {1'b0, execute};
  assign load_head = (response_pop & (response_count == 2'd2)) | (execute & (after_pop == 2'd0));
  assign load_second = execute & (after_pop == 2'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      response_count <= 2'd0;
      response_full <= 1'b0;
      config_rsp_valid <= 1'b0;
    end else begin
      response_count <= count_next;
      response_full <= count_next == 2'd2;
      config_rsp_valid <= count_next != 2'd0;
    end
  end

  wcob_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  wcob_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // With two responses queued the head can only refill from the second, so
  // the select does not wait for config_rsp_ready.
  always @(posedge head_clk) begin
    {config_rsp_link, config_rsp_tag, config_rsp_data} <= (response_count == 2'd2) ? second : response;
  end

  always @(posedge second_clk) begin
    second <= response;
  end

endmodule
