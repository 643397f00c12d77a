diff -ruN a/rtl/vfpu.v b/rtl/vfpu.v
--- a/rtl/vfpu.v
+++ b/rtl/vfpu.v
@@ -6,3 +6,3 @@
     parameter [2:0] REVISION_RELEASE = 3'd1,
-    parameter [3:0] REVISION_STEP = 4'd0
+    parameter [3:0] REVISION_STEP = 4'd1
 ) (
diff -ruN a/rtl/vfpu_config_regs.v b/rtl/vfpu_config_regs.v
--- a/rtl/vfpu_config_regs.v
+++ b/rtl/vfpu_config_regs.v
@@ -73,3 +73,3 @@
             ctrl_rm <= 3'd0;
-            ctrl_ftz <= 1'b0;
+            ctrl_ftz <= 1'b1;
         end else begin
