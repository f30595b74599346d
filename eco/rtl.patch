diff -ruN a/rtl/gumiho_ann.sv b/rtl/gumiho_ann.sv
--- a/rtl/gumiho_ann.sv
+++ b/rtl/gumiho_ann.sv
@@ -112,6 +112,7 @@
   logic                       insert_valid;
   logic [31:0]                insert_distance;
   logic [23:0]                insert_id;
+  logic                       slot_error;
 
   logic [LANES-1:0]           level_word_valid;
   logic [LANES-1:0]           level_word_first;
@@ -393,6 +394,15 @@
     end
   end
 
+  // a slot whose beat was not OKAY reaches the list input like any other and is not inserted
+  always_comb begin
+    slot_error = 1'b0;
+    for (int l = 0; l < LANES; l++) begin
+      if (leaf_distance[l] && distance_tag[TAG_WIDTH*l+24])
+        slot_error = 1'b1;
+    end
+  end
+
   gumiho_kbest_list u_kbest_list (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
@@ -410,6 +420,7 @@
     .rst_n           (core_rst_sync_n),
     .start           (result_start),
     .entries         (kbest_entries),
+    .slot_error      (slot_error),
     .busy            (result_busy),
     .done            (result_done),
     .m_result_tdata  (m_result_tdata),
diff -ruN a/rtl/gumiho_result_stream.sv b/rtl/gumiho_result_stream.sv
--- a/rtl/gumiho_result_stream.sv
+++ b/rtl/gumiho_result_stream.sv
@@ -3,6 +3,7 @@
   input  logic             rst_n,
   input  logic             start,
   input  logic [16*57-1:0] entries,
+  input  logic             slot_error,
   output logic             busy,
   output logic             done,
   output logic [127:0]     m_result_tdata,
@@ -16,6 +17,7 @@
   logic              busy_q;
   logic              done_q;
   logic              out_valid_q;
+  logic              read_error_q;
   logic              out_last_q;
   logic [113:0]      out_data_q;
 
@@ -75,18 +77,31 @@
     end
   end
 
+  // read error of the packet's query, a set winning over the clear
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      read_error_q <= 1'b0;
+    else if (slot_error)
+      read_error_q <= 1'b1;
+    else if (last_accepted)
+      read_error_q <= 1'b0;
+  end
+
   assign busy = busy_q;
   assign done = done_q;
 
-  // entry e on the port is {valid, 7 zero bits, id, distance}
-  assign m_result_tdata  = {out_data_q[113], 7'd0, out_data_q[112:57], out_data_q[56], 7'd0, out_data_q[55:0]};
+  // entry e on the port is {valid, read error, 6 zero bits, id, distance}
+  assign m_result_tdata  = {out_data_q[113], read_error_q, 6'd0, out_data_q[112:57],
+                            out_data_q[56], read_error_q, 6'd0, out_data_q[55:0]};
   assign m_result_tvalid = out_valid_q && rst_n;
   assign m_result_tlast  = out_last_q;
 
   // checks
   always @(posedge clk) begin
-    if (rst_n)
+    if (rst_n) begin
       assert (!(start && busy_q));
+      assert (!(slot_error && busy_q));
+    end
   end
 
 endmodule
