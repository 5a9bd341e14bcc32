#!/usr/bin/env python3
# ============================================================================
# floorplan_fault.py : a DEF copy with one scan or keep-out fault
# ============================================================================
"""Copy a DEF with one fault: "cut" takes one flop's SCD off its net,
"keepout" moves one flop 50 um into the south-west keep-out, "spare"
moves one flop's D onto the output of a spare NAND gate."""
import re
import sys

mode, source, target = sys.argv[1:4]
chosen = sys.argv[4] if len(sys.argv) > 4 else None

with open(source) as handle:
    lines = handle.readlines()

units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
rows = [line.split() for line in lines if line.startswith("ROW ")]
core_x = min(int(row[3]) for row in rows)
core_y = min(int(row[4]) for row in rows)

section = None
flops = []
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        section = None
    elif section == "components":
        match = re.match(r"\s*- (\S+) (sg13g2_sdf\S*) ", line)
        if match:
            flops.append((match.group(1), number))
if chosen is None:
    chosen = flops[len(flops) // 2][0]

changed = 0
if mode == "keepout":
    for name, number in flops:
        if name == chosen:
            spot = f"( {core_x + 50 * units} {core_y + 50 * units} )"
            lines[number] = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", r"\1 " + spot, lines[number])
            changed += 1
elif mode == "cut":
    pin = f"( {chosen} SCD )"
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and pin in line:
            lines[number] = line.replace(pin, "")
            changed += 1
elif mode == "spare":
    pin = f"( {chosen} D )"
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS"):
            in_nets = True
            nets_line = number
        elif line.startswith("END NETS"):
            in_nets = False
            end_line = number
        elif in_nets and pin in line:
            lines[number] = line.replace(pin, "")
            changed += 1
    if changed == 1:
        count = int(lines[nets_line].split()[1])
        lines[nets_line] = f"NETS {count + 1} ;\n"
        lines.insert(end_line, f"    - spare_fault_net ( spare_00_nand_0 Y ) {pin} + USE SIGNAL ;\n")
else:
    sys.exit(f"unknown mode {mode}")

if changed != 1:
    sys.exit(f"{mode}: {changed} places changed for {chosen}")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"{mode}: {chosen} -> {target}")
