--- a/model/ncm_model_pkg.sv
+++ b/model/ncm_model_pkg.sv
@@ -21,6 +21,8 @@
   localparam bit [6:0] REG_FSTEP_HIGH = 7'h02;
   localparam bit [6:0] REG_SSS_LOW = 7'h03;
   localparam bit [6:0] REG_SSS_HIGH = 7'h04;
+  localparam bit [6:0] REG_DETECT_LOW = 7'h05;
+  localparam bit [6:0] REG_DETECT_HIGH = 7'h06;
   localparam bit [6:0] REG_COEF = 7'h10;
   localparam bit [6:0] REG_RSEL = 7'h40;
   localparam bit [6:0] REG_RDATA = 7'h41;
@@ -32,6 +34,7 @@
     bit [15:0] fstep;
     bit [9:0] sss_offset;
     bit [15:0][15:0] coef;
+    bit [15:0] detect;
   } config_t;
 
   typedef struct packed {
@@ -108,6 +111,7 @@
 
   function automatic void core_reset();
     clear_cell_list();
+    staged.detect = '0;
     seed_pending = 0;
     staging_sss = 0;
     staging_address = '0;
@@ -145,6 +149,8 @@
       REG_FSTEP_HIGH: staged.fstep[15:8] = data;
       REG_SSS_LOW: staged.sss_offset[7:0] = data;
       REG_SSS_HIGH: staged.sss_offset[9:8] = data[1:0];
+      REG_DETECT_LOW: staged.detect[7:0] = data;
+      REG_DETECT_HIGH: staged.detect[15:8] = data;
       REG_RSEL: begin
         staging_sss = data[7];
         staging_address = data[5:0];
@@ -393,6 +399,11 @@
     return frequency + 24'(offset);
   endfunction
 
+  // A track beam whose peak lies below DETECT x 2^19 keeps its timing and frequency
+  function automatic bit below_detect(longint measured, bit [15:0] detect);
+    return measured < (longint'(detect) <<< 19);
+  endfunction
+
   // Layer-3 RSRP filter
 
   function automatic bit [34:0] rsrp_filter(bit [34:0] filtered, longint measured, bit [15:0] coef);
@@ -443,6 +454,9 @@
     if (entry.acquire) begin
       result.updated.timing = acquire_timing(result.peak.peak_offset);
       result.updated.frequency = acquire_frequency(state.frequency, offset);
+    end else if (below_detect(result.peak.peak_energy, cfg.detect)) begin
+      result.updated.timing = state.timing;
+      result.updated.frequency = state.frequency;
     end else begin
       result.updated.timing = track_timing(state.timing, result.peak.peak_offset, cfg.timing_shift);
       result.updated.frequency = track_frequency(state.frequency, offset, cfg.frequency_shift);
