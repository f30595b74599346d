diff -ruN a/rtl/gumiho_leaf_fetch.sv b/rtl/gumiho_leaf_fetch.sv
--- a/rtl/gumiho_leaf_fetch.sv
+++ b/rtl/gumiho_leaf_fetch.sv
@@ -43,7 +43,7 @@
 
   // burst generation state
   logic                  bucket_busy_q;
-  logic [23:0]           next_index_q;
+  logic [24:0]           next_index_q;
   logic [5:0]            next_offset_q;
   logic [25:0]           next_address;
   logic [15:0]           remaining_q;
@@ -161,15 +161,15 @@
     // only the low six address bits follow the table's read data into a register, for the 4 KB
     // boundary. the full address is added from registers on its way to the address register
     if (bucket_valid) begin
-      next_index_q  <= bucket_entry[23:0];
+      next_index_q  <= {1'b0, bucket_entry[23:0]};
       next_offset_q <= search_base[11:6] + bucket_entry[5:0];
     end else if (advance_q) begin
-      next_index_q  <= next_index_q + {19'd0, advance_beats_q};
+      next_index_q  <= next_index_q + {20'd0, advance_beats_q};
       next_offset_q <= next_offset_q + {1'b0, advance_beats_q};
     end
   end
 
-  assign next_address = search_base[31:6] + {2'b00, next_index_q};
+  assign next_address = search_base[31:6] + {1'b0, next_index_q};
 
   assign bucket_busy  = bucket_busy_q;
   assign budget_spent = budget_left_q == 16'd0;
@@ -238,7 +238,7 @@
 
   always_ff @(posedge clk) begin
     if (generate_burst) begin
-      tracker_id_q[tracker_tail_q]     <= next_index_q;
+      tracker_id_q[tracker_tail_q]     <= next_index_q[23:0];
       tracker_length_q[tracker_tail_q] <= 4'(burst_beats - 5'd1);
     end
   end
