--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=pll",
       "+test=order",
       "+test=slots",
-      "+test=cases +cases=basic,windows,restart,config_mid,edges"
+      "+test=cases +cases=basic,windows,restart,config_mid,edges,threshold_reset +case_dir=tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -64,7 +64,15 @@
      - 682
      - 2
      - slots of F or more, reserved opcodes, NOPs, reserved and ignored bits set, size codes 8, 9 and 15, a span that wraps at word 255, rows whose three bit positions are equal
+   * - ``threshold_reset``
+     - 3259
+     - 4900
+     - 2915
+     - 1
+     - W and T at their reset values (no ``SET_WINDOW`` or ``SET_THRESHOLD`` beat), with window 0 counts of 49, 48, 64 and 20 that disable slots 0 and 2 from its due row on
 
-Sampled rows in ``windows``, ``restart`` and ``edges`` carry keys chosen so that each pushed filter reaches a planned count in each window. The generator stops if a case does not give the windows and enable vectors it was built for.
+Sampled rows in ``windows``, ``restart``, ``edges`` and ``threshold_reset`` carry keys chosen so that each pushed filter reaches a planned count in each window. The generator stops if a case does not give the windows and enable vectors it was built for.
+
+In ``threshold_reset`` the generator also replays the stream with T reset to 65535 and stops unless at least 50 verdict beats differ. With seed 6, 137 of them do, all from the due row (4544) on.
 
 The inputs that set reserved bits [287:264] in ``edges`` assume that the design ignores those bits, as the model does. The interface specification only says that they must be 0.
