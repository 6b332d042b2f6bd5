--- a/design.json
+++ b/design.json
@@ -91,7 +91,8 @@
       "+test=reset_core +seed=8",
       "+test=fe_reset_capture +seed=9",
       "+test=passthrough +seed=10",
-      "+test=partitions +seed=11 +ready_percent=30"
+      "+test=partitions +seed=11 +ready_percent=30",
+      "+test=stop +seed=12 +timeout_us=9000"
     ]
   },
   "spec": "doc/interface.rst",
