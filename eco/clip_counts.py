#!/usr/bin/env python3
# ============================================================================
# clip_counts.py : vectors of the clip count unit testbench
# ============================================================================

import argparse
import importlib.util
import os
import sys
from collections import defaultdict

import numpy as np

# A read in cycle k is compared in cycle k + 3 and its flag is seen in k + 4
FLAG_DELAY = 4
# Idle cycles before a pass that takes new limits
SETTLE = 5
DRAIN = 8
BLOCK_SEED = 1101

PEAK = 20001
FLOOR = 1225


def load_model(path):
    spec = importlib.util.spec_from_file_location("cfr_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------------------
# Decisions of the model
# ----------------------------------------------------------------------------

class Decisions:
    def __init__(self, model):
        self.model = model
        self.points = model.POINTS
        zeros = np.zeros(self.points, dtype=np.int64)
        bare = {"clip_peak": 0, "clip_floor": 0}

        # Magnitude 1 against a peak of 0 marks the clip region
        self.inside = []
        for point in range(self.points):
            unit = zeros.copy()
            unit[point] = 1
            self.inside.append(model.clip_points(unit, zeros, bare)[0])
        self.region = sum(self.inside)
        self.cache = {}

    def block(self, re, im, peak, floor):
        return self.model.clip_points(re, im, {"clip_peak": peak, "clip_floor": floor})

    # A block holding the value at every point counts each flag once per region point
    def flags(self, point, i, q, peak, floor):
        key = (i, q, peak, floor)
        if key not in self.cache:
            counts = self.block(np.full(self.points, i), np.full(self.points, q), peak, floor)
            if any(count % self.region for count in counts):
                raise SystemExit("clip_counts: counts %s of a uniform block are not whole" % (counts,))
            self.cache[key] = tuple(count // self.region for count in counts)
        return tuple(self.inside[point] * flag for flag in self.cache[key])


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

class Bench:
    def __init__(self, decisions, lanes):
        self.decisions = decisions
        self.lanes = lanes
        self.cycles = []
        self.peak = 0
        self.floor = 0
        self.label = "reset"
        self.intended = []
        self.block_counts = {}

    def cycle(self, rst=0, active=0, first=0, reads=None):
        self.cycles.append({"rst": rst, "active": active, "first": first, "hop_end": 0,
                            "peak": self.peak, "floor": self.floor,
                            "reads": list(reads) if reads else [None] * self.lanes,
                            "label": self.label})
        return len(self.cycles) - 1

    def idle(self, count, reads=None):
        for _ in range(count):
            self.cycle(reads=reads)

    def reset(self, count):
        for _ in range(count):
            self.cycle(rst=1)

    def limits(self, peak, floor):
        self.peak = peak
        self.floor = floor
        self.idle(SETTLE)

    def clip_pass(self, rows, first=1, drain=DRAIN, changes=None):
        start = len(self.cycles)
        for offset, row in enumerate(rows):
            if changes and offset in changes:
                self.peak, self.floor = changes[offset]
            self.cycle(active=1, first=first, reads=row)
        for _ in range(drain):
            self.cycle(active=1, first=first)
        return start

    def end_hop(self, intended=None, at=None):
        if at is None:
            self.idle(FLAG_DELAY)
            at = self.cycle()
        self.cycles[at]["hop_end"] = 1
        self.intended.append((at, self.label, intended))
        return at

    # Hop ends in the cycles that flag the given reads, and one after the pass
    def split_hops(self, start, entries, reads):
        done = 0
        for read in reads:
            row = read // self.lanes
            end = (row + 1) * self.lanes
            self.end_hop(tally(entries[done:end]), at=start + FLAG_DELAY + row)
            done = end
        self.end_hop(tally(entries[done:]))

    def rows(self, reads):
        reads = list(reads) + [None] * (-len(reads) % self.lanes)
        return [reads[index:index + self.lanes] for index in range(0, len(reads), self.lanes)]

    # Directed points as (point, i, q, decision), one a lane per cycle
    def directed(self, entries):
        reads = []
        for point, i, q, decision in entries:
            flags = self.decisions.flags(point, i, q, self.peak, self.floor)
            wanted = (int(decision == "peak"), int(decision == "floor"))
            if flags != wanted:
                raise SystemExit("clip_counts: %s point %d (%d, %d) at peak %d floor %d: model %s, intended %s"
                                 % (self.label, point, i, q, self.peak, self.floor, flags, wanted))
            reads.append((point, i, q))
        return self.rows(reads)


def tally(entries):
    return (sum(entry[3] == "peak" for entry in entries), sum(entry[3] == "floor" for entry in entries))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def square_edges():
    return [
        (600, PEAK, 0, None), (601, 0, -PEAK, None),
        (602, 19824, 2655, None), (603, -2655, 19824, None),
        (604, 20000, 200, None), (605, -200, -20000, None),
        (606, PEAK, 1, "peak"), (607, -1, -PEAK, "peak"),
        (608, FLOOR, 0, None), (609, 1176, -343, None),
        (610, FLOOR, 1, None), (611, -1, FLOOR, None),
        (612, 1068, 600, "floor"), (613, -600, -1068, "floor"),
        (614, 0, 0, "floor"),
        (615, -32768, -32768, "peak"), (616, 32767, -32768, "peak"),
    ]


def floor_above_peak():
    return [
        (700, 1000, 0, "floor"), (701, 600, -800, "floor"),
        (702, 1000, 1, "peak"), (703, -1, -1000, "peak"),
        (704, 1500, 0, "peak"), (705, -1999, 0, "peak"),
        (706, 2000, 0, "peak"), (707, 1200, 1600, "peak"), (708, 2000, 1, "peak"),
        (709, 999, 0, "floor"), (710, 1, 0, "floor"), (711, 0, 0, "floor"),
        (712, 0, 0, "floor"),
    ]


def floor_zero():
    return [
        (800, 0, 0, None), (801, 0, 0, None), (802, 0, 0, None),
        (803, 1, 0, None), (804, 0, -1, None),
        (805, FLOOR, 0, None), (806, PEAK, 0, None), (807, PEAK, 1, "peak"),
    ]


def floor_one():
    return [
        (820, 0, 0, "floor"), (821, 0, 0, "floor"), (822, 0, 0, "floor"),
        (823, 1, 0, None), (824, 0, -1, None), (825, 1, 1, None),
    ]


def limits_zero():
    return [
        (840, 0, 0, None), (841, 0, 0, None),
        (842, 1, 0, "peak"), (843, 0, -1, "peak"), (844, -32768, -32768, "peak"),
    ]


def limits_full():
    return [
        (860, 32767, 0, None), (861, -32767, 0, None), (862, 0, 32767, None),
        (863, 32767, 1, "peak"), (864, -32768, 0, "peak"), (865, -32768, -32768, "peak"),
        (866, 32766, 0, "floor"), (867, 0, 0, "floor"),
    ]


def region_edges():
    entries = []
    for point in (0, 255, 256, 511, 1568, 1791, 1792, 2047):
        entries += [(point, PEAK, 1, None), (point, 0, 0, None)]
    entries += [(512, PEAK, 1, "peak"), (1567, -1, -PEAK, "peak"),
                (513, 0, 0, "floor"), (1566, 1068, 600, "floor")]
    return entries


def random_block(decisions, peak):
    generator = np.random.RandomState(BLOCK_SEED)
    radius = generator.uniform(0.0, 1.4 * peak, decisions.points)
    angle = generator.uniform(0.0, 2.0 * np.pi, decisions.points)
    re = np.clip(np.round(radius * np.cos(angle)), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(radius * np.sin(angle)), -32768, 32767).astype(np.int64)

    edges = [(PEAK, 0), (19824, 2655), (20000, 200), (PEAK, 1), (FLOOR, 0), (1176, 343),
             (1068, 600), (FLOOR, 1), (0, 0), (0, 1), (-32768, -32768)]
    for point in generator.choice(decisions.points, 256, replace=False):
        i, q = edges[generator.randint(len(edges))]
        sign_i, sign_q = generator.choice((-1, 1), 2)
        re[point] = min(32767, sign_i * i)
        im[point] = min(32767, sign_q * q)
    return re, im


def build(decisions, lanes):
    bench = Bench(decisions, lanes)

    # Reset, then a hop without a pass
    bench.reset(3)
    bench.idle(SETTLE)
    bench.label = "no_pass"
    bench.end_hop((0, 0))

    # Squares of the limits and one LSB either side
    bench.label = "square_edges"
    bench.limits(PEAK, FLOOR)
    entries = square_edges()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    # Floor set above the peak
    bench.label = "floor_above_peak"
    bench.limits(1000, 2000)
    entries = floor_above_peak()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    bench.label = "floor_zero"
    bench.limits(PEAK, 0)
    entries = floor_zero()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    bench.label = "floor_one"
    bench.limits(PEAK, 1)
    entries = floor_one()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    bench.label = "limits_zero"
    bench.limits(0, 0)
    entries = limits_zero()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    bench.label = "limits_full"
    bench.limits(32767, 32767)
    entries = limits_full()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    # Region, taper and later passes
    bench.label = "region_edges"
    bench.limits(PEAK, FLOOR)
    entries = region_edges()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))

    bench.label = "later_pass"
    entries = square_edges()
    bench.clip_pass(bench.directed(entries), first=0)
    bench.end_hop((0, 0))

    # The second pass follows with clip_active held, so pass_first must travel with each point
    bench.label = "back_to_back"
    bench.idle(SETTLE)
    first = [(900, PEAK, 1, "peak"), (901, 0, 0, "floor"), (902, 1068, 600, "floor"), (903, 32767, 0, "peak")]
    later = [(904, PEAK, 1, "peak"), (905, 0, 0, "floor"), (906, -PEAK, -1, "peak"), (907, 0, 0, "floor")]
    bench.clip_pass(bench.directed(first), drain=0)
    bench.clip_pass(bench.directed(later), first=0)
    bench.end_hop(tally(first))

    # Reads without valid or outside a pass
    bench.label = "bubbles"
    for row in bench.rows([(600, PEAK, 1), (601, 0, 0)] * 2):
        bench.cycle(reads=row)
    bench.idle(SETTLE)
    entries = [(920, PEAK, 1, "peak"), (921, 0, 0, "floor")]
    rows = bench.directed(entries)
    # A fourth field of 0 puts the data on the lane with rd_valid low
    bubbles = bench.rows([(922, PEAK, 1, 0), (923, 0, 0, 0)] * 3)
    bench.clip_pass(rows[:1] + bubbles + rows[1:])
    bench.end_hop(tally(entries))

    # Limit writes during a pass act from the next pass
    bench.label = "held_limits"
    entries = [(940, PEAK, 1, "peak"), (941, 1500, 0, None), (942, 1068, 600, "floor"),
               (943, 25000, 0, "peak"), (944, 20000, 0, None), (945, 1225, 0, None),
               (946, 20000, 0, None), (947, 2000, 0, None)]
    rows = bench.directed(entries)
    bench.clip_pass(rows, changes={1: (1000, 30000)}, drain=0)
    bench.end_hop(tally(entries))

    # Hop end against the flags
    bench.label = "hop_boundary"
    bench.limits(PEAK, FLOOR)
    peak, floor, none = (PEAK, 1, "peak"), (0, 0, "floor"), (FLOOR, 0, None)
    pattern = [peak, floor, none, peak, peak, peak, floor, peak, floor, none, peak, floor]
    entries = [(1000 + index,) + value for index, value in enumerate(pattern)]
    start = bench.clip_pass(bench.directed(entries))
    bench.split_hops(start, entries, [5])

    # Each hop holds only the flags of its hop end cycle. One lane takes a hop for each point.
    bench.label = "hop_end_alone"
    for row in bench.rows([(1100,) + peak, (1101,) + floor]):
        entries = [read for read in row if read]
        start = bench.clip_pass([[None] * lanes] + bench.directed(entries))
        bench.end_hop(tally(entries), at=start + FLAG_DELAY + 1)
    bench.end_hop((0, 0))

    bench.label = "hop_end_twice"
    pattern = [peak, floor, floor, none, none, peak]
    entries = [(1200 + index,) + value for index, value in enumerate(pattern)]
    start = bench.clip_pass(bench.directed(entries))
    bench.split_hops(start, entries, [1, 2])

    # A whole block, a share on each lane
    bench.label = "block"
    bench.limits(PEAK, FLOOR)
    re, im = random_block(decisions, PEAK)
    share = decisions.points // lanes
    rows = [[(point + lane * share, int(re[point + lane * share]), int(im[point + lane * share]))
             for lane in range(lanes)] for point in range(share)]
    bench.clip_pass(rows)
    at = bench.end_hop()
    bench.block_counts[at] = decisions.block(re, im, PEAK, FLOOR)

    # Reset in the middle of a pass
    bench.label = "reset_in_pass"
    bench.idle(SETTLE)
    entries = [(1300 + index, PEAK, 1, "peak") for index in range(12)]
    bench.clip_pass(bench.directed(entries), drain=0)
    bench.reset(3)
    bench.idle(SETTLE)
    bench.end_hop((0, 0))

    bench.label = "after_reset"
    bench.limits(PEAK, FLOOR)
    entries = square_edges()
    bench.clip_pass(bench.directed(entries))
    bench.end_hop(tally(entries))
    bench.idle(2)
    return bench


# ----------------------------------------------------------------------------
# Expected flags and counts
# ----------------------------------------------------------------------------

def expect(bench):
    lanes = bench.lanes
    pending = defaultdict(lambda: [[0] * lanes, [0] * lanes])
    running = [0, 0]
    loaded = [0, 0]
    held = (0, 0)
    idle_run = 0
    steady = 0
    previous = None
    loads = {}

    for index, cycle in enumerate(bench.cycles):
        flags = pending.pop(index, [[0] * lanes, [0] * lanes])
        cycle["expect"] = (flags, tuple(loaded))

        limits = (cycle["peak"], cycle["floor"])
        steady = steady + 1 if limits == previous else 0
        previous = limits

        if cycle["rst"]:
            for later in [key for key in pending if key > index]:
                del pending[later]
            running = [0, 0]
            loaded = [0, 0]
            idle_run = 0
            continue

        counts = [sum(flags[0]), sum(flags[1])]
        if cycle["hop_end"]:
            loaded = [running[0] + counts[0], running[1] + counts[1]]
            running = [0, 0]
            loads[index] = tuple(loaded)
        else:
            running = [running[0] + counts[0], running[1] + counts[1]]

        if not cycle["active"]:
            idle_run += 1
            continue
        if idle_run:
            if idle_run < SETTLE or steady < 3:
                raise SystemExit("clip_counts: %s pass at cycle %d starts before its limits settle"
                                 % (cycle["label"], index))
            held = limits
        idle_run = 0

        for lane, read in enumerate(cycle["reads"]):
            if read is None or not all(read[3:]):
                continue
            point, i, q = read[:3]
            peak_flag, floor_flag = bench.decisions.flags(point, i, q, *held) if cycle["first"] else (0, 0)
            pending[index + FLAG_DELAY][0][lane] = peak_flag
            pending[index + FLAG_DELAY][1][lane] = floor_flag

    if pending:
        raise SystemExit("clip_counts: flags beyond the last cycle")

    hops = []
    for at, label, intended in bench.intended:
        load = loads[at]
        wanted = bench.block_counts.get(at, intended)
        if tuple(wanted) != load:
            raise SystemExit("clip_counts: %s hop end at cycle %d loads %s, intended %s"
                             % (label, at, load, tuple(wanted)))
        hops.append((at, label, load))
    return hops


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_vectors(path, bench):
    with open(path, "w", newline="\n") as handle:
        handle.write("%d %d\n" % (bench.lanes, len(bench.cycles)))
        for cycle in bench.cycles:
            fields = [cycle["rst"], cycle["active"], cycle["first"], cycle["hop_end"],
                      cycle["peak"], cycle["floor"]]
            for read in cycle["reads"]:
                if read is None:
                    fields += [0, 0, 0, 0]
                else:
                    fields += [int(all(read[3:]))] + list(read[:3])
            flags, loaded = cycle["expect"]
            fields += [sum(flag << lane for lane, flag in enumerate(flags[0])),
                       sum(flag << lane for lane, flag in enumerate(flags[1]))]
            fields += list(loaded)
            handle.write(" ".join(str(field) for field in fields) + " " + cycle["label"] + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the clip count vectors.")
    parser.add_argument("--model", required=True, help="patched cfr_model.py")
    parser.add_argument("--lanes", type=int, required=True, help="clip lanes of the testbench")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    decisions = Decisions(model)
    if decisions.region != 1056:
        raise SystemExit("clip_counts: clip region of %d points" % decisions.region)
    if arguments.lanes < 1 or decisions.points % arguments.lanes:
        raise SystemExit("clip_counts: %d lanes do not share a block of %d points"
                         % (arguments.lanes, decisions.points))

    bench = build(decisions, arguments.lanes)
    hops = expect(bench)

    os.makedirs(arguments.out, exist_ok=True)
    write_vectors(os.path.join(arguments.out, "vectors.txt"), bench)

    flags = sum(any(any(lane) for lane in cycle["expect"][0]) for cycle in bench.cycles)
    print("clip_counts: lanes %d, %d cycles, %d with flags, %d hop ends"
          % (bench.lanes, len(bench.cycles), flags, len(hops)))
    print("%-18s %6s %6s %6s" % ("case", "cycle", "peak", "floor"))
    for at, label, (peak, floor) in hops:
        print("%-18s %6d %6d %6d" % (label, at, peak, floor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
