// Receive stage placed beside the south pins of one link partition.
// Stores enter a two-entry skid under a registered store_ready and leave over
// the long hop to the link FIFO, one per credit that the FIFO returns.
// Configuration requests wait in one capture register until the register
// block takes them, and the status outputs are registered here, so that every
// signal starts the hop from a flop.
module wcob_link_receive (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         store_valid,
  output reg          store_ready,
  input  wire [3:0]   store_source,
  input  wire [6:0]   store_seq,
  input  wire [31:0]  store_addr,
  input  wire [31:0]  store_mask,
  input  wire [255:0] store_data,

  output wire         send_valid,
  output wire [334:0] send_store,
  input  wire         send_credit,

  input  wire         config_valid,
  output reg          config_ready,
  input  wire         config_write,
  input  wire [7:0]   config_addr,
  input  wire [31:0]  config_wdata,
  input  wire [7:0]   config_tag,
  output reg          request_valid,
  output reg  [48:0]  request,
  input  wire         request_taken,

  input  wire         status_aligned,
  input  wire         status_restarted,
  input  wire         status_align_loss,
  input  wire         status_crc_error,
  input  wire         status_overflow,
  input  wire         status_store_drop,
  input  wire         status_config_drop,
  output reg  [6:0]   status
);

  // store skid
  reg  [1:0]   skid_count;
  reg          write_pointer;
  reg          read_pointer;
  reg  [1:0]   fifo_credits;
  reg  [334:0] skid_entry0;
  reg  [334:0] skid_entry1;
  wire         push;
  wire         send;
  wire [1:0]   count_next;
  wire [1:0]   bank;
  wire [3:0]   store_bank;
  wire [334:0] store_word;
  wire         entry0_clk;
  wire         entry1_clk;

  assign push = store_valid & store_ready;
  assign send = (skid_count != 2'd0) & (fifo_credits != 2'd0);
  assign count_next = skid_count + {1'b0, push} - {1'b0, send};
  assign bank = store_seq[1:0] + store_source[1:0];
  assign store_bank = 4'd1 << bank;
  assign store_word = {store_bank, store_source, store_seq, store_addr, store_mask, store_data};

  wcob_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (push & ~write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  wcob_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (push & write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    skid_entry0 <= store_word;
  end

  always @(posedge entry1_clk) begin
    skid_entry1 <= store_word;
  end

  // The FIFO at the far end is empty after reset, so the skid starts with all
  // three credits.
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fifo_credits <= 2'd3;
      store_ready <= 1'b0;
    end else begin
      skid_count <= count_next;
      store_ready <= count_next != 2'd2;
      fifo_credits <= fifo_credits - {1'b0, send} + {1'b0, send_credit};
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (send) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign send_valid = send;
  assign send_store = read_pointer ? skid_entry1 : skid_entry0;

  // configuration capture
  wire config_push;
  wire request_valid_next;
  wire request_clk;

  assign config_push = config_valid & config_ready;
  assign request_valid_next = config_push | (request_valid & ~request_taken);

  wcob_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (config_push),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    request <= {config_write, config_addr, config_wdata, config_tag};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      config_ready <= ~request_valid_next;
    end
  end

  // status
  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 7'd0;
    end else begin
      status <= {status_config_drop, status_store_drop, status_overflow, status_align_loss,
                 status_crc_error, status_restarted, status_aligned};
    end
  end

endmodule
