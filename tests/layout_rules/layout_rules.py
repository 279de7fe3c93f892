#!/usr/bin/env python3
# ==========================================================================
# layout_rules.py: the kit's rules that sign-off's DRC does not apply
# ==========================================================================
"""Two checks of a final GDS against IHP SG13G2 rules that the sign-off DRC
leaves out. Each prints every marker and ends with PASS or FAIL; a missing
tool, deck or report, a failed run or an unread marker is a FAIL.

antenna      The kit's antenna deck run with every gate's ratio counted per
             layer from the metal that joins it: a driver or a diode protects
             a gate on a layer only where the metal up to that layer joins
             them, and the metal and gates inside macros (SRAMs, the tracks)
             count. The deck is derived at run time from the kit's
             antenna.drc by the three edits of STRICT_EDITS, into the output
             folder; the project holds no copy of it.
recommended  The kit's main deck (run_drc.py) on the rule tables that carry
             recommended rules, with those rules on, and tm2_wide_space.drc,
             the project's own deck for TM2.bR as the rule reads: the kit's
             TM2.bR measures a line's space to the wide parts of TopMetal2
             and finds nothing between two wide lines. Markers of the kit's
             Pad.fR in the pad ring are printed and not counted (PAD_RING).

Usage:
  layout_rules.py antenna --gds FILE --top CELL --out DIR [--threads N]
  layout_rules.py recommended --gds FILE --top CELL --out DIR [--threads N]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECKS = KIT_DRC / "rule_decks"

# The edits that make the kit's antenna deck strict. The first drops the
# deck's own per-net diode flag (a diode anywhere on the net), so that every
# gate is held to Ant.b and Ant.d; the second hands each layer's evaluation
# the diffusion of drivers and diodes; the third counts a layer's metal at
# zero for a gate that the metal up to that layer joins to such diffusion.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# Rule tables of the kit's main deck that hold recommended rules
RECOMMENDED_TABLES = ["topmetal2", "pad", "mim", "npnsubstratetie"]

# Pad.fR asks for 7 um of exit metal at a bond pad. The kit's bond pad
# abutting its own I/O cell leaves less, so every pad of the ring breaks it;
# sign-off's DRC notes these markers and does not count them. Markers of
# Pad.fR within PAD_RING of the die's edge (seal ring 70, bond pad 70 and
# I/O cell 180 um) are printed and not counted; any other is counted.
PAD_RING = 320.0
OWN_TM2_DECK = Path(__file__).resolve().parent / "tm2_wide_space.drc"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def strict_deck(out):
    """The kit's antenna deck with STRICT_EDITS, written into out"""
    source = DECKS / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    for pattern, replacement in STRICT_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's antenna deck has no '{pattern}': the strict deck cannot be made")
        print(f"deck: '{pattern}' edited at {count} places")
    # The deck finds its rule values beside itself
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{DECKS}'", text, flags=re.M)
    if count == 0:
        fail("the kit's antenna deck sets no script_dir")
    deck = out / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def read_markers(report):
    """(category, cell, description, values) for each item of a KLayout report"""
    if not report.is_file():
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    if root.tag != "report-database":
        fail(f"report {report} is not a KLayout report database")
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        descriptions[name] = (category.findtext("description") or "").strip()
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            fail(f"an item of {report} has no category or no shape")
        markers.append((category, cell, descriptions.get(category, ""), values))
    return markers


def shape_center(value):
    """Center of the first box, polygon or edge pair in a marker value"""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


# The deck's property that holds the cumulative ratio of each antenna rule
RATIO_PROPERTY = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def marker_ratio(category, values):
    """The cumulative ratio of an antenna marker, or None for other rules"""
    match = re.match(r"Ant\.[bdef]_(\w+)$", category)
    if not match:
        return None
    name = RATIO_PROPERTY.get(match.group(1))
    for value in values[1:]:
        found = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if found and found.group(1) == name:
            return float(found.group(2))
    fail(f"an {category} marker carries no {name} value")


def print_markers(markers, limit):
    by_category = {}
    for marker in markers:
        by_category.setdefault(marker[0], []).append(marker)
    for category in sorted(by_category):
        group = by_category[category]
        print(f"{category}: {len(group)} markers; {group[0][2].splitlines()[0] if group[0][2] else ''}")
        ratios = [marker_ratio(category, values) for _, _, _, values in group]
        if ratios[0] is not None:
            print(f"  worst ratio {max(ratios):.1f}")
        order = sorted(range(len(group)), key=lambda i: -(ratios[i] or 0))
        for index in order[:limit]:
            _, cell, _, values = group[index]
            center = shape_center(values[0])
            where = f"({center[0]:.2f}, {center[1]:.2f})" if center else "(no position)"
            ratio = f" ratio {ratios[index]:.1f}" if ratios[index] is not None else ""
            print(f"  {where} in {cell}:{ratio} {values[0][:160]}")
        if len(group) > limit:
            print(f"  ... {len(group) - limit} more")


def run(command, log, allowed=(0,)):
    print("run: " + " ".join(str(part) for part in command))
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError as error:
            fail(f"cannot run {command[0]}: {error}")
    if result.returncode not in allowed:
        fail(f"{command[0]} exited with {result.returncode}; log {log}")
    return result.returncode


def antenna(args, out):
    deck = strict_deck(out)
    report = out / "strict_antenna.lyrdb"
    report.unlink(missing_ok=True)
    run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
         "-rd", f"report={report}", "-rd", f"log={out / 'strict_antenna_deck.log'}",
         "-rd", f"threads={args.threads}"], out / "strict_antenna.log")
    return read_markers(report)


def recommended(args, out):
    run_dir = out / "recommended"
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, KIT_DRC / "run_drc.py", f"--path={args.gds}", f"--topcell={args.top}",
               f"--run_dir={run_dir}", f"--mp={args.threads}", "--no_density"]
    command += [f"--table={table}" for table in RECOMMENDED_TABLES]
    # run_drc.py exits with 1 where it found violations, and then its
    # report must hold them
    code = run(command, out / "recommended.log", allowed=(0, 1))
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        fail(f"run_drc.py wrote no report in {run_dir}")
    markers = []
    for report in reports:
        print(f"report: {report}")
        markers += read_markers(report)
    if code == 1 and not markers:
        fail(f"run_drc.py reported violations that its report does not hold; log {out / 'recommended.log'}")
    own = out / "tm2_wide_space.lyrdb"
    own.unlink(missing_ok=True)
    run(["klayout", "-b", "-r", OWN_TM2_DECK, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
         "-rd", f"report={own}"], out / "tm2_wide_space.log")
    print(f"report: {own}")
    markers += read_markers(own)
    return markers


def die_box(gds, top):
    """The top cell's extent in um, as (x0, y0, x1, y1)"""
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing: run with the Python that has it")
    layout = kdb.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top)


def split_pad_ring(markers, box):
    """The markers that count, and the Pad.fR markers in the pad ring"""
    counted, noted = [], []
    x0, y0, x1, y1 = box
    for marker in markers:
        center = shape_center(marker[3][0])
        in_ring = center is not None and (
            min(center[0] - x0, x1 - center[0], center[1] - y0, y1 - center[1]) < PAD_RING)
        (noted if marker[0].startswith("Pad.fR") and in_ring else counted).append(marker)
    return counted, noted


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=["antenna", "recommended"])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=40, help="markers printed per rule")
    args = parser.parse_args()
    if not args.gds.is_file():
        fail(f"no GDS at {args.gds}")
    args.gds = args.gds.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    if args.check == "antenna":
        markers = antenna(args, out)
    else:
        markers, noted = split_pad_ring(recommended(args, out), die_box(args.gds, args.top))
        if noted:
            print(f"not counted: {len(noted)} markers of Pad.fR in the pad ring, where the kit's bond pad "
                  f"abuts its own I/O cell")
            print_markers(noted, 3)
    print_markers(markers, args.list)
    rules = sorted({marker[0] for marker in markers})
    if markers:
        fail(f"{len(markers)} markers of {len(rules)} rules in {args.top} ({', '.join(rules)})")
    print(f"PASS: {args.check}: no marker in {args.top} ({args.gds})")


if __name__ == "__main__":
    main()
