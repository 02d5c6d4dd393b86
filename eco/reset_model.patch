--- a/model/ncm_model_pkg.sv
+++ b/model/ncm_model_pkg.sv
@@ -75,11 +75,13 @@
   cell_t cell_list [CELLS];
   config_t staged;
 
-  // Replica staging
+  // Replica staging, and the RDATA writes dropped while it has no word selected
+  bit staging_selected;
   bit staging_sss;
   bit [5:0] staging_address;
   int staging_position;
   bit [255:0] staging_word;
+  int replica_dropped;
 
   // Half-received SEED
   bit seed_pending;
@@ -113,6 +115,7 @@
     clear_cell_list();
     staged.detect = '0;
     seed_pending = 0;
+    staging_selected = 0;
     staging_sss = 0;
     staging_address = '0;
     staging_position = 0;
@@ -122,6 +125,7 @@
     build_tables();
     core_reset();
     staging_word = '0;
+    replica_dropped = 0;
     staged = '0;
     run_config = '0;
     for (int c = 0; c < CELLS; c++)
@@ -152,11 +156,17 @@
       REG_DETECT_LOW: staged.detect[7:0] = data;
       REG_DETECT_HIGH: staged.detect[15:8] = data;
       REG_RSEL: begin
+        staging_selected = 1;
         staging_sss = data[7];
         staging_address = data[5:0];
         staging_position = 0;
       end
-      REG_RDATA: replica_byte(data);
+      REG_RDATA: begin
+        if (staging_selected)
+          replica_byte(data);
+        else
+          replica_dropped++;
+      end
       default: ;
     endcase
   endfunction
