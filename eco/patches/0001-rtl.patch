diff --git a/rtl/pimc_branch.sv b/rtl/pimc_branch.sv
index cc79a00..6c7cdef 100644
--- a/rtl/pimc_branch.sv
+++ b/rtl/pimc_branch.sv
@@ -497,14 +497,19 @@ module pimc_branch
   logic [31:0] word;
   logic source_sel;
   logic [3:0] offset_sel;
+  logic [1:0] at_limit;   // integer delay on the first or last sample of the loop's range
 
   assign source_sel = rb_sel_reg[4];
   assign offset_sel = rb_sel_reg[3:0];
 
+  for (genvar s = 0; s < 2; s++) begin : g_limit
+    assign at_limit[s] = delay[s][23:16] == DELAY_MIN[23:16] || delay[s][23:16] == DELAY_MAX[23:16];
+  end
+
   always_comb begin
     word = '0;
     case (offset_sel)
-      4'd0: word = {active[source_sel], 7'd0, delay[source_sel]};
+      4'd0: word = {active[source_sel], at_limit[source_sel], 6'd0, delay[source_sel]};
       4'd1: word = pair(gain_i[source_sel][17:2], gain_q[source_sel][17:2]);
       4'd7: word = 32'(integ[source_sel]);
       4'd8: word = power[source_sel];
