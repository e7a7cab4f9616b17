diff -ruN a/rtl/qai_port_arb.sv b/rtl/qai_port_arb.sv
--- a/rtl/qai_port_arb.sv	2026-12-20 20:27:08.967276514 +0000
+++ b/rtl/qai_port_arb.sv	2026-12-20 20:27:09.265508043 +0000
@@ -17,8 +17,11 @@
   output logic [191:0] out_data,
   output logic         out_last,
   output logic         out_slice,
+  output logic         out_flip,
 
-  input  logic         credit_return
+  input  logic         credit_return,
+
+  input  logic         ddy_active
 );
 
   localparam logic [1:0] CREDITS = 2'd2;   // entries of the port FIFO
@@ -29,6 +32,8 @@
   logic       have_credit;
   logic       pick_far;
   logic       take;
+  logic       near_first;        // next near beat is beat 0
+  logic       far_first;         // next far beat is beat 0
 
   // RESET
   always_ff @(posedge clk) begin
@@ -72,6 +77,27 @@
     out_slice <= pick_far;
   end
 
+  // DDY CONVENTION
+  // The flags follow the beats of each slice through the output register, and the port FIFO
+  // inverts bit 191 of a beat with out_flip as it takes the beat in, one cycle after the beat
+  // has left its slice. The convention changes only in an idle cycle, which comes at least two
+  // cycles after the last beat of any quad has left its slice (the retirement and the slot counts
+  // are registered), so every beat of a burst takes the convention of its quad.
+  always_ff @(posedge clk) begin
+    if (!rst_n_q) begin
+      near_first <= 1'b1;
+      far_first <= 1'b1;
+    end else if (out_valid) begin
+      if (out_slice) begin
+        far_first <= out_last;
+      end else begin
+        near_first <= out_last;
+      end
+    end
+  end
+
+  assign out_flip = ddy_active && !(out_slice ? far_first : near_first);
+
   // CHECKS
   // Four reset edges fill this register, which a short low pulse from a random start cannot do.
   logic [63:0] checks_armed_q;
diff -ruN a/rtl/qai_port_fifo.sv b/rtl/qai_port_fifo.sv
--- a/rtl/qai_port_fifo.sv	2026-12-20 20:27:08.967303524 +0000
+++ b/rtl/qai_port_fifo.sv	2026-12-20 20:27:09.266749587 +0000
@@ -8,6 +8,7 @@
   input  logic [191:0] in_data,
   input  logic         in_last,
   input  logic         in_slice,
+  input  logic         in_flip,
   output logic         credit_return,
 
   output logic         attr_valid,
@@ -32,6 +33,7 @@
   logic [1:0]         entry_write;
   logic [1:0]         entry_gclk;
   logic               out_gclk;
+  logic [191:0]       entry_in;
 
   // RESET
   always_ff @(posedge clk) begin
@@ -69,6 +71,9 @@
   end
 
   // ENTRIES
+  // in_flip inverts the sign of ddy in a beat of the y-up convention.
+  assign entry_in = {in_data[191] ^ in_flip, in_data[190:0]};
+
   // The gate is the only enable of the data registers. While it is open for reset or scan
   // shift they load their inputs, which nothing reads then.
   for (genvar i = 0; i < 2; i++) begin : g_entry
@@ -83,7 +88,7 @@
     logic [ENTRY_WIDTH-1:0] data_q;
 
     always_ff @(posedge entry_gclk[i]) begin
-      data_q <= {in_slice, in_last, in_data};
+      data_q <= {in_slice, in_last, entry_in};
     end
 
     assign entry_data[i] = data_q;
diff -ruN a/rtl/qai_regs.sv b/rtl/qai_regs.sv
--- a/rtl/qai_regs.sv	2026-12-20 20:27:08.967394070 +0000
+++ b/rtl/qai_regs.sv	2026-12-20 20:27:08.977277225 +0000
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
--- a/rtl/qai_steer.sv	2026-12-20 20:27:08.967644343 +0000
+++ b/rtl/qai_steer.sv	2026-12-20 20:27:08.977408291 +0000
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
--- a/rtl/qai_top.sv	2026-12-20 20:27:08.967758624 +0000
+++ b/rtl/qai_top.sv	2026-12-20 20:27:09.267205478 +0000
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
@@ -418,6 +422,7 @@
   logic [3:0][BEAT_W-1:0] arb_data;
   logic [3:0]             arb_last;
   logic [3:0]             arb_slice;
+  logic [3:0]             arb_flip;
   logic [3:0]             port_credit;
   logic [3:0]             beats_sent;
   logic [3:0]             attr_valid;
@@ -441,7 +446,9 @@
     .out_data      (arb_data[0]),
     .out_last      (arb_last[0]),
     .out_slice     (arb_slice[0]),
-    .credit_return (port_credit[0])
+    .out_flip      (arb_flip[0]),
+    .credit_return (port_credit[0]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port0 (
@@ -452,6 +459,7 @@
     .in_data       (arb_data[0]),
     .in_last       (arb_last[0]),
     .in_slice      (arb_slice[0]),
+    .in_flip       (arb_flip[0]),
     .credit_return (port_credit[0]),
     .attr_valid    (attr_valid[0]),
     .attr_data     (attr_data[0]),
@@ -476,7 +484,9 @@
     .out_data      (arb_data[1]),
     .out_last      (arb_last[1]),
     .out_slice     (arb_slice[1]),
-    .credit_return (port_credit[1])
+    .out_flip      (arb_flip[1]),
+    .credit_return (port_credit[1]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port1 (
@@ -487,6 +497,7 @@
     .in_data       (arb_data[1]),
     .in_last       (arb_last[1]),
     .in_slice      (arb_slice[1]),
+    .in_flip       (arb_flip[1]),
     .credit_return (port_credit[1]),
     .attr_valid    (attr_valid[1]),
     .attr_data     (attr_data[1]),
@@ -511,7 +522,9 @@
     .out_data      (arb_data[2]),
     .out_last      (arb_last[2]),
     .out_slice     (arb_slice[2]),
-    .credit_return (port_credit[2])
+    .out_flip      (arb_flip[2]),
+    .credit_return (port_credit[2]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port2 (
@@ -522,6 +535,7 @@
     .in_data       (arb_data[2]),
     .in_last       (arb_last[2]),
     .in_slice      (arb_slice[2]),
+    .in_flip       (arb_flip[2]),
     .credit_return (port_credit[2]),
     .attr_valid    (attr_valid[2]),
     .attr_data     (attr_data[2]),
@@ -546,7 +560,9 @@
     .out_data      (arb_data[3]),
     .out_last      (arb_last[3]),
     .out_slice     (arb_slice[3]),
-    .credit_return (port_credit[3])
+    .out_flip      (arb_flip[3]),
+    .credit_return (port_credit[3]),
+    .ddy_active    (ddy_active)
   );
 
   qai_port_fifo u_port3 (
@@ -557,6 +573,7 @@
     .in_data       (arb_data[3]),
     .in_last       (arb_last[3]),
     .in_slice      (arb_slice[3]),
+    .in_flip       (arb_flip[3]),
     .credit_return (port_credit[3]),
     .attr_valid    (attr_valid[3]),
     .attr_data     (attr_data[3]),
@@ -648,6 +665,7 @@
     .block_idle       (block_idle),
     .tile_pending     (tile_pending),
     .tile_active      (tile_active),
+    .ddy_active       (ddy_active),
     .slice_reset_done (slice_reset_done),
     .quad_accept      (quad_accept),
     .plane_accept     (plane_accept),
@@ -655,6 +673,7 @@
     .stall_events     (slice_stall_event),
     .beats_sent       (beats_sent),
     .tile_size_code   (tile_size_code),
+    .ddy_up           (ddy_up),
     .core_ready       (core_ready)
   );
 
