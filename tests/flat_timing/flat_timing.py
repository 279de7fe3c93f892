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

# The chip's slack on a path into or out of a track, timed through the
# track's Liberty view, may differ from the flat slack of the same path by
# at most this much (ns); doc/plan.rst, section "Track views at the chip",
# derives it. The chip's session must give sign-off's own worst slack
# within REPRODUCE_NS, or it is not the chip that sign-off timed.
BOUNDARY_TOLERANCE_NS = 0.025
REPRODUCE_NS = 0.002

# Paths compared for each mode, corner, check and direction: one for each
# endpoint, worst first
BOUNDARY_COUNT = 10

# A track's scan input has a hold check in the view in functional mode too,
# while flat timing checks the scan flop's SI pin only with scan enable
# high. Outside shift, a path into scan_in is therefore timed by the chip
# alone.
UNTIMED_FLAT = re.compile(r"^u_track\d/scan_in\[\d+\]$")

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


def run_boundary(args, out, mode, corner):
    """The chip as sign-off times it, with the track's view: its worst paths across track pins."""
    name = f"{mode}_{corner}_chip"
    annotation = out / f"{name}_parasitics.rpt"
    if annotation.exists():
        annotation.unlink()
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CHIP_NETLIST=args.chip_netlist,
               BOUNDARY_TRACK_LIB=getattr(args, f"track_lib_{corner}"),
               BOUNDARY_CHIP_SPEF=getattr(args, f"chip_spef_{corner}"),
               BOUNDARY_COUNT=str(BOUNDARY_COUNT), FLAT_ANNOTATION=str(annotation))
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "boundary.tcl")],
                    env, out / f"{name}.log", args.timeout, name)
    chip = {"paths": []}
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
            chip[fields[1]] = float(fields[2])
        elif fields[:1] == ["tracks"]:
            chip["tracks"] = int(fields[1])
        elif fields[:1] == ["track_cell"]:
            chip["track_cell"] = fields[1:]
        elif fields[:1] == ["path"]:
            if len(fields) != 7:
                raise CheckError(f"{name}: unreadable line '{line}'")
            chip["paths"].append({"check": fields[1], "direction": fields[2], "chip": float(fields[3]),
                                  "start": fields[4], "pin": fields[5], "end": fields[6]})
    for key in ("setup", "hold", "tracks", "track_cell"):
        if key not in chip:
            raise CheckError(f"{name}: no {key} result in {out / (name + '.log')}")
    if chip["tracks"] != TRACKS or chip["track_cell"] != ["track"]:
        raise CheckError(f"{name}: {chip['tracks']} instances of {chip['track_cell']}, {TRACKS} of track expected")
    for check in ("setup", "hold"):
        for direction in ("in", "out"):
            if not any(path["check"] == check and path["direction"] == direction for path in chip["paths"]):
                raise CheckError(f"{name}: no {check} path {direction} of a track")
    missing = unannotated(annotation, name)
    if missing:
        raise CheckError(f"{name}: {len(missing)} drivers without parasitics ({', '.join(missing[:3])})")
    return chip


def run_session(args, out, spef, mode, corner):
    name = f"{mode}_{corner}"
    chip = run_boundary(args, out, mode, corner)
    paths_file = out / f"{name}_paths.txt"
    paths_file.write_text("".join(f"{path['check']} {path['direction']} {path['start']} {path['pin']} {path['end']}\n"
                                  for path in chip["paths"]))
    annotation = out / f"{name}_parasitics.rpt"
    if annotation.exists():
        annotation.unlink()
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=str(out / f"{name}.rpt"),
               FLAT_TRACK_NETLIST=args.track_netlist, FLAT_CHIP_NETLIST=args.chip_netlist,
               FLAT_SPEF=str(spef), FLAT_ANNOTATION=str(annotation), FLAT_PATHS=str(paths_file))
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "flat_timing.tcl")],
                    env, out / f"{name}.log", args.timeout, name)

    session = {"mode": mode, "corner": corner, "worst": [], "chip": chip, "flat_paths": {}}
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
        elif fields[:1] == ["flatpath"]:
            if len(fields) != 5:
                raise CheckError(f"{name}: unreadable line '{line}'")
            session["flat_paths"][int(fields[1])] = (None if fields[2] == "untimed" else float(fields[2]),
                                                     fields[3], fields[4])
    for key in ("setup", "hold", "tracks", "instances"):
        if key not in session:
            raise CheckError(f"{name}: no {key} result in {out / (name + '.log')}")
    if session["tracks"] != TRACKS:
        raise CheckError(f"{name}: {session['tracks']} track instances linked, {TRACKS} expected")
    missing = unannotated(annotation, name)
    if missing:
        raise CheckError(f"{name}: {len(missing)} drivers without parasitics ({', '.join(missing[:3])})")
    if sorted(session["flat_paths"]) != list(range(len(chip["paths"]))):
        raise CheckError(f"{name}: {len(session['flat_paths'])} flat paths for the chip's {len(chip['paths'])}")
    for number, path in enumerate(chip["paths"]):
        path["flat"], path["flat_start"], path["flat_end"] = session["flat_paths"][number]
        for far, flat_far in ((path["start"], path["flat_start"]), (path["end"], path["flat_end"])):
            track = re.match(r"^(u_track\d)/", far)
            if track and path["flat"] is not None and not flat_far.startswith(track.group(1) + "/"):
                raise CheckError(f"{name}: the flat path through {path['pin']} reaches {flat_far}, not {track.group(1)}")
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
    parser.add_argument("--track-lib-slow", required=True, help="the track's slow view, as sign-off read it")
    parser.add_argument("--track-lib-fast", required=True, help="the track's fast view, as sign-off read it")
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
        for corner in args.corners:
            require(getattr(args, f"track_lib_{corner}"), f"track view ({corner})")
        signoff = signoff_slacks(require(args.signoff_report, "chip sign-off report"), args.modes, args.corners)

        print("inputs:")
        print(f"  chip netlist       {args.chip_netlist}")
        print(f"  track netlist      {args.track_netlist}")
        for corner in args.corners:
            print(f"  chip parasitics    {spefs[corner][0]}")
            print(f"  track parasitics   {spefs[corner][1]}")
            print(f"  track view         {getattr(args, f'track_lib_{corner}')}")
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

    # The chip's own session must be the chip that sign-off timed
    print("\nthe chip with the track's view against its sign-off (worst slack, ns):")
    reproduced = []
    for session in sessions:
        mode, corner, chip = session["mode"], session["corner"], session["chip"]
        for check in ("setup", "hold"):
            difference = chip[check] - signoff[mode, corner, check]
            print(f"  {mode:<6} {corner:<5} {check:<6} chip {chip[check]:8.3f}  sign-off "
                  f"{signoff[mode, corner, check]:8.3f}  difference {round(difference, 4) or 0.0:+.4f}")
            if abs(difference) > REPRODUCE_NS:
                reproduced.append(f"{mode} {corner} {check} {difference:+.4f} ns")

    # Boundary: the chip's slack on its worst paths into and out of a track
    # against the flat slack of the same paths
    print(f"\nboundary paths, chip (track view) against flat, difference = chip - flat, "
          f"tolerance {BOUNDARY_TOLERANCE_NS} ns:")
    print(f"  {'mode':<6} {'corner':<5} {'check':<6} {'dir':<4} {'chip':>8} {'flat':>8} {'diff':>8}  track pin")
    boundary = []
    untimed = []
    for session in sessions:
        for check in ("setup", "hold"):
            for direction in ("in", "out"):
                paths = [path for path in session["chip"]["paths"]
                         if path["check"] == check and path["direction"] == direction]
                for path in paths:
                    if path["flat"] is None:
                        crossing = path["end"] if direction == "out" else path["pin"]
                        if session["mode"] == "shift" or not UNTIMED_FLAT.match(crossing):
                            boundary.append(f"{session['mode']} {session['corner']} {check} {direction} {path['pin']} "
                                            f"untimed in flat")
                        else:
                            untimed.append(f"{session['mode']} {session['corner']} {check} {path['pin']} -> {path['end']}")
                paths = [path for path in paths if path["flat"] is not None]
                if not paths:
                    continue
                worst = min(paths, key=lambda path: path["chip"])
                largest = max(paths, key=lambda path: abs(path["chip"] - path["flat"]))
                for label, path in (("worst", worst), ("largest", largest)):
                    if label == "largest" and path is worst:
                        continue
                    print(f"  {session['mode']:<6} {session['corner']:<5} {check:<6} {direction:<4} "
                          f"{path['chip']:8.3f} {path['flat']:8.3f} {round(path['chip'] - path['flat'], 3) or 0.0:+8.3f}"
                          f"  {path['pin']} ({label} of {len(paths)})")
                for path in paths:
                    if abs(path["chip"] - path["flat"]) > BOUNDARY_TOLERANCE_NS:
                        boundary.append(f"{session['mode']} {session['corner']} {check} {direction} {path['pin']} "
                                        f"chip {path['chip']:.3f} flat {path['flat']:.3f}")
    for path in untimed:
        print(f"  untimed in flat (scan input outside shift): {path}")
    with open(out / "boundary.tsv", "w") as table:
        table.write("mode\tcorner\tcheck\tdirection\tchip_ns\tflat_ns\tstart\ttrack_pin\tend\tflat_start\tflat_end\n")
        for session in sessions:
            for path in session["chip"]["paths"]:
                table.write(f"{session['mode']}\t{session['corner']}\t{path['check']}\t{path['direction']}\t"
                            f"{path['chip']:.4f}\t{'untimed' if path['flat'] is None else format(path['flat'], '.4f')}\t{path['start']}\t{path['pin']}\t{path['end']}\t"
                            f"{path['flat_start']}\t{path['flat_end']}\n")

    status = 0
    if failures:
        print(f"FAIL: negative slack: {', '.join(failures)}")
        status = 1
    if reproduced:
        print(f"FAIL: the chip's session differs from sign-off: {', '.join(reproduced)}")
        status = 1
    if boundary:
        print(f"FAIL: boundary: {len(boundary)} paths differ from flat by more than {BOUNDARY_TOLERANCE_NS} ns: "
              f"{'; '.join(boundary[:4])}")
        status = 1
    if status == 0:
        print("PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
