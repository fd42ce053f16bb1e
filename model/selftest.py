#!/usr/bin/env python3
"""Hand-worked checks of the reference model, then a check that tests/cases is current."""

import filecmp
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from gen_cases import ROOT, Link, Stimulus, packed, track
from qht_model import Model, register_word, stub_word

# The hand-worked figures below are for 32 cells, where lane prep's scaling is one.
gen_cases.NPHI = 32

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append("%s: got %s, expected %s" % (name, got, expected))
    print("%-28s %s" % (name, "ok" if got == expected else "FAIL"))


def run(frames):
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    for stream0, stream1, eoe in frames:
        link.frame(stream0, stream1, eoe=eoe)
    return Model(32).run(stimulus.rows())


def cells(event):
    return sorted((c.column, c.phi_index, c.mask) for c in event["candidates"])


# One track on the lower edge of column 5 (curvature -56) at phi 5376, the
# middle of cell 10. The outer layer moves 112.5 units a column, so every layer
# keeps one end in cell 10 from column 2 to column 7, and column 1 and column 8
# have only layers 0 to 3.
words = track(0, 5, 10, 0.0)
result = run([(packed(words[:3]), packed(words[3:]), (None, None))])
check("track on a column edge", cells(result["events"][0]),
      [(column, 10, 0x3F) for column in range(2, 8)])

# A second layer-5 stub on stream 1, equal to the track's but for its user
# bits, meets it in every cell. Lane 0 has index 5 on stream 0 (address 0x05),
# lane 1 index 0 on stream 1 (address 0x80).
other = words[5] ^ 0x55
result = run([(packed(words), [(5, other)], (None, None))])
addresses = {c.entries[5][0] for c in result["events"][0]["candidates"]}
check("both lanes in one cycle", addresses, {0x05})

# The same stub one cycle earlier on lane 1 keeps its own address.
result = run([(packed(words), [(4, other)], (None, None))])
addresses = {c.entries[5][0] for c in result["events"][0]["candidates"]}
check("both lanes, lane 1 first", addresses, {0x80})

# Stream 1 loses its EOE. The stub of event 1 on stream 1 aborts event 0,
# stream 0's EOE 0 is discarded, and event 1 comes out as on its own.
first = track(0, 12, 20, 0.5)
second = track(1, 5, 10, 0.0)
result = run([(packed(first[:3], 0, 2), packed(first[3:], 0, 2), (None, "none")),
              (packed(second[:3], 0, 3), packed(second[3:], 0, 3), (None, None))])
counters = result["counters"]
check("lost EOE: events", [e["number"] for e in result["events"]], [1])
check("lost EOE: ABORTS DISCARDS", (counters[5], counters[6]), (1, 1))
check("lost EOE: event 1 whole", cells(result["events"][0]),
      [(column, 10, 0x3F) for column in range(2, 8)])

# 65 stubs on stream 0: the last is rejected and no address wraps.
filler = [stub_word(0, 1, 200 + 100 * i, 300, 0, i) for i in range(65)]
result = run([(packed(filler), [], (None, None))])
counters = result["counters"]
check("65th stub: STUBS0 PERR0", (counters[0], counters[2]), (64, 1))
check("65th stub: EOE released", (counters[4], counters[6]), (1, 0))

# MAXCAND 2 written, 0 and 17 rejected. The column-edge track's six candidates
# reach the banks from the west, columns 2 and 3 first (column 3 waits a cycle
# behind column 2's word on the chain).
stimulus = Stimulus()
link = Link(stimulus, stimulus.reset(0, 4) + 2)
link.config([(0, register_word(2, 2)), (1, register_word(2, 0))], [(0, register_word(2, 17))])
link.frame(packed(words[:3]), packed(words[3:]))
result = Model(32).run(stimulus.rows())
counters = result["counters"]
check("MAXCAND 2: kept", cells(result["events"][0]), [(2, 10, 0x3F), (3, 10, 0x3F)])
check("MAXCAND 2: CAND_IN CAND_LOST", (counters[7], counters[8]), (2, 4))
check("MAXCAND 0 and 17: PERR0 PERR1", (counters[2], counters[3]), (1, 1))

# generated cases must match the committed ones
with tempfile.TemporaryDirectory() as folder:
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", folder],
                   check=True, stdout=subprocess.DEVNULL)
    committed = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(folder)):
        for file_name in sorted(os.listdir(os.path.join(folder, name))):
            fresh = os.path.join(folder, name, file_name)
            kept = os.path.join(committed, name, file_name)
            if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                failures.append("tests/cases/%s/%s differs from the generator" % (name, file_name))
    print("%-28s %s" % ("tests/cases current", "FAIL" if any("differs" in f for f in failures) else "ok"))

if failures:
    print("\n".join(failures))
    sys.exit(1)
