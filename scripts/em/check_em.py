# ============================================================================
# check_em.py  DC current density of the supply nets
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
EPSILON_UM = 0.0015
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF limits
# ----------------------------------------------------------------------------
def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    order = []
    layers = {}
    for match in re.finditer(r"\bLAYER\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if kind is None or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"type": kind.group(1), "widths": None, "entries": None}
        width = re.search(r"\bWIDTH\s+([\d.]+)\s*;", body)
        layer["min_width"] = float(width.group(1)) if width else None
        found = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+(.*?);(\s*TABLEENTRIES\s+([^;]*);)?", body, re.S)
        if len(found) > 1:
            raise CheckError(f"{name}: more than one DCCURRENTDENSITY AVERAGE")
        if found:
            head, _, entries = found[0]
            words = head.split()
            if len(words) == 1 and not entries:
                layer["entries"] = [float(words[0])]
            elif words and words[0] == "WIDTH" and layer["type"] == "ROUTING" and entries:
                layer["widths"] = [float(word) for word in words[1:]]
                layer["entries"] = [float(word) for word in entries.split()]
                if len(layer["widths"]) != len(layer["entries"]) or layer["widths"] != sorted(layer["widths"]):
                    raise CheckError(f"{name}: DCCURRENTDENSITY WIDTH and TABLEENTRIES do not pair up")
            else:
                # A CUTAREA table gives mA per square micron, which this kit
                # never uses, so it is refused rather than guessed
                raise CheckError(f"{name}: DCCURRENTDENSITY form not handled: {' '.join(words)}")
        layers[name] = layer
        order.append(name)
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return order, layers


# A plain cut value is taken per cut, as the kit's process specification
# states its via limits (mA per via), not per square micron as LEF defines it
def limit_ma(layer, width):
    if layer["widths"] is None:
        density = layer["entries"][0]
    else:
        density = layer["entries"][0]
        for table_width, entry in zip(layer["widths"], layer["entries"]):
            if width + 1e-9 >= table_width:
                density = entry
    return density * width if layer["type"] == "ROUTING" else density


# ----------------------------------------------------------------------------
# Shapes of a supply net
# ----------------------------------------------------------------------------
def buckets(box):
    for column in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
        for row in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
            yield column, row


def net_shapes(block, name, units):
    net = block.findNet(name)
    if net is None:
        raise CheckError(f"no net {name} in the database")
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))

    def add_wire(layer, shape):
        box = (shape.xMin() / units, shape.yMin() / units, shape.xMax() / units, shape.yMax() / units)
        for key in buckets(box):
            wires[layer][key].append(box)

    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                add_wire(sbox.getTechLayer().getName(), sbox)
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            cuts = defaultdict(int)
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                shifted = odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                if box.getTechLayer().getType() == "CUT":
                    cuts[layer] += 1
                else:
                    add_wire(layer, shifted)
            outline = (sbox.xMin() / units, sbox.yMin() / units, sbox.xMax() / units, sbox.yMax() / units)
            for layer, count in cuts.items():
                record = {"box": outline, "cuts": count, "rows": 0}
                for key in buckets(outline):
                    vias[layer][key].append(record)

    # Block pins take current as plain wires in the solver
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                add_wire(box.getTechLayer().getName(), box)

    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                add_wire(layer.getName(), rect)
    return wires, vias


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def touching(first, second):
    return (first[0] <= second[2] + EPSILON_UM and second[0] <= first[2] + EPSILON_UM
            and first[1] <= second[3] + EPSILON_UM and second[1] <= first[3] + EPSILON_UM)


# Along a straight segment, each stretch counts at the widest shape that
# covers it, and the narrowest stretch sets the width. Segments run across
# abutting pads and fillers, so one shape rarely holds both nodes.
def straight_width(shapes, start, end):
    axis = 0 if abs(start[1] - end[1]) < EPSILON_UM else 1
    level = start[1 - axis]
    low, high = sorted((start[axis], end[axis]))
    keys = set()
    for step in range(int((high - low) / BUCKET_UM) + 2):
        position = min(low + step * BUCKET_UM, high)
        point = (position, level) if axis == 0 else (level, position)
        keys.add((math.floor(point[0] / BUCKET_UM), math.floor(point[1] / BUCKET_UM)))
    spans = set()
    for key in keys:
        for box in shapes.get(key, ()):
            if box[1 - axis] - EPSILON_UM <= level <= box[3 - axis] + EPSILON_UM:
                if box[axis] <= high + EPSILON_UM and box[2 + axis] >= low - EPSILON_UM:
                    spans.add((box[axis], box[2 + axis], box[3 - axis] - box[1 - axis]))
    if not spans:
        return None
    cuts = sorted({low, high} | {edge for span in spans for edge in span[:2] if low < edge < high})
    probes = [(first + second) / 2 for first, second in zip(cuts, cuts[1:])] or [low]
    narrowest = None
    for probe in probes:
        widths = [span[2] for span in spans if span[0] - EPSILON_UM <= probe <= span[1] + EPSILON_UM]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


# A slanted segment joins nodes of two shapes (a cell pin and its rail, a
# stripe and a via): the widest shape that holds both nodes sets the width,
# else the narrower of two touching shapes
def wire_width(shapes, start, end):
    if abs(start[0] - end[0]) < EPSILON_UM or abs(start[1] - end[1]) < EPSILON_UM:
        return straight_width(shapes, start, end)
    nearby = []
    for point in (start, end):
        key = (math.floor(point[0] / BUCKET_UM), math.floor(point[1] / BUCKET_UM))
        nearby.extend(shapes.get(key, ()))
    at_start = [box for box in nearby if distance(start, box) <= EPSILON_UM]
    at_end = [box for box in nearby if distance(end, box) <= EPSILON_UM]
    both = [min(box[2] - box[0], box[3] - box[1]) for box in at_start if box in at_end]
    if both:
        return max(both)
    pairs = [min(first[2] - first[0], first[3] - first[1], second[2] - second[0], second[3] - second[1])
             for first in at_start for second in at_end if touching(first, second)]
    return max(pairs) if pairs else None


def nearest_via(candidates, start, end):
    best = None
    for point in (start, end):
        for column in (-1, 0, 1):
            for row in (-1, 0, 1):
                key = (math.floor(point[0] / BUCKET_UM) + column, math.floor(point[1] / BUCKET_UM) + row)
                for record in candidates.get(key, ()):
                    gap = min(distance(start, record["box"]), distance(end, record["box"]))
                    if best is None or gap < best[0]:
                        best = (gap, record)
    if best is None or best[0] > VIA_REACH_UM:
        return None
    return best[1]


# ----------------------------------------------------------------------------
# Segments of one net
# ----------------------------------------------------------------------------
def read_segments(path):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: missing columns {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        segments = []
        for number, row in enumerate(reader, start=2):
            try:
                fields = [row[position] for position in index]
                segments.append((fields[0].strip(), (float(fields[1]), float(fields[2])),
                                 fields[3].strip(), (float(fields[4]), float(fields[5])), float(fields[6])))
            except (IndexError, ValueError):
                raise CheckError(f"{path}, line {number}: cannot read {row}")
    if not segments:
        raise CheckError(f"{path}: no segments")
    return segments


def check_net(name, segments, order, layers, wires, vias):
    worst = {}
    single = {}
    fallbacks = defaultdict(int)
    over = []

    def judge(layer, ratio, text):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)
        if ratio > 1.0:
            over.append((ratio, layer, text))

    # Via rows first, so that each via knows how many rows share its cuts
    via_rows = []
    for low, start, high, end, current in segments:
        for layer in (low, high):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise CheckError(f"{name}: layer {layer} is not a routing layer of the technology LEF")
        if low == high:
            continue
        first, second = sorted((order.index(low), order.index(high)))
        between = order[first + 1:second]
        if len(between) != 1 or layers[between[0]]["type"] != "CUT":
            raise CheckError(f"{name}: no single cut layer between {low} and {high}")
        cut = between[0]
        record = nearest_via(vias[cut], start, end)
        if record is not None:
            record["rows"] += 1
        via_rows.append((cut, start, end, current, record))

    # A via array reaches the solver as several connections, each taken to
    # carry an equal share of its cuts; an unmatched row gets a single cut
    for cut, start, end, current, record in via_rows:
        if layers[cut]["entries"] is None:
            raise CheckError(f"{cut}: no DCCURRENTDENSITY in the technology LEF")
        if record is None:
            fallbacks[cut] += 1
            cuts = 1.0
        else:
            cuts = record["cuts"] / record["rows"]
        per_cut_ma = abs(current) * 1e3 / cuts
        limit = limit_ma(layers[cut], 0.0)
        single[cut] = max(single.get(cut, 0.0), abs(current) * 1e3 / limit)
        judge(cut, per_cut_ma / limit,
              f"{per_cut_ma:.4f} mA a cut over {cuts:g} cuts at ({start[0]:.3f}, {start[1]:.3f}), limit {limit:g} mA")

    # A segment that no shape holds gets the layer's minimum width
    for low, start, high, end, current in segments:
        if low != high:
            continue
        layer = layers[low]
        if layer["entries"] is None:
            raise CheckError(f"{low}: no DCCURRENTDENSITY in the technology LEF")
        width = wire_width(wires[low], start, end)
        if width is None:
            if layer["min_width"] is None:
                raise CheckError(f"{low}: no WIDTH in the technology LEF")
            fallbacks[low] += 1
            width = layer["min_width"]
        limit = limit_ma(layer, width)
        current_ma = abs(current) * 1e3
        judge(low, current_ma / limit,
              f"{current_ma:.4f} mA in {width:g} um from ({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f}), limit {limit:.4g} mA")
    return worst, single, fallbacks, over


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--nets", nargs="*")
    arguments = parser.parse_args()

    order, layers = read_limits(arguments.lef)
    print(f"limits from {arguments.lef}")
    for name in order:
        layer = layers[name]
        if layer["entries"] is None:
            text = "none"
        elif layer["widths"] is None:
            text = f"{layer['entries'][0]:g} " + ("mA/um" if layer["type"] == "ROUTING" else "mA/cut")
        else:
            text = "by width " + " ".join(f"{w:g}:{e:g}" for w, e in zip(layer["widths"], layer["entries"]))
        print(f"  {name:<10} {layer['type']:<8} {text}")

    if not os.path.isfile(arguments.odb):
        raise CheckError(f"no database at {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Every wired supply net needs its file, and every file present is read
    nets = arguments.nets
    if not nets:
        wired = {net.getName() for net in block.getNets()
                 if net.getSigType() in ("POWER", "GROUND") and net.getSWires()}
        found = {entry[:-len(".current.csv")] for entry in os.listdir(arguments.ir)
                 if entry.endswith(".current.csv")} if os.path.isdir(arguments.ir) else set()
        nets = sorted(wired | found)
    if not nets:
        raise CheckError("no supply net with wiring in the database")

    failed = False
    # Assumed counts the segments that got the minimum width or a single cut.
    # The one-cut column bounds each via row as if one cut carried all of it.
    print(f"\n{'net':<6} {'layer':<10} {'segments':>9} {'assumed':>8} {'worst':>8} {'one cut':>8}  where")
    for name in nets:
        segments = read_segments(os.path.join(arguments.ir, f"{name}.current.csv"))
        wires, vias = net_shapes(block, name, units)
        worst, single, fallbacks, over = check_net(name, segments, order, layers, wires, vias)
        counts = defaultdict(int)
        for low, _, high, _, _ in segments:
            if low == high:
                counts[low] += 1
            else:
                counts[order[min(order.index(low), order.index(high)) + 1]] += 1
        for layer in order:
            if layer in worst:
                ratio, text = worst[layer]
                bound = f"{single[layer]:.4f}" if layer in single else "-"
                print(f"{name:<6} {layer:<10} {counts[layer]:>9} {fallbacks[layer]:>8} {ratio:>8.4f} {bound:>8}  {text}")
        for ratio, layer, text in sorted(over, reverse=True)[:10]:
            print(f"{name}: over the limit on {layer}, ratio {ratio:.3f}: {text}")
        if over:
            failed = True
            print(f"{name}: {len(over)} segments over the limit")

    print("\nEM FAIL" if failed else "\nEM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_em: {error}")
        print("EM FAIL")
        sys.exit(1)
