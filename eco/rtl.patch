--- a/rtl/top/bpa_command.sv
+++ b/rtl/top/bpa_command.sv
@@ -3,7 +3,9 @@
 // cycles later, so the partition clock runs two cycles ahead of it and the
 // pulse reaches the partition after the AXI write response. A channel is
 // locked from its arming until it is seen IDLE again with no command or frame
-// of its own still on the way.
+// of its own still on the way. A TAP BIST start is taken only while no
+// request from the register file is at clk_core, and an arm in the cycle
+// after any BIST start is refused as one during BIST.
 module bpa_command (
   input  logic            clk,
   input  logic            rst_n,
@@ -90,7 +92,8 @@
   end
 
   assign any_locked = (lock != 4'b0000);
-  assign arm_refused = lock[core_chan] || (seq_state != SEQ_ON) || bist_busy;
+  // bist_start is high in the one cycle between a start and BIST's busy flag
+  assign arm_refused = lock[core_chan] || (seq_state != SEQ_ON) || bist_busy || bist_start;
   assign bist_allowed = (channel_idle == 4'b1111) && !any_locked && !readout_busy && !stream_busy && !bist_busy && !bist_start;
 
   // Command execution and response
@@ -155,7 +158,9 @@
             bist_include <= (seq_state == SEQ_ON);
           end
         endcase
-      end else if (tap_bist_start && bist_allowed) begin
+      end else if (tap_bist_start && bist_allowed && !core_req) begin
+        // A TAP start is dropped while a command or a partition access from
+        // the register file waits for its answer
         bist_start <= 1'b1;
         bist_include <= (seq_state == SEQ_ON);
       end
--- a/rtl/top/bpa_pb_master.sv
+++ b/rtl/top/bpa_pb_master.sv
@@ -2,6 +2,9 @@
 // is not ON, during BIST, or for a sum read of a channel under readout. An
 // accepted access turns its partition clock on two cycles before the request
 // and waits for the acknowledge, or answers SLVERR if the rail is lost first.
+// A sum access taken in the cycle that its channel's readout starts sees the
+// readout one cycle later, in its first PREP cycle, and is refused there,
+// before its request can meet the readout's reads.
 module bpa_pb_master (
   input  logic             clk,
   input  logic             rst_n,
@@ -86,7 +89,12 @@
         end
         PREP: begin
           prep_count <= 1'b0;
-          if (!prep_count) begin
+          if (prep_count && pb_sum && frame_active[channel]) begin
+            state <= DONE;
+            ack <= 1'b1;
+            err <= 1'b1;
+            active <= '0;
+          end else if (!prep_count) begin
             state <= WAIT;
             pb_req <= 4'b0001 << channel;
           end
--- a/rtl/top/bpa_readout.sv
+++ b/rtl/top/bpa_readout.sv
@@ -4,7 +4,12 @@
 // word. Every entry in the pipeline carries its half, so the next channel's
 // frame starts into the other half while the last bins of the previous one
 // are still on their way. The trailer fields stay in registers and the
-// stream sends them after the data words.
+// stream sends them after the data words. A half stays busy until its
+// frame's trailer fields are out (frame_done), the cycle in which the stream
+// marks it full, so no frame starts into it in between. A frame that sees
+// the sequencer leave ON and DRAIN before its trailer is recorded ends with
+// the power-loss status, since its last bins may have passed the clamps
+// after they closed.
 module bpa_readout (
   input  logic            clk,
   input  logic            rst_n,
@@ -161,8 +166,10 @@
           bin <= bin + 10'd1;
         end
       endcase
-      if (close_valid) begin
-        half_busy[close_half] <= 1'b0;
+      // Released with the trailer fields, when the stream marks the half
+      // full, not with the last word's write a cycle before
+      if (frame_done) begin
+        half_busy[frame_half] <= 1'b0;
       end
     end
   end
@@ -177,6 +184,11 @@
     if (issue_close) begin
       half_status[!write_half] <= stop ? stop_status : 2'd0;
     end
+    for (int h = 0; h < 2; h++) begin
+      if (half_busy[h] && !seq_on && !seq_drain) begin
+        half_status[h] <= STATUS_LOSS;
+      end
+    end
   end
 
   // Read port and the entry launched with it
--- a/rtl/top/bpa_top.sv
+++ b/rtl/top/bpa_top.sv
@@ -682,7 +682,9 @@
     .rdata        (pb_rdata_host),
     .seq_on       (seq_on),
     .seq_powered  (seq_on || seq_drain),
-    .bist_busy    (bist_busy),
+    // An access in the cycle of a BIST start is refused as it is one cycle
+    // later
+    .bist_busy    (bist_busy || bist_start),
     .frame_active (frame_active),
     .pb_req       (pb_req),
     .pb_write     (pb_write),
