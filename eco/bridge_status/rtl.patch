diff --git a/rtl/config_bridge.sv b/rtl/config_bridge.sv
index 4be7cf5..38e87a9 100644
--- a/rtl/config_bridge.sv
+++ b/rtl/config_bridge.sv
@@ -31,6 +31,7 @@ module config_bridge (
   logic       request;
   logic       acknowledge;
   logic       access_open;
+  logic       request_seen;
   logic       delivered;
   logic [1:0] cfg_req_history;
 
@@ -77,16 +78,26 @@ module config_bridge (
     cfg_req_history <= {cfg_req_history[0], cfg_req};
   end
 
+  // Note a request seen with both resets released
+  // The access is in progress from that edge even while the bridge holds it back for
+  // the previous acknowledge, so a clk reset after it must abort the access.
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_reset_n || !cfg_req)
+      request_seen <= 1'b0;
+    else if (core_reset_n)
+      request_seen <= 1'b1;
+  end
+
   // Track the open access
-  // The synchronized cfg_clk reset releases two edges after cfg_rst_n rises,
-  // so the reset takes cfg_req from two edges back. A request that was high at
-  // the last edge before cfg_rst_n rose stays open and is answered as aborted.
+  // The synchronized cfg_clk reset releases two edges after cfg_rst_n rises. A
+  // request high at the last edge before cfg_rst_n rose and at both edges since is
+  // the one held through the reset, so it stays open and is answered as aborted.
   always_ff @(posedge cfg_clk) begin
     if (!cfg_reset_n)
-      access_open <= cfg_req_history[1] && cfg_req;
+      access_open <= cfg_req_history[1] && cfg_req_history[0] && cfg_req;
     else if (!cfg_req)
       access_open <= 1'b0;
-    else if (forward)
+    else if (forward || (request_seen && !core_reset_n))
       access_open <= 1'b1;
   end
 
diff --git a/rtl/plaice_ie.sv b/rtl/plaice_ie.sv
index b14e818..53adef3 100644
--- a/rtl/plaice_ie.sv
+++ b/rtl/plaice_ie.sv
@@ -240,7 +240,7 @@ module plaice_ie
     .scan_en         (scan_en),
     .step_start      (step_start),
     .sweep_complete  (sweep_complete),
-    .swept           (swept),
+    .status_swept    (swept),
     .halo_filled     (halo_filled),
     .home_filled     (home_filled),
     .halo_count      (halo_count),
@@ -267,7 +267,8 @@ module plaice_ie
     .drain_taken     (drain_taken),
     .drain_pending   (drain_pending),
     .drain_accepted  (drain_accepted),
-    .drain_held_next (drain_held_next)
+    .drain_held_next (drain_held_next),
+    .drain_held_cell (force_index[7:5])
   );
 
   // Split the slots over the lanes, even slots on lane 0
diff --git a/rtl/sweep_sequencer.sv b/rtl/sweep_sequencer.sv
index cb868bc..bb2f270 100644
--- a/rtl/sweep_sequencer.sv
+++ b/rtl/sweep_sequencer.sv
@@ -12,7 +12,7 @@ module sweep_sequencer
   input  logic                            scan_en,
   input  logic                            step_start,
   output logic                            sweep_complete,
-  output logic [7:0]                      swept,
+  output logic [7:0]                      status_swept,
 
   input  logic [63:0]                     halo_filled,
   input  logic [7:0]                      home_filled,
@@ -44,7 +44,8 @@ module sweep_sequencer
   input  logic                            drain_taken,
   input  logic                            drain_pending,
   input  logic                            drain_accepted,
-  input  logic                            drain_held_next
+  input  logic                            drain_held_next,
+  input  logic [2:0]                      drain_held_cell
 );
 
   localparam int TAG_BITS = $clog2(SLOTS + NEIGHBORS * CELL_ATOMS + 1);
@@ -122,6 +123,7 @@ module sweep_sequencer
   end
 
   // Pick the lowest unswept eligible cell
+  logic [7:0] swept;
   logic [7:0] candidates;
   logic [2:0] candidate;
 
@@ -488,6 +490,11 @@ module sweep_sequencer
     end
   end
 
+  // Show a cell swept once its last force word is accepted
+  // The sequencer moves on when the drain takes that word, which may then wait at the
+  // force port. A swept cell whose word is held there can only be the held word's cell.
+  assign status_swept = swept & ~({8{drain_pending}} & (8'b1 << drain_held_cell));
+
   // Set up the cell, its groups and the drain count
   always_ff @(posedge clk) begin
     if (state == WAIT) begin
