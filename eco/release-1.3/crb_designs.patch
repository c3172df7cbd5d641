--- a/designs/crb_top.json
+++ b/designs/crb_top.json
@@ -81,7 +81,8 @@
       "+test=coef +seed=2",
       "+test=bist +seed=3",
       "+test=cancel +seed=5",
-      "+test=frames +seed=6"
+      "+test=frames +seed=6",
+      "+test=unmapped +seed=7"
     ]
   },
   "spec": "doc/spec.rst",
