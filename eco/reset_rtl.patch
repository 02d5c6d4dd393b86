--- a/rtl/biwa_ncm.sv
+++ b/rtl/biwa_ncm.sv
@@ -120,6 +120,8 @@
   logic [7:0]         ring_data;
   logic               ring_acknowledge;
   logic               ring_released;
+  logic               ring_lost;
+  logic               ring_lost_seen;
 
   // core reset
   ncm_reset_sync u_core_reset (
@@ -333,6 +335,8 @@
     .ring_data        (ring_data),
     .ring_acknowledge (ring_acknowledge),
     .ring_released    (ring_released),
+    .ring_lost        (ring_lost),
+    .ring_lost_seen   (ring_lost_seen),
     .load_active      (load_active),
     .timing_gain      (timing_gain),
     .frequency_gain   (frequency_gain),
@@ -363,7 +367,9 @@
     .run_active        (run_active),
     .snapshot_complete (snapshot_complete),
     .capturing         (capturing),
-    .core_reset        (reset)
+    .core_reset        (reset),
+    .core_lost         (ring_lost),
+    .core_lost_seen    (ring_lost_seen)
   );
 
   // The flow stitches the scan chains, so the RTL leaves the chain ends open.
--- a/rtl/ncm_config.sv
+++ b/rtl/ncm_config.sv
@@ -2,7 +2,8 @@
 // stable. The request is synchronized, the acknowledge follows it without reset, and a write is taken
 // on the rising edge of the synchronized request outside reset and while the ring is out of its reset.
 // Writes land in the staged registers, which are copied to the active set when a RUN is taken, or in
-// the replica staging word.
+// the replica staging word. The lost flag tells the ring of every core reset and every dropped RDATA
+// write, so that the ring sets its overrun bit for them.
 module ncm_config
   import ncm_pkg::*;
 (
@@ -16,6 +17,8 @@
   input  logic [7:0]    ring_data,
   output logic          ring_acknowledge,
   input  logic          ring_released,
+  output logic          ring_lost,
+  input  logic          ring_lost_seen,
 
   // active configuration of the run
   input  logic          load_active,
@@ -36,6 +39,9 @@
 
   logic         request_sync;
   logic         ring_ready;
+  logic         lost_seen_sync;
+  logic         replica_selected;
+  logic         replica_drop;
   logic         write_strobe;
   logic         write_valid;
   logic [6:0]   write_address;
@@ -77,6 +83,26 @@
 
   assign write_strobe = request_sync & ~ring_acknowledge & ring_ready & ~reset;
 
+  // Lost flag: the core reset sets it and holds it, and so does an RDATA write with no word selected,
+  // which is dropped. The ring holds its overrun bit set while it sees the flag and hands the flag back
+  // through its synchronizer. The flag falls once the core is out of reset, the ring has seen it and
+  // the ring guard is open again, so it also covers the writes that the guard drops just after a core
+  // reset, and a flag raised in a ring reset waits for the ring to leave it.
+  ncm_sync u_lost_seen_sync (
+    .clk      (clk),
+    .reset    (1'b0),
+    .async_in (ring_lost_seen),
+    .sync_out (lost_seen_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    if (reset || replica_drop) begin
+      ring_lost <= 1'b1;
+    end else if (lost_seen_sync && ring_ready) begin
+      ring_lost <= 1'b0;
+    end
+  end
+
   // write capture
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -178,6 +204,20 @@
     end
   end
 
+  // Replica word selection: the core reset leaves no word selected, so that the rest of a stream that
+  // the reset cut lands nowhere. RDATA writes are dropped until an RSEL write is taken, and each sets
+  // the lost flag. The staging word's bytes still load, but no word is written from them before an
+  // RSEL write has cleared the byte position.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      replica_selected <= 1'b0;
+    end else if (write_valid && write_address == REGISTER_RSEL) begin
+      replica_selected <= 1'b1;
+    end
+  end
+
+  assign replica_drop = write_valid && write_address == REGISTER_RDATA && !replica_selected;
+
   // replica staging position
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -191,7 +231,7 @@
         replica_request <= 1'b0;
       end
 
-      if (write_valid && write_address == REGISTER_RDATA) begin
+      if (write_valid && write_address == REGISTER_RDATA && replica_selected) begin
         byte_position <= byte_position + 5'd1;
         if (byte_position == 5'd31) begin
           replica_request <= 1'b1;
--- a/rtl/ncm_ring.sv
+++ b/rtl/ncm_ring.sv
@@ -1,7 +1,8 @@
 // The ring node forwards every byte one cycle later, with the hop count of byte 0 decremented. A frame
 // whose hop count arrives as zero is taken. A read puts the register value into byte 3, and a write
 // goes to the core through a four-phase request and acknowledge, or sets the overrun bit if the
-// crossing is still busy.
+// crossing is still busy. The core's lost flag, raised by every core reset and every dropped RDATA
+// write, holds the overrun bit set while the ring sees it, and goes back to the core as seen.
 module ncm_ring
   import ncm_pkg::*;
 (
@@ -26,7 +27,9 @@
   input  logic       run_active,
   input  logic       snapshot_complete,
   input  logic       capturing,
-  input  logic       core_reset
+  input  logic       core_reset,
+  input  logic       core_lost,
+  output logic       core_lost_seen
 );
 
   logic       ring_reset;
@@ -35,6 +38,7 @@
   logic       snapshot_complete_sync;
   logic       capturing_sync;
   logic       core_reset_sync;
+  logic       lost_sync;
 
   logic [1:0] byte_count;
   logic       frame_taken;
@@ -95,6 +99,17 @@
     .sync_out (core_reset_sync)
   );
 
+  // The lost flag's synchronizer has no reset, so that the flag is seen back in the core during a
+  // ring reset too; overrun then takes the flag once the ring's reset ends.
+  ncm_sync u_lost_sync (
+    .clk      (ring_clk),
+    .reset    (1'b0),
+    .async_in (core_lost),
+    .sync_out (lost_sync)
+  );
+
+  assign core_lost_seen = lost_sync;
+
   assign status = {3'b000, core_reset_sync, overrun, capturing_sync, snapshot_complete_sync,
                    run_active_sync};
 
@@ -174,6 +189,11 @@
       end else if (frame_write) begin
         request <= 1'b1;
       end
+
+      // a core reset or a dropped RDATA write: set while the flag is seen, whatever the frame
+      if (lost_sync) begin
+        overrun <= 1'b1;
+      end
     end
   end
 
--- a/rtl/ncm_scheduler.sv
+++ b/rtl/ncm_scheduler.sv
@@ -108,6 +108,7 @@
   logic [6:0]  seed_beam;
   logic [17:0] seed_timing;
   logic        seed_half;
+  logic        reset_previous;
   logic [6:0]  seed_write_beam;
   logic [41:0] seed_write_word;
 
@@ -237,9 +238,18 @@
   end
 
   // Each SEED writes both context words in the two cycles after its second word, so back-to-back
-  // SEEDs never overlap.
+  // SEEDs never overlap. A first word written at the reset's first edge is followed by the second,
+  // so that a SEED writes both words or neither: the word, beam and address registers have no reset.
+  // Only the first reset edge can find a SEED half written, and from the second on the reset alone
+  // decides, which also brings unknown start states to idle.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_previous <= reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset && !reset_previous && seed_write && !seed_half) begin
+      seed_half <= 1'b1;
+    end else if (reset) begin
       seed_write <= 1'b0;
       seed_half <= 1'b0;
     end else if (seed_second_word) begin
--- a/rtl/ncm_tracking.sv
+++ b/rtl/ncm_tracking.sv
@@ -87,6 +87,7 @@
 
   // update engine
   engine_state_t engine_state;
+  logic          reset_previous;
   logic        engine_slot;
   logic [3:0]  multiply_step;
   logic [34:0] measurement;
@@ -224,8 +225,21 @@
   end
 
   // engine sequence
+  // A timing word written at the reset's first edge is followed by the RSRP word, so that a beam's
+  // context holds either its old words or the whole update. The RSRP word waits in reset only while a
+  // SEED writes, which ends within two cycles. The operands and results that it takes have no reset,
+  // and the engine's clock gate is open in reset. From the second reset edge on nothing else holds
+  // the state, which also brings unknown start states to idle.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_previous <= reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset && !reset_previous && engine_state == ENGINE_WRITE_TIMING && engine_grant) begin
+      engine_state <= ENGINE_WRITE_RSRP;
+    end else if (reset && engine_state == ENGINE_WRITE_RSRP && seed_write) begin
+      engine_state <= ENGINE_WRITE_RSRP;
+    end else if (reset) begin
       engine_state <= ENGINE_IDLE;
       multiply_step <= '0;
     end else begin
