# ==========================================================================
# pad_list.py: LQFP-80 pin list from pads.csv and the routed chip
# ==========================================================================

import argparse
import csv
import os
import sys
import textwrap

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/moorhen_bb/final.odb")
parser.add_argument("--pads", default="flow/moorhen_bb/pads.csv")
parser.add_argument("--out", default="doc/pads.rst")
parser.add_argument("--run", default="")
args = parser.parse_args()

edge_names = ["west", "south", "east", "north"]
pads_per_edge = 16
pins_per_side = 20
unbonded_each_end = (pins_per_side - pads_per_edge) // 2

failures = []


def fail(message):
    failures.append(message)


def stop_on_failures():
    if failures:
        for message in failures:
            print(f"FAIL: {message}")
        sys.exit(1)


# ==========================================================================
# Pad table
# ==========================================================================

with open(args.pads) as handle:
    rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))

edges = {edge: [] for edge in edge_names}
for row in rows:
    if row["edge"] not in edges:
        fail(f"{args.pads}: pad {row['instance']} on an unknown edge '{row['edge']}'")
        continue
    edges[row["edge"]].append(row)

if len(rows) != len(edge_names) * pads_per_edge:
    fail(f"{args.pads} lists {len(rows)} pads, not {len(edge_names) * pads_per_edge}")

for edge, pads in edges.items():
    pads.sort(key=lambda row: int(row["order"]))
    if len(pads) != pads_per_edge:
        fail(f"{edge} edge has {len(pads)} pads, not {pads_per_edge}")
    orders = [int(row["order"]) for row in pads]
    if orders != list(range(1, len(pads) + 1)):
        fail(f"{edge} edge positions are {orders}, not 1 to {len(pads)}")
    cells = [row["cell"] for row in pads]
    if cells.count("sg13g2_IOPadVdd") != 1 or cells.count("sg13g2_IOPadVss") != 1:
        fail(f"{edge} edge has no core supply pair (one sg13g2_IOPadVdd and one sg13g2_IOPadVss)")

names = [row["instance"] for row in rows]
for name in sorted({name for name in names if names.count(name) > 1}):
    fail(f"pad {name} is listed more than once")

stop_on_failures()

# ==========================================================================
# Routed chip
# ==========================================================================

if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")
    stop_on_failures()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu

pad_cells = {}
bond_cells = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    local_name = inst.getName().split(".")[-1]
    if master.startswith("sg13g2_IOPad"):
        pad_cells[local_name] = inst
    elif master.startswith("bondpad_"):
        bond_cells[local_name] = inst

directions = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def bond_centre(bond):
    """Centre of the bond pad's pin shape on the top metal, placed."""
    shapes = []
    for mpin in bond.findITerm("pad").getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                shapes.append(box)
    if len(shapes) != 1:
        return None
    corners = [odb.Point(shapes[0].xMin(), shapes[0].yMin()),
               odb.Point(shapes[0].xMax(), shapes[0].yMax())]
    for corner in corners:
        bond.getTransform().apply(corner)
    x = sum(corner.x() for corner in corners) / 2 - die.xMin()
    y = sum(corner.y() for corner in corners) / 2 - die.yMin()
    return x / dbu, y / dbu


def on_edge(edge, x, y):
    distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
    return min(distances, key=distances.get) == edge


pads = {}
for row in rows:
    name = row["instance"]
    inst = pad_cells.get(name)
    if inst is None:
        fail(f"pad {name} of {args.pads} is not in the database")
        continue
    if inst.getMaster().getName() != row["cell"]:
        fail(f"{inst.getName()} is a {inst.getMaster().getName()}, pads.csv says {row['cell']}")
        continue
    bond = bond_cells.get("u_bond_" + name.removeprefix("u_pad_"))
    if bond is None or bond.findITerm("pad").getNet() is None:
        fail(f"pad {name} has no connected bond pad")
        continue
    net = bond.findITerm("pad").getNet()
    if row["port"]:
        bterm = block.findBTerm(row["port"])
        pad_pin = inst.findITerm("pad")
        if bterm is None or pad_pin is None or pad_pin.getNet() is None \
                or pad_pin.getNet().getName() != bterm.getNet().getName():
            fail(f"pad {name} is not on port {row['port']}")
            continue
        if net.getName() != bterm.getNet().getName():
            fail(f"the bond pad of {name} is on {net.getName()}, not on port {row['port']}")
            continue
        signal = row["port"]
        direction = directions.get(bterm.getIoType(), bterm.getIoType().lower())
    else:
        if net.getSigType() not in ("POWER", "GROUND"):
            fail(f"the bond pad of supply pad {name} is on signal net {net.getName()}")
            continue
        signal = net.getName()
        direction = "supply"
    centre = bond_centre(bond)
    if centre is None:
        fail(f"the bond pad of {name} has no single TopMetal2 pin shape")
        continue
    if not on_edge(row["edge"], *centre):
        fail(f"pad {name} is listed on the {row['edge']} edge but lies at "
             f"({centre[0]:.1f}, {centre[1]:.1f}) um")
        continue
    pads[name] = {"row": row, "inst": inst, "signal": signal, "direction": direction,
                  "centre": centre}

for name in sorted(set(pad_cells) - set(names)):
    fail(f"pad {pad_cells[name].getName()} of the database is not in {args.pads}")

stop_on_failures()

# The listed order must be the placed order, or bond wires would cross
for edge, rows_of_edge in edges.items():
    axis = 0 if edge in ("north", "south") else 1
    placed = sorted(rows_of_edge, key=lambda row: pads[row["instance"]]["centre"][axis])
    if placed != rows_of_edge:
        fail(f"{edge} edge is placed in another order than {args.pads} lists")

stop_on_failures()

# ==========================================================================
# Pin numbers
# ==========================================================================

# Counter-clockwise from pin 1 at the top of the west side, so the west and
# north edges take their pads in the reverse of the table's order
reverse = {"west": True, "south": False, "east": False, "north": True}
pins = []
for side, edge in enumerate(edge_names):
    ring = list(reversed(edges[edge])) if reverse[edge] else edges[edge]
    first = side * pins_per_side + 1
    for index in range(pins_per_side):
        position = index - unbonded_each_end
        number = first + index
        if 0 <= position < pads_per_edge:
            pins.append((number, edge, pads[ring[position]["instance"]]))
        else:
            pins.append((number, edge, None))

# ==========================================================================
# Page
# ==========================================================================

if args.run:
    source = f"the routed chip database final.odb of run {args.run}"
else:
    source = f"the routed chip database {args.odb}"
bonded = [pad for number, edge, pad in pins if pad is not None]
unbonded = [str(number) for number, edge, pad in pins if pad is None]
counts = {kind: sum(1 for pad in bonded if pad["direction"] == kind) for kind in ("in", "out", "supply")}
south = [pads[row["instance"]]["centre"][0] for row in edges["south"]]
pitch = [after - before for before, after in zip(south, south[1:])]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


lines = [".. " + "=" * 70,
         ".. pads.rst: LQFP-80 package pins and bond pads of Moorhen-BB",
         ".. " + "=" * 70]
lines += [".. " + line for line in textwrap.wrap(
    f"Generated by flow/moorhen_bb/pad_list.py (make pad-list) from {args.pads} "
    f"and {source}.", 73)]
lines += ["", "=" * 29, "Moorhen-BB package pin list", "=" * 29, ""]

lines += heading("1 Package and die", "=")
lines += paragraph(
    f"Moorhen-BB is packaged in an LQFP-80. The die measures {die_width:.2f} x "
    f"{die_height:.2f} um and carries {len(bonded)} bond pads, sixteen on each edge at "
    f"a pitch of {min(pitch):.0f} to {max(pitch):.0f} um. They are {counts['in']} inputs, "
    f"{counts['out']} outputs and {counts['supply']} supply pads. The other "
    f"{len(unbonded)} package pins are not bonded. The die size and the bond pad "
    f"positions are taken from {source}.")
lines += paragraph(
    "Package pins are numbered counter-clockwise seen from the top, as usual for "
    "a QFP. Pin 1 is the first pin of the left side at its top end. Pins 1 to 20 "
    "run down the left side, 21 to 40 along the bottom from left to right, 41 to "
    "60 up the right side and 61 to 80 along the top from right to left. The die "
    "is mounted face up with its north edge toward the top side, so each die edge "
    "faces one package side. The pads of an edge are bonded in their ring order "
    "in the same counter-clockwise sense, so that no bond wires cross.")
lines += paragraph("The die edges map to the package sides as follows.")
lines += ["========  ============  ========  ===========",
          "Die edge  Package side  Pins      Bonded pins",
          "========  ============  ========  ==========="]
for side, edge in enumerate(edge_names):
    first = side * pins_per_side + 1
    last = first + pins_per_side - 1
    package_side = ["left", "bottom", "right", "top"][side]
    lines.append(f"{edge:<8}  {package_side:<12}  {f'{first} - {last}':<8}  "
                 f"{first + unbonded_each_end} - {last - unbonded_each_end}")
lines += ["========  ============  ========  ===========", ""]

lines += heading("2 Unbonded pins", "=")
lines += paragraph(
    "Sixteen pads on an edge and twenty pins on a side leave four pins of every "
    "side unbonded. A die edge is far shorter than a package side, so the wires "
    "fan out from the pads, and those to the outermost pins would be the longest "
    "and steepest. The two pins at each end of every side are therefore left "
    "unbonded, and the sixteen pads go in order to the middle sixteen pins. "
    f"The unbonded pins are {', '.join(unbonded[:-1])} and {unbonded[-1]}. They are "
    "not connected inside the package.")

lines += heading("3 Pin list", "=")
lines += paragraph(
    "The bond pad centre is the centre of the pad pin of the bond pad cell "
    "bondpad_70x70 (one 70 x 70 um shape on Metal2 to TopMetal2 in its LEF), "
    "placed as its instance ``u_bond_*`` in the routed chip database. Each bond pad "
    "abuts the outer edge of its pad cell. Coordinates are in um from the "
    "lower-left corner of the die. The direction is that of the chip port, and "
    "a supply pad carries the net of its bond pad.")
lines += paragraph("The 80 package pins are listed below.")
header = ("Pin", "Pad instance", "Signal", "Direction", "Cell", "X (um)", "Y (um)")
table = []
for number, edge, pad in pins:
    if pad is None:
        table.append((str(number), "not bonded", "", "", "", "", ""))
    else:
        x, y = pad["centre"]
        table.append((str(number), pad["inst"].getName(), pad["signal"], pad["direction"],
                      pad["row"]["cell"], f"{x:.2f}", f"{y:.2f}"))
widths = [max(len(header[column]), *(len(entry[column]) for entry in table)) for column in range(7)]
rule = "  ".join("=" * width for width in widths)
right = {5, 6}


def table_line(entry):
    cells = [entry[column].rjust(widths[column]) if column in right
             else entry[column].ljust(widths[column]) for column in range(7)]
    return "  ".join(cells).rstrip()


lines += [rule, table_line(header), rule]
lines += [table_line(entry) for entry in table]
lines += [rule, ""]

temporary = args.out + ".new"
with open(temporary, "w") as page:
    page.write("\n".join(lines))
os.replace(temporary, args.out)
print(f"pad_list: {len(bonded)} pads on {len(pins)} pins, die {die_width:.2f} x {die_height:.2f} um, "
      f"written to {args.out}")
