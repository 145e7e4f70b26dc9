#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan check of a placed lhotse_sbuf
# =============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

SETTINGS = [
    "DIE_ASPECT", "CORE_INSET", "MACRO_CHANNEL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
    "M7_STRIPE_PERIOD", "M7_STRIPE_WIDTH", "M7_STRIPE_OFFSET", "M8_FREE_BAND",
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "PIN_ORDER_FILE",
]

ROW_ORDER = [4, 5, 0, 1, 2, 3]
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
MAX_PLACED_UTILIZATION = 65.0

# Facts from the database, one line each, fields split by '|'
DUMP = r"""
proc um { value } { return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }] }
proc out { args } { puts "FACT|[join $args |]" }

if { [string match *.odb $::env(CHECK_INPUT)] } {
  read_db $::env(CHECK_INPUT)
} else {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(CHECK_INPUT)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
out die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
out core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
foreach layer {M5 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  out pitch $layer [um [$tech_layer getPitchX]] [um [$tech_layer getWidth]]
}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
if { $grid ne "NULL" } {
  set xs [$grid getGridX]
  out tracks M7 [um [lindex $xs 0]] [um [expr { [lindex $xs 1] - [lindex $xs 0] }]] [llength $xs]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  out inst [$inst getName] [$master getName] [$master isBlock] [$inst getOrient] \
    [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

foreach bterm [$block getBTerms] {
  set kind [expr { [$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin" }]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      out $kind [$bterm getName] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  out obstruction [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  out blockage [$blockage isSoft] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] ne "NULL" } {
          out supply [$net getName] [[$box getTechLayer] getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    # dbWire has no shape list in Tcl; the decoder gives the layer of each step
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while { [set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE] } {
        lappend layers [[$decoder getLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      out wire [$net getName] $layer
    }
  }
  foreach iterm [$net getITerms] {
    out term [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    out port [$net getName] [$bterm getName] [$bterm getIoType]
  }
}
puts "FACT|end"
"""


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, item, detail):
        print(f"{'pass' if passed else 'FAIL'}  {item:<24} {detail}")
        if not passed:
            self.failures.append(item)


def read_settings(config):
    names = " ".join(f"print-{name}" for name in SETTINGS)
    command = f"make --no-print-directory -C {FLOW_HOME} DESIGN_CONFIG={config} {names}"
    result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=120)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if result.returncode or missing:
        sys.exit(f"check_floorplan: cannot read the flow settings {missing} from {config}\n{result.stderr}")
    return settings


def read_facts(path):
    environment = dict(os.environ, CHECK_INPUT=str(path), CHECK_LEFS=" ".join(str(lef) for lef in [
        PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
        *sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")),
        PLATFORM / "lef" / "fakeram_256x128.lef"]))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=900, env=environment)
    finally:
        os.unlink(script.name)
    lines = [line.split("|")[1:] for line in result.stdout.splitlines() if line.startswith("FACT|")]
    if result.returncode or not lines or lines[-1] != ["end"]:
        sys.exit(f"check_floorplan: cannot read {path}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    facts = {}
    for fields in lines[:-1]:
        facts.setdefault(fields[0], []).append(fields[1:])
    return facts


def read_pin_order(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        edge, position, layers = words[0], words[1], [word for word in words[3:] if re.fullmatch(r"M\d", word)]
        names = []
        for word in words[3:]:
            if word in layers:
                continue
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus[2]), int(bus[3])
                step = 1 if last >= first else -1
                names += [f"{bus[1]}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(word)
        groups.append((edge, position, layers, names))
    return groups


def box(fields):
    return tuple(float(value) for value in fields)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def read_spacing_rules(tech_lef, layer):
    """Width, minimum spacing and spacing table of one routing layer."""
    text = re.sub(r"#.*", "", Path(tech_lef).read_text())
    body = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"check_floorplan: no layer {layer} in {tech_lef}")
    body = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", body[1], flags=re.S)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)[1])
    spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)[1])
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*?)\s+(WIDTH[^;]*);", body, re.S)
    lengths = [float(value) for value in table[1].split()] if table else [0.0]
    rows = [[float(value) for value in row.split()] for row in re.split(r"\bWIDTH\b", table[2])[1:]] if table else []
    return width, spacing, lengths, rows


def required_spacing(rules, width, run_length):
    """Spacing between two shapes, the wider of them width wide, facing over run_length."""
    _, spacing, lengths, rows = rules
    column = max([k for k, length in enumerate(lengths) if run_length >= length], default=0)
    for row in rows:
        if width >= row[0]:
            spacing = max(spacing, row[1 + column])
    return spacing


# Statements that a macro abstract may hold, one a line. Anything else fails
# the count, since a shape on a line that is not understood could close a track.
LEF_LINES = [
    r"VERSION \S+ ;", r"BUSBITCHARS \S+ ;", r"DIVIDERCHAR \S+ ;", r"NAMESCASESENSITIVE \S+ ;",
    r"UNITS", r"DATABASE MICRONS \d+ ;", r"END UNITS", r"END LIBRARY",
    r"MACRO \S+", r"CLASS [\w ]+ ;", r"ORIGIN \S+ \S+ ;", r"FOREIGN \S+( \S+ \S+)? ;",
    r"SIZE \S+ BY \S+ ;", r"SYMMETRY [\w ]+ ;", r"SITE \S+ ;",
    r"PIN \S+", r"DIRECTION \w+ ;", r"USE \w+ ;", r"SHAPE \w+ ;", r"ANTENNA\w+ [^;]+ ;",
    r"PORT", r"OBS", r"END( \S+)?",
]


def read_lef_m7(path, macro):
    """Size of the macro and its M7 shapes as (box, rule width, spacing), from OBS and pins."""
    size, shapes, problems = None, [], []
    section, layer, rule_width, layer_spacing, inside = "", "", None, None, False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(raw.split("#")[0].split())
        if not line:
            continue
        words = line.split()
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif words[0] in ("PIN", "OBS"):
            section, layer = words[0], ""
        elif words[0] == "LAYER" and words[-1] == ";" and section in ("PIN", "OBS"):
            layer = words[1]
            options = dict(zip(words[2:-1:2], words[3:-1:2]))
            if set(options) - {"DESIGNRULEWIDTH", "SPACING"} or len(words) % 2 == 0:
                problems.append(f"line {number}: {line}")
            rule_width = float(options["DESIGNRULEWIDTH"]) if "DESIGNRULEWIDTH" in options else None
            layer_spacing = float(options["SPACING"]) if "SPACING" in options else None
            continue
        elif words[0] == "RECT" and layer:
            corners = re.fullmatch(r"RECT (?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;", line)
            if not corners:
                problems.append(f"line {number}: {line}")
            elif inside and layer == "M7":
                x0, y0, x1, y1 = map(float, corners.groups())
                shapes.append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), rule_width, layer_spacing))
            continue
        elif words[0] == "SIZE" and inside:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "END":
            layer = ""
            if len(words) == 1 and section == "OBS":
                section = ""
        if not any(re.fullmatch(pattern, line) for pattern in LEF_LINES):
            problems.append(f"line {number}: {line}")
    return size, shapes, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed database (.odb) or DEF")
    parser.add_argument("--lef", help="LEF abstract written from the database by flow/scripts/abstract.tcl")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    args = parser.parse_args()
    if not Path(args.database).is_file():
        sys.exit(f"check_floorplan: no such file {args.database}")

    settings = read_settings(Path(args.config).resolve())
    facts = read_facts(Path(args.database).resolve())
    report = Report()
    tolerance = 0.005

    die = box(facts["die"][0])
    core = box(facts["core"][0])
    pitches = {layer: (float(pitch), float(width)) for layer, pitch, width in facts["pitch"]}
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # ---------------------------------------------------------------------
    # Outline and utilization
    # ---------------------------------------------------------------------
    aspect = float(settings["DIE_ASPECT"])
    report.check(abs(die_width / die_height - aspect) < 0.005, "outline",
                 f"die {die_width:.3f} x {die_height:.3f} um, width/height {die_width / die_height:.4f} (target {aspect})")

    instances = [(name, master, block == "1", orient, status, box(rest))
                 for name, master, block, orient, status, *rest in facts.get("inst", [])]
    macros = [item for item in instances if item[2]]
    cells = [item for item in instances if not item[2]]
    unplaced = [name for name, _, _, _, status, _ in instances if status in ("NONE", "UNPLACED")]
    report.check(not unplaced and cells, "placement", f"{len(cells)} cells, {len(unplaced)} unplaced {unplaced[:3]}")

    area = lambda item: (item[5][2] - item[5][0]) * (item[5][3] - item[5][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(map(area, macros))
    cell_area = sum(area(item) for item in cells if not item[1].startswith(("FILLER", "DECAP")))
    free_area = core_area - macro_area
    utilization = 100.0 * cell_area / free_area if free_area > 0 else math.inf
    report.check(0 < utilization <= MAX_PLACED_UTILIZATION, "utilization",
                 f"{cell_area:.0f} um2 of cells in {core_area - macro_area:.0f} um2 beside the macros, "
                 f"{utilization:.1f}% (at most {MAX_PLACED_UTILIZATION}%), "
                 f"{100.0 * (cell_area + macro_area) / core_area:.1f}% of the core with macros")

    # ---------------------------------------------------------------------
    # Macro row
    # ---------------------------------------------------------------------
    banks = {}
    for item in macros:
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", item[0])
        if item[1] == "fakeram_256x128" and match:
            banks[int(match[1])] = item
    report.check(sorted(banks) == sorted(ROW_ORDER) and len(macros) == 6, "macros",
                 f"{len(macros)} macros, banks {sorted(banks)}")
    if sorted(banks) == sorted(ROW_ORDER):
        row = [banks[index] for index in ROW_ORDER]
        west_to_east = [item[0] for item in sorted(row, key=lambda item: item[5][0])] == [item[0] for item in row]
        report.check(west_to_east, "macro order", "west to east P0 P1 D0 D1 D2 D3")
        orients = [item[3] for item in row]
        report.check(orients == ["R180", "MX"] * 3, "macro orientation", " ".join(orients))
        # place_macro puts the pins on M4 tracks, so flush means within one M4 pitch
        flush = all(0 <= item[5][1] - core[1] < 0.048 + tolerance for item in row)
        report.check(flush, "macro row south", f"bottom edges {[round(item[5][1], 3) for item in row]}, core {core[1]}")
        channel = float(settings["MACRO_CHANNEL"])
        gaps = [row[k + 1][5][0] - row[k][5][2] for k in range(5)]
        expected = [channel if k % 2 == 0 else 0.0 for k in range(5)]
        report.check(all(abs(got - want) < 0.1 for got, want in zip(gaps, expected)), "macro channels",
                     f"gaps {[round(value, 3) for value in gaps]} (channels {channel}, pairs back to back)")
        fixed = all(item[4] in ("FIRM", "LOCKED", "COVER") for item in row)
        report.check(fixed, "macro status", " ".join(item[4] for item in row))

        # Keep-outs around the macros and the channel blockages
        halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        intruders = [item[0] for item in cells for macro in row if gap(item[5], macro[5]) < halo - tolerance
                     and not item[1].startswith("TAPCELL")]
        report.check(not intruders, "keep-out", f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")
        soft = [box(fields[1:]) for fields in facts.get("blockage", []) if fields[0] == "1"]
        channels = [(row[k][5][2], core[1], row[k + 1][5][0], row[k][5][3]) for k in (0, 2, 4)]
        covered = [any(overlap(blockage, channel_box) for blockage in soft) for channel_box in channels]
        report.check(all(covered), "channel blockages", f"soft blockages in {sum(covered)} of 3 channels")
        row_span = (row[0][5][0], row[-1][5][2])
    else:
        row_span = (0.0, 0.0)

    # ---------------------------------------------------------------------
    # Pins
    # ---------------------------------------------------------------------
    pins = {}
    for name, layer, *rest in facts.get("pin", []):
        pins.setdefault(name, []).append((layer, box(rest)))

    def edge_of(shape):
        sides = {"west": shape[0] - die[0], "east": die[2] - shape[2], "south": shape[1] - die[1], "north": die[3] - shape[3]}
        side = min(sides, key=sides.get)
        return side if sides[side] < tolerance else "inside"

    groups = read_pin_order(settings["PIN_ORDER_FILE"])
    wrong = []
    for edge, _, layers, names in groups:
        for name in names:
            shapes = pins.get(name, [])
            if len(shapes) != 1 or edge_of(shapes[0][1]) != edge or shapes[0][0] not in layers:
                wrong.append(f"{name} {[(layer, edge_of(shape)) for layer, shape in shapes]}")
    listed = {name for group in groups for name in group[3]}
    wrong += [f"{name} not in the pin order" for name in pins if name not in listed]
    report.check(not wrong, "pin sides", f"{len(pins)} pins, {len(wrong)} off their edge or layer {wrong[:3]}")

    north = [group for group in groups if group[0] == "north" and "%" not in group[1]]
    south = [group for group in groups if group[0] == "south" and "%" not in group[1]]
    track = pitches["M5"][0]
    pairs, unpaired = 0, []
    for upper, lower in zip(north, south):
        for top, bottom in zip(upper[3], lower[3]):
            if top in pins and bottom in pins:
                x_top = (pins[top][0][1][0] + pins[top][0][1][2]) / 2
                x_bottom = (pins[bottom][0][1][0] + pins[bottom][0][1][2]) / 2
                if abs(x_top - x_bottom) > track + tolerance:
                    unpaired.append(f"{top}/{bottom} {abs(x_top - x_bottom):.3f} um")
                pairs += 1
    report.check(pairs == 56 and not unpaired, "north-south pairs",
                 f"{pairs} pairs, {len(unpaired)} more than one M5 track ({track} um) apart {unpaired[:3]}")

    under = [name for name, shapes in pins.items() for layer, shape in shapes
             if edge_of(shape) == "south" and shape[2] > row_span[0] and shape[0] < row_span[1]]
    report.check(not under, "south under macros", f"{len(under)} pins {under[:3]}")

    # ---------------------------------------------------------------------
    # Clock pin and top-level reservations
    # ---------------------------------------------------------------------
    period = float(settings["M7_STRIPE_PERIOD"])
    offset = float(settings["M7_STRIPE_OFFSET"])
    width = float(settings["M7_STRIPE_WIDTH"])
    m7_pitch, m7_wire = pitches["M7"]
    in_stripe = lambda low, high: any(low < offset + k * period + width - m7_pitch + m7_wire and high > offset + k * period
                                      for k in range(int(die_width / period) + 2))

    clock = pins.get("clk", [])
    clock_ok = len(clock) == 1 and clock[0][0] == "M7" and edge_of(clock[0][1]) == "north"
    if clock_ok:
        x_clock = (clock[0][1][0] + clock[0][1][2]) / 2
        clock_ok = abs(x_clock - die_width / 2) < die_width / 4 and not in_stripe(clock[0][1][0], clock[0][1][2])
    report.check(clock_ok, "clock pin", f"{clock}")

    stripes = sorted(box(fields[1:]) for fields in facts.get("obstruction", []) if fields[0] == "M7")
    first, step, count = (facts.get("tracks") or [["M7", 0, 0, 0]])[0][1:]
    centres = [float(first) + k * float(step) for k in range(int(count))]
    full_height = [s for s in stripes if s[1] <= die[1] + tolerance and s[3] >= die[3] - tolerance]
    blocked = [x for x in centres if any(s[0] <= x - m7_wire / 2 + 1e-6 and x + m7_wire / 2 <= s[2] + 1e-6 for s in full_height)]
    share = len(blocked) / max(len(centres), 1)
    phased = all(abs((s[0] - offset) / period - round((s[0] - offset) / period)) < 1e-4 for s in stripes)
    report.check(centres and 3 * len(blocked) >= len(centres) and stripes and phased, "M7 stripes",
                 f"{len(stripes)} obstructions, {len(blocked)} of {len(centres)} tracks reserved ({100 * share:.1f}%)")

    # A track is usable by the top level when a minimum-width wire on it over
    # the whole height keeps the kit's spacing to every M7 shape of the LEF.
    # The kit sets USEMINSPACING OBS OFF, so an obstruction without a
    # DESIGNRULEWIDTH counts at its own width.
    if not args.lef or not Path(args.lef).is_file():
        report.check(False, "M7 top-level tracks", f"no LEF abstract {args.lef or '(give --lef)'}")
    else:
        rules = read_spacing_rules(PLATFORM / "lef" / "asap7_tech_1x_201209.lef", "M7")
        size, shapes, problems = read_lef_m7(args.lef, "lhotse_sbuf")
        usable = []
        for x in centres:
            wire_box = (x - rules[0] / 2, die[1], x + rules[0] / 2, die[3])
            clear = True
            for shape, rule_width, layer_spacing in shapes:
                run = min(wire_box[3], shape[3]) - max(wire_box[1], shape[1])
                shape_width = rule_width if rule_width is not None else min(shape[2] - shape[0], shape[3] - shape[1])
                need = layer_spacing if layer_spacing is not None else required_spacing(rules, max(shape_width, rules[0]), max(run, 0.0))
                if overlap(wire_box, shape) or gap(wire_box, shape) < need - 1e-6:
                    clear = False
                    break
            usable.append(clear)
        runs, length = [], 0
        for clear in usable + [False]:
            if clear:
                length += 1
            elif length:
                runs.append(length)
                length = 0
        sized = size is not None and abs(size[0] - die_width) < tolerance and abs(size[1] - die_height) < tolerance
        count = sum(usable)
        widths = " ".join(f"{runs.count(value)} x {value}" for value in sorted(set(runs), reverse=True))
        report.check(centres and shapes and sized and not problems and 3 * count >= len(centres), "M7 top-level tracks",
                     f"{count} of {len(centres)} tracks usable from {args.lef} ({100 * count / max(len(centres), 1):.2f}%, "
                     f"at least a third), channels of {widths or 'none'} tracks, {len(shapes)} M7 shapes, "
                     f"size {size}, {len(problems)} lines not read {problems[:3]}")

    m7_supply = [fields for fields in facts.get("supply", []) if fields[1] == "M7" and in_stripe(float(fields[2]), float(fields[4]))]
    m7_pins = [name for name, shapes in pins.items() for layer, shape in shapes if layer == "M7" and in_stripe(shape[0], shape[2])]
    report.check(not m7_supply and not m7_pins, "M7 stripes clear",
                 f"{len(m7_supply)} supply shapes and {len(m7_pins)} pins in the stripes")

    band = float(settings["M8_FREE_BAND"])
    in_band = [fields for fields in facts.get("supply", []) if fields[1] == "M8" and float(fields[5]) > die[3] - band]
    in_band += [fields for fields in facts.get("obstruction", []) if fields[0] == "M8" and float(fields[4]) > die[3] - band]
    has_m8 = any(fields[1] == "M8" for fields in facts.get("supply", []))
    report.check(has_m8 and not in_band, "M8 north band", f"{len(in_band)} M8 shapes within {band} um of the north edge, M8 mesh {'present' if has_m8 else 'missing'}")

    supply_layers = sorted({fields[1] for fields in facts.get("supply_pin", [])})
    supply_nets = sorted({fields[0] for fields in facts.get("supply_pin", [])})
    report.check(supply_layers == ["M9"] and supply_nets == ["VDD", "VSS"], "supply pins",
                 f"{len(facts.get('supply_pin', []))} block pins of {supply_nets} on {supply_layers}")

    # ---------------------------------------------------------------------
    # Routing layers
    # ---------------------------------------------------------------------
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    high_wires = sorted({layer for _, layer in facts.get("wire", []) if layer not in SIGNAL_LAYERS})
    high_pins = sorted({layer for shapes in pins.values() for layer, _ in shapes if layer not in SIGNAL_LAYERS})
    report.check({low, high} <= SIGNAL_LAYERS and not high_wires and not high_pins, "routing layers",
                 f"signals {low} to {high}, wires above M7 {high_wires}, pins above M7 {high_pins}")

    # ---------------------------------------------------------------------
    # Scan chains
    # ---------------------------------------------------------------------
    masters = {item[0]: item[1] for item in instances}
    loads, drivers, port_nets = {}, {}, {}
    for name, port, direction in facts.get("port", []):
        port_nets[port] = name
        (drivers if direction == "INPUT" else loads).setdefault(name, []).append(("@" + port, ""))
    for name, inst, pin, output in facts.get("term", []):
        (drivers if output == "1" else loads).setdefault(name, []).append((inst, pin))
    outputs, outputs_of = {}, {}
    for net, items in drivers.items():
        for inst, pin in items:
            outputs[(inst, pin)] = net
            outputs_of.setdefault(inst, []).append(net)

    def reach(net, seen=None):
        """Scan inputs and scan outputs behind a net, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst.startswith("@"):
                found.append((inst, ""))
            elif masters[inst].startswith("SDFH") and pin == "SI":
                found.append((inst, "SI"))
            elif re.match(r"(BUF|INV|HB)", masters[inst]):
                for next_net in outputs_of.get(inst, []):
                    found += reach(next_net)
        return found

    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    chains, problems, visited = int(settings["SCAN_CHAINS"]), [], set()
    lengths = []
    def first_stages(net):
        """Flops whose D a net reaches through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst.startswith("@"):
                continue
            if masters[inst].startswith("SDFH") and pin == "D":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", masters[inst]):
                found += [item for next_net in outputs_of.get(inst, []) for item in first_stages(next_net)]
        return found

    synchronizer = first_stages(port_nets.get("rst_n", ""))
    ends = []
    for index in range(chains):
        net, length, last = port_nets.get(f"scan_in[{index}]"), 0, None
        while net is not None:
            ahead = [item for item in reach(net) if item[1] == "SI" or item[0] == f"@scan_out[{index}]"]
            if len(ahead) != 1:
                problems.append(f"chain {index} forks or breaks after {length} flops")
                break
            inst = ahead[0][0]
            if inst.startswith("@"):
                ends.append(last)
                break
            if inst in visited:
                problems.append(f"chain {index} loops at {inst}")
                break
            visited.add(inst)
            last = inst
            length += 1
            net = outputs.get((inst, "QN"))
        lengths.append(length)
    missing = flops - visited
    spread = max(lengths) - min(lengths) if lengths else 0
    report.check(not problems and not missing and spread <= 2 and len(ends) == chains, "scan chains",
                 f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(missing)} scan flops outside them {problems[:2]}")
    report.check(len(synchronizer) == 1 and synchronizer[0] not in ends, "scan chain ends",
                 f"reset synchronizer first stage {synchronizer} ends no chain")

    print(f"check_floorplan: {len(report.failures)} failed" if report.failures else "check_floorplan: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
