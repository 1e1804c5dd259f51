diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -125,11 +125,14 @@
 
   initial begin
     string path;
+    string cases;
     foreach (image[i])
       image[i] = '0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
-    path = {"tests/cases/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    path = {cases, test_name, ".hex"};
     if (test_name != "")
       $readmemh(path, image);
     ctl_count = int'(image[0][31:0]);
