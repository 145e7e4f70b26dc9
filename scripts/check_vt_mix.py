#!/usr/bin/env python3
# =============================================================================
# check_vt_mix.py : threshold-voltage mix of the standard cells
# =============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(__file__))
from asap7_netlist import NetlistError, read_modules

SLVT_LIMIT_PCT = 32.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "masters.tcl")
        listing = os.path.join(folder, "masters.txt")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{path}}}\n"
                         f"set out [open {{{listing}}} w]\n"
                         "foreach inst [[ord::get_db_block] getInsts] {\n"
                         "  puts $out [[$inst getMaster] getName]\n"
                         "}\n"
                         "close $out\n"
                         "exit\n")
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                                timeout=600)
        if result.returncode != 0 or not os.path.exists(listing):
            raise NetlistError(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
        with open(listing) as handle:
            return [line.strip() for line in handle if line.strip()]


def leaf_cells(modules, top):
    """Cell names of every leaf instance below top, through the hierarchy."""
    names = {name.lstrip("\\"): module for name, module in modules.items()}
    if top not in names:
        raise NetlistError(f"module {top} not found")
    cells = []
    stack = [names[top]]
    while stack:
        for cell, _, _ in stack.pop().instances:
            if cell.lstrip("\\") in names:
                stack.append(names[cell.lstrip("\\")])
            else:
                cells.append(cell)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="build/flow/results/asap7/lhotse_sbuf/base/6_final.odb",
                        help="flat Verilog netlist or OpenROAD database")
    parser.add_argument("--top", default="lhotse_sbuf")
    arguments = parser.parse_args()

    # Cell masters
    if arguments.design.endswith(".odb"):
        masters = masters_from_database(arguments.design)
    else:
        masters = leaf_cells(read_modules(arguments.design), arguments.top)

    # Count by flavor
    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            others[master] += 1
    total = sum(counts.values())
    if total == 0:
        raise NetlistError(f"no ASAP7 standard cell in {arguments.design}")

    # Figures
    print(f"FIGURE vt_cells {total}")
    for flavor in ("SL", "L", "R"):
        print(f"FIGURE {NAMES[flavor]}_pct {100.0 * counts[flavor] / total:.2f}")
    if counts["SRAM"]:
        print(f"FIGURE sram_vt_cells {counts['SRAM']}")
    for master, count in sorted(others.items()):
        print(f"note: {count} x {master} left out (not a standard cell)")
    share = 100.0 * counts["SL"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL check_vt_mix: SLVT is {share:.2f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS check_vt_mix: SLVT is {share:.2f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL check_vt_mix: {error}")
        sys.exit(2)
