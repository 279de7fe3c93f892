# ==========================================================================
# radio_inputs.py: buffers and delay cells on the radio input paths
# ==========================================================================
#
# Walks each radio input from the core side of its pad (chip) or from its
# port (track) through the combinational cells that it drives, up to the
# first register, macro, hardened block or antenna diode, and lists every
# buffer, inverter and delay cell on the way. Each cell is given the first
# stage whose database holds an instance of its name, so that a cell put in
# by the chip's shift-mode hold repair (in the shift stage's database and
# not in the stage before it) can be told from the functional repairs.
#
# The check fails if a cell from the shift stage lies on a radio input path,
# and on anything it cannot read: a missing database or port, a pad without
# its core-side net, or a path cone larger than a bound.

import argparse
import os
import re
import sys
import traceback

# A plain interpreter has no OpenDB, so the script restarts itself under
# OpenROAD's own Python with the same arguments.
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-threads", "2", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print(f"FAIL: openroad cannot be started ({error})")
        sys.exit(1)

# Radio inputs of each level: the chip's rfN_rxd pins, and the track's
# rf_rxd and scan_in ports (scan_in[0] of tracks 1, 2, 4 and 5 comes from
# an rfN_rxd[0] pin)
level_ports = {
    "moorhen_bb": [f"rf{track}_rxd[{bit}]" for track in range(1, 6) for bit in range(4)],
    "track": [f"rf_rxd[{bit}]" for bit in range(4)] + ["scan_in[0]", "scan_in[1]"],
}
repair_masters = re.compile(r"sg13g2_(buf|inv|dlygate|dlygate4sd\d)_\w+$")
delay_masters = re.compile(r"sg13g2_dlygate\w+$")
diode_masters = re.compile(r"sg13g2_antenna\w*$")
cone_bound = 64


class Unreadable(Exception):
    pass


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        raise Unreadable(f"database {path} missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"database {path} holds no block")
    return database, chip.getBlock()


def is_sequential(master):
    """Registers, latches and clock gates, by the kit's cell names."""
    name = master.getName()
    return bool(re.match(r"sg13g2_(s?dfr|sdf|dfr|dll|dlh|slgcp|lgcp|sdl)", name))


def start_net(block, port, level):
    """The net that the core sees: the pad's p2c at the chip, the port's own net in the track."""
    bterm = block.findBTerm(port)
    if bterm is None:
        raise Unreadable(f"port {port} not found")
    net = bterm.getNet()
    if net is None:
        raise Unreadable(f"port {port} has no net")
    if level == "track":
        return net
    pads = [iterm.getInst() for iterm in net.getITerms()
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
    if len(pads) != 1:
        raise Unreadable(f"port {port} reaches {len(pads)} input pads, expected 1")
    p2c = pads[0].findITerm("p2c")
    if p2c is None or p2c.getNet() is None:
        raise Unreadable(f"pad {pads[0].getName()} of {port} has no core-side net")
    return p2c.getNet()


def walk(net):
    """The cells of the cone from net to its first sequential, macro, block or diode pins."""
    cells = {}
    ends = []
    pending = [(net, ())]
    seen_nets = set()
    while pending:
        current, chain = pending.pop()
        if current.getName() in seen_nets:
            continue
        seen_nets.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if master.isBlock() or master.getType() != "CORE" or is_sequential(master) \
                    or diode_masters.match(master.getName()):
                ends.append((pin, master.getName(), chain))
                continue
            cells[inst.getName()] = master.getName()
            if len(cells) > cone_bound:
                raise Unreadable(f"the cone from {net.getName()} holds more than {cone_bound} cells")
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), chain + (inst.getName(),)))
    return cells, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(level_ports))
    parser.add_argument("--odb", required=True, help="the database whose paths are listed")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=ODB",
                        help="stage databases in flow order, to date each cell")
    parser.add_argument("--shift-stage", help="the stage that repairs hold under the shift constraints alone")
    parser.add_argument("--report", help="file for the per-cell listing")
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        if "=" not in entry:
            raise Unreadable(f"--stage {entry}: expected NAME=ODB")
        name, path = entry.split("=", 1)
        stages.append((name, path))
    names = [name for name, _ in stages]
    if args.shift_stage is not None:
        if args.shift_stage not in names or names.index(args.shift_stage) == 0:
            raise Unreadable(f"shift stage {args.shift_stage} must be a --stage after the first")

    # The stage each cell first appears in
    first_stage = {}
    for name, path in stages:
        database, block = read_block(path)
        for inst in block.getInsts():
            first_stage.setdefault(inst.getName(), name)
        odb.dbDatabase.destroy(database)

    database, block = read_block(args.odb)
    print(f"radio_inputs: {args.level}, {args.odb}")
    if stages:
        print(f"radio_inputs: stages {' '.join(names)}; cells in none of them are dated 'later'")
    if args.shift_stage is None:
        print("radio_inputs: no stage repairs hold under the shift constraints alone at this level")

    listing = []
    shift_cells = []
    print(f"{'input':<14s} {'cells':>5s} {'delay':>5s}  by stage")
    total = 0
    for port in level_ports[args.level]:
        cells, ends = walk(start_net(block, port, args.level))
        if not ends:
            raise Unreadable(f"{port} reaches no register, macro or block pin")
        repair = {name: master for name, master in cells.items() if repair_masters.match(master)}
        by_stage = {}
        for name, master in sorted(repair.items()):
            stage = first_stage.get(name, "later") if stages else "-"
            by_stage[stage] = by_stage.get(stage, 0) + 1
            listing.append(f"{port} {name} {master} {stage}")
            if stage == args.shift_stage:
                shift_cells.append(f"{port}: {name} ({master})")
        delays = sum(1 for master in repair.values() if delay_masters.match(master))
        total += len(repair)
        stage_text = ", ".join(f"{stage} {count}" for stage, count in by_stage.items()) or "none"
        print(f"{port:<14s} {len(repair):5d} {delays:5d}  {stage_text}")
        for pin, master, chain in sorted(ends):
            listing.append(f"{port} end {pin} {master} after {len(chain)} cells")
    print(f"radio_inputs: {total} buffers, inverters and delay cells on {len(level_ports[args.level])} inputs")

    if args.report:
        with open(args.report, "w") as report:
            report.write("# port cell master stage, then each end pin of the port's cone\n")
            report.write("\n".join(listing) + "\n")

    if shift_cells:
        for cell in shift_cells:
            print(f"  shift-stage cell on {cell}")
        fail(f"{len(shift_cells)} cells from the shift stage {args.shift_stage} lie on radio input paths")
    print("PASS: no cell from a shift-only hold repair on a radio input path"
          if args.shift_stage else "PASS: every radio input traced")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        fail(str(error))
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        fail("the script stopped on an error")
