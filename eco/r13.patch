--- a/rtl/vfpu.v
+++ b/rtl/vfpu.v
@@ -5,4 +5,4 @@
     parameter [0:0] REVISION_FINAL = 1'b0,
-    parameter [2:0] REVISION_RELEASE = 3'd1,
-    parameter [3:0] REVISION_STEP = 4'd1
+    parameter [2:0] REVISION_RELEASE = 3'd2,
+    parameter [3:0] REVISION_STEP = 4'd0
 ) (
