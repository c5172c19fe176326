The first head read of a pose taken into an empty queue no longer waits behind the write of a second pose
taken in the next cycle: pose ready also drops for the cycle after such a take. The burst probe then holds
the first pose of a burst to the latency of a lone pose at every slot phase, and the burst's second and
third poses to the edges that the interface specification gives for them.

diff -ru a/rtl/hyp_queue.sv b/rtl/hyp_queue.sv
--- a/rtl/hyp_queue.sv
+++ b/rtl/hyp_queue.sv
@@ -26,6 +26,7 @@
   localparam int POSE_COUNT = 240;
 
   logic [1:0]   slot;
+  logic         pose_take;
   logic         in_valid;
   logic [255:0] in_data;
   logic [5:0]   tail;
@@ -52,11 +53,13 @@
   end
 
   // input register behind the pins
+  assign pose_take = dsp_pose_valid && dsp_pose_ready;
+
   always_ff @(posedge clk) begin
     if (rst_port) begin
       in_valid <= 1'b0;
     end else begin
-      in_valid <= dsp_pose_valid && dsp_pose_ready;
+      in_valid <= pose_take;
     end
     in_data <= dsp_pose_data;
   end
@@ -94,13 +97,15 @@
   end
 
   // ready drops in the cycle before a head read so that the read finds a free cycle; it leaves room for
-  // a pose taken in the cycle that it falls, so at most 64 poses wait in the macro and the head register
+  // a pose taken in the cycle that it falls, so at most 64 poses wait in the macro and the head register.
+  // A pose taken into an empty queue also drops it for the next cycle, because a second pose written in
+  // the cycle after the first one's write would push the first head read back by a cycle.
   always_ff @(posedge clk) begin
     if (rst_port) begin
       dsp_pose_ready <= 1'b0;
     end else begin
       dsp_pose_ready <= init_done && stored_next + 7'(head_valid_next) + 7'(read_now) <= 7'd62
-                        && !(stored_next != 7'd0 && !head_valid_next && !read_now);
+                        && !((stored_next != 7'd0 || pose_take) && !head_valid_next && !read_now);
     end
   end
 
diff -ru a/tb/maputo_cta_tb.sv b/tb/maputo_cta_tb.sv
--- a/tb/maputo_cta_tb.sv
+++ b/tb/maputo_cta_tb.sv
@@ -2719,9 +2719,8 @@
                      ACCEPT_TO_READ + last_read + 16 + DECISION_TO_SCORE, ACCEPT_TO_READ + last_read + 19 + DECISION_TO_SCORE));
     end
 
-    // a burst into the empty queue must start at once; the second pose's write
-    // delays the head read by a cycle, so at one phase the first pose scores a
-    // cycle after the worst lone pose (first read 11 cycles after its take)
+    // a burst into the empty queue must start at once, with the first pose's
+    // latency within that of a lone pose at every phase
     for (int phase = 0; phase < 4; phase++) begin
       pose_accept_ns.delete();
       score_ns.delete();
@@ -2733,10 +2732,20 @@
       pose_phase = -1;
       result_wait(2000, $sformatf("burst of poses at phase %0d", phase));
       burst[phase] = pose_accept_ns.size() > 0 && score_ns.size() > 0 ? cycles_between(pose_accept_ns[0], score_ns[0]) : -1;
+
+      // ready is low for one cycle after the take into the empty queue
+      if (pose_accept_ns.size() < 3) begin
+        fail($sformatf("burst at phase %0d: %0d poses taken", phase, pose_accept_ns.size()));
+      end else if (cycles_between(pose_accept_ns[0], pose_accept_ns[1]) != 3
+                   || cycles_between(pose_accept_ns[1], pose_accept_ns[2]) != 1) begin
+        fail($sformatf("burst at phase %0d: second and third poses taken %0d and %0d cycles after the first, not 3 and 4",
+                       phase, cycles_between(pose_accept_ns[0], pose_accept_ns[1]),
+                       cycles_between(pose_accept_ns[0], pose_accept_ns[2])));
+      end
     end
     $display("first pose of a burst: latency %0d %0d %0d %0d cycles by phase", burst[0], burst[1], burst[2], burst[3]);
     for (int phase = 0; phase < 4; phase++) begin
-      if (burst[phase] < least || burst[phase] > most + 1) begin
+      if (burst[phase] < least || burst[phase] > most) begin
         fail($sformatf("the first pose of a burst at phase %0d scored after %0d cycles, a lone pose after %0d to %0d", phase,
                        burst[phase], least, most));
       end
