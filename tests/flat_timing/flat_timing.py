#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py: setup and hold across the track and chip levels
# ==========================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).parent

# Cells without a timing view: bond pads, pad-ring corners and fillers
PHYSICAL_ONLY = re.compile(r"^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$")


class CheckError(Exception):
    pass


def run_tool(command, env, log, timeout, what):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: timed out after {timeout} s ({log})")
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-3:]
        raise CheckError(f"{what}: exit {result.returncode} ({log}): {' | '.join(tail)}")
    return log.read_text()


def require(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} '{path}' not found")
    return path


# ==========================================================================
# Chip inputs: routed and extracted, or estimated from placement
# ==========================================================================

def chip_inputs(args, out):
    if args.chip_netlist and args.chip_spef and Path(args.chip_netlist).is_file() and Path(args.chip_spef).is_file():
        return args.chip_netlist, args.chip_spef, None
    if not args.chip_odb or not Path(args.chip_odb).is_file():
        raise CheckError(f"neither the routed chip ({args.chip_netlist}, {args.chip_spef}) "
                         f"nor a placed chip database ('{args.chip_odb}') was found")
    netlist = out / "chip_estimate.v"
    spef = out / "chip_estimate.spef"
    env = dict(os.environ, FLAT_CHIP_ODB=args.chip_odb, FLAT_CHIP_NETLIST=str(netlist), FLAT_CHIP_SPEF=str(spef))
    run_tool(["openroad", "-no_init", "-exit", "-threads", "1", str(HERE / "estimate.tcl")], env,
             out / "chip_estimate.log", args.timeout, "chip estimate")
    return str(netlist), str(spef), args.chip_odb


# ==========================================================================
# One session: a mode at a corner
# ==========================================================================

def run_session(args, out, chip_netlist, chip_spef, mode, corner):
    name = f"{mode}_{corner}"
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=str(out / f"{name}.rpt"),
               FLAT_TRACK_NETLIST=args.track_netlist, FLAT_TRACK_SPEF=args.track_spef[corner],
               FLAT_CHIP_NETLIST=chip_netlist, FLAT_CHIP_SPEF=chip_spef)
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "flat_timing.tcl")],
                    env, out / f"{name}.log", args.timeout, name)

    session = {"mode": mode, "corner": corner, "worst": []}
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("Error") or re.match(r"^\[?ERROR", line):
            raise CheckError(f"{name}: {line}")
        black_box = re.search(r"module (\S+) not found", line)
        if black_box:
            if not PHYSICAL_ONLY.match(black_box.group(1)):
                raise CheckError(f"{name}: no timing view for {black_box.group(1)}")
        elif line.startswith("Warning"):
            raise CheckError(f"{name}: {line}")
        elif fields[:1] == ["result"] and len(fields) == 4:
            session[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[:1] == ["tracks"]:
            session["tracks"] = int(fields[1])
        elif fields[:1] == ["instances"]:
            session["instances"] = int(fields[1])
        elif fields[:1] == ["worst"] and len(fields) == 5:
            session["worst"].append((fields[1], float(fields[2]), fields[3], fields[4]))
    for key in ("setup", "hold", "tracks", "instances"):
        if key not in session:
            raise CheckError(f"{name}: no {key} result in {out / (name + '.log')}")
    if session["tracks"] != 5:
        raise CheckError(f"{name}: {session['tracks']} track instances linked, 5 expected")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--track-netlist", required=True)
    parser.add_argument("--track-spef-slow", required=True)
    parser.add_argument("--track-spef-fast", required=True)
    parser.add_argument("--chip-netlist", default="")
    parser.add_argument("--chip-spef", default="")
    parser.add_argument("--chip-spef-slow", default="", help="chip parasitics at maximum RC for the slow corner")
    parser.add_argument("--chip-odb", default="", help="placed chip, timed with estimated parasitics")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        require(args.track_netlist, "track netlist")
        args.track_spef = {"slow": require(args.track_spef_slow, "track parasitics (slow)"),
                           "fast": require(args.track_spef_fast, "track parasitics (fast)")}
        chip_netlist, chip_spef, placed = chip_inputs(args, out)

        print("inputs:")
        print(f"  track netlist      {args.track_netlist} (routed)")
        for corner in args.corners:
            print(f"  track parasitics   {args.track_spef[corner]} ({corner}, extracted)")
        if placed:
            print(f"  chip netlist       {chip_netlist} (placed-only, written from {placed})")
            print(f"  chip parasitics    {chip_spef} (placed-only, ESTIMATE from placement)")
        else:
            print(f"  chip netlist       {chip_netlist} (routed)")
            print(f"  chip parasitics    {chip_spef} (extracted)")
        chip_spefs = {corner: chip_spef for corner in args.corners}
        if args.chip_spef_slow and not placed:
            chip_spefs["slow"] = require(args.chip_spef_slow, "chip parasitics (slow)")
            print(f"  chip parasitics    {chip_spefs['slow']} (slow, extracted at maximum RC)")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, args, out, chip_netlist, chip_spefs[corner], mode, corner)
                       for mode in args.modes for corner in args.corners]
            sessions = [future.result() for future in futures]
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # ==========================================================================
    # Report
    # ==========================================================================

    print(f"linked: {sessions[0]['instances']} instances over both levels, {sessions[0]['tracks']} track instances")
    print(f"\n{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  (ns)")
    failures = []
    for session in sessions:
        setup, hold = session["setup"], session["hold"]
        print(f"{session['mode']:<6} {session['corner']:<6} {setup[0]:10.3f} {setup[1]:10.3f} "
              f"{hold[0]:10.3f} {hold[1]:10.3f}")
        for check, (wns, _) in (("setup", setup), ("hold", hold)):
            if wns < 0.0:
                failures.append(f"{session['mode']} {session['corner']} {check} {wns:.3f} ns")
    print(f"\nworst paths (reports in {out}):")
    for session in sessions:
        for check in ("setup", "hold"):
            paths = [path for path in session["worst"] if path[0] == check]
            if paths:
                _, slack, start, end = min(paths, key=lambda path: path[1])
                print(f"  {session['mode']:<6} {session['corner']:<5} {check:<6} {slack:8.3f}  {start} -> {end}")

    if failures:
        print(f"FAIL: negative slack: {', '.join(failures)}"
              + (" (chip parasitics are placement estimates)" if placed else ""))
        return 1
    if placed:
        print(f"FAIL: the routed chip ({args.chip_netlist}, {args.chip_spef}) was not found; "
              "the figures above rest on placement estimates")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
