--- a/design.json
+++ b/design.json
@@ -87,7 +87,7 @@
       "+test=debug",
       "+test=points",
       "+test=scalars",
-      "+test=exchange"
+      "+test=erasure"
     ]
   },
   "spec": "doc/spec.rst",
