#!/usr/bin/env python3
# ==========================================================================
# memory_paths.py: SRAM path timing and wiring from the routed run
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

here = Path(__file__).parent

chip_macros = ["u_hop_table.g_256.u_sram.u_macro", "u_pimg_in.g_512.u_sram.u_macro",
               "u_pimg_out.g_512.u_sram.u_macro"]
track_macros = ["u_slot_buf.u_sram.u_macro"]
tracks = 5
corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
mode_groups = {"func": ("inputs", "dout"), "mbist": ("bist",)}

# Cells without a timing view: bond pads, pad-ring corners and fillers
physical_only = re.compile(r"^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$")

# Names in the tables
labels = {"u_hop_table.g_256.u_sram.u_macro": "u_hop_table",
          "u_pimg_in.g_512.u_sram.u_macro": "u_pimg_in",
          "u_pimg_out.g_512.u_sram.u_macro": "u_pimg_out",
          "u_slot_buf.u_sram.u_macro": "u_track1-5.u_slot_buf"}


class CheckError(Exception):
    pass


def require(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} '{path}' missing")
    return path


def run_tool(command, env, log, timeout, what):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: timed out after {timeout} s ({log})")
    text = Path(log).read_text()
    failure = [line for line in text.splitlines() if line.startswith("FAIL:")]
    if failure:
        raise CheckError(f"{what}: {failure[0][6:]}")
    if result.returncode != 0:
        tail = text.strip().splitlines()[-3:]
        raise CheckError(f"{what}: exit {result.returncode} ({log}): {' | '.join(tail)}")
    return text


# ==========================================================================
# Timing: one session per level, mode and corner
# ==========================================================================

def run_session(args, out, level, mode, corner):
    name = f"{level}_{mode}_{corner}"
    if level == "moorhen_bb":
        netlist, spef, expected = args.chip_netlist, args.chip_spef[corner], chip_macros
    else:
        netlist, spef, expected = args.track_netlist, args.track_spef[corner], track_macros
    env = dict(os.environ, MEMORY_LEVEL=level, MEMORY_MODE=mode, MEMORY_CORNER=corner,
               MEMORY_NETLIST=netlist, MEMORY_SPEF=spef, MEMORY_TRACK_LIB=args.track_lib.get(corner, ""))
    log = out / f"{name}.log"
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(here / "memory_timing.tcl")],
                    env, log, args.timeout, name)

    session = {"macros": {}, "groups": {}, "leads": {}, "unannotated": [], "done": False, "tracks": None}
    complaints = []
    listing = False
    for line in text.splitlines():
        fields = line.split()
        black_box = re.search(r"module (\S+) not found", line)
        if black_box:
            if not physical_only.match(black_box.group(1)):
                complaints.append(f"{name}: no timing view for {black_box.group(1)}")
            continue
        if line.startswith("Found ") and "unannotated drivers" in line:
            listing = "partially" not in line
            continue
        if listing and line.startswith(" ") and len(fields) == 1:
            session["unannotated"].append(fields[0])
            continue
        listing = False
        if re.match(r"^(Warning|Error|\[?ERROR|\[?WARNING)", line):
            complaints.append(f"{name}: {line}")
            continue
        if fields[:1] == ["macro"] and len(fields) == 3:
            session["macros"][fields[1]] = fields[2]
        elif fields[:1] == ["group"] and len(fields) == 9:
            _, instance, group, check, pins, ends, slack, start, end = fields
            session["groups"][(instance, group, check)] = {
                "pins": int(pins), "ends": int(ends), "slack": None if slack == "none" else float(slack),
                "start": start.strip("{}"), "end": end.strip("{}")}
        elif fields[:1] == ["lead"] and len(fields) == 4:
            session["leads"][fields[1]] = float(fields[3]) - float(fields[2])
        elif fields[:1] == ["tracks"] and len(fields) == 2:
            session["tracks"] = int(fields[1])
        elif line == "session done":
            session["done"] = True
        elif line.strip():
            complaints.append(f"{name}: unparsed line in {log}: {line.strip()}")

    if not session["done"]:
        raise CheckError(f"{name}: the session did not finish ({log})")

    # Every SRAM named, and only those, before the warnings that a missing
    # one causes
    for instance in expected:
        if instance not in session["macros"]:
            raise CheckError(f"macro {instance} not found in {netlist} ({name})")
    for instance in session["macros"]:
        if instance not in expected:
            raise CheckError(f"unexpected macro {instance} in {netlist} ({name})")
    if level == "moorhen_bb" and session["tracks"] != tracks:
        raise CheckError(f"{name}: {session['tracks']} track instances linked, {tracks} expected")
    if complaints:
        raise CheckError(f"{complaints[0]} ({len(complaints)} such lines in {log})")

    # The nets between the pads and the ports have no wire; every other net
    # must carry parasitics
    inside = [driver for driver in session["unannotated"] if "/" in driver and not driver.endswith("/pad")]
    if inside:
        raise CheckError(f"{name}: {len(inside)} drivers without parasitics in {spef}, first {inside[0]}")

    if mode == "func":
        for instance in expected:
            if instance not in session["leads"]:
                raise CheckError(f"{name}: no read clock arrivals for {instance} ({log})")
    for instance in expected:
        for group in mode_groups[mode]:
            for check in ("setup", "hold"):
                if (instance, group, check) not in session["groups"]:
                    raise CheckError(f"{name}: no {group} {check} result for {instance} ({log})")

    problems = []
    for (instance, group, check), result in session["groups"].items():
        if result["ends"] != result["pins"] or result["slack"] is None:
            problems.append(f"{name}: {instance} {group} {check}: {result['ends']} of {result['pins']} pins timed")
    return name, session, problems


# ==========================================================================
# Macro path check, as make check-macro-paths ran it
# ==========================================================================

def read_macro_paths(log):
    if not log or not Path(log).is_file():
        raise CheckError(f"macro path log '{log}' missing")
    records = []
    for line in Path(log).read_text().splitlines():
        if line.startswith("netlist "):
            records.append({"netlist": line.split(None, 1)[1].strip(), "macros": None, "result": None})
        elif records and line.startswith("SRAM macros "):
            records[-1]["macros"] = int(line.split()[-1])
        elif records and records[-1]["result"] is None and (line == "PASS" or line.startswith("FAIL")):
            records[-1]["result"] = line
    if len(records) != 4 or any(record["result"] is None for record in records):
        raise CheckError(f"{log}: {len(records)} netlists checked, 4 expected with a result each")
    if not (records[2]["netlist"].endswith("/track_place.v") and records[3]["netlist"].endswith("/moorhen_bb_place.v")):
        raise CheckError(f"{log}: the netlists are not in the order of make check-macro-paths")
    return records


# ==========================================================================
# Tables
# ==========================================================================

def table(headings, rows, text_columns=1):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" if index < text_columns else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def slack_text(sessions, level, mode, corner, instance, group, check):
    return f"{sessions[f'{level}_{mode}_{corner}']['groups'][(instance, group, check)]['slack']:.3f}"


def report(args, sessions, wiring, macro_paths):
    run = f"run {args.run}" if args.run else "the build named below"
    inputs = [args.chip_netlist, args.track_netlist, args.chip_odb, args.track_odb]
    lines = [".. Generated by tests/memory_paths/memory_paths.py (make memory-paths) from",
             *[f"   {path}" for path in inputs], ""]

    level_of = {instance: "moorhen_bb" for instance in chip_macros}
    level_of.update({instance: "track" for instance in track_macros})
    ordered = track_macros + chip_macros

    lines.append(f"The worst slack at each SRAM's pins in {run} is given below in ns, at the slow (1.08 V, 125 C) "
                 "and fast (1.32 V, -40 C) corners with 5% OCV. OpenSTA read the routed netlists with the "
                 "parasitics that sign-off extracted and the constraints of each mode, mode func for the "
                 "functional pins and mode mbist for the BIST port. Read data is timed from A_DOUT to the capture "
                 "flops, and the clock lead is the capture flop's clock arrival less the SRAM's (A_CLK) on that "
                 "path, both late, which the read slack follows. The five slot buffers share the track's one "
                 "routed view, so one row stands for all of them.")
    lines.append("")
    rows = []
    for corner in corners:
        for instance in ordered:
            level = level_of[instance]
            rows.append([labels[instance], corner,
                         slack_text(sessions, level, "func", corner, instance, "inputs", "setup"),
                         slack_text(sessions, level, "func", corner, instance, "inputs", "hold"),
                         slack_text(sessions, level, "func", corner, instance, "dout", "setup"),
                         slack_text(sessions, level, "func", corner, instance, "dout", "hold"),
                         f"{sessions[f'{level}_func_{corner}']['leads'][instance]:+.3f}",
                         slack_text(sessions, level, "mbist", corner, instance, "bist", "setup"),
                         slack_text(sessions, level, "mbist", corner, instance, "bist", "hold")])
    lines += table(["SRAM", "Corner", "Inputs setup", "Inputs hold", "Read setup", "Read hold",
                    "Clock lead", "BIST setup", "BIST hold"], rows, 2)
    lines.append("")

    lines.append("Each functional input (A_ADDR, A_DIN, A_MEN, A_WEN, A_REN) is traced back through buffers and "
                 "delay cells to its register, and on the routed databases every one of them reaches a register "
                 "that way. The routed length runs along the wires from the register's output to the SRAM pin and "
                 "is compared with the Manhattan distance between the two. Lengths are sums over the pins, in um. "
                 "The capture reach is the farthest distance from an A_DOUT pin to its capture flop.")
    lines.append("")
    rows = []
    for instance in ordered:
        result = wiring[instance]
        functional, dout = result["functional"], result["dout"]
        ratio = functional["routed"] / functional["manhattan"] if functional["manhattan"] else 0.0
        rows.append([labels[instance], str(functional["pins"]), f"{functional['routed']:,.0f}",
                     f"{functional['manhattan']:,.0f}", f"{ratio:.2f}",
                     f"{functional['buffers']} / {functional['delays']}",
                     f"{functional['worst']['pin']} {functional['worst']['routed']:.0f} / "
                     f"{functional['worst']['manhattan']:.0f}",
                     f"{dout['farthest']:.1f}"])
    lines += table(["SRAM", "Pins", "Routed", "Manhattan", "Ratio", "Buffers / delay cells",
                    "Worst pin, routed / Manhattan", "Capture reach"], rows, 1)
    lines.append("")

    lines.append(f"The channel in front of each SRAM's pin edge is taken as deep as the next block, at most "
                 f"{args.channel_depth:.0f} um, and as half the gap where two SRAMs face each other. The test "
                 "wiring in it is given beside the functional wiring of the same SRAM. A scan branch is the part "
                 "of a net that leads only to scan inputs (SCD, scan_in), and a scan-enable net leads only to SCE "
                 "or scan_en pins. The last column counts the functional inputs whose register output also "
                 "feeds the next scan flop. Lengths are in um.")
    lines.append("")
    rows = []
    for instance in ordered:
        result = wiring[instance]
        channel = result["channel"]
        left, bottom, right, top = channel["box"]
        rows.append([labels[instance], result["edge"], f"{right - left:.0f} x {top - bottom:.0f}",
                     f"{channel['functional']:,.0f}", f"{channel['bist']:,.0f}",
                     f"{channel['chain_nets']} / {channel['chain']:,.0f}",
                     f"{channel['enable_nets']} / {channel['enable']:,.0f}",
                     str(result["functional"]["scan_branches"])])
    lines += table(["SRAM", "Pin edge", "Channel", "Functional", "BIST", "Scan branches", "Scan enable",
                    "Inputs with scan load"], rows, 3)
    lines.append("")

    lines.append("The macro path check (make check-macro-paths) gave these results on the synthesized and placed "
                 "netlists of both levels.")
    lines.append("")
    views = ["track", "synthesized"], ["moorhen_bb", "synthesized"], ["track", "placed"], ["moorhen_bb", "placed"]
    rows = [view + [str(record["macros"]), record["result"].split(":")[0]] for view, record in zip(views, macro_paths)]
    lines += table(["Level", "Netlist", "SRAMs", "Result"], rows, 2)
    return lines


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--chip-odb", required=True)
    parser.add_argument("--chip-parasitics", required=True, help="folder of sign-off's SPEF by corner")
    parser.add_argument("--track-netlist", required=True)
    parser.add_argument("--track-odb", required=True)
    parser.add_argument("--track-parasitics", required=True, help="folder of sign-off's SPEF by corner")
    parser.add_argument("--track-lib-slow", required=True)
    parser.add_argument("--track-lib-fast", required=True)
    parser.add_argument("--macro-paths-log", required=True)
    parser.add_argument("--channel-depth", type=float, default=60.0)
    parser.add_argument("--run", default="", help="run that built the inputs, named in the tables")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        for path, what in ((args.chip_netlist, "chip netlist"), (args.chip_odb, "chip database"),
                           (args.track_netlist, "track netlist"), (args.track_odb, "track database"),
                           (args.track_lib_slow, "track Liberty (slow)"),
                           (args.track_lib_fast, "track Liberty (fast)")):
            require(path, what)
        args.chip_spef = {corner: require(os.path.join(args.chip_parasitics, f"{name}.spef"), f"chip SPEF ({corner})")
                          for corner, name in corners.items()}
        args.track_spef = {corner: require(os.path.join(args.track_parasitics, f"{name}.spef"),
                                           f"track SPEF ({corner})") for corner, name in corners.items()}
        args.track_lib = {"slow": args.track_lib_slow, "fast": args.track_lib_fast}
        macro_paths = read_macro_paths(args.macro_paths_log)

        print("inputs:")
        print(f"  chip    {args.chip_netlist}, {args.chip_odb}")
        print(f"  track   {args.track_netlist}, {args.track_odb}")
        for corner in corners:
            print(f"  {corner:<7} {args.chip_spef[corner]}, {args.track_spef[corner]}")

        # Timing sessions and the two wiring runs side by side
        wiring_runs = {
            "moorhen_bb": [args.chip_odb, chip_macros, tracks],
            "track": [args.track_odb, track_macros, 0],
        }
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            timing = [pool.submit(run_session, args, out, level, mode, corner)
                      for level in ("track", "moorhen_bb") for mode in ("func", "mbist") for corner in corners]
            routed = {}
            for level, (database, expected, count) in wiring_runs.items():
                command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", str(here / "memory_wiring.py"),
                           "--odb", database, "--tracks", str(count), "--channel-depth", str(args.channel_depth),
                           "--json", str(out / f"wiring_{level}.json")]
                for instance in expected:
                    command += ["--macro", instance]
                routed[level] = pool.submit(run_tool, command, dict(os.environ), out / f"wiring_{level}.log",
                                            args.timeout, f"wiring of {level}")
            sessions = {}
            for future in timing:
                name, session, problems = future.result()
                sessions[name] = session
                failures += problems
            wiring = {}
            for level, future in routed.items():
                text = future.result()
                if "wiring done" not in text.splitlines():
                    raise CheckError(f"wiring of {level}: the script did not finish ({out / f'wiring_{level}.log'})")
                data = json.loads((out / f"wiring_{level}.json").read_text())
                for line in text.splitlines():
                    if line.startswith("problem: "):
                        failures.append(f"wiring of {level}: {line[9:]}")
                wiring.update(data["macros"])
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    lines = report(args, sessions, wiring, macro_paths)
    text = "\n".join(lines) + "\n"
    Path(args.rst).write_text(text)
    print(f"\ntables for the plan ({args.rst}):\n")
    print(text)

    # ==========================================================================
    # Verdict
    # ==========================================================================

    for name, session in sorted(sessions.items()):
        for (instance, group, check), result in sorted(session["groups"].items()):
            if result["slack"] is not None and result["slack"] < 0.0:
                failures.append(f"negative slack: {name} {labels[instance]} {group} {check} {result['slack']:.3f} ns "
                                f"({result['start']} -> {result['end']})")
    for record in macro_paths:
        if record["result"] != "PASS":
            failures.append(f"macro path check on {record['netlist']}: {record['result']}")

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
