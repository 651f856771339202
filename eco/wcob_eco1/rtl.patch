--- a/rtl/wcob.v
+++ b/rtl/wcob.v
@@ -506,6 +506,7 @@
   // slot tracking and head check
   wire [63:0] window;
   wire [15:0] gap_set;
+  wire [9:0]  gap_last;
   wire [15:0] advance;
   wire [47:0] advance_length;
   wire        run_valid;
@@ -533,6 +534,7 @@
     .run_chosen     (run_chosen),
     .heads          (heads),
     .window         (window),
+    .gap_last       (gap_last),
     .gap_set        (gap_set)
   );
 
@@ -654,6 +656,7 @@
     .status           (link_status),
     .slot_drops       (dropped),
     .gap_set          (gap_set),
+    .gap_last         (gap_last),
     .config_rsp_valid (config_rsp_valid),
     .config_rsp_ready (config_rsp_ready),
     .config_rsp_link  (config_rsp_link),
--- a/rtl/wcob_config_regs.v
+++ b/rtl/wcob_config_regs.v
@@ -17,6 +17,7 @@
   input  wire [27:0]  status,
   input  wire [3:0]   slot_drops,
   input  wire [15:0]  gap_set,
+  output reg  [9:0]   gap_last,
 
   output reg          config_rsp_valid,
   input  wire         config_rsp_ready,
@@ -30,6 +31,7 @@
   localparam [7:0] GAP_STATUS = 8'h02;
   localparam [7:0] LINK_STATUS = 8'h03;
   localparam [7:0] SLOT_DROPS = 8'h04;
+  localparam [7:0] GAP_LIMIT = 8'h05;
 
   // request register
   reg        response_full;
@@ -104,12 +106,21 @@
   wire [2:0]   drops;
   wire [16:0]  drop_sum;
 
+  // GAP_LIMIT is held as the limit minus one, the last count before the bit
+  // is set, so that the timers compare without an adder. A limit from 1 to
+  // 1,024 is taken and any other write is ignored.
+  wire limit_in_range;
+
+  assign limit_in_range = (pending_wdata[31:11] == 21'd0) & (pending_wdata[10:0] != 11'd0)
+                        & (~pending_wdata[10] | (pending_wdata[9:0] == 10'd0));
+
   assign drops = {2'd0, slot_drops[0]} + {2'd0, slot_drops[1]} + {2'd0, slot_drops[2]} + {2'd0, slot_drops[3]};
   assign drop_sum = {1'b0, slot_drop_count} + {14'd0, drops};
 
   always @(posedge clk) begin
     if (!rst_n) begin
       scratch <= 32'd0;
+      gap_last <= 10'd1023;
       gap_status <= 16'd0;
       slot_drop_count <= 16'd0;
       aligned <= 4'd0;
@@ -118,6 +129,9 @@
       if (write_hit[SCRATCH[5:0]]) begin
         scratch <= pending_wdata;
       end
+      if (write_hit[GAP_LIMIT[5:0]] && limit_in_range) begin
+        gap_last <= pending_wdata[9:0] - 10'd1;
+      end
       if (write_hit[GAP_STATUS[5:0]]) begin
         gap_status <= (gap_status & ~pending_wdata[15:0]) | gap_set;
       end else begin
@@ -167,7 +181,7 @@
   always @* begin
     read_data = 32'd0;
     if (pending_addr == IDENT) begin
-      read_data = 32'h5743_0001;
+      read_data = 32'h5743_0002;
     end
     if (pending_addr == SCRATCH) begin
       read_data = scratch;
@@ -181,6 +195,9 @@
     if (pending_addr == SLOT_DROPS) begin
       read_data = {16'd0, slot_drop_count};
     end
+    if (pending_addr == GAP_LIMIT) begin
+      read_data = {21'd0, {1'b0, gap_last} + 11'd1};
+    end
     for (n = 0; n < 20; n = n + 1) begin
       if ({24'd0, pending_addr} == 16 + 8 * (n / 5) + (n % 5)) begin
         read_data = {16'd0, counters[16*n +: 16]};
--- a/rtl/wcob_tracker.v
+++ b/rtl/wcob_tracker.v
@@ -22,6 +22,7 @@
   input  wire [15:0]   advance,
   input  wire [47:0]   advance_length,
   input  wire [15:0]   run_chosen,
+  input  wire [9:0]    gap_last,
 
   output wire [111:0]  heads,
   output wire [63:0]   window,
@@ -143,15 +144,16 @@
         end
       end
 
-      // The timer restarts after reaching 1,024, so a gap that stays open
-      // sets the status bit again every 1,024 cycles.
+      // The bit is set in the cycle whose count reaches the limit, that is
+      // when the timer holds the limit minus one or more, and the timer then
+      // restarts. A limit written below the count sets the bit at once.
       assign waiting = ~stale & ~window_bits[0] & (|slot_valid[64*gs +: 64]);
-      assign gap_set[gs] = waiting & (gap_timer == 10'd1023);
+      assign gap_set[gs] = waiting & (gap_timer >= gap_last);
 
       always @(posedge clk) begin
         if (!rst_n) begin
           gap_timer <= 10'd0;
-        end else if (waiting) begin
+        end else if (waiting && !gap_set[gs]) begin
           gap_timer <= gap_timer + 10'd1;
         end else begin
           gap_timer <= 10'd0;
