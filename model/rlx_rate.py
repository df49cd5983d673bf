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
STARVE_LIMIT = 3


class Entry:
    __slots__ = ("row", "dirty", "holds")

    def __init__(self, row):
        self.row = row
        self.dirty = False
        self.holds = 0


class Bank:
    """One bank: port register, lookup, read and merge stages, pending-update table."""

    def __init__(self, depth, sweep_yields, short_reserve=False):
        self.depth = depth
        self.sweep_yields = sweep_yields
        self.short_reserve = short_reserve
        self.entries = []
        self.lookup = None
        self.read = None
        self.merge = None
        self.ready_q = True
        self.ready_prev = True
        self.starve = 0
        self.prefer_sweep = False
        self.sweep_row = 0
        self.table_full_misses = 0
        self.writes = 0
        self.reads = 0

    def cycle(self, update_row, pop_row, sweeping, stats):
        # operation select, updates first
        reserved = len(self.entries) + (self.lookup is not None) + self.ready_q + self.ready_prev
        if self.short_reserve:
            reserved -= self.ready_prev
        local_ok = update_row is None and reserved < self.depth
        want_pop = pop_row is not None

        # A sweep read waits while a write-back waits. Sweep rows always miss,
        # so a sweep that outranks the write-back keeps every slot busy with
        # reads and the table fills with unwritten rows.
        if self.sweep_yields and any(e.dirty for e in self.entries):
            sweeping = False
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

        # merge stage, every update improves
        if self.merge is not None:
            op, row, entry = self.merge
            entry.holds -= 1
            if op != "sweep":
                entry.dirty = True

        # entries leave once written and no longer held
        self.entries = [e for e in self.entries if e.dirty or e.holds > 0]
        stats["occupancy"] += len(self.entries)
        stats["occupancy_max"] = max(stats["occupancy_max"], len(self.entries))

        # pipeline advance
        self.merge = self.read
        self.read = lookup
        self.lookup = enter

        # registered ready, with a hole after a starved local operation
        blocked = (want_pop or sweeping) and update_row is not None
        force = blocked and self.starve == STARVE_LIMIT
        self.starve = 0 if (not blocked or force) else self.starve + 1
        ready_next = not force and (reserved + (enter is not None)) < self.depth
        self.ready_prev = self.ready_q
        self.ready_q = ready_next
        if not ready_next:
            stats["ready_low"] += 1
        return grant_pop


def simulate(config):
    (name, depth, capacity, sends, receives, registered, yields, cycles, warmup, degree, sweeping, seed,
     short_reserve) = config
    rng = random.Random(seed)
    banks = [[Bank(depth, yields, short_reserve) for _ in range(BANKS)] for _ in range(TILES)]
    queues = [[deque() for _ in range(TILES)] for _ in range(TILES)]
    occupancy = [0] * TILES
    input_ready = [True] * TILES
    offers = [None] * TILES
    pointers = [0] * TILES
    arrivals = {}
    pops = [None] * TILES
    stats = {"occupancy": 0, "occupancy_max": 0, "ready_low": 0}
    accepted = 0
    lost = 0
    buffer_max = 0

    for t in range(warmup + cycles):
        measuring = t >= warmup

        # allocation: each tile takes up to two updates for different ready
        # banks, each input sends up to two updates to different tiles
        sent = [0] * TILES
        bank_ready = [[b.ready_q for b in banks[j]] for j in range(TILES)]
        for offset in range(TILES):
            j = (t + offset) % TILES
            taken = []
            for step in range(TILES):
                i = (pointers[j] + step) % TILES
                if sent[i] >= sends or not queues[i][j]:
                    continue
                bank, row = queues[i][j][0]
                if not bank_ready[j][bank] or bank in taken:
                    continue
                queues[i][j].popleft()
                occupancy[i] -= 1
                sent[i] += 1
                taken.append(bank)
                arrivals.setdefault(t + 2, []).append((j, bank, row))
                pointers[j] = (i + 1) % TILES
                if len(taken) == receives:
                    break

        # one update a tile a cycle into the crossbar, every one improving
        if not registered:
            for i in range(TILES):
                input_ready[i] = occupancy[i] < capacity
        for i in range(TILES):
            if offers[i] is None:
                vertex = rng.randrange(TILES * BANKS * ROWS)
                offers[i] = (vertex >> 10, vertex & 3, (vertex >> 2) & 0xFF)
            if input_ready[i]:
                j, bank, row = offers[i]
                queues[i][j].append((bank, row))
                occupancy[i] += 1
                offers[i] = None
                if measuring:
                    accepted += 1
            elif measuring:
                lost += 1
        for i in range(TILES):
            input_ready[i] = occupancy[i] < capacity
            buffer_max = max(buffer_max, occupancy[i])

        # frontier pops, one tile-wide pop in flight
        for j in range(TILES):
            if pops[j] is None and degree and rng.random() < 1.0 / degree:
                pops[j] = (rng.randrange(BANKS), rng.randrange(ROWS))

        # banks
        port = [[None] * BANKS for _ in range(TILES)]
        for j, bank, row in arrivals.pop(t, []):
            port[j][bank] = row
        for j in range(TILES):
            for b in range(BANKS):
                pop_row = pops[j][1] if pops[j] is not None and pops[j][0] == b else None
                if banks[j][b].cycle(port[j][b], pop_row, sweeping, stats):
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
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=50000, help="measured cycles after warm-up")
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--degree", type=int, default=8, help="mean list length, one pop per list")
    parser.add_argument("--no-sweeps", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--inject-bug", choices=["short-reserve"],
                        help="reserve one cycle of ready history instead of two")
    parser.add_argument("--goal", type=float, default=8000.0)
    parser.add_argument("--rounding", type=float, default=0.5,
                        help="a rate within this of the goal rounds to it")
    args = parser.parse_args()
    sweeping = not args.no_sweeps

    # name, depth, input buffer, sends per input, receives per tile, registered ready, sweep yields
    configs = [
        ("one register per input, one send, one receive", 8, 1, 1, 1, False, True),
        ("8-entry queues, one send, one receive", 8, 8, 1, 1, True, True),
        ("8-entry queues, one send, two receives", 8, 8, 1, 2, True, True),
        ("two sends, two receives, sweep ahead of writes", 8, 8, 2, 2, True, False),
    ]
    for depth in range(4, 13):
        configs.append(("two sends, two receives", depth, 8, 2, 2, True, True))
    short_reserve = args.inject_bug == "short-reserve"
    jobs = [config + (args.cycles, args.warmup, args.degree, sweeping, args.seed, short_reserve)
            for config in configs]

    started = time.time()
    with Pool(args.jobs) as pool:
        results = pool.map(simulate, jobs)

    print("uniform random destinations over 8,192 vertices, %d cycles after %d of warm-up, seed %d"
          % (args.cycles, args.warmup, args.seed))
    print("every update improves, sweeps %s, one pop per %d updates" % ("running" if sweeping else "off", args.degree))
    print()
    header = "%-48s %5s %8s %6s %6s %6s %6s %5s" % ("crossbar", "depth", "upd/kcyc", "lost", "table", "max",
                                                     "ready0", "buf")
    print(header)
    print("-" * len(header))
    floor = None
    for (name, depth, capacity, sends, receives, registered, yields), result in zip(configs, results):
        print("%-48s %5d %8.1f %6d %6.2f %6d %5.1f%% %5d"
              % (name, depth, result["rate"], result["lost"], result["occupancy_mean"], result["occupancy_max"],
                 result["ready_low"], result["buffer_max"]))
        if result["table_full_misses"]:
            print("ERROR: %s depth %d missed on a full table %d times" % (name, depth, result["table_full_misses"]))
            return 1
        if sends == 2 and yields and floor is None and result["rate"] >= args.goal - args.rounding:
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
