--- a/rtl/biwa_ncm.sv
+++ b/rtl/biwa_ncm.sv
@@ -109,6 +109,7 @@
   logic [15:0]        frequency_step;
   logic [9:0]         sss_offset;
   logic [255:0]       coefficients;
+  logic [15:0]        detect;
   logic               replica_request;
   logic               replica_memory;
   logic [5:0]         replica_address;
@@ -309,6 +310,7 @@
     .frequency_gain       (frequency_gain),
     .frequency_step       (frequency_step),
     .coefficients         (coefficients),
+    .detect               (detect),
     .seed_write           (seed_write),
     .seed_address         (seed_address),
     .seed_data            (seed_data),
@@ -337,6 +339,7 @@
     .frequency_step   (frequency_step),
     .sss_offset       (sss_offset),
     .coefficients     (coefficients),
+    .detect           (detect),
     .replica_request  (replica_request),
     .replica_memory   (replica_memory),
     .replica_address  (replica_address),
--- a/rtl/ncm_config.sv
+++ b/rtl/ncm_config.sv
@@ -24,6 +24,7 @@
   output logic [15:0]   frequency_step,
   output logic [9:0]    sss_offset,
   output logic [255:0]  coefficients,
+  output logic [15:0]   detect,
 
   // replica staging
   output logic          replica_request,
@@ -44,6 +45,7 @@
   logic [15:0]  staged_frequency_step;
   logic [9:0]   staged_sss_offset;
   logic [255:0] staged_coefficients;
+  logic [15:0]  staged_detect;
 
   logic         write_clk;
 
@@ -133,6 +135,24 @@
     end
   end
 
+  // DETECT, which the core reset clears so that a controller that never writes it sees no hold. The
+  // write gate is open in reset, so the clear reaches it.
+  always_ff @(posedge write_clk) begin
+    if (reset) begin
+      staged_detect[7:0] <= '0;
+    end else if (write_valid && write_address == REGISTER_DETECT_LOW) begin
+      staged_detect[7:0] <= write_data;
+    end
+  end
+
+  always_ff @(posedge write_clk) begin
+    if (reset) begin
+      staged_detect[15:8] <= '0;
+    end else if (write_valid && write_address == REGISTER_DETECT_HIGH) begin
+      staged_detect[15:8] <= write_data;
+    end
+  end
+
   // coefficient i low byte at 0x10 + 2i, high byte at 0x11 + 2i
   assign coefficient_write = write_valid && write_address >= REGISTER_COEF_FIRST
                              && write_address <= REGISTER_COEF_LAST;
@@ -154,6 +174,7 @@
       frequency_step <= staged_frequency_step;
       sss_offset <= staged_sss_offset;
       coefficients <= staged_coefficients;
+      detect <= staged_detect;
     end
   end
 
--- a/rtl/ncm_pkg.sv
+++ b/rtl/ncm_pkg.sv
@@ -19,6 +19,8 @@
   localparam logic [6:0] REGISTER_FSTEP_HIGH = 7'h02;
   localparam logic [6:0] REGISTER_SSS_LOW = 7'h03;
   localparam logic [6:0] REGISTER_SSS_HIGH = 7'h04;
+  localparam logic [6:0] REGISTER_DETECT_LOW = 7'h05;
+  localparam logic [6:0] REGISTER_DETECT_HIGH = 7'h06;
   localparam logic [6:0] REGISTER_COEF_FIRST = 7'h10;
   localparam logic [6:0] REGISTER_COEF_LAST = 7'h2F;
   localparam logic [6:0] REGISTER_RSEL = 7'h40;
--- a/rtl/ncm_tracking.sv
+++ b/rtl/ncm_tracking.sv
@@ -33,6 +33,7 @@
   input  logic [3:0]         frequency_gain,
   input  logic [15:0]        frequency_step,
   input  logic [255:0]       coefficients,
+  input  logic [15:0]        detect,
 
   // context memory users
   input  logic               seed_write,
@@ -115,6 +116,7 @@
   logic [17:0] timing_new;
   logic [23:0] frequency_new;
   logic [34:0] rsrp_new;
+  logic        hold;
   logic [3:0]  exponent;
   logic [3:0]  exponent_next;
   logic [19:0] mantissa;
@@ -312,6 +314,14 @@
     end
   end
 
+  // A track beam whose peak lies below DETECT x 2^19 keeps its timing and frequency. The threshold's
+  // low 19 bits are zero, so the compare needs only the measurement's top 16 bits.
+  always_ff @(posedge engine_clk) begin
+    if (engine_state == ENGINE_PREPARE) begin
+      hold <= ~acquire & (measurement[34:19] < detect);
+    end
+  end
+
   // loop gains
   always_ff @(posedge engine_clk) begin
     if (engine_state == ENGINE_SHIFT) begin
@@ -340,6 +350,9 @@
           timing_new <= position_timing[17:0];
         end
         frequency_new <= frequency + 24'(frequency_error);
+      end else if (hold) begin
+        timing_new <= timing;
+        frequency_new <= frequency;
       end else begin
         if (timing_sum < 0) begin
           timing_new <= '0;
