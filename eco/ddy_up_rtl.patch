diff -ruN a/rtl/qai_port_arb.sv b/rtl/qai_port_arb.sv
--- a/rtl/qai_port_arb.sv	2026-12-20 18:31:04.016664038 +0000
+++ b/rtl/qai_port_arb.sv	2026-12-20 18:31:04.020244984 +0000
@@ -18,7 +18,9 @@
   output logic         out_last,
   output logic         out_slice,
 
-  input  logic         credit_return
+  input  logic         credit_return,
+
+  input  logic         ddy_active
 );
 
   localparam logic [1:0] CREDITS = 2'd2;   // entries of the port FIFO
@@ -29,6 +31,9 @@
   logic       have_credit;
   logic       pick_far;
   logic       take;
+  logic       near_first;        // next near beat is beat 0
+  logic       far_first;         // next far beat is beat 0
+  logic       ddy_flip;
 
   // RESET
   always_ff @(posedge clk) begin
@@ -55,6 +60,21 @@
     end
   end
 
+  // BURST START
+  always_ff @(posedge clk) begin
+    if (!rst_n_q) begin
+      near_first <= 1'b1;
+      far_first <= 1'b1;
+    end else begin
+      if (near_take) begin
+        near_first <= near_last;
+      end
+      if (far_take) begin
+        far_first <= far_last;
+      end
+    end
+  end
+
   // OUTPUT REGISTER
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
@@ -64,10 +84,16 @@
     end
   end
 
+  // The ddy convention is applied as a beat leaves its slice. A quad retires only after its last
+  // beat has left and the convention changes only while the block is idle, so a burst always
+  // carries the convention of its quad.
+  assign ddy_flip = ddy_active && !(pick_far ? far_first : near_first);
+
   // The data register loads the selected slice every cycle. It is read only with out_valid,
   // and both slices hold their beat until it is taken, so it toggles little.
   always_ff @(posedge clk) begin
-    out_data <= pick_far ? far_data : near_data;
+    out_data[190:0] <= pick_far ? far_data[190:0] : near_data[190:0];
+    out_data[191] <= (pick_far ? far_data[191] : near_data[191]) ^ ddy_flip;
     out_last <= pick_far ? far_last : near_last;
     out_slice <= pick_far;
   end
diff -ruN a/rtl/qai_regs.sv b/rtl/qai_regs.sv
--- a/rtl/qai_regs.sv	2026-12-20 18:31:04.016794312 +0000
+++ b/rtl/qai_regs.sv	2026-12-20 18:31:04.020384392 +0000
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
--- a/rtl/qai_steer.sv	2026-12-20 18:31:04.017040059 +0000
+++ b/rtl/qai_steer.sv	2026-12-20 18:31:04.020642508 +0000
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
--- a/rtl/qai_top.sv	2026-12-20 18:31:04.017126418 +0000
+++ b/rtl/qai_top.sv	2026-12-20 18:31:04.020741526 +0000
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
@@ -441,7 +445,8 @@
     .out_data      (arb_data[0]),
     .out_last      (arb_last[0]),
     .out_slice     (arb_slice[0]),
-    .credit_return (port_credit[0])
+    .credit_return (port_credit[0]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port0 (
@@ -476,7 +481,8 @@
     .out_data      (arb_data[1]),
     .out_last      (arb_last[1]),
     .out_slice     (arb_slice[1]),
-    .credit_return (port_credit[1])
+    .credit_return (port_credit[1]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port1 (
@@ -511,7 +517,8 @@
     .out_data      (arb_data[2]),
     .out_last      (arb_last[2]),
     .out_slice     (arb_slice[2]),
-    .credit_return (port_credit[2])
+    .credit_return (port_credit[2]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port2 (
@@ -546,7 +553,8 @@
     .out_data      (arb_data[3]),
     .out_last      (arb_last[3]),
     .out_slice     (arb_slice[3]),
-    .credit_return (port_credit[3])
+    .credit_return (port_credit[3]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port3 (
@@ -648,6 +656,7 @@
     .block_idle       (block_idle),
     .tile_pending     (tile_pending),
     .tile_active      (tile_active),
+    .ddy_active       (ddy_active),
     .slice_reset_done (slice_reset_done),
     .quad_accept      (quad_accept),
     .plane_accept     (plane_accept),
@@ -655,6 +664,7 @@
     .stall_events     (slice_stall_event),
     .beats_sent       (beats_sent),
     .tile_size_code   (tile_size_code),
+    .ddy_up           (ddy_up),
     .core_ready       (core_ready)
   );
 
