diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,9 @@
       "+test=aresetn",
       "+test=rresetn",
       "+test=directed",
-      "+test=latency"
+      "+test=latency",
+      "+test=stalled",
+      "+test=preload"
     ]
   },
   "spec": "doc/interface.rst",
