#!/usr/bin/env python3
# =============================================================================
# column_drc.py : kit DRC across the joint of two abutted copies
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

TOP = "lhotse_sbuf"
DRAWN, PIN = 0, 251
METALS = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}

# The reference copies stand this far apart in x, beyond every rule's reach
# (the latch-up rule sizes by 30 um).
APART_UM = 1000.0


def kit_deck(path):
    """The kit's deck as sign-off runs it: flat, one thread, no tiles."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    source = os.path.join(flow_home, "platforms/asap7/drc/asap7.lydrc")
    text = ElementTree.parse(source).findtext("text")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text + '\nputs "DECK FINISHED"\n')
    return source


def copy_shapes(top, zone):
    """Every shape of one copy that touches the zone, whole, with its pins drawn as metal."""
    layout = top.layout()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWN or (info.datatype == PIN and info.layer in METALS):
            region = db.Region(top.begin_shapes_rec_touching(index, zone))
            if not region.is_empty():
                shapes.setdefault(info.layer, db.Region()).insert(region)
    return shapes


def write_window(path, dbu, name, parts):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell(name)
    for shapes, shift in parts:
        for layer, region in shapes.items():
            cell.shapes(layout.layer(layer, DRAWN)).insert(region.transformed(shift))
    layout.write(path)


def markers(path, dbu):
    """(rule, box in dbu) of every marker in a report database."""
    database = rdb.ReportDatabase("")
    database.load(path)
    found = []
    categories = sum(1 for _ in database.each_category())
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().split(" :")[0].strip()
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_path():
                box = value.path().bbox()
            else:
                continue
            found.append((rule, (round(box.left / dbu), round(box.bottom / dbu),
                                 round(box.right / dbu), round(box.top / dbu))))
    return found, categories


def run_deck(deck, gds, report, log):
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--offset-um", type=float, default=0.0, help="added to the column pitch (negative overlaps)")
    parser.add_argument("--reach-um", type=float, default=1.0, help="half height of the checked window")
    parser.add_argument("--joint-um", type=float, default=1.0, help="half height of the joint band")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Macro
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(TOP)
    if top is None:
        print(f"FAIL column_drc: no cell {TOP} in {arguments.gds}")
        return 1
    dbu = layout.dbu
    outline = top.dbbox()
    pitch = outline.height() + arguments.offset_um
    print(f"macro {outline.width():.3f} x {outline.height():.3f} um, copy B at y {pitch:.3f} um, R0")

    # Windows
    # Shapes within 1.0 um of the joint, the longest spacing of the deck (M8
    # and M9), are taken whole, so no cut edge reads as a fault.
    reach = arguments.reach_um
    zone_a = db.DBox(outline.left, outline.top - reach, outline.right, outline.top)
    zone_b = db.DBox(outline.left, outline.bottom, outline.right, outline.bottom + reach)
    shapes_a = copy_shapes(top, zone_a.to_itype(dbu))
    shapes_b = copy_shapes(top, zone_b.to_itype(dbu))
    place_b = db.ICplxTrans(db.DCplxTrans(1.0, 0, False, 0, pitch), dbu)
    apart_b = db.ICplxTrans(db.DCplxTrans(1.0, 0, False, APART_UM, pitch), dbu)
    joint_gds = os.path.join(arguments.out, "joint.gds")
    single_gds = os.path.join(arguments.out, "single.gds")
    write_window(joint_gds, dbu, "column", [(shapes_a, db.ICplxTrans()), (shapes_b, place_b)])
    write_window(single_gds, dbu, "single", [(shapes_a, db.ICplxTrans()), (shapes_b, apart_b)])

    # Deck on both windows
    deck = os.path.join(arguments.out, "deck.drc")
    source = kit_deck(deck)
    runs = {}
    for name, gds in (("joint", joint_gds), ("single", single_gds)):
        report = os.path.join(arguments.out, f"{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        runs[name] = run_deck(deck, gds, report, os.path.join(arguments.out, f"{name}.log")) + (report,)
    for name, (process, log, report) in runs.items():
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            print(f"FAIL column_drc: the deck timed out on the {name} window")
            return 1
        finished = "DECK FINISHED" in open(log).read()
        if status != 0 or not finished or not os.path.exists(report):
            print(f"FAIL column_drc: the deck stopped on the {name} window (status {status}, see {log})")
            return 1

    # Markers of the joint that no single copy has
    shift = round(APART_UM / dbu)
    single = set()
    single_markers, _ = markers(runs["single"][2], dbu)
    for rule, (left, bottom, right, top_edge) in single_markers:
        if left >= shift / 2:
            left, right = left - shift, right - shift
        single.add((rule, (left, bottom, right, top_edge)))
    joint, rules = markers(runs["joint"][2], dbu)
    line_low = round((outline.top - arguments.joint_um) / dbu)
    line_high = round((pitch + arguments.joint_um) / dbu)
    # A marker of a rule that reports whole polygons (M9.S.8 on the full-height
    # M9 straps, run F3) spans both copies once they are joined. It is not new
    # where the single copies' markers of the same rule cover it; a new fault
    # between the copies still shows, unless both its shapes were already
    # markers of that rule on their own.
    covers = {}
    for rule, box in single:
        covers.setdefault(rule, db.Region()).insert(db.Box(*box))
    def explained(rule, box):
        if (rule, box) in single:
            return True
        if rule not in covers:
            return False
        return (db.Region(db.Box(*box)) - covers[rule]).is_empty()
    new = [(rule, box) for rule, box in joint if not explained(rule, box)
           and box[3] >= line_low and box[1] <= line_high]
    print(f"deck {source}: {len(joint)} markers on the column window, {len(single)} on the single copies, "
          f"{len(new)} new at the joint")
    with open(os.path.join(arguments.out, "new_markers.txt"), "w") as handle:
        for rule, box in sorted(new):
            handle.write(f"{rule} " + " ".join(f"{value * dbu:.4f}" for value in box) + "\n")
    by_rule = {}
    for rule, box in new:
        by_rule.setdefault(rule, []).append(box)
    for rule, boxes in sorted(by_rule.items()):
        left, bottom, right, top_edge = boxes[0]
        print(f"  {rule}: {len(boxes)}, first at ({left * dbu:.3f}, {bottom * dbu:.3f}) "
              f"to ({right * dbu:.3f}, {top_edge * dbu:.3f})")
    if rules < 100:
        print(f"FAIL column_drc: the deck ran only {rules} rules")
        return 1
    return 3 if new else 0


if __name__ == "__main__":
    sys.exit(main())
