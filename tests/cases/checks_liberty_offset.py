#!/usr/bin/env python3
# =============================================================================
# checks_liberty_offset.py : move one setup arc of a view by 10 ps
# =============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: checks_liberty_offset.py GOOD_VIEW BAD_VIEW")
good, bad = sys.argv[1:]
text = open(good).read()

# First setup arc, both of its constraint tables
arc = re.search(r"timing_type : setup_rising;.*?values\(\"([-0-9.]+)\"\).*?values\(\"([-0-9.]+)\"\)", text, re.DOTALL)
if not arc:
    sys.exit(f"no scalar setup arc in {good}")
pin = re.findall(r"pin\(\"?([^\")]+)\"?\)", text[:arc.start()])[-1]
for group in (2, 1):
    value = float(arc.group(group)) + 10.0
    text = text[:arc.start(group)] + f"{value:.5f}" + text[arc.end(group):]

open(bad, "w").write(text)
print(f"setup arc of {pin} moved by 10 ps in {bad}")
