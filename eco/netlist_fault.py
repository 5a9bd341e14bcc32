#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : tie one register's data input low in a netlist copy
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Tie the D pin of one register to 0.")
parser.add_argument("--register", required=True, help="instance name up to the synthesis suffix")
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.input).read()

# Escaped instance names end at a space, and the synthesis suffix follows a $
name = re.escape("\\" + arguments.register) + r"\$\S*"
pattern = r"(\n\s*\w+\s+" + name + r"\s*\([^;]*?\.D\()([^()]*)(\))"
text, count = re.subn(pattern, r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit("netlist_fault: %d registers named %s, 1 expected" % (count, arguments.register))

open(arguments.output, "w").write(text)
print("netlist_fault: D of %s tied to 0" % arguments.register)
