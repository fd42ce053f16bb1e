diff --git a/model/gen_cases.py b/model/gen_cases.py
index 08a1c57..d4461f6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from qht_model import (Model, candidate_line, eoe_word, register_word, stub_word,
+from qht_model import (BANK_SIZE, Model, candidate_line, eoe_word, register_word, stub_word,
                        window_word)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -808,7 +808,7 @@ def case_corners(nphi):
     # rejected configuration words on both streams, then Q0 and DQ with low
     # bits set and tracks on cell edges
     rejected = [[window_word(24, 0, -16, 15), window_word(31, 5, 0, 0), window_word(5, 6, 0, 0),
-                 register_word(2, 1), register_word(0x40, 1)],
+                 register_word(2, 17), register_word(0x40, 1)],
                 [window_word(27, 2, -3, 3), window_word(8, 7, 0, 0), window_word(23, 6, 1, 1),
                  register_word(0x81, 5), register_word(3, 0)]]
     for q0, dq in ((-93, 13), (-75, 7), (37, 5), (-1, 63)):
@@ -1016,6 +1016,154 @@ def case_reassign(nphi):
     return stimulus, {"whole": checks, "kept_under": kept_under, "dropped_at": dropped_at}
 
 
+# MAXCAND cases. Each event's tracks are random, and the event sent alone
+# under the reset MAXCAND must make more candidates than the cap it meets.
+
+def maxcand_word(value):
+    return register_word(2, value)
+
+
+def tracks_event(rng, tag, tracks, user):
+    words = []
+    for _ in range(tracks):
+        words += random_track(rng, tag, user=user)
+    return split(rng, words, len(words) // 2)
+
+
+class Extraction(Model):
+    def __init__(self, nphi):
+        super().__init__(nphi)
+        self.extracted = 0
+
+    def column_cycle(self, column, lanes):
+        out = super().column_cycle(column, lanes)
+        self.extracted += len(out)
+        return out
+
+
+def made(number, words0, words1, nphi):
+    """Candidates of one event sent on its own after a reset: those that the
+    columns extract, and those of them that reach the banks. A tile passes at
+    most 16 of an event, so no more than 16 reach the banks."""
+    stimulus = Stimulus()
+    link = Link(stimulus, stimulus.reset(0, 4) + 2)
+    link.frame(packed(words0), packed(words1), number=number)
+    model = Extraction(nphi)
+    counters = model.run(stimulus.rows())["counters"]
+    return model.extracted, counters[7] + counters[8]
+
+
+def capped_frames(rng, link, nphi, number, caps, tracks=4):
+    """One event a frame for each cap in caps, each with more candidates than
+    its cap, and more reaching the banks where the cap is under 16."""
+    checks = []
+    for cap in caps:
+        words0, words1 = tracks_event(rng, number & 7, tracks, number)
+        extracted, reached = made(number, words0, words1, nphi)
+        assert extracted > cap and (reached > cap or reached == cap == BANK_SIZE), (number, cap, extracted, reached)
+        link.frame(packed(words0), packed(words1), number=number)
+        checks.append((number, cap))
+        number += 1
+    return number, checks
+
+
+def case_maxcand_one(nphi):
+    rng = random.Random(1515)
+    stimulus = Stimulus()
+    link = Link(stimulus, stimulus.reset(0, 4) + 2)
+    link.config([(0, maxcand_word(1))])
+    number, caps = capped_frames(rng, link, nphi, 0, [1] * 4)
+
+    # one track a stream, and the smallest event that still overflows
+    number, more = capped_frames(rng, link, nphi, number, [1, 1], tracks=1)
+    return stimulus, {"whole": [], "caps": caps + more}
+
+
+def case_maxcand_mid(nphi):
+    rng = random.Random(1616)
+    stimulus = Stimulus()
+    link = Link(stimulus, stimulus.reset(0, 4) + 2)
+
+    # both streams in one cycle, stream 0's value stays
+    link.config([(0, maxcand_word(7))], [(0, maxcand_word(3))])
+    number, caps = capped_frames(rng, link, nphi, 0, [7] * 4)
+
+    # events under the cap keep every candidate
+    checks = []
+    for _ in range(2):
+        while True:
+            words0, words1 = tracks_event(rng, number & 7, 1, number)
+            whole = alone(number, words0, words1, nphi)
+            if len(whole) <= 7:
+                break
+        link.frame(packed(words0), packed(words1), number=number)
+        checks.append((number, whole))
+        number += 1
+
+    # stream 1 alone
+    link.config([], [(5, maxcand_word(10))])
+    number, more = capped_frames(rng, link, nphi, number, [10] * 2)
+    return stimulus, {"whole": checks, "caps": caps + more}
+
+
+def case_maxcand_full(nphi):
+    rng = random.Random(1717)
+    stimulus = Stimulus()
+    link = Link(stimulus, stimulus.reset(0, 4) + 2)
+    link.config([(0, maxcand_word(5))])
+    number, caps = capped_frames(rng, link, nphi, 0, [5] * 2)
+
+    # 16 is the largest value and also the bank's own size
+    link.config([], [(0, maxcand_word(16))])
+    number, more = capped_frames(rng, link, nphi, number, [16] * 3, tracks=6)
+    return stimulus, {"whole": [], "caps": caps + more}
+
+
+def case_maxcand_switch(nphi):
+    rng = random.Random(1818)
+    stimulus = Stimulus()
+    link = Link(stimulus, stimulus.reset(0, 4) + 2)
+    checks = []
+    writes = []
+
+    # Each write comes in the first cycle of the frame after an EOE in the
+    # last cycle of its own, while every candidate of that event still has to
+    # return, and the event keeps the value in force at its release.
+    number = 0
+    for old, new in ((16, 2), (2, 16), (16, 9), (9, 1)):
+        words0, words1 = tracks_event(rng, number & 7, 3, number)
+        assert made(number, words0, words1, nphi)[1] > min(max(old, new), BANK_SIZE - 1)
+        link.frame(packed(words0), packed(words1), eoe=(127, 127), number=number)
+        checks.append((number, old))
+        writes.append((number, new))
+        link.config([(0, maxcand_word(new))])
+        number += 1
+    words0, words1 = tracks_event(rng, number & 7, 3, number)
+    link.frame(packed(words0), packed(words1), number=number)
+    checks.append((number, 1))
+    return stimulus, {"whole": [], "caps": checks, "writes_during": writes}
+
+
+def case_maxcand_reject(nphi):
+    rng = random.Random(1919)
+    stimulus = Stimulus()
+    link = Link(stimulus, stimulus.reset(0, 4) + 2)
+    link.config([(0, maxcand_word(5))])
+    number, caps = capped_frames(rng, link, nphi, 0, [5])
+
+    # 0, 17 and 0xFFFF are out of range, 0x0103 too although its low byte is
+    # not, and address 3 is still no register
+    link.config([(0, maxcand_word(0)), (2, maxcand_word(0x0103)), (4, maxcand_word(0xFFFF))],
+                [(0, maxcand_word(17)), (2, register_word(3, 4))])
+    number, more = capped_frames(rng, link, nphi, number, [5] * 2)
+    caps += more
+
+    # a rejected word of stream 0 does not win against stream 1's
+    link.config([(0, maxcand_word(0))], [(0, maxcand_word(9))])
+    number, more = capped_frames(rng, link, nphi, number, [9] * 2)
+    return stimulus, {"whole": [], "caps": caps + more}
+
+
 CASES = [
     ("workload", case_workload),
     ("config", case_config),
@@ -1032,6 +1180,11 @@ CASES = [
     ("bist_traffic", case_bist_traffic),
     ("worst_case", case_worst_case),
     ("reassign", case_reassign),
+    ("maxcand_one", case_maxcand_one),
+    ("maxcand_mid", case_maxcand_mid),
+    ("maxcand_full", case_maxcand_full),
+    ("maxcand_switch", case_maxcand_switch),
+    ("maxcand_reject", case_maxcand_reject),
 ]
 
 
@@ -1091,6 +1244,19 @@ def build(name, function, nphi):
         number, cycle = options["dropped_at"]
         assert released[number]["release"] == cycle, "%s: event %d not released in cycle %d" % (name, number, cycle)
         assert not released[number - 2]["kept"], "%s: event %d keeps a candidate" % (name, number - 2)
+    for number, cap in options.get("caps", []):
+        event = released[number]
+        assert event["cap"] == cap and len(event["kept"]) == cap, \
+            "%s: event %d keeps %d candidates under MAXCAND %d, expected %d" % (
+                name, number, len(event["kept"]), event["cap"], cap)
+    for number, value in options.get("writes_during", []):
+        event = released[number]
+        landed = [cycle for cycle, address, data in model.register_writes
+                  if address == 2 and data == value and cycle > event["release"]]
+        assert landed and landed[0] < event["kept"][0][0], \
+            "%s: MAXCAND %d does not land while event %d returns" % (name, value, number)
+    if "caps" in options:
+        assert all(result["checked"][i] for i in (2, 3, 7, 8)), (name, "PERR or candidate counters unchecked")
     if options.get("clean"):
         counters = result["counters"]
         assert counters[2] == counters[3] == counters[5] == counters[6] == 0, (name, counters)
diff --git a/model/qht_model.py b/model/qht_model.py
index 35e5bfb..6e84731 100644
--- a/model/qht_model.py
+++ b/model/qht_model.py
@@ -2,6 +2,7 @@
 
 READ_CAP = 72
 BANK_SIZE = 16
+MAXCAND_RESET = 16
 FIFO_DEPTH = 6
 QUEUE_DEPTH = 8
 TILE_CAP = 16
@@ -116,6 +117,7 @@ class Model:
         self.rst_history = []
         self.counters = [0] * 12
         self.count_race = False
+        self.register_writes = []
         self.reset_top()
         self.reset_tiles()
 
@@ -133,6 +135,7 @@ class Model:
         self.gap = 0
         self.q0 = -96
         self.dq = 8
+        self.maxcand = MAXCAND_RESET
         self.prep = [(None, None), (None, None)]
         self.injection = (None, None)
         self.return_stages = [None] * RETURN_STAGES
@@ -293,7 +296,11 @@ class Model:
     def config_in_range(value):
         if (value >> 61) & 1:
             return ((value >> 56) & 31) < COLUMNS and ((value >> 53) & 7) < 6
-        return ((value >> 48) & 0xFF) in (0, 1)
+        address = (value >> 48) & 0xFF
+        if address == 2:
+            # all 16 data bits, since the hold FIFO keeps only bits 7:0
+            return 1 <= value & 0xFFFF <= BANK_SIZE
+        return address in (0, 1)
 
     # EOE barrier
 
@@ -413,10 +420,14 @@ class Model:
         # A stub never leaves in the cycle of a configuration word, so the
         # register can change at once.
         data = value & 0xFFFF
-        if (value >> 48) & 0xFF == 0:
+        address = (value >> 48) & 0xFF
+        self.register_writes.append((self.cycle, address, data))
+        if address == 0:
             self.q0 = signed(data, 8)
-        else:
+        elif address == 1:
             self.dq = data & 0x3F
+        else:
+            self.maxcand = data & 0x1F
         return None
 
     def stub_item(self, word):
@@ -439,14 +450,17 @@ class Model:
         if old is not None:
             waiting = old["event"]
             waiting["next_release"] = self.cycle
+        # each bank keeps the MAXCAND in force at its release
         event = {"number": number, "tag": number & 7, "release": self.cycle,
-                 "kept": [], "next_release": None, "cut": None, "bank_count": 0}
+                 "kept": [], "next_release": None, "cut": None, "bank_count": 0,
+                 "cap": self.maxcand}
         self.events.append(event)
         self.banks[parity] = {"event": event}
 
     def bank_write(self, candidate):
         bank = self.banks[candidate.tag & 1]
-        if bank is None or bank["event"]["tag"] != candidate.tag or bank["event"]["bank_count"] >= BANK_SIZE:
+        if (bank is None or bank["event"]["tag"] != candidate.tag
+                or bank["event"]["bank_count"] >= min(bank["event"]["cap"], BANK_SIZE)):
             self.count_up(8)
             return
         event = bank["event"]
diff --git a/model/selftest.py b/model/selftest.py
index 9b6f67c..2b1ce7a 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -11,7 +11,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import gen_cases
 from gen_cases import ROOT, Link, Stimulus, packed, track
-from qht_model import Model, stub_word
+from qht_model import Model, register_word, stub_word
 
 # The hand-worked figures below are for 32 cells, where lane prep's scaling is one.
 gen_cases.NPHI = 32
@@ -78,6 +78,19 @@ counters = result["counters"]
 check("65th stub: STUBS0 PERR0", (counters[0], counters[2]), (64, 1))
 check("65th stub: EOE released", (counters[4], counters[6]), (1, 0))
 
+# MAXCAND 2 written, 0 and 17 rejected. The column-edge track's six candidates
+# reach the banks from the west, columns 2 and 3 first (column 3 waits a cycle
+# behind column 2's word on the chain).
+stimulus = Stimulus()
+link = Link(stimulus, stimulus.reset(0, 4) + 2)
+link.config([(0, register_word(2, 2)), (1, register_word(2, 0))], [(0, register_word(2, 17))])
+link.frame(packed(words[:3]), packed(words[3:]))
+result = Model(32).run(stimulus.rows())
+counters = result["counters"]
+check("MAXCAND 2: kept", cells(result["events"][0]), [(2, 10, 0x3F), (3, 10, 0x3F)])
+check("MAXCAND 2: CAND_IN CAND_LOST", (counters[7], counters[8]), (2, 4))
+check("MAXCAND 0 and 17: PERR0 PERR1", (counters[2], counters[3]), (1, 1))
+
 # generated cases must match the committed ones
 with tempfile.TemporaryDirectory() as folder:
     subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", folder],
