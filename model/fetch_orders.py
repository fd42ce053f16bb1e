"""Fetch timing of one event against the stub store's overwrite, over the orders in which its candidates reach the bank.

The fetch is modelled at the level of the plan's deadline section: a candidate can be
taken in the cycle it reaches the bank, an engine reads one stub a cycle from the
cycle after its take, store 0's stubs first, each store serves one read a cycle with
the older take first, and the younger engine reads its other store when both want
the same one. Cycles count from E, the input-register cycle of N's later EOE. The
j-th stub of N on a stream (from 0) is written again, at the earliest, in
E+134+D+j, where D is 128 less the stubs of N and N+1 on that stream, so a read
that reaches its store in cycle c is fresh when c is at most E+133+D+j. The model
gives every candidate the earliest stubs it can have (its j-th read of a store
reads stub j), which is the worst case for that check.
"""

import argparse
import random

READ_CAP = 72
CANDIDATES = 16
LAST_FRESH = 133

# first arrival of 16 candidates one a cycle, and the least D on each store, for
# N's candidates on their own (N+1's later EOE in E+30 or later) and behind N+1's
# train
REGIMES = (("on their own", 36, 0), ("behind N+1's train", 52, 36))

# mixed candidates ahead of the capped store's, behind a short N+1: the order that
# lost a candidate with the stores written by halves, 54 stubs of N and 6 of N+1
# on stream 0
MIXED_FIRST = ([(3, 3), (0, 6), (3, 3), (3, 3), (6, 0), (0, 6)] + [(6, 0)] * 9 + [(3, 2)], 50, 68)


def bound(candidates, arrivals):
    """The plan's bound on the cycle in which N's last read reaches its store."""
    reads = [sum(candidate) for candidate in candidates]
    return max(arrivals[i] + sum(reads[i:]) for i in range(len(reads))) + 1


def fetch(candidates, arrivals, spare, handoff=True):
    """Return (last read's store cycle, least margin of a read to its stub's deadline)."""
    waiting = []
    used = [0, 0]
    engines = [None, None]
    age = 0
    cycle = min(arrivals)
    arrived = 0
    last = 0
    margin = None

    def major(index):
        reads0, reads1 = candidates[index]
        return 0 if reads0 >= reads1 else 1

    while arrived < len(candidates) or waiting or any(engines):
        while arrived < len(candidates) and arrivals[arrived] <= cycle:
            waiting.append(arrived)
            arrived += 1

        # offer: the oldest on the store that the last taker does not read, else the oldest
        busy = [e for e in (0, 1) if engines[e] is not None]
        offer = None
        if waiting:
            preferred = waiting
            if busy:
                taker = max(busy, key=lambda e: engines[e]["age"])
                preferred = [i for i in waiting if major(i) != engines[taker]["major"]] or waiting
            offer = preferred[0]

        taken = [False, False]
        idle = [e for e in (0, 1) if engines[e] is None]
        if offer is not None and idle:
            reads = candidates[offer]
            if used[0] + reads[0] > READ_CAP or used[1] + reads[1] > READ_CAP:
                waiting.remove(offer)
            else:
                hold = False
                if handoff and busy:
                    other = engines[busy[0]]
                    for store in (0, 1):
                        if reads[1 - store] == 0 and other["left"][store] >= 2:
                            hold = True
                if not hold:
                    engine = idle[0]
                    age += 1
                    engines[engine] = {"left": list(reads), "done": [0, 0], "age": age, "major": major(offer)}
                    taken[engine] = True
                    used[0] += reads[0]
                    used[1] += reads[1]
                    waiting.remove(offer)

        # reads, older take first
        busy_stores = set()
        for engine in sorted((e for e in (0, 1) if engines[e] is not None and not taken[e]),
                             key=lambda e: engines[e]["age"]):
            state = engines[engine]
            for store in (0, 1):
                if state["left"][store] and store not in busy_stores:
                    busy_stores.add(store)
                    stub = state["done"][store]
                    state["done"][store] += 1
                    state["left"][store] -= 1
                    reaches = cycle + 1
                    last = max(last, reaches)
                    slack = LAST_FRESH + spare + stub - reaches
                    margin = slack if margin is None else min(margin, slack)
                    break
            if not any(state["left"]):
                engines[engine] = None
        cycle += 1
    return last, margin


def pure(order, reads):
    return [(reads, 0) if store == 0 else (0, reads) for store in order]


def mixed_candidate(rng):
    reads = rng.choice((5, 6))
    on0 = rng.choice((0, reads, rng.randrange(reads + 1)))
    return (on0, reads - on0)


def search(first, spare, restarts, seed, handoff):
    """Least margin found by changing one candidate, one place or one arrival at a time."""
    rng = random.Random(seed)
    worst = None
    for _ in range(restarts):
        candidates = [mixed_candidate(rng) for _ in range(CANDIDATES)]
        arrivals = [first + i for i in range(CANDIDATES)]
        margin = fetch(candidates, arrivals, spare, handoff)[1]
        for _ in range(3000):
            trial, times = list(candidates), list(arrivals)
            move = rng.randrange(3)
            if move == 0:
                trial[rng.randrange(CANDIDATES)] = mixed_candidate(rng)
            elif move == 1:
                i, j = rng.randrange(CANDIDATES), rng.randrange(CANDIDATES)
                trial[i], trial[j] = trial[j], trial[i]
            else:
                # one candidate a cycle, none later than the regime's last arrival
                i = rng.randrange(CANDIDATES)
                times[i] += rng.choice((-1, 1))
                if not first - 16 <= times[i] <= first + CANDIDATES - 1 or len(set(times)) < CANDIDATES:
                    continue
                times.sort()
            found = fetch(trial, times, spare, handoff)[1]
            if found <= margin:
                candidates, arrivals, margin = trial, times, found
        if worst is None or margin < worst[0]:
            worst = (margin, candidates, arrivals)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--random", type=int, default=100000, help="random orders with mixed candidates")
    parser.add_argument("--search", type=int, default=0, help="restarts of the search for the least margin")
    parser.add_argument("--greedy", action="store_true", help="without the hand-off rule")
    arguments = parser.parse_args()
    handoff = not arguments.greedy

    candidates, first, spare = MIXED_FIRST
    last, margin = fetch(candidates, [first + i for i in range(CANDIDATES)], spare, handoff)
    print("mixed candidates ahead of the capped store's, D = %d: last read E+%d, least margin %d" % (
        spare, last, margin))

    for name, first, spare in REGIMES:
        arrivals = [first + i for i in range(CANDIDATES)]
        print("%s: first candidate in E+%d, D = %d, bound E+%d" % (
            name, first, spare, bound([(6, 0)] * CANDIDATES, arrivals)))
        if arguments.search:
            margin, candidates, times = search(first, spare, arguments.search, 1, handoff)
            print("  searched, %d restarts: least margin %d" % (arguments.search, margin))
            print("    reads on stores 0 and 1: %s" % candidates)
            print("    arrivals: %s" % ["E+%d" % time for time in times])
            continue

        for reads in (6, 5):
            worst_last = worst_margin = None
            for bits in range(1 << CANDIDATES):
                order = [(bits >> i) & 1 for i in range(CANDIDATES)]
                last, margin = fetch(pure(order, reads), arrivals, spare, handoff)
                if worst_last is None or last > worst_last[0]:
                    worst_last = (last, order)
                if worst_margin is None or margin < worst_margin[0]:
                    worst_margin = (margin, order)
            print("  %d stubs each, stores in every order: last read E+%d (%s), least margin %d (%s)" % (
                reads, worst_last[0], "".join(map(str, worst_last[1])),
                worst_margin[0], "".join(map(str, worst_margin[1]))))

        rng = random.Random(first)
        worst = None
        for _ in range(arguments.random):
            candidates = []
            for _ in range(CANDIDATES):
                reads = rng.choice((5, 6))
                on0 = rng.choice((0, 0, 0, reads, reads, reads, rng.randrange(reads + 1)))
                candidates.append((on0, reads - on0))
            spread = arrivals
            if rng.random() < 0.5:
                spread = sorted(rng.sample(range(first - CANDIDATES, first + CANDIDATES), CANDIDATES))
            last, margin = fetch(candidates, spread, spare, handoff)
            if worst is None or margin < worst[0]:
                worst = (margin, last, candidates)
        print("  %d random orders of mixed candidates: least margin %d (last read E+%d)" % (
            arguments.random, worst[0], worst[1]))


if __name__ == "__main__":
    main()
