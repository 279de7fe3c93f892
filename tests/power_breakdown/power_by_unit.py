#!/usr/bin/env python3
# ==========================================================================
# power_by_unit.py: sign-off's workload power split by unit
# ==========================================================================

import argparse
import csv
import json
import os
import re
import sys
import traceback

here = os.path.dirname(os.path.abspath(__file__))
repository = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, os.path.join(repository, "tests", "memory_paths"))
sys.path.insert(0, os.path.join(repository, "tests", "macro_paths"))
sys.setrecursionlimit(20000)

import cells_by_unit as units
import check_macro_paths as netlists

KINDS = ("clock tree", "register", "logic", "SRAM", "pads", "track")


class BreakdownError(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def read_instances(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} missing")
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            raise BreakdownError(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            rows[row["instance"]] = (row["cell"], *(float(row[key]) for key in expected[2:]))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_clock_cells(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} missing")
    clocked = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                clocked.add(fields[2])
    if not clocked:
        raise BreakdownError(f"{path}: no clock cells listed")
    return clocked


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report["top"], report["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise BreakdownError(f"sign-off report {path} unreadable: {error}")


def level_of(netlist_path, top, liberty):
    if not os.path.isfile(netlist_path):
        raise BreakdownError(f"netlist {netlist_path} missing")
    cells = {}
    library, physical = netlists.kit_views()
    for view in library + liberty:
        netlists.read_liberty(view, cells)
    for view in physical:
        netlists.read_lef(view, cells)
    with open(netlist_path) as handle:
        modules = netlists.Parser(netlists.tokens_of(handle.read())).modules()
    if top not in modules:
        raise BreakdownError(f"{netlist_path} has no module {top}")
    netlist = netlists.Netlist(modules, cells, top)
    unit_names, drivers = units.unit_drivers(os.path.join(repository, "rtl"), top)
    return units.Level(netlist, unit_names, drivers)


# ==========================================================================
# Split
# ==========================================================================

def split(level, powers, clocked):
    """{(unit, kind): [cells, internal, switching, leakage, total]} in watts"""
    table = {}
    # Supply pads and physical cells are left out of the netlist
    unknown = [name for name in powers if name not in level.cell_of]
    physical = [name for name in unknown if re.match(r"sg13g2_(fill|decap|Filler|Corner|IOPad)|bondpad", powers[name][0])]
    if len(unknown) != len(physical):
        missing = sorted(set(unknown) - set(physical))
        raise BreakdownError(f"{len(missing)} powered instances not in the netlist ({', '.join(missing[:3])})")
    for name, (cell, *watts) in powers.items():
        if name not in level.cell_of:
            if units.pad_cell.fullmatch(cell):
                row = table.setdefault(("(pads)", "pads"), [0, 0.0, 0.0, 0.0, 0.0])
                row[0] += 1
                for index, value in enumerate(watts, 1):
                    row[index] += value
            elif any(watts):
                raise BreakdownError(f"{name} ({cell}) draws power but is not in the netlist")
            continue
        master = level.cell_of[name].name
        if master in units.block_cells:
            unit, kind = name, "track"
        elif units.sram_cell.fullmatch(master):
            unit, kind = level.prefix_unit(name) or units.top_level, "SRAM"
        elif units.pad_cell.fullmatch(master):
            unit, kind = "(pads)", "pads"
        elif name in clocked and not level.cell_of[name].sequential:
            unit, kind = "(clock tree)", "clock tree"
        else:
            unit = level.unit_of(name)
            kind = "register" if level.cell_of[name].sequential else "logic"
        row = table.setdefault((unit, kind), [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index, value in enumerate(watts, 1):
            row[index] += value
    return table


def by_unit(table):
    rows = {}
    for (unit, kind), values in table.items():
        row = rows.setdefault(unit, {key: 0.0 for key in KINDS})
        row[kind] += values[4]
    return rows


def render(title, rows, total_mw):
    lines = [title, ""]
    kinds = [kind for kind in KINDS if any(row[kind] for row in rows.values())]
    widths = [16] + [10] * (len(kinds) + 2)
    headings = ["Unit"] + kinds + ["total", "share"]
    body = []
    for unit, row in sorted(rows.items(), key=lambda item: -sum(item[1].values())):
        total = sum(row.values()) * 1e3
        body.append([unit] + [f"{row[kind] * 1e3:.3f}" for kind in kinds] + [f"{total:.3f}", f"{100 * total / total_mw:.1f}%"])
    sums = {kind: sum(row[kind] for row in rows.values()) * 1e3 for kind in kinds}
    body.append(["total"] + [f"{sums[kind]:.3f}" for kind in kinds] + [f"{sum(sums.values()):.3f}", "100.0%"])
    lines += units.table(headings, body, widths, 1)
    return lines, sum(sums.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder of both levels")
    parser.add_argument("--track-lib", required=True, help="the track's typical view, as the chip's sign-off read it")
    parser.add_argument("--run", required=True, help="the run whose sign-off is split")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        totals = {}
        for top in ("track", "moorhen_bb"):
            folder = os.path.join(args.signoff, top)
            name, figures = read_figures(os.path.join(folder, "report.json"))
            if name != top:
                raise BreakdownError(f"{folder}/report.json is of {name}, not {top}")
            for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                        "macro_power_mw", "pad_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
                if not isinstance(figures.get(key), (int, float)):
                    raise BreakdownError(f"{folder}/report.json has no figure {key}")
            totals[top] = figures
            liberty = [args.track_lib] if top == "moorhen_bb" else []
            level = level_of(os.path.join(folder, "layout", "final.v"), top, liberty)
            powers = read_instances(os.path.join(folder, "power", "instances.tsv"))
            table = split(level, powers, read_clock_cells(os.path.join(folder, "power", "clocks.log")))
            rows = by_unit(table)
            if top == "moorhen_bb":
                # Sign-off counts each track with its own run's power, which
                # the instance list leaves at zero
                tracks = [unit for unit in rows if rows[unit]["track"] == 0.0 and
                          any(kind == "track" for (name, kind) in table if name == unit)]
                if len(tracks) != 5:
                    raise BreakdownError(f"{len(tracks)} tracks without their own power, 5 expected")
                for unit in tracks:
                    rows[unit]["track"] = totals["track"]["power_mw"] * 1e-3
            title = {"track": f"One track at its own sign-off's workload (mW, run {args.run}).",
                     "moorhen_bb": f"The chip at its sign-off's workload, each track as one macro (mW, run {args.run})."}[top]
            rendered, summed = render(title, rows, figures["power_mw"])
            lines += rendered + [""]
            if abs(summed - figures["power_mw"]) > 0.001 * figures["power_mw"]:
                raise BreakdownError(f"{top}: instances add up to {summed:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
            leakage = sum(values[3] for values in table.values()) * 1e3
            lines.append(f"{top}: leakage {leakage:.4f} mW of the total; sign-off's figures (mW): "
                         + ", ".join(f"{key[:-3]} {figures[key]:.3f}" for key in sorted(figures)
                                     if key.endswith("power_mw")))
            lines.append("")
    except (BreakdownError, units.CheckError, netlists.Unparsed) as error:
        print(f"FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL: the script crashed")
        sys.exit(1)
