#!/usr/bin/env python3
# ============================================================================
# pad_table.py  pin list and pin timing of the pad document
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIMING_SCRIPT = os.path.join(REPOSITORY, "scripts", "docs", "pad_timing.tcl")
CONSTRAINTS = os.path.join(REPOSITORY, "constraints", "func.sdc")
CHIP_TOP = os.path.join(REPOSITORY, "rtl", "rochefort_chip.v")
CORNERS = ("slow", "fast")

SIDES = {"n": "north", "e": "east", "s": "south", "w": "west"}
PADS_PER_SIDE = 16

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd":   ("VDD",   "power",  "core"),
    "sg13g2_IOPadVss":   ("VSS",   "ground", "core"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power",  "I/O"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground", "I/O"),
}

# ----------------------------------------------------------------------------
# Board budgets of the specification
# ----------------------------------------------------------------------------

SPI_INPUT_DELAY = 40.0
SPI_OUTPUT_DELAY = 45.0
BIT_CLOCK_PERIOD = 325.52
I2S_INPUT_DELAY = 0.4 * BIT_CLOCK_PERIOD
BUS_VALID_BEFORE = 15.0
BUS_HELD_AFTER = 3.0

OUTPUT_BUS = [f"out_data[{bit}]" for bit in range(14)] + ["out_strobe", "out_sel"]

BUDGET_TEXT = [
    (r"clk_core", "Clock, 8.6806 ns"),
    (r"spi_sclk", "Clock, 100 ns"),
    (r"i2s_\w+_bclk", "Clock, 325.52 ns"),
    (r"out_clk", "Forwarded clock"),
    (r"spi_mosi|spi_cs_n", f"In, {SPI_INPUT_DELAY:.0f} ns after ``spi_sclk``"),
    (r"spi_miso", f"Out, {SPI_OUTPUT_DELAY:.0f} ns before ``spi_sclk``"),
    (r"i2s_\w+_(lrclk|sdata)", f"In, {I2S_INPUT_DELAY:.2f} ns after bit clock"),
    (r"out_data\[\d+\]|out_strobe|out_sel",
     f"Out, {BUS_VALID_BEFORE:.0f} ns before and {BUS_HELD_AFTER:.0f} ns after ``out_clk``"),
    (r"flag_\w+", "Out, 20 ns from the register"),
    (r"rst_n|mute", "Asynchronous, one core period"),
    (r"test_mode|scan_en", "Tied low"),
    (r"scan_in\[\d+\]", "Idle, 0 ns to ``core_clk``"),
    (r"scan_out\[\d+\]", "Idle, 20 ns from the register"),
]

# Interfaces that share their board budget with the package leads
INTERFACES = [
    ("SPI input", ["spi_mosi", "spi_cs_n"], "spi_sclk", SPI_INPUT_DELAY, "in"),
    ("SPI output", ["spi_miso"], "spi_sclk", SPI_OUTPUT_DELAY, "out"),
    ("I2S AM input", ["i2s_am_lrclk", "i2s_am_sdata"], "i2s_am_bclk", I2S_INPUT_DELAY, "in"),
    ("I2S DRM input", ["i2s_drm_lrclk", "i2s_drm_sdata"], "i2s_drm_bclk", I2S_INPUT_DELAY, "in"),
]

# ----------------------------------------------------------------------------
# Package lead estimate
# ----------------------------------------------------------------------------

# Estimates for a typical 64-pin QFP of 10 x 10 mm with 0.5 mm lead pitch, not
# from a package drawing. The path is bond wire and lead frame, from the die's
# bond pad to the board joint.
LEAD_LENGTH_CENTRE = 4.5
LEAD_LENGTH_CORNER = 6.0
LEAD_INDUCTANCE_PER_MM = 0.8
LEAD_CAPACITANCE_PER_MM = 0.1


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_statements(handle, end_keyword):
    statement = []
    for line in handle:
        text = line.strip()
        if text.startswith("END " + end_keyword):
            return
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []


def net_connections(handle, end_keyword):
    """Connections of each net, read up to its first option."""
    name = None
    connections = []
    reading = False
    for line in handle:
        text = line.strip()
        if text.startswith("END " + end_keyword):
            break
        if text.startswith("- "):
            if name is not None:
                yield name, connections
            fields = text.split(None, 2)
            name = fields[1]
            connections = []
            reading = True
            text = fields[2] if len(fields) > 2 else ""
        if not reading:
            continue
        head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
        connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
        if len(head) > 1:
            reading = False
    if name is not None:
        yield name, connections


def read_layout(path):
    layout = {"components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                for statement in read_statements(handle, "COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+)", statement)
                    if not match or not match.group(2).startswith("sg13g2_IOPad"):
                        continue
                    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    layout["components"][match.group(1)] = {
                        "cell": match.group(2),
                        "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                    }
            elif line.startswith("PINS"):
                for statement in read_statements(handle, "PINS"):
                    match = re.match(r"- (\S+) .*?\+ DIRECTION (\S+).*?\+ USE (\S+)", statement)
                    if match:
                        layout["pins"][match.group(1)] = {
                            "direction": match.group(2).lower(), "use": match.group(3)}
            elif line.startswith("SPECIALNETS") or line.startswith("NETS"):
                keyword = line.split()[0]
                for name, connections in net_connections(handle, keyword):
                    layout["nets"].setdefault(name, []).extend(connections)
    for key in ("dbu", "die"):
        if key not in layout:
            raise TableError(f"{path}: no {key} in the DEF")
    return layout


def cell_sizes():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_io.lef")
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def chip_pads():
    pads = {}
    with open(CHIP_TOP) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_IOPad\w+)\s+(u_pad_\w+)", line)
            if match:
                pads[match.group(2)] = match.group(1)
    if not pads:
        raise TableError(f"{CHIP_TOP}: no pad instances")
    return pads


def placed_side(place, cell, layout, sizes):
    x, y, orientation = place
    dbu = layout["dbu"]
    width, height = sizes[cell]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    centre_x = x / dbu + width / 2
    centre_y = y / dbu + height / 2
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in layout["die"]]
    distances = {
        "north": die_y1 - centre_y, "south": centre_y - die_y0,
        "east": die_x1 - centre_x, "west": centre_x - die_x0,
    }
    side = min(distances, key=distances.get)
    along = centre_x if side in ("north", "south") else centre_y
    return side, along


def pin_list(layout):
    """Every pad in package order, with its pin number and ring slot."""
    errors = []
    sizes = cell_sizes()
    expected = chip_pads()
    placed = layout["components"]

    for name, cell in sorted(expected.items()):
        if name not in placed:
            errors.append(f"pad {name} ({cell}) is missing from the layout")
        elif placed[name]["cell"] != cell:
            errors.append(f"pad {name} is {placed[name]['cell']} in the layout, {cell} in the chip top")
        elif placed[name]["place"] is None:
            errors.append(f"pad {name} is not placed")
    for name in sorted(set(placed) - set(expected)):
        errors.append(f"pad {name} in the layout is not in the chip top")
    if errors:
        raise TableError("\n".join(errors))

    port_of_pad = {}
    for net, connections in layout["nets"].items():
        ports = [pin for instance, pin in connections if instance == "PIN"]
        for instance, pin in connections:
            if instance in placed and pin == "pad":
                port_of_pad.setdefault(instance, []).extend(ports)

    sides = {side: [] for side in SIDES.values()}
    for name, component in placed.items():
        cell = component["cell"]
        side, along = placed_side(component["place"], cell, layout, sizes)
        match = re.match(r"u_pad_([nesw])_", name)
        if not match:
            errors.append(f"pad {name} names no side")
        elif SIDES[match.group(1)] != side:
            errors.append(f"pad {name} is named for the {SIDES[match.group(1)]} side but placed on the {side}")

        ports = port_of_pad.get(name, [])
        if cell in SUPPLY_CELLS:
            signal, direction, domain = SUPPLY_CELLS[cell]
            if ports:
                errors.append(f"supply pad {name} reaches port {ports[0]}")
        else:
            if len(ports) != 1:
                errors.append(f"signal pad {name} reaches {len(ports)} ports")
                continue
            signal = ports[0]
            direction = "in" if layout["pins"][signal]["direction"] == "input" else "out"
            domain = "I/O"
        sides[side].append({"instance": name, "cell": cell, "signal": signal, "direction": direction,
                            "domain": domain, "side": side, "along": along})

    for side, pads in sides.items():
        if len(pads) != PADS_PER_SIDE:
            errors.append(f"{side} side holds {len(pads)} pads, not {PADS_PER_SIDE}")
    signal_ports = {name for name, pin in layout["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    padded = {pad["signal"] for pads in sides.values() for pad in pads if pad["cell"] not in SUPPLY_CELLS}
    for port in sorted(signal_ports - padded):
        errors.append(f"port {port} reaches no pad")
    if errors:
        raise TableError("\n".join(errors))

    # Ring order: north and south west to east, east and west south to north
    for pads in sides.values():
        pads.sort(key=lambda pad: pad["along"])
        for slot, pad in enumerate(pads):
            pad["slot"] = slot

    # Pin 1 is the northernmost pad of the west side, and numbers run
    # anticlockwise seen from the top
    package = (list(reversed(sides["west"])) + sides["south"] + sides["east"]
               + list(reversed(sides["north"])))
    for number, pad in enumerate(package, start=1):
        pad["pin"] = number
    return package


# ----------------------------------------------------------------------------
# Timing runs
# ----------------------------------------------------------------------------

def layout_stamp(def_path):
    inputs = [def_path, TIMING_SCRIPT, CONSTRAINTS, os.path.join(REPOSITORY, "scripts", "read_stage.tcl")]
    return {path: [os.path.getsize(path), os.stat(path).st_mtime_ns] for path in inputs}


def run_corner(corner, def_path, work, threads):
    table = os.path.join(work, f"timing_{corner}.tsv")
    stamp_path = os.path.join(work, f"timing_{corner}.stamp")
    stamp = layout_stamp(def_path)
    if os.path.exists(table) and os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            if json.load(handle) == stamp:
                return table

    for path in (table, stamp_path):
        if os.path.exists(path):
            os.remove(path)

    environment = dict(os.environ)
    for name in ("LAYOUT_DB", "LAYOUT_EXTRACT"):
        environment.pop(name, None)
    environment.update(LAYOUT_DEF=os.path.abspath(def_path), LAYOUT_SDC=CONSTRAINTS,
                       LAYOUT_CORNER=corner, PAD_TIMING_OUT=os.path.abspath(table))
    log = os.path.join(work, f"timing_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), TIMING_SCRIPT],
            env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0 or not os.path.exists(table):
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise TableError(f"timing run at the {corner} corner failed (log {log}):\n" + "".join(tail))
    with open(stamp_path, "w") as handle:
        json.dump(stamp, handle)
    return table


def read_timing(path):
    rows = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        for key in ("setup", "hold", "rise_delay", "fall_delay", "rise_delay_more", "fall_delay_more"):
            row[key] = None if row[key] == "-" else float(row[key])
        rows[row["port"]] = row
    return rows


# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

def lead_length(slot):
    offset = abs(slot - (PADS_PER_SIDE - 1) / 2)
    fraction = (offset - 0.5) / ((PADS_PER_SIDE - 2) / 2)
    return LEAD_LENGTH_CENTRE + (LEAD_LENGTH_CORNER - LEAD_LENGTH_CENTRE) * fraction


def flight_time(length):
    inductance = LEAD_INDUCTANCE_PER_MM * length * 1e-9
    capacitance = LEAD_CAPACITANCE_PER_MM * length * 1e-12
    return math.sqrt(inductance * capacitance) * 1e9


def lead_delay(pad, timing):
    """Lead delay at one corner: flight time, and for an output the pad's
    extra delay into the lead's capacitance."""
    length = lead_length(pad["slot"])
    delay = flight_time(length)
    if pad["direction"] == "out":
        row = timing[pad["signal"]]
        slope = max(row["rise_delay_more"] - row["rise_delay"], row["fall_delay_more"] - row["fall_delay"])
        delay += slope * LEAD_CAPACITANCE_PER_MM * length
    return delay


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def render(header, rows, align=None):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value, digits=2):
    if value is None:
        return "none"
    text = f"{value:,.{digits}f}"
    return text.replace("-", "\u2212")


def budget_text(signal):
    for pattern, text in BUDGET_TEXT:
        if re.fullmatch(pattern, signal):
            return text
    raise TableError(f"no budget is written for port {signal}")


def pin_table(package):
    rows = []
    for pad in package:
        signal = pad["signal"] if pad["cell"] in SUPPLY_CELLS else f"``{pad['signal']}``"
        rows.append([str(pad["pin"]), pad["side"], f"``{pad['instance']}``", pad["cell"],
                     signal, pad["direction"], pad["domain"]])
    return render(["Pin", "Side", "Pad instance", "Pad cell", "Signal", "Direction", "Domain"], rows)


def timing_table(package, timing):
    rows = []
    for pad in package:
        if pad["cell"] in SUPPLY_CELLS:
            continue
        signal = pad["signal"]
        cells = [str(pad["pin"]), f"``{signal}``", budget_text(signal)]
        for corner in CORNERS:
            row = timing[corner][signal]
            cells.append(f"{row['rise_delay']:.2f} / {row['fall_delay']:.2f}")
        for corner in CORNERS:
            row = timing[corner][signal]
            if row["kind"] == "clock":
                cells += ["clock", "clock"]
            elif row["kind"] == "constant":
                cells += ["tied", "tied"]
            else:
                cells += [number(row["setup"]), number(row["hold"])]
        rows.append(cells)
    header = ["Pin", "Signal", "Budget at the pin", "Pad slow", "Pad fast",
              "Setup slow", "Hold slow", "Setup fast", "Hold fast"]
    return render(header, rows)


def worst_table(package, timing):
    rows = []
    for corner in CORNERS:
        cells = [corner]
        for check in ("setup", "hold"):
            timed = [(timing[corner][pad["signal"]][check], pad["signal"]) for pad in package
                     if pad["cell"] not in SUPPLY_CELLS and timing[corner][pad["signal"]][check] is not None]
            slack, signal = min(timed)
            cells += [f"``{signal}``", number(slack)]
        rows.append(cells)
    return render(["Corner", "Worst setup pin", "Setup (ns)", "Worst hold pin", "Hold (ns)"], rows)


def verdict(found):
    if not found:
        return "No pin misses at either corner."
    return "These pins miss:\n\n" + "\n".join(f"- {miss}" for miss in found)


def misses(package, timing):
    found = []
    for corner in CORNERS:
        for pad in package:
            if pad["cell"] in SUPPLY_CELLS:
                continue
            row = timing[corner][pad["signal"]]
            for check in ("setup", "hold"):
                if row[check] is not None and row[check] < 0:
                    found.append(f"``{pad['signal']}``, {check} at the {corner} corner, "
                                 f"{number(row[check], 3)} ns")
            if row["kind"] == "untimed":
                found.append(f"``{pad['signal']}`` has no timed path at the {corner} corner")
    return found


def lead_table(package, timing):
    centre_slot = PADS_PER_SIDE // 2
    corner_slot = 0
    outputs = [pad for pad in package if pad["direction"] == "out"]
    rows = []
    for name, centre, corner, unit, digits in [
            ("Path length", LEAD_LENGTH_CENTRE, LEAD_LENGTH_CORNER, "mm", 1),
            ("Inductance", LEAD_INDUCTANCE_PER_MM * LEAD_LENGTH_CENTRE,
             LEAD_INDUCTANCE_PER_MM * LEAD_LENGTH_CORNER, "nH", 1),
            ("Capacitance", LEAD_CAPACITANCE_PER_MM * LEAD_LENGTH_CENTRE,
             LEAD_CAPACITANCE_PER_MM * LEAD_LENGTH_CORNER, "pF", 2),
            ("Flight time", flight_time(LEAD_LENGTH_CENTRE), flight_time(LEAD_LENGTH_CORNER), "ns", 3)]:
        rows.append([name, f"{centre:.{digits}f} {unit}", f"{corner:.{digits}f} {unit}"])

    # The slowest output pad, moved to the centre and to a corner slot
    for corner in CORNERS:
        delays = []
        for slot in (centre_slot, corner_slot):
            delays.append(max(lead_delay(dict(pad, slot=slot), timing[corner]) for pad in outputs))
        rows.append([f"Output lead delay, {corner}"] + [f"{delay:.3f} ns" for delay in delays])
    return render(["Quantity", "Centre lead", "Corner lead"], rows)


def budget_table(package, timing):
    by_signal = {pad["signal"]: pad for pad in package if pad["cell"] not in SUPPLY_CELLS}
    slow = timing["slow"]
    rows = []

    def hold_slack(signals):
        return min((timing[corner][signal]["hold"], signal) for corner in CORNERS for signal in signals
                   if timing[corner][signal]["hold"] is not None)

    for name, data, reference, budget, direction in INTERFACES:
        clock = lead_delay(by_signal[reference], slow)
        if direction == "in":
            share, signal = max((lead_delay(by_signal[signal], slow) - clock, signal) for signal in data)
            hold_share = max(clock - lead_delay(by_signal[signal], slow) for signal in data)
        else:
            share, signal = max((lead_delay(by_signal[signal], slow) + clock, signal) for signal in data)
            hold_share = 0.0
        share = max(share, 0.0)
        rows.append([name, "Board budget", f"``{signal}``", number(budget, 3), number(share, 3),
                     number(budget - share, 3)])
        hold, signal = hold_slack(data)
        hold_share = max(hold_share, 0.0)
        rows.append(["", "Hold slack", f"``{signal}``", number(hold, 3), number(hold_share, 3),
                     number(hold - hold_share, 3)])

    for check, label in (("setup", "Setup slack"), ("hold", "Hold slack")):
        worst = None
        for corner in CORNERS:
            clock = lead_delay(by_signal["out_clk"], timing[corner])
            for signal in OUTPUT_BUS:
                slack = timing[corner][signal][check]
                skew = lead_delay(by_signal[signal], timing[corner]) - clock
                share = skew if check == "setup" else -skew
                left = slack - max(share, 0.0)
                if worst is None or left < worst[2]:
                    worst = (slack, max(share, 0.0), left, signal)
        rows.append(["Output bus" if check == "setup" else "", label, f"``{worst[3]}``",
                     number(worst[0], 3), number(worst[1], 3), number(worst[2], 3)])
    header = ["Interface", "Check", "Worst pin", "At the pins (ns)", "Package (ns)", "Left (ns)"]
    return render(header, rows)


def skew_table(package, timing):
    by_signal = {pad["signal"]: pad for pad in package if pad["cell"] not in SUPPLY_CELLS}
    clock_pad = by_signal["out_clk"]
    rows = []
    for pad in package:
        if pad["signal"] not in OUTPUT_BUS and pad is not clock_pad:
            continue
        offset = abs(pad["slot"] - (PADS_PER_SIDE - 1) / 2)
        delay = lead_delay(pad, timing["slow"])
        cells = [str(pad["pin"]), f"``{pad['signal']}``", pad["side"], f"{offset:.1f}",
                 f"{lead_length(pad['slot']):.2f}", f"{delay:.3f}"]
        if pad is clock_pad:
            cells += ["reference", "", ""]
        else:
            setups = []
            holds = []
            for corner in CORNERS:
                skew = lead_delay(pad, timing[corner]) - lead_delay(clock_pad, timing[corner])
                setups.append(timing[corner][pad["signal"]]["setup"] - skew)
                holds.append(timing[corner][pad["signal"]]["hold"] + skew)
            skew = delay - lead_delay(clock_pad, timing["slow"])
            cells += [number(skew, 3), number(min(setups)), number(min(holds))]
        rows.append(cells)
    header = ["Pin", "Signal", "Side", "Slots from centre", "Length (mm)", "Lead (ns)",
              "Skew to out_clk (ns)", "Setup at board", "Hold at board"]
    return render(header, rows)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def replace_block(text, name, content):
    pattern = re.compile(rf"(\.\. begin pad_table {name}\n)(.*?)(\.\. end pad_table {name}\n)", re.S)
    if not pattern.search(text):
        raise TableError(f"the document has no block '{name}'")
    return pattern.sub(lambda match: match.group(1) + "\n" + content + "\n\n" + match.group(3), text)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the pad document.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(REPOSITORY, "build", "layout", "final.def"))
    parser.add_argument("--doc", default=os.path.join(REPOSITORY, "doc", "pads.rst"))
    parser.add_argument("--work", required=True, help="folder for the timing runs")
    parser.add_argument("--commit", help="commit of the layout (default: the repository's last)")
    parser.add_argument("--threads", type=int, default=2, help="threads of each corner's run")
    args = parser.parse_args()

    try:
        commit = args.commit or subprocess.run(
            ["git", "-C", REPOSITORY, "log", "-1", "--format=%h"],
            check=True, capture_output=True, text=True).stdout.strip()
        package = pin_list(read_layout(args.def_path))

        os.makedirs(args.work, exist_ok=True)
        with ThreadPoolExecutor(len(CORNERS)) as pool:
            tables = list(pool.map(lambda corner: run_corner(corner, args.def_path, args.work, args.threads),
                                   CORNERS))
        timing = {corner: read_timing(table) for corner, table in zip(CORNERS, tables)}
        for corner in CORNERS:
            signals = {pad["signal"] for pad in package if pad["cell"] not in SUPPLY_CELLS}
            if set(timing[corner]) != signals:
                raise TableError(f"the {corner} timing run and the layout list different signal pins")

        with open(args.doc) as handle:
            text = handle.read()
        stamp = textwrap.fill(f"The tables of this document were written by ``scripts/docs/pad_table.py`` "
                              f"from the routed layout of commit ``{commit}``.", 79)
        found = misses(package, timing)
        for name, content in [("stamp", stamp), ("pins", pin_table(package)),
                              ("timing", timing_table(package, timing)),
                              ("worst", worst_table(package, timing)), ("misses", verdict(found)),
                              ("leads", lead_table(package, timing)),
                              ("budgets", budget_table(package, timing)),
                              ("skew", skew_table(package, timing))]:
            text = replace_block(text, name, content)
        with open(args.doc, "w") as handle:
            handle.write(text)
    except TableError as error:
        print(f"pad_table: {error}", file=sys.stderr)
        return 1

    for miss in found:
        print(f"pad_table: miss: {miss}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
