#!/usr/bin/env python3
# ==========================================================================
# budgets.py: measured figures beside the plan's budgets
# ==========================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

here = Path(os.path.abspath(__file__)).parent
root = here.parents[1]

corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Budgets of the plan (section 5)
radio_period = 42.55
radio_external = 27.7
radio_chip_share = 14.85
host_rx_period = 40.0
host_rx_external = 16.0
host_tx_external = 17.0
board_load_pf = 10.0
sram_budgets = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": ("256x32", 5.19, 3.07),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("512x32", 6.45, 1.81),
}
hop_limit = 8

# SRAM instances by level, as memory_timing.tcl names them
sram_levels = {
    "track": {"u_slot_buf.u_sram.u_macro": "u_track1-5.u_slot_buf"},
    "moorhen_bb": {"u_hop_table.g_256.u_sram.u_macro": "u_hop_table",
                   "u_pimg_in.g_512.u_sram.u_macro": "u_pimg_in",
                   "u_pimg_out.g_512.u_sram.u_macro": "u_pimg_out"},
}
tracks = 5

port_groups = ["radio_inputs", "radio_outputs", "host_inputs", "host_outputs"]
group_ports = {"radio_inputs": 20, "radio_outputs": 10, "host_inputs": 4, "host_outputs": 6}

# Cells without a timing view: bond pads, pad-ring corners and fillers
physical_only = re.compile(r"^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$")


class CheckError(Exception):
    pass


def require(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} '{path}' missing")
    return os.path.abspath(path)


# Paths inside the checkout are named from its top
def shown(path):
    inside = os.path.relpath(path, root)
    return path if inside.startswith("..") else inside


def run_tool(command, env, log, timeout, what):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=env, cwd=root, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: timed out after {timeout} s ({log})")
    text = Path(log).read_text()
    if result.returncode != 0:
        tail = text.strip().splitlines()[-3:]
        raise CheckError(f"{what}: exit {result.returncode} ({log}): {' | '.join(tail)}")
    return text


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what}: '{text}' is not a number")


# ==========================================================================
# Lines that every OpenSTA session prints
# ==========================================================================

# Black boxes, warnings and the unannotated drivers, ahead of the session's
# own lines
class SessionText:
    def __init__(self, name, log):
        self.name, self.log = name, log
        self.unannotated = []
        self.listing = False

    def common(self, line):
        fields = line.split()
        black_box = re.search(r"module (\S+) not found", line)
        if black_box:
            if not physical_only.match(black_box.group(1)):
                raise CheckError(f"{self.name}: no timing view for {black_box.group(1)} ({self.log})")
            return True
        if line.startswith("Found ") and "unannotated drivers" in line:
            if "partially" in line and fields[1] != "0":
                raise CheckError(f"{self.name}: {line.strip()} ({self.log})")
            self.listing = True
            return True
        if self.listing and line.startswith(" ") and len(fields) == 1:
            self.unannotated.append(fields[0])
            return True
        self.listing = False
        if re.match(r"^(Warning|Error|\[?ERROR|\[?WARNING)", line):
            raise CheckError(f"{self.name}: {line.strip()} ({self.log})")
        return not line.strip()

    def check_annotation(self, spef):
        # The nets between the pads and the ports have no wire; every other
        # net must carry parasitics
        inside = [driver for driver in self.unannotated if "/" in driver and not driver.endswith("/pad")]
        if inside:
            raise CheckError(f"{self.name}: {len(inside)} drivers without parasitics in {spef}, first {inside[0]}")


def unparsed(name, log, line):
    return CheckError(f"{name}: unparsed line in {log}: {line.strip()}")


# ==========================================================================
# Port paths: one session per mode and corner
# ==========================================================================

def port_session(args, out, mode, corner):
    name = f"{mode}_{corner}"
    spef = args.chip_spef[corner]
    env = dict(os.environ, BUDGETS_MODE=mode, BUDGETS_CORNER=corner, BUDGETS_NETLIST=args.chip_netlist,
               BUDGETS_SPEF=spef, BUDGETS_TRACK_LIB=args.track_lib[corner],
               BUDGETS_REPORT=str(out / f"{name}.rpt"))
    log = out / f"{name}.log"
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(here / "port_timing.tcl")],
                    env, log, args.timeout, name)

    session = {"loads": {}, "clocks": {}, "ports": {}, "paths": {}, "done": False}
    reader = SessionText(name, log)
    for line in text.splitlines():
        if reader.common(line):
            continue
        fields = line.split()
        if fields[0] == "load" and len(fields) == 4:
            session["loads"][fields[1]] = (number(fields[2], name), number(fields[3], name))
        elif fields[0] == "clock" and len(fields) == 6:
            session["clocks"][fields[1]] = {"pin": fields[2], "period": number(fields[3], name),
                                            "early": number(fields[4], name), "late": number(fields[5], name)}
        elif fields[0] == "ports" and len(fields) in (5, 6) and fields[1] in port_groups and \
                fields[3].isdigit() and fields[4].isdigit():
            untimed = fields[5].split(",") if len(fields) == 6 else []
            session["ports"][(fields[1], fields[2])] = (int(fields[3]), int(fields[4]), untimed)
        elif fields[0] == "path" and len(fields) > 3 and fields[1] in port_groups:
            figures = {}
            for item in fields[3:]:
                key, equals, value = item.partition("=")
                if not equals:
                    raise unparsed(name, log, line)
                figures[key] = value
            session["paths"][(fields[1], fields[2])] = figures
        elif line == "session done":
            session["done"] = True
        else:
            raise unparsed(name, log, line)

    if not session["done"]:
        raise CheckError(f"{name}: the session did not finish ({log})")
    reader.check_annotation(spef)
    for group in port_groups:
        for check in ("setup", "hold"):
            if (group, check) not in session["ports"]:
                raise CheckError(f"{name}: no port count for {group} {check} ({log})")
            total, timed, untimed = session["ports"][(group, check)]
            if total != group_ports[group]:
                raise CheckError(f"{name}: {group} has {total} ports, {group_ports[group]} expected")
            if timed != total:
                raise CheckError(f"{name}: no {check} path found from or to {untimed[0]} ({group})")
            if (group, check) not in session["paths"]:
                raise CheckError(f"{name}: no worst {check} path for {group} ({log})")
            session["paths"][(group, check)] = path_figures(name, group, check, session["paths"][(group, check)])
    for clock in ("sclk0", "sclk1", "hclk_tx"):
        if clock not in session["clocks"]:
            raise CheckError(f"{name}: no arrival of {clock} at its pin ({log})")
    return name, session


def path_figures(name, group, check, raw):
    what = f"{name} {group} {check}"
    keys = ["start", "end", "slack", "report_slack", "launch_clock", "launch_edge", "capture_clock", "capture_edge",
            "arrival", "capture_clock_time", "uncertainty", "crpr", "external", "start_time"]
    if group.endswith("inputs"):
        keys += ["launch_latency", "library"]
    missing = [key for key in keys if key not in raw]
    if missing:
        raise CheckError(f"{what}: path report without {', '.join(missing)}")
    path = {key: raw[key] if key in ("start", "end", "launch_clock", "capture_clock") else number(raw[key], what)
            for key in keys}

    # The report's lines must give back its slack
    if abs(path["slack"] - path["report_slack"]) > 0.0002:
        raise CheckError(f"{what}: reported slack {path['report_slack']} differs from the path's {path['slack']}")
    required = path["capture_clock_time"] + path["uncertainty"] + path["crpr"]
    required += path["library"] if group.endswith("inputs") else path["external"]
    slack = required - path["arrival"] if check == "setup" else path["arrival"] - required
    if abs(slack - path["slack"]) > 0.0005:
        raise CheckError(f"{what}: the report's lines add up to a slack of {slack:.4f}, not {path['slack']:.4f}")
    path["capture_latency"] = path["capture_clock_time"] - path["capture_edge"]
    return path


# ==========================================================================
# SRAM read paths: memory_timing.tcl at the slow corner in mode func
# ==========================================================================

def memory_session(args, out, level):
    name = f"{level}_func_slow"
    netlist, spef = (args.chip_netlist, args.chip_spef["slow"]) if level == "moorhen_bb" else \
        (args.track_netlist, args.track_spef_slow)
    # The logs of make memory-paths count when newer than these inputs
    log, reused = None, False
    if args.memory_logs:
        earlier = Path(args.memory_logs) / f"{name}.log"
        newest_input = max(Path(path).stat().st_mtime for path in (netlist, spef, args.track_lib["slow"]))
        if earlier.is_file() and earlier.stat().st_mtime >= newest_input:
            log, reused = earlier, True
    if log is None:
        log = out / f"{name}.log"
        env = dict(os.environ, MEMORY_LEVEL=level, MEMORY_MODE="func", MEMORY_CORNER="slow",
                   MEMORY_NETLIST=netlist, MEMORY_SPEF=spef,
                   MEMORY_TRACK_LIB=args.track_lib["slow"] if level == "moorhen_bb" else "")
        run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                  str(root / "tests/memory_paths/memory_timing.tcl")], env, log, args.timeout, name)

    session = {"log": os.path.abspath(log), "reused": reused, "macros": {}, "reads": {}, "tracks": None, "done": False}
    reader = SessionText(name, log)
    for line in Path(log).read_text().splitlines():
        if reader.common(line):
            continue
        fields = line.split()
        if fields[0] == "macro" and len(fields) == 3:
            session["macros"][fields[1]] = fields[2]
        elif fields[0] == "group" and len(fields) == 9 and fields[4].isdigit() and fields[5].isdigit():
            _, instance, group, check, pins, ends, slack, start, end = fields
            if group == "dout" and check == "setup":
                session["reads"][instance] = {"pins": int(pins), "ends": int(ends),
                                              "slack": None if slack == "none" else number(slack, name),
                                              "end": end.strip("{}")}
        elif fields[0] == "tracks" and len(fields) == 2 and fields[1].isdigit():
            session["tracks"] = int(fields[1])
        elif fields[0] == "lead" and len(fields) == 4:
            number(fields[2], name)
            number(fields[3], name)
        elif line == "session done":
            session["done"] = True
        else:
            raise unparsed(name, log, line)

    if not session["done"]:
        raise CheckError(f"{name}: the session did not finish ({log})")
    reader.check_annotation(spef)
    if level == "moorhen_bb" and session["tracks"] != tracks:
        raise CheckError(f"{name}: {session['tracks']} track instances linked, {tracks} expected ({log})")
    for instance in sram_levels[level]:
        if instance not in session["macros"]:
            raise CheckError(f"{name}: macro {instance} not found in {netlist}")
        read = session["reads"].get(instance)
        if read is None:
            raise CheckError(f"{name}: no read path result for {instance} ({log})")
        if read["slack"] is None or read["ends"] != read["pins"]:
            raise CheckError(f"{name}: read path of {instance} not found ({read['ends']} of {read['pins']} pins)")
    return level, session


# ==========================================================================
# Hop-and-acknowledge latency from tests/hop_latency
# ==========================================================================

def read_hop_log(log):
    phases, total = {}, None
    for line in Path(log).read_text().splitlines():
        if not line.startswith("HOP LATENCY"):
            continue
        phase = re.match(r"^HOP LATENCY phase (\d+): (\d+) verdicts, worst (\d+) cycles$", line)
        verdict = re.match(r"^HOP LATENCY (PASS|FAIL) (\d+) verdicts, (?:(\d+) late, )?worst (\d+) cycles, "
                           r"limit (\d+)$", line)
        late = re.match(r"^HOP LATENCY track \d+: ", line)
        if phase:
            phases[int(phase.group(1))] = (int(phase.group(2)), int(phase.group(3)))
        elif verdict:
            total = {"result": verdict.group(1), "verdicts": int(verdict.group(2)), "worst": int(verdict.group(4)),
                     "limit": int(verdict.group(5))}
        elif not late:
            raise CheckError(f"unparsed line in {shown(log)}: {line.strip()}")
    if total is None:
        raise CheckError(f"{shown(log)}: no HOP LATENCY result line")
    if sorted(phases) != list(range(5)):
        raise CheckError(f"{shown(log)}: {len(phases)} phases reported, 5 expected")
    return phases, total


# ==========================================================================
# Tables
# ==========================================================================

# Numbers to the right, text to the left
def table(headings, rows):
    def is_number(text):
        return re.fullmatch(r"-?[0-9.]+|-", text) is not None

    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    numeric = [all(is_number(row[index]) for row in rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:>{width}}" if number else f"{text:<{width}}"
                               for text, width, number in zip(row, widths, numeric)).rstrip())
    lines.append(rule)
    return lines


# One row a corner where the modes agree
def by_corner(args, sessions, row_of):
    rows = []
    for corner in corners:
        found = []
        for mode in args.modes:
            row = row_of(sessions[f"{mode}_{corner}"], corner)
            for earlier in found:
                if earlier[1] == row:
                    earlier[0].append(mode)
                    break
            else:
                found.append(([mode], row))
        for modes, row in found:
            rows.append([corner, ", ".join(modes)] + row)
    return rows


def header(args, inputs):
    run = f" for run {args.run}" if args.run else ""
    lines = [f".. Generated by tests/budgets/budgets.py (make budgets){run} from"]
    lines += [f"   {shown(path)}" for path in inputs]
    return lines + [""]


def modes_text(args):
    return f"mode {args.modes[0]}" if len(args.modes) == 1 else f"modes {' and '.join(args.modes)}"


def run_text(args):
    return f"run {args.run}" if args.run else "the build named above"


def radio_report(args, sessions):
    lines = header(args, [args.chip_netlist, *args.chip_spef.values(), *args.track_lib.values()])
    lines.append(f"The radio port was timed in {run_text(args)} with OpenSTA on the chip's routed netlist, sign-off's "
                 "parasitics of each corner and the track's Liberty views, under the constraints of "
                 f"{modes_text(args)} with propagated clocks and 5% OCV. Times are in ns and count from "
                 "the ``clk`` edge at the ``clk`` pin at which ``sclk`` rises. The forwarded clocks reach their pins "
                 "as follows. The early time counts for setup at the radio outputs and the late one for setup at "
                 "the inputs.")
    lines.append("")

    def clocks_row(session, corner):
        return [f"{session['clocks'][clock][time]:.3f}" for clock in ("sclk0", "sclk1") for time in ("early", "late")]

    rows = by_corner(args, sessions, clocks_row)
    lines += table(["Corner", "Modes", "``sclk[0]`` early", "``sclk[0]`` late", "``sclk[1]`` early",
                    "``sclk[1]`` late"], rows)
    lines.append("")

    lines.append(f"Radio data is captured five ``clk`` cycles after the ``sclk`` edge that launched it. The chip's "
                 f"part of an input path runs from the ``sclk`` edge to the radio data at the capture pin, less the "
                 f"radio's {radio_external:g} ns. It holds the ``sclk`` clock-out path, the input pad and the route. "
                 "The capture clock's "
                 "insertion delay, the setup time and the uncertainty make up the rest of the slack. The worst path "
                 f"over all {group_ports['radio_inputs']} ``rf*_rxd`` inputs is given.")
    lines.append("")

    def inputs_row(session, corner):
        setup = session["paths"][("radio_inputs", "setup")]
        hold = session["paths"][("radio_inputs", "hold")]
        chip_part = setup["arrival"] - setup["launch_edge"] - setup["external"]
        return [f"{setup['launch_latency']:.3f}", f"{chip_part - setup['launch_latency']:.3f}", f"{chip_part:.3f}",
                f"{setup['slack']:.3f}", f"{hold['slack']:.3f}", f"``{setup['start']}`` to ``{setup['end']}``"]

    lines += table(["Corner", "Modes", "``sclk`` at pin", "Pad and route", f"Chip's part (of {radio_chip_share:g})",
                    "Setup slack", "Hold slack", "Worst setup path"],
                   by_corner(args, sessions, inputs_row))
    lines.append("")

    lines.append(f"Radio outputs are launched one ``clk`` cycle after the ``sclk`` edge and must be at the pin "
                 f"{radio_external:g} ns before the next ``sclk`` edge at the pin. The chip's part of an output path "
                 "runs from the ``sclk`` edge at its pin to the data at the pin. The worst path over all ``rf*_txd`` "
                 "and ``rf*_ctl`` outputs is given.")
    lines.append("")

    def outputs_row(session, corner):
        setup = session["paths"][("radio_outputs", "setup")]
        hold = session["paths"][("radio_outputs", "hold")]
        period = session["clocks"][setup["capture_clock"]]["period"]
        launch = setup["launch_edge"] - setup["capture_edge"] + period
        at_pin = setup["arrival"] - setup["capture_edge"] + period
        return [f"{launch:.2f}", f"{at_pin:.3f}", f"{setup['capture_latency']:.3f}",
                f"{at_pin - setup['capture_latency']:.3f}", f"{setup['slack']:.3f}", f"{hold['slack']:.3f}",
                f"``{setup['start']}`` to ``{setup['end']}``"]

    lines += table(["Corner", "Modes", "Launch", "At pin", "``sclk`` at pin", f"Chip's part (of {radio_chip_share:g})",
                    "Setup slack", "Hold slack", "Worst setup path"],
                   by_corner(args, sessions, outputs_row))
    return lines


def host_report(args, sessions, loads):
    lines = header(args, [args.chip_netlist, *args.chip_spef.values(), *args.track_lib.values()])
    load_values = sorted({value for value in loads.values()})
    if len(load_values) == 1:
        load_text = f"a board load of {load_values[0]:g} pF on each of the {len(loads)} outputs"
    else:
        values = " and ".join(f"{value:g}" for value in load_values)
        load_text = f"board loads of {values} pF on the {len(loads)} outputs"
    lines.append(f"The host link was timed in the same OpenSTA sessions as the radio port ({run_text(args)}). The "
                 f"constraints set {load_text} (set_load in common.sdc, read back from OpenSTA), "
                 "``host_txd``, ``host_irq`` and ``host_sync`` among them. Times are in ns, and those of the outputs "
                 "count from the ``clk`` edge at the ``clk`` pin at which ``hclk_tx`` rises. The chip's part of the "
                 "input path is the input pad and the route to the capture flop. That of the outputs runs from the "
                 "``hclk_tx`` edge at its pin to the data at the pin.")
    lines.append("")

    def host_row(direction):
        def row(session, corner):
            setup = session["paths"][(f"host_{direction}", "setup")]
            hold = session["paths"][(f"host_{direction}", "hold")]
            if direction == "inputs":
                chip_part = setup["arrival"] - setup["launch_edge"] - setup["external"]
                return ["``host_rxd``", "``hclk_rx``", f"{host_rx_external:g} of {host_rx_period:g}", "-",
                        f"{chip_part:.3f}", "-", f"{setup['slack']:.3f}", f"{hold['slack']:.3f}"]
            period = session["clocks"]["hclk_tx"]["period"]
            at_pin = setup["arrival"] - setup["capture_edge"] + period
            return ["``host_txd``, ``host_irq``, ``host_sync``", "``hclk_tx``", f"{host_tx_external:g} of {period:g}",
                    f"{setup['capture_latency']:.3f}", f"{at_pin - setup['capture_latency']:.3f}",
                    f"{at_pin:.3f}", f"{setup['slack']:.3f}", f"{hold['slack']:.3f}"]
        return row

    rows = []
    for direction in ("inputs", "outputs"):
        for row in by_corner(args, sessions, host_row(direction)):
            rows.append([row[2], row[0], row[1]] + row[3:])
    lines += table(["Path", "Corner", "Modes", "Clock", "External", "Clock at pin", "Chip's part", "At pin",
                    "Setup slack", "Hold slack"], rows)
    return lines


def sram_report(args, memory):
    logs = [memory[level]["log"] for level in ("track", "moorhen_bb")]
    reused = all(memory[level]["reused"] for level in ("track", "moorhen_bb"))
    inputs = logs if reused else [args.chip_netlist, args.track_netlist, args.chip_spef["slow"],
                                  args.track_spef_slow, *logs]
    source = "make memory-paths, which runs" if reused else "OpenSTA with"
    lines = header(args, inputs)
    lines.append(f"Read data was timed in {run_text(args)} from ``A_DOUT`` to the capture flops at the slow corner "
                 f"(1.08 V, 125 C) in mode func, by {source} tests/memory_paths/memory_timing.tcl on the routed "
                 "netlists with sign-off's parasitics. The slot buffers were timed in the track under its own "
                 "constraints, and one row stands for all five. The slack is what is left of the plan's margin for "
                 "wire, setup and skew once the Liberty's clock to DOUT replaces the datasheet's. A slack above the "
                 "margin comes from a capture clock later than the macro's, or from a Liberty clock to DOUT shorter "
                 "than the datasheet's. Times are in ns.")
    lines.append("")
    rows = []
    for level in ("track", "moorhen_bb"):
        session = memory[level]
        for instance, label in sram_levels[level].items():
            size, clock_to_dout, margin = sram_budgets[session["macros"][instance]]
            read = session["reads"][instance]
            rows.append([label, size, f"{clock_to_dout:.2f}", f"{margin:.2f}", f"{read['slack']:.3f}", f"``{read['end']}``"])
    lines += table(["SRAM", "Macro", "Clock to DOUT", "Left for wire, setup, skew", "Worst setup slack",
                    "Worst capture pin"], rows)
    return lines


def hop_report(args, phases, total):
    lines = header(args, [args.hop_log])
    lines.append(f"The hop-and-acknowledge latency was measured by tests/hop_latency (make hop-latency) on the RTL "
                 f"over the five-track workload, from each verdict to the hop word in the ``rf_ctl`` holding register "
                 f"and the ACK, by the ``clk`` phase of the verdict. The worst is {total['worst']} cycles against the "
                 f"limit of {hop_limit}.")
    lines.append("")
    rows = [[str(phase), str(verdicts), str(worst)] for phase, (verdicts, worst) in sorted(phases.items())]
    rows.append(["all", str(total["verdicts"]), str(total["worst"])])
    lines += table(["Phase", "Verdicts", "Worst latency (cycles)"], rows)
    return lines


# ==========================================================================
# Verdict
# ==========================================================================

def budget_failures(args, sessions, memory, total):
    failures = []
    for name, session in sorted(sessions.items()):
        for port, (pin_load, wire_load) in sorted(session["loads"].items()):
            if abs(pin_load + wire_load - board_load_pf) > 1e-3:
                failures.append(f"{name}: board load of {port} is {pin_load + wire_load:g} pF, "
                                f"{board_load_pf:g} pF expected")
        for clock in ("sclk0", "sclk1", "hclk_tx"):
            if abs(session["clocks"][clock]["period"] - radio_period) > 1e-3:
                failures.append(f"{name}: {clock} period {session['clocks'][clock]['period']:g} ns, "
                                f"{radio_period:g} expected")
        externals = {"radio_inputs": radio_external, "radio_outputs": -radio_external,
                     "host_inputs": host_rx_external, "host_outputs": -host_tx_external}
        for (group, check), path in sorted(session["paths"].items()):
            if check == "setup" and abs(path["external"] - externals[group]) > 1e-3:
                failures.append(f"{name}: {group} external delay {abs(path['external']):g} ns, "
                                f"{abs(externals[group]):g} ns in the plan")
            if path["slack"] < 0.0:
                failures.append(f"negative slack: {group} {check} {name.replace('_', ' ')} {path['slack']:.3f} ns "
                                f"({path['start']} -> {path['end']})")
    if abs(radio_period - radio_external - radio_chip_share) > 1e-3:
        failures.append(f"the chip's share {radio_chip_share:g} ns is not {radio_period:g} - {radio_external:g}")
    for level, session in memory.items():
        for instance, read in session["reads"].items():
            if instance in sram_levels[level] and read["slack"] < 0.0:
                failures.append(f"negative slack: read path of {sram_levels[level][instance]} {read['slack']:.3f} ns")
    if total["result"] != "PASS":
        failures.append(f"hop latency: {total['result']} in {args.hop_log}")
    if total["limit"] != hop_limit:
        failures.append(f"hop latency measured against a limit of {total['limit']}, {hop_limit} in the plan")
    if total["worst"] > hop_limit:
        failures.append(f"hop latency {total['worst']} cycles, limit {hop_limit}")
    return failures


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--chip-parasitics", required=True, help="folder of sign-off's SPEF by corner")
    parser.add_argument("--track-netlist", required=True)
    parser.add_argument("--track-parasitics", required=True, help="folder of sign-off's SPEF by corner")
    parser.add_argument("--track-lib-slow", required=True)
    parser.add_argument("--track-lib-fast", required=True)
    parser.add_argument("--memory-logs", default="", help="folder of make memory-paths, reused when newer")
    parser.add_argument("--hop-log", required=True)
    parser.add_argument("--modes", default="func,mbist")
    parser.add_argument("--run", default="", help="run that built the inputs, named in the tables")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.modes = [mode for mode in args.modes.split(",") if mode]

    out = Path(args.out)
    sessions_out = out / "sessions"
    sessions_out.mkdir(parents=True, exist_ok=True)
    try:
        args.chip_netlist = require(args.chip_netlist, "chip netlist")
        args.track_netlist = require(args.track_netlist, "track netlist")
        args.track_lib = {"slow": require(args.track_lib_slow, "track Liberty (slow)"),
                          "fast": require(args.track_lib_fast, "track Liberty (fast)")}
        args.chip_spef = {corner: require(os.path.join(args.chip_parasitics, f"{name}.spef"), f"chip SPEF ({corner})")
                          for corner, name in corners.items()}
        args.track_spef_slow = require(os.path.join(args.track_parasitics, f"{corners['slow']}.spef"),
                                       "track SPEF (slow)")
        args.hop_log = require(args.hop_log, "hop latency log")
        if not args.modes or any(mode not in ("func", "mbist") for mode in args.modes):
            raise CheckError(f"modes '{','.join(args.modes)}': func and mbist only")
        phases, total = read_hop_log(args.hop_log)

        print("inputs:")
        print(f"  chip     {shown(args.chip_netlist)}")
        print(f"  track    {shown(args.track_netlist)}")
        for corner in corners:
            print(f"  {corner:<8} {shown(args.chip_spef[corner])}, {shown(args.track_lib[corner])}")
        print(f"  hop loop {shown(args.hop_log)}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            ports = [pool.submit(port_session, args, sessions_out, mode, corner)
                     for mode in args.modes for corner in corners]
            reads = [pool.submit(memory_session, args, sessions_out, level) for level in ("track", "moorhen_bb")]
            sessions = dict(future.result() for future in ports)
            memory = dict(future.result() for future in reads)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    for level, session in memory.items():
        print(f"read paths of {level}: {shown(session['log'])}")
    loads = {port: pin_load + wire_load for session in sessions.values()
             for port, (pin_load, wire_load) in session["loads"].items()}
    snippets = {
        "radio_port.rst": radio_report(args, sessions),
        "host_link.rst": host_report(args, sessions, loads),
        "sram_read.rst": sram_report(args, memory),
        "hop_loop.rst": hop_report(args, phases, total),
    }
    for file_name, lines in snippets.items():
        text = "\n".join(lines) + "\n"
        (out / file_name).write_text(text)
        print(f"\n{out / file_name}:\n")
        print(text, end="")
    print()

    failures = budget_failures(args, sessions, memory, total)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL: the script crashed")
        sys.exit(1)
