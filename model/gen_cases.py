#!/usr/bin/env python3
"""Writes the testbench case files of qht_top from the reference model."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from qht_model import (Model, candidate_line, eoe_word, register_word, stub_word,
                       window_word)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"
FRAME = 128
RADII = [150, 300, 450, 600, 750, 900]


def rtl_nphi():
    path = os.path.join(ROOT, "rtl", "qht_pkg.sv")
    with open(path) as source:
        match = re.search(r"localparam\s+int\s+NPHI\s*=\s*(\d+)", source.read())
    if not match:
        raise SystemExit("no NPHI in rtl/qht_pkg.sv")
    return int(match.group(1))


NPHI = rtl_nphi()


class Stimulus:
    def __init__(self):
        self.lines = []
        self.events = {}

    def extend(self, count):
        while len(self.lines) < count:
            self.lines.append([1, None, None])

    def put(self, stream, line, word):
        self.extend(line + 1)
        assert self.lines[line][1 + stream] is None, "line %d stream %d used twice" % (line, stream)
        self.lines[line][1 + stream] = word

    def reset(self, line, length=4):
        self.extend(line + length + 4)
        for i in range(line, line + length):
            self.lines[i][0] = 0
        # the link sends nothing while stub_ready is low
        for i in range(line, line + length + 3):
            self.lines[i][1] = self.lines[i][2] = None
        return line + length + 3

    def idle(self, count):
        self.extend(len(self.lines) + count)

    def rows(self):
        return [(rst, w0 is not None, w1 is not None, w0 or 0, w1 or 0) for rst, w0, w1 in self.lines]


class Link:
    """Places frames of 128 cycles on both streams."""

    def __init__(self, stimulus, start):
        self.stimulus = stimulus
        self.frame_start = start
        self.number = 0

    def frame(self, stream0=(), stream1=(), eoe=(None, None), number=None, skip=()):
        """Each stream is a list of (offset, word). An EOE offset of None puts it after the last word."""
        if number is None:
            number = self.number
        for stream, words in enumerate((stream0, stream1)):
            last = -1
            for offset, word in words:
                if offset not in skip:
                    self.stimulus.put(stream, self.frame_start + offset, word)
                last = max(last, offset)
            if eoe[stream] != "none":
                offset = last + 1 if eoe[stream] is None else eoe[stream]
                if offset not in skip:
                    self.stimulus.put(stream, self.frame_start + offset, eoe_word(number))
        self.stimulus.extend(self.frame_start + FRAME)
        self.frame_start += FRAME
        self.number = number + 1

    def config(self, stream0=(), stream1=()):
        for stream, words in enumerate((stream0, stream1)):
            for offset, word in words:
                self.stimulus.put(stream, self.frame_start + offset, word)
        self.stimulus.extend(self.frame_start + FRAME)
        self.frame_start += FRAME


def packed(words, start=0, pace=1):
    return [(start + i * pace, word) for i, word in enumerate(words)]


def track(tag, column, cell, fraction=0.5, q0=-96, dq=8, layers=range(6), bend=0, user=0, shift=256):
    curvature = q0 + (column + fraction) * dq
    centre = 512 * cell + shift
    stubs = []
    for layer in layers:
        r = RADII[layer]
        # phi as sent, so that lane prep's scaling by NPHI / 32 lands on the cell
        scaled = centre + int(round(r * curvature / 64))
        phi = -(-scaled * 32 // NPHI)
        assert 0 <= phi < 16384, (column, cell, layer, phi)
        stubs.append(stub_word(tag, layer, phi, r, bend, user + layer))
    return stubs


def random_track(rng, tag, q0=-96, dq=8, column=None, cell=None, **fields):
    while True:
        chosen_column = rng.randrange(24) if column is None else column
        chosen_cell = rng.randrange(1, NPHI - 1) if cell is None else cell
        try:
            return track(tag, chosen_column, chosen_cell, rng.random(), q0, dq, **fields)
        except AssertionError:
            cell = None


def split(rng, stubs, count0):
    stubs = list(stubs)
    rng.shuffle(stubs)
    return stubs[:count0], stubs[count0:]


def signature(event):
    return sorted((c.column, c.phi_index, c.mask) for c in event["candidates"])


def alone(number, words0, words1, nphi, setup=()):
    """The candidates of one event sent on its own after a reset."""
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    for stream0, stream1 in setup:
        link.config(stream0, stream1)
    link.frame(packed(words0), packed(words1), number=number)
    result = Model(nphi).run(stimulus.rows())
    return signature(result["events"][0])


def dense_event(rng, tag, q0=-96, dq=8):
    stubs = []
    cells = rng.sample(range(1, NPHI - 1), 20)
    for cell in cells:
        stubs += random_track(rng, tag, q0, dq, cell=cell, shift=rng.randrange(40, 470),
                              user=rng.randrange(1 << 20))
    return split(rng, stubs, 64)


# cases

def case_workload(nphi):
    rng = random.Random(101)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []
    for number in range(28):
        tag = number & 7
        if number in (9, 19):
            words = track(tag, 20, 12, 0.3, user=number) + track(tag, 22, 25, 0.6, user=number)
            words0, words1 = split(rng, words, 6)
            checks.append((number, alone(number, words0, words1, nphi)))
        elif number % 5 == 4:
            words = []
            for _ in range(3):
                words += random_track(rng, tag, user=number)
            words0, words1 = split(rng, words, 9)
        else:
            words0, words1 = dense_event(rng, tag)
        link.frame(packed(words0), packed(words1), number=number)
    return stimulus, {"whole": checks, "dense_from": 0}


def case_config(nphi):
    rng = random.Random(202)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []

    # register and window writes on both streams, then an event at once
    link.config([(0, register_word(0, -128 & 0xFF)), (1, register_word(1, 16)), (2, window_word(5, 2, 3, 3))],
                [(0, window_word(6, 1, -16, -2)), (1, window_word(6, 3, 8, 15)), (4, register_word(1, 20))])
    words = track(0, 5, 9, 0.5, -128, 16) + track(0, 6, 20, 0.4, -128, 16)
    words0, words1 = split(rng, words, 6)
    link.frame(packed(words0), packed(words1), number=0)

    # both streams write one window and one register in one cycle
    link.config([(0, window_word(10, 4, -16, 15)), (1, register_word(1, 12))],
                [(0, window_word(10, 4, 9, 9)), (1, register_word(1, 40))])
    words = track(1, 10, 14, 0.5, -128, 12) + track(1, 3, 4, 0.5, -128, 12)
    words0, words1 = split(rng, words, 7)
    link.frame(packed(words0), packed(words1), number=1)

    # window with bend_lo above bend_hi, and a window rejecting two layers
    link.config([(0, window_word(12, 0, 4, -4)), (3, window_word(15, 1, 2, 5))],
                [(0, window_word(15, 2, 2, 5))])
    words = (track(2, 12, 7, 0.5, -128, 12) + track(2, 15, 22, 0.5, -128, 12)
             + track(2, 18, 28, 0.5, -128, 12, bend=3))
    words0, words1 = split(rng, words, 9)
    link.frame(packed(words0), packed(words1, 10, 2), number=2)

    # EOE in the frame's last cycle, a full configuration frame on stream 0,
    # then stubs on stream 1 at once
    words = track(3, 8, 16, 0.5, -128, 12) + track(3, 20, 10, 0.5, -128, 12)
    words0, words1 = split(rng, words, 6)
    link.frame(packed(words0, 30, 3), packed(words1, 40, 2), eoe=(127, 127), number=3)
    full = []
    for offset in range(FRAME):
        column, layer = divmod(offset, 6)
        if offset < 120:
            full.append((offset, window_word(column % 24, layer, -16 if column != 9 else 1, 15)))
        else:
            full.append((offset, register_word(offset & 1, (-112 & 0xFF) if offset & 1 == 0 else 10)))
    link.config(full)
    words = track(4, 9, 11, 0.5, -112, 10, bend=0) + track(4, 14, 24, 0.5, -112, 10, bend=2)
    words1 = words[:10]
    words0 = words[10:]
    link.frame(packed(words0, 3), packed(words1, 0), number=4)
    checks.append((4, alone(4, words0, words1, nphi, [(full, [])])))

    link.frame(packed(track(5, 2, 5, 0.5, -112, 10)[:3]), packed(track(5, 2, 5, 0.5, -112, 10)[3:]), number=5)
    return stimulus, {"whole": checks}


def case_lanes(nphi):
    rng = random.Random(303)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    q0, dq = -128, 24
    link.config([(0, register_word(0, q0 & 0xFF)), (1, register_word(1, dq))])
    number = 0

    # both lanes on one cell and layer, in one cycle and in different cycles
    base = track(number & 7, 7, 10, 0.5, q0, dq, user=0x100)
    other = track(number & 7, 7, 10, 0.5, q0, dq, user=0x200, shift=300)
    stream0 = [(i, w) for i, w in enumerate(base[:3])] + [(3, base[3]), (8, other[4]), (9, base[5])]
    stream1 = [(0, other[0]), (1, other[1]), (3, other[3]), (7, base[4]), (10, other[5])]
    second = track(number & 7, 16, 20, 0.5, q0, dq, user=0x300)
    stream0 += [(20 + i, w) for i, w in enumerate(second[:3])]
    stream1 += [(20 + i, w) for i, w in enumerate(track(number & 7, 16, 20, 0.5, q0, dq, user=0x400, shift=200)[:3])]
    stream1 += [(30 + i, w) for i, w in enumerate(second[3:])]
    link.frame(stream0, stream1, number=number)
    number += 1

    # single tracks at the lower and upper curvature edge of every column
    edges = [(column, fraction) for column in range(24) for fraction in (0.0, 1.0)]
    order = list(range(len(edges)))
    rng.shuffle(order)
    for group in range(0, len(order), 5):
        words = []
        cells = rng.sample(range(1, NPHI - 1), 5)
        for cell, index in zip(cells, order[group:group + 5]):
            column, fraction = edges[index]
            while True:
                try:
                    words += track(number & 7, column, cell, fraction, q0, dq, user=index)
                    break
                except AssertionError:
                    cell = rng.randrange(1, NPHI - 1)
        words0, words1 = split(rng, words, len(words) // 2)
        link.frame(packed(words0), packed(words1), number=number)
        number += 1

    # more than four candidates in one column
    words = []
    for cell in (3, 7, 11, 15, 19, 23, 27):
        words += track(number & 7, 11, cell, 0.5, q0, dq, user=cell)
    words0, words1 = split(rng, words, 21)
    link.frame(packed(words0), packed(words1), number=number)
    number += 1

    # more than 16 candidates in one event
    words = []
    for column, cell in zip((1, 4, 7, 10, 13, 16, 19, 22, 2, 20), (5, 9, 13, 17, 21, 6, 2, 12, 24, 16)):
        words += track(number & 7, column, cell, 0.5, q0, dq, user=column)
    words0, words1 = split(rng, words, 30)
    link.frame(packed(words0), packed(words1), number=number)
    return stimulus, {"whole": []}


def case_protocol(nphi):
    rng = random.Random(404)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []

    def light(number, column, cell):
        words = track(number & 7, column, cell, 0.5) + track(number & 7, (column + 9) % 24, (cell + 4) % 28, 0.5)
        return split(rng, words, 6)

    # event 0 normal, event 1 with rejected stubs
    words0, words1 = light(0, 3, 5)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=0)
    words0, words1 = light(1, 12, 9)
    filler = [stub_word(1, i % 6, 16000 - 40 * i, 500, 0, i) for i in range(64 - len(words0))]
    stream0 = packed(words0 + filler, 0, 1)
    stream0.append((70, stub_word(1, 2, 100, 300, 0, 65)))
    stream1 = packed(words1, 0, 2)
    stream1 += [(20, 3 << 62 | 0x1234), (22, stub_word(1, 6, 5000, 400, 0)), (24, stub_word(1, 7, 5000, 400, 0)),
                (26, stub_word(3, 1, 6000, 400, 0))]
    link.frame(stream0, sorted(stream1), eoe=(72, 30), number=1)

    # configuration fields out of range and an unknown register
    link.config([(0, window_word(24, 0, -16, 15)), (1, window_word(3, 6, -16, 15)), (2, register_word(5, 3))],
                [(0, register_word(0x80, 1)), (1, window_word(31, 7, 0, 0))])

    # a lost EOE on stream 1
    words0, words1 = light(2, 6, 14)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), eoe=(None, "none"), number=2)
    words0, words1 = light(3, 15, 18)
    link.frame(packed(words0, 0, 3), packed(words1, 0, 3), number=3)
    words0, words1 = light(4, 9, 2)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=4)
    checks.append((4, alone(4, words0, words1, nphi)))

    # EOE numbers that differ
    words0, words1 = light(5, 20, 21)
    link.frame(packed(words0), packed(words1), number=5)
    link.stimulus.lines[link.frame_start - FRAME + len(words1)][2] = eoe_word(13)
    words0, words1 = light(6, 1, 11)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=6)
    checks.append((6, alone(6, words0, words1, nphi)))

    # a stub of the next event before the EOE
    words0, words1 = light(7, 18, 6)
    early = stub_word(0, 4, 15800, 200, 0, 0x777)
    stream0 = packed(words0, 0, 2)
    stream0.append((20, early))
    link.frame(stream0, packed(words1, 0, 2), eoe=(22, 22), number=7)
    words0, words1 = light(8, 10, 26)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=8)
    words0, words1 = light(9, 4, 16)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=9)
    checks.append((9, alone(9, words0, words1, nphi)))
    return stimulus, {"whole": checks, "allow_notes": ("rewritten by its own tag",)}


def case_paced(nphi):
    rng = random.Random(505)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []
    for number in range(6):
        words = []
        for _ in range(20):
            words += random_track(rng, number & 7, user=number)
        words0, words1 = words[:62], words[62:120]
        link.frame(packed(words0, 0, 2), packed(words1, 1, 2), eoe=(127, 127), number=number)
        checks.append((number, alone(number, words0, words1, nphi)))
    return stimulus, {"whole": checks, "clean": True, "compare": "bank"}


def east_tracks(rng, tag, count, columns, q0, dq, cells):
    words = []
    for i in range(count):
        column = columns[i % len(columns)]
        for cell in sorted(range(1, NPHI - 1), key=lambda c: abs(c - cells[i])):
            try:
                words += track(tag, column, cell, 0.5, q0, dq, user=i)
                break
            except AssertionError:
                continue
    return words


def case_deadline(nphi):
    rng = random.Random(606)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)

    # Bend windows keep stubs of bend 10 in tiles 6 and 7 and stubs of bend -10
    # in tiles 0 and 1, so that no ghost in the west reaches the top first.
    windows = []
    for column in range(18):
        bounds = (-16, 5) if column < 6 else (-5, 5)
        windows += [window_word(column, layer, *bounds) for layer in range(6)]
    link.config(packed(windows))
    link.config()

    # all of N's stubs on stream 0 in tiles 6 and 7, then N+1 and N+2 back to back
    words = []
    for column, cell in zip((18, 19, 20, 21, 22, 23, 18, 20, 22, 19), (2, 5, 8, 11, 14, 17, 20, 23, 26, 29)):
        words += random_track(rng, 0, column=column, cell=cell, bend=10, user=column)
    link.frame(packed(words, 0, 2), [], eoe=(127, 127), number=0)
    for number in (1, 2):
        words0, words1 = dense_event(rng, number)
        link.frame(packed(words0), packed(words1), number=number)

    # eight of N on each stream in tiles 6 and 7, a short N+1 in tiles 0 and 1
    words0, words1 = [], []
    for column, cell in ((18, 3), (20, 9), (22, 15), (19, 21)):
        words0 += random_track(rng, 3, column=column, cell=cell, bend=10, user=column)
    for column, cell in ((21, 6), (23, 12), (19, 18), (22, 26)):
        words1 += random_track(rng, 3, column=column, cell=cell, bend=10, user=column)
    link.frame(packed(words0, 60, 1), packed(words1, 70, 1), eoe=(127, 127), number=3)
    words = []
    for column, cell in ((1, 8), (4, 20)):
        words += track(4, column, cell, 0.5, layers=range(5), shift=0, bend=-10, user=column)
    link.frame(packed(words[:5]), packed(words[5:]), eoe=(5, 5), number=4)
    words0, words1 = dense_event(rng, 5)
    link.frame(packed(words0), packed(words1), number=5)
    return stimulus, {"whole": [], "compare": "bank"}


def case_credits(nphi):
    rng = random.Random(707)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []
    setup = ([(0, register_word(0, -128 & 0xFF)), (1, register_word(1, 24))], [])
    link.config(*setup)
    for number in range(12):
        words = []
        for _ in range(3):
            words += random_track(rng, number & 7, -128, 24, user=number)
        words0, words1 = split(rng, words, 9)
        link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=number)
        checks.append((number, alone(number, words0, words1, nphi, [setup])))
    return stimulus, {"whole": checks, "engines": 1}


def case_reset_core(nphi):
    rng = random.Random(808)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []

    def light(number, pace=2, tracks=2):
        words = []
        for _ in range(tracks):
            words += random_track(rng, number & 7, user=number)
        words0, words1 = split(rng, words, 6)
        return packed(words0, 0, pace), packed(words1, 0, pace)

    words0 = random_track(rng, 0, user=0)
    link.frame(packed(words0[:3], 0, 2), packed(words0[3:], 0, 2), number=0)

    # 60 and 40 stubs, reset for the minimum length in mid-frame
    words = []
    for _ in range(16):
        words += random_track(rng, 1, user=1)
    start = link.frame_start
    released = start + 50 + 4 + 3
    link.frame(packed(words[:60]), packed(words[60:100]), number=1, skip=range(50, 57))
    stimulus.reset(start + 50, 4)
    assert stimulus.lines[released][1] is not None
    link.frame(*light(2, 3), number=2)
    link.frame(*light(3, tracks=1), number=3)

    # an event cut between the streams' EOEs
    words0, words1 = light(4)
    start = link.frame_start
    stream1 = [(offset + 64, word) for offset, word in words1]
    link.frame(words0, stream1, eoe=(20, 127), number=4, skip=range(60, 67))
    stimulus.reset(start + 60, 4)
    stream0, stream1 = light(5, 3)
    link.frame(stream0, stream1, number=5)
    link.frame(*light(6), number=6)
    checks = [(number, None) for number in (0, 2, 3, 5, 6)]
    return stimulus, {"whole": checks, "expect_events": (0, 2, 3, 5, 6)}


def case_reset_tap(nphi):
    rng = random.Random(909)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    for number in range(8):
        words = []
        for _ in range(4):
            words += random_track(rng, number & 7, user=number)
        words0, words1 = split(rng, words, 12)
        link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=number)
        if number == 3:
            # core reset, given together with a TAP reset by the testbench
            link.frame_start = stimulus.reset(link.frame_start + 100, 6) + 4
            stimulus.extend(link.frame_start)
    return stimulus, {"whole": []}


def case_bist(nphi):
    rng = random.Random(1010)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 8) + 2)
    words = []
    for _ in range(4):
        words += random_track(rng, 0)
    words0, words1 = split(rng, words, 12)
    link.frame(packed(words0), packed(words1), number=0)
    return stimulus, {"whole": [(0, alone(0, words0, words1, nphi))]}


CASES = [
    ("workload", case_workload),
    ("config", case_config),
    ("lanes", case_lanes),
    ("protocol", case_protocol),
    ("paced", case_paced),
    ("deadline", case_deadline),
    ("credits", case_credits),
    ("reset_core", case_reset_core),
    ("reset_tap", case_reset_tap),
    ("bist", case_bist),
]


def build(name, function, nphi):
    stimulus, options = function(nphi)
    model = Model(nphi)
    model.run(stimulus.rows())
    result = model.finish(options.get("engines", 2))

    # the count of a word loaded in the cycle of its tile's count clear is open
    if model.count_race:
        other = Model(nphi, clear_tie_counts=True)
        other.run(stimulus.rows())
        other_result = other.finish(options.get("engines", 2))
        assert [signature(e) for e in other_result["events"]] == [signature(e) for e in result["events"]], name
        if other_result["counters"][8] != result["counters"][8]:
            result["checked"][8] = False
    allowed = options.get("allow_notes", ())
    notes = [n for n in result["notes"] if not any(a in n for a in allowed)]
    if notes:
        raise SystemExit("%s: the case meets an open point of the model: %s" % (name, notes[:3]))
    by_number = {}
    for event in result["events"]:
        assert event["number"] not in by_number, "%s: event %d released twice" % (name, event["number"])
        by_number[event["number"]] = event
        if event["timing_loose"]:
            print("%s: event %d has loose bounds" % (name, event["number"]), file=sys.stderr)
    for number, expected in options.get("whole", []):
        event = by_number.get(number)
        assert event is not None, "%s: event %d not released" % (name, number)
        assert event["least"] == event["most"] == len(event["candidates"]), (name, number)
        if expected is not None:
            assert signature(event) == expected, "%s: event %d not whole" % (name, number)
    if "expect_events" in options:
        assert sorted(by_number) == list(options["expect_events"]), (name, sorted(by_number))
    if options.get("clean"):
        counters = result["counters"]
        assert counters[2] == counters[3] == counters[5] == counters[6] == 0, (name, counters)
    return stimulus, result


def write_case(folder, name, stimulus, result):
    os.makedirs(folder, exist_ok=True)
    header = "// generated by %s, do not edit\n" % COMMAND

    def write(file_name, lines):
        with open(os.path.join(folder, file_name), "w") as out:
            out.write(header)
            for line in lines:
                out.write(line + "\n")

    stim = []
    for rst, valid0, valid1, data0, data1 in stimulus.rows():
        value = rst << 131 | valid0 << 130 | valid1 << 129 | data0 << 64 | data1
        stim.append("%033x" % value)
    write("stim.hex", stim)

    cand, events = [], []
    for event in result["events"]:
        for candidate in event["candidates"]:
            cand.append(candidate_line(event["number"], candidate))
        events.append("%02x%02x%02x%02x" % (event["number"], event["least"], event["most"],
                                            len(event["candidates"])))
    write("cand.hex", cand)
    write("events.hex", events)
    write("status.hex", ["%05x" % (int(check) << 16 | value)
                         for value, check in zip(result["counters"], result["checked"])])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--nphi", type=int, default=None)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    nphi = arguments.nphi or rtl_nphi()
    for name, function in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        stimulus, result = build(name, function, nphi)
        write_case(os.path.join(arguments.out, name), name, stimulus, result)
        print("%-10s %5d cycles %3d events %4d candidates" % (
            name, len(stimulus.lines), len(result["events"]),
            sum(len(e["candidates"]) for e in result["events"])))


if __name__ == "__main__":
    main()
