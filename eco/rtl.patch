--- a/rtl/azov_rs.sv
+++ b/rtl/azov_rs.sv
@@ -133,10 +133,16 @@
   logic [3:0][2:0]              data_source_select;
   logic [3:0]                   data_inject;
   logic                         data_pop;
+  logic [3:0]                   data_hold_lane;
+  logic                         data_hold_dir;
+  logic [3:0][1:0]              data_free_lc;
   logic [3:0]                   request_lane_busy;
   logic [3:0][2:0]              request_source_select;
   logic [3:0]                   request_inject;
   logic                         request_pop;
+  logic [3:0]                   request_hold_lane;
+  logic                         request_hold_dir;
+  logic [3:0][1:0]              request_free_lc;
 
   // injection queues
   logic                         data_head_valid;
@@ -400,6 +406,14 @@
   assign scan_out[71:56] = '0;
 
   // data channel: arbiter, steering, crossbar
+  // A refused target lane shows no free slot to lane changes.
+  rs_lc_refuse u_data_refuse (
+    .free      (data_free),
+    .hold_lane (data_hold_lane),
+    .hold_dir  (data_hold_dir),
+    .free_lc   (data_free_lc)
+  );
+
   rs_lc_arbiter #(
     .LC_PATHS (LC_PATHS)
   ) u_data_arbiter (
@@ -408,7 +422,7 @@
     .offer_valid   (data_offer_valid),
     .offer_dir     (data_offer_dir),
     .offer_target  (data_offer_target),
-    .free          (data_free),
+    .free          (data_free_lc),
     .grant         (data_grant),
     .lane_busy     (data_lane_busy),
     .source_select (data_source_select)
@@ -416,6 +430,7 @@
 
   rs_inject_steer u_data_steer (
     .clk            (fab_clk),
+    .rst_n          (fab_reset_n),
     .occupancy_east (occupancy_data_east),
     .occupancy_west (occupancy_data_west),
     .head_valid     (data_head_valid),
@@ -423,7 +438,9 @@
     .free           (data_free),
     .lane_busy      (data_lane_busy),
     .inject         (data_inject),
-    .pop            (data_pop)
+    .pop            (data_pop),
+    .hold_lane      (data_hold_lane),
+    .hold_dir       (data_hold_dir)
   );
 
   rs_crossbar #(
@@ -442,6 +459,14 @@
   );
 
   // request channel: arbiter, steering, crossbar
+  // A refused target lane shows no free slot to lane changes.
+  rs_lc_refuse u_request_refuse (
+    .free      (request_free),
+    .hold_lane (request_hold_lane),
+    .hold_dir  (request_hold_dir),
+    .free_lc   (request_free_lc)
+  );
+
   rs_lc_arbiter #(
     .LC_PATHS (LC_PATHS)
   ) u_request_arbiter (
@@ -450,7 +475,7 @@
     .offer_valid   (request_offer_valid),
     .offer_dir     (request_offer_dir),
     .offer_target  (request_offer_target),
-    .free          (request_free),
+    .free          (request_free_lc),
     .grant         (request_grant),
     .lane_busy     (request_lane_busy),
     .source_select (request_source_select)
@@ -458,6 +483,7 @@
 
   rs_inject_steer u_request_steer (
     .clk            (fab_clk),
+    .rst_n          (fab_reset_n),
     .occupancy_east (occupancy_request_east),
     .occupancy_west (occupancy_request_west),
     .head_valid     (request_head_valid),
@@ -465,7 +491,9 @@
     .free           (request_free),
     .lane_busy      (request_lane_busy),
     .inject         (request_inject),
-    .pop            (request_pop)
+    .pop            (request_pop),
+    .hold_lane      (request_hold_lane),
+    .hold_dir       (request_hold_dir)
   );
 
   rs_crossbar #(
--- a/rtl/rs_inject_steer.sv
+++ b/rtl/rs_inject_steer.sv
@@ -2,9 +2,14 @@
 // direction in a register, from the occupancy counts of the cycle before.
 // The head goes to that lane if its slot in the head's direction is free and
 // it takes no lane change, else to the lowest-numbered lane that is
-// available.
+// available. A head that has waited 16 cycles keeps the own lane and the
+// direction it had then, and names that lane to the lane-change arbiter
+// (hold_lane, hold_dir), which refuses lane changes into it in the first
+// cycle in which its slot in that direction is free, so the head goes in
+// there.
 module rs_inject_steer (
   input  logic            clk,
+  input  logic            rst_n,
   input  logic [3:0][4:0] occupancy_east,
   input  logic [3:0][4:0] occupancy_west,
   input  logic            head_valid,
@@ -12,12 +17,20 @@
   input  logic [3:0][1:0] free,
   input  logic [3:0]      lane_busy,
   output logic [3:0]      inject,
-  output logic            pop
+  output logic            pop,
+  output logic [3:0]      hold_lane,
+  output logic            hold_dir
 );
 
   logic [1:0] own_east;
   logic [1:0] own_west;
   logic [1:0] own_lane;
+  logic [4:0] wait_count;
+  logic       waited;
+  logic [1:0] latched_lane;
+  logic       latched_dir;
+  logic [1:0] east_lane;
+  logic [1:0] west_lane;
   logic [3:0] available;
   logic [3:0] first_available;
 
@@ -39,8 +52,58 @@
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
+  // Until the head has waited, its own lane is the least occupied one, and
+  // from then on the latched one, so the register takes the own lane each
+  // cycle.
+  always_ff @(posedge clk) begin
+    latched_lane <= own_lane;
+  end
+
+  // The head stays the same while it waits, so its direction is latched
+  // with its lane, and the refusal reads registers and the free slots only.
+  always_ff @(posedge clk) begin
+    if (!waited) begin
+      latched_dir <= head_dir;
+    end
+  end
+
+  for (genvar lane = 0; lane < 4; lane++) begin : gen_hold
+    assign hold_lane[lane] = waited & (latched_lane == 2'(lane));
+  end
+
+  assign hold_dir = latched_dir;
+
   // lane choice
-  assign own_lane = head_dir ? own_west : own_east;
+  // A head that has waited takes its latched lane in either direction.
+  rs_lane_hold u_hold_east (
+    .lane     (own_east),
+    .latched  (latched_lane),
+    .hold     (waited),
+    .lane_out (east_lane)
+  );
+
+  rs_lane_hold u_hold_west (
+    .lane     (own_west),
+    .latched  (latched_lane),
+    .hold     (waited),
+    .lane_out (west_lane)
+  );
+
+  assign own_lane = head_dir ? west_lane : east_lane;
 
   for (genvar lane = 0; lane < 4; lane++) begin : gen_available
     assign available[lane] = free[lane][head_dir] & ~lane_busy[lane];
@@ -63,3 +126,18 @@
   assign pop = |inject;
 
 endmodule
+
+// The own lane of one direction, or the latched lane while the head has
+// waited. Kept as a module of its own, so that its output stays a net of the
+// netlist.
+(* keep_hierarchy *)
+module rs_lane_hold (
+  input  logic [1:0] lane,
+  input  logic [1:0] latched,
+  input  logic       hold,
+  output logic [1:0] lane_out
+);
+
+  assign lane_out = hold ? latched : lane;
+
+endmodule
--- a/rtl/rs_lc_arbiter.sv
+++ b/rtl/rs_lc_arbiter.sv
@@ -128,3 +128,25 @@
   assign lane_busy = serve;
 
 endmodule
+
+// Lane changes' view of the free slots in the ECO revision. A lane named by
+// hold_lane is refused to lane changes, in both directions, in a cycle in
+// which its slot in direction hold_dir is free, which leaves that slot to a
+// starved injection head. Kept as a module of its own, so that its outputs
+// stay nets of the netlist.
+(* keep_hierarchy *)
+module rs_lc_refuse (
+  input  logic [3:0][1:0] free,
+  input  logic [3:0]      hold_lane,
+  input  logic            hold_dir,
+  output logic [3:0][1:0] free_lc
+);
+
+  logic [3:0] refuse;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
+    assign refuse[lane] = hold_lane[lane] & free[lane][hold_dir];
+    assign free_lc[lane] = free[lane] & {2{~refuse[lane]}};
+  end
+
+endmodule
