--- a/model/bfp_model.py
+++ b/model/bfp_model.py
@@ -55,7 +55,7 @@
 DUE_DISTANCE = 512
 WINDOW_DEFAULT = 64
 WINDOW_MIN = 8
-THRESHOLD_DEFAULT = 0xFFFF
+THRESHOLD_DEFAULT = 48
 
 
 class UnwrittenWord(Exception):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -345,7 +345,34 @@
     return stream
 
 
-CASE_BUILDERS = [case_basic, case_windows, case_restart, case_config_mid, case_edges]
+def case_threshold_reset(slots):
+    stream = Stream("threshold_reset", 6, slots, "T at its reset value and the default window, no threshold write")
+    stream.define(0, 0, 2, 0, 0.8)
+    stream.define(1, 4, 2, 1, 0.95)
+    stream.define(2, 8, 3, 0, 0.8)
+    stream.define(3, 16, 2, 1, 0.95)
+    for slot in range(4):
+        stream.config(OP_PUSH, slot=slot)
+
+    # Counts above T (49 and 64) disable slots 0 and 2, and 48 and 20 keep slots 1 and 3.
+    stream.rows_until(4899, counted_patterns(stream, [[49, 48, 64, 20]], 64))
+
+    windows = [(window.last_row, window.counts[:4], window.enable) for window in stream.model.windows]
+    require(windows == [(4032, [49, 48, 64, 20], 0xA)], f"threshold_reset gave windows {windows}")
+    enables = stream.model.row_enables
+    require(enables[4543] == 0xF and enables[4544] == 0xA, "threshold_reset due row")
+
+    # The rows kept from the due row on only because slots 0 and 2 are disabled tell the two reset values apart.
+    before = bfp_model.Prober(slots)
+    before.threshold = 0xFFFF
+    before.run(stream.beats)
+    moved = sum(new != old for new, old in zip(stream.model.verdicts, before.verdicts))
+    require(moved >= 50, f"threshold_reset moves only {moved} verdict beats against a reset value of 0xFFFF")
+    return stream
+
+
+CASE_BUILDERS = [case_basic, case_windows, case_restart, case_config_mid, case_edges,
+                 case_threshold_reset]
 
 
 def case_files(stream):
--- a/model/test_bfp_model.py
+++ b/model/test_bfp_model.py
@@ -188,6 +188,21 @@
     assert model.row_enables[960] == 0b100
 
 
+def test_reset_threshold_acts_without_a_write():
+    model = prober(filters=2)
+    assert model.threshold == 48
+    model.beat(config_beat(OP_PUSH, slot=0))
+    model.beat(config_beat(OP_PUSH, slot=1))
+    samples(model, [[0, 1]] * 48 + [[0]] + [[]] * 15)
+    window = model.windows[0]
+    assert (window.last_row, window.due_row) == (4032, 4544)
+    assert window.counts[:2] == [49, 48]
+    assert window.enable == 0b10
+
+    rows(model, 4545 - model.rows)
+    assert model.row_enables[4543] == 0b11 and model.row_enables[4544] == 0b10
+
+
 def test_windows_restart_numbering_after_restart():
     model = prober(filters=1)
     model.beat(config_beat(OP_PUSH, slot=0))
@@ -302,6 +317,7 @@
                         ("CFG_BANK_LSB", 72), ("CFG_WORD_LSB", 64), ("HASH_BIT2_LSB", 23)]:
         assert f"localparam int {name} = {value};" in text
     assert "WINDOW_DEFAULT = 16'd64;" in text and "WINDOW_MIN = 16'd8;" in text
+    assert f"THRESHOLD_DEFAULT = 16'd{bfp_model.THRESHOLD_DEFAULT};" in text
 
 
 # case files and the command line
@@ -331,7 +347,7 @@
 def test_committed_cases_match_the_model():
     cases = bfp_model.ROOT / "tests" / "cases"
     names = sorted(path.stem for path in cases.glob("*.in"))
-    assert names == ["basic", "config_mid", "edges", "restart", "windows"]
+    assert names == ["basic", "config_mid", "edges", "restart", "threshold_reset", "windows"]
     for name in names:
         model = Prober().run(bfp_model.read_beats(cases / f"{name}.in"))
         assert [f"{verdict:x}" for verdict in model.verdicts] == (cases / f"{name}.out").read_text().split()
