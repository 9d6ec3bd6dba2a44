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
@@ -124,14 +125,20 @@
     raise AssertionError("no quiet magnitudes for row %d of chunk %d" % (row, chunk))
 
 
-def directed_stream(graph, chunks, gap_before=None, ctrl=0x3):
+def directed_stream(graph, chunks, gap_before=None, ctrl=0x3, gap_at=None):
     line = Line(seed=20, injection=graph.injection)
     stream = Stream(seed=20)
     stream.reset(RESET_CYCLES)
     for chunk in range(chunks):
         if gap_before and chunk in gap_before:
             stream.idle(gap_before[chunk])
-        stream.chunks(line, 1)
+        if gap_at and any(key[0] == chunk for key in gap_at):
+            line.next_chunk()
+            for index in range(16):
+                stream.idle(gap_at.get((chunk, index), 0))
+                stream.beat(line, chunk, index)
+        else:
+            stream.chunks(line, 1)
     stream.idle(DRAIN_CYCLES)
     return stream, ctrl, 3
 
@@ -488,6 +495,240 @@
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
+def credit_return():
+    """Lane 2 sends eight flips to one row of lane 0 in four cycles, and
+    does so again four chunks later.
+
+    The rows of credit_spread are moved up by two, so lane 2 sends the eight
+    flips, lane 3 the first one, and the target is row 20 of chunk 6 (lane
+    0, local row 5). Lane 0 starts read-modify-writes on the beats on which
+    lane 2 reads its own rows, so one idle cycle before chunk 12 moves its
+    starts onto the cycles that lane 2 uses in credit_spread. The start four
+    cycles after the first then takes all eight entries, and lane 0 frees
+    eight credits of lane 2 at once. The same rows in chunks 11 and 12 do
+    this again for row 20 of chunk 10, so lane 2 needs all eight credits
+    back by then. Their other errors lie in chunks 4 and 5, which are never
+    decoded.
+    """
+    graph = ErrorGraph()
+    rows = (
+        # chunk, row, fixed real column, other virtual error
+        (7, 3, 37, 124),
+        (7, 10, 33, 113),
+        (7, 14, 34, 115),
+        (7, 22, 35, 116),
+        (7, 26, 36, 117),
+        (8, 6, 1, 119),
+        (8, 10, 2, 120),
+        (8, 14, 3, 121),
+        (8, 18, 4, 123),
+    )
+    degrees = {}
+    for offset in (0, 4):
+        target = (6 + offset, 20)
+        for chunk, row, fixed, other in rows:
+            chunk += offset
+            column = (target[1] - row) % zipper.ROWS + 32 * (chunk - offset - 7)
+            assert zipper.virtual_source(chunk, row, column)[:2] == target
+            stored = zipper.virtual_source(chunk, row, other)
+            assert stored[0] < 7 and zipper.lane_of(stored[1]) != zipper.lane_of(target[1])
+            partner = zipper.partner_of_real(chunk, row, fixed)
+            assert partner[0] == 9 + offset
+            graph.virtual(chunk, row, column)
+            graph.virtual(chunk, row, other)
+            graph.stored(chunk, row, fixed)
+            degrees[(chunk, row)] = 3
+            degrees[partner[:2]] = 1
+    graph.expect(degrees)
+    return directed_stream(graph, 30, gap_before={11: 8, 12: 1, 15: 8, 16: 1}, ctrl=0x1)
+
+
+def race_traffic_eco():
+    """The traffic of race_traffic with a seed drawn at eight credits, where
+    the seed of race_traffic gives no race.
+
+    A lane 0 row commits a bit in cycle 294 and sends its record to lane 2
+    first in the cycle. The lane 2 row that shares the bit commits it in
+    cycle 296, and its record is the second that lane 2 sends to lane 0 in
+    that cycle, after one of a Chase result. Lane 2 drops the lane 0 record
+    on its arrival in cycle 298. race_traffic gives a race with these
+    offsets at four credits, in cycles 229 to 233. The seed is the first
+    from 2000 with such a race.
+    """
+    line = Line(seed=2043, sigma=sigma_for_error_rate(0.016))
+    stream = Stream(seed=2043)
+    stream.reset(RESET_CYCLES)
+    stream.chunks(line, 30)
+    stream.idle(DRAIN_CYCLES)
+    return stream, 0x3, 3
+
+
+def queue_stress_pairs():
+    """Every stored row of lane 0 in chunks 8 to 23 gets four errors.
+
+    Such rows are often miscorrected, and then both rows that share a bit
+    can flip it outside the race history. The two flips wait in the queue of
+    lane 0 together, one in share 0 and one in the share of the other row's
+    lane. Four of seeds 1 to 299 pair entries 0 and 1 with all three other
+    shares and give a full share 0 while each other share takes a bit that
+    it holds. The seed is the one of the four with the most distinct pairs
+    of entries.
+    """
+    graph = ErrorGraph()
+    rng = np.random.default_rng(206)
+    for chunk in range(8, 24):
+        for local in range(8):
+            row = zipper.global_row(0, local)
+            for column in rng.choice(zipper.HALF, size=4, replace=False):
+                graph.stored(chunk, row, int(column), magnitude=int(rng.integers(0, 8)))
+    return directed_stream(graph, 42)
+
+
+def pick_share_age():
+    """Lane 0 weighs a flip of lane 1 in entry 10 against a local flip one
+    chunk younger for the same local row of SRAM 0.
+
+    Rows 1 and 5 of chunk 7 in lane 1 each correct a virtual error stored in
+    SRAM 1 of lane 0 (chunk 3), and their flips fill entries 8 and 9. Lane 0
+    reads its own row in the cycle after and starts no read-modify-write, so
+    both are still queued when the flip of row 9 arrives in that cycle and
+    takes entry 10. That flip is column 11 of row 20 of chunk 6, at age 11.
+    Rows 28 and 20 of lane 0 each correct one real error in their first pass
+    on beat 15, so two local flips wait in share 0 at age 12. The start
+    before entry 10 arrives takes row 28, the lower entry of that tie. At
+    the next start SRAM 0 holds only entry 1 (row 20 of chunk 7, age 12) and
+    entry 10 (row 20 of chunk 6, age 11). Only entry 10 makes share 1 older
+    than share 0, and the start must take it without entry 1. Chunks 3 and 6
+    are never decoded.
+    """
+    graph = ErrorGraph()
+    for local, column in ((0, 67), (1, 71), (2, 11)):
+        row = zipper.global_row(1, local)
+        stored = zipper.virtual_source(7, row, column)
+        assert stored[0] < 7 and zipper.lane_of(stored[1]) == 0
+        graph.virtual(7, row, column)
+        graph.expect({(7, row): 1})
+    for local, column in ((7, 50), (5, 40)):
+        row = zipper.global_row(0, local)
+        graph.stored(7, row, column)
+        graph.expect({(7, row): 1})
+    return directed_stream(graph, 30)
+
+
+def chase_race_reopen():
+    """A Chase commit races a first-pass fix of the same bit, and a
+    miscorrection then sets another bit of the row.
+
+    Row 4 of chunk 7 (lane 0, local row 1) has a real error at column 45
+    with magnitude 0 and two virtual errors stored in chunks 0 and 1. It
+    stalls in its third pass on beat 8, and its Chase result flips all
+    three in cycle 248. A gap of 16 cycles before beat 13 of chunk 10 moves
+    the first passes of that beat and the next two onto the Chase commit.
+    Row 23 of chunk 9 (lane 3) corrects column 45 on beat 15 and commits
+    one cycle after the Chase result, so each lane drops the other's record
+    from its race history. Row 27 of lane 3 commits an error stored in
+    chunk 6 ahead of row 23 on that beat, so the record of row 23 is the
+    second that lane 3 sends to lane 0 and takes input slot 7.
+
+    Row 2 of chunk 9 (lane 2) has four virtual errors stored in chunks 4
+    and 6, which it miscorrects on beat 13 as virtual column 34 and
+    position 255. Its record sets real column 34 of row 4 before the fourth
+    pass of that row, which the idle cycle before chunk 11 puts one cycle
+    ahead of the drop in lane 0. The decode must commit, because the
+    dropped record changes nothing in the row. Rows 2 and 4 then flip
+    column 34 in turn, and the gap before chunk 13 lets the flip of row 2
+    reach row 4 before its last pass.
+    """
+    graph = ErrorGraph()
+    graph.stored(7, 4, 45, magnitude=0)
+    graph.virtual(7, 4, 100)
+    graph.virtual(7, 4, 113)
+    for column in (48, 50, 83, 93):
+        graph.virtual(9, 2, column)
+    graph.virtual(9, 27, 49)
+    graph.expect({(7, 4): 3, (9, 23): 1, (9, 27): 1})
+
+    syndrome = zipper.syndrome_of_positions(graph.rows[(7, 4)])
+    magnitudes = np.full(zipper.HALF, 7, dtype=np.uint8)
+    magnitudes[45] = 0
+    assert chase_search(syndrome, magnitudes) == tuple(sorted(graph.rows[(7, 4)]))
+    miscorrection = zipper.decode(zipper.syndrome_of_positions(graph.rows[(9, 2)]))
+    assert miscorrection == (34, 255) and zipper.partner_of_real(7, 4, 34)[:2] == (9, 2)
+    return directed_stream(graph, 30, gap_before={11: 1, 13: 2}, gap_at={(10, 13): 16})
+
 CASES = {
     "workload": workload,
     "workload_d4": workload_d4,
@@ -507,7 +748,16 @@
     "chase_hit_lane3": chase_hit_lane3,
     "queue_stress_lane0": queue_stress_lane0,
     "chase_ties": chase_ties,
+    "credit_burst": credit_burst,
+    "credit_spread": credit_spread,
+    "credit_return": credit_return,
+    "race_traffic_eco": race_traffic_eco,
+    "queue_stress_pairs": queue_stress_pairs,
+    "pick_share_age": pick_share_age,
+    "chase_race_reopen": chase_race_reopen,
 }
+ECO_CASES = ("credit_burst", "credit_spread", "credit_return", "race_traffic_eco",
+             "queue_stress_pairs", "pick_share_age", "chase_race_reopen")
 
 
 # --------------------------------------------------------------------------
@@ -529,7 +779,7 @@
     write_case(directory, name, stream, outputs, registers, ctrl)
 
     if quiet:
-        return
+        return model
     errors, compared = decoded_errors(stream, outputs, model.slots)
     valid = sum(valid for valid, _ in outputs)
     counters = " ".join("%s=%d" % item for item in zip(REGISTER_NAMES[3:13], registers[3:13]))
@@ -537,9 +787,11 @@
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
@@ -550,8 +802,13 @@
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
@@ -14,13 +14,16 @@
 REQUEST_LATENCY = 3
 DECODER_DEPTH = 4
 HISTORY_CYCLES = 2 * RECORD_LATENCY - 1
-CREDITS = 4
+CREDITS = 8
+CREDIT_FIELD_MAX = 7
+CREDIT_SPREAD = True
+CREDIT_HOLDOVER = True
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
@@ -194,6 +197,7 @@
         self.outgoing = {}
 
         self.credit_returns = [0] * LANES
+        self.credit_pending = [0] * LANES
         self.local_flips = []
         self.chase_register = None
 
@@ -289,6 +293,7 @@
         for index in share:
             if self.queue[index] is None:
                 self.queue[index] = QueueEntry(chunk, local, column, source, cycle)
+                self.note_same_bit(cycle, index)
                 statistics = self.top.statistics
                 statistics["flip_entries"].setdefault((self.lane_id, chunk, local), cycle)
                 statistics["queue_peak"] = max(statistics["queue_peak"],
@@ -300,19 +305,35 @@
                 return
         raise AssertionError("flip queue share %d of lane %d overflows" % (source, self.lane_id))
 
+    def note_same_bit(self, cycle, index):
+        """Pairs of entries of two shares that flip one bit."""
+        flip = self.queue[index]
+        fills = [sum(entry is not None for entry in self.queue[QUEUE_SHARE * share:
+                                                               QUEUE_SHARE * (share + 1)])
+                 for share in range(LANES)]
+        for other, entry in enumerate(self.queue):
+            if (entry is not None and entry.source != flip.source
+                    and (entry.chunk, entry.local, entry.column)
+                    == (flip.chunk, flip.local, flip.column)):
+                self.top.statistics["same_bit_pairs"].append(
+                    (cycle, self.lane_id, other, index, fills[entry.source], fills[flip.source]))
+
     # Flip network input
     def absorb(self, cycle, records):
-        for source, record in records:
+        for input_slot, source, record in records:
             chunk32, local, position = record
             partner = partner_record(self.lane_id, chunk32, local, position)
             partner_lane = partner[1] % LANES
             assert partner_lane == source
             key = (partner[0], partner[1] // LANES, partner[2])
-            race = RACE_FILTER and any(sent_cycle >= cycle - HISTORY_CYCLES
-                                       and destination == source and sent == key
-                                       for sent_cycle, destination, sent in self.history)
-            if race:
+            sent_before = [(sent_cycle, slot)
+                           for sent_cycle, destination, slot, sent in self.history
+                           if sent_cycle >= cycle - HISTORY_CYCLES
+                           and destination == source and sent == key]
+            if RACE_FILTER and sent_before:
                 self.top.count("RACE_DROPS")
+                self.top.statistics["race_drops"].append(
+                    (cycle, self.lane_id, input_slot) + sent_before[0])
                 self.top.trace(cycle, "L%d race drop src%d %s" % (self.lane_id, source, record))
                 if position >= HALF:
                     self.credit_returns[source] += 1
@@ -375,7 +396,7 @@
             for destination, record in claim.records:
                 slot = sent_per_destination[destination]
                 sent_per_destination[destination] += 1
-                self.history.append((cycle, destination, record))
+                self.history.append((cycle, destination, slot, record))
                 self.top.send(cycle, self.lane_id, destination, slot, record)
             self.top.trace(cycle, "L%d commit %s c%d r%d" % (self.lane_id, label, chunk, local))
 
@@ -542,10 +563,32 @@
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
+            self.credit_pending[source] = owed - sent[source] if CREDIT_HOLDOVER else 0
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
@@ -652,7 +695,9 @@
                            "queue_peak": 0, "share_peak": 0, "held_slots": 0,
                            "held_local": 0, "held_credits": 0, "chase_no_candidate": 0,
                            "requests_dropped": 0, "rmw_starts": 0, "drop_no_entry": 0,
-                           "drop_flag": 0, "drop_rules": 0, "drop_oversize": 0, "flip_entries": {}, "row_reads": {}}
+                           "drop_flag": 0, "drop_rules": 0, "drop_oversize": 0, "flip_entries": {}, "row_reads": {},
+                           "credit_freed_peak": 0, "credit_field_peak": 0,
+                           "credit_spread": [], "race_drops": [], "same_bit_pairs": []}
         self.hard_rams = [[[0] * 128, [0] * 128] for _ in range(LANES)]
         self.magnitude_store = {}
         self.reset_core()
@@ -756,7 +801,7 @@
         credits_in = self.credit_network.pop(cycle, [[0] * LANES for _ in range(LANES)])
         results = self.lane_results.pop(cycle, {})
         for lane in self.lanes:
-            records = [(source, record) for _, source, record in sorted(arrivals[lane.lane_id])]
+            records = sorted(arrivals[lane.lane_id])
             returned = lane.cycle(cycle, beat_a, beat_b, beat_c, records,
                                   credits_in[lane.lane_id], results.get(lane.lane_id),
                                   decode_enable, chase_enable)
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
@@ -9,13 +9,21 @@
 
 import numpy as np
 
+import io
 import os
+import re
 import tempfile
 
+import ebro
 import zipper
 from encoder import ZipperEncoder
 
 RESULTS = []
+FIELD_PEAKS = []
+QUEUE_EVENT = re.compile(r"^\s*(\d+) L(\d) (queue|rmw[01]|merge) e(\d+) c(-?\d+) r(\d+) col(\d+) ",
+                         re.MULTILINE)
+ROW_COMMIT = re.compile(r"^\s*(\d+) L0 commit (chase|d\d) \([\d, ]*\) c7 r1$", re.MULTILINE)
+CASE_SUFFIXES = (".in.hex", ".out.hex", ".regs.hex", ".cfg.hex")
 
 
 def check(name, condition, detail=""):
@@ -24,6 +32,24 @@
     print("%s %s %s" % (state, name, detail))
 
 
+def checked_run(stream, guarded=True, **options):
+    from stream import run
+    model, outputs, registers = run(stream, **options)
+    if guarded:
+        FIELD_PEAKS.append(model.statistics["credit_field_peak"])
+    return model, outputs, registers
+
+
+def with_credits(credits, spread, action, holdover=True):
+    saved = ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD, ebro.CREDIT_HOLDOVER
+    ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD = credits, credits, spread
+    ebro.CREDIT_HOLDOVER = holdover
+    try:
+        return action()
+    finally:
+        ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD, ebro.CREDIT_HOLDOVER = saved
+
+
 def direct_power(exponent):
     value = 1
     for _ in range(exponent % 255):
@@ -112,14 +138,14 @@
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
@@ -137,26 +163,28 @@
 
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
 
 
@@ -173,10 +201,9 @@
 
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
@@ -200,15 +227,202 @@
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
+    import cases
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
+    _, model, _, registers = with_credits(8, ebro.CREDIT_SPREAD, lambda: case_run("credit_return"))
+    returns = [(lane, source, freed, sent)
+               for _, lane, source, freed, sent, _ in model.statistics["credit_spread"]]
+    check("credit_return returns 7 and then 1 credit of lane 2 from lane 0, twice, at 8 credits",
+          returns == [(0, 2, 8, 7), (0, 2, 0, 1)] * 2 and registers[6] == 0,
+          "(%s, HELD %d)" % (returns, registers[6]))
+
+    # The second burst needs every credit back, so a lost held-over credit holds a decode.
+    _, model, _, registers = with_credits(8, ebro.CREDIT_SPREAD, lambda: case_run("credit_return"),
+                                          holdover=False)
+    check("credit_return holds a decode for credits when the held-over credit is lost",
+          registers[6] > 0 and model.statistics["held_credits"] == registers[6],
+          "(HELD %d)" % registers[6])
+
+    # Without the spread the guard must see a field of eight.
+    _, model, _, _ = with_credits(16, False, lambda: case_run("credit_spread", guarded=False))
+    check("credit guard trips without the spread at 16 credits",
+          model.statistics["credit_field_peak"] > ebro.CREDIT_FIELD_MAX,
+          "(field peak %d)" % model.statistics["credit_field_peak"])
+
+
+def queue_at_start(trace, model, lane, entry):
+    """Entries of the SRAM of `entry` that wait in the queue of `lane` when
+    a start takes `entry`, as (entry, chunk, local row, age), and the
+    entries that the start takes."""
+    events = [(int(cycle), int(event_lane), action, int(index), int(chunk), int(local), int(column))
+              for cycle, event_lane, action, index, chunk, local, column
+              in QUEUE_EVENT.findall(trace)]
+    starts = [(cycle, action, column) for cycle, event_lane, action, index, _, _, column in events
+              if event_lane == lane and action.startswith("rmw") and index == entry]
+    if not starts:
+        return [], []
+    start, action, column = starts[0]
+
+    waiting = {}
+    for cycle, event_lane, event, index, chunk, local, entry_column in events:
+        if event_lane != lane or cycle >= start:
+            continue
+        if event == "queue":
+            waiting[index] = (chunk, local, entry_column)
+        else:
+            waiting.pop(index, None)
+
+    # Ages count chunks from the next outgoing read.
+    reads = sorted((cycle, chunk) for (read_lane, chunk, _), cycle
+                   in model.statistics["row_reads"].items() if read_lane == lane and cycle > start)
+    out_chunk = reads[0][1]
+    held = sorted((index, chunk, local, chunk - out_chunk)
+                  for index, (chunk, local, entry_column) in waiting.items()
+                  if entry_column // 64 == column // 64)
+    taken = sorted(index for cycle, event_lane, event, index, _, _, _ in events
+                   if (cycle, event_lane, event) == (start, lane, action))
+    return held, taken
+
+
+def test_eco_cases():
+    import cases
+
+    def case_model(name, trace=None):
+        stream, ctrl, decoders = cases.CASES[name]()
+        return checked_run(stream, decoders=decoders, ctrl=ctrl, trace=trace)[0]
+
+    # The lane 0 row corrects the bit a few cycles before the lane 2 row, as in race_traffic.
+    model = with_credits(8, ebro.CREDIT_SPREAD, lambda: case_model("race_traffic_eco"))
+    races = [(cycle, sent)
+             for cycle, lane, input_slot, sent, slot in model.statistics["race_drops"]
+             if lane == 2 and input_slot == 0 and slot == 1
+             and sent > cycle - ebro.RECORD_LATENCY]
+    check("race_traffic_eco races into lane 2 on its second record to lane 0 at 8 credits",
+          races, "(drop and lane 2 commit %s)" % races)
+
+    share = 8
+    model = with_credits(share, ebro.CREDIT_SPREAD, lambda: case_model("queue_stress_pairs"))
+    partners = {}
+    full = set()
+    for _, lane, held, entering, held_fill, _ in model.statistics["same_bit_pairs"]:
+        if lane != 0:
+            continue
+        low, high = sorted((held, entering))
+        partners.setdefault(low, set()).add(high // share)
+        if held_fill == share:
+            full.add((held // share, entering // share))
+    for entry in (0, 1):
+        check("queue_stress_pairs pairs entry %d with shares 1, 2 and 3 at 8 credits" % entry,
+              partners.get(entry, set()) >= {1, 2, 3}, "(%s)" % sorted(partners.get(entry, ())))
+    check("queue_stress_pairs fills share 0 while shares 1, 2 and 3 take its bits at 8 credits",
+          full >= {(0, 1), (0, 2), (0, 3)}, "(full, taking %s)" % sorted(full))
+
+    # Entry 10 alone gives share 1 its age of 11, and entry 1 gives share 0 an age of 12.
+    trace = io.StringIO()
+    model = with_credits(share, ebro.CREDIT_SPREAD, lambda: case_model("pick_share_age", trace))
+    held, taken = queue_at_start(trace.getvalue(), model, 0, 10)
+    check("pick_share_age starts on entry 10 at age 11 while entry 1 waits at age 12 on the same row "
+          "at 8 credits", held == [(1, 7, 5, 12), (10, 6, 5, 11)] and taken == [10],
+          "(waiting %s, taken %s)" % (held, taken))
+
+    # Row 4 is read after its Chase commit one cycle before lane 0 drops the record of row 23.
+    trace = io.StringIO()
+    stream, ctrl, decoders = cases.CASES["chase_race_reopen"]()
+    model, _, registers = with_credits(share, ebro.CREDIT_SPREAD, lambda: checked_run(
+        stream, decoders=decoders, ctrl=ctrl, trace=trace))
+    commits = [(int(cycle), kind) for cycle, kind in ROW_COMMIT.findall(trace.getvalue())]
+    chase = [cycle for cycle, kind in commits if kind == "chase"]
+    reads = [cycle - ebro.DECODER_DEPTH for cycle, kind in commits if kind != "chase"]
+    drops = [(cycle, input_slot) for cycle, lane, input_slot, sent, _
+             in model.statistics["race_drops"] if lane == 0 and sent in chase]
+    check("chase_race_reopen reads row 4 of chunk 7 after its Chase commit one cycle before a race "
+          "drop on input slot 7, and the decode commits at 8 credits",
+          len(chase) == 1 and [(read + 1, 7) for read in reads[:1]] == drops and registers[4] == 12,
+          "(Chase commit %s, drops %s, reads %s, CORRECTED %d)" % (chase, drops, reads,
+                                                                   registers[4]))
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
     import cases
-    from stream import read_case
     with tempfile.TemporaryDirectory() as directory:
         for name in cases.CASES:
-            cases.build(name, directory, quiet=True)
-            fresh = read_case(directory, name)
-            committed = read_case(cases.CASE_DIRECTORY, name)
-            check("%s case files are current" % name, fresh == committed)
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
+    with tempfile.TemporaryDirectory() as directory:
+        with_credits(4, ebro.CREDIT_SPREAD, lambda: build_all(directory))
+        for name in cases.CASES:
+            if name in cases.ECO_CASES:
+                continue
+            same = all(same_files(os.path.join(directory, name + suffix),
+                                  os.path.join(cases.CASE_DIRECTORY, name + suffix))
+                       for suffix in CASE_SUFFIXES)
+            check("%s case files at 4 credits are release 1.0's" % name, same)
 
 
 # --------------------------------------------------------------------------
@@ -227,17 +441,26 @@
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
@@ -248,8 +471,13 @@
     test_noiseless()
     test_directed()
     test_consistency(arguments.corrupt_ram)
+    test_credits()
+    test_eco_cases()
     if not arguments.quick:
-        test_case_files()
+        import cases
+        test_case_files(arguments.cases or cases.CASE_DIRECTORY)
+        test_release_cases()
+    test_credit_fields()
 
     passed = sum(RESULTS)
     failed = len(RESULTS) - passed
