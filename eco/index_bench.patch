diff -ruN a/tb/gumiho_ann_tb_pkg.sv b/tb/gumiho_ann_tb_pkg.sv
--- a/tb/gumiho_ann_tb_pkg.sv
+++ b/tb/gumiho_ann_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam int SEARCH_WORDS = 2176;
   localparam int BUCKET_WORDS = 256;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
-  localparam string CASE_FOLDER = "build/eco/tree/tests/cases/";
+  localparam string CASE_FOLDER = "build/eco_index/tree/tests/cases/";
 
   typedef enum int {
     STEP_WRITE,
