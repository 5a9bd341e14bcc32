#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : one gate of the ECO's cone of another kind, in a copy
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Give one instance another cell of the same pins.")
parser.add_argument("--instance", required=True)
parser.add_argument("--cell", required=True, help="the cell that replaces the instance's own")
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.input).read()
pattern = r"(\n\s*)(\w+)(\s+" + re.escape(arguments.instance) + r"\s*\()"
found = re.findall(pattern, text)
if len(found) != 1:
    sys.exit("netlist_fault: %d instances named %s, 1 expected" % (len(found), arguments.instance))
if found[0][1] == arguments.cell:
    sys.exit("netlist_fault: %s is already a %s" % (arguments.instance, arguments.cell))
text = re.sub(pattern, r"\g<1>" + arguments.cell + r"\g<3>", text)
open(arguments.output, "w").write(text)
print("netlist_fault: %s %s -> %s" % (arguments.instance, found[0][1], arguments.cell))
