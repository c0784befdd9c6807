#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# close_port.py  Cycle model of the table's close port
# ----------------------------------------------------------------------------
"""Cycle model of S2's lookup, allocation and close port, for sustained
throughput under the closing rules of the Katun-AOE Specification, section
3.4. The retire queue drains one entry a cycle, so only the table's own
stalls are counted. Run it with --pressure to model the pressure close. The
model has no response builder, so it leaves out the feed close, which acts
on the builder's backlog."""

import argparse
import random
import sys
from multiprocessing import Pool

SETS = 8
AGE = 32
OVERDUE_TICKS = 4
RETIRE_DEPTH = 12


def table_set(context, counter, seed=0):
    word = (((context ^ seed) & 0xFFFF) << 11) | (counter & 0x7FF)
    index = 0
    for i in range(9):
        index ^= (word >> (3 * i)) & 7
    return index


class Table:
    def __init__(self, ways, pressure_close):
        self.ways = ways
        self.entries = SETS * ways
        self.pressure_close = pressure_close
        self.valid = [False] * self.entries
        self.ticks = [0] * self.entries
        self.stamp = [0] * self.entries
        self.tag = [None] * self.entries
        self.order = [0] * self.entries
        self.allocations = 0
        self.now = 0
        self.close_valid = False
        self.retire_count = 0
        self.pressure = 0
        self.stalls = 0

    def step(self, event):
        """One core cycle with event (set, tag, opcode) in S2. Returns True
        when S2 passes the event."""
        ways = self.ways
        aged = [self.valid[e] and self.ticks[e] > 0 for e in range(self.entries)]
        overdue = [self.valid[e] and self.ticks[e] >= OVERDUE_TICKS for e in range(self.entries)]
        occupied = self.retire_count + self.close_valid
        close_credit = occupied < RETIRE_DEPTH
        aged_credit = occupied < RETIRE_DEPTH - 1
        overdue_any = any(overdue)

        # Lookup
        table_set_index, tag, opcode = event
        row = range(table_set_index * ways, table_set_index * ways + ways)
        hit = False
        reopen = None
        for e in row:
            if self.valid[e] and self.tag[e][0] == tag:
                if self.tag[e][1] == opcode and self.ticks[e] == 0:
                    hit = True
                else:
                    reopen = e
        free = [e for e in row if not self.valid[e]]
        need_close = not hit and (reopen is not None or not free)
        stall = not close_credit or overdue_any

        # Close port
        closed = None
        load = False
        if overdue_any and close_credit:
            closed = overdue.index(True)
        elif not stall and need_close:
            load = True
        elif aged_credit and not overdue_any and not need_close:
            if any(aged):
                for step in (3, 2, 1):
                    group = [e for e in range(self.entries) if aged[e] and min(self.ticks[e], 3) >= step]
                    if group:
                        closed = group[0]
                        break
            elif self.pressure_close and self.pressure >= 64 and not hit and any(self.valid):
                closed = self.valid.index(True)
        if stall:
            self.stalls += 1
        if closed is not None:
            self.valid[closed] = False
            self.ticks[closed] = 0
            load = True

        # Allocation
        allocated = None
        if not stall and not hit:
            if reopen is not None:
                allocated = reopen
            elif free:
                allocated = free[0]
            else:
                allocated = min(row, key=lambda e: self.order[e])
            self.allocations += 1
            self.valid[allocated] = True
            self.ticks[allocated] = 0
            self.stamp[allocated] = self.now
            self.tag[allocated] = (tag, opcode)
            self.order[allocated] = self.allocations
        if not stall:
            if hit or reopen is not None:
                self.pressure = max(self.pressure - 8, 0)
            else:
                self.pressure = min(self.pressure + 1, 127)

        # Ages and retire queue
        for e in range(self.entries):
            if self.valid[e] and e not in (allocated, closed) and self.stamp[e] == self.now:
                self.ticks[e] = min(self.ticks[e] + 1, OVERDUE_TICKS)
        if self.retire_count:
            self.retire_count -= 1
        self.retire_count += self.close_valid
        self.close_valid = load
        self.now = (self.now + 1) % AGE
        return not stall


def events_per_cycle(ways, pressure_close, beat, warm_up=2000, window=20000, seed=1):
    rng = random.Random(seed)
    table = Table(ways, pressure_close)
    n = 0
    taken = 0
    for cycle in range(warm_up + window):
        context, counter, opcode = beat(n, rng)
        if cycle == warm_up:
            taken = 0
        if table.step((table_set(context, counter), (context, counter), opcode)):
            n += 1
            taken += 1
    return taken / window


# The six new-context patterns of the hot run (Specification, section 9.2)
PATTERNS = {
    "stride257": lambda n, rng: ((n % 300) * 257 % 65536, 333, 0),
    "stride513": lambda n, rng: ((n % 1000) * 513 % 65536, 333, 0),
    "stride129": lambda n, rng: ((n % 300) * 129 % 65536, 333, 0),
    "random_opcodes": lambda n, rng: ((n % 1000) * 7, 333, rng.randrange(6)),
    "banks_in_turn": lambda n, rng: (n % 300, n % 2048, 0),
    "stride257_banks_in_turn": lambda n, rng: ((n % 300) * 257 % 65536, n % 2048, 0),
}


class Sweep:
    """Contexts (n mod period) x stride, on counter 333, on counter n mod
    2,048 or on a random counter"""

    def __init__(self, period, stride, counters):
        self.period, self.stride, self.counters = period, stride, counters

    def __call__(self, n, rng):
        counter = {"one": 333, "turn": n % 2048, "random": rng.randrange(2048)}[self.counters]
        return ((n % self.period) * self.stride % 65536, counter, 0)


def sweep_case(case):
    ways, pressure_close, period, stride, counters = case
    return case, events_per_cycle(ways, pressure_close, Sweep(period, stride, counters), window=10000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pressure", action="store_true", help="model the pressure close")
    parser.add_argument("--sweep", action="store_true", help="also sweep periods, strides and counters")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    lowest = 1.0
    for ways in (3, 4, 5, 6):
        rates = [events_per_cycle(ways, args.pressure, beat) for beat in PATTERNS.values()]
        lowest = min(lowest, *rates)
        print(f"{ways} ways: " + " ".join(f"{rate:.4f}" for rate in rates))
    if args.sweep:
        cases = [(ways, args.pressure, period, stride, counters)
                 for ways in (3, 4, 5, 6)
                 for period in (40, 100, 200, 300, 500, 1000, 3000)
                 for stride in (1, 7, 129, 257, 513, 2049)
                 for counters in ("one", "turn", "random")]
        with Pool(args.jobs) as pool:
            results = pool.map(sweep_case, cases)
        below = [result for result in results if result[1] < 0.999]
        lowest = min(lowest, *(rate for _, rate in results))
        print(f"sweep: {len(results)} cases, {len(below)} below 0.999, lowest {min(r for _, r in results):.4f}")
    return 0 if lowest >= 0.999 else 1


if __name__ == "__main__":
    sys.exit(main())
