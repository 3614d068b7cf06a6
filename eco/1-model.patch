diff --git a/model/README.rst b/model/README.rst
index 9bff3cd..99ad104 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,7 +6,7 @@ The reference model gives, for any stimulus of the block, the records, flip list
 Using the model
 ---------------
 
-Run the scripts from the top of the repository. ``python3 model/make_cases.py`` writes the testbench cases under ``tests/cases``, which has its own description of the files. ``python3 model/check_model.py`` checks the model and the case folders, and ends with ``MODEL CHECK PASS`` or ``MODEL CHECK FAIL``. You can give it ``--fault NAME`` (``flip``, ``duplicate``, ``syndrome``, ``case``, ``lanes``, ``table`` or ``header``) to break one of its checks on purpose, which must then fail.
+Run the scripts from the top of the repository. ``python3 model/make_cases.py`` writes the testbench cases under ``tests/cases``, which has its own description of the files. ``python3 model/check_model.py`` checks the model and the case folders, and ends with ``MODEL CHECK PASS`` or ``MODEL CHECK FAIL``. You can give it ``--fault NAME`` (``flip``, ``duplicate``, ``syndrome``, ``case``, ``lanes``, ``table``, ``header`` or ``alone``) to break one of its checks on purpose, which must then fail.
 
 For a unit testbench, put ``model`` on ``PYTHONPATH`` and use the package ``eepp``.
 
diff --git a/model/check_model.py b/model/check_model.py
index 84853e7..d403a1f 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -15,7 +15,7 @@ from eepp.code import BITS, BLOCK, SUB_BLOCK, SUB_BLOCKS, ShiftTable
 from eepp.config import RingNode, frame_bytes, frame_fields
 from eepp.frontend import event_metrics, flipped_bits, front_end, matched, residual, symbols
 from eepp.records import RECORDS, build_records, record_place, unpack
-from eepp.report import BEST_EFFORT, CORRECTED, EXPIRED, MALFORMED, answer, split_beats
+from eepp.report import BEST_EFFORT, CORRECTED, EXPIRED, MALFORMED, answer, flip_beats, split_beats
 from eepp.scenario import Failure, Sector, make_config, make_table
 from eepp.search import JOB_OVERHEAD, LANES, WINDOW_CYCLES, candidate_jobs, job_list, search
 from eepp.timing import lane_schedule
@@ -23,7 +23,7 @@ from eepp.timing import lane_schedule
 TAPS = (6, 14, 17, 10, 3)
 EVENTS = [(0b001, 0b000), (0b011, 0b010), (0b011, 0b000), (0b111, 0b010),
           (0b101, 0b000), (0b101, 0b100), (0b111, 0b000), (0b111, 0b110)]
-FAULTS = ("flip", "duplicate", "syndrome", "case", "lanes", "table", "header")
+FAULTS = ("flip", "duplicate", "syndrome", "case", "lanes", "table", "header", "alone")
 
 
 class Checker:
@@ -301,12 +301,18 @@ def check_search(checker):
         if got != want:
             problems.append(f"seed {seed}: search {got}, brute force {want}")
 
-        # Compare header fields with the brute-force combination
-        fields = header_fields(answer(sector.samples, failure.beats(), table, config).beats()[0])
-        got = (fields["status"], fields["weight"], fields["kind"], fields["no_gain"], fields["top"])
-        want = (int(key[0] > 0), key[0], len(combination), int(key[0] > 0 and key[0] >= failure.weight), 0)
+        # Compare header fields and list length with the brute-force combination. A list without
+        # gain is its header alone.
+        beats = answer(sector.samples, failure.beats(), table, config).beats()
+        fields = header_fields(beats[0])
+        got = (fields["status"], fields["weight"], fields["kind"], fields["no_gain"], fields["top"], fields["flips"],
+               len(beats))
+        no_gain = int(key[0] > 0 and key[0] >= failure.weight)
+        flips = 0 if no_gain else sum(len(records[index].flips()) for index in combination)
+        want = (int(key[0] > 0), key[0], len(combination), no_gain, 0, flips, 1 + (flips + 1) // 2)
         if got != want:
-            problems.append(f"seed {seed}: header (status, weight, kind, no gain, top) {got}, brute force {want}")
+            problems.append(f"seed {seed}: header (status, weight, kind, no gain, top, flips, beats) {got}, "
+                            f"brute force {want}")
     checker.result("search and header fields against brute force", problems, len(cases), started)
 
 
@@ -398,6 +404,11 @@ def check_cases(checker, folder):
         if len(lists) - 1 != len(answered) or lists[-1]:
             problems.append(f"{name}: {len(lists) - 1} expected lists for {len(answered)} answers")
         for report, beats in zip(answered, lists):
+            # Put back the data beats of a list without gain, as the base netlist sends them
+            if checker.fault == "alone" and report.answer.no_gain:
+                result = report.answer
+                beats = flip_beats(result.sector, result.status, result.positions, result.weight,
+                                   result.combination_kind, result.no_gain)
             fields = header_fields(beats[0])
             if checker.fault == "header":
                 fields["no_gain"] ^= 1
@@ -416,9 +427,14 @@ def check_cases(checker, folder):
             got = {key: fields[key] for key in want}
             if got != want:
                 problems.append(f"{name} report {report.number}: header {got}, expected {want}")
+
+            # Require a list without gain to be its header alone
+            if fields["no_gain"] and (fields["flips"] or len(beats) != 1):
+                problems.append(f"{name} report {report.number}: list without gain has {fields['flips']} flips "
+                                f"and {len(beats)} beats, expected the header alone")
             searched = "searched" if report.answer.searched else "not searched"
-            seen.add((searched, fields["status"], fields["kind"] if fields["status"] == CORRECTED else None,
-                      fields["no_gain"]))
+            kind = fields["kind"] if fields["status"] == CORRECTED or fields["no_gain"] else None
+            seen.add((searched, fields["status"], kind, fields["no_gain"]))
 
         table = table_from_frames(inputs.ring)
         for report in answered:
@@ -441,7 +457,8 @@ def check_cases(checker, folder):
     # Require every header outcome in some folder
     started = time.time()
     needed = {("searched", CORRECTED, 1, 0), ("searched", CORRECTED, 2, 0), ("searched", CORRECTED, 3, 0),
-              ("searched", BEST_EFFORT, None, 0), ("searched", BEST_EFFORT, None, 1),
+              ("searched", BEST_EFFORT, None, 0), ("searched", BEST_EFFORT, 1, 1),
+              ("searched", BEST_EFFORT, 2, 1), ("searched", BEST_EFFORT, 3, 1),
               ("not searched", CORRECTED, 0, 0), ("not searched", EXPIRED, None, 0),
               ("not searched", MALFORMED, None, 0)}
     missing = [f"no list {item}" for item in sorted(needed - seen, key=str)]
diff --git a/model/eepp/report.py b/model/eepp/report.py
index ee9668f..c2498d6 100644
--- a/model/eepp/report.py
+++ b/model/eepp/report.py
@@ -69,7 +69,9 @@ class Answer:
         return int(self.status == BEST_EFFORT and self.weight >= self.initial_weight)
 
     def beats(self):
-        return flip_beats(self.sector, self.status, self.positions, self.weight, self.combination_kind, self.no_gain)
+        # Send a no-gain list as its header alone, which the decoder's retry policy discards
+        positions = () if self.no_gain else self.positions
+        return flip_beats(self.sector, self.status, positions, self.weight, self.combination_kind, self.no_gain)
 
 
 def answer(samples, beats, table, config, context=0):
diff --git a/model/make_cases.py b/model/make_cases.py
index 70894ed..87ad242 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -40,6 +40,8 @@ DECOY_GROUPS = (3, 9, 20, 41, 60)
 DECOY_GAIN = 4.0
 RUNS = ["workload", "zero_stop", "best_effort", "back_to_back", "expired", "malformed",
         "backpressure", "reset_clk", "reset_ring", "ring_config", "triples", "header_flags"]
+# Cycles of dec_out_ready low between the no-gain list and the list behind it
+FOLLOW_HOLD = 50
 
 
 def base_config(**changes):
@@ -255,6 +257,20 @@ def unlowered(case, sector, full, config, block):
     return failure
 
 
+def without_gain(case, sector, full, config, blocks, kind, attempts=8):
+    # Flip one bit in each given sub-block while the single-bit event is off. An event over an
+    # error flips it and one right bit, so the best combination takes one such event for each
+    # error and leaves the weight at W.
+    for attempt in range(attempts):
+        errors = [(PLUS, (block + 3 * attempt) * SUB_BLOCK + 100 + 61 * attempt) for block in blocks]
+        failure = Failure(sector, case.table, errors, full)
+        result = answer(sector.samples, failure.beats(), case.table, config)
+        if no_zero(failure, result) and result.no_gain and result.combination_kind == kind:
+            failure.result = result
+            return failure
+    raise RuntimeError(f"header_flags: no list of kind {kind} without gain")
+
+
 def zero_lanes(failure):
     # Lane that tests the zero, for every bank phase at the search start
     result = failure.result.result
@@ -850,6 +866,41 @@ def header_flags(case):
     run.report(pair.beats(), at, intent=flagged(pair, 2, 0))
     run.read(regs.REPORTS, at=settled(at, pair))
 
+    # Halve the energies, so that the events over a single-bit error rank first in their
+    # sub-blocks and a pair or triple of them has a larger summed metric than one alone. Raise
+    # the thresholds, so that W of 4 searches singles only, 8 pairs and 12 triples.
+    halved = config.but(pair_threshold=5, triple_threshold=10,
+                        energies=tuple(energy // 2 for energy in config.energies))
+    run.write_config(halved)
+    at = run.ring_time + COPY_SETTLE
+    pair_stuck = without_gain(case, sector, full, halved, (3, 12), 2)
+    triple_stuck = without_gain(case, sector, full, halved, (2, 9, 16), 3)
+    single_stuck = without_gain(case, sector, full, halved, (44,), 1)
+    corrected = case.failure(sector, halved, spread([PLUS_PLUS], 30), exact_zero)
+
+    # Answer a pair and a triple without gain
+    for failure, kind in ((pair_stuck, 2), (triple_stuck, 3)):
+        run.report(failure.beats(), at, intent=flagged(failure, kind, 1))
+        at = answered(at, failure) + GAP
+
+    # Hold a single without gain at the port until the corrected list behind it is ready. One
+    # cycle of ready takes its header, and the next list then waits with ready low.
+    end = run.report(single_stuck.beats(), at, intent=flagged(single_stuck, 1, 1))
+    run.ready(at + 4000, 0)
+    run.report(corrected.beats(), end + 1, intent=flagged(corrected, 1, 0))
+    release = answered(at + FRONT_END, corrected) + 200
+    run.ready(release, 1)
+    run.ready(release + 1, 0)
+    run.ready(release + 1 + FOLLOW_HOLD, 1)
+    run.read(regs.REPORTS, at=settled(release, corrected))
+
+    # Check that both lists wait at the port before the single's header is taken
+    def check():
+        waiting = [report.ready_at[1] for report in run.reports[-2:]]
+        if max(waiting) >= release:
+            raise RuntimeError(f"header_flags: a list is ready only at {max(waiting)}, after the release at {release}")
+    return check
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the bench case folders")
@@ -864,8 +915,10 @@ def main():
         start = time.time()
         print(f"{name}: building", flush=True)
         case = Case(name, 1000 + seed)
-        globals()[name](case)
+        check = globals()[name](case)
         reports = case.run.evaluate()
+        if check is not None:
+            check()
         failures = case.run.check_intents()
         if failures:
             for line in failures:
