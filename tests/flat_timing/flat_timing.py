#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py: setup and hold across the track and chip levels
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import flat_spef

HERE = Path(__file__).parent

# Sign-off's name of each corner
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

TRACKS = 5

# Cells without a timing view: bond pads, pad-ring corners and fillers
PHYSICAL_ONLY = re.compile(r"^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$")

# A bond pad abuts its pad cell, so the net between them has no wire
UNROUTED_DRIVER = re.compile(r"^([^/]+|u_pad_ring\.u_pad_\w+/pad)$")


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
# Chip sign-off figures
# ==========================================================================

def signoff_slacks(path, modes, corners):
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"sign-off report '{path}' unreadable: {error}")
    if report.get("top") != "moorhen_bb":
        raise CheckError(f"sign-off report '{path}' is of '{report.get('top')}', not of moorhen_bb")
    slacks = {}
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise CheckError(f"sign-off report '{path}' has no figure {key}")
                slacks[mode, corner, check] = float(figures[key])
    return slacks


# ==========================================================================
# One session: a mode at a corner
# ==========================================================================

def unannotated(path, name):
    if not path.is_file():
        raise CheckError(f"{name}: no parasitics report {path}")
    sections = {}
    section = None
    for line in path.read_text().splitlines():
        found = re.match(r"^Found (\d+) (partially unannotated|unannotated) drivers\.$", line)
        if found:
            section = found.group(2)
            sections[section] = []
        elif section and re.match(r"^ \S", line):
            sections[section].append(line.strip())
        elif section and not re.match(r"^(  \S|\s*$)", line):
            raise CheckError(f"{name}: unexpected line in {path}: {line}")
    if set(sections) != {"unannotated", "partially unannotated"}:
        raise CheckError(f"{name}: {path} does not list both kinds of unannotated drivers")
    missing = [driver for driver in sections["unannotated"] if not UNROUTED_DRIVER.match(driver)]
    missing += sections["partially unannotated"]
    return missing


def run_session(args, out, spef, mode, corner):
    name = f"{mode}_{corner}"
    annotation = out / f"{name}_parasitics.rpt"
    if annotation.exists():
        annotation.unlink()
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=str(out / f"{name}.rpt"),
               FLAT_TRACK_NETLIST=args.track_netlist, FLAT_CHIP_NETLIST=args.chip_netlist,
               FLAT_SPEF=str(spef), FLAT_ANNOTATION=str(annotation))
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
    if session["tracks"] != TRACKS:
        raise CheckError(f"{name}: {session['tracks']} track instances linked, {TRACKS} expected")
    missing = unannotated(annotation, name)
    if missing:
        raise CheckError(f"{name}: {len(missing)} drivers without parasitics ({', '.join(missing[:3])})")
    return session


def join_parasitics(chip_spef, track_spef, out):
    try:
        return flat_spef.join(chip_spef, track_spef, out)
    except (OSError, ValueError, IndexError, flat_spef.SpefError) as error:
        raise CheckError(f"joining {chip_spef} and {track_spef}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--track-netlist", required=True)
    parser.add_argument("--chip-spef-slow", required=True)
    parser.add_argument("--chip-spef-fast", required=True)
    parser.add_argument("--track-spef-slow", required=True)
    parser.add_argument("--track-spef-fast", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of the chip's sign-off")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        require(args.chip_netlist, "chip netlist")
        require(args.track_netlist, "track netlist")
        spefs = {}
        for corner in args.corners:
            spefs[corner] = (require(getattr(args, f"chip_spef_{corner}"), f"chip parasitics ({corner})"),
                             require(getattr(args, f"track_spef_{corner}"), f"track parasitics ({corner})"))
        signoff = signoff_slacks(require(args.signoff_report, "chip sign-off report"), args.modes, args.corners)

        print("inputs:")
        print(f"  chip netlist       {args.chip_netlist}")
        print(f"  track netlist      {args.track_netlist}")
        for corner in args.corners:
            print(f"  chip parasitics    {spefs[corner][0]}")
            print(f"  track parasitics   {spefs[corner][1]}")
        print(f"  sign-off report    {args.signoff_report}")

        flat = {corner: out / f"flat_{corner}.spef" for corner in args.corners}
        with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, len(args.corners)))) as pool:
            futures = {corner: pool.submit(join_parasitics, *spefs[corner], flat[corner]) for corner in args.corners}
            joined = {corner: future.result() for corner, future in futures.items()}
        for corner, summary in joined.items():
            if len(summary["instances"]) != TRACKS:
                raise CheckError(f"{spefs[corner][0]}: {len(summary['instances'])} track instances, {TRACKS} expected")
            print(f"joined parasitics ({corner}): {summary['chip_nets']} chip nets, "
                  f"{TRACKS} x {summary['track_nets']} track nets, {summary['joined']} joined at track pins")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, args, out, flat[corner], mode, corner)
                       for mode in args.modes for corner in args.corners]
            sessions = [future.result() for future in futures]
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # ==========================================================================
    # Report
    # ==========================================================================

    # Sign-off times the chip against the track's Liberty view, written from
    # the routed track, so a path that crosses a track pin meets fixed arcs and
    # pin loads there. Here the track's own cells and wires are timed with the
    # chip's. The chip wire on a track output loads the track's driver, the
    # clock reaches each track register through both trees, and OCV and
    # pessimism removal act on the whole path. Paths inside the chip alone
    # come out the same in both.
    print(f"linked: {sessions[0]['instances']} instances over both levels, {sessions[0]['tracks']} track instances")
    print("\nflat timing against the chip's sign-off (ns), difference = flat - sign-off:")
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"
          f" {'sign-off':>10} {'sign-off':>10} {'setup':>8} {'hold':>8}")
    print(f"{'':<6} {'':<6} {'':>10} {'':>10} {'':>10} {'':>10} {'setup WNS':>10} {'hold WNS':>10}"
          f" {'diff':>8} {'diff':>8}")
    failures = []
    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        setup, hold = session["setup"], session["hold"]
        reference = signoff[mode, corner, "setup"], signoff[mode, corner, "hold"]
        print(f"{mode:<6} {corner:<6} {setup[0]:10.3f} {setup[1]:10.3f} {hold[0]:10.3f} {hold[1]:10.3f}"
              f" {reference[0]:10.3f} {reference[1]:10.3f}"
              f" {round(setup[0] - reference[0], 3) or 0.0:+8.3f} {round(hold[0] - reference[1], 3) or 0.0:+8.3f}")
        for check, (wns, _) in (("setup", setup), ("hold", hold)):
            if wns < 0.0:
                failures.append(f"{mode} {corner} {check} {wns:.3f} ns")
    print(f"\nworst paths (reports in {out}):")
    for session in sessions:
        for check in ("setup", "hold"):
            paths = [path for path in session["worst"] if path[0] == check]
            if paths:
                _, slack, start, end = min(paths, key=lambda path: path[1])
                print(f"  {session['mode']:<6} {session['corner']:<5} {check:<6} {slack:8.3f}  {start} -> {end}")

    if failures:
        print(f"FAIL: negative slack: {', '.join(failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
