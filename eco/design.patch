--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+test=modmul",
       "+test=doe",
       "+test=resets",
-      "+test=reset_min",
+      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
       "+test=links",
       "+test=transcript",
       "+test=debug",
