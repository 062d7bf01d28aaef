--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=duplicates",
       "+test=resets",
       "+test=slots",
-      "+test=registers"
+      "+test=registers",
+      "+test=revision"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/l2mc_lane.json
+++ b/designs/l2mc_lane.json
@@ -60,7 +60,8 @@
       "+test=duplicates",
       "+test=resets",
       "+test=slots",
-      "+test=registers"
+      "+test=registers",
+      "+test=revision"
     ]
   },
   "spec": "doc/plan.rst",
