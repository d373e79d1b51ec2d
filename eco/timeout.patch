--- a/rtl/epoch_resync.v
+++ b/rtl/epoch_resync.v
@@ -3,6 +3,8 @@
 // arrive in sequence. A hit's local epoch is the one value in L-2 to L+3 whose low bits match its tag, so its
 // global epoch is E plus that step; the two tags outside the window, and every hit of an unlocked link, are
 // dropped here. A locked link joins the progress minimum once E is after the closed-up-to epoch.
+// marker_moves flags a marker whose low two bits differ from L: for a locked link that keeps lock it is a
+// marker of L+1 or L+2, which restarts the link-silence count; a repeat of L does not.
 module epoch_resync (
     input  wire        clk,
     input  wire        rst_n,
@@ -20,6 +22,7 @@
     output reg  [15:0] global_epoch,
     output reg         locked,
     output reg         joined,
+    output wire        marker_moves,
     output wire        drop
 );
 
@@ -86,6 +89,8 @@
 
     assign drop = hit_valid && !(locked && in_window);
 
+    assign marker_moves = marker_valid && (payload[1:0] != local_epoch[1:0]);
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             out_valid <= 1'b0;
--- a/rtl/link_group.v
+++ b/rtl/link_group.v
@@ -119,6 +119,25 @@
         .write_data   (write_data)
     );
 
+    // Prescaler of the link-silence timeout, free-running on the free clock: its ticks are the edges on which
+    // it wraps, 128, 256, 384 and so on after the logic leaves reset. Both tick strobes are registered, since
+    // they cross the band to all four links.
+    reg  [6:0] silence_prescaler;
+    reg        silence_tick;
+    reg        silence_tick_next;
+
+    always @(posedge clk or negedge functional_rst_n) begin
+        if (!functional_rst_n) begin
+            silence_prescaler <= 7'd0;
+            silence_tick      <= 1'b0;
+            silence_tick_next <= 1'b0;
+        end else begin
+            silence_prescaler <= silence_prescaler + 7'd1;
+            silence_tick      <= (silence_prescaler == 7'd126);
+            silence_tick_next <= (silence_prescaler == 7'd125);
+        end
+    end
+
     // Link columns
     genvar link;
     generate
@@ -141,6 +160,8 @@
                 .free_bucket    (free_bucket[3*link +: 3]),
                 .size_epoch     (size_lookup_epoch),
                 .read_epoch     (read_lookup_epoch),
+                .silence_tick   (silence_tick),
+                .silence_tick_next (silence_tick_next),
                 .write_enable   (write_enable[link]),
                 .write_addr     (write_addr[9*link +: 9]),
                 .write_data     (sram_write_data[32*link +: 32]),
--- a/rtl/link_pipeline.v
+++ b/rtl/link_pipeline.v
@@ -1,6 +1,8 @@
 // Link pipeline: input stage, decoder, epoch resynchronizer, holding FIFO and bucket writer of one link.
 // The whole column after the west-edge register runs on its own gated clock, which is enabled whenever a
 // word, a held hit, a pending event or a write from the configuration or the compactor is present.
+// A locked link loses lock on the fourth tick of the group's prescaler after its last forward marker (a marker
+// that locked it or moved L to L+1 or L+2): 385 to 512 cycles after the resynchronizer took that marker.
 module link_pipeline #(
     parameter [1:0] LINK_INDEX = 2'd0,
     parameter       HOLD_DEPTH = 8
@@ -19,6 +21,8 @@
     input  wire [2:0]                  free_bucket,
     input  wire [15:0]                 size_epoch,
     input  wire [15:0]                 read_epoch,
+    input  wire                        silence_tick,
+    input  wire                        silence_tick_next,
     output wire                        write_enable,
     output wire [8:0]                  write_addr,
     output wire [31:0]                 write_data,
@@ -65,6 +69,8 @@
     wire [15:0]             global_epoch;
     wire                    locked;
     wire                    resync_drop;
+    wire                    marker_moves;
+    wire                    silence_timeout;
 
     wire                    writer_valid;
     wire [15:0]             writer_epoch;
@@ -83,7 +89,7 @@
     // Column clock; it also runs in reset, so that every register sees a clock edge while rst_n is low
     assign link_active = !rst_n || input_valid || transport_valid || decoded_hit || decoded_marker || invalid_word ||
                          resync_valid || held_any || writer_valid || write_enable || event_pending ||
-                         config_write || free_strobe || (locked && !joined);
+                         config_write || free_strobe || (locked && !joined) || silence_timeout;
 
     clock_gate u_clock_gate (
         .clk         (clk),
@@ -146,7 +152,7 @@
         .marker_valid  (decoded_marker),
         .payload       (decoded_payload),
         .marker_global (decoded_global),
-        .unlock        (config_write),
+        .unlock        (config_write || silence_timeout),
         .closed_epoch  (closed_epoch),
         .start_seen    (start_seen),
         .out_valid     (resync_valid),
@@ -155,9 +161,36 @@
         .global_epoch  (global_epoch),
         .locked        (locked),
         .joined        (joined),
+        .marker_moves  (marker_moves),
         .drop          (resync_drop)
     );
 
+    // Link-silence timeout, on the free clock, since link_clk stops while a locked link is silent.
+    // The count of ticks is held at zero while the link is unlocked, so a configuration write, which unlocks
+    // the link, clears it too, and the marker that locks the link starts it. A marker that moves L restarts
+    // it; a repeat of L, a hit or an invalid word does not. The expiry flop is set on the edge before the
+    // fourth tick, so that the unlock, and the edge of link_clk that it needs, come on that tick.
+    // It acts only while the link is still locked: a marker that lost the lock on that edge keeps its place
+    // as the first of a new pair.
+    reg [1:0] silence_ticks;
+    reg       silence_expire;
+    wire      silence_restart = !locked || marker_moves;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            silence_ticks  <= 2'd0;
+            silence_expire <= 1'b0;
+        end else if (silence_restart) begin
+            silence_ticks  <= 2'd0;
+            silence_expire <= 1'b0;
+        end else begin
+            silence_ticks  <= silence_ticks + {1'b0, silence_tick};
+            silence_expire <= silence_tick_next && (silence_ticks == 2'd3);
+        end
+    end
+
+    assign silence_timeout = silence_expire && locked;
+
     holding_fifo #(
         .HOLD_DEPTH (HOLD_DEPTH)
     ) u_hold (
