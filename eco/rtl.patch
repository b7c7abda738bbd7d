--- a/rtl/azov_rs.sv
+++ b/rtl/azov_rs.sv
@@ -133,10 +133,12 @@
   logic [3:0][2:0]              data_source_select;
   logic [3:0]                   data_inject;
   logic                         data_pop;
+  logic [3:0]                   data_refuse;
   logic [3:0]                   request_lane_busy;
   logic [3:0][2:0]              request_source_select;
   logic [3:0]                   request_inject;
   logic                         request_pop;
+  logic [3:0]                   request_refuse;
 
   // injection queues
   logic                         data_head_valid;
@@ -409,6 +411,7 @@
     .offer_dir     (data_offer_dir),
     .offer_target  (data_offer_target),
     .free          (data_free),
+    .refuse        (data_refuse),
     .grant         (data_grant),
     .lane_busy     (data_lane_busy),
     .source_select (data_source_select)
@@ -416,6 +419,7 @@
 
   rs_inject_steer u_data_steer (
     .clk            (fab_clk),
+    .rst_n          (fab_reset_n),
     .occupancy_east (occupancy_data_east),
     .occupancy_west (occupancy_data_west),
     .head_valid     (data_head_valid),
@@ -423,7 +427,8 @@
     .free           (data_free),
     .lane_busy      (data_lane_busy),
     .inject         (data_inject),
-    .pop            (data_pop)
+    .pop            (data_pop),
+    .refuse         (data_refuse)
   );
 
   rs_crossbar #(
@@ -451,6 +456,7 @@
     .offer_dir     (request_offer_dir),
     .offer_target  (request_offer_target),
     .free          (request_free),
+    .refuse        (request_refuse),
     .grant         (request_grant),
     .lane_busy     (request_lane_busy),
     .source_select (request_source_select)
@@ -458,6 +464,7 @@
 
   rs_inject_steer u_request_steer (
     .clk            (fab_clk),
+    .rst_n          (fab_reset_n),
     .occupancy_east (occupancy_request_east),
     .occupancy_west (occupancy_request_west),
     .head_valid     (request_head_valid),
@@ -465,7 +472,8 @@
     .free           (request_free),
     .lane_busy      (request_lane_busy),
     .inject         (request_inject),
-    .pop            (request_pop)
+    .pop            (request_pop),
+    .refuse         (request_refuse)
   );
 
   rs_crossbar #(
--- a/rtl/rs_inject_steer.sv
+++ b/rtl/rs_inject_steer.sv
@@ -2,9 +2,12 @@
 // direction in a register, from the occupancy counts of the cycle before.
 // The head goes to that lane if its slot in the head's direction is free and
 // it takes no lane change, else to the lowest-numbered lane that is
-// available.
+// available. A head that has waited 16 cycles keeps the own lane it had then,
+// and the arbiter refuses lane changes into that lane in the first cycle in
+// which its slot in the head's direction is free, so the head goes in there.
 module rs_inject_steer (
   input  logic            clk,
+  input  logic            rst_n,
   input  logic [3:0][4:0] occupancy_east,
   input  logic [3:0][4:0] occupancy_west,
   input  logic            head_valid,
@@ -12,12 +15,17 @@
   input  logic [3:0][1:0] free,
   input  logic [3:0]      lane_busy,
   output logic [3:0]      inject,
-  output logic            pop
+  output logic            pop,
+  output logic [3:0]      refuse
 );
 
   logic [1:0] own_east;
   logic [1:0] own_west;
   logic [1:0] own_lane;
+  logic [1:0] least_lane;
+  logic [4:0] wait_count;
+  logic       waited;
+  logic [1:0] latched_lane;
   logic [3:0] available;
   logic [3:0] first_available;
 
@@ -39,8 +47,33 @@
     own_west <= least_occupied(occupancy_west);
   end
 
+  // wait counter
+  // It holds at 16, so bit 4 alone tells that the head has waited.
+  assign waited = wait_count[4];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_count <= '0;
+    end else if (pop) begin
+      wait_count <= '0;
+    end else if (head_valid && !waited) begin
+      wait_count <= wait_count + 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!waited) begin
+      latched_lane <= least_lane;
+    end
+  end
+
+  for (genvar lane = 0; lane < 4; lane++) begin : gen_refuse
+    assign refuse[lane] = waited & (latched_lane == 2'(lane)) & free[lane][head_dir];
+  end
+
   // lane choice
-  assign own_lane = head_dir ? own_west : own_east;
+  assign least_lane = head_dir ? own_west : own_east;
+  assign own_lane = waited ? latched_lane : least_lane;
 
   for (genvar lane = 0; lane < 4; lane++) begin : gen_available
     assign available[lane] = free[lane][head_dir] & ~lane_busy[lane];
--- a/rtl/rs_lc_arbiter.sv
+++ b/rtl/rs_lc_arbiter.sv
@@ -3,7 +3,8 @@
 // direction is free there, and each target lane grants one of them in
 // round-robin order of source lane. Below four paths only LC_PATHS target
 // lanes are served in a cycle, scanning from a start that moves to the first
-// target lane refused.
+// target lane refused. A target lane named by refuse takes no lane change in
+// that cycle, which leaves its slot to a starved injection head.
 module rs_lc_arbiter #(
   parameter int LC_PATHS = 4
 ) (
@@ -13,6 +14,7 @@
   input  logic [3:0]      offer_dir,
   input  logic [3:0][1:0] offer_target,
   input  logic [3:0][1:0] free,
+  input  logic [3:0]      refuse,
   output logic [3:0]      grant,
   output logic [3:0]      lane_busy,
   // bit k of target lane t selects source lane (t + 1 + k) mod 4
@@ -34,7 +36,8 @@
       localparam int Source = (target + 1 + k) % 4;
       assign request[target][k] = offer_valid[Source]
                                 & (offer_target[Source] == 2'(target))
-                                & free[target][offer_dir[Source]];
+                                & free[target][offer_dir[Source]]
+                                & ~refuse[target];
     end
 
     assign request_any[target] = |request[target];
