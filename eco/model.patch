diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,12 +33,18 @@
    python3 model/cases.py workload gaps
 
 ``--trace build/model`` also writes ``NAME.trace`` with the commits, records,
-queue entries, read-modify-writes and Chase events of every cycle, and
-``--trace -`` prints them. ``--verbose`` adds the model's own statistics
-(outgoing merges, scoreboard drops, queue peaks, held reasons). The studies
-of doc/model.rst run with ``python3 model/studies.py STUDY``, where ``STUDY``
-is ``error_rate``, ``chase``, ``held`` or ``passes``. The
-self-checks run with ``python3 model/test_model.py`` and exit non-zero on a
-failure. ``--corrupt-h``, ``--corrupt-ram``, ``--no-race-filter`` and
-``--race-history 6`` give them a bad input to show that they fail, and
-``--quick`` leaves out the regeneration of the case files.
+queue entries, read-modify-writes, credit spreads and Chase events of every
+cycle, and ``--trace -`` prints them. ``--verbose`` adds the model's own
+statistics (outgoing merges, scoreboard drops, queue peaks, held reasons,
+credit fields). ``--credits N`` sets the credits and the queue share of each
+pair of lanes, 8 by default after the credit ECO, and ``--credits 4`` gives
+release 1.0. The studies of doc/model.rst run with
+``python3 model/studies.py STUDY``, where ``STUDY`` is ``error_rate``,
+``chase``, ``held``, ``passes`` or ``credits``. The self-checks run with
+``python3 model/test_model.py`` and exit non-zero on a failure. They compare
+the case files with ``tests/cases``, or with the folder that ``--cases``
+names (``eco/cases`` for the credit ECO), and also check that the model at 4 credits writes release 1.0's
+case files. ``--corrupt-h``, ``--corrupt-ram``, ``--no-race-filter``,
+``--race-history 6`` and ``--no-credit-spread`` give them a bad input to show
+that they fail, and ``--quick`` leaves out the regeneration of the case
+files.
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -11,6 +11,7 @@
 
 import numpy as np
 
+import ebro
 import zipper
 from channel import InjectionChannel, sigma_for_error_rate
 from ebro import chase_search
@@ -488,6 +489,79 @@
     return directed_stream(graph, 34)
 
 
+def credit_burst():
+    """Six rows of lane 1 in chunk 7 send a flip each to lane 3 in their
+    first pass.
+
+    The rows are local rows 0 and 1 (beat 13), 2 and 3 (beat 14), 5 and 6
+    (beat 15), each with one virtual error stored in lane 3 in chunk 0 or 1,
+    which is never decoded. With four credits the two rows of beat 15 find
+    none left and are held until their second pass. With eight all six
+    commit in the first pass.
+    """
+    graph = ErrorGraph()
+    source, destination = 1, 3
+    for index, local in enumerate((0, 1, 2, 3, 5, 6)):
+        row = zipper.global_row(source, local)
+        column = 98 + 4 * index
+        stored = zipper.virtual_source(7, row, column)
+        assert stored[0] < 7 and zipper.lane_of(stored[1]) == destination
+        graph.virtual(7, row, column)
+        graph.expect({(7, row): 1})
+    return directed_stream(graph, 30)
+
+
+def credit_spread():
+    """Lane 0 sends eight flips to one row of lane 2 in four cycles, and a
+    read-modify-write takes them all at once.
+
+    The row is row 18 of chunk 6, local row 4 of lane 2, in SRAM 0. It is
+    never decoded. Rows of lane 0 decoded in period 11 on beats 6 and 7
+    (chunk 7, w = 2) and 8 and 9 (chunk 8, w = 3), two a beat, each correct
+    a virtual error stored in that row and one stored in an undecoded chunk
+    of another lane. Row 1 of chunk 7 in lane 1 does the same on beat 5.
+    Every one of these rows has a third error, a real bit that its partner
+    row in chunk 9 corrects in its first pass at the end of period 10, and
+    the gap before chunk 11 lets those records arrive before the reads.
+
+    The flip of lane 1 enters the queue one cycle before the first of lane
+    0, and the read-modify-write that takes it keeps the word busy for the
+    two cycles after. The next start on the word, four cycles after the
+    first, takes the eight entries of lane 0, so lane 2 frees eight credits
+    of lane 0 in one cycle. The Chase is off because the rows stall in their
+    third pass.
+    """
+    graph = ErrorGraph()
+    target = (6, 18)
+    rows = (
+        # chunk, row, fixed real column, other virtual error
+        (7, 1, 37, 124),
+        (7, 8, 33, 113),
+        (7, 12, 34, 115),
+        (7, 20, 35, 116),
+        (7, 24, 36, 117),
+        (8, 4, 1, 119),
+        (8, 8, 2, 120),
+        (8, 12, 3, 121),
+        (8, 16, 4, 123),
+    )
+    degrees = {}
+    for chunk, row, fixed, other in rows:
+        column = (target[1] - row) % zipper.ROWS + 32 * (chunk - 7)
+        assert zipper.virtual_source(chunk, row, column)[:2] == target
+        stored = zipper.virtual_source(chunk, row, other)
+        assert stored[0] < 7 and zipper.lane_of(stored[1]) != zipper.lane_of(target[1])
+        partner = zipper.partner_of_real(chunk, row, fixed)
+        assert partner[0] == 9
+        graph.virtual(chunk, row, column)
+        graph.virtual(chunk, row, other)
+        graph.stored(chunk, row, fixed)
+        degrees[(chunk, row)] = 3
+        degrees[partner[:2]] = 1
+    graph.expect(degrees)
+    return directed_stream(graph, 30, gap_before={11: 8}, ctrl=0x1)
+
+
 CASES = {
     "workload": workload,
     "workload_d4": workload_d4,
@@ -507,7 +581,10 @@
     "chase_hit_lane3": chase_hit_lane3,
     "queue_stress_lane0": queue_stress_lane0,
     "chase_ties": chase_ties,
+    "credit_burst": credit_burst,
+    "credit_spread": credit_spread,
 }
+ECO_CASES = ("credit_burst", "credit_spread")
 
 
 # --------------------------------------------------------------------------
@@ -529,7 +606,7 @@
     write_case(directory, name, stream, outputs, registers, ctrl)
 
     if quiet:
-        return
+        return model
     errors, compared = decoded_errors(stream, outputs, model.slots)
     valid = sum(valid for valid, _ in outputs)
     counters = " ".join("%s=%d" % item for item in zip(REGISTER_NAMES[3:13], registers[3:13]))
@@ -537,9 +614,11 @@
         name, len(stream), valid, errors, compared, counters))
     if verbose:
         statistics = {key: value for key, value in model.statistics.items()
-                      if not isinstance(value, dict)}
+                      if not isinstance(value, (dict, list))}
         statistics["flip_margin"] = model.flip_margin()
+        statistics["credit_spreads"] = len(model.statistics["credit_spread"])
         print("%-16s %s" % ("", " ".join("%s=%s" % item for item in statistics.items())))
+    return model
 
 
 def main():
@@ -550,8 +629,13 @@
     parser.add_argument("--trace", metavar="DIRECTORY",
                         help="also write NAME.trace of commits, records and flips "
                              "(- for standard output)")
+    parser.add_argument("--credits", type=int, default=ebro.CREDITS,
+                        help="credits and queue share for each pair of lanes")
     arguments = parser.parse_args()
 
+    ebro.CREDITS = arguments.credits
+    ebro.QUEUE_SHARE = arguments.credits
+
     names = arguments.names or list(CASES)
     os.makedirs(arguments.directory, exist_ok=True)
     for name in names:
diff -ruN a/model/ebro.py b/model/ebro.py
--- a/model/ebro.py
+++ b/model/ebro.py
@@ -14,13 +14,15 @@
 REQUEST_LATENCY = 3
 DECODER_DEPTH = 4
 HISTORY_CYCLES = 2 * RECORD_LATENCY - 1
-CREDITS = 4
+CREDITS = 8
+CREDIT_FIELD_MAX = 7
+CREDIT_SPREAD = True
 RECORD_SLOTS = 2
 LOCAL_FLIP_SLOTS = 4
 STALL_ENTRIES = 4
 STALL_AGE_LIMIT = 40
 STALL_PASSES_BEFORE = 2
-QUEUE_SHARE = 4
+QUEUE_SHARE = 8
 CHASE_INTERVAL = 4
 CHASE_LATENCY = 16
 CHASE_POSITIONS = 4
@@ -194,6 +196,7 @@
         self.outgoing = {}
 
         self.credit_returns = [0] * LANES
+        self.credit_pending = [0] * LANES
         self.local_flips = []
         self.chase_register = None
 
@@ -542,10 +545,32 @@
             self.credits[lane] += credits_back[lane]
             assert self.credits[lane] <= CREDITS
 
-        returned = self.credit_returns
+        returned = self.spread_credits(cycle, self.credit_returns)
         self.credit_returns = [0] * LANES
         return returned
 
+    # Credit return fields
+    def spread_credits(self, cycle, freed):
+        """A field carries at most CREDIT_FIELD_MAX credits, the rest wait a cycle."""
+        statistics = self.top.statistics
+        sent = [0] * LANES
+        for source in range(LANES):
+            owed = self.credit_pending[source] + freed[source]
+            assert owed <= CREDITS, "lane %d owes source %d more than its credits" % (
+                self.lane_id, source)
+            sent[source] = min(CREDIT_FIELD_MAX, owed) if CREDIT_SPREAD else owed
+            self.credit_pending[source] = owed - sent[source]
+            statistics["credit_freed_peak"] = max(statistics["credit_freed_peak"], freed[source])
+            statistics["credit_field_peak"] = max(statistics["credit_field_peak"], sent[source])
+            if owed > freed[source] or self.credit_pending[source]:
+                statistics["credit_spread"].append(
+                    (cycle, self.lane_id, source, freed[source], sent[source],
+                     self.credit_pending[source]))
+                self.top.trace(cycle, "L%d credit spread src%d freed%d sent%d pending%d" % (
+                    self.lane_id, source, freed[source], sent[source],
+                    self.credit_pending[source]))
+        return sent
+
 
 # --------------------------------------------------------------------------
 # Chase partition
@@ -652,7 +677,9 @@
                            "queue_peak": 0, "share_peak": 0, "held_slots": 0,
                            "held_local": 0, "held_credits": 0, "chase_no_candidate": 0,
                            "requests_dropped": 0, "rmw_starts": 0, "drop_no_entry": 0,
-                           "drop_flag": 0, "drop_rules": 0, "drop_oversize": 0, "flip_entries": {}, "row_reads": {}}
+                           "drop_flag": 0, "drop_rules": 0, "drop_oversize": 0, "flip_entries": {}, "row_reads": {},
+                           "credit_freed_peak": 0, "credit_field_peak": 0,
+                           "credit_spread": []}
         self.hard_rams = [[[0] * 128, [0] * 128] for _ in range(LANES)]
         self.magnitude_store = {}
         self.reset_core()
diff -ruN a/model/studies.py b/model/studies.py
--- a/model/studies.py
+++ b/model/studies.py
@@ -96,6 +96,19 @@
             statistics["chase_no_candidate"]))
 
 
+def study_credits(arguments):
+    print("%-8s %-9s %-22s %-6s %-9s %-8s %-7s %-8s %-6s" % (
+        "target", "input", "D=3", "HELD", "credits", "slots", "local", "spreads", "field"))
+    for target in arguments.rates:
+        result = measure(target, arguments.chunks, arguments.seed)
+        statistics = result["statistics"]
+        cell = "%s (%d)" % (rate(result["errors"], result["compared"]), result["errors"])
+        print("%-8.4f %-9.5f %-22s %-6d %-9d %-8d %-7d %-8d %-6d" % (
+            target, result["input"], cell, result["registers"][6], statistics["held_credits"],
+            statistics["held_slots"], statistics["held_local"], len(statistics["credit_spread"]),
+            statistics["credit_field_peak"]))
+
+
 def study_passes(arguments):
     for decoders in (3, 4):
         window = 2 * decoders
@@ -109,7 +122,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("study", choices=("error_rate", "held", "chase", "passes"))
+    parser.add_argument("study", choices=("error_rate", "held", "chase", "passes", "credits"))
     parser.add_argument("--chunks", type=int, default=160)
     parser.add_argument("--seed", type=int, default=31)
     parser.add_argument("--rates", type=float, nargs="+",
@@ -118,13 +131,15 @@
                         help="decoders per lane of the Chase study")
     parser.add_argument("--credits", type=int, default=ebro.CREDITS,
                         help="credits and queue share for each pair of lanes")
+    parser.add_argument("--no-credit-spread", action="store_true",
+                        help="return all freed credits at once, a measurement only")
     arguments = parser.parse_args()
 
-    # A larger share than four entries only serves to measure the cost of the limit.
     ebro.CREDITS = arguments.credits
-    ebro.QUEUE_SHARE = max(ebro.QUEUE_SHARE, arguments.credits)
+    ebro.QUEUE_SHARE = arguments.credits
+    ebro.CREDIT_SPREAD = not arguments.no_credit_spread
     {"error_rate": study_error_rate, "held": study_held, "chase": study_chase,
-     "passes": study_passes}[
+     "passes": study_passes, "credits": study_credits}[
         arguments.study](arguments)
     return 0
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,10 +12,13 @@
 import os
 import tempfile
 
+import ebro
 import zipper
 from encoder import ZipperEncoder
 
 RESULTS = []
+FIELD_PEAKS = []
+CASE_SUFFIXES = (".in.hex", ".out.hex", ".regs.hex", ".cfg.hex")
 
 
 def check(name, condition, detail=""):
@@ -24,6 +27,23 @@
     print("%s %s %s" % (state, name, detail))
 
 
+def checked_run(stream, guarded=True, **options):
+    from stream import run
+    model, outputs, registers = run(stream, **options)
+    if guarded:
+        FIELD_PEAKS.append(model.statistics["credit_field_peak"])
+    return model, outputs, registers
+
+
+def with_credits(credits, spread, action):
+    saved = ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD
+    ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD = credits, credits, spread
+    try:
+        return action()
+    finally:
+        ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD = saved
+
+
 def direct_power(exponent):
     value = 1
     for _ in range(exponent % 255):
@@ -112,14 +132,14 @@
 # --------------------------------------------------------------------------
 
 def test_noiseless():
-    from stream import Line, Stream, decoded_errors, run
+    from stream import Line, Stream, decoded_errors
     for decoders in (4, 3):
         line = Line(seed=5)
         stream = Stream(seed=5)
         stream.reset(48)
         stream.chunks(line, 30, gap_probability=0.1)
         stream.idle(48)
-        model, outputs, registers = run(stream, decoders=decoders)
+        model, outputs, registers = checked_run(stream, decoders=decoders)
         errors, compared = decoded_errors(stream, outputs, model.slots, first_chunk=0)
         check("noiseless output equals the data, D=%d" % decoders,
               errors == 0 and compared > 0, "(%d of %d bits)" % (errors, compared))
@@ -137,26 +157,28 @@
 
 def test_directed():
     import cases
-    from stream import run
+    share = ebro.QUEUE_SHARE
     expected = {
         "r1_below_array": lambda m, r: m.statistics["outside_array"] >= 4 and r[4] == 6,
         "r2_late": lambda m, r: (m.statistics["outgoing_merges"] >= 1 and r[8] == 2
                                  and m.statistics["chase_no_candidate"] == 2),
         "r3_shared_bit": lambda m, r: r[10] == 4,
-        "r4_queue_stress": lambda m, r: m.statistics["share_peak"] == 4 and r[6] > 0,
+        "r4_queue_stress": lambda m, r: m.statistics["share_peak"] == share and r[6] > 0,
         "chase_parity": lambda m, r: r[7] == 1 and r[8] == 1,
         "same_row_records": lambda m, r: r[4] == 12 and r[10] == 0,
         "race_lane2": lambda m, r: r[10] == 2,
         "race_traffic": lambda m, r: r[10] > 0,
-        "queue_stress_lane3": lambda m, r: m.statistics["share_peak"] == 4 and r[6] > 0,
+        "queue_stress_lane3": lambda m, r: m.statistics["share_peak"] == share and r[6] > 0,
         "race_lane1": lambda m, r: r[10] == 2,
         "chase_hit_lane3": lambda m, r: r[7] == 2 and r[9] == 1 and m.statistics["drop_flag"] == 1,
-        "queue_stress_lane0": lambda m, r: m.statistics["share_peak"] == 4 and r[6] > 0,
+        "queue_stress_lane0": lambda m, r: m.statistics["share_peak"] == share and r[6] > 0,
         "chase_ties": lambda m, r: r[7] == 8 and r[8] == 7 and r[9] == 0,
+        "credit_burst": lambda m, r: r[4] == 6 and r[6] == m.statistics["held_credits"],
+        "credit_spread": lambda m, r: r[4] == 27 and m.statistics["share_peak"] == min(share, 8),
     }
     for name, condition in expected.items():
         stream, ctrl, decoders = cases.CASES[name]()
-        model, _, registers = run(stream, decoders=decoders, ctrl=ctrl)
+        model, _, registers = checked_run(stream, decoders=decoders, ctrl=ctrl)
         check("%s reaches its condition" % name, condition(model, registers))
 
 
@@ -173,10 +195,9 @@
 
 def test_consistency(corrupt_ram):
     import cases
-    from stream import run
     for name in ("high_error", "r3_shared_bit"):
         stream, ctrl, decoders = cases.CASES[name]()
-        model, _, _ = run(stream, decoders=decoders, ctrl=ctrl, extra=100)
+        model, _, _ = checked_run(stream, decoders=decoders, ctrl=ctrl, extra=100)
         frame = model.lanes[0].frame
         if corrupt_ram:
             word = ((frame - 3) % model.slots) * 8 + 5
@@ -200,15 +221,96 @@
         check("%s array agrees with the stored bits" % name, wrong == 0, "(%d rows differ)" % wrong)
 
 
-def test_case_files():
+def row_errors(stream, outputs, slots, chunk, row):
+    """Wrong bits in the output of one row, or None if it is not output."""
+    for cycle, (valid, data) in enumerate(outputs):
+        source = stream.sent_by_cycle.get(cycle - 6)
+        if not valid or source is None:
+            continue
+        line, beat_chunk, index = source
+        if beat_chunk - slots == chunk and 2 * index <= row < 2 * index + 2:
+            half = (data >> (zipper.HALF * (row - 2 * index))) & ((1 << zipper.HALF) - 1)
+            sent = line.sent[chunk][row]
+            expected = sum(int(bit) << column for column, bit in enumerate(sent))
+            return bin(half ^ expected).count("1")
+    return None
+
+
+def test_credits():
     import cases
-    from stream import read_case
+
+    def case_run(name, guarded=True):
+        stream, ctrl, decoders = cases.CASES[name]()
+        return (stream,) + checked_run(stream, guarded, decoders=decoders, ctrl=ctrl)
+
+    _, model, _, registers = with_credits(4, True, lambda: case_run("credit_burst"))
+    check("credit_burst holds a decode for credits at 4 credits",
+          registers[6] > 0 and model.statistics["held_credits"] == registers[6],
+          "(HELD %d)" % registers[6])
+    _, model, _, registers = with_credits(8, True, lambda: case_run("credit_burst"))
+    check("credit_burst commits every decode at 8 credits",
+          registers[6] == 0 and model.statistics["share_peak"] > 4,
+          "(HELD %d, share peak %d)" % (registers[6], model.statistics["share_peak"]))
+
+    stream, model, outputs, _ = with_credits(8, ebro.CREDIT_SPREAD,
+                                             lambda: case_run("credit_spread"))
+    spread = model.statistics["credit_spread"]
+    first = spread[0][0] if spread else 0
+    check("credit_spread returns 7 and then 1 credit at 8 credits",
+          spread == [(first, 2, 0, 8, 7, 1), (first + 1, 2, 0, 0, 1, 0)], "(%s)" % spread)
+    check("credit_spread restores row 18 of chunk 6",
+          row_errors(stream, outputs, model.slots, 6, 18) == 0)
+
+    # Without the spread the guard must see a field of eight.
+    _, model, _, _ = with_credits(16, False, lambda: case_run("credit_spread", guarded=False))
+    check("credit guard trips without the spread at 16 credits",
+          model.statistics["credit_field_peak"] > ebro.CREDIT_FIELD_MAX,
+          "(field peak %d)" % model.statistics["credit_field_peak"])
+
+
+def test_credit_fields():
+    check("no credit return field carries more than %d" % ebro.CREDIT_FIELD_MAX,
+          max(FIELD_PEAKS) <= ebro.CREDIT_FIELD_MAX,
+          "(peak %d in %d runs)" % (max(FIELD_PEAKS), len(FIELD_PEAKS)))
+
+
+def same_files(first, second):
+    if not os.path.exists(first) or not os.path.exists(second):
+        return False
+    with open(first, "rb") as one, open(second, "rb") as other:
+        return one.read() == other.read()
+
+
+def test_case_files(case_directory):
+    import cases
+    with tempfile.TemporaryDirectory() as directory:
+        for name in cases.CASES:
+            model = cases.build(name, directory, quiet=True)
+            FIELD_PEAKS.append(model.statistics["credit_field_peak"])
+            current = all(same_files(os.path.join(directory, name + suffix),
+                                     os.path.join(case_directory, name + suffix))
+                          for suffix in CASE_SUFFIXES)
+            check("%s case files are current" % name, current)
+
+
+def test_release_cases():
+    import cases
+
+    def build_all(directory):
+        for name in cases.CASES:
+            if name not in cases.ECO_CASES:
+                model = cases.build(name, directory, quiet=True)
+                FIELD_PEAKS.append(model.statistics["credit_field_peak"])
+
     with tempfile.TemporaryDirectory() as directory:
+        with_credits(4, ebro.CREDIT_SPREAD, lambda: build_all(directory))
         for name in cases.CASES:
-            cases.build(name, directory, quiet=True)
-            fresh = read_case(directory, name)
-            committed = read_case(cases.CASE_DIRECTORY, name)
-            check("%s case files are current" % name, fresh == committed)
+            if name in cases.ECO_CASES:
+                continue
+            same = all(same_files(os.path.join(directory, name + suffix),
+                                  os.path.join(cases.CASE_DIRECTORY, name + suffix))
+                       for suffix in CASE_SUFFIXES)
+            check("%s case files at 4 credits are release 1.0's" % name, same)
 
 
 # --------------------------------------------------------------------------
@@ -227,17 +329,26 @@
                         help="shorten or lengthen the model's race history to show where the checks fail")
     parser.add_argument("--quick", action="store_true",
                         help="leave out the regeneration of the case files")
+    parser.add_argument("--credits", type=int, default=ebro.CREDITS,
+                        help="credits and queue share for each pair of lanes")
+    parser.add_argument("--no-credit-spread", action="store_true",
+                        help="return all freed credits at once to show that the checks fail")
+    parser.add_argument("--cases", metavar="DIRECTORY",
+                        help="committed case files to compare with (tests/cases by default)")
     arguments = parser.parse_args()
 
+    ebro.CREDITS = arguments.credits
+    ebro.QUEUE_SHARE = arguments.credits
+    if arguments.no_credit_spread:
+        ebro.CREDIT_SPREAD = False
+
     if arguments.corrupt_h:
         table = list(zipper.H)
         table[200] ^= 0x01
         zipper.set_h_table(table)
     if arguments.no_race_filter:
-        import ebro
         ebro.RACE_FILTER = False
     if arguments.race_history is not None:
-        import ebro
         ebro.HISTORY_CYCLES = arguments.race_history
 
     rng = random.Random(3)
@@ -248,8 +359,12 @@
     test_noiseless()
     test_directed()
     test_consistency(arguments.corrupt_ram)
+    test_credits()
     if not arguments.quick:
-        test_case_files()
+        import cases
+        test_case_files(arguments.cases or cases.CASE_DIRECTORY)
+        test_release_cases()
+    test_credit_fields()
 
     passed = sum(RESULTS)
     failed = len(RESULTS) - passed
