#!/usr/bin/env python3
# ============================================================================
# cones.py : changed register cones between two synthesized netlists
# ============================================================================
"""Compare the released and the patched netlist and write the database edits.

Every net gets a structural signature: a net driven by a register, macro, pad
or clock gate is named after that cell and pin, and a gate's output net hashes
the gate's type, pin and input signatures. A sink pin (register, macro, pad or
clock gate input) whose signature differs, or that belongs to a new register,
is rewired. Its new cone reuses every net that the released netlist already
has with the same signature, and copies only the gates that are new.
"""

import argparse
import hashlib
import json
import os
import subprocess
import re
import sys

import numpy

BOUNDARY_KINDS = ("ff", "latch", "statetable", "clock_gating_integrated_cell")


# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"inputs": set(), "outputs": set(), "boundary": False, "functions": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and cell is not None:
                    pin = match.group(2)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell is not None and pin is not None:
                    (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell is not None and pin is not None:
                    cell["functions"][pin] = match.group(1)
                if cell is not None and re.match(r'\s*(%s)\b' % "|".join(BOUNDARY_KINDS), line):
                    cell["boundary"] = True
                depth += line.count("{") - line.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
                    cell_depth = None
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\'[bh][0-9a-fA-F]+|\d+\'[bh][0-9a-fA-F]+|[(){}.,;\[\]:]')


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    instances = {}
    ports = set()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            name = words[-1]
            if len(words) == 3:
                high, low = map(int, re.match(r'\[(\d+):(\d+)\]', words[1]).groups())
                for bit in range(low, high + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
            continue
        if words[0] in ("module", "endmodule", "wire", "assign"):
            if words[0] == "assign":
                sys.exit("cones: assign statements are not expected in %s" % path)
            continue
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            continue
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', body, flags=re.S):
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(item.strip()) for item in value[1:-1].split(",") if item.strip()]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, width - 1 - index)] = bit
            elif value:
                pins[pin] = net_name(value)
        instances[name] = (cell, pins)
    return instances, ports


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

def base_pin(pin):
    return pin.split("[")[0]


def boundary_value(label, words):
    seed = int.from_bytes(hashlib.sha1(label.encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2**63, size=words, dtype=numpy.uint64) * numpy.uint64(2) \
        + numpy.random.default_rng(seed + 1).integers(0, 2, size=words, dtype=numpy.uint64)


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return expression


class Design:
    def __init__(self, path, library, words):
        self.instances, self.ports = read_netlist(path)
        self.library = library
        self.words = words
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                sys.exit("cones: no Liberty cell %s" % cell)
            outputs = library[cell]["outputs"]
            for pin, net in pins.items():
                if base_pin(pin) in outputs or pin in outputs:
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_boundary(self, name):
        cell = self.instances[name][0]
        entry = self.library[cell]
        return entry["boundary"] or not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad")

    def is_sink(self, name):
        return self.is_boundary(name) and not self.instances[name][0].startswith("sg13g2_tie")

    def inputs(self, name):
        cell, pins = self.instances[name]
        outputs = self.library[cell]["outputs"]
        return {pin: net for pin, net in pins.items() if base_pin(pin) not in outputs and pin not in outputs}

    def value(self, net):
        ones = numpy.full(self.words, numpy.uint64(2**64 - 1), dtype=numpy.uint64)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                label = "port:" + current if current in self.ports else "open:" + current
                self.values[current] = boundary_value(label, self.words)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.instances[name][0]
            function = self.library[cell]["functions"].get(pin)
            if function in ("0", "1"):
                self.values[current] = ones * numpy.uint64(int(function))
                stack.pop()
                continue
            if self.is_boundary(name) or function is None:
                self.values[current] = boundary_value("cell:%s/%s" % (name, pin), self.words)
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {pin_name: self.values[value] for pin_name, value in inputs.items()}
            self.values[current] = eval(compile_function(function), {}, {"v": variables}) & ones
            stack.pop()
        return self.values[net]


def key(values):
    return hashlib.sha1(values.tobytes()).hexdigest()


def rare(values, least=64):
    ones = int(numpy.unpackbits(values.view(numpy.uint8)).sum())
    return ones < least or values.size * 64 - ones < least


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Proof of the reused nets
# ----------------------------------------------------------------------------

# Synthesis may simplify a net under conditions that its loads never see, so
# a released net can agree with a patched one on every random pattern and
# still differ. Each match is therefore proved by the open synthesis tool's
# SAT-based equivalence, and a match that fails is copied instead.
def verilog_expression(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: inputs[match.group(1)], expression)


def cone_module(name, design, nets, ports, prefix):
    wires = {}
    lines = []

    def wire(net):
        if net in wires:
            return wires[net]
        if net not in design.driver:
            label = "port:" + net if net in design.ports else "open:" + net
            return ports.setdefault(label, "p%d" % len(ports))
        driver, pin = design.driver[net]
        cell = design.instances[driver][0]
        function = design.library[cell]["functions"].get(pin)
        if design.is_boundary(driver) or function is None:
            return ports.setdefault("cell:%s/%s" % (driver, pin), "p%d" % len(ports))
        wires[net] = "%s%d" % (prefix, len(wires))
        inputs = {pin_name: wire(value) for pin_name, value in design.inputs(driver).items()}
        lines.append("  assign %s = %s;" % (wires[net], verilog_expression(function, inputs) if function not in ("0", "1") else "1'b" + function))
        return wires[net]

    outputs = ["  assign o%d = %s;" % (index, wire(net)) for index, net in enumerate(nets)]
    declarations = ["  wire %s;" % value for value in wires.values()]
    return name, declarations + lines + outputs


def prove(eco, base, pairs, folder):
    sys.setrecursionlimit(100000)
    ports = {}
    gold = cone_module("gold", eco, [eco_net for eco_net, base_net in pairs], ports, "patched_")
    gate = cone_module("gate", base, [base_net for eco_net, base_net in pairs], ports, "released_")
    header = ", ".join(sorted(ports.values()) + ["o%d" % index for index in range(len(pairs))])
    text = ""
    for name, lines in (gold, gate):
        text += "module %s(%s);\n" % (name, header)
        text += "".join("  input %s;\n" % value for value in sorted(ports.values()))
        text += "".join("  output o%d;\n" % index for index in range(len(pairs)))
        text += "\n".join(lines) + "\nendmodule\n"
    path = os.path.join(folder, "reuse.v")
    with open(path, "w") as handle:
        handle.write(text)
    log = subprocess.run(["yosys", "-p", "read_verilog %s; equiv_make gold gate equiv; hierarchy -top equiv; "
                          "equiv_simple -undef; equiv_status" % path], capture_output=True, text=True)
    if log.returncode != 0:
        sys.exit("cones: the reuse proof did not run:\n" + log.stderr[-2000:])
    output = log.stdout + log.stderr
    failed = set(int(index) for index in re.findall(r"Unproven \$equiv [^\n]*\\o(\d+)_gold", output))
    if re.search(r"Found a total of 0 unproven", output) or re.search(r"Equivalence successfully proven", output):
        total = 0
    else:
        total = re.search(r"Found a total of (\d+) unproven", output)
        if not total:
            sys.exit("cones: the reuse proof printed no status:\n" + output[-2000:])
        total = int(total.group(1))
    if total != len(failed):
        sys.exit("cones: %d unproven matches, %d of them read from the log" % (total, len(failed)))
    return failed


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        sys.exit("cones: name %s can't be quoted" % text)
    return "{" + text + "}"


def tcl_cell(name, entry):
    pins = " ".join(tcl_word(pin) + " " + tcl_word(net) for pin, net in sorted(entry["pins"].items()))
    return "    {%s %s {%s}}" % (tcl_word(name), entry["cell"], pins)


def write_tcl(arguments, result):
    lines = [
        "# Generated by eco/cones.py from the released and the patched synthesized",
        "# netlist. Regenerated by make, never edited.",
        "set eco_gates {",
    ]
    lines += [tcl_cell(name, entry) for name, entry in sorted(result["gates"].items())]
    lines += ["}", "set eco_registers {"]
    lines += [tcl_cell(name, entry) for name, entry in sorted(result["registers"].items())]
    lines += ["}", "set eco_reused {"]
    lines += ["    {%s %s %s}" % (tcl_word(net), tcl_word(driver[0]), tcl_word(driver[1]))
              for net, driver in sorted(result["reused"].items())]
    lines += ["}", "set eco_sinks {"]
    lines += ["    {%s %s %s}" % (tcl_word(sink["instance"]), tcl_word(sink["pin"]), tcl_word(sink["net"]))
              for sink in result["sinks"]]
    lines += ["}", "set eco_synthesis_cells {%d %d}" % (
        result["synthesis_cells"]["base"], result["synthesis_cells"]["eco"])]
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--words", type=int, default=256)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Design(arguments.base, library, arguments.words)
    eco = Design(arguments.eco, library, arguments.words)

    # Released nets by function, driven by a gate or a boundary cell. A net
    # that took either value in fewer than 64 patterns is never matched,
    # because two rare functions can agree on every pattern and still differ.
    base_by_function = {}
    for net in sorted(base.driver):
        values = base.value(net)
        if not rare(values):
            base_by_function.setdefault(key(values), net)

    # Sink pins whose cone changed, and registers that are new
    changed = []
    new_registers = []
    for name, (cell, pins) in sorted(eco.instances.items()):
        if not eco.is_sink(name):
            continue
        if name not in base.instances:
            new_registers.append(name)
            continue
        if base.instances[name][0].rstrip("0123456789") != cell.rstrip("0123456789"):
            sys.exit("cones: %s changed its cell from %s to %s" % (name, base.instances[name][0], cell))
        base_inputs = base.inputs(name)
        for pin, net in sorted(eco.inputs(name).items()):
            if pin not in base_inputs or key(base.value(base_inputs[pin])) != key(eco.value(net)):
                changed.append((name, pin))
    removed_registers = sorted(name for name in base.instances
                               if base.is_sink(name) and name not in eco.instances)

    # Gates to copy: the cone of every changed pin and of every new register's
    # inputs, down to nets that the released netlist already has
    # Copy and reuse until every reused gate net is proved equal
    refused = set()
    proof_round = 0
    while True:
        gates = {}
        reused = {}
        matched = {}
        stack = [net for name, pin in changed for net in [eco.instances[name][1][pin]]]
        stack += [net for name in new_registers for net in eco.inputs(name).values()]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in eco.driver and eco.is_boundary(eco.driver[net][0]) \
                    and eco.driver[net][0] in base.instances:
                reused[net] = eco.driver[net]
                continue
            function = key(eco.value(net))
            if function in base_by_function and net not in refused:
                reused[net] = base.driver[base_by_function[function]]
                matched[net] = base_by_function[function]
                continue
            if net not in eco.driver:
                sys.exit("cones: net %s has no driver and no match" % net)
            name, pin = eco.driver[net]
            if eco.is_boundary(name):
                if name not in new_registers:
                    sys.exit("cones: boundary %s/%s has no match in the released netlist" % (name, pin))
                continue
            cell, pins = eco.instances[name]
            gates[name] = {"cell": cell, "pins": pins}
            stack.extend(eco.inputs(name).values())

        pairs = [(net, matched[net]) for net in sorted(matched)]
        proof_round += 1
        failed = prove(eco, base, pairs, os.path.dirname(os.path.abspath(arguments.output)))
        print("cones: proof round %d, %d gate nets reused, %d not proved" % (proof_round, len(pairs), len(failed)))
        if not failed:
            break
        refused.update(pairs[index][0] for index in failed)

    registers = {name: {"cell": eco.instances[name][0], "pins": eco.instances[name][1]} for name in new_registers}
    sinks = [{"instance": name, "pin": pin, "net": eco.instances[name][1][pin]} for name, pin in changed]
    result = {
        "gates": gates,
        "registers": registers,
        "sinks": sinks,
        "reused": {net: list(driver) for net, driver in reused.items()},
        "removed_registers": removed_registers,
        "synthesis_cells": {"base": len(base.instances), "eco": len(eco.instances)},
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    write_tcl(arguments, result)

    print("cones: %d changed sink pins on %d cells" % (len(changed), len({name for name, pin in changed})))
    for name, pin in changed:
        print("cones:   %s/%s" % (name, pin))
    print("cones: %d new registers, %d removed registers" % (len(new_registers), len(removed_registers)))
    print("cones: %d gates to copy, %d nets reused" % (len(gates), len(reused)))
    print("cones: synthesis cells %d released, %d patched, %+d" % (
        len(base.instances), len(eco.instances), len(eco.instances) - len(base.instances)))


if __name__ == "__main__":
    main()
