#!/usr/bin/env python3
# ============================================================================
# wire_compare.py : routed wire length of two layouts by net group
# ============================================================================

import argparse
import bisect
import re
import sys

GROUPS = [
    ("clock",      "name", r"clknet|clk|_clock_(leaf|stage)_net"),
    ("scan",       "pins", r"^(SCD|SCE)$"),
    ("bank_port",  "name", r"u_fft\.g_port"),
    ("butterfly",  "name", r"u_fft\.u_butterfly"),
    ("fft_other",  "name", r"u_fft\."),
    ("framer",     "name", r"u_frm\."),
    ("clipping",   "name", r"u_clip\."),
    ("core_other", "name", r"u_core\."),
    ("spare",      "name", r"spare_"),
    ("repair",     "name", r"^net\d+$"),
    ("other",      "rest", r""),
]
GROUP_NAMES = [group for group, kind, pattern in GROUPS]
RULES = [(group, kind, re.compile(pattern)) for group, kind, pattern in GROUPS if kind != "rest"]

# Repair nets are also recognised by their driver, the X or Y pin of a
# buffer the timing repair or an ECO split created.
REPAIR_CELL = re.compile(r"^(max_cap|load_slew|hold|split|rebuffer)\d+$|^eco\d+_split_\d+$")
REPAIR_PINS = ("X", "Y")

DETOUR_RATIO = 2.0
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ONE_VALUE = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN",
             "ESTCAP", "FREQUENCY", "XTALK", "SHIELDNET")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
VIA_NAME = re.compile(r"^[A-Za-z_][^\s()*;]*$")


class DefError(Exception):
    pass


class EntryError(Exception):
    def __init__(self, message, position):
        super().__init__(message)
        self.position = position


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"{where}: '{word}' is not an integer") from None


class Net:
    __slots__ = ("group", "routed", "hpwl", "signature")

    def __init__(self, group, routed, hpwl, signature):
        self.group = group
        self.routed = routed
        self.hpwl = hpwl
        self.signature = signature


# ----------------------------------------------------------------------------
# Net groups
# ----------------------------------------------------------------------------
def classify(name, pins, drivers):
    for group, kind, pattern in RULES:
        if kind == "name" and pattern.search(name):
            return group
        if kind == "pins" and any(pattern.match(pin) for pin in pins):
            return group
    if any(REPAIR_CELL.match(instance) for instance in drivers):
        return "repair"
    return "other"


# ----------------------------------------------------------------------------
# Routing of one net entry
# ----------------------------------------------------------------------------
def coordinate(token, previous, position):
    if token == "*":
        if previous is None:
            raise EntryError("'*' in the first point of a path", position)
        return previous
    try:
        return int(token)
    except ValueError:
        raise EntryError(f"bad coordinate '{token}'", position) from None


def point(tokens, index, x, y):
    if tokens[index] != "(":
        raise EntryError(f"expected '(' but found '{tokens[index]}'", index)
    if tokens[index + 3] == ")":
        close = index + 3
    elif tokens[index + 4] == ")":
        coordinate(tokens[index + 3], 0, index + 3)
        close = index + 4
    else:
        raise EntryError("point is not ( x y [extension] )", index)
    return (coordinate(tokens[index + 1], x, index + 1),
            coordinate(tokens[index + 2], y, index + 2), close + 1)


def route(tokens, index, end, layers):
    length = 0
    while True:
        layer = tokens[index]
        if not VIA_NAME.match(layer):
            raise EntryError(f"expected a layer name but found '{layer}'", index)
        index += 1
        if tokens[index] == "TAPER":
            index += 1
        elif tokens[index] == "TAPERRULE":
            index += 2
        if tokens[index] == "STYLE":
            index += 2
        if tokens[index] == "MASK":
            index += 2
        x, y, index = point(tokens, index, None, None)
        path = 0
        while index < end:
            token = tokens[index]
            if token == "(":
                next_x, next_y, index = point(tokens, index, x, y)
                path += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
            elif token == "NEW" or token == "+":
                break
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise EntryError("RECT is not ( dx1 dy1 dx2 dy2 )", index)
                for offset in range(2, 6):
                    coordinate(tokens[index + offset], None, index + offset)
                index += 7
            elif token == "VIRTUAL":
                x, y, index = point(tokens, index + 1, x, y)
            elif token == "MASK":
                coordinate(tokens[index + 1], None, index + 1)
                index += 2
            elif VIA_NAME.match(token):
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
            else:
                raise EntryError(f"unexpected '{token}' in a path", index)
        layers[layer] = layers.get(layer, 0) + path
        length += path
        if index >= end or tokens[index] == "+":
            return index, length
        index += 1


def parse_net(tokens, places, layers):
    end = len(tokens) - 1
    if end < 2 or tokens[0] != "-":
        raise EntryError("net entry does not start with '- name'", 0)
    name = tokens[1]
    index = 2
    pins = []
    drivers = []
    connections = []
    low_x = low_y = high_x = high_y = None
    while index < end and tokens[index] == "(":
        try:
            close = tokens.index(")", index, end)
        except ValueError:
            raise EntryError("connection without ')'", index) from None
        if close - index < 3:
            raise EntryError("connection is not ( instance pin )", index)
        instance, pin = tokens[index + 1], tokens[index + 2]
        pins.append(pin)
        if "." in instance:
            connections.append((instance, pin))
        if instance != "PIN" and instance != "*":
            if instance not in places:
                raise EntryError(f"instance '{instance}' is not in COMPONENTS", index + 1)
            location = places[instance]
            if location is not None:
                x, y = location
                if low_x is None:
                    low_x = high_x = x
                    low_y = high_y = y
                else:
                    low_x, high_x = min(low_x, x), max(high_x, x)
                    low_y, high_y = min(low_y, y), max(high_y, y)
            if pin in REPAIR_PINS:
                drivers.append(instance)
        index = close + 1

    length = 0
    while index < end:
        if tokens[index] != "+":
            raise EntryError(f"expected '+' but found '{tokens[index]}'", index)
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTING:
            if index < end and tokens[index] != "+":
                index, wire = route(tokens, index, end, layers)
                length += wire
        elif keyword == "SHIELD":
            # Shield wire belongs to the shield net, so it is parsed but not counted
            index, wire = route(tokens, index + 1, end, {})
        elif keyword in ONE_VALUE:
            index += 1
        elif keyword == "PROPERTY":
            while index < end and tokens[index] != "+":
                index += 1
        else:
            raise EntryError(f"unsupported net option '+ {keyword}'", index - 1)

    hpwl = None if low_x is None else (high_x - low_x) + (high_y - low_y)
    return name, Net(classify(name, pins, drivers), length, hpwl,
                     hash(frozenset(connections)) if connections else None)


# ----------------------------------------------------------------------------
# One DEF, streamed
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.declared = None
        self.places = {}
        self.nets = {}
        self.layers = {}

    def statements(self, lines, closing):
        # Each statement comes with (token index, line number) marks for messages
        tokens = []
        marks = []
        for number, line in lines:
            if "#" in line:
                line = line[:line.index("#")]
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                if words[1:2] != [closing]:
                    raise DefError(f"{self.path}:{number}: '{' '.join(words[:2])}' before END {closing}")
                return
            if words[0] == "END" and words[1:2] == [closing]:
                raise DefError(f"{self.path}:{number}: END {closing} inside an unfinished entry "
                               f"(entry began at line {marks[0][1]})")
            if tokens and words[0] == "-":
                raise DefError(f"{self.path}:{number}: new entry before the ';' of the entry "
                               f"that began at line {marks[0][1]}")
            marks.append((len(tokens), number))
            tokens.extend(words)
            while ";" in tokens:
                stop = tokens.index(";")
                yield tokens[:stop + 1], marks
                tokens = tokens[stop + 1:]
                marks = [(0, number)] if tokens else []
        where = f"entry began at line {marks[0][1]}" if marks else "no END line"
        raise DefError(f"{self.path}: end of file inside the {closing} section ({where})")

    def read_components(self, lines):
        for tokens, marks in self.statements(lines, "COMPONENTS"):
            if tokens[0] != "-" or len(tokens) < 3:
                raise DefError(f"{self.path}:{marks[0][1]}: component entry does not start with '- name'")
            found = PLACEMENT.search(" ".join(tokens))
            self.places[tokens[1]] = (int(found.group(1)), int(found.group(2))) if found else None

    def read_nets(self, lines):
        for tokens, marks in self.statements(lines, "NETS"):
            try:
                name, net = parse_net(tokens, self.places, self.layers)
            except (EntryError, IndexError) as error:
                position = error.position if isinstance(error, EntryError) else len(tokens) - 1
                starts = [mark[0] for mark in marks]
                line = marks[max(bisect.bisect_right(starts, position) - 1, 0)][1]
                message = str(error) if isinstance(error, EntryError) else "entry ends early"
                raise DefError(f"{self.path}:{line}: net '{tokens[1] if len(tokens) > 1 else '?'}': "
                               f"{message}") from None
            if name in self.nets:
                raise DefError(f"{self.path}:{marks[0][1]}: net '{name}' appears twice")
            self.nets[name] = net

    def skip(self, lines, closing):
        for number, line in lines:
            words = line.split()
            if words[:2] == ["END", closing]:
                return
        raise DefError(f"{self.path}: end of file inside the {closing} section")

    def read(self):
        with open(self.path, encoding="latin-1") as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "DESIGN":
                    self.design = words[1] if len(words) > 1 else None
                elif key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        raise DefError(f"{self.path}:{number}: bad UNITS line")
                    self.units = integer(words[3], f"{self.path}:{number}")
                elif key == "DIEAREA":
                    while ";" not in words:
                        number, line = next(lines, (number, ";"))
                        words += line.split()
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise DefError(f"{self.path}:{number}: bad DIEAREA line")
                    x_values, y_values = numbers[0::2], numbers[1::2]
                    self.die = (min(x_values), min(y_values), max(x_values), max(y_values))
                elif key == "COMPONENTS":
                    self.read_components(lines)
                elif key in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS",
                             "PROPERTYDEFINITIONS"):
                    self.skip(lines, key)
                elif key == "NETS":
                    self.declared = integer(words[1] if len(words) > 1 else "", f"{self.path}:{number}")
                    self.read_nets(lines)

        if self.declared is None:
            raise DefError(f"{self.path}: no NETS section")
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise DefError(f"{self.path}: no DIEAREA")
        if len(self.nets) != self.declared:
            raise DefError(f"{self.path}: NETS declares {self.declared} nets but holds {len(self.nets)}")
        return self

    def um(self, value):
        return value / self.units

    def total(self):
        return self.um(sum(net.routed for net in self.nets.values()))


# ----------------------------------------------------------------------------
# Text tables
# ----------------------------------------------------------------------------
def table(headers, rows, align=None):
    align = align or "<" + ">" * (len(headers) - 1)
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    def line(cells):
        return "  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(cells, align, widths)).rstrip()
    return [line(headers), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def title(text):
    return ["", text, "-" * len(text)]


def length(value):
    return f"{value:.1f}"


def percent(change, reference):
    return f"{100.0 * change / reference:+.1f}" if reference else "-"


def ratio(net):
    return net.routed / net.hpwl if net.hpwl else None


def tally(layout):
    count = dict.fromkeys(GROUP_NAMES, 0)
    wire = dict.fromkeys(GROUP_NAMES, 0)
    for net in layout.nets.values():
        count[net.group] += 1
        wire[net.group] += net.routed
    return count, wire


def registers(before, after):
    if before.signature is None and after.signature is None:
        return "none"
    return "same" if before.signature == after.signature else "changed"


def ratio_text(net):
    value = ratio(net)
    return "-" if value is None else f"{value:.2f}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(base, new, top):
    heading = "Routed wire length by net group"
    out = [heading, "=" * len(heading), f"base  {base.path}", f"new   {new.path}"]
    base_total, new_total = base.total(), new.total()

    # Layouts
    out += title("Layouts")
    labels = ["design", "DEF units per um", "die (um)", "die area (mm2)", "nets", "nets with wire",
              "routed length (um)", "wire per die area (um/um2)"]
    columns = []
    for layout in (base, new):
        width = layout.um(layout.die[2] - layout.die[0])
        height = layout.um(layout.die[3] - layout.die[1])
        columns.append([layout.design or "-", layout.units, f"{width:.2f} x {height:.2f}",
                        f"{width * height / 1e6:.3f}", len(layout.nets),
                        sum(1 for net in layout.nets.values() if net.routed),
                        length(layout.total()), f"{layout.total() / (width * height):.4f}"])
    out += table(["", "base", "new"], [list(row) for row in zip(labels, *columns)])
    out.append(f"routed length change {new_total - base_total:+.1f} um "
               f"({percent(new_total - base_total, base_total)} %)")

    # Layers
    out += title("Routed length by layer (um)")
    rows = []
    for layer in sorted(set(base.layers) | set(new.layers)):
        before, after = base.um(base.layers.get(layer, 0)), new.um(new.layers.get(layer, 0))
        rows.append([layer, length(before), length(after), f"{after - before:+.1f}", percent(after - before, before)])
    out += table(["layer", "base", "new", "change", "%"], rows)

    # Groups
    out += title("Net groups (first match wins, in this order)")
    rows = []
    for group, kind, pattern in GROUPS:
        if kind == "name":
            rule = f"net name matches /{pattern}/"
        elif kind == "pins":
            rule = f"a connection pin matches /{pattern}/"
        else:
            rule = "every remaining net"
        if group == "repair":
            rule += f", or pin {' or '.join(REPAIR_PINS)} of an instance matching /{REPAIR_CELL.pattern}/"
        rows.append([group, rule])
    out += table(["group", "rule"], rows, "<<")

    out += title("Routed length by net group (um)")
    base_count, base_wire = tally(base)
    new_count, new_wire = tally(new)
    change_total = new_total - base_total
    rows = []
    for group in GROUP_NAMES:
        before, after = base.um(base_wire[group]), new.um(new_wire[group])
        rows.append([group, base_count[group], length(before), new_count[group], length(after),
                     f"{after - before:+.1f}", percent(after - before, before),
                     percent(after - before, change_total) if change_total else "-"])
    rows.append(["total", len(base.nets), length(base_total), len(new.nets), length(new_total),
                 f"{change_total:+.1f}", percent(change_total, base_total), "+100.0" if change_total else "-"])
    out += table(["group", "base nets", "base", "new nets", "new", "change", "%", "% of change"], rows)

    # Matched nets
    common = sorted(set(base.nets) & set(new.nets))
    out += title("Nets matched by name, by their group in the new layout (um)")
    rows = []
    for group in GROUP_NAMES + ["total"]:
        chosen = [name for name in common if group == "total" or new.nets[name].group == group]
        before = base.um(sum(base.nets[name].routed for name in chosen))
        after = new.um(sum(new.nets[name].routed for name in chosen))
        grown = sum(max(new.um(new.nets[name].routed) - base.um(base.nets[name].routed), 0.0) for name in chosen)
        only_base = [net for name, net in base.nets.items()
                     if name not in new.nets and (group == "total" or net.group == group)]
        only_new = [net for name, net in new.nets.items()
                    if name not in base.nets and (group == "total" or net.group == group)]
        rows.append([group, len(chosen), length(before), length(after), f"{after - before:+.1f}", length(grown),
                     len(only_base), length(base.um(sum(net.routed for net in only_base))),
                     len(only_new), length(new.um(sum(net.routed for net in only_new)))])
    out += table(["group", "matched", "base", "new", "change", "sum of growth",
                  "base only nets", "base only", "new only nets", "new only"], rows)
    out.append("Gate, repair and clock tree names are numbered afresh by every run, so a matched name")
    out.append("can stand for a different net. Only the pins of named registers (instance names holding")
    out.append("a '.') are comparable, and the matched nets split by those pins as follows.")
    rows = []
    for label in ("same", "changed", "none"):
        chosen = [name for name in common if registers(base.nets[name], new.nets[name]) == label]
        before = base.um(sum(base.nets[name].routed for name in chosen))
        after = new.um(sum(new.nets[name].routed for name in chosen))
        rows.append([label, len(chosen), length(before), length(after), f"{after - before:+.1f}",
                     percent(after - before, before)])
    out += table(["register pins", "nets", "base", "new", "change", "%"], rows)

    # Largest growth
    out += title(f"Largest growth of matched nets, top {top}, group in the new layout (um)")
    growth = sorted(common, key=lambda name: (-(new.um(new.nets[name].routed) - base.um(base.nets[name].routed)), name))
    rows = []
    for rank, name in enumerate(growth[:top], 1):
        before, after = base.nets[name], new.nets[name]
        rows.append([rank, name, after.group, length(base.um(before.routed)), length(new.um(after.routed)),
                     f"{new.um(after.routed) - base.um(before.routed):+.1f}",
                     "-" if before.hpwl is None else length(base.um(before.hpwl)),
                     "-" if after.hpwl is None else length(new.um(after.hpwl)),
                     ratio_text(before), ratio_text(after),
                     registers(before, after)])
    out += table(["#", "net", "group", "base", "new", "growth", "base hpwl", "new hpwl",
                  "base ratio", "new ratio", "register pins"], rows, ">" + "<<" + ">" * 7 + "<")

    # Detours
    out += title(f"Detours, nets with routed length over {DETOUR_RATIO:g} x HPWL (um)")
    rows = []
    for group in GROUP_NAMES + ["total"]:
        row = [group]
        for layout, total in ((base, base_total), (new, new_total)):
            chosen = [net for net in layout.nets.values()
                      if (group == "total" or net.group == group) and (ratio(net) or 0) > DETOUR_RATIO]
            wire = layout.um(sum(net.routed for net in chosen))
            row += [len(chosen), length(wire), f"{100.0 * wire / total:.1f}" if total else "-"]
        rows.append(row)
    out += table(["group", "base nets", "base", "base % of wire", "new nets", "new", "new % of wire"], rows)
    for layout, label in ((base, "base"), (new, "new")):
        unmeasured = [net for net in layout.nets.values() if net.hpwl is None or net.hpwl == 0]
        out.append(f"{label}: {len(unmeasured)} nets with no HPWL (pins only or one placed instance) "
                   f"carry {length(layout.um(sum(net.routed for net in unmeasured)))} um and have no ratio")
    out.append("HPWL is taken over the placement origins of the connected instances, so short nets "
               "between neighbouring cells can show large ratios.")
    return out


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the routed wire length of two DEF layouts.")
    parser.add_argument("--base", required=True, help="reference routed DEF")
    parser.add_argument("--new", required=True, help="routed DEF to compare")
    parser.add_argument("--top", type=int, default=20, help="nets listed by growth")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    try:
        base = Layout(arguments.base).read()
        new = Layout(arguments.new).read()
    except (DefError, OSError) as error:
        print(f"wire_compare.py: error: {error}", file=sys.stderr)
        return 1
    if base.units != new.units:
        print(f"wire_compare.py: note: DEF units differ ({base.units} and {new.units})", file=sys.stderr)

    text = "\n".join(report(base, new, arguments.top)) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
