#!/usr/bin/env python3
# ==========================================================================
# gating_prediction.py: workload power saved by each clock gate
# ==========================================================================

import argparse
import os
import re
import sys
import textwrap
import traceback

here = os.path.dirname(os.path.abspath(__file__))
repository = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, here)

import power_by_unit as breakdown
from power_by_unit import BreakdownError, units, netlists

GATE_CELL = "sg13g2_slgcp_1"
LEVELS = ("moorhen_bb", "track")
LEVEL_NAMES = {"moorhen_bb": "chip", "track": "track"}
flop_suffix = re.compile(r"\$_[A-Z0-9_]+_$")
antenna_cell = re.compile(r"sg13g2_antenna\w*")


# ==========================================================================
# Inputs
# ==========================================================================

def read_gates(path):
    """{path: (open cycles, counted cycles)} from make activity's gates.txt"""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} missing (make activity writes it)")
    gates = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["path", "open cycles", "counted cycles", "fraction"]:
        raise BreakdownError(f"{path}: first line is not the column names")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            gate, opened, counted, fraction = fields[0], int(fields[1]), int(fields[2]), float(fields[3])
        except (ValueError, IndexError):
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
        if len(fields) != 4 or counted <= 0 or not 0 <= opened <= counted \
                or abs(fraction - opened / counted) > 1e-6:
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
        if gate in gates:
            raise BreakdownError(f"{path}:{number}: gate {gate} listed twice")
        gates[gate] = (opened, counted)
    if not gates:
        raise BreakdownError(f"{path}: no gates")
    return gates


def read_powers(path):
    try:
        return breakdown.read_instances(path)
    except (ValueError, TypeError) as error:
        raise BreakdownError(f"{path}: unparsed line ({error})")


def kit_cells(extra):
    cells = {}
    library, physical = netlists.kit_views()
    for view in library:
        netlists.read_liberty(view, cells)
    for view in physical:
        netlists.read_lef(view, cells)
    cells.update(extra)
    return cells


def track_cell():
    """The track as a cell, its pins taken from its RTL ports"""
    cell = netlists.Cell("track")
    cell.directions = units.port_directions(os.path.join(repository, "rtl", "track.sv"))
    if "clk" not in cell.directions:
        raise BreakdownError("rtl/track.sv: no clk port found")
    return cell


def read_netlist(path, top, cells):
    if not os.path.isfile(path):
        raise BreakdownError(f"netlist {path} missing")
    with open(path) as handle:
        modules = netlists.Parser(netlists.tokens_of(handle.read())).modules()
    if top not in modules:
        raise BreakdownError(f"{path} has no module {top}")
    netlist = netlists.Netlist(modules, cells, top)
    unknown = netlist.unknown - set(units.block_cells)
    if unknown:
        raise BreakdownError(f"{path}: cells without a view ({', '.join(sorted(unknown)[:3])})")
    return netlist


# ==========================================================================
# Netlist views
# ==========================================================================

def is_flop(cell):
    return cell.sequential and not units.sram_cell.fullmatch(cell.name) and cell.name != GATE_CELL


def clock_pin(netlist, instance):
    entries = [entry for entry in netlist.by_instance[instance] if entry["pin"] == "CLK"]
    if len(entries) != 1:
        raise BreakdownError(f"{instance} ({netlist.by_instance[instance][0]['cell'].name}): no single CLK pin")
    return entries[0]


def instances_of(netlist):
    return {entry["instance"]: entry["cell"] for entry in netlist.pins}


def gate_name(instance):
    return instance[:-len(".u_cell")] if instance.endswith(".u_cell") else instance


def flops_by_gate(netlist):
    """{gate instance: [flop names]} by each flop's CLK net traced through buffers"""
    cells = instances_of(netlist)
    gates = {gate_name(name): [] for name, cell in cells.items() if cell.name == GATE_CELL}
    for name, cell in cells.items():
        if not is_flop(cell):
            continue
        kind, source, _ = netlists.driver_of(netlist, clock_pin(netlist, name))
        if source is not None and source["kind"] == "pin" and source["cell"].name == GATE_CELL:
            gates[gate_name(source["instance"])].append(name)
    return gates


def base_name(flop):
    return flop_suffix.sub("", flop)


def clock_tree(netlist, powers, clocked):
    """R33 clock cells split into those with only registers below and the rest, with their power"""
    cells = instances_of(netlist)
    tree = {name for name in clocked if name in cells and not cells[name].sequential
            and not units.pad_cell.fullmatch(cells[name].name)}
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        below[name] = set()
        found = set()
        for entry in netlist.by_instance[name]:
            if entry["direction"] != "output":
                continue
            for load in netlists.loads_of(netlist, entry):
                if load["kind"] == "pin" and antenna_cell.fullmatch(load["cell"].name):
                    continue
                if load["kind"] == "pin" and load["instance"] in tree:
                    found |= sinks(load["instance"])
                elif load["kind"] == "pin" and is_flop(load["cell"]) and load["pin"] == "CLK":
                    found.add("register")
                else:
                    found.add("other")
        below[name] = found
        return found

    registers_only = sum(powers[name][4] for name in tree if sinks(name) == {"register"})
    staying = sum(powers[name][4] for name in tree if sinks(name) != {"register"})
    return registers_only, staying


# ==========================================================================
# Prediction
# ==========================================================================

class Level:
    """One level's R33 power and its gated netlist's gates"""

    def __init__(self, top, r33_netlist, powers, clocked, gated):
        self.top = top
        r33_cells = instances_of(r33_netlist)
        missing = [name for name in r33_cells if name not in powers and
                   not re.match(r"sg13g2_(fill|decap|Filler|Corner)|bondpad", r33_cells[name].name)]
        if missing:
            raise BreakdownError(f"{top}: {len(missing)} R33 cells without power ({', '.join(missing[:3])})")
        self.total = sum(values[4] for values in powers.values())
        self.flop_power = {name: powers[name][4] for name, cell in r33_cells.items() if is_flop(cell)}
        self.register_tree, self.staying_tree = clock_tree(r33_netlist, powers, clocked)
        self.tree_per_flop = self.register_tree / len(self.flop_power)
        self.r33_gates = {gate_name(name) for name, cell in r33_cells.items() if cell.name == GATE_CELL}

        # Register names
        r33_by_base = {}
        for name in self.flop_power:
            r33_by_base.setdefault(base_name(name), []).append(name)
        gated_flops = [name for name, cell in instances_of(gated).items() if is_flop(cell)]
        gated_bases = {base_name(name) for name in gated_flops}
        self.unmatched_gated = sorted(name for name in gated_flops if base_name(name) not in r33_by_base)
        self.unmatched_r33 = sorted(name for name in self.flop_power if base_name(name) not in gated_bases)
        self.gated_flop_count = len(gated_flops)
        self.match = {name: r33_by_base.get(base_name(name), []) for name in gated_flops}
        self.gates = flops_by_gate(gated)

    def gate_figures(self, gate, open_fraction, edges, gate_cost):
        flops = self.gates[gate]
        matched = [r33 for name in flops for r33 in self.match[name]]
        registers = sum(self.flop_power[name] for name in matched)
        tree = self.tree_per_flop * len(matched)
        cost = 0.0 if gate in self.r33_gates else gate_cost(open_fraction, edges)
        saving = (registers + tree) * (1.0 - open_fraction) - cost
        return {"flops": len(flops), "matched": matched, "registers": registers, "tree": tree,
                "cost": cost, "saving": saving}


def gate_cost_model(powers, edges):
    """A gate's power from R33's forwarded-clock gates, at its open fraction and clock edges"""
    gates = [values for cell, *values in powers.values() if cell == GATE_CELL]
    if not gates:
        raise BreakdownError(f"R33 has no {GATE_CELL} to take a gate's power from")
    internal, switching, leakage = (sum(values[index] for values in gates) / len(gates) for index in range(3))

    # The clock pin and latch switch on every edge of the gate's clk, the
    # output only while open. R33's gates are clocked by forward_q, so their
    # power is scaled by the ratio of clock edges.
    def cost(open_fraction, gate_edges):
        return (internal + switching * open_fraction) * gate_edges / edges + leakage
    return cost, (internal, switching, leakage, len(gates), edges)


def split_paths(gates, bench_top, tracks):
    """gates.txt's paths by level: {level: {gate: [open fractions]}}"""
    prefix = bench_top + "."
    by_level = {"moorhen_bb": {}, "track": {}}
    copies = {}
    for path, (opened, counted) in gates.items():
        if not path.startswith(prefix):
            raise BreakdownError(f"gates.txt: {path} is not below {bench_top}")
        inner = path[len(prefix):]
        first, _, rest = inner.partition(".")
        if first in tracks:
            by_level["track"].setdefault(rest, []).append((opened, counted))
            copies.setdefault(rest, set()).add(first)
        else:
            by_level["moorhen_bb"].setdefault(inner, []).append((opened, counted))
    for gate, seen in copies.items():
        if seen != set(tracks):
            raise BreakdownError(f"gates.txt: track gate {gate} is listed for {', '.join(sorted(seen))}, "
                                 f"not for each of {', '.join(sorted(tracks))}")
    return by_level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--r33", default="/var/cache/r33_signoff_copy",
                        help="R33 sign-off folder with track/ and moorhen_bb/ (power/, layout/final.v, report.json)")
    parser.add_argument("--track-netlist", default="build/track/synth.v")
    parser.add_argument("--chip-netlist", default="build/moorhen_bb/synth.v")
    parser.add_argument("--gates", default="build/activity/gates.txt")
    parser.add_argument("--bench-top", default="moorhen_bb_tb.dut", help="the chip's instance in the bench")
    parser.add_argument("--target-mw", type=float, default=50.0)
    parser.add_argument("--unmatched-limit", type=float, default=0.03, help="fraction of flops")
    parser.add_argument("--out", default="build/power/gating_prediction.txt")
    args = parser.parse_args()

    try:
        # Inputs
        gates = read_gates(args.gates)
        extra = {"track": track_cell()}
        cells = kit_cells(extra)
        figures, levels, powers_of = {}, {}, {}
        for top in LEVELS:
            folder = os.path.join(args.r33, top)
            name, figures[top] = breakdown.read_figures(os.path.join(folder, "report.json"))
            if name != top:
                raise BreakdownError(f"{folder}/report.json is of {name}, not {top}")
            powers_of[top] = read_powers(os.path.join(folder, "power", "instances.tsv"))
            clocked = breakdown.read_clock_cells(os.path.join(folder, "power", "clocks.log"))
            r33_netlist = read_netlist(os.path.join(folder, "layout", "final.v"), top, cells)
            netlist_path = {"track": args.track_netlist, "moorhen_bb": args.chip_netlist}[top]
            gated = read_netlist(netlist_path, top, cells)
            levels[top] = Level(top, r33_netlist, powers_of[top], clocked, gated)
            if top == "moorhen_bb":
                tracks = sorted(name for name, cell in instances_of(gated).items() if cell.name == "track")
        if not tracks:
            raise BreakdownError(f"{args.chip_netlist} holds no track")

        # Register names
        for top, level in levels.items():
            for flops, count, side in ((level.unmatched_gated, level.gated_flop_count, "gated netlist"),
                                       (level.unmatched_r33, len(level.flop_power), "R33")):
                if len(flops) > args.unmatched_limit * count:
                    raise BreakdownError(f"{top}: {len(flops)} of {count} flops of the {side} have no match "
                                         f"by name ({100 * len(flops) / count:.1f}%, limit "
                                         f"{100 * args.unmatched_limit:.0f}%), e.g. {', '.join(flops[:3])}")

        # Gates against activity
        fractions = split_paths(gates, args.bench_top, tracks)
        for top, level in levels.items():
            in_netlist, in_activity = set(level.gates), set(fractions[top])
            if in_netlist - in_activity:
                raise BreakdownError(f"{LEVEL_NAMES[top]} gates of the netlist without activity: "
                                     f"{', '.join(sorted(in_netlist - in_activity))}")
            if in_activity - in_netlist:
                raise BreakdownError(f"{LEVEL_NAMES[top]} gates in the activity but not in the netlist: "
                                     f"{', '.join(sorted(in_activity - in_netlist))}")

        # Cost of a gate
        basis = [counted for gate in levels["moorhen_bb"].r33_gates for _, counted in fractions["moorhen_bb"].get(gate, [])]
        if len(basis) != len(levels["moorhen_bb"].r33_gates):
            raise BreakdownError("the activity lacks R33's own clock gates, whose power prices a new gate")
        gate_cost, cost_basis = gate_cost_model(powers_of["moorhen_bb"], sum(basis) / len(basis))

        # Per gate
        rows, summary = [], {}
        copies = {"moorhen_bb": 1, "track": len(tracks)}
        for top in LEVELS:
            level = levels[top]
            gated_registers = residual = added = 0.0
            for gate in sorted(level.gates):
                counts = fractions[top][gate]
                values = [opened / counted for opened, counted in counts]
                fraction = sum(values) / len(values)
                edges = sum(counted for _, counted in counts) / len(counts)
                result = level.gate_figures(gate, fraction, edges, gate_cost)
                spread = f"{min(values):.3f}-{max(values):.3f}" if len(values) > 1 else "-"
                rows.append([LEVEL_NAMES[top], gate, str(result["flops"]), f"{fraction:.4f}", spread,
                             f"{result['registers'] * 1e3:.3f}", f"{result['tree'] * 1e3:.3f}",
                             f"{result['cost'] * 1e3:.3f}", f"{result['saving'] * 1e3:.3f}",
                             str(copies[top]), f"{result['saving'] * copies[top] * 1e3:.3f}"])
                gated_registers += result["registers"] + result["tree"]
                residual += (result["registers"] + result["tree"]) * fraction
                added += result["cost"]
            registers = sum(level.flop_power.values()) + level.register_tree
            summary[top] = {
                "free-running registers and their tree share": (registers - gated_registers,) * 2,
                "gated registers and their tree share": (gated_registers, residual),
                "clock trunk, SRAM and forwarded clocks": (level.staying_tree,) * 2,
                "clock gates added": (0.0, added),
            }

        # Chip total
        chip = figures["moorhen_bb"]
        track_total = figures["track"]["power_mw"] * 1e-3
        pads = chip["pad_power_mw"] * 1e-3
        for top, level in levels.items():
            reported = (chip["power_mw"] - len(tracks) * figures["track"]["power_mw"]) if top == "moorhen_bb" \
                else figures["track"]["power_mw"]
            if abs(level.total * 1e3 - reported) > 0.001 * reported:
                raise BreakdownError(f"{top}: R33 instances add up to {level.total * 1e3:.3f} mW, "
                                     f"sign-off gives {reported:.3f} mW")
        for top in LEVELS:
            accounted = sum(r33 for r33, _ in summary[top].values())
            if top == "moorhen_bb":
                summary[top]["pads"] = (pads, pads)
                accounted += pads
            rest = levels[top].total - accounted
            summary[top]["logic, SRAMs and the rest"] = (rest, rest)
    except (BreakdownError, units.CheckError, netlists.Unparsed) as error:
        print(f"FAIL: {error}")
        return 1

    # Report
    lines = textwrap.wrap(f"Predicted workload power saved by each clock gate, from run R33's instance power "
                          f"(typical corner, func mode) and the open fractions of {args.gates}.", 100) + [""]
    headings = ["Level", "Gate", "Flops", "Open", "Open range", "Registers", "Tree share", "Gate",
                "Saving", "Copies", "Chip saving"]
    widths = [5, max([28] + [len(row[1]) for row in rows]), 5, 6, 11, 9, 10, 6, 7, 6, 11]
    lines += units.table(headings, rows, widths, 2)
    lines += ["", "Power columns are in mW for one copy of the gate. The open fraction of a track's gate is the",
              "mean over the five tracks, which gives the chip saving exactly, since the saving is linear in it.", ""]

    kinds = ["pads", "clock trunk, SRAM and forwarded clocks", "free-running registers and their tree share",
             "gated registers and their tree share", "clock gates added", "logic, SRAMs and the rest"]
    body = []
    totals = [0.0, 0.0, 0.0, 0.0]
    floor = 0.0
    for kind in kinds:
        chip_r33, chip_new = summary["moorhen_bb"].get(kind, (0.0, 0.0))
        track_r33, track_new = summary["track"].get(kind, (0.0, 0.0))
        values = [chip_r33 + len(tracks) * track_r33, chip_new + len(tracks) * track_new, track_r33, track_new]
        totals = [total + value for total, value in zip(totals, values)]
        if kind in ("pads", "clock trunk, SRAM and forwarded clocks", "free-running registers and their tree share",
                    "logic, SRAMs and the rest"):
            floor += values[1]
        body.append([kind] + [f"{value * 1e3:.3f}" for value in values])
    body.append(["total"] + [f"{value * 1e3:.3f}" for value in totals])
    lines.append(f"The chip with its {len(tracks)} tracks, R33 against the prediction (mW).")
    lines.append("")
    lines += units.table(["Kind", "Chip R33", "Chip gated", "Track R33", "Track gated"], body,
                         [43, 9, 10, 9, 11], 1)
    predicted = totals[1] * 1e3
    verdict = "meets" if predicted <= args.target_mw else "misses"
    lines += [""] + textwrap.wrap(
        f"Predicted chip power {predicted:.3f} mW against the target of {args.target_mw:.3f} mW "
        f"({verdict} it by {abs(args.target_mw - predicted):.3f} mW). R33 signed off {chip['power_mw']:.3f} mW. "
        f"The gates of this netlist leave {floor * 1e3:.3f} mW untouched: the pads, the clock trunk, the free-running "
        f"registers with their tree share, and the logic and SRAMs.",
        100) + [""]

    internal, switching, leakage, count, basis_edges = cost_basis
    notes = [
        f"Each level's register clock tree (the clock cells with only registers below them in R33's layout) "
        f"is shared out by flop count: {levels['moorhen_bb'].tree_per_flop * 1e6:.3f} uW a flop at the chip, "
        f"{levels['track'].tree_per_flop * 1e6:.3f} uW in a track. The rest of the tree (the trunk to the "
        f"tracks, the SRAM clocks and the branches above them, the forwarded clocks) stays: "
        f"{levels['moorhen_bb'].staying_tree * 1e3:.3f} mW at the chip, {levels['track'].staying_tree * 1e3:.3f} mW a track.",
        f"A new gate costs the mean of R33's {count} forwarded-clock gates, which are open on every edge of their "
        f"clock: {internal * 1e6:.3f} uW internal on every edge and {switching * 1e6:.3f} uW of output switching "
        f"while open, at {basis_edges:.0f} edges, scaled to the new gate's own count of clock edges, and "
        f"{leakage * 1e9:.3f} nW of leakage. Gates already in R33 cost nothing more.",
        "A gated flop saves its whole R33 power while closed. The logic driving its D pin and glitches are "
        "left as R33 had them.",
    ]
    for top, level in levels.items():
        notes.append(f"{LEVEL_NAMES[top]}: {level.gated_flop_count} flops in the gated netlist, "
                     f"{len(level.flop_power)} in R33, unmatched by name {len(level.unmatched_gated)} and "
                     f"{len(level.unmatched_r33)}" + (f" (e.g. {', '.join((level.unmatched_gated + level.unmatched_r33)[:3])})"
                                                      if level.unmatched_gated or level.unmatched_r33 else "") + ".")
    for note in notes:
        lines += textwrap.wrap(note, 100) + [""]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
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
