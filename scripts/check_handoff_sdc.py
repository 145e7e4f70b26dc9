#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py : hand-off SDC against the flow's on the views
# =============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]

# Slacks are printed to 0.001 ps. The hand-off SDC repeats the flow's
# numbers and reference register, so anything over this is a difference.
TOLERANCE_PS = 0.01


# The hand-off SDC is read in plain sta, as at the integrator's site. The
# flow's SDC is read in openroad, as sign-off reads it: its helper leaves the
# SRAM clock pins out of the mean arrival only where a database is loaded,
# and in sta it picked another register (up to 0.46 ps apart at the ports on
# a built tree).
def session(views, corner, sdc, flow_sdc, log):
    environment = dict(os.environ, VIEWS=views, CORNER=corner, SDC=sdc, FLOW_SDC="1" if flow_sdc else "0")
    tool = "openroad" if flow_sdc else "sta"
    command = ["timeout", "1800", tool, "-no_init", "-no_splash", "-exit", "-threads", "1",
               "scripts/handoff_sdc_slack.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
    except OSError as error:
        return None, f"sta did not start: {error}"
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    slacks = {}
    for line in output.splitlines():
        if line.startswith("FAIL"):
            return None, line
        words = line.split()
        if len(words) == 4 and words[0] == "SLACK":
            slacks[words[1]] = words[2:]
    if result.returncode != 0 or "worst" not in slacks:
        return None, f"session ended with code {result.returncode} and no worst slack (log {log})"
    return slacks, ""


def difference(ours, theirs):
    if ours == theirs:
        return 0.0
    if "none" in (ours, theirs):
        return float("inf")
    return abs(float(ours) - float(theirs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default="build/handoff")
    parser.add_argument("--sdc-dir", default="flow/constraints")
    parser.add_argument("--log-dir", default="build/checks/handoff_sdc")
    arguments = parser.parse_args()
    os.makedirs(arguments.log_dir, exist_ok=True)

    # Sessions, two at a time
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for mode in MODES:
            for corner in CORNERS:
                handoff = os.path.join(arguments.views, f"lhotse_sbuf_{mode}_{corner}.sdc")
                flow = os.path.join(arguments.sdc_dir, f"{mode}.sdc")
                for kind, sdc, flow_sdc in (("handoff", handoff, False), ("flow", flow, True)):
                    log = os.path.join(arguments.log_dir, f"{mode}_{corner}_{kind}.log")
                    jobs[mode, corner, kind] = pool.submit(session, arguments.views, corner, sdc, flow_sdc, log)

    # Comparison
    failures = []
    print(f"{'mode':<6} {'corner':<6} {'setup (ps)':>22} {'hold (ps)':>22} {'ports':>6} {'largest difference':>20}")
    for mode in MODES:
        for corner in CORNERS:
            handoff, handoff_error = jobs[mode, corner, "handoff"].result()
            flow, flow_error = jobs[mode, corner, "flow"].result()
            if handoff is None or flow is None:
                failures.append(f"{mode} {corner}: {handoff_error or flow_error}")
                continue
            if set(handoff) != set(flow):
                failures.append(f"{mode} {corner}: the two sessions time different ports")
                continue
            worst = (0.0, "")
            for name in handoff:
                for index, check in enumerate(("setup", "hold")):
                    gap = difference(handoff[name][index], flow[name][index])
                    if gap > worst[0]:
                        worst = (gap, f"{check} at {name}: hand-off {handoff[name][index]}, flow {flow[name][index]}")
            setup = f"{handoff['worst'][0]} / {flow['worst'][0]}"
            hold = f"{handoff['worst'][1]} / {flow['worst'][1]}"
            print(f"{mode:<6} {corner:<6} {setup:>22} {hold:>22} {len(handoff) - 1:>6} {worst[0]:>20.3f}")
            if worst[0] > TOLERANCE_PS:
                failures.append(f"{mode} {corner}: {worst[1]}")

    print("(setup and hold: hand-off SDC / flow SDC, worst over the macro)")
    for failure in failures:
        print(f"FAIL handoff_sdc: {failure}")
    if failures:
        return 1
    print(f"PASS handoff_sdc: the hand-off SDC of {' and '.join(MODES)} gives the flow SDC's slack "
          f"within {TOLERANCE_PS} ps at {' and '.join(CORNERS)}, worst and at every port, on {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
