#!/usr/bin/env python3
"""Writes the testbench case files of qht_top from the reference model."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from qht_model import (BANK_SIZE, Model, candidate_line, cap_bounds, eoe_word, register_word, stub_word,
                       window_word)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"
FRAME = 128
WORKLOAD_PERIOD = 8
WORKLOAD_EVENTS = 33
BIST_TRAFFIC_EVENTS = 30
WORST_EVENTS = 16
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
    # Eight events repeat, tags and all, so that events eight apart carry the
    # same words and meet the block in the same state once it has warmed up.
    rng = random.Random(101)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    period = []
    for position in range(WORKLOAD_PERIOD):
        whole = None
        if position == WORKLOAD_PERIOD - 1:
            words = track(position, 20, 12, 0.3, user=position) + track(position, 22, 25, 0.6, user=position)
            words0, words1 = split(rng, words, 6)
            whole = alone(position, words0, words1, nphi)
        elif position == 3:
            words = []
            for _ in range(3):
                words += random_track(rng, position, user=position)
            words0, words1 = split(rng, words, 9)
        else:
            words0, words1 = dense_event(rng, position)
        period.append((words0, words1, whole))

    checks = []
    for number in range(WORKLOAD_EVENTS):
        words0, words1, whole = period[number % WORKLOAD_PERIOD]
        link.frame(packed(words0), packed(words1), number=number)
        if whole is not None:
            checks.append((number, whole))
    return stimulus, {"whole": checks}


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

    # MAXCAND 3 from stream 1 in the cycle of stream 0's DQ write, with Q0 and
    # DQ back at reset, then events at once that make more candidates
    setup = [(full, [])]
    frame = ([(0, register_word(0, -96 & 0xFF)), (1, register_word(1, 8))], [(1, maxcand_word(3))])
    link.config(*frame)
    setup.append(frame)
    number, caps = capped_frames(rng, link, nphi, 6, [3, 3], setup=setup)

    # MAXCAND 12 from stream 0 beside a window write on stream 1, then 16 again
    frame = ([(0, maxcand_word(12))], [(0, window_word(9, 0, -16, 15))])
    link.config(*frame)
    setup.append(frame)
    number, more = capped_frames(rng, link, nphi, number, [12], tracks=6, setup=setup)
    caps += more
    frame = ([], [(0, maxcand_word(16))])
    link.config(*frame)
    setup.append(frame)

    # an event that 12 would cut keeps every candidate under 16
    while True:
        words0, words1 = tracks_event(rng, number & 7, 5, number)
        if 12 < made(number, words0, words1, nphi, setup)[1] <= BANK_SIZE:
            break
    link.frame(packed(words0), packed(words1), number=number)
    checks.append((number, alone(number, words0, words1, nphi, setup)))
    return stimulus, {"whole": checks, "caps": caps}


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

    # events with no stubs, EOE words together and apart
    link.frame(number=10)
    link.frame(eoe=(3, 40), number=11)

    # EOE numbers that differ with no event open: the older word goes, and
    # stream 0 gives way when they are 128 apart
    def eoe_frame(stream0, stream1):
        link.frame([(offset, eoe_word(number)) for offset, number in stream0],
                   [(offset, eoe_word(number)) for offset, number in stream1], eoe=("none", "none"))

    eoe_frame([(0, 12), (6, 13)], [(0, 13)])
    eoe_frame([(0, 15)], [(0, 14), (6, 15)])
    eoe_frame([(0, 16), (6, 144)], [(0, 144)])

    # First stubs of two tags meet with no event open. The older stream's stubs
    # go until its next tag; a configuration word first clears the expected tag
    # of the stream whose tag jumps.
    keep_q0 = register_word(0, -96 & 0xFF)
    for number, tag0, tag1, jumps in ((146, 1, 2, 1), (151, 3, 7, 1), (155, 3, 0, 0)):
        link.config(*(([], [(0, keep_q0)]) if jumps else ([(0, keep_q0)], [])))
        stream0 = packed(track(tag0, 7, 12, 0.5, user=0x100))
        stream1 = packed(track(tag1, 16, 25, 0.5, user=0x200))
        eoe = (len(stream0) + 2, len(stream1) + 2)
        link.frame(stream0, stream1, eoe=eoe, number=number)

    words0, words1 = light(156, 11, 20)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=156)
    checks.append((156, alone(156, words0, words1, nphi)))

    # Stream 1's EOE of event 157 is a reserved word, and stream 0 sends event
    # 158 at once while stream 1 waits 40 cycles. Stream 0's EOE then has a
    # stub behind it with stream 1's FIFO empty, which aborts event 157 before
    # stream 0's FIFO fills up. Stream 0 sends on alternate cycles, because its
    # EOE keeps a FIFO entry through the gap after the ABORT.
    words0, words1 = light(157, 5, 8)
    link.frame(packed(words0, 0, 2), packed(words1, 0, 2) + [(12, 3 << 62 | 0x157)], eoe=(12, "none"),
               number=157)
    words = []
    for column, cell in ((2, 10), (14, 22), (23, 3)):
        words += track(158 & 7, column, cell, 0.5, user=0x158)
    words0, words1 = split(rng, words, 12)
    link.frame(packed(words0, 0, 2), packed(words1, 40), number=158)
    checks.append((158, alone(158, words0, words1, nphi)))

    # Right after event 159 is released, each stream sends a stub of event 160
    # and then a configuration word. The stubs start event 160 and the
    # configuration words abort it.
    neutral_window = window_word(11, 3, -16, 15)
    words0, words1 = light(159, 8, 15)
    stream0 = packed(words0, 40, 2) + [(53, stub_word(160 & 7, 1, 9000, 300, 0, 0x160)), (54, keep_q0)]
    stream1 = packed(words1, 40, 2) + [(53, stub_word(160 & 7, 4, 9100, 600, 0, 0x160)), (54, neutral_window)]
    link.frame(stream0, stream1, eoe=(52, 52), number=159)
    link.config()
    for number in (161, 162):
        words0, words1 = light(number, number % 24, number % 28)
        link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=number)
        checks.append((number, alone(number, words0, words1, nphi)))

    # EOE 163 on stream 0 and 203 on stream 1 in one cycle with no event open.
    # 163 is the older and goes at once, and 203 waits alone until the
    # configuration word behind it shows that its partner is lost.
    eoe_frame([(0, 163)], [(0, 203)])
    link.config([(0, keep_q0)], [(0, neutral_window)])
    for number in (204, 205):
        words0, words1 = light(number, number % 24, number % 28)
        link.frame(packed(words0, 0, 2), packed(words1, 0, 2), number=number)
        checks.append((number, alone(number, words0, words1, nphi)))
    return stimulus, {"whole": checks, "allow_notes": ("EOE numbers 128 apart",)}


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

    # Two events N with both EOE words in the frame's last cycle, each behind
    # a short N+1 whose 16 candidates in tiles 0 and 1 pass first, and an N+2
    # of 60 stubs a stream from the first cycle of its frame. No candidate of
    # N may go stale with the fitter taking every word.
    #
    # Every stub of N has r under 4, so its step of 0 puts it in one cell of
    # every column, and the windows of columns 18 to 23 pick the columns. The
    # bend is coded in two orders, one for layers 0 to 2 and one for layers 3
    # to 5, because no single order of six bends makes each column's set an
    # interval. A column that takes only one half of a stub set sees three
    # layers and makes no candidate.
    q0, dq = -128, 19
    first = "ABCDEF"
    second = "BADFEC"
    accepted = {18: "ADE", 19: "BDF", 20: "DEF", 21: "CEF"}
    config = [register_word(0, q0 & 0xFF), register_word(1, dq), maxcand_word(16)]
    for column in range(6, 24):
        for layer in range(6):
            order = first if layer < 3 else second
            codes = [6 + order.index(name) for name in accepted.get(column, "")]
            bounds = (min(codes), max(codes)) if codes else (15, -16)
            config.append(window_word(column, layer, *bounds))
    link.config(packed(config[:56]), packed(config[56:]))

    def flat(tag, name, cell, user):
        stubs = []
        for layer in range(6):
            order = first if layer < 3 else second
            r = 1 + layer % 3
            phi = next(phi for phi in (phi_for(512 * cell + offset - 2 * r) for offset in range(200, 320))
                       if phi is not None)
            stubs.append(stub_word(tag, layer, phi, r, 6 + order.index(name), user + layer))
        return stubs

    def west(tag, layers):
        # stubs of bend -10 with one large step each, until tiles 0 and 1 hold 16 candidates
        while True:
            chosen = []
            for count in layers:
                r = rng.randrange(900, 1024)
                phi = rng.randrange(16384)
                chosen.append([stub_word(tag, layer, phi, r, -10, 0x400 + layer) for layer in range(count)])
            hits = {}
            for stubs in chosen:
                for layer, word in enumerate(stubs):
                    phi, r = (word >> 42) & 0x3FFF, (word >> 32) & 0x3FF
                    for column, cells in enumerate(stub_hits(phi, r, q0, dq)[:6]):
                        for cell in cells:
                            hits.setdefault((column, cell), set()).add(layer)
            if sum(min(4, sum(1 for (k, _), found in hits.items() if k == column and len(found) >= 5))
                   for column in range(6)) >= 16:
                return chosen

    def full_event(tag):
        words = []
        for _ in range(20):
            words += random_track(rng, tag, q0, dq, user=tag)
        return split(rng, words, 60)

    # event 6: stores 1100, 0001, 0000 and 0100 in columns 18 to 21, twelve
    # candidates (72 reads) on store 0 and four on store 1
    stream1 = [("A", 2), ("A", 4), ("B", 30), ("C", 12)]
    stream0 = [("E", 10), ("F", 14), ("F", 18), ("D", 20)]
    words = [[], []]
    for stream, tracks in ((0, stream0), (1, stream1)):
        for index, (name, cell) in enumerate(tracks):
            words[stream] += flat(6, name, cell, 0x600 | stream << 6 | index << 3)
    link.frame(packed(words[0]), packed(words[1]), eoe=(127, 127), number=6)
    early = west(7, (5, 5))
    link.frame(packed(early[0]), packed(early[1]), number=7)
    link.frame(*map(packed, full_event(0)), number=8)
    orders = [(6, "1100000100000100")]

    # Event 9 puts its four store 1 candidates first, in column 18, and the
    # store 0 ones in columns 19 to 21, where the later a candidate comes the
    # earlier its stubs were written, because those are written over first.
    # Event 10 sends six stubs on stream 0 and five on stream 1, and stream
    # 0's EOE six cycles after its last stub, so event 9's candidates come
    # two cycles later than event 6's.
    link.config()
    words = [[], []]
    for index, cell in enumerate((34, 30, 26, 22)):
        words[0] += flat(9 & 7, "F", cell, 0x900 | index << 3)
    for index, cell in enumerate((2, 5, 8, 11)):
        words[1] += flat(9 & 7, "A", cell, 0x940 | index << 3)
    link.frame(packed(words[0]), packed(words[1]), eoe=(127, 127), number=9)
    early = west(10 & 7, (6, 5))
    link.frame(packed(early[0]), packed(early[1]), eoe=(11, None), number=10)
    link.frame(*map(packed, full_event(11 & 7)), number=11)
    orders.append((9, "1111000000000000"))

    # Events 12, 15 and 18: tracks of one phi, r and bend on both stores, so
    # that the engines spend the first cycles on the lighter store while the
    # capped store's candidates wait. The last candidate reads the first three
    # stubs that N writes on the capped store's stream. Event 15 is event 12
    # with the streams swapped, right behind event 14 under the same windows.
    #
    # A candidate with three reads on each store counts as a store 0 one when
    # the engines pick, so in event 15 the split candidates count for the
    # lighter store and the deadline is met. Event 18 is event 15 with layer 5
    # of the three split tracks left out, so that they lean to the capped
    # store as in event 12.
    bounds = {18: (0, 0), 19: (1, 1), 20: (2, 3), 21: (3, 4)}
    config = [register_word(0, q0 & 0xFF), register_word(1, dq), maxcand_word(16)]
    for column in range(24):
        low, high = (-16, -16) if column < 6 else bounds.get(column, (15, -16))
        config += [window_word(column, layer, low, high) for layer in range(6)]

    # phi, r, bend, layers, stubs on the capped store's stream, then the cells
    # of its candidates by column
    mixed = [(3390, 239, 0, 6, 3, {18: 6}), (6649, 539, 0, 6, 0, {18: 12}),
             (10514, 917, 0, 6, 3, {18: 19}), (14597, 776, 0, 6, 3, {18: 30}),
             (3423, 623, 1, 6, 6, {19: 3}), (7247, 570, 1, 6, 0, {19: 13}),
             (11435, 985, 1, 6, 6, {19: 20}), (12639, 50, 1, 6, 6, {19: 30}),
             (2275, 293, 3, 6, 6, {20: 3, 21: 3}), (5959, 35, 3, 6, 6, {20: 14, 21: 14}),
             (8333, 138, 3, 6, 6, {20: 19, 21: 19}), (14391, 489, 2, 6, 6, {20: 31}),
             (13501, 255, 4, 5, 3, {21: 30})]
    bank_arrivals = []
    for number, capped, lean in ((12, 0, False), (15, 1, False), (18, 1, True)):
        def swapped(words0, words1):
            return (words1, words0) if capped else (words0, words1)

        if not capped:
            link.config(packed(config[:74]), packed(config[74:]))
        heavy, light = [], []
        reads = {}
        for index, (phi, r, bend, layers, count, cells) in enumerate(mixed):
            if lean and (layers, count) == (6, 3):
                layers = 5
            stubs = [stub_word(number & 7, layer, phi, r, bend, number << 12 | index << 3 | layer)
                     for layer in range(layers)]
            # the stubs of a split track keep its lowest layers on the capped store's stream
            heavy.append(stubs[:count])
            light += stubs[count:]
            for column, cell in cells.items():
                assert stub_hits(phi, r, q0, dq)[column] == {cell}, (number, phi, column)
                reads[column, cell] = (count, layers - count) if capped == 0 else (layers - count, count)
        heavy = heavy[-1] + [word for stubs in heavy[:-1] for word in stubs]
        assert (len(heavy), len(light)) == (54, 20 if lean else 23)
        frame_start = link.frame_start
        link.frame(*swapped(packed(heavy), packed(light)), eoe=(127, 127), number=number)
        eoe_cycle = frame_start + FRAME

        # N+1 in tiles 0 and 1, its later EOE six cycles after the earlier
        short = [[stub_word((number + 1) & 7, layer, phi, r, -16, (number + 1) << 12 | layer)
                  for layer in range(6)] for phi, r in ((7881, 992), (14055, 1003))]
        link.frame(*swapped(packed(short[0]), packed(short[1])), eoe=swapped(6, 11), number=number + 1)
        link.frame(*swapped(*map(packed, full_event((number + 2) & 7))), number=number + 2)
        expected = [(column, cell) + reads[column, cell] for column, cell in sorted(reads)]
        bank_arrivals.append((number, capped, eoe_cycle, 50, expected))

    whole = [(number, None) for number, _ in orders] + [(number, None) for number, *_ in bank_arrivals]
    return stimulus, {"whole": whole, "compare": "bank", "deadline_met": True, "store_orders": orders,
                      "bank_arrivals": bank_arrivals}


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
    link.config()

    # Stale reads after a stall on both streams. Three dense events all but
    # fill both output FIFOs and the fitter's buffers while neither stream gets
    # credits, so most of event 15 waits in its bank until the store has come
    # round to its stubs again. The credits return well before 17's release,
    # and what 15 still has waiting must then be dropped as stale.
    def tracks(tag, count, user, whole=False):
        words = [[], []]
        for index, cell in enumerate(rng.sample(range(1, nphi - 1), count)):
            stubs = random_track(rng, tag, -128, 24, cell=cell, user=user | index << 3)
            if whole:
                words[index % 2] += stubs
            else:
                words[0] += stubs[0::2]
                words[1] += stubs[1::2]
        return words

    stall_from = link.frame_start
    for number in (12, 13, 14):
        link.frame(*map(packed, tracks(number & 7, 16, number << 12)), number=number)
    waiting_start = link.frame_start
    # Each of event 15's tracks lies on one stream, so that its candidates read
    # one store each and a stale check that failed on one store alone would
    # send them.
    #
    # A stub is written over by the 128th stub after it on its stream. Event 15
    # fills up to 64 stubs a stream behind its tracks, and event 16 sends 64 a
    # stream, all on layer 0 so that they make no candidate. The first dozen
    # stubs of event 17 then reach the places of 15's tracks. With r of 0 the
    # filler hits cell 0 alone in every column, which no track of 15 reaches.
    # Four tracks give 15 its full 16 candidates, so that the model's fetch of
    # them, with no stall, still runs past the overwrite and leaves 15's count
    # open.
    def filler(tag, count, user):
        return [stub_word(tag, 0, 0, 0, 0, user | index) for index in range(count)]

    words = tracks(15 & 7, 4, 15 << 12, whole=True)
    full = [stream + filler(15 & 7, 64 - len(stream), 15 << 12 | 0x800) for stream in words]
    assert alone(15, *full, nphi, [setup]) == alone(15, *words, nphi, [setup]), "credits: filler makes candidates"
    link.frame(*map(packed, full), eoe=(127, 127), number=15)
    link.frame(packed(filler(16 & 7, 64, 16 << 12)), packed(filler(16 & 7, 64, 16 << 12 | 0x800)), number=16)
    words = []
    for _ in range(20):
        words += random_track(rng, 17 & 7, -128, 24, user=17 << 12)
    over_start = link.frame_start
    link.frame(*map(packed, split(rng, words, 60)), eoe=(127, 127), number=17)
    stall_to = over_start + 40

    return stimulus, {"whole": checks, "engines": 1,
                      "stall_both": (stall_from, stall_to, waiting_start, over_start)}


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

    # A reset cuts an event whose cells hold four layers (cells 0 to 19) or
    # five (cells 20 to 39) in every column, and the event after the reset sets
    # the remaining layers of the same cells, which alone make no candidate.
    # Every stub has a step of 0 and hits one cell in all 24 columns. A
    # candidate made of the cut event's layers would be fetched under the new
    # event's tag and either sent or counted as stale, and the expected
    # candidates and counters allow neither.
    number = 7
    held = []
    for cells, layers in ((range(nphi // 2), range(4)), (range(nphi // 2, nphi), range(5))):
        words = [level_stub(rng, number & 7, layer, cell, number << 8 | i)
                 for i, (cell, layer) in enumerate((c, l) for c in cells for l in layers)]
        start = link.frame_start
        half = len(words) // 2
        link.frame(packed(words[:half]), packed(words[half:]), eoe=("none", "none"), number=number)
        stimulus.reset(start + 96, 4)
        held.append((start + 96, cells, len(layers)))
        number += 2
        words = [level_stub(rng, number & 7, layer, cell, number << 8 | i)
                 for i, (cell, layer) in enumerate((c, l) for c in cells for l in range(layers[-1] + 1, 6))]
        half = len(words) // 2
        link.frame(packed(words[:half]), packed(words[half:]), number=number)
        number += 1

    # The reset falls where one stream sends its EOE, and the other stream's
    # EOE comes alone after it with a configuration frame behind. That EOE
    # must be discarded, or the configuration word behind it keeps the next
    # events from starting. Stream 0 loses its EOE first, then stream 1.
    released = [0, 2, 3, 5, 6, 9, 12]
    for lost in (0, 1):
        start = link.frame_start
        link.frame(*light(number, 1), eoe=(40, 127) if lost == 0 else (127, 40), number=number,
                   skip=range(36, 43))
        stimulus.reset(start + 36, 4)
        frame = ([(0, maxcand_word(16))], [(0, window_word(4, 2, -16, 15))])
        link.config(*(frame if lost == 0 else frame[::-1]))
        for after in (number + 1, number + 2):
            link.frame(*light(after), number=after)
            released.append(after)
        number += 3

        # the last event's candidates leave before the next reset
        link.config()

    checks = [(number, None) for number in released]

    # A reset takes the first stubs of event N on one stream and that stream's
    # EOE, and the other stream then opens N alone. Its EOE waits for the lost
    # partner until N+1's stubs arrive in every cycle and abort N, and no word
    # of N+1 may be refused meanwhile. In the late runs the stream that lost
    # its EOE sends N+1's stubs only near the end of the frame.
    quiet = []
    for late, lone, lone_eoe in ((False, 0, 46), (False, 1, 119), (True, 0, 119), (True, 1, 46)):
        start = link.frame_start
        cut = random_track(rng, number & 7, user=number << 8)
        opening = random_track(rng, number & 7, user=number << 8 | 0x10)
        words = [packed(cut[:3]), packed(cut[:3])]
        words[lone] = packed(opening, 40)
        eoe = [20, 20]
        eoe[lone] = lone_eoe
        link.frame(*words, eoe=tuple(eoe), number=number, skip=range(16, 23))
        stimulus.reset(start + 16, 4)

        # The words at risk come a few cycles into the frame, when the hold
        # FIFO fills up behind the waiting EOE. Each stream therefore sends a
        # whole track in places 2 to 7, and stubs of layer 0 around it, with
        # every candidate of the event kept.
        after = number + 1
        counts = [60, 60]
        if late:
            counts[1 - lone] = 36
        while True:
            tracks = []
            for stream in (0, 1):
                fillers = [stub_word(after & 7, 0, rng.randrange(16384), rng.randrange(1, 1024), 0,
                                     after << 8 | stream << 7 | i) for i in range(counts[stream] - 6)]
                tracks.append(fillers[:2] + random_track(rng, after & 7, user=after << 8 | stream << 7 | 0x70)
                              + fillers[2:])
            extracted, reached = made(after, *tracks, nphi)
            if extracted == reached <= BANK_SIZE:
                break
        words = [packed(tracks[0]), packed(tracks[1])]
        eoe = [None, None]
        if late:
            words[1 - lone] = packed(tracks[1 - lone], 90)
            eoe[1 - lone] = 127
        link.frame(*words, eoe=tuple(eoe), number=after)
        checks.append((after, alone(after, *tracks, nphi)))

        words0, words1 = light(after + 1)
        link.frame(words0, words1, number=after + 1)
        checks.append((after + 1, alone(after + 1, [w for _, w in words0], [w for _, w in words1], nphi)))
        released += [after, after + 1]
        link.config()
        quiet.append((start + 23, link.frame_start))
        number += 3
    return stimulus, {"whole": checks, "expect_events": tuple(released), "held_at_reset": held,
                      "no_errors": quiet}


def level_stub(rng, tag, layer, cell, user, q0=-96, dq=8):
    """A stub with r under 8, whose step of 0 puts it in one cell of every column."""
    while True:
        r = rng.randrange(1, 8)
        phi = phi_for(512 * cell + rng.randrange(64, 448) + (r * q0) // 64)
        if phi is not None and all(hits == {cell} for hits in stub_hits(phi, r, q0, dq)):
            return stub_word(tag, layer, phi, r, rng.randrange(-16, 16), user)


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


# Planned events of the cells and corners cases. A planned stub is
# (layer, phi, r, bend) and a track is a list of them, one per layer.

def stub_hits(phi, r, q0, dq):
    """The cells that one stub hits in each column."""
    phi_cell = phi * NPHI >> 5
    step = (r * dq) >> 6
    p0 = phi_cell - (r * q0) // 64
    hits = []
    for k in range(24):
        low = p0 - k * step
        hits.append({b for b in (low >> 9, (low - step) >> 9) if 0 <= b < NPHI})
    return hits


class Planned:
    """A track with the cells it hits, and the candidates it makes on its own."""

    def __init__(self, stubs, q0, dq, lanes=None, accepted=range(6)):
        self.stubs = stubs
        self.lanes = lanes
        layers = {}
        for layer, phi, r, _ in stubs:
            for k, cells in enumerate(stub_hits(phi, r, q0, dq)):
                for cell in cells:
                    layers.setdefault((k, cell), set()).add(layer)
        self.hits = set(layers)
        self.candidates = {key for key, found in layers.items() if len(found & set(accepted)) >= 5}
        self.full = {key for key, found in layers.items() if len(found) == 6}
        self.reads = [0, 0]
        for key in self.candidates:
            for layer in layers[key] & set(accepted):
                self.reads[lanes[layer] if lanes else 0] += 1


def phi_for(phi_cell):
    """The stub phi that lane prep scales to phi_cell, or None where no phi does."""
    phi = -(-phi_cell * 32 // NPHI)
    if 0 <= phi < 16384 and phi * NPHI >> 5 == phi_cell:
        return phi
    return None


def aimed_track(column, cell, fraction, shift, radii, q0, dq, bends):
    curvature = q0 + (column + fraction) * dq
    stubs = []
    for layer, r in enumerate(radii):
        phi = phi_for(512 * cell + shift + int(round(r * curvature / 64)))
        if phi is None:
            return None
        stubs.append((layer, phi, r, bends[layer]))
    return stubs


def random_radii(rng):
    scale = rng.choice((1.0, 1.0, 0.6, 0.3, 0.2, 0.15, 0.06))
    return [max(1, min(1023, int(base * scale) + rng.randrange(-7, 8))) for base in RADII]


def pick_tracks(pool, wanted, budget=16, stub_budget=120, read_cap=72):
    """Greedy choice of tracks for one event: most wanted keys first, with no
    two tracks on one cell of a column, at most four candidates a column,
    `budget` an event and `read_cap` reads on each store."""
    chosen, used, per_column, count, stubs, reads = [], set(), [0] * 24, 0, 0, [0, 0]
    while True:
        best, best_gain = None, 0
        for planned, keys in pool:
            gain = len(keys & wanted)
            if gain <= best_gain or planned.hits & used or stubs + len(planned.stubs) > stub_budget:
                continue
            if count + len(planned.candidates) > budget:
                continue
            if read_cap is not None and any(reads[s] + planned.reads[s] > read_cap for s in (0, 1)):
                continue
            if any(per_column[k] + sum(1 for c, _ in planned.candidates if c == k) > 4
                   for k, _ in planned.candidates):
                continue
            best, best_gain = (planned, keys), gain
        if best is None:
            return chosen
        planned, keys = best
        chosen.append(planned)
        wanted -= keys
        used |= planned.hits
        count += len(planned.candidates)
        stubs += len(planned.stubs)
        reads = [reads[s] + planned.reads[s] for s in (0, 1)]
        for k, _ in planned.candidates:
            per_column[k] += 1


def lay_out(rng, tracks, spread=False, dud=None):
    """Places the stubs of one event on the streams, each track's own lane
    choice applied. With spread set every stream carries 60 words, the stubs
    at random places from 4 to 59 and duds in the rest, so that the indexes
    and their complements (index ^ 63) both fit."""
    streams = [[], []]
    for planned in tracks:
        for (layer, phi, r, bend), lane in zip(planned.stubs, planned.lanes):
            streams[lane].append((layer, phi, r, bend))
    laid = []
    for stream in streams:
        rng.shuffle(stream)
        if not spread:
            laid.append(stream)
            continue
        places = set(rng.sample(range(4, 60), len(stream)))
        words, remaining = [], iter(stream)
        for place in range(60):
            words.append(next(remaining) if place in places else dud(rng))
        laid.append(words)
    return laid


def render(tag, laid, user):
    return [[stub_word(tag, layer, phi, r, bend, user + i) for i, (layer, phi, r, bend) in enumerate(words)]
            for words in laid]


def split_lanes(rng, count0=3):
    lanes = [0] * count0 + [1] * (6 - count0)
    rng.shuffle(lanes)
    return lanes


def cells_dud(rng):
    return (rng.randrange(6), rng.randrange(16384), rng.randrange(1024), -16)


def case_cells(nphi):
    rng = random.Random(1111)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    q0, dq = -117, 10

    # Every window at -15 to 15 turns bend -16 into a dud that hits nothing.
    windows = [[], []]
    for column in range(24):
        for layer in range(6):
            windows[layer & 1].append(window_word(column, layer, -15, 15))
    link.config(packed([register_word(0, q0 & 0xFF)] + windows[0]),
                packed([register_word(1, dq)] + windows[1]))

    # Tracks chosen greedily until every cell of every column has made a
    # candidate with all six layers. Each track sends five layers on one lane
    # and one on the other, so that a stray copy of one lane's hits in a
    # wrong cell is a candidate too.
    wanted = {(k, cell) for k in range(24) for cell in range(NPHI)}
    plan = []
    while wanted and len(plan) < 90:
        pool = []
        targets = sorted(wanted)
        for _ in range(500):
            k, cell = rng.choice(targets)
            stubs = aimed_track(k, cell, rng.random(), rng.randrange(512), random_radii(rng), q0, dq,
                                [rng.randrange(-15, 16) for _ in range(6)])
            if stubs is None:
                continue
            planned = Planned(stubs, q0, dq, split_lanes(rng, rng.choice((1, 5))))
            pool.append((planned, planned.full))
        tracks = pick_tracks(pool, set(wanted))
        if not tracks:
            break
        for planned in tracks:
            wanted -= planned.full
        plan.append(lay_out(rng, tracks, spread=True, dud=cells_dud))

    # Four passes: as planned, streams swapped, indexes complemented, and
    # both. Each pass starts after a configuration frame, which lets the event
    # number jump to the parity that pass needs, so every cell layer is also
    # seen from each lane with both values of the address's tag bit.
    number = 0
    for swap, complement, parity in ((0, 0, 0), (1, 0, 1), (0, 1, 1), (1, 1, 0)):
        if number:
            link.config([(0, register_word(swap, (q0 & 0xFF, dq)[swap]))],
                        [(0, register_word(1 - swap, (q0 & 0xFF, dq)[1 - swap]))])
        number += (parity - number) % 2
        for laid in plan:
            if complement:
                laid = [words[:4] + [words[place ^ 63] for place in range(4, 60)] for words in laid]
            words0, words1 = render(number & 7, laid[::-1] if swap else laid, number << 8)
            link.frame(packed(words0), packed(words1), number=number)
            number += 1
    return stimulus, {"whole": [], "cover_cells": True}


def plan_frames(rng, link, number, wanted, make, limit=12):
    """Events of tracks from make(k, cell), chosen until no key of `wanted`
    is left. make returns (Planned, keys) or None."""
    while wanted and limit > 0:
        limit -= 1
        pool = []
        columns = sorted({key[0] for key in wanted})
        for _ in range(300):
            made = make(rng.choice(columns), rng.randrange(NPHI))
            if made is not None:
                pool.append(made)
        tracks = pick_tracks(pool, wanted)
        assert tracks, "no track serves %s" % sorted(wanted)[:4]
        words0, words1 = render(number & 7, lay_out(rng, tracks), number << 8)
        link.frame(packed(words0), packed(words1), number=number)
        number += 1
    assert not wanted, "left over: %s" % sorted(wanted)[:4]
    return number


def boundary_track(rng, column, cell, kind, q0, dq):
    """A track whose stubs all sit on a cell edge in one column: with kind
    "low" the lower edge phi is exactly 512 * cell, with "high" the upper edge
    phi is one unit below it. The radius puts r * Q0 / 64 just below (low) or
    at (high) a whole number where Q0 is odd, so that an error of one in the
    products moves a hit across the edge."""
    stubs = []
    for layer in range(6):
        for _ in range(40):
            if q0 & 1:
                residue = (63 if kind == "low" else 0) * pow(q0, -1, 64) % 64
                r = residue + 64 * max(0, min(15, RADII[layer] // 64 + rng.randrange(-2, 3)))
            else:
                r = max(1, RADII[layer] + rng.randrange(-40, 41))
            step = (r * dq) >> 6
            low = 512 * cell if kind == "low" else 512 * cell - 1 + step
            phi = phi_for(low + (r * q0) // 64 + column * step)
            if phi is not None:
                break
        else:
            return None
        stubs.append((layer, phi, r, rng.randrange(-16, 16)))
    return stubs


WINDOW_VALUES = [(-15, -2), (-15, -2), (-6, 9), (-6, 9), (5, 6), (5, 6)]


def case_corners(nphi):
    rng = random.Random(1212)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    number = 0

    # default windows: stubs at bends -16 and 15 in every column and layer
    q0, dq = -96, 8

    def bound_track(column, cell):
        pattern = rng.randrange(2)
        bends = [(-16, 15)[(layer + pattern) & 1] for layer in range(6)]
        stubs = aimed_track(column, cell, rng.random(), rng.randrange(512), RADII, q0, dq, bends)
        if stubs is None:
            return None
        planned = Planned(stubs, q0, dq, split_lanes(rng))
        return planned, {(k, pattern) for k, _ in planned.full}

    number = plan_frames(rng, link, number, {(k, p) for k in range(24) for p in range(2)}, bound_track)

    # more than 72 reads on stub store 1
    def store1_track(column, cell):
        stubs = aimed_track(column, cell, 0.5, 256, RADII, q0, dq, [0] * 6)
        if stubs is None:
            return None
        planned = Planned(stubs, q0, dq, [1] * 6)
        return planned, set(planned.full)

    pool = [made for made in (store1_track(k, rng.randrange(NPHI)) for k in range(24) for _ in range(8)) if made]
    tracks = pick_tracks(pool, {(k, x) for k in range(24) for x in range(NPHI)}, read_cap=None)
    words0, words1 = render(number & 7, lay_out(rng, tracks), number << 8)
    link.frame(packed(words0), packed(words1), number=number)
    capped = number
    number += 1

    # rejected configuration words on both streams, then Q0 and DQ with low
    # bits set and tracks on cell edges
    rejected = [[window_word(24, 0, -16, 15), window_word(31, 5, 0, 0), window_word(5, 6, 0, 0),
                 register_word(2, 17), register_word(0x40, 1)],
                [window_word(27, 2, -3, 3), window_word(8, 7, 0, 0), window_word(23, 6, 1, 1),
                 register_word(0x81, 5), register_word(3, 0)]]
    for q0, dq in ((-93, 13), (-75, 7), (37, 5), (-1, 63)):
        first, second = rejected if number & 1 else rejected[::-1]
        link.config(packed([register_word(0, q0 & 0xFF)] + first), packed([register_word(1, dq)] + second))

        def edge_track(column, cell):
            kind = rng.choice(("low", "high"))
            stubs = boundary_track(rng, column, cell, kind, q0, dq)
            if stubs is None:
                return None
            planned = Planned(stubs, q0, dq, split_lanes(rng))
            edge_cell = cell if kind == "low" else cell - 1
            return planned, {(column, kind)} if (column, edge_cell) in planned.full else set()

        wanted = {(k, kind) for k in rng.sample(range(24), 4) for kind in ("low", "high")}
        number = plan_frames(rng, link, number, wanted, edge_track)

    # two rounds of window writes to every column and layer, both streams
    # writing, with the values moved by two layers and the lanes swapped
    q0, dq = -96, 8
    for turn in range(2):
        values = [WINDOW_VALUES[(layer + 2 * turn) % 6] for layer in range(6)]
        writes = [[register_word(0, q0 & 0xFF)], [register_word(1, dq)]]
        for column in range(24):
            for layer in range(6):
                writes[(layer + turn) & 1].append(window_word(column, layer, *values[layer]))
        link.config(packed(writes[0]), packed(writes[1]))

        def window_track(column, cell):
            kind = rng.randrange(8)
            side = kind & 1
            bends = [values[layer][side] for layer in range(6)]
            accepted = set(range(6))
            if kind >= 2:
                pair = (kind >> 1) - 1
                for layer in (2 * pair, 2 * pair + 1):
                    bends[layer] += 1 if side else -1
                    accepted.discard(layer)
            stubs = aimed_track(column, cell, rng.random(), rng.randrange(512), RADII, q0, dq, bends)
            if stubs is None:
                return None
            planned = Planned(stubs, q0, dq, split_lanes(rng), accepted)
            return planned, {(k, kind) for k, _ in planned.full}

        number = plan_frames(rng, link, number, {(k, kind) for k in range(24) for kind in range(8)},
                             window_track, limit=20)
    return stimulus, {"whole": [], "capped": capped}


def case_bist_traffic(nphi):
    # dense events back to back, for a BIST start while both ports are busy
    rng = random.Random(1414)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    for number in range(BIST_TRAFFIC_EVENTS):
        words0, words1 = dense_event(rng, number & 7)
        link.frame(packed(words0), packed(words1), number=number)
    return stimulus, {"whole": [], "clean": True}


def worst_event(rng, q0, dq):
    """120 stubs, 64 on stream 0 and 56 on stream 1, that hit every cell of
    every column: tracks for up to 16 candidates, then stubs with a step of 0
    (r below 8), each of which hits one cell in all 24 columns, on the cells
    that the tracks leave out."""
    pool = []
    for _ in range(400):
        stubs = aimed_track(rng.randrange(24), rng.randrange(NPHI), rng.random(), rng.randrange(512), RADII, q0, dq,
                            [rng.randrange(-16, 16) for _ in range(6)])
        if stubs is not None:
            planned = Planned(stubs, q0, dq, split_lanes(rng))
            pool.append((planned, set(planned.candidates)))
    tracks = pick_tracks(pool, {(k, cell) for k in range(24) for cell in range(NPHI)}, stub_budget=78)

    layers = {}
    stubs = []
    for planned in tracks:
        for (layer, phi, r, bend), lane in zip(planned.stubs, planned.lanes):
            stubs.append((lane, layer, phi, r, bend))
            for k, cells in enumerate(stub_hits(phi, r, q0, dq)):
                for cell in cells:
                    layers.setdefault((k, cell), set()).add(layer)
    candidates = {key for key, found in layers.items() if len(found) >= 5}

    # A filler layer may not give any column a fifth layer in that cell, so
    # the candidates stay those of the tracks.
    def filler(cell):
        for layer in rng.sample(range(6), 6):
            if all((k, cell) in candidates or len(layers.get((k, cell), set()) | {layer}) < 5 for k in range(24)):
                for r in rng.sample(range(1, 8), 7):
                    phi = phi_for(512 * cell + rng.randrange(64, 448) + (r * q0) // 64)
                    if phi is not None and all(cell in hit for hit in stub_hits(phi, r, q0, dq)):
                        return layer, phi, r
        return None

    cells = [cell for cell in range(NPHI) if any((k, cell) not in layers for k in range(24))]
    for _ in range(6):
        cells += rng.sample(range(NPHI), NPHI)
    for cell in cells:
        if len(stubs) == 120:
            break
        made = filler(cell)
        if made is None:
            continue
        layer, phi, r = made
        stubs.append((None, layer, phi, r, rng.randrange(-16, 16)))
        for k in range(24):
            layers.setdefault((k, cell), set()).add(layer)
    assert len(stubs) == 120, "worst case: %d stubs" % len(stubs)

    # lanes as the tracks chose them, as far as 64 and 56 allow
    rng.shuffle(stubs)
    stubs.sort(key=lambda stub: {0: 0, None: 1, 1: 2}[stub[0]])
    return stubs[:64], stubs[64:]


def case_worst_case(nphi):
    rng = random.Random(1313)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    q0, dq = -96, 8
    for number in range(WORST_EVENTS):
        laid = worst_event(rng, q0, dq)
        words = [[stub_word(number & 7, layer, phi, r, bend, number << 8 | i)
                  for i, (_, layer, phi, r, bend) in enumerate(stream)] for stream in laid]
        hit = set()
        for stream in laid:
            for _, _, phi, r, _ in stream:
                for k, cells in enumerate(stub_hits(phi, r, q0, dq)):
                    hit |= {(k, cell) for cell in cells}
        assert len(hit) == 24 * NPHI, "worst case: event %d hits %d cells" % (number, len(hit))
        link.frame(packed(words[0]), packed(words[1]), number=number)
    return stimulus, {"whole": [], "clean": True}


def released_with(stimulus, nphi, number, column):
    """Release cycle of an event and the cycle in which its candidate of one
    column reaches the banks, with the stimulus so far and nothing after it."""
    pilot = Model(nphi)
    pilot.run(stimulus.rows())
    event = next(event for event in pilot.events if event["number"] == number)
    arrivals = [cycle for cycle, candidate in event["kept"] if candidate.column == column]
    assert len(arrivals) == 1, (number, column, arrivals)
    return event["release"], arrivals[0]


def empty_release(stimulus, number, cycle):
    # an EOE pair on line L is released in cycle L + 3 when nothing waits
    for stream in (0, 1):
        stimulus.put(stream, cycle - 3, eoe_word(number))


def case_reassign(nphi):
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)

    # Tile 6 takes bend 10 and column 21 bend 13, every other column neither.
    windows = []
    for column in range(24):
        bounds = (8, 11) if 18 <= column <= 20 else (12, 15) if column == 21 else (-16, 5)
        windows += [window_word(column, layer, *bounds) for layer in range(6)]
    setup = (packed(windows[:72]), packed(windows[72:]))
    link.config(*setup)

    def tile6(tag, cells, user):
        words = []
        for cell in cells:
            words += track(tag, 19, cell, 0.5, bend=10, user=user + cell)
        return words

    # Event 0 puts twelve candidates of tile 6 on the chain ahead of its one
    # candidate in column 21, which then reaches the banks in the cycle of the
    # eighth release after it. Events 1 to 8 carry no stubs and are released
    # five cycles apart, so bank 0 goes to event 8, of the same tag.
    words = tile6(0, (4, 13, 22, 31), 0x100)
    late = track(0, 21, 8, 0.5, bend=13, user=0x1F0)
    link.frame(packed(words[:12] + late[:3]), packed(words[12:] + late[3:]), number=0)
    release, arrival = released_with(stimulus, nphi, 0, 21)
    assert arrival - 35 >= release + 5, (release, arrival)
    for number in range(1, 9):
        empty_release(stimulus, number, arrival - 5 * (8 - number))
    kept_under = (8, arrival)

    # an event one frame later
    words = tile6(1, (6, 27), 0x200) + track(1, 21, 17, 0.5, bend=13, user=0x2F0)
    words0, words1 = words[:9], words[9:]
    link.frame(packed(words0), packed(words1), number=9)
    checks = [(9, alone(9, words0, words1, nphi, [setup]))]

    # Event 10's lone candidate in column 21 returns in the cycle in which
    # event 12 takes bank 0, so the bank holds another tag and drops it.
    words = track(2, 21, 20, 0.5, bend=13, user=0x3F0)
    link.frame(packed(words[:3]), packed(words[3:]), number=10)
    release, arrival = released_with(stimulus, nphi, 10, 21)
    empty_release(stimulus, 11, arrival - 15)
    empty_release(stimulus, 12, arrival)
    dropped_at = (12, arrival)

    # one more event at the frame rate
    words = tile6(5, (10, 35), 0x500)
    words0, words1 = words[:6], words[6:]
    link.frame(packed(words0), packed(words1), number=13)
    checks.append((13, alone(13, words0, words1, nphi, [setup])))
    return stimulus, {"whole": checks, "kept_under": kept_under, "dropped_at": dropped_at}


# MAXCAND cases. Each event's tracks are random, and the event sent alone
# under the reset MAXCAND must make more candidates than the cap it meets.

def maxcand_word(value):
    return register_word(2, value)


def tracks_event(rng, tag, tracks, user):
    words = []
    for _ in range(tracks):
        words += random_track(rng, tag, user=user)
    return split(rng, words, len(words) // 2)


class Extraction(Model):
    def __init__(self, nphi):
        super().__init__(nphi)
        self.extracted = 0

    def column_cycle(self, column, lanes):
        out = super().column_cycle(column, lanes)
        self.extracted += len(out)
        return out


def made(number, words0, words1, nphi, setup=()):
    """Candidates of one event sent on its own after a reset and the
    configuration frames in setup: those that the columns extract, and those
    of them that reach the banks. A tile passes at most 16 of an event, so no
    more than 16 reach the banks."""
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    for stream0, stream1 in setup:
        link.config(stream0, stream1)
    link.frame(packed(words0), packed(words1), number=number)
    model = Extraction(nphi)
    counters = model.run(stimulus.rows())["counters"]
    return model.extracted, counters[7] + counters[8]


def capped_frames(rng, link, nphi, number, caps, tracks=4, setup=()):
    """One event a frame for each cap in caps, each with more candidates than
    its cap, and more reaching the banks where the cap is under 16."""
    checks = []
    for cap in caps:
        words0, words1 = tracks_event(rng, number & 7, tracks, number)
        extracted, reached = made(number, words0, words1, nphi, setup)
        assert extracted > cap and (reached > cap or reached == cap == BANK_SIZE), (number, cap, extracted, reached)
        link.frame(packed(words0), packed(words1), number=number)
        checks.append((number, cap))
        number += 1
    return number, checks


def case_maxcand_one(nphi):
    rng = random.Random(1515)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    link.config([(0, maxcand_word(1))])
    number, caps = capped_frames(rng, link, nphi, 0, [1] * 4)

    # one track a stream, and the smallest event that still overflows
    number, more = capped_frames(rng, link, nphi, number, [1, 1], tracks=1)
    return stimulus, {"whole": [], "caps": caps + more}


def case_maxcand_mid(nphi):
    rng = random.Random(1616)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)

    # both streams in one cycle, stream 0's value stays
    link.config([(0, maxcand_word(7))], [(0, maxcand_word(3))])
    number, caps = capped_frames(rng, link, nphi, 0, [7] * 4)

    # events under the cap keep every candidate
    checks = []
    for _ in range(2):
        while True:
            words0, words1 = tracks_event(rng, number & 7, 1, number)
            whole = alone(number, words0, words1, nphi)
            if len(whole) <= 7:
                break
        link.frame(packed(words0), packed(words1), number=number)
        checks.append((number, whole))
        number += 1

    # stream 1 alone
    link.config([], [(5, maxcand_word(10))])
    number, more = capped_frames(rng, link, nphi, number, [10] * 2)
    return stimulus, {"whole": checks, "caps": caps + more}


def case_maxcand_full(nphi):
    rng = random.Random(1717)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    link.config([(0, maxcand_word(5))])
    number, caps = capped_frames(rng, link, nphi, 0, [5] * 2)

    # 16 is the largest value and also the bank's own size
    link.config([], [(0, maxcand_word(16))])
    number, more = capped_frames(rng, link, nphi, number, [16] * 3, tracks=6)
    return stimulus, {"whole": [], "caps": caps + more}


def case_maxcand_switch(nphi):
    rng = random.Random(1818)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    checks = []
    writes = []

    # Each write comes in the first cycle of the frame after an EOE in the
    # last cycle of its own, while every candidate of that event still has to
    # return, and the event keeps the value in force at its release.
    number = 0
    for old, new in ((16, 2), (2, 16), (16, 9), (9, 1)):
        words0, words1 = tracks_event(rng, number & 7, 3, number)
        assert made(number, words0, words1, nphi)[1] > min(max(old, new), BANK_SIZE - 1)
        link.frame(packed(words0), packed(words1), eoe=(127, 127), number=number)
        checks.append((number, old))
        writes.append((number, new))
        link.config([(0, maxcand_word(new))])
        number += 1
    words0, words1 = tracks_event(rng, number & 7, 3, number)
    link.frame(packed(words0), packed(words1), number=number)
    checks.append((number, 1))
    return stimulus, {"whole": [], "caps": checks, "writes_during": writes}


def case_maxcand_reject(nphi):
    rng = random.Random(1919)
    stimulus = Stimulus()
    link = Link(stimulus, stimulus.reset(0, 4) + 2)
    link.config([(0, maxcand_word(5))])
    number, caps = capped_frames(rng, link, nphi, 0, [5])

    # 0, 17 and 0xFFFF are out of range, 0x0103 too although its low byte is
    # not, and address 3 is still no register
    link.config([(0, maxcand_word(0)), (2, maxcand_word(0x0103)), (4, maxcand_word(0xFFFF))],
                [(0, maxcand_word(17)), (2, register_word(3, 4))])
    number, more = capped_frames(rng, link, nphi, number, [5] * 2)
    caps += more

    # a rejected word of stream 0 does not win against stream 1's
    link.config([(0, maxcand_word(0))], [(0, maxcand_word(9))])
    number, more = capped_frames(rng, link, nphi, number, [9] * 2)
    return stimulus, {"whole": [], "caps": caps + more}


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
    ("cells", case_cells),
    ("corners", case_corners),
    ("bist_traffic", case_bist_traffic),
    ("worst_case", case_worst_case),
    ("reassign", case_reassign),
    ("maxcand_one", case_maxcand_one),
    ("maxcand_mid", case_maxcand_mid),
    ("maxcand_full", case_maxcand_full),
    ("maxcand_switch", case_maxcand_switch),
    ("maxcand_reject", case_maxcand_reject),
]


class ResetRecord(Model):
    """The model, keeping the layers that each cell of each column holds as
    the tiles enter a reset, by the cycle in which they enter it, and the
    protocol-error counts after every cycle."""

    def __init__(self, nphi):
        self.held = {}
        self.errors = []
        super().__init__(nphi)

    def step(self, line):
        super().step(line)
        self.errors.append((self.counters[2], self.counters[3]))

    def reset_tiles(self):
        held = {(column.index, cell): sum(1 for entry in layers if entry is not None)
                for column in self.columns for cell, layers in enumerate(column.cells)}
        if any(held.values()):
            self.held[self.cycle] = held
        super().reset_tiles()


class DeadlineMet(Model):
    """The model with every event's kept candidates fetched before the stub
    store comes round to their stubs again, as a prompt fitter allows."""

    def fetch_event(self, event, state):
        result = super().fetch_event(event, state)
        if result["timing_loose"] and not result["cut_by_reset"]:
            demand = [tuple(sum(1 for read in self.candidate_reads(candidate) if read[0] == store) for store in (0, 1))
                      for _, candidate in event["kept"]]
            result["least"], result["most"] = cap_bounds(demand)
            result["timing_loose"] = False
        return result


def store_write(model, store, place, decoded):
    """The store write of a stub decoded in the given cycle, as (cycle, tag, index in its event)."""
    return next((cycle, tag, index) for cycle, tag, index, written in model.store_writes[store]
                if written == place and cycle >= decoded)


def build(name, function, nphi):
    stimulus, options = function(nphi)
    if options.get("deadline_met"):
        model = DeadlineMet(nphi)
    elif "held_at_reset" in options or "no_errors" in options:
        model = ResetRecord(nphi)
    else:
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
        # event numbers repeat only after 256 events
        assert event["number"] not in by_number or len(result["events"]) > 256, \
            "%s: event %d released twice" % (name, event["number"])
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
    if "capped" in options:
        event = by_number[options["capped"]]
        assert event["least"] == event["most"] < len(event["candidates"]), (name, "read cap does not bind")
    if options.get("cover_cells"):
        seen = set()
        for event in result["events"]:
            for candidate in event["candidates"]:
                for layer, entry in enumerate(candidate.entries):
                    if entry is not None:
                        seen.add((candidate.column, candidate.phi_index, layer, entry[0] >> 7))
        missing = 24 * nphi * 12 - len(seen)
        assert missing == 0, "%s: %d cell layers not seen from one lane alone" % (name, missing)
    released = {event["number"]: event for event in model.events}
    # The model has no credits, so the credits case's stall on both streams is
    # checked against its timing here.
    if "stall_both" in options:
        stall_from, stall_to, waiting_start, over_start = options["stall_both"]
        fetched = {event["number"]: event for event in result["events"]}
        # output FIFO and fitter buffer of one stream
        stream_words = 128 + 32
        dense = sum(1 + bin(candidate.mask).count("1")
                    for number in (12, 13, 14) for _, candidate in released[number]["kept"])
        kept = [candidate for _, candidate in released[15]["kept"]]
        room = 2 * stream_words - dense
        print("%s: both streams stalled from line %d to %d, %d dense words, event 15 keeps %d candidates"
              % (name, stall_from, stall_to, dense, len(kept)))
        assert released[11]["release"] + 200 < stall_from, "credits: event 11 not drained before the stall"
        assert len(stimulus.lines) * 3 // 5 + 200 < stall_from, "credits: stream 0 stall runs into the stall on both streams"
        assert dense - 6 < 2 * (stream_words - 7), "credits: dense candidates may wait for room"
        assert len(kept) - room // 6 >= 8, "credits: too few of event 15's candidates wait for room"
        for stream in (0, 1):
            single = sum(1 for candidate in kept
                         if all(entry is None or entry[0] >> 7 == stream for entry in candidate.entries))
            assert single > room // 6, "credits: too few of event 15's candidates read store %d alone" % stream
        assert fetched[15]["least"] == 0, "credits: the model does not leave event 15's count open"
        for stream in (0, 1):
            read = sorted({(store_write(model, stream, place, origin[1])[0], place) for candidate in kept
                           for store, place, origin in model.candidate_reads(candidate) if store == stream})
            again = [model.overwrite(stream, place, cycle) for cycle, place in read]
            assert read and all(cycle is not None and cycle + 10 < stall_to for cycle in again), \
                "credits: event 15's stubs on stream %d are not all written over before line %d" % (stream, stall_to)
            print("credits: event 15's %d stubs on stream %d written over from line %d to %d"
                  % (len(read), stream, min(again), max(again)))
        assert released[17]["release"] - stall_to >= 80, "credits: the stall ends too close to event 17's release"
        with open(os.path.join(ROOT, "designs", "qht_top.json")) as design:
            plusargs = next(line for line in design if "+test=credits" in line)
        named = dict(re.findall(r"\+(stall_both_from|stall_both_to)=(\d+)", plusargs))
        if named != {"stall_both_from": str(stall_from), "stall_both_to": str(stall_to)}:
            raise SystemExit("credits: designs/qht_top.json must pass +stall_both_from=%d +stall_both_to=%d, not %s"
                             % (stall_from, stall_to, named))
    if "kept_under" in options:
        number, cycle = options["kept_under"]
        event = released[number]
        assert event["release"] == cycle and [c for c, _ in event["kept"]] == [cycle], \
            "%s: event %d does not keep the candidate returning at its release" % (name, number)
    if "dropped_at" in options:
        number, cycle = options["dropped_at"]
        assert released[number]["release"] == cycle, "%s: event %d not released in cycle %d" % (name, number, cycle)
        assert not released[number - 2]["kept"], "%s: event %d keeps a candidate" % (name, number - 2)
    for number, cap in options.get("caps", []):
        event = released[number]
        assert event["cap"] == cap and len(event["kept"]) == cap, \
            "%s: event %d keeps %d candidates under MAXCAND %d, expected %d" % (
                name, number, len(event["kept"]), event["cap"], cap)
    for number, value in options.get("writes_during", []):
        event = released[number]
        landed = [cycle for cycle, address, data in model.register_writes
                  if address == 2 and data == value and cycle > event["release"]]
        assert landed and landed[0] < event["kept"][0][0], \
            "%s: MAXCAND %d does not land while event %d returns" % (name, value, number)
    if "caps" in options:
        assert all(result["checked"][i] for i in (2, 3, 7, 8)), (name, "PERR or candidate counters unchecked")
    # Resets by their first low line, each with the cells it must find holding
    # that many layers in every column. The tiles enter reset five cycles after
    # that line.
    if "held_at_reset" in options:
        for line, cells, layers in options["held_at_reset"]:
            held = model.held.get(line + 5)
            assert held is not None, (name, "no reset of held cells from line %d" % line)
            wrong = [(column, cell, held.get((column, cell), 0)) for column in range(24) for cell in cells
                     if held.get((column, cell), 0) != layers]
            assert not wrong, "%s: cells without %d layers at the reset: %s" % (name, layers, wrong[:4])
    # Spans of lines, each after a reset, in which no word may be refused. The
    # counts of line i are those after cycle i + 1, when decode has judged the
    # word of line i - 1.
    for first, last in options.get("no_errors", []):
        assert model.errors[first] == model.errors[last + 1], \
            "%s: words refused in lines %d to %d, PERR0 and PERR1 %s then %s" % (
                name, first, last, model.errors[first], model.errors[last + 1])
    # the stores of an event's kept candidates in the order they reach the bank
    for number, order in options.get("store_orders", []):
        stores = []
        for _, candidate in released[number]["kept"]:
            found = {entry[0] >> 7 for entry in candidate.entries if entry is not None}
            stores.append(str(found.pop()) if len(found) == 1 and candidate.mask == 0x3F else "x")
        assert "".join(stores) == order, "%s: event %d reaches the bank as %s, not %s" % (
            name, number, "".join(stores), order)
    # Kept candidates of an event by arrival in the bank, counted from the input
    # register cycle of its later EOE, with their reads of each store. The
    # model's bank write is the cycle before the candidate is in the bank. The
    # last candidate must read the first three stubs of the event on the capped
    # store's stream.
    for number, capped, eoe_cycle, first, expected in options.get("bank_arrivals", []):
        arrived = []
        for cycle, candidate in released[number]["kept"]:
            reads = model.candidate_reads(candidate)
            arrived.append((cycle + 1 - eoe_cycle, candidate.column, candidate.phi_index)
                           + tuple(sum(1 for read in reads if read[0] == store) for store in (0, 1)))
        wanted = [(first + i,) + line for i, line in enumerate(expected)]
        assert arrived == wanted, "%s: event %d reaches the bank as %s, not %s" % (name, number, arrived, wanted)
        print("%s: event %d arrives in E+%d to E+%d, %d reads on store 0 and %d on store 1" % (
            name, number, arrived[0][0], arrived[-1][0], sum(line[3] for line in arrived),
            sum(line[4] for line in arrived)))
        last = released[number]["kept"][-1][1]
        firsts = sorted(store_write(model, capped, place, origin[1])[1:] for store, place, origin
                        in model.candidate_reads(last) if store == capped)
        assert firsts == [(number & 7, index) for index in range(3)], (name, number, firsts)
    if options.get("deadline_met"):
        assert all(result["checked"][8:12]), (name, "fetch counters unchecked")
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
    global WORKLOAD_EVENTS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--nphi", type=int, default=None)
    parser.add_argument("--events", type=int, default=WORKLOAD_EVENTS, help="events of the workload case, 8k+1 and at most 256 for the event interval")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    nphi = arguments.nphi or rtl_nphi()
    WORKLOAD_EVENTS = arguments.events
    for name, function in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        stimulus, result = build(name, function, nphi)
        write_case(os.path.join(arguments.out, name), name, stimulus, result)
        print("%-12s %5d cycles %3d events %4d candidates" % (
            name, len(stimulus.lines), len(result["events"]),
            sum(len(e["candidates"]) for e in result["events"])))


if __name__ == "__main__":
    main()
