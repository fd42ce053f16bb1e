"""Cycle-accurate reference model of qht_top."""

READ_CAP = 72
BANK_SIZE = 16
MAXCAND_RESET = 16
FIFO_DEPTH = 7
STORE_PLACES = 128
STORE_WRITE_DELAY = 4
QUEUE_DEPTH = 8
TILE_CAP = 16
GAP = 4
RETURN_STAGES = 5
COLUMNS = 24

KIND_STUB, KIND_EOE, KIND_WINDOW, KIND_ABORT = range(4)

COUNTER_NAMES = ("STUBS0", "STUBS1", "PERR0", "PERR1", "EVENTS", "ABORTS",
                 "DISCARDS", "CAND_IN", "CAND_LOST", "CAP_DROP", "STALE",
                 "CAND_OUT")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# word builders

def stub_word(tag, layer, phi, r, bend, user=0):
    return ((tag & 7) << 59 | (layer & 7) << 56 | (phi & 0x3FFF) << 42
            | (r & 0x3FF) << 32 | (bend & 0x1F) << 27 | (user & 0x7FFFFFF))


def eoe_word(number):
    return 1 << 62 | (number & 7) << 59 | (number & 0xFF) << 48


def register_word(address, data):
    return 2 << 62 | (address & 0xFF) << 48 | (data & 0xFFFF)


def window_word(column, layer, bend_lo, bend_hi):
    return (2 << 62 | 1 << 61 | (column & 31) << 56 | (layer & 7) << 53
            | (bend_lo & 31) << 48 | (bend_hi & 31) << 43)


def word_type(word):
    return word >> 62


def word_tag(word):
    if word_type(word) == 1:
        return (word >> 48) & 7
    return (word >> 59) & 7


class Word:
    """A word in a hold FIFO, with what the barrier and the fetch need."""

    def __init__(self, stream, value, cycle, place):
        self.stream = stream
        self.value = value
        self.kind = word_type(value)
        self.tag = word_tag(value)
        self.number = (value >> 48) & 0xFF
        self.cycle = cycle
        self.place = place


class LaneItem:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.__dict__.update(fields)


class Candidate:
    def __init__(self, tag, column, phi_index, entries):
        self.tag = tag
        self.column = column
        self.phi_index = phi_index
        self.entries = entries
        self.mask = sum(1 << layer for layer in range(6) if entries[layer])


class Column:
    def __init__(self, index, nphi):
        self.index = index
        self.nphi = nphi
        self.reset()

    def reset(self):
        self.cells = [[None] * 6 for _ in range(self.nphi)]
        self.windows = [(-16, 15)] * 6
        self.pending_hits = []
        self.pending_clear = False
        self.marked = None
        self.extract_cycles = 0
        self.mark_next = None
        self.queue = []

    def bins(self, item):
        low = item.lo
        high = low - item.step
        hits = {low >> 9, high >> 9}
        return sorted(b for b in hits if 0 <= b < self.nphi)


class Model:
    def __init__(self, nphi=32, clear_tie_counts=False):
        self.nphi = nphi
        self.clear_tie_counts = clear_tie_counts
        self.columns = [Column(k, nphi) for k in range(COLUMNS)]
        self.cycle = 0
        self.events = []
        self.notes = []
        self.store = [dict(), dict()]
        self.store_writes = [[], []]
        self.reset_edges = []
        self.rst_history = []
        self.counters = [0] * 12
        self.count_race = False
        self.register_writes = []
        self.reset_top()
        self.reset_tiles()

    # reset state

    def reset_top(self):
        self.input_register = [None, None]
        self.open = [False, False]
        self.tag = [0, 0]
        self.count = [0, 0]
        self.place = [0, 0]
        self.expect = [None, None]
        self.fifo = [[], []]
        self.cur = None
        self.drop = [None, None]
        self.gap = 0
        self.q0 = -96
        self.dq = 8
        self.maxcand = MAXCAND_RESET
        self.prep = [(None, None), (None, None)]
        self.injection = (None, None)
        self.return_stages = [None] * RETURN_STAGES
        self.banks = [None, None]
        self.counters = [0] * 12
        self.cut_events()

    def reset_tiles(self):
        for column in self.columns:
            column.reset()
        self.lanes = [[None, None] for _ in range(COLUMNS)]
        self.chain = [None] * 8
        self.tile_counts = [[0] * 8 for _ in range(8)]

    def cut_events(self):
        for event in getattr(self, "events", []):
            if event["cut"] is None:
                event["cut"] = self.cycle

    def note(self, text):
        self.notes.append("cycle %d: %s" % (self.cycle, text))

    def count_up(self, index, amount=1):
        self.counters[index] = min(0xFFFF, self.counters[index] + amount)

    # reset timing

    def top_in_reset(self, cycle):
        return self.in_reset(cycle, 2)

    def tiles_in_reset(self, cycle):
        return self.in_reset(cycle, 4)

    def in_reset(self, cycle, delay):
        # rst_n of line i is sampled at edge i+1, so cycle x looks at line x-1-delay
        line = cycle - 1 - delay
        if line < 0:
            return False
        return self.rst_history[line] == 0 if line < len(self.rst_history) else False

    def stub_ready(self, line):
        """stub_ready in cycle `line`, the cycle in which the bench applies that line."""
        return not self.top_in_reset(line)

    # one clock cycle

    def step(self, line):
        """Advance one cycle. `line` is the stimulus applied in the previous cycle."""
        rst_n, valid0, valid1, data0, data1 = line
        self.rst_history.append(rst_n)
        self.cycle += 1
        cycle = self.cycle
        applied_line = cycle - 1
        words = [data0 if valid0 else None, data1 if valid1 else None]
        if (valid0 or valid1) and not self.stub_ready(applied_line):
            raise ValueError("word applied in line %d while stub_ready is low" % applied_line)

        if self.top_in_reset(cycle):
            if not self.top_in_reset(cycle - 1):
                self.reset_edges.append(cycle)
            self.reset_top()
            top_active = False
        else:
            top_active = True
        if self.tiles_in_reset(cycle):
            self.reset_tiles()
            tiles_active = False
        else:
            tiles_active = True

        # tiles run on the lane and chain values of this cycle
        returned = self.chain[7]
        injected = self.injection
        if tiles_active:
            self.step_tiles(injected)

        if not top_active:
            return

        # return pipeline
        arriving = self.return_stages[-1]
        self.return_stages = [returned] + self.return_stages[:-1]

        # lane prep and injection
        self.injection = self.prep[1]
        self.prep = [None, self.prep[0]]

        # Decode judges the FIFO's fill at the start of the cycle; the seventh
        # entry keeps the word decoded while the head leaves after an abort's gap.
        fill = [len(self.fifo[0]), len(self.fifo[1])]
        self.prep[0] = self.barrier()

        # A candidate that returns in the cycle of a release is judged against
        # its bank as that release leaves it, so the barrier goes first.
        if arriving is not None:
            self.bank_write(arriving)
        for stream in (0, 1):
            self.decode(stream, self.input_register[stream], fill[stream])
        self.input_register = words

    # link

    def decode(self, stream, value, fill):
        if value is None:
            return
        kind = word_type(value)
        state_open = self.open[stream]
        tag = word_tag(value)
        verdict = False
        if fill >= FIFO_DEPTH:
            verdict = False
        elif kind == 3:
            verdict = False
        elif kind == 0:
            layer = (value >> 56) & 7
            if layer >= 6:
                verdict = False
            elif state_open and tag == self.tag[stream]:
                verdict = self.count[stream] < 64
                if verdict:
                    index = self.count[stream]
                    self.count[stream] += 1
            elif state_open and tag == (self.tag[stream] + 1) & 7:
                verdict = True
                index = 0
                self.tag[stream] = tag
                self.count[stream] = 1
            elif state_open:
                verdict = False
            elif self.expect[stream] is None or self.expect[stream] == tag:
                verdict = True
                index = 0
                self.open[stream] = True
                self.tag[stream] = tag
                self.count[stream] = 1
        elif kind == 1:
            verdict = True
            self.open[stream] = False
            self.expect[stream] = (tag + 1) & 7
        else:
            verdict = self.config_in_range(value)
            if verdict:
                self.open[stream] = False
                self.expect[stream] = None

        if not verdict:
            self.count_up(2 + stream)
            return
        place = None
        if kind == 0:
            self.count_up(stream)
            place = self.place[stream]
            self.place[stream] = (place + 1) % STORE_PLACES
            self.store[stream][place] = (value, tag, self.cycle)
            self.store_writes[stream].append((self.cycle + STORE_WRITE_DELAY, tag, index, place))
        word = Word(stream, value, self.cycle, place)
        self.fifo[stream].append(word)

    @staticmethod
    def config_in_range(value):
        if (value >> 61) & 1:
            return ((value >> 56) & 31) < COLUMNS and ((value >> 53) & 7) < 6
        address = (value >> 48) & 0xFF
        if address == 2:
            # all 16 data bits, since the hold FIFO keeps only bits 7:0
            return 1 <= value & 0xFFFF <= BANK_SIZE
        return address in (0, 1)

    # EOE barrier

    def barrier(self):
        lanes = [None, None]
        heads = [self.fifo[s][0] if self.fifo[s] else None for s in (0, 1)]
        # a configuration word ahead of the FIFO's first stub
        config_ahead = [False, False]
        for s in (0, 1):
            for word in self.fifo[s]:
                if word.kind == 0:
                    break
                if word.kind == 2:
                    config_ahead[s] = True
        # an EOE head with a word behind it
        crowded = [len(self.fifo[s]) > 1 for s in (0, 1)]
        was_eoe = [h is not None and h.kind == 1 for h in heads]
        was_empty = [h is None for h in heads]
        done = [False, False]

        def discard(stream):
            self.fifo[stream].pop(0)
            heads[stream] = None
            done[stream] = True
            self.count_up(6)

        def leave(stream):
            word = self.fifo[stream].pop(0)
            heads[stream] = None
            done[stream] = True
            return word

        # drop of a cut event, in the gap too
        for s in (0, 1):
            head = heads[s]
            if self.drop[s] is not None and head is not None and head.kind in (0, 1):
                if head.tag == self.drop[s]:
                    discard(s)
                else:
                    self.drop[s] = None
        if self.gap > 0:
            self.gap -= 1
            return lanes

        if self.cur is not None:
            for s in (0, 1):
                head = heads[s]
                if head is not None and head.kind in (0, 1) and (head.tag - self.cur) % 8 >= 4:
                    discard(s)
            abort = False
            for s in (0, 1):
                head = heads[s]
                if head is None:
                    continue
                if head.kind == 2 or (head.kind in (0, 1) and (head.tag - self.cur) % 8 in (1, 2, 3)):
                    abort = True
                # an EOE of this event whose partner was lost
                if head.kind == 1 and head.tag == self.cur and crowded[s] and was_empty[1 - s]:
                    abort = True
            if abort:
                if any(done):
                    self.note("discard and ABORT in one cycle")
                aborted = self.cur
                self.drop = [self.cur, self.cur]
                self.cur = None
                self.gap = GAP
                self.count_up(5)
                return [LaneItem(KIND_ABORT, tag=aborted), LaneItem(KIND_ABORT, tag=aborted)]
            if all(h is not None and h.kind == 1 and h.tag == self.cur for h in heads):
                first, second = leave(0), leave(1)
                aborted = self.cur
                self.cur = None
                self.gap = GAP
                if first.number == second.number:
                    self.release(first.number)
                    return [LaneItem(KIND_EOE, tag=first.tag)] * 2
                self.count_up(5)
                return [LaneItem(KIND_ABORT, tag=aborted), LaneItem(KIND_ABORT, tag=aborted)]
            for s in (0, 1):
                head = heads[s]
                if head is not None and head.kind == 0 and head.tag == self.cur:
                    lanes[s] = self.stub_item(leave(s))
            return lanes

        # no event open
        if heads[0] is not None and heads[1] is not None and heads[0].kind == 1 and heads[1].kind == 1:
            if heads[0].number == heads[1].number:
                number = heads[0].number
                tag = heads[0].tag
                leave(0)
                leave(1)
                self.gap = GAP
                self.release(number)
                return [LaneItem(KIND_EOE, tag=tag)] * 2
            difference = (heads[1].number - heads[0].number) % 256
            if difference == 128:
                self.note("EOE numbers 128 apart")
            discard(0 if 1 <= difference <= 128 else 1)

        # stream 1 first, so that stream 0 wins a shared register
        config_left = False
        for s in (1, 0):
            head = heads[s]
            if head is not None and head.kind == 2:
                lanes[s] = self.config_leave(leave(s))
                config_left = True

        starters = [s for s in (0, 1)
                    if heads[s] is not None and heads[s].kind == 0 and not config_ahead[1 - s]]
        if len(starters) == 2 and heads[0].tag != heads[1].tag:
            difference = (heads[1].tag - heads[0].tag) % 8
            older = 0 if 1 <= difference <= 4 else 1
            self.drop[older] = heads[older].tag
            discard(older)
            starters = [1 - older]
        if starters:
            if config_left:
                self.note("stub starts in the cycle a configuration word leaves")
            self.cur = heads[starters[0]].tag
            for s in starters:
                lanes[s] = self.stub_item(leave(s))

        # an EOE whose partner was lost: it meets no EOE, has a word behind it,
        # and the other stream starts no event
        for s in (0, 1):
            head = heads[s]
            if head is not None and head.kind == 1 and not was_eoe[1 - s] and crowded[s] \
                    and (1 - s) not in starters:
                discard(s)
        return lanes

    def config_leave(self, word):
        value = word.value
        if (value >> 61) & 1:
            return LaneItem(KIND_WINDOW, column=(value >> 56) & 31, layer=(value >> 53) & 7,
                            bend_lo=signed(value >> 48, 5), bend_hi=signed(value >> 43, 5))

        # A stub never leaves in the cycle of a configuration word, so the
        # register can change at once.
        data = value & 0xFFFF
        address = (value >> 48) & 0xFF
        self.register_writes.append((self.cycle, address, data))
        if address == 0:
            self.q0 = signed(data, 8)
        elif address == 1:
            self.dq = data & 0x3F
        else:
            self.maxcand = data & 0x1F
        return None

    def stub_item(self, word):
        value = word.value
        phi = ((value >> 42) & 0x3FFF) * self.nphi >> 5
        r = (value >> 32) & 0x3FF
        step = (r * self.dq) >> 6
        p0 = phi - (r * self.q0) // 64
        lane_phi = p0 + step
        assert -32768 <= lane_phi < 32768 and -32768 <= p0 - COLUMNS * step
        address = word.stream << 7 | word.place
        return LaneItem(KIND_STUB, phi=lane_phi, step=step, layer=(value >> 56) & 7,
                        bend=signed(value >> 27, 5), address=address,
                        origin=(value, word.cycle, word.tag))

    def release(self, number):
        self.count_up(4)
        parity = number & 1
        old = self.banks[parity]
        if old is not None:
            waiting = old["event"]
            waiting["next_release"] = self.cycle
        # each bank keeps the MAXCAND in force at its release
        event = {"number": number, "tag": number & 7, "release": self.cycle,
                 "kept": [], "next_release": None, "cut": None, "bank_count": 0,
                 "cap": self.maxcand}
        self.events.append(event)
        self.banks[parity] = {"event": event}

    def bank_write(self, candidate):
        bank = self.banks[candidate.tag & 1]
        if (bank is None or bank["event"]["tag"] != candidate.tag
                or bank["event"]["bank_count"] >= min(bank["event"]["cap"], BANK_SIZE)):
            self.count_up(8)
            return
        event = bank["event"]
        event["bank_count"] += 1
        event["kept"].append((self.cycle, candidate))
        self.count_up(7)

    # tiles

    def step_tiles(self, injected):
        previous = self.lanes
        lanes = [None] * COLUMNS
        for k in range(COLUMNS):
            incoming = injected if k == 0 else previous[k - 1]
            lanes[k] = [self.lane_load(item) for item in incoming]
        self.lanes = lanes

        # columns act on their lane registers in this cycle
        extracted = [[] for _ in range(COLUMNS)]
        eoe_tags = {}
        for k, column in enumerate(self.columns):
            extracted[k] = self.column_cycle(column, lanes[k])
            if k % 3 == 0:
                item = lanes[k][0]
                if item is not None and item.kind in (KIND_EOE, KIND_ABORT):
                    eoe_tags[k // 3] = (item.tag + 4) & 7

        # readout chain
        new_chain = [None] * 8
        for tile in range(8):
            counts = self.tile_counts[tile]
            west = self.chain[tile - 1] if tile > 0 else None
            queues = [self.columns[3 * tile + j].queue for j in range(3)]
            start_fill = [len(queue) for queue in queues]
            popped = [False] * 3
            heads = []
            for j, queue in enumerate(queues):
                if queue:
                    if counts[queue[0].tag] >= TILE_CAP:
                        queue.pop(0)
                        popped[j] = True
                    else:
                        heads.append(j)
            loaded = west
            if west is None and heads:
                choice = heads[0]
                for j in heads[1:]:
                    if (queues[choice][0].tag - queues[j][0].tag) % 8 in (1, 2, 3):
                        choice = j
                tags = {queues[j][0].tag for j in heads}
                if len(tags) > 1 and any((a - b) % 8 == 4 for a in tags for b in tags):
                    self.note("queue heads four tags apart in tile %d" % tile)
                loaded = queues[choice].pop(0)
                popped[choice] = True
            new_chain[tile] = loaded
            # The chain runs three times as fast as the lanes, so an EOE or ABORT
            # of tag t clears the count of tag t + 4, four events ahead. A word of
            # that tag loaded in the cycle of the clear is not counted, unless
            # clear_tie_counts is set; words of other tags count as usual.
            if tile in eoe_tags:
                tag = eoe_tags[tile]
                counts[tag] = 0
                if loaded is not None and loaded.tag == tag:
                    self.count_race = True
                    if self.clear_tie_counts:
                        counts[tag] = 1
                elif loaded is not None:
                    counts[loaded.tag] += 1
            elif loaded is not None:
                counts[loaded.tag] += 1
            for j in range(3):
                for candidate in extracted[3 * tile + j]:
                    if start_fill[j] >= QUEUE_DEPTH:
                        self.note("readout queue full, column %d" % (3 * tile + j))
                        continue
                    queues[j].append(candidate)
        self.chain = new_chain

    @staticmethod
    def lane_load(item):
        if item is None or item.kind != KIND_STUB:
            return item
        fields = dict(item.__dict__)
        del fields["kind"]
        fields["lo"] = fields["phi"] = item.phi - item.step
        return LaneItem(KIND_STUB, **fields)

    def column_cycle(self, column, lanes):
        out = []

        # hits of the previous cycle land now
        for cell, layer, address, origin in column.pending_hits:
            if column.cells[cell][layer] is None:
                column.cells[cell][layer] = (address, origin)
        column.pending_hits = []

        # extraction moves
        if column.extract_cycles > 0:
            if column.marked:
                cell = column.marked.pop(0)
                out.append(column.snapshot[cell])
            column.extract_cycles -= 1
            if column.extract_cycles == 0:
                column.marked = None
                column.cells = [[None] * 6 for _ in range(column.nphi)]
        if column.mark_next is not None:
            tag = column.mark_next
            column.mark_next = None
            column.marked = [cell for cell in range(column.nphi)
                             if sum(1 for entry in column.cells[cell] if entry is not None) >= 5]
            column.snapshot = {cell: Candidate(tag, column.index, cell, list(column.cells[cell]))
                               for cell in column.marked}
            column.extract_cycles = 4
        if column.pending_clear:
            column.pending_clear = False
            column.cells = [[None] * 6 for _ in range(column.nphi)]

        # lane registers of this cycle
        writes = []
        for lane, item in enumerate(lanes):
            if item is None:
                continue
            if item.kind == KIND_STUB:
                low, high = column.windows[item.layer]
                if low <= item.bend <= high:
                    for cell in column.bins(item):
                        column.pending_hits.append((cell, item.layer, item.address, item.origin))
            elif item.kind == KIND_WINDOW and item.column == column.index:
                writes.append(item)
        if lanes[0] is not None and lanes[0].kind == KIND_EOE:
            column.mark_next = lanes[0].tag
        if lanes[0] is not None and lanes[0].kind == KIND_ABORT:
            column.pending_clear = True
        for item in reversed(writes):
            column.windows[item.layer] = (item.bend_lo, item.bend_hi)
        return out

    # running a case

    def run(self, lines, tail=600):
        for line in lines:
            self.step(line)
        idle = (1, 0, 0, 0, 0)
        for _ in range(tail):
            self.step(idle)
        return self.finish()

    def finish(self, engines=2):
        state = {"engine_free": [0] * engines, "port_free": [0, 0]}
        results = [self.fetch_event(event, state) for event in self.events]
        counters = list(self.counters)
        checked = [True] * 12

        # the fetch counters are known only when no order or deadline can bind
        timing_exact = not any(r["timing_loose"] for r in results)
        cap_exact = all(r["least"] == r["most"] for r in results)
        if timing_exact and cap_exact:
            live = [r for r, event in zip(results, self.events) if event["cut"] is None]
            sent = sum(r["least"] for r in live)
            counters[9] = sum(len(r["candidates"]) for r in live) - sent
            counters[10] = 0
            counters[11] = sent
        else:
            checked[9] = checked[10] = checked[11] = False
        if not timing_exact:
            checked[8] = False
        return {"events": results, "counters": counters, "checked": checked,
                "notes": list(self.notes)}

    # fetch

    def candidate_reads(self, candidate):
        reads = []
        for layer in range(6):
            entry = candidate.entries[layer]
            if entry is None:
                continue
            address, origin = entry
            reads.append((address >> 7, address & (STORE_PLACES - 1), origin))
        return reads

    def overwrite(self, store, place, after):
        for cycle, _, _, write_place in self.store_writes[store]:
            if cycle > after and write_place == place:
                return cycle
        return None

    def fetch_event(self, event, state):
        kept = event["kept"]
        candidates = [candidate for _, candidate in kept]
        reads = [self.candidate_reads(c) for c in candidates]
        demand = [(sum(1 for r in rs if r[0] == 0), sum(1 for r in rs if r[0] == 1)) for rs in reads]
        least, most = cap_bounds(demand)

        # nominal schedule, used only to judge whether the deadlines can bind
        loose = False
        port_free = state["port_free"]
        engine_free = state["engine_free"]
        used = [0, 0]
        last_done = 0
        for (arrival, candidate), candidate_reads, (need0, need1) in zip(kept, reads, demand):
            engine = min(range(len(engine_free)), key=lambda e: engine_free[e])
            start = max(arrival + 1, engine_free[engine])
            if used[0] + need0 > READ_CAP or used[1] + need1 > READ_CAP:
                engine_free[engine] = start + 1
                continue
            used[0] += need0
            used[1] += need1
            cursor = start
            for store, place, origin in candidate_reads:
                value, write_cycle, tag = origin
                issue = max(cursor + 1, port_free[store])
                port_free[store] = issue + 1
                cursor = issue
                deadline = self.overwrite(store, place, write_cycle + STORE_WRITE_DELAY)
                if deadline is not None and issue + 4 >= deadline:
                    loose = True
            engine_free[engine] = cursor + 3
            last_done = max(last_done, cursor + 3 + len(candidate_reads) + 1)
            if event["next_release"] is not None and start + 4 >= event["next_release"]:
                loose = True

        cut_by_reset = False
        if event["cut"] is not None and kept:
            words = sum(1 + len(r) for r in reads)
            if last_done + words // 2 + 24 >= event["cut"]:
                loose = True
                cut_by_reset = True
        if loose:
            least = 0
        lines = sorted(candidates, key=lambda c: (c.column, c.phi_index))
        return {"number": event["number"], "candidates": lines, "least": least,
                "most": most if not cut_by_reset else len(candidates),
                "timing_loose": loose, "cut_by_reset": cut_by_reset}


def cap_bounds(demand):
    """Least and most candidates that pass the read cap over every order of taking them."""
    total0 = sum(d[0] for d in demand)
    total1 = sum(d[1] for d in demand)
    if total0 <= READ_CAP and total1 <= READ_CAP:
        return len(demand), len(demand)
    types = {}
    for d in demand:
        types[d] = types.get(d, 0) + 1
    kinds = list(types.items())
    least, most = len(demand), 0

    def walk(position, chosen, use0, use1):
        nonlocal least, most
        if use0 > READ_CAP or use1 > READ_CAP:
            return
        if position == len(kinds):
            size = sum(chosen)
            most = max(most, size)
            maximal = all(chosen[i] == kinds[i][1]
                          or use0 + kinds[i][0][0] > READ_CAP or use1 + kinds[i][0][1] > READ_CAP
                          for i in range(len(kinds)))
            if maximal:
                least = min(least, size)
            return
        (need0, need1), available = kinds[position]
        for take in range(available + 1):
            walk(position + 1, chosen + [take], use0 + take * need0, use1 + take * need1)

    walk(0, [], 0, 0)
    return least, most


def candidate_line(number, candidate):
    words = [value for entry in candidate.entries if entry is not None for value in [entry[1][0]]]
    header = (3 << 62 | (number & 0xFF) << 54 | candidate.column << 49 | candidate.phi_index << 43
              | candidate.mask << 37 | len(words) << 34)
    bits = header
    for word in words:
        bits = bits << 64 | word
    bits <<= 64 * (6 - len(words))
    return "%0112x" % bits
