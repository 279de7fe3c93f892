#!/usr/bin/env python3
# ==========================================================================
# cells_by_unit.py: synthesized cells and area per unit
# ==========================================================================

import argparse
import os
import re
import sys
import traceback

here = os.path.dirname(os.path.abspath(__file__))
repository = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, os.path.join(repository, "tests", "macro_paths"))
sys.setrecursionlimit(20000)

import check_macro_paths as netlists

sram_cell = re.compile(r"RM_IHPSG13_\w+")
pad_cell = re.compile(r"sg13g2_IOPad\w+")
block_cells = ("track",)
shared = "(shared)"
top_level = "(top module)"


class CheckError(Exception):
    pass


# ==========================================================================
# Liberty areas
# ==========================================================================

def read_areas(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty {path} missing")
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


# ==========================================================================
# Top-level RTL: which unit drives each net of the top module
# ==========================================================================

def port_directions(module_file):
    directions = {}
    with open(module_file) as handle:
        text = handle.read()
    header = text[:text.index(");")] if ");" in text else text
    for direction, name in re.findall(r"\b(input|output|inout)\b[^,;()]*?(\w+)\s*(?:,|\n|$)", header):
        directions[name] = direction
    return directions


def unit_drivers(rtl, top):
    """Unit instance of every top-level net that a unit's output drives."""
    path = os.path.join(rtl, f"{top}.sv")
    if not os.path.isfile(path):
        raise CheckError(f"RTL {path} missing")
    units = {}
    drivers = {}
    aliases = []
    module = None
    instance = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        code = line.split("//")[0]
        opening = re.match(r"\s*(\w+)\s*#\s*\(", code)
        if opening:
            module = opening.group(1)
            continue
        named = re.match(r"\s*\)?\s*(?:(\w+)\s+)?(u_\w+)\s*\(", code)
        if named:
            module = named.group(1) or module
            instance = named.group(2)
            module_file = os.path.join(rtl, f"{module}.sv")
            if not os.path.isfile(module_file):
                raise CheckError(f"RTL {module_file} of {instance} missing")
            units[instance] = port_directions(module_file)
            continue
        if instance is not None:
            connection = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*,?\s*$", code)
            if connection and units[instance].get(connection.group(1)) == "output":
                for name in re.findall(r"[A-Za-z_]\w*", connection.group(2)):
                    drivers[name] = instance
            if re.match(r"\s*\);", code):
                instance = None
            continue
        assign = re.match(r"\s*assign\s+(\w+)\s*=\s*(\w+)\s*;", code)
        if assign:
            aliases.append((assign.group(1), assign.group(2)))
    for name, source in aliases:
        if source in drivers:
            drivers[name] = drivers[source]
    return sorted(units), drivers


# ==========================================================================
# Attribution of cells to units
# ==========================================================================

class Level:
    def __init__(self, netlist, units, drivers):
        self.netlist = netlist
        self.units = units
        self.drivers = drivers
        self.cell_of = {}
        self.outputs = {}
        self.inputs = {}
        for entry in netlist.pins:
            self.cell_of[entry["instance"]] = entry["cell"]
            side = self.outputs if entry["direction"] in ("output", "inout") else self.inputs
            side.setdefault(entry["instance"], []).append(entry)
        self.forward = {}
        self.backward = {}

    def prefix_unit(self, instance):
        for unit in self.units:
            if instance.startswith(unit + "."):
                return unit
        return None

    def fixed_unit(self, instance):
        """The unit of a register, SRAM or pad; None for other cells."""
        cell = self.cell_of[instance]
        if cell.name in block_cells:
            return None
        if sram_cell.fullmatch(cell.name) or pad_cell.fullmatch(cell.name):
            return self.prefix_unit(instance) or top_level
        if not cell.sequential:
            return None
        unit = self.prefix_unit(instance)
        if unit:
            return unit

        # Synthesis names a register after the highest net that it drives,
        # often the top-level net between two units
        base = instance.split("$")[0].split("[")[0]
        return self.drivers.get(base, top_level)

    def is_endpoint(self, instance):
        cell = self.cell_of[instance]
        return cell.sequential or cell.name in block_cells or sram_cell.fullmatch(cell.name) \
            or pad_cell.fullmatch(cell.name)

    def fanout_units(self, instance):
        if instance in self.forward:
            return self.forward[instance]
        self.forward[instance] = frozenset()
        found = set()
        for output in self.outputs.get(instance, []):
            for load in self.netlist.net(output):
                if load["kind"] != "pin" or load is output or load["direction"] not in ("input", "inout"):
                    continue
                other = load["instance"]
                if self.is_endpoint(other):
                    unit = self.fixed_unit(other)
                    if unit:
                        found.add(unit)
                else:
                    found |= self.fanout_units(other)
        self.forward[instance] = frozenset(found)
        return self.forward[instance]

    def fanin_units(self, instance):
        if instance in self.backward:
            return self.backward[instance]
        self.backward[instance] = frozenset()
        found = set()
        for pin in self.inputs.get(instance, []):
            for source in self.netlist.net(pin):
                if source["kind"] != "pin" or source["direction"] not in ("output", "inout"):
                    continue
                other = source["instance"]
                if self.is_endpoint(other):
                    unit = self.fixed_unit(other)
                    if unit:
                        found.add(unit)
                else:
                    found |= self.fanin_units(other)
        self.backward[instance] = frozenset(found)
        return self.backward[instance]

    def unit_of(self, instance):
        if self.is_endpoint(instance):
            return self.fixed_unit(instance)
        forward = self.fanout_units(instance)
        if len(forward) == 1:
            return next(iter(forward))
        backward = self.fanin_units(instance)
        if len(backward) == 1:
            return next(iter(backward))
        both = forward & backward
        if len(both) == 1:
            return next(iter(both))
        return shared


def tally(path, top, rtl, liberty, areas):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} missing")
    cells = {}
    library, physical = netlists.kit_views()
    for view in library + liberty:
        netlists.read_liberty(view, cells)
    for view in physical:
        netlists.read_lef(view, cells)
    with open(path) as handle:
        modules = netlists.Parser(netlists.tokens_of(handle.read())).modules()
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    netlist = netlists.Netlist(modules, cells, top)
    if netlist.unknown:
        raise CheckError(f"{path}: cells without a view: {', '.join(sorted(netlist.unknown))}")

    units, drivers = unit_drivers(rtl, top)
    level = Level(netlist, units, drivers)
    rows = {}
    macros = {"SRAM": [0, 0.0], "pads": [0, 0.0], "track": [0, 0.0]}
    for name, instance, _ in modules[top].instances:
        cell = cells.get(name)
        if cell is None or cell.name not in areas:
            raise CheckError(f"{path}: no area for cell {name}")
        area = areas[cell.name]
        if sram_cell.fullmatch(cell.name):
            kind = "SRAM"
        elif pad_cell.fullmatch(cell.name):
            kind = "pads"
        elif cell.name in block_cells:
            kind = "track"
        else:
            unit = level.unit_of(instance) if instance in level.cell_of else shared
            row = rows.setdefault(unit, [0, 0.0])
            row[0] += 1
            row[1] += area
            continue
        macros[kind][0] += 1
        macros[kind][1] += area
    return rows, macros


# ==========================================================================
# Report
# ==========================================================================

def table(headings, rows, widths, text_columns):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" if index < text_columns else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--track-netlist", required=True)
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--track-lib", required=True, help="the track's Liberty view, for the chip netlist")
    parser.add_argument("--rtl", default=os.path.join(repository, "rtl"))
    parser.add_argument("--tracks", type=int, default=5)
    parser.add_argument("--run", default="", help="run that built the netlists, named in the output")
    parser.add_argument("--rst", help="also write the table to this file")
    args = parser.parse_args()

    platform = os.environ.get("FLOW_HOME", "")
    pdk = os.environ.get("PDK_ROOT", "")
    area_views = [os.path.join(platform, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
                  os.path.join(platform, "platforms", "ihp-sg13g2", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
                  os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                               "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
                  os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                               "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
                  args.track_lib]
    try:
        areas = read_areas(area_views)
        track_rows, track_macros = tally(args.track_netlist, "track", args.rtl, [], areas)
        chip_rows, chip_macros = tally(args.chip_netlist, "moorhen_bb", args.rtl, [args.track_lib], areas)
        if chip_macros["track"][0] != args.tracks:
            raise CheckError(f"{args.chip_netlist} holds {chip_macros['track'][0]} tracks, {args.tracks} expected")
    except (CheckError, netlists.Unparsed) as error:
        print(f"FAIL: {error}")
        return 1

    # ==========================================================================
    # Tables
    # ==========================================================================

    run = f" of run {args.run}" if args.run else ""
    lines = [f".. Generated by tests/memory_paths/cells_by_unit.py from {args.track_netlist} and {args.chip_netlist}.", ""]
    lines.append(f"The synthesized netlists{run} are counted by unit. A register counts to the unit that drives its "
                 "net, and a logic cell to the unit whose registers it feeds, else to the unit that feeds it. Logic "
                 "that serves several units is counted as shared. Areas are in um2.")
    lines.append("")
    totals = {}
    intros = {"track": "The track holds the standard cells below.",
              "moorhen_bb": "The chip level holds these, without its five tracks."}
    for level, rows in (("track", track_rows), ("moorhen_bb", chip_rows)):
        count = sum(row[0] for row in rows.values())
        area = sum(row[1] for row in rows.values())
        totals[level] = (count, area)
        ordered = sorted(rows.items(), key=lambda item: (item[0].startswith("("), -item[1][0]))
        body = [[unit, f"{unit_count:,}", f"{unit_area:,.0f}"] for unit, (unit_count, unit_area) in ordered]
        body.append(["total", f"{count:,}", f"{area:,.0f}"])
        lines += [intros[level], ""]
        lines += table(["Unit", "Cells", "Area"], body, [16, 7, 9], 1)
        lines.append("")

    track_count, track_area = totals["track"]
    chip_count, chip_area = totals["moorhen_bb"]
    summary = [
        ["track", "1", f"{track_count:,}", f"{track_area:,.0f}"],
        ["track", f"{args.tracks}", f"{args.tracks * track_count:,}", f"{args.tracks * track_area:,.0f}"],
        ["moorhen_bb", "1", f"{chip_count:,}", f"{chip_area:,.0f}"],
        ["design", "", f"{chip_count + args.tracks * track_count:,}",
         f"{chip_area + args.tracks * track_area:,.0f}"],
    ]
    sram_count = track_macros["SRAM"][0] * args.tracks + chip_macros["SRAM"][0]
    sram_area = track_macros["SRAM"][1] * args.tracks + chip_macros["SRAM"][1]
    lines.append(f"Over the whole design the standard cells add up as follows. The {sram_count} SRAMs add "
                 f"{sram_area:,.0f} um2 and the {chip_macros['pads'][0]} pads {chip_macros['pads'][1]:,.0f} um2, "
                 "which the table leaves out.")
    lines.append("")
    lines += table(["Level", "Copies", "Cells", "Area"], summary, [10, 6, 7, 9], 1)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL: the script crashed")
        sys.exit(1)
