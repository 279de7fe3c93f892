# ==========================================================================
# scan_order.py: flop order of every chip scan chain
# ==========================================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--chip-odb", required=True)
parser.add_argument("--track-odb", required=True)
parser.add_argument("--chip-report", required=True)
parser.add_argument("--track-report", required=True)
parser.add_argument("--chain", action="append", required=True, metavar="SCAN_IN=SCAN_OUT")
parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--out", required=True)
options = parser.parse_args()


def fail(message):
    sys.exit(f"scan_order: {message}")


def open_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} holds no design")
    return database.getChip().getBlock()


held = {}
for item in options.hold:
    port, value = item.split("=")
    held[port] = int(value)

# ==========================================================================
# Cells on a chain
# ==========================================================================

# Each cell that a chain may pass: its data input, output and inversion.
# Scan flops, multiplexers and the track are handled apart.
PASS_CELLS = [
    (r"sg13g2_buf_\d+", "A", "X", 0),
    (r"sg13g2_dlygate4sd\d_\d", "A", "X", 0),
    (r"sg13g2_inv_\d+", "A", "Y", 1),
    (r"sg13g2_IOPadIn", "pad", "p2c", 0),
    (r"sg13g2_IOPadOut\d+mA", "c2p", "pad", 0),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
MUX = re.compile(r"sg13g2_mux2_\d+")
TRACK = "track"


def pass_cell(master):
    for pattern, data_in, data_out, inverting in PASS_CELLS:
        if re.fullmatch(pattern, master):
            return data_in, data_out, inverting
    return None


def drives(iterm):
    # Output pins, and the pad pin of an output pad
    if iterm.getSigType() != "SIGNAL":
        return False
    direction = iterm.getMTerm().getIoType()
    cell = pass_cell(iterm.getInst().getMaster().getName())
    return direction == "OUTPUT" or (direction == "INOUT" and cell is not None
                                     and iterm.getMTerm().getName() == cell[1])


def driver(net, what):
    if net is None:
        fail(f"{what} is not connected")
    pins = [iterm for iterm in net.getITerms() if drives(iterm)]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if len(pins) + len(ports) != 1:
        fail(f"{what}: net {net.getName()} has {len(pins) + len(ports)} drivers")
    return pins[0] if pins else ports[0]


def held_value(iterm, what):
    # The value that the held ports give a select pin, through buffers and pads
    inverted = 0
    net = iterm.getNet()
    for _ in range(100):
        source = driver(net, what)
        if isinstance(source, odb.dbBTerm):
            if source.getName() not in held:
                fail(f"{what} comes from port {source.getName()}, which shift does not hold")
            return held[source.getName()] ^ inverted
        master = source.getInst().getMaster().getName()
        cell = pass_cell(master)
        if cell is None:
            fail(f"{what} is driven through {master}, not a buffer from a held port")
        inverted ^= cell[2]
        net = source.getInst().findITerm(cell[0]).getNet()
    fail(f"{what}: no port within 100 cells")


# ==========================================================================
# Backward trace
# ==========================================================================

def trace(end, segment, splice=None):
    # From the net of end (a port or an input pin) back to the chain's input
    # port: that port's name, the flops met, nearest the end first, each with
    # its segment and its inversions to the end, and the inversions of the
    # whole chain. splice holds the track segments.
    flops = []
    inverted = 0
    net = end.getNet()
    what = end.getName()
    for _ in range(1000000):
        source = driver(net, what)
        if isinstance(source, odb.dbBTerm):
            return source.getName(), flops, inverted
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        what = f"{inst.getName()}/{pin}"
        if SCAN_FLOP.fullmatch(master) and pin == "Q":
            flops.append((inst.getName(), segment, inverted))
            net = inst.findITerm("SCD").getNet()
        elif master == TRACK and splice is not None:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if match is None:
                fail(f"the chain leaves {inst.getName()} on {pin}")
            index = int(match.group(1))
            inner_flops, inner_inverted = splice[index]
            for name, flop_inverted in reversed(inner_flops):
                flops.append((f"{inst.getName()}/{name}", f"{inst.getName()}.{index}",
                              inverted ^ flop_inverted))
            inverted ^= inner_inverted
            net = inst.findITerm(f"scan_in[{index}]").getNet()
        elif MUX.fullmatch(master):
            select = held_value(inst.findITerm("S"), f"{inst.getName()}/S")
            net = inst.findITerm(f"A{select}").getNet()
        elif pass_cell(master) is not None and pin == pass_cell(master)[1]:
            data_in, _, inverting = pass_cell(master)
            inverted ^= inverting
            net = inst.findITerm(data_in).getNet()
        else:
            fail(f"the chain passes {master} {inst.getName()} at pin {pin}, which it cannot cross")
    fail(f"the chain to {end.getName()} does not end at a port")


# ==========================================================================
# Track segments
# ==========================================================================

track = open_block(options.track_odb)
splice = {}
for port in track.getBTerms():
    match = re.fullmatch(r"scan_out\[(\d+)\]", port.getName())
    if match is None:
        continue
    index = int(match.group(1))
    start, flops, inverted = trace(port, f"track.{index}")
    if start != f"scan_in[{index}]":
        fail(f"track segment {index} starts at {start}, not at scan_in[{index}]")
    splice[index] = ([(name, flop_inverted) for name, _, flop_inverted in reversed(flops)], inverted)
if not splice:
    fail(f"{options.track_odb} has no scan_out port")

# ==========================================================================
# Chip chains
# ==========================================================================

chip = open_block(options.chip_odb)
chains = []
for item in options.chain:
    scan_in, scan_out = item.split("=")
    port = chip.findBTerm(scan_out)
    if port is None:
        fail(f"port {scan_out} not found")
    start, flops, inverted = trace(port, "chip", splice)
    if start != scan_in:
        fail(f"the chain to {scan_out} starts at {start}, not at {scan_in}")
    # Inversions counted from the scan-in pin, to the flop and to the scan-out pin
    order = [(name, segment, inverted ^ flop_inverted) for name, segment, flop_inverted in reversed(flops)]
    chains.append({"scan_in": scan_in, "scan_out": scan_out, "flops": order, "inverted": inverted})

# ==========================================================================
# Agreement with the stitching reports
# ==========================================================================

# The stitching scripts report the order that they connected. The databases
# must still hold it after repair and ECO.
report_segments = {}
with open(options.track_report) as handle:
    index = None
    for line in handle:
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            index = int(match.group(1))
            report_segments[index] = []
        elif index is not None and line.startswith("  "):
            report_segments[index].append(line.split()[1])
for index, (flops, _) in splice.items():
    if report_segments.get(index) != [name for name, _ in flops]:
        fail(f"track segment {index} differs from {options.track_report}")

report_chains = {}
with open(options.chip_report) as handle:
    current = None
    for line in handle:
        match = re.match(r"chain (\S+) to (\S+): (\d+) flops \((.*): \d+, chip \d+\)", line)
        if match:
            current = report_chains[match.group(1)] = {
                "scan_out": match.group(2), "length": int(match.group(3)),
                "segments": match.group(4).split(", "), "chip": []}
        elif current is not None and line.startswith("  "):
            current["chip"].append(line.split()[1])
for chain in chains:
    reported = report_chains.get(chain["scan_in"])
    if reported is None:
        fail(f"{options.chip_report} has no chain from {chain['scan_in']}")
    segments = []
    for _, segment, _ in chain["flops"]:
        if segment != "chip" and segment not in segments:
            segments.append(segment)
    chip_flops = [name for name, segment, _ in chain["flops"] if segment == "chip"]
    differences = []
    if reported["scan_out"] != chain["scan_out"]:
        differences.append(f"scan-out {reported['scan_out']} reported")
    if reported["length"] != len(chain["flops"]):
        differences.append(f"{reported['length']} flops reported")
    if reported["segments"] != segments:
        differences.append(f"segments {', '.join(reported['segments'])} reported")
    if reported["chip"] != chip_flops:
        position = next((number for number, (database, report) in enumerate(zip(chip_flops, reported["chip"]))
                         if database != report), min(len(chip_flops), len(reported["chip"])))
        differences.append(f"chip flop {position} differs")
    if differences:
        fail(f"chain {chain['scan_in']} to {chain['scan_out']} differs from {options.chip_report}: "
             + ", ".join(differences))

# ==========================================================================
# Order file
# ==========================================================================

lines = [
    "# " + "=" * 74,
    "# scan_chains.txt: flop order of the moorhen_bb scan chains",
    "# " + "=" * 74,
    "",
    "# Written by flow/handoff/scan_order.py from these databases:",
    f"#   chip   {options.chip_odb}",
    f"#   track  {options.track_odb}",
    "#",
    "# Position 0 is the flop next to the scan-in pin, so the first bit shifted in",
    "# reaches the last position after as many shift clocks as the chain has flops.",
    "# Segment u_trackN.K is scan_in[K] to scan_out[K] of that track. Inverted is 1",
    "# where an odd number of inverters lies between the scan-in pin and the flop.",
    "# Names are those of OpenROAD and OpenSTA, with brackets inside a name escaped.",
]
for chain in chains:
    counts = {}
    for _, segment, _ in chain["flops"]:
        counts[segment] = counts.get(segment, 0) + 1
    lines += [
        "",
        f"chain {chain['scan_in']} to {chain['scan_out']}: {len(chain['flops'])} flops, "
        f"inverted at scan-out {chain['inverted']}",
        "  segments " + ", ".join(f"{segment} {count}" for segment, count in counts.items()),
        f"  {'position':>8}  {'segment':<11} {'inverted':>8}  flop",
    ]
    lines += [f"  {position:8d}  {segment:<11} {inverted:8d}  {name}"
              for position, (name, segment, inverted) in enumerate(chain["flops"])]
with open(options.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

for chain in chains:
    print(f"scan_order: {chain['scan_in']} to {chain['scan_out']}: {len(chain['flops'])} flops")
