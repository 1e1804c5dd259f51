diff --git a/model/branch.py b/model/branch.py
index 5f06edd..b858013 100644
--- a/model/branch.py
+++ b/model/branch.py
@@ -88,7 +88,8 @@ class Source:
             return ((value[0] >> 2) & 0xFFFF) << 16 | ((value[1] >> 2) & 0xFFFF)
 
         words = [0] * 16
-        words[0] = self.delay | (active << 31)
+        at_limit = 1 if (self.delay >> 16) in (DELAY_MIN >> 16, DELAY_MAX >> 16) else 0
+        words[0] = self.delay | (at_limit << 30) | (active << 31)
         words[1] = component(self.g)
         for k in range(self.taps):
             words[2 + k] = component(self.w[k])
