#!/usr/bin/env python3
# =============================================================================
# checks_scan_break.py : cut one scan link or tie one scan enable low
# =============================================================================

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("SI", "SE"):
    sys.exit("usage: checks_scan_break.py SI|SE GOOD_NETLIST BAD_NETLIST")
pin, good, bad = sys.argv[1:]
text = open(good).read()

# One scan flip-flop past the middle of the file
flops = list(re.finditer(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.DOTALL))
if not flops:
    sys.exit(f"no scan flip-flop in {good}")
flop = flops[len(flops) * 17 // 32]
connections, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no single .{pin} connection")

open(bad, "w").write(text[:flop.start(2)] + connections + text[flop.end(2):])
print(f"{flop.group(1)}: {pin} tied to 1'b0 in {bad}")
