diff -ruN a/rtl/qai_port_fifo.sv b/rtl/qai_port_fifo.sv
--- a/rtl/qai_port_fifo.sv	2026-12-21 00:03:46.787544792 +0000
+++ b/rtl/qai_port_fifo.sv	2026-12-21 00:04:01.842546124 +0000
@@ -8,6 +8,7 @@
   input  logic [191:0] in_data,
   input  logic         in_last,
   input  logic         in_slice,
+  input  logic         ddy_copy,
   output logic         credit_return,
 
   output logic         attr_valid,
@@ -32,6 +33,10 @@
   logic [1:0]         entry_write;
   logic [1:0]         entry_gclk;
   logic               out_gclk;
+  logic               near_first;
+  logic               far_first;
+  logic               in_flip;
+  logic [191:0]       entry_in;
 
   // RESET
   always_ff @(posedge clk) begin
@@ -68,6 +73,28 @@
     end
   end
 
+  // DDY CONVENTION
+  // Under the y-up convention the sign bit of ddy (bit 191) is inverted in every beat but beat 0
+  // as the beat is written into an entry. The flags say whether the next beat of each slice is
+  // its beat 0: a burst's last beat sets the flag of its slice, any other beat clears it. ddy_copy
+  // is the convention in use, carried down the spine (qai_top), and it is steady whenever a beat
+  // is written.
+  always_ff @(posedge clk) begin
+    if (in_reset) begin
+      near_first <= 1'b1;
+      far_first <= 1'b1;
+    end else if (push) begin
+      if (in_slice) begin
+        far_first <= in_last;
+      end else begin
+        near_first <= in_last;
+      end
+    end
+  end
+
+  assign in_flip = ddy_copy && !(in_slice ? far_first : near_first);
+  assign entry_in = {in_data[191] ^ in_flip, in_data[190:0]};
+
   // ENTRIES
   // The gate is the only enable of the data registers. While it is open for reset or scan
   // shift they load their inputs, which nothing reads then.
@@ -83,7 +110,7 @@
     logic [ENTRY_WIDTH-1:0] data_q;
 
     always_ff @(posedge entry_gclk[i]) begin
-      data_q <= {in_slice, in_last, in_data};
+      data_q <= {in_slice, in_last, entry_in};
     end
 
     assign entry_data[i] = data_q;
diff -ruN a/rtl/qai_regs.sv b/rtl/qai_regs.sv
--- a/rtl/qai_regs.sv	2026-12-21 00:03:46.787621106 +0000
+++ b/rtl/qai_regs.sv	2026-12-21 00:03:46.792925055 +0000
@@ -16,6 +16,7 @@
   input  logic        block_idle,
   input  logic        tile_pending,
   input  logic [1:0]  tile_active,
+  input  logic        ddy_active,
   input  logic [7:0]  slice_reset_done,
 
   input  logic        quad_accept,
@@ -25,6 +26,7 @@
   input  logic [3:0]  beats_sent,
 
   output logic [1:0]  tile_size_code,
+  output logic        ddy_up,
   output logic        core_ready
 );
 
@@ -33,6 +35,7 @@
   logic        start;
   logic        refused;
   logic [31:0] read_value;
+  logic        change_pending;
   logic        clear;
 
   logic        quad_event;
@@ -79,6 +82,8 @@
   end
 
   // DECODE
+  assign change_pending = tile_pending || (ddy_up != ddy_active);
+
   always_comb begin
     read_value = 32'd0;
     refused = access_write;
@@ -87,11 +92,11 @@
         read_value = ID_VALUE;
       end
       REG_CONTROL: begin
-        read_value = {30'd0, tile_size_code};
+        read_value = {29'd0, ddy_up, tile_size_code};
         refused = access_write && (access_wdata[1:0] == 2'd3);
       end
       REG_STATUS: begin
-        read_value = {20'd0, slice_reset_done, tile_active, tile_pending, block_idle};
+        read_value = {19'd0, ddy_active, slice_reset_done, tile_active, change_pending, block_idle};
       end
       REG_COUNTER_CLEAR: begin
         refused = 1'b0;
@@ -128,8 +133,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
       tile_size_code <= 2'd1;
+      ddy_up <= 1'b0;
     end else if (start && access_write && !refused && (access_addr == REG_CONTROL)) begin
       tile_size_code <= access_wdata[1:0];
+      ddy_up <= access_wdata[2];
     end
   end
 
diff -ruN a/rtl/qai_steer.sv b/rtl/qai_steer.sv
--- a/rtl/qai_steer.sv	2026-12-21 00:03:46.787944699 +0000
+++ b/rtl/qai_steer.sv	2026-12-21 00:03:46.793037944 +0000
@@ -17,9 +17,11 @@
 
   // CONTROL AND STATUS
   input  logic [1:0]             tile_size_code,
+  input  logic                   ddy_up,
   output logic                   block_idle,
   output logic                   tile_pending,
   output logic [1:0]             tile_active,
+  output logic                   ddy_active,
   output logic                   quad_accept,        // registered pulse per quad accepted
 
   // SLOT TRACKER
@@ -264,20 +266,24 @@
   // TILE SIZE CHANGE
   // A new tile size is taken only while nothing is in the block, so that one position never
   // maps to two slices. Quads in the output and spine stages are already counted in the slot
-  // counts, and the stage valids cover the cycle that the registered zero flag lags.
+  // counts, and the stage valids cover the cycle that the registered zero flag lags. The ddy
+  // convention is taken in the same cycle, when no beat of an older quad is left in a slice.
   logic idle;
   logic idle_q;
+  logic ddy_active_q;
 
   assign idle = (count_q == 2'd0) & (out_valid_q == '0) & (row_valid_q == '0) & counts_zero;
 
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
       tile_active_q <= 2'd1;
+      ddy_active_q <= 1'b0;
       idle_q <= 1'b0;
     end else begin
       idle_q <= idle;
       if (idle) begin
         tile_active_q <= tile_size_code;
+        ddy_active_q <= ddy_up;
       end
     end
   end
@@ -285,6 +291,7 @@
   assign block_idle = idle_q;
   assign tile_active = tile_active_q;
   assign tile_pending = tile_size_code != tile_active_q;
+  assign ddy_active = ddy_active_q;
 
   // ACCEPT PULSE
   logic quad_accept_q;
diff -ruN a/rtl/qai_top.sv b/rtl/qai_top.sv
--- a/rtl/qai_top.sv	2026-12-21 00:03:46.788047903 +0000
+++ b/rtl/qai_top.sv	2026-12-21 01:41:05.448213271 +0000
@@ -110,9 +110,11 @@
   // STEERING
   logic        link_enable;
   logic [1:0]  tile_size_code;
+  logic        ddy_up;
   logic        block_idle;
   logic        tile_pending;
   logic [1:0]  tile_active;
+  logic        ddy_active;
   logic        quad_accept;
   logic [2:0]  plane_seq_next;
   logic [2:0]  plane_release_seq;
@@ -134,9 +136,11 @@
     .slice_reset_done  (slice_reset_done),
     .link_enable       (link_enable),
     .tile_size_code    (tile_size_code),
+    .ddy_up            (ddy_up),
     .block_idle        (block_idle),
     .tile_pending      (tile_pending),
     .tile_active       (tile_active),
+    .ddy_active        (ddy_active),
     .quad_accept       (quad_accept),
     .plane_seq_next    (plane_seq_next),
     .plane_release_seq (plane_release_seq),
@@ -413,6 +417,24 @@
   // The top's own chains are stitched after placement, like the slices'.
   assign scan_out[35:32] = 4'b0000;
 
+  // DDY CONVENTION COPY
+  // The convention in use is read by the port FIFOs in the south band through a copy that is
+  // DDY_STAGES cycles behind ddy_active, one register every third of the way down the spine.
+  // ddy_active changes only in an idle cycle, when no quad is in the block and every beat of an
+  // older quad is in a port FIFO. A quad accepted in or after that cycle reaches a port FIFO no
+  // sooner than 38 cycles after its acceptance (5 to its issue in the merge window, 31 from issue
+  // to beat 0 in the output stage, 2 through the arbiter's register into the FIFO), so every
+  // stage holds the convention in use whenever a beat enters a FIFO. The stages have no reset: the
+  // steering clears ddy_active in the first cycle of a core reset, which lasts at least eight
+  // cycles, so they are clear before it ends.
+  localparam int DDY_STAGES = 3;
+
+  logic [DDY_STAGES-1:0] ddy_copy_q;
+
+  always_ff @(posedge clk) begin
+    ddy_copy_q <= {ddy_copy_q[DDY_STAGES-2:0], ddy_active};
+  end
+
   // PORT ARBITERS AND FIFOS
   logic [3:0]             arb_valid;
   logic [3:0][BEAT_W-1:0] arb_data;
@@ -452,6 +474,7 @@
     .in_data       (arb_data[0]),
     .in_last       (arb_last[0]),
     .in_slice      (arb_slice[0]),
+    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
     .credit_return (port_credit[0]),
     .attr_valid    (attr_valid[0]),
     .attr_data     (attr_data[0]),
@@ -487,6 +510,7 @@
     .in_data       (arb_data[1]),
     .in_last       (arb_last[1]),
     .in_slice      (arb_slice[1]),
+    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
     .credit_return (port_credit[1]),
     .attr_valid    (attr_valid[1]),
     .attr_data     (attr_data[1]),
@@ -522,6 +546,7 @@
     .in_data       (arb_data[2]),
     .in_last       (arb_last[2]),
     .in_slice      (arb_slice[2]),
+    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
     .credit_return (port_credit[2]),
     .attr_valid    (attr_valid[2]),
     .attr_data     (attr_data[2]),
@@ -557,6 +582,7 @@
     .in_data       (arb_data[3]),
     .in_last       (arb_last[3]),
     .in_slice      (arb_slice[3]),
+    .ddy_copy      (ddy_copy_q[DDY_STAGES-1]),
     .credit_return (port_credit[3]),
     .attr_valid    (attr_valid[3]),
     .attr_data     (attr_data[3]),
@@ -648,6 +674,7 @@
     .block_idle       (block_idle),
     .tile_pending     (tile_pending),
     .tile_active      (tile_active),
+    .ddy_active       (ddy_active),
     .slice_reset_done (slice_reset_done),
     .quad_accept      (quad_accept),
     .plane_accept     (plane_accept),
@@ -655,6 +682,7 @@
     .stall_events     (slice_stall_event),
     .beats_sent       (beats_sent),
     .tile_size_code   (tile_size_code),
+    .ddy_up           (ddy_up),
     .core_ready       (core_ready)
   );
 
