--- a/model/mxu.py
+++ b/model/mxu.py
@@ -19,6 +19,7 @@
 STATUS_WT_MISSING = 2
 STATUS_ROW_LONG = 4
 STATUS_GROUP_SHORT = 8
+STATUS_NONFINITE = 0x100
 
 
 def _count(stats, event):
@@ -327,6 +328,23 @@
     return [results[2 * b] | results[2 * b + 1] << 32 for b in range(RESULT_BEATS)]
 
 
+# NON-FINITE RESULTS
+
+def nonfinite(bits):
+    """True for an FP32 infinity or NaN (exponent field 255)."""
+    return (bits >> 23) & 0xFF == 0xFF
+
+
+def beat_nonfinite(beat):
+    """True when either FP32 value of a res_data beat is an infinity or a NaN."""
+    return nonfinite(beat & 0xFFFFFFFF) or nonfinite(beat >> 32)
+
+
+def result_status(beats):
+    """Return STATUS bit 8 after res_data beats are taken, from a clear bit."""
+    return STATUS_NONFINITE if any(beat_nonfinite(beat) for beat in beats) else 0
+
+
 # STREAM
 
 def split_rows(activations):
--- a/model/cases.py
+++ b/model/cases.py
@@ -1,4 +1,5 @@
 import argparse
+import collections
 import filecmp
 import math
 import os
@@ -112,21 +113,58 @@
 
 # CASE
 
+# What a row must give: its non-finite results by column, the model events
+# that it must reach and must not reach, and exponent fields by column
+Plan = collections.namedtuple("Plan", "nonfinite events absent exponents", defaults=({}, (), (), {}))
+
+
 class Case:
     def __init__(self, name):
         self.name = name
         self.tiles = []
         self.activations = []
         self.configs = []
+        self.plans = []
 
-    def row(self, config, beats, tile_end=False, last=True):
+    def row(self, config, beats, tile_end=False, last=True, plan=None):
         """Append a row. With last cleared the row carries no act_last."""
         for index, data in enumerate(beats):
             final = index == len(beats) - 1
             self.activations.append((data, final and last, final and tile_end))
         self.configs.append(config)
+        self.plans.append(plan)
+
+    def verify(self):
+        """List every way in which a row's results miss its plan."""
+        if not any(self.plans):
+            return []
+        rows, _ = mxu.split_rows(self.activations)
+        if len(rows) != len(self.plans):
+            return [f"{len(rows)} rows for {len(self.plans)} plans"]
+        tiles = [tile if isinstance(tile, mxu.Tile) else mxu.Tile.from_beats(tile) for tile in self.tiles]
+        errors = []
+        current = 0
+        for row, ((beats, tile_end), config, plan) in enumerate(zip(rows, self.configs, self.plans)):
+            stats = mxu.new_stats()
+            results = mxu.row_results(config, beats, tiles[current], stats)
+            current += 1 if tile_end else 0
+            if plan is None:
+                continue
+            found = {n: value for n, value in enumerate(results) if mxu.nonfinite(value)}
+            if found != plan.nonfinite:
+                errors.append(f"row {row}: non-finite columns {sorted(found)}, planned {sorted(plan.nonfinite)}")
+            elif any(found[n] != value for n, value in plan.nonfinite.items()):
+                errors.append(f"row {row}: non-finite values differ from the plan")
+            errors += [f"row {row}: no {event}" for event in plan.events if not stats[event]]
+            errors += [f"row {row}: {event} reached" for event in plan.absent if stats[event]]
+            errors += [f"row {row} column {n}: exponent {(results[n] >> 23) & 0xFF}, planned {exponent}"
+                       for n, exponent in plan.exponents.items() if (results[n] >> 23) & 0xFF != exponent]
+        return errors
 
     def write(self, folder, stats):
+        errors = self.verify()
+        if errors:
+            raise ValueError("; ".join(errors))
         results, status = mxu.run_stream(self.tiles, self.activations, self.configs, stats=stats)
         path = os.path.join(folder, self.name)
         os.makedirs(path, exist_ok=True)
@@ -437,6 +475,108 @@
     return case
 
 
+# NON-FINITE RESULTS
+# Result beat 31 holds columns 62 and 63, which groups 4 to 7 of the tile
+# drive to infinities and NaN in rows of groups of 32. Columns 0 to 15 give
+# finite results whose exponent field is one bit away from 255: a group of
+# one element with exponent field E and significand 255, a scale of
+# 2**(eh - 15) and a weight one above the zero-point give exponent E + eh - 15.
+# The testbench uses the rows in this order. The two tiles are the same, so
+# that the second one loads while the first one's rows flow.
+LADDER = ((254, 0, 15), (253, 0, 14), (251, 0, 12), (247, 0, 8),
+          (239, 1, 24), (223, 1, 8), (191, 2, 16), (127, 3, 15))
+LADDER_GROUP_EXPONENTS = (254, 230, 190, 127)
+NEGATIVE_INFINITY = mxu.POSITIVE_INFINITY | 1 << 31
+
+
+def nonfinite_tile(rng):
+    tile = random_tile(rng, (1, 6), negative_scales=True)
+    steered = list(range(2 * len(LADDER))) + [62, 63]
+    for n in steered:
+        for group in range(8):
+            tile.zeros[group][n] = rng.randint(1, 14)
+            for k in range(32 * group, 32 * group + 32):
+                tile.weights[k][n] = tile.zeros[group][n]
+
+    def steer(n, group, step, scale):
+        tile.scales[group][n] = scale
+        for k in range(32 * group, 32 * group + 32):
+            tile.weights[k][n] = tile.zeros[group][n] + step
+
+    for index, (_, group, scale_exponent) in enumerate(LADDER):
+        steer(2 * index, group, 1, fp16(0, scale_exponent, 0))
+        steer(2 * index + 1, group, 1, fp16(1, scale_exponent, 0))
+    steer(62, 4, 1, 0x3C00)
+    steer(62, 5, 1, 0x3C00)
+    steer(62, 7, 0, 0x7C00)
+    steer(63, 4, 1, 0x3C00)
+    steer(63, 5, -1, 0x3C00)
+    steer(63, 6, 1, 0xFBFF)
+    return tile
+
+
+def nonfinite():
+    rng = random.Random(1008)
+    case = Case("nonfinite")
+    tile = nonfinite_tile(rng)
+    case.tiles = [tile, tile]
+    bf16_32 = config_value(mxu.BF16, 32)
+
+    def groups(count):
+        return [draw_lanes(rng, mxu.BF16, 32) for _ in range(count)]
+
+    finite = Plan()
+    all_nan = Plan({n: mxu.QUIET_NAN for n in range(mxu.COLUMNS)}, ("row_special",))
+    scale_nan = Plan({62: mxu.QUIET_NAN}, ("product_scale_special",))
+    rescale_infinity = Plan({63: NEGATIVE_INFINITY}, ("product_overflow",))
+    sum_infinity = Plan({62: mxu.POSITIVE_INFINITY}, ("add_overflow",), ("product_overflow",))
+    sum_negative_infinity = Plan({62: NEGATIVE_INFINITY}, ("add_overflow",), ("product_overflow",))
+
+    def scale_nan_row():
+        return group_row(groups(8))
+
+    def rescale_row():
+        return group_row(groups(6) + [padded([0x7F7F])])
+
+    def sum_row(lane):
+        return group_row(groups(4) + [padded([lane]), padded([lane])])
+
+    def special_row(fmt, beat, lane, value):
+        return with_lane(draw_row(rng, fmt, 8), beat, lane, value)
+
+    # One row of each kind, STATUS read after each
+    case.row(bf16_32, draw_row(rng, mxu.BF16, 16, 0), plan=finite)
+    ladder = {n: exponent for index, (exponent, _, _) in enumerate(LADDER) for n in (2 * index, 2 * index + 1)}
+    case.row(bf16_32, group_row([padded([exponent << 7 | 0x7F]) for exponent in LADDER_GROUP_EXPONENTS]),
+             plan=Plan(exponents=ladder))
+    case.row(config_value(mxu.E4M3, 64), draw_row(rng, mxu.E4M3, 32), plan=finite)
+    case.row(config_value(mxu.E5M2, 64), draw_row(rng, mxu.E5M2, 48, filler=True), plan=finite)
+    case.row(bf16_32, draw_row(rng, mxu.BF16, 9, 2), plan=finite)
+    case.row(bf16_32, special_row(mxu.BF16, 5, 2, 0x7FC0), plan=all_nan)
+    case.row(config_value(mxu.E4M3, 32), with_lane(draw_row(rng, mxu.E4M3, 16), 12, 1, 0x7F), plan=all_nan)
+    case.row(config_value(mxu.E5M2, 128), with_lane(draw_row(rng, mxu.E5M2, 32), 31, 3, 0xFC), plan=all_nan)
+    case.row(bf16_32, scale_nan_row(), plan=scale_nan)
+    case.row(bf16_32, rescale_row(), plan=rescale_infinity)
+    case.row(bf16_32, sum_row(0x7F7F), plan=sum_infinity)
+    case.row(bf16_32, sum_row(0xFF7F), tile_end=True, plan=sum_negative_infinity)
+
+    # Finite rows that place ROWS against the ring's read
+    for _ in range(9):
+        case.row(bf16_32, draw_row(rng, mxu.BF16, 8), plan=finite)
+
+    # Rows whose first non-finite beat is held on the port
+    case.row(bf16_32, special_row(mxu.BF16, 0, 0, 0xFF80), plan=all_nan)
+    case.row(bf16_32, scale_nan_row(), plan=scale_nan)
+    case.row(bf16_32, rescale_row(), plan=rescale_infinity)
+    case.row(config_value(mxu.E4M3, 32), special_row(mxu.E4M3, 0, 3, 0xFF), plan=all_nan)
+    case.row(config_value(mxu.E5M2, 32), special_row(mxu.E5M2, 0, 1, 0x7D), plan=all_nan)
+    case.row(bf16_32, sum_row(0x7F7F), plan=sum_infinity)
+    case.row(bf16_32, sum_row(0xFF7F), plan=sum_negative_infinity)
+    case.row(bf16_32, scale_nan_row(), plan=scale_nan)
+    case.row(bf16_32, draw_row(rng, mxu.BF16, 8), tile_end=True, plan=finite)
+    return case
+
+
 # Events that a case must reach, as counted by the model
 REQUIRED_EVENTS = {
     "specials": ("element_special", "element_subnormal", "element_zero", "align_dropped",
@@ -447,6 +587,8 @@
                  "row_special"),
     "malformed": ("group_short",),
     "groupswitch": ("element_special", "row_special"),
+    "nonfinite": ("element_special", "row_special", "product_scale_special", "product_overflow",
+                  "add_overflow", "group_short"),
 }
 
 CASES = {
@@ -457,6 +599,7 @@
     "scaleload": scaleload,
     "fiverow": fiverow,
     "groupswitch": groupswitch,
+    "nonfinite": nonfinite,
 }
 
 
@@ -516,11 +659,15 @@
         if arguments.check:
             errors = check_case(path)
             with tempfile.TemporaryDirectory() as scratch:
-                CASES[name]().write(scratch, None)
-                for file_name in sorted(os.listdir(os.path.join(scratch, name))):
-                    if not filecmp.cmp(os.path.join(scratch, name, file_name),
-                                       os.path.join(path, file_name), shallow=False):
-                        errors.append(f"{file_name} differs from a fresh run")
+                try:
+                    CASES[name]().write(scratch, None)
+                except ValueError as error:
+                    errors.append(f"a fresh run misses its plan: {error}")
+                else:
+                    for file_name in sorted(os.listdir(os.path.join(scratch, name))):
+                        if not filecmp.cmp(os.path.join(scratch, name, file_name),
+                                           os.path.join(path, file_name), shallow=False):
+                            errors.append(f"{file_name} differs from a fresh run")
             for error in errors[:20]:
                 print(f"{name}: {error}")
             print(f"{name}: {'FAIL' if errors else 'PASS'}")
@@ -531,7 +678,7 @@
         case = CASES[name]()
         results, status = case.write(arguments.out, stats)
         print(f"{name}: {len(case.tiles)} tiles, {len(case.activations)} beats, "
-              f"{len(case.configs)} rows, STATUS {status:x}")
+              f"{len(case.configs)} rows, STATUS {status | mxu.result_status(results):x}")
         print("  " + ", ".join(f"{event} {count}" for event, count in sorted(stats.items())))
         missing = [event for event in REQUIRED_EVENTS.get(name, ()) if not stats[event]]
         if missing:
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,6 +23,8 @@
      - the 64 results of one row
    * - ``run_stream(tiles, activations, configs, wt_last)``
      - the result beats of a whole stream and STATUS bits 3:0
+   * - ``result_status(beats)``
+     - STATUS bit 8 (nonfinite) once the result beats are taken
 
 Each function takes an optional ``stats`` counter. The model counts events in
 it (a product flushed to zero, a tie in the adder, a special element and so
@@ -36,6 +38,12 @@
 
     python3 -m model.cases
 
+Release 1.2 keeps this model as a patch, so we run it from the patched copy
+and point it at the repository's cases::
+
+    make eco-sources
+    (cd build/eco/sources && python3 -m model.cases --out "$OLDPWD/tests/cases" nonfinite)
+
 The seeds are fixed, so a second run writes the same files. With ``--check``
 the generator reads each folder back, reruns the model on the folder's own
 files, compares every file with a fresh run and exits with 1 on any difference.
@@ -76,6 +84,13 @@
        next, neighbouring rows 2^80 apart, groups with Inf and NaN beside
        clean ones, and weight and zero-point codes of 8 and above in the
        last row
+   * - ``nonfinite``
+     - 2 equal tiles, 30 rows of K = 32 to 256
+     - rows whose results hold NaN from a special group, NaN from a scale
+       with exponent 31, infinities from rescale and from accumulation
+       overflow, and finite rows, some with exponent fields one bit away
+       from 255; each row is checked against a plan of its non-finite
+       columns
 
 Each case is a folder of text files that ``$readmemh`` reads. The first line of
 every file is a comment naming the command above.
@@ -106,8 +121,10 @@
      - STATUS bits 3:0 at the end of the case
 
 The testbench sets ``wt_last`` on beat 1,279 of each tile, and ``status.hex``
-assumes that. A row uses the tile in use at its first beat, and the next tile
-follows a row whose last beat carries ``act_tile_end``. Note that a row cut at
+assumes that. STATUS bit 8 is not in ``status.hex``, because it follows from
+``res.hex`` and from the beats taken since the last clearing write. A row uses
+the tile in use at its first beat, and the next tile follows a row whose last
+beat carries ``act_tile_end``. Note that a row cut at
 256 beats counts as two rows in ``config.hex``, and both have the same CONFIG
 value, so the testbench need not change CONFIG within the stream.
 
