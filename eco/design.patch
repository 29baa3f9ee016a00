--- design.base.json
+++ design.base.json
@@ -87,7 +87,7 @@
       "+test=debug +period_ns=0.832",
       "+test=points +period_ns=0.832",
       "+test=scalars +period_ns=0.832",
-      "+test=erasure +period_ns=0.832"
+      "+test=erasure +fm_wdata +period_ns=0.832"
     ]
   },
   "spec": "doc/spec.rst",
