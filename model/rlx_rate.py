#!/usr/bin/env python3
"""Titawin-RLX sustained update rate: crossbar and bank pipelines, cycle by cycle."""

import argparse
import random
import sys
import time
from collections import deque
from multiprocessing import Pool

TILES = 8
BANKS = 4
ROWS = 256
PORTS = 2 * TILES
STARVE_LIMIT = 3
SWEEP_WAIT_LIMIT = 7


class Entry:
    __slots__ = ("row", "dirty", "push", "holds")

    def __init__(self, row):
        self.row = row
        self.dirty = False
        self.push = False
        self.holds = 0


class Bank:
    """One bank: port register, lookup, read and merge stages, pending-update table."""

    def __init__(self, depth, sweep_rule, short_reserve=False, pushes=None):
        self.depth = depth
        self.sweep_rule = sweep_rule
        self.short_reserve = short_reserve
        self.pushes = pushes
        self.offer = None
        self.entries = []
        self.lookup = None
        self.read = None
        self.merge = None
        self.ready_q = True
        self.ready_prev = True
        self.starve = 0
        self.prefer_sweep = False
        self.sweep_row = 0
        self.sweep_wait = 0
        self.table_full_misses = 0
        self.writes = 0
        self.reads = 0

    def cycle(self, update_row, pop_row, sweeping, push_ready, stats):
        # operation select, updates first
        reserved = len(self.entries) + (self.lookup is not None) + self.ready_q + self.ready_prev
        if self.short_reserve:
            reserved -= self.ready_prev
        local_ok = update_row is None and reserved < self.depth
        want_pop = pop_row is not None
        sweep_want = sweeping

        # Sweep rows nearly always miss, so a sweep that outranks the
        # write-back keeps every slot busy with reads and the table fills with
        # unwritten rows. The plain rule holds a sweep row while any entry is
        # dirty. The built rule, as in rlx_bank, lets it go when a single dirty
        # entry retires this cycle anyway (empty lookup stage), holds it while
        # two or more pushes wait for the queue write, and lets it go after
        # SWEEP_WAIT_LIMIT slots given up. The write-back rule is the built
        # rule without the push wait.
        held = False
        dirty = sum(1 for e in self.entries if e.dirty)
        push_waiting = sum(1 for e in self.entries if e.push) >= 2
        if self.sweep_rule == "plain" and dirty:
            sweeping = False
        elif self.sweep_rule in ("built", "writeback") and sweeping:
            waiting = dirty >= 2 or (dirty == 1 and self.lookup is not None)
            if self.sweep_rule == "built":
                waiting = waiting or push_waiting
            if waiting and self.sweep_wait < SWEEP_WAIT_LIMIT:
                sweeping = False
                held = local_ok
        grant_pop = local_ok and want_pop and (not sweeping or not self.prefer_sweep)
        grant_sweep = local_ok and sweeping and (not want_pop or self.prefer_sweep)
        if update_row is not None:
            enter = ("update", update_row)
        elif grant_pop:
            enter = ("pop", pop_row)
            self.prefer_sweep = True
        elif grant_sweep:
            enter = ("sweep", self.sweep_row)
            self.sweep_row = (self.sweep_row + 1) % ROWS
            self.prefer_sweep = False
        else:
            enter = None
        if grant_sweep:
            self.sweep_wait = 0
        elif held:
            self.sweep_wait += 1

        # lookup stage, table compare and SRAM read on a miss
        miss = False
        lookup = self.lookup
        if lookup is not None:
            op, row = lookup
            entry = None
            for candidate in self.entries:
                if candidate.row == row:
                    entry = candidate
                    break
            if entry is None:
                miss = True
                self.reads += 1
                if len(self.entries) >= self.depth:
                    self.table_full_misses += 1
                entry = Entry(row)
                self.entries.append(entry)
            entry.holds += 1
            lookup = (op, row, entry)

        # one write-back in a cycle without a read
        if not miss:
            for entry in self.entries:
                if entry.dirty:
                    entry.dirty = False
                    self.writes += 1
                    break

        # push offer and queue write, the offer taken this cycle is done
        if self.offer is not None and push_ready:
            self.offer.push = False
            self.offer = None
            stats["pushes"] += 1
        if self.offer is None:
            for entry in self.entries:
                if entry.push:
                    self.offer = entry
                    break

        # Merge stage, every update improves. A push also changes the word,
        # so it needs a write-back as well.
        if self.merge is not None:
            op, row, entry = self.merge
            entry.holds -= 1
            if op != "sweep":
                entry.dirty = True
            if self.pushes is not None and op != "pop" and not entry.push:
                rng, update_share, sweep_share = self.pushes
                if rng.random() < (sweep_share if op == "sweep" else update_share):
                    entry.dirty = True
                    entry.push = True

        # entries leave once written and pushed and no longer held
        self.entries = [e for e in self.entries if e.dirty or e.push or e.holds > 0]
        stats["occupancy"] += len(self.entries)
        stats["occupancy_max"] = max(stats["occupancy_max"], len(self.entries))

        # pipeline advance
        self.merge = self.read
        self.read = lookup
        self.lookup = enter

        # registered ready, with a hole after a starved local operation
        if self.sweep_rule in ("built", "writeback"):
            blocked = (want_pop or sweep_want) and update_row is not None
        else:
            blocked = (want_pop or sweeping) and update_row is not None
        force = blocked and self.starve == STARVE_LIMIT
        self.starve = 0 if (not blocked or force) else self.starve + 1
        ready_next = not force and (reserved + (enter is not None)) < self.depth
        self.ready_prev = self.ready_q
        self.ready_q = ready_next
        if not ready_next:
            stats["ready_low"] += 1
        return grant_pop


class SingleStageCrossbar:
    """Single-stage allocator over per-destination queues, ready checked at the grant."""

    def __init__(self, capacity, sends, receives, registered):
        self.capacity = capacity
        self.sends = sends
        self.receives = receives
        self.registered = registered
        self.queues = [[deque() for _ in range(TILES)] for _ in range(TILES)]
        self.occupancy = [0] * TILES
        self.input_ready = [True] * TILES
        self.pointers = [0] * TILES

    def cycle(self, t, bank_ready, offers):
        # each tile takes up to two updates for different ready banks, each
        # input sends up to two updates to different tiles
        sent = [0] * TILES
        delivered = []
        for offset in range(TILES):
            j = (t + offset) % TILES
            taken = []
            for step in range(TILES):
                i = (self.pointers[j] + step) % TILES
                if sent[i] >= self.sends or not self.queues[i][j]:
                    continue
                bank, row = self.queues[i][j][0]
                if not bank_ready[j][bank] or bank in taken:
                    continue
                self.queues[i][j].popleft()
                self.occupancy[i] -= 1
                sent[i] += 1
                taken.append(bank)
                delivered.append((j, bank, row))
                self.pointers[j] = (i + 1) % TILES
                if len(taken) == self.receives:
                    break

        # arrivals
        if not self.registered:
            for i in range(TILES):
                self.input_ready[i] = self.occupancy[i] < self.capacity
        accepted = [False] * TILES
        for i in range(TILES):
            if self.input_ready[i]:
                j, bank, row = offers[i]
                self.queues[i][j].append((bank, row))
                self.occupancy[i] += 1
                accepted[i] = True
        for i in range(TILES):
            self.input_ready[i] = self.occupancy[i] < self.capacity
        return delivered, accepted, max(self.occupancy)


class BuiltCrossbar:
    """rlx_crossbar: grant per target port, accept up to two per source, send on bank ready."""

    def __init__(self, capacity):
        self.capacity = capacity
        self.entries = [[None] * capacity for _ in range(TILES)]
        self.grants = {}
        self.selects = {}
        self.grant_turn = [0] * PORTS
        self.accept_turn = [0] * TILES
        self.input_ready = [True] * TILES

    def cycle(self, t, bank_ready, offers):
        busy = set(self.grants.values()) | set(self.selects.values())

        # send stage, bank ready of this cycle
        delivered = []
        cleared = []
        for source, entry in self.selects.values():
            tile, bank, row = self.entries[source][entry]
            if bank_ready[tile][bank]:
                delivered.append((tile, bank, row))
                cleared.append((source, entry))

        # accept stage, first and last grant in round-robin order
        granted = {}
        for port, (source, entry) in self.grants.items():
            granted.setdefault(source, []).append((port, entry))
        selects = {}
        for source, ports in granted.items():
            turn = self.accept_turn[source]
            ports.sort(key=lambda item: (item[0] - turn) % PORTS)
            chosen = [ports[0]] if len(ports) == 1 else [ports[0], ports[-1]]
            for port, entry in chosen:
                selects[port] = (source, entry)
            self.accept_turn[source] = (ports[0][0] + 1) % PORTS

        # arrival into the lowest free entry, grantable in this cycle
        accepted = [False] * TILES
        arriving = set()
        for source in range(TILES):
            if self.input_ready[source]:
                slot = self.entries[source].index(None)
                self.entries[source][slot] = offers[source]
                arriving.add((source, slot))
                accepted[source] = True

        # grant stage, lowest available entry per source and target port
        heads = []
        for source in range(TILES):
            head = {}
            for entry, value in enumerate(self.entries[source]):
                if value is None:
                    continue
                if (source, entry) in busy and (source, entry) not in arriving:
                    continue
                port = 2 * value[0] + (value[1] >> 1)
                if port not in head:
                    head[port] = entry
            heads.append(head)
        grants = {}
        for port in range(PORTS):
            turn = self.grant_turn[port]
            for step in range(TILES):
                source = (turn + step) % TILES
                if port in heads[source]:
                    grants[port] = (source, heads[source][port])
                    self.grant_turn[port] = (source + 1) % TILES
                    break

        for source, entry in cleared:
            self.entries[source][entry] = None
        occupancy = [sum(1 for value in row if value is not None) for row in self.entries]
        for source in range(TILES):
            self.input_ready[source] = occupancy[source] < self.capacity
        self.grants = grants
        self.selects = selects
        return delivered, accepted, max(occupancy)


def simulate(config):
    (name, kind, depth, capacity, sends, receives, registered, rule, cycles, warmup, degree, sweeping, seed,
     short_reserve, update_pushes, sweep_pushes) = config
    rng = random.Random(seed)

    # Pushes draw from their own generator, so the runs without pushes see the
    # same update stream as before.
    pushes = None
    if update_pushes or sweep_pushes:
        pushes = (random.Random(seed + 1000), update_pushes, sweep_pushes)
    banks = [[Bank(depth, rule, short_reserve, pushes) for _ in range(BANKS)] for _ in range(TILES)]
    push_turn = [0] * TILES
    if kind == "built":
        crossbar = BuiltCrossbar(capacity)
    else:
        crossbar = SingleStageCrossbar(capacity, sends, receives, registered)
    offers = [None] * TILES
    arrivals = {}
    pops = [None] * TILES
    stats = {"occupancy": 0, "occupancy_max": 0, "ready_low": 0, "pushes": 0}
    accepted = 0
    lost = 0
    buffer_max = 0

    for t in range(warmup + cycles):
        measuring = t >= warmup

        # one update a tile a cycle into the crossbar, every one improving
        for i in range(TILES):
            if offers[i] is None:
                vertex = rng.randrange(TILES * BANKS * ROWS)
                offers[i] = (vertex >> 10, vertex & 3, (vertex >> 2) & 0xFF)

        # crossbar, a send with ready in cycle t reaches the bank in t+2
        bank_ready = [[b.ready_q for b in banks[j]] for j in range(TILES)]
        delivered, taken, occupancy = crossbar.cycle(t, bank_ready, offers)
        if delivered:
            arrivals.setdefault(t + 2, []).extend(delivered)
        for i in range(TILES):
            if taken[i]:
                offers[i] = None
                if measuring:
                    accepted += 1
            elif measuring:
                lost += 1
        buffer_max = max(buffer_max, occupancy)

        # frontier pops, one tile-wide pop in flight
        for j in range(TILES):
            if pops[j] is None and degree and rng.random() < 1.0 / degree:
                pops[j] = (rng.randrange(BANKS), rng.randrange(ROWS))

        # banks
        port = [[None] * BANKS for _ in range(TILES)]
        for j, bank, row in arrivals.pop(t, []):
            assert port[j][bank] is None, "two updates for one bank in one cycle"
            port[j][bank] = row
        for j in range(TILES):
            # one queue write a tile a cycle, round robin over the bank offers
            granted = None
            for step in range(BANKS):
                b = (push_turn[j] + step) % BANKS
                if banks[j][b].offer is not None:
                    granted = b
                    push_turn[j] = (b + 1) % BANKS
                    break
            for b in range(BANKS):
                pop_row = pops[j][1] if pops[j] is not None and pops[j][0] == b else None
                if banks[j][b].cycle(port[j][b], pop_row, sweeping, b == granted, stats):
                    pops[j] = None

    bank_cycles = (warmup + cycles) * TILES * BANKS
    misses = sum(b.table_full_misses for row in banks for b in row)
    return {
        "name": name,
        "rate": 1000.0 * accepted / cycles,
        "lost": lost,
        "occupancy_mean": stats["occupancy"] / bank_cycles,
        "occupancy_max": stats["occupancy_max"],
        "ready_low": 100.0 * stats["ready_low"] / bank_cycles,
        "buffer_max": buffer_max,
        "table_full_misses": misses,
        "pushes": 1000.0 * stats["pushes"] / ((warmup + cycles) * TILES),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=50000, help="measured cycles after warm-up")
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--degree", type=int, default=8, help="mean list length, one pop per list")
    parser.add_argument("--no-sweeps", action="store_true")
    parser.add_argument("--sweep-rule", choices=["built", "writeback", "plain"], default="built",
                        help="sweep against write-back and push rule of the depth rows")
    parser.add_argument("--update-pushes", type=float, default=0.0,
                        help="share of updates whose frontier decision pushes")
    parser.add_argument("--sweep-pushes", type=float, default=0.0,
                        help="share of sweep rows that find a flagged row below the bound and push")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--inject-bug", choices=["short-reserve"],
                        help="reserve one cycle of ready history instead of two")
    parser.add_argument("--goal", type=float, default=8000.0)
    parser.add_argument("--rounding", type=float, default=0.5,
                        help="a rate within this of the goal rounds to it")
    args = parser.parse_args()
    sweeping = not args.no_sweeps
    rule = args.sweep_rule

    # name, crossbar, depth, input buffer, sends per input, receives per tile,
    # registered input ready, sweep rule
    configs = [
        ("one register per input, one send, one receive", "single", 8, 1, 1, 1, False, rule),
        ("8-entry buffers, one send, one receive", "single", 8, 8, 1, 1, True, rule),
        ("8-entry buffers, one send, two receives", "single", 8, 8, 1, 2, True, rule),
        ("8-entry buffers, two sends, two receives", "single", 8, 8, 2, 2, True, rule),
        ("as built, sweep ahead of write-back", "built", 8, 8, 2, 2, True, "ahead"),
    ]
    depth_rows = len(configs)
    for depth in range(4, 13):
        configs.append(("as built", "built", depth, 8, 2, 2, True, rule))
    short_reserve = args.inject_bug == "short-reserve"
    jobs = [config + (args.cycles, args.warmup, args.degree, sweeping, args.seed, short_reserve,
                      args.update_pushes, args.sweep_pushes)
            for config in configs]

    started = time.time()
    with Pool(args.jobs) as pool:
        results = pool.map(simulate, jobs)

    print("uniform random destinations over 8,192 vertices, %d cycles after %d of warm-up, seed %d"
          % (args.cycles, args.warmup, args.seed))
    print("every update improves, sweeps %s, one pop per %d updates, %s sweep rule"
          % ("running" if sweeping else "off", args.degree, rule))
    if args.update_pushes or args.sweep_pushes:
        print("pushes from %.0f%% of updates and %.0f%% of sweep rows, queue room always given"
              % (100.0 * args.update_pushes, 100.0 * args.sweep_pushes))
    print()
    header = "%-46s %5s %8s %6s %6s %6s %6s %5s %8s" % ("crossbar", "depth", "upd/kcyc", "lost", "table", "max",
                                                         "ready0", "buf", "push/kc")
    print(header)
    print("-" * len(header))
    floor = None
    for index, (config, result) in enumerate(zip(configs, results)):
        name, depth = config[0], config[2]
        print("%-46s %5d %8.1f %6d %6.2f %6d %5.1f%% %5d %8.1f"
              % (name, depth, result["rate"], result["lost"], result["occupancy_mean"], result["occupancy_max"],
                 result["ready_low"], result["buffer_max"], result["pushes"]))
        if result["table_full_misses"]:
            print("ERROR: %s depth %d missed on a full table %d times" % (name, depth, result["table_full_misses"]))
            return 1
        if index >= depth_rows and floor is None and result["rate"] >= args.goal - args.rounding:
            floor = depth
    print()
    print("run time %.1f s" % (time.time() - started))
    if floor is None:
        print("FAIL: no depth from 4 to 12 holds %.0f updates per 1,000 cycles" % args.goal)
        return 1
    print("smallest depth holding %.0f updates per 1,000 cycles: %d" % (args.goal, floor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
