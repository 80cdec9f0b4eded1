--- a/design.json
+++ b/design.json
@@ -59,14 +59,14 @@
       "+test=sensor",
       "+test=phases",
       "+test=sizes",
-      "+test=gaps +seed=1",
-      "+test=gaps +seed=7",
+      "+test=gaps +seed=1 +reseed=7",
       "+test=errors",
       "+test=update",
       "+test=core_reset",
       "+test=power_up",
       "+test=fabric_reset",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=status_error"
     ],
     "timescale": "1ns/1ps"
   },
