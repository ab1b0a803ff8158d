diff --git a/design.json b/design.json
index 1ce63ae..b698880 100644
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=cfg",
       "+test=chains",
       "+test=backpressure",
-      "+test=misc"
+      "+test=misc",
+      "+test=lock"
     ],
     "timescale": "1ns/1ps"
   },
