--- a/model/aspp_model.py
+++ b/model/aspp_model.py
@@ -220,7 +220,7 @@
     rounded = (product + rounding) >> shift
     if relu and rounded < 0:
         rounded = 0
-    return min(max(rounded, -128), 127)
+    return min(max(rounded, -127), 127)
 
 
 def choose_header(sums, columns, rng):
@@ -251,7 +251,7 @@
     means = []
     for value in sums:
         value = signed32(value)
-        means.append(min(max((value * job.pool_recip + (1 << 23)) >> 24, -128), 127))
+        means.append(min(max((value * job.pool_recip + (1 << 23)) >> 24, -127), 127))
     return means
 
 
