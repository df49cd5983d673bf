#!/usr/bin/env python3
"""Titawin-RLX reference model: shortest paths, and the engine's delta-stepping protocol."""

import argparse
import heapq
import random
import sys
import time
from collections import deque

VERTICES = 8192
TILES = 8
BANKS = 4
INFINITY = 0xFFFF_FFFF
SATURATED = 0xFFFF_FFFE
BOUND_MASK = (1 << 33) - 1
QUEUE_DEPTH = 128
FETCH_DEPTH = 32
QUEUE_LATENCY = 2
CROSSBAR_LATENCY = 2
IDLE_LIMIT = 2000

BUGS = {
    "stale-pop": "the pop takes the distance stored in the queue word",
    "no-clear": "START does not write infinity into the banks",
    "sweep-race": "a sweep reads rows before decisions against the old bound are written",
    "count-done": "termination counts fetches, updates and flags but not queued vertices",
    "no-overflow": "a full queue sets no overflow bit, so no sweep follows",
    "bound32": "the window bound is formed in 32 bits and wraps",
    "wrap-sum": "distance plus weight wraps instead of saturating",
    "accept-delta0": "a START with delta 0 is accepted",
}


class Hang(Exception):
    pass


def saturating_add(distance, weight):
    return min(distance + weight, SATURATED)


def tile_of(vertex):
    return vertex >> 10


def bank_index(vertex):
    return (vertex >> 10) * BANKS + (vertex & 3)


def dijkstra(graph, source):
    distance = [INFINITY] * VERTICES
    distance[source] = 0
    heap = [(0, source)]
    while heap:
        d, u = heapq.heappop(heap)
        if d != distance[u]:
            continue
        for v, w in graph.get(u, ()):
            candidate = saturating_add(d, w)
            if candidate < distance[v]:
                distance[v] = candidate
                heapq.heappush(heap, (candidate, v))
    return distance


class Bank:
    def __init__(self):
        self.flagged = set()
        self.flagged_min = INFINITY
        self.overflow = False
        self.swept_bound = None
        self.decisions = []


class Tile:
    def __init__(self):
        self.queues = [deque(), deque()]
        self.queue_min = [INFINITY, INFINITY]
        self.current = 0
        self.reserved = 0
        self.fetch = deque()
        self.lane = deque()
        self.word = 0
        self.inbox = deque()

    def next_queue(self):
        return self.queues[1 - self.current]

    def room(self):
        return len(self.next_queue()) + self.reserved < QUEUE_DEPTH


class Engine:
    """Step model of one engine. One step stands for one core cycle of every unit."""

    def __init__(self, bugs=(), rng=None):
        self.bugs = set(bugs)
        self.rng = rng or random.Random(1)
        self.distance = [INFINITY] * VERTICES
        self.queued = [False] * VERTICES
        self.pending = [False] * VERTICES
        self.status_error = False
        self.stats = {}

    def window_bound(self, minimum):
        if "bound32" in self.bugs:
            return (minimum + self.delta) & INFINITY
        return (minimum + self.delta) & BOUND_MASK

    def start(self, graph, source, delta, latency=(1, 8)):
        # configuration checks
        if delta == 0 and "accept-delta0" not in self.bugs:
            self.status_error = True
            return False
        self.status_error = False
        self.graph = graph
        self.delta = delta
        self.latency = latency

        # clear
        if "no-clear" not in self.bugs:
            self.distance = [INFINITY] * VERTICES
            self.queued = [False] * VERTICES
            self.pending = [False] * VERTICES
        self.tiles = [Tile() for _ in range(TILES)]
        self.banks = [Bank() for _ in range(TILES * BANKS)]
        self.stats = {"steps": 0, "updates": 0, "pops": 0, "overflows": 0, "sweeps": 0, "sweep_pushes": 0,
                      "max_queue": 0}
        self.minimum_history = []
        self.idle_history = []
        self.last_accept = 0
        self.last_activity = 0
        self.step_count = 0

        # seed
        self.tiles[tile_of(source)].inbox.append((CROSSBAR_LATENCY, source, 0, True))
        return True

    def run(self, graph, source, delta, latency=(1, 8)):
        if not self.start(graph, source, delta, latency):
            return None
        while not self.step():
            pass
        return list(self.distance)

    @staticmethod
    def chain_lag(k):
        return 1 + (BANKS - k % BANKS) + 1

    def history(self, values, back, k):
        index = len(values) - back
        if index < 0:
            return None
        return values[index][k]

    def step(self):
        tiles = self.tiles
        banks = self.banks
        stats = self.stats
        self.step_count += 1
        step = self.step_count
        stats["steps"] = step

        # window bound from the row chains
        minimum = INFINITY
        for k in range(TILES):
            value = self.history(self.minimum_history, self.chain_lag(k), k)
            if value is not None:
                minimum = min(minimum, value)
        bound = self.window_bound(minimum)
        self.bound = bound
        if step - self.last_activity > IDLE_LIMIT:
            flagged = sum(len(b.flagged) for b in banks)
            raise Hang("no progress for %d steps at step %d, %d flagged, bound %#x"
                       % (IDLE_LIMIT, step, flagged, bound))

        # termination
        crossbar_empty = all(not t.inbox for t in tiles)
        no_fetch = all(not t.fetch and not t.lane for t in tiles)
        if "count-done" in self.bugs:
            done = (crossbar_empty and no_fetch and step > CROSSBAR_LATENCY + 1
                    and all(not b.decisions and not b.flagged for b in banks))
        else:
            passes = []
            for offset in (0, 4):
                whole = True
                for k in range(TILES):
                    value = self.history(self.idle_history, self.chain_lag(k) + offset, k)
                    whole = whole and bool(value)
                passes.append(whole)
            done = crossbar_empty and no_fetch and all(passes) and step - self.last_accept > 10
        if done:
            return True

        # the sweep-race fault lets a sweep read rows before the previous decisions are written
        if "sweep-race" in self.bugs:
            self.sweeps(bound, step)

        # flag and push writes of last step's decisions
        for index, bank in enumerate(banks):
            tile = tiles[index // BANKS]
            for vertex, action, dist, refused in bank.decisions:
                self.last_activity = step
                if action == "push":
                    tile.reserved -= 1
                    if self.queued[vertex]:
                        continue
                    self.queued[vertex] = True
                    self.pending[vertex] = False
                    bank.flagged.discard(vertex)
                    tile.next_queue().append((vertex, dist, step + QUEUE_LATENCY))
                    slot = 1 - tile.current
                    tile.queue_min[slot] = min(tile.queue_min[slot], dist)
                else:
                    if self.queued[vertex]:
                        continue
                    self.pending[vertex] = True
                    bank.flagged.add(vertex)
                    bank.flagged_min = min(bank.flagged_min, self.distance[vertex])
                    if refused and "no-overflow" not in self.bugs:
                        bank.overflow = True
                        stats["overflows"] += 1
            bank.decisions = []

        if "sweep-race" not in self.bugs:
            self.sweeps(bound, step)

        # pops
        for tile in tiles:
            current = tile.queues[tile.current]
            if not current and tile.next_queue():
                tile.queue_min[tile.current] = INFINITY
                tile.current = 1 - tile.current
                current = tile.queues[tile.current]
            stats["max_queue"] = max(stats["max_queue"], len(tile.queues[0]), len(tile.queues[1]))
            if not current or current[0][2] > step or len(tile.fetch) >= FETCH_DEPTH:
                continue
            vertex, pushed_dist, _ = current.popleft()
            if not current:
                tile.queue_min[tile.current] = INFINITY
            dist = pushed_dist if "stale-pop" in self.bugs else self.distance[vertex]
            self.queued[vertex] = False
            tile.fetch.append((vertex, dist))
            words = self.graph.get(vertex, [])
            answer = step + self.rng.randint(self.latency[0], self.latency[1])
            if tile.lane:
                answer = max(answer, tile.lane[-1][0])
            tile.lane.append((answer, words))
            stats["pops"] += 1
            self.last_activity = step

        # relax, one lane word a step
        for tile in tiles:
            if not tile.lane or tile.lane[0][0] > step:
                continue
            self.last_activity = step
            words = tile.lane[0][1]
            _, fetch_dist = tile.fetch[0]
            if words:
                target, weight = words[tile.word]
                if "wrap-sum" in self.bugs:
                    candidate = (fetch_dist + weight) & INFINITY
                else:
                    candidate = saturating_add(fetch_dist, weight)
                tiles[tile_of(target)].inbox.append((step + CROSSBAR_LATENCY, target, candidate, False))
                tile.word += 1
            if tile.word >= len(words):
                tile.lane.popleft()
                tile.fetch.popleft()
                tile.word = 0

        # crossbar delivery, two updates a tile to different banks, then compare
        for tile in tiles:
            taken = []
            for entry in list(tile.inbox)[:16]:
                if len(taken) == 2:
                    break
                if entry[0] <= step and all((entry[1] & 3) != (other[1] & 3) for other in taken):
                    taken.append(entry)
            for entry in taken:
                tile.inbox.remove(entry)
                _, vertex, candidate, seed = entry
                self.compare(tile, banks[bank_index(vertex)], vertex, candidate, seed, bound)
                self.last_accept = step
                self.last_activity = step

        # tile minimum and idle bit
        minimums = []
        idles = []
        for t_index, tile in enumerate(tiles):
            own = banks[t_index * BANKS:(t_index + 1) * BANKS]
            for bank in own:
                if not bank.flagged:
                    bank.flagged_min = INFINITY
            value = min([b.flagged_min for b in own] + tile.queue_min)
            idle = (not tile.fetch and not tile.lane and not tile.queues[0] and not tile.queues[1]
                    and tile.reserved == 0 and all(not b.decisions and not b.flagged for b in own))
            minimums.append(value)
            idles.append(idle)
        self.minimum_history.append(minimums)
        self.idle_history.append(idles)
        return False

    def compare(self, tile, bank, vertex, candidate, seed, bound):
        self.stats["updates"] += 1
        if candidate >= self.distance[vertex]:
            return
        self.distance[vertex] = candidate
        if self.queued[vertex]:
            for slot in (0, 1):
                if tile.queues[slot]:
                    tile.queue_min[slot] = min(tile.queue_min[slot], candidate)
            return
        admit = seed or candidate < bound
        if admit and tile.room():
            tile.reserved += 1
            bank.decisions.append((vertex, "push", candidate, False))
        else:
            bank.decisions.append((vertex, "flag", candidate, admit))

    def sweeps(self, bound, step):
        for index, bank in enumerate(self.banks):
            tile = self.tiles[index // BANKS]
            moved = bank.swept_bound != bound
            if not moved and not (bank.overflow and tile.room()):
                continue
            bank.swept_bound = bound
            bank.overflow = False
            if not bank.flagged:
                continue
            self.stats["sweeps"] += 1
            remaining = INFINITY
            for vertex in sorted(bank.flagged):
                dist = self.distance[vertex]
                if self.queued[vertex]:
                    continue
                if dist < bound:
                    if tile.room():
                        self.pending[vertex] = False
                        self.queued[vertex] = True
                        bank.flagged.discard(vertex)
                        tile.next_queue().append((vertex, dist, step + QUEUE_LATENCY))
                        slot = 1 - tile.current
                        tile.queue_min[slot] = min(tile.queue_min[slot], dist)
                        self.stats["sweep_pushes"] += 1
                        continue
                    if "no-overflow" not in self.bugs:
                        bank.overflow = True
                remaining = min(remaining, dist)
            bank.flagged_min = remaining


# test graphs

def vertex_in(rng, tile):
    return (tile << 10) | rng.randrange(1024)


def graph_queued_improvement():
    # v sits queued behind slow fillers at 50 while a improves it to 40
    graph = {}
    source = vertex_in(random.Random(11), 0)
    v = (1 << 10) | 5
    a = (2 << 10) | 6
    t = (3 << 10) | 7
    fillers = [(1 << 10) | (8 + 4 * i) for i in range(40)]
    dummies = [(4 << 10) | i for i in range(20)]
    graph[source] = [(f, 1) for f in fillers] + [(v, 50), (a, 10)]
    for f in fillers:
        graph[f] = [(d, 1000) for d in dummies]
    graph[a] = [(v, 30)]
    graph[v] = [(t, 1)]
    return graph, source


def graph_two_runs():
    graph = {0: [(5, 3)], 9: [(5, 40)], 5: [(6, 1)], 6: [(1030, 2)]}
    return graph


def sweep_race(bugs, seed):
    # Delta 10. y (100) has been expanded, x is flagged at 200, and the
    # update of v to 200 is compared with the bound 110 one step before the
    # bound moves to 210 for the sweep.
    source = 3
    y = (2 << 10) | 2
    x = (1 << 10) | 1
    v = (3 << 10) | 4
    graph = {source: [(y, 100)], y: [(x, 100), (v, 100)], x: [((5 << 10) | 9, 1)], v: [((6 << 10) | 10, 1)]}
    engine = Engine(bugs, random.Random(seed))
    engine.start(graph, source, 10, (2, 2))
    engine.tiles[0].inbox.clear()
    engine.distance[source] = 0
    engine.distance[y] = 100
    engine.distance[x] = 200
    engine.pending[x] = True
    bank = engine.banks[bank_index(x)]
    bank.flagged.add(x)
    bank.flagged_min = 200
    for b in engine.banks:
        b.swept_bound = 110
    for index in range(8):
        row = [INFINITY] * TILES
        row[tile_of(x)] = 200
        row[tile_of(y)] = 100 if index <= 4 else INFINITY
        engine.minimum_history.append(row)
        engine.idle_history.append([False] * TILES)
    engine.tiles[tile_of(v)].inbox.append((1, v, 200, False))
    engine.step()
    assert engine.bound == 110
    while not engine.step():
        pass
    return engine, graph, source


def graph_chain():
    # single-edge source, three hops across three tiles
    s = (0 << 10) | 12
    a = (3 << 10) | 40
    b = (6 << 10) | 77
    return {s: [(a, 5)], a: [(b, 7)]}, s


def graph_fanout(rng, hubs, degree):
    # the source reaches hubs, each hub floods tile 0 with zero-weight edges
    source = vertex_in(rng, 5)
    hub_list = [vertex_in(rng, 1 + (i % 7)) for i in range(hubs)]
    graph = {source: [(h, 0) for h in hub_list]}
    for h in hub_list:
        graph[h] = [(vertex_in(rng, 0), 0) for _ in range(degree)]
    return graph, source


def graph_wide_source(rng, degree):
    source = vertex_in(rng, 2)
    targets = rng.sample(range(3 << 10, 4 << 10), degree)
    graph = {source: [(t, 0) for t in targets]}
    for t in targets[:20]:
        graph[t] = [(vertex_in(rng, 6), rng.randrange(40))]
    return graph, source


def graph_saturating():
    s = 100
    a = (1 << 10) | 1
    b = (2 << 10) | 2
    c = (3 << 10) | 3
    d = (4 << 10) | 4
    e = (5 << 10) | 5
    f = (6 << 10) | 6
    graph = {
        s: [(a, 0xFFFF_FFF0), (c, 0x8000_0001), (f, 0xFFFF_FFFF)],
        a: [(b, 0x100)],
        b: [(e, 7)],
        c: [(d, 5), (b, 0x8000_0000)],
        f: [(e, 1)],
    }
    return graph, s


def random_graph(rng):
    count = rng.choice([40, 200, 800, 2000])
    if rng.random() < 0.3:
        pool = [v for v in range(VERTICES) if tile_of(v) in (rng.randrange(8), rng.randrange(8))]
    else:
        pool = range(VERTICES)
    vertices = rng.sample(pool, min(count, len(pool)))
    style = rng.choice(["small", "medium", "large", "mixed"])
    graph = {}
    for u in vertices:
        degree = rng.choice([0, 1, 2, 3, 5, 8, 12, 20])
        edges = []
        for _ in range(degree):
            if style == "small":
                w = rng.randrange(16)
            elif style == "medium":
                w = rng.randrange(1000)
            elif style == "large":
                w = rng.randrange(1 << 32)
            else:
                w = rng.choice([0, 1, rng.randrange(100), rng.randrange(1 << 31, 1 << 32)])
            edges.append((rng.choice(vertices), w))
        graph[u] = edges
    source = rng.choice(vertices)
    delta = rng.choice([1, 2, 7, 16, 100, 1000, rng.randrange(1, 1 << 32), 1 << 31, (1 << 32) - 1])
    return graph, source, delta


# checks

def check_run(engine, name, graph, source, delta, latency, failures, quiet):
    try:
        result = engine.run(graph, source, delta, latency)
    except Hang as error:
        failures.append("%s: hang, %s" % (name, error))
        if not quiet:
            print("%-34s HANG %s" % (name, error))
        return
    compare_result(engine, name, graph, source, result, failures, quiet)


def compare_result(engine, name, graph, source, result, failures, quiet):
    expected = dijkstra(graph, source)
    wrong = [v for v in range(VERTICES) if result[v] != expected[v]]
    s = engine.stats
    if wrong:
        v = wrong[0]
        failures.append("%s: %d vertices differ, vertex %d reads %#x, expected %#x"
                        % (name, len(wrong), v, result[v], expected[v]))
        if not quiet:
            print("%-34s DIFFER %d vertices, vertex %d reads %#x, expected %#x"
                  % (name, len(wrong), v, result[v], expected[v]))
    elif not quiet:
        print("%-34s agree, steps %6d updates %6d pops %5d overflows %4d sweeps %5d sweep pushes %4d max queue %3d"
              % (name, s["steps"], s["updates"], s["pops"], s["overflows"], s["sweeps"], s["sweep_pushes"],
                 s["max_queue"]))


def run_suite(bugs, seed, graphs, quiet):
    failures = []
    rng = random.Random(seed)

    # queued vertex improved before its pop
    graph, source = graph_queued_improvement()
    check_run(Engine(bugs, random.Random(seed)), "queued-improvement", graph, source, (1 << 32) - 1,
              (10, 10), failures, quiet)

    # second run on the same engine
    engine = Engine(bugs, random.Random(seed))
    graph = graph_two_runs()
    check_run(engine, "two-runs first, source 0", graph, 0, 100, (1, 4), failures, quiet)
    check_run(engine, "two-runs second, source 9", graph, 9, 100, (1, 4), failures, quiet)

    # update compared with the old bound against a new sweep
    name = "sweep-race, compare one step early"
    try:
        engine, graph, source = sweep_race(bugs, seed)
        compare_result(engine, name, graph, source, list(engine.distance), failures, quiet)
    except Hang as error:
        failures.append("%s: hang, %s" % (name, error))
        if not quiet:
            print("%-34s HANG %s" % (name, error))

    # three hops across tiles
    graph, source = graph_chain()
    for lag in (1, 4, 9):
        check_run(Engine(bugs, random.Random(seed)), "chain latency %d" % lag, graph, source, 16,
                  (lag, lag), failures, quiet)

    # full queue with the minimum flagged
    graph, source = graph_fanout(random.Random(seed + 1), 7, 150)
    check_run(Engine(bugs, random.Random(seed)), "fanout 7 x 150 delta 16", graph, source, 16,
              (30, 40), failures, quiet)
    graph, source = graph_wide_source(random.Random(seed + 2), 300)
    check_run(Engine(bugs, random.Random(seed)), "source degree 300 delta 16", graph, source, 16,
              (30, 40), failures, quiet)

    # window limits and saturation
    graph, source = graph_saturating()
    for delta in (1, 2, 1 << 31, (1 << 32) - 1):
        check_run(Engine(bugs, random.Random(seed)), "saturating delta %#x" % delta, graph, source, delta,
                  (1, 6), failures, quiet)

    # delta 0 is refused
    engine = Engine(bugs, random.Random(seed))
    try:
        result = engine.run(graph, source, 0)
        if result is not None or not engine.status_error:
            failures.append("delta 0: run accepted")
            if not quiet:
                print("%-34s ACCEPTED" % "delta 0")
        elif not quiet:
            print("%-34s refused with status_error" % "delta 0")
    except Hang as error:
        failures.append("delta 0: run accepted and hung, %s" % error)
        if not quiet:
            print("%-34s HANG %s" % ("delta 0", error))

    # random graphs
    started = time.time()
    before = len(failures)
    for number in range(graphs):
        graph, source, delta = random_graph(rng)
        latency = rng.choice([(0, 0), (1, 4), (1, 20), (30, 40)])
        engine = Engine(bugs, random.Random(rng.randrange(1 << 30)))
        check_run(engine, "random %d delta %#x" % (number, delta), graph, source, delta, latency, failures, True)
    print("%-34s %d of %d agree (%.1f s)" % ("random graphs", graphs - (len(failures) - before), graphs,
                                            time.time() - started))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--graphs", type=int, default=60)
    parser.add_argument("--inject-bug", choices=sorted(BUGS), action="append", default=[])
    parser.add_argument("--check-bugs", action="store_true",
                        help="run every injected fault and fail unless each one is caught")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    if args.check_bugs:
        missed = []
        for bug in sorted(BUGS):
            failures = run_suite([bug], args.seed, args.graphs, True)
            caught = "caught" if failures else "MISSED"
            print("fault %-14s %s by %d checks: %s" % (bug, caught, len(failures),
                                                         failures[0] if failures else BUGS[bug]))
            if not failures:
                missed.append(bug)
        if missed:
            print("FAIL: faults not caught: %s" % " ".join(missed))
            return 1
        print("PASS: every injected fault is caught")
        return 0

    failures = run_suite(args.inject_bug, args.seed, args.graphs, args.quiet)
    if failures:
        print("FAIL: %d checks disagree with the reference" % len(failures))
        return 1
    print("PASS: the engine model agrees with Dijkstra on every check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
