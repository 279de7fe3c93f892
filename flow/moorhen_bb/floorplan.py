# ==========================================================================
# floorplan.py: tracks, SRAMs and unit regions in the core
# ==========================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["CHIP_BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/floorplan_pads.odb")
block = design.getBlock()

core = block.getCoreArea()
core_x, core_y = core.xMin() / 1000.0, core.yMin() / 1000.0
core_width, core_height = core.dx() / 1000.0, core.dy() / 1000.0

site_width = 0.48
row_height = 3.78


def snap_x(value):
    return round(value / site_width) * site_width


def snap_y(value):
    return round(value / row_height) * row_height


def place(inst, orient, x, y):
    """Place an instance with its lower-left corner at core coordinates (x, y)."""
    inst.setOrient(orient)
    inst.setLocation(int(round((core_x + x) * 1000)), int(round((core_y + y) * 1000)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName():36s} {orient:5s} "
          f"x {box.xMin() / 1000 - core_x:8.2f} .. {box.xMax() / 1000 - core_x:8.2f}  "
          f"y {box.yMin() / 1000 - core_y:8.2f} .. {box.yMax() / 1000 - core_y:8.2f}")


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / 1000.0, master.getHeight() / 1000.0


# ==========================================================================
# Objects by query
# ==========================================================================

tracks = {}
for inst in block.getInsts():
    match = re.fullmatch(r"(?:.*\.)?u_track([1-5])", inst.getName())
    if match and inst.getMaster().getName() == "track":
        tracks[int(match.group(1))] = inst
if sorted(tracks) != [1, 2, 3, 4, 5]:
    sys.exit(f"floorplan: tracks found {sorted(tracks)}, not 1 to 5")

srams = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() and master.getName().startswith("RM_IHPSG13_"):
        for unit in ("u_hop_table", "u_pimg_in", "u_pimg_out"):
            if inst.getName().split(".")[0] == unit:
                srams[unit] = inst
if len(srams) != 3:
    sys.exit(f"floorplan: SRAMs found {sorted(srams)}, not the hop table and two images")

# ==========================================================================
# Tracks
# ==========================================================================

# Tracks 1 and 2 along the north edge, their rf_ pins facing their pads;
# tracks 4 and 5 mirrored along the south edge; track 3 on the east edge,
# centred between them so that both of its channels are alike.
track_width, track_height = size(tracks[1])
east_x = snap_x(core_width - track_width)
north_y = math.floor((core_height - track_height) / row_height + 1e-9) * row_height
middle_y = snap_y((core_height - track_height) / 2)

place(tracks[1], "R0", 0.0, north_y)
place(tracks[2], "R0", east_x, north_y)
place(tracks[3], "R0", east_x, middle_y)
place(tracks[4], "MX", 0.0, 0.0)
place(tracks[5], "MX", east_x, 0.0)

band_low = track_height
band_high = north_y
channel_below = middle_y - band_low
channel_above = band_high - (middle_y + track_height)

# Channels beside track 3, from their wire counts
# Each channel carries east-west the inner ports of the two tracks that face
# it (sch_, buf_, cfg_, bist_, scan and the rest) or the rf3 wires. Metal3
# and Metal5 run east-west at a 0.42 um pitch, and about half of their
# tracks are left to the cells in the channel.
wire_pitch = 0.42
wire_layers = 2
wire_share = 0.5


def track_pins(inst, radio):
    """Connected signal pins of a track, its rf_ pins or the others."""
    count = 0
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or name == "clk":
            continue
        if name.startswith("rf_") == radio:
            count += 1
    return count


channels = [
    ("below track 3", channel_below, track_pins(tracks[3], False) + track_pins(tracks[5], False)),
    ("above track 3", channel_above, track_pins(tracks[2], False) + track_pins(tracks[3], True)),
]
for name, height, wires in channels:
    needed = wires * wire_pitch / (wire_layers * wire_share)
    print(f"floorplan: channel {name:14s} {wires:4d} wires, needs {needed:7.2f} um, has {height:7.2f} um")
    if height < needed:
        sys.exit(f"floorplan: the channel {name} is {height:.2f} um, under the {needed:.2f} um its wires need")

# ==========================================================================
# SRAMs in the west middle band
# ==========================================================================

# All SRAM pins lie on one long edge. The hop table faces down, into the
# channel over track 4 that slot_sched shares with the tracks' inner pins.
# The two images face each other across one channel for pd_mover and
# host_link. The edges without pins keep only a halo.
halo = 10.0
host_strip = 100.0

hop_width, hop_height = size(srams["u_hop_table"])
image_width, image_height = size(srams["u_pimg_in"])
room = (band_high - band_low) - hop_height - 2 * image_height - 2 * halo
if room < 40.0:
    sys.exit(f"floorplan: the west band leaves {room:.1f} um for SRAM pin channels")
hop_channel = room / 3
image_channel = room - hop_channel

sram_x = snap_x(host_strip)
hop_y = snap_y(band_low + hop_channel)
image_in_y = snap_y(hop_y + hop_height + halo)
image_out_y = snap_y(image_in_y + image_height + image_channel)
place(srams["u_hop_table"], "R0", sram_x, hop_y)
place(srams["u_pimg_in"], "MX", sram_x, image_in_y)
place(srams["u_pimg_out"], "R0", sram_x, image_out_y)

# Halo between the hop table and the input image
# One row fits between their pinless edges, but the macros' obstructions
# leave its cells no routing tracks (8 global-route overflows there). A hard
# blockage keeps the halo empty. It reaches 2 um past the macros' sides, as
# the rows stop 2 um short of a block below: a cell at a side of the halo,
# in a row whose n-well faces the hop table, would leave under 1.8 um of
# p-well to the macro's n-well at its corner (the kit's rule NW.b1).
hop_box = srams["u_hop_table"].getBBox()
image_box = srams["u_pimg_in"].getBBox()
side = 2000
odb.dbBlockage_create(block, hop_box.xMin() - side, hop_box.yMax(), hop_box.xMax() + side, image_box.yMin())

# ==========================================================================
# Rows and SRAM read-capture registers
# ==========================================================================

# Rows stop 2 um short of each block, so that the SRAM capture registers can
# sit next to the DOUT pins.
design.evalTclString("cut_rows -halo_width_x 2 -halo_width_y 2")

# Each DOUT pin loads one plain flop. The flops go into the two rows nearest
# the pin edge, each as close under its pin as the flops before it allow,
# and are fixed there before placement: the read data arrives late in the
# cycle and must not cross the channel.
capture_reach = 30.0
capture_rows = 2


def centre(box):
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


capture_count = 0
farthest = 0.0
fixed_boxes = []
for unit, sram in srams.items():
    box = sram.getBBox()
    pairs = []
    for iterm in sram.getITerms():
        if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
            continue
        loads = [load for load in iterm.getNet().getITerms()
                 if load.isInputSignal() and load.getMTerm().getName() == "D"]
        if len(loads) != 1:
            sys.exit(f"floorplan: {unit} {iterm.getMTerm().getName()} loads {len(loads)} flops, not one")
        pairs.append((centre(iterm.getBBox()), loads[0].getInst()))
    pairs.sort(key=lambda pair: pair[0][0])

    # Rows on the pin side that lie under the macro, nearest first
    pin_y = pairs[0][0][1]
    below = abs(pin_y - box.yMin() / 1000.0) < abs(pin_y - box.yMax() / 1000.0)
    candidates = []
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.xMax() <= box.xMin() or row_box.xMin() >= box.xMax():
            continue
        gap = (box.yMin() - row_box.yMax()) if below else (row_box.yMin() - box.yMax())
        if gap >= 0:
            candidates.append((gap, row))
    candidates.sort(key=lambda item: item[0])
    distances = sorted({gap for gap, _ in candidates})[:capture_rows]
    rows = [row for gap, row in candidates if gap in distances]
    filled = {row.getName(): row.getBBox().xMin() for row in rows}

    for (pin_x, pin_y), flop in pairs:
        width = flop.getMaster().getWidth()
        want = int(round(pin_x * 1000)) - width // 2
        best = None
        for row in rows:
            row_box = row.getBBox()
            step = row.getSpacing()
            x = max(want, filled[row.getName()], row_box.xMin())
            x = row_box.xMin() + -(-(x - row_box.xMin()) // step) * step
            if x + width > row_box.xMax():
                continue
            cost = abs(x - want) + abs(row_box.yMin() - box.yMin())
            if best is None or cost < best[0]:
                best = (cost, row, x)
        if best is None:
            sys.exit(f"floorplan: no room for {flop.getName()} under {unit}")
        _, row, x = best
        flop.setOrient(row.getOrient())
        flop.setLocation(x, row.getBBox().yMin())
        flop.setPlacementStatus("FIRM")
        filled[row.getName()] = x + width
        data_x, data_y = centre(flop.findITerm("D").getBBox())
        distance = abs(data_x - pin_x) + abs(data_y - pin_y)
        farthest = max(farthest, distance)
        if distance > capture_reach:
            sys.exit(f"floorplan: {flop.getName()} sits {distance:.1f} um from its DOUT pin")
        capture_count += 1
        fixed_boxes.append(flop.getBBox())
print(f"floorplan: {capture_count} capture flops fixed beside their DOUT pins, farthest {farthest:.1f} um")

# ==========================================================================
# Forwarded-clock gates
# ==========================================================================

# Each forwarded clock runs from its gate straight into its output pad. The
# gate is fixed on the free row site nearest that pad, so that the clock
# crosses the die as forward_q, which repair buffers, and not as a gated
# clock net, which it leaves alone.


def free_site(master, point_x, point_y):
    """Row, x and y of the free site nearest a point, in database units."""
    best = None
    for row in block.getRows():
        row_box = row.getBBox()
        step = row.getSpacing()
        x = min(max(point_x - master.getWidth() // 2, row_box.xMin()), row_box.xMax() - master.getWidth())
        x = row_box.xMin() + round((x - row_box.xMin()) / step) * step
        y = row_box.yMin()
        if any(min(x + master.getWidth(), other.xMax()) > max(x, other.xMin()) and
               min(y + master.getHeight(), other.yMax()) > max(y, other.yMin()) for other in fixed_boxes):
            continue
        cost = abs(x + master.getWidth() // 2 - point_x) + abs(y + master.getHeight() // 2 - point_y)
        if best is None or cost < best[0]:
            best = (cost, row, x, y)
    return best


# The host receive clock enters on the west edge and passes the test clock
# mux ahead of its flops, so that mux is fixed by its pad in the same way.
clock_cells = []
for gate in block.getInsts():
    if not gate.getMaster().getName().startswith("sg13g2_slgcp"):
        continue
    output = gate.findITerm("GCLK").getNet()
    pads = [iterm for iterm in output.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getMaster().getType().startswith("PAD")]
    if pads:
        clock_cells.append((gate, pads[0]))
receive_pad = [iterm for iterm in block.findBTerm("hclk_rx").getNet().getITerms()
               if iterm.getInst().getMaster().getType().startswith("PAD")][0].getInst()
for iterm in receive_pad.findITerm("p2c").getNet().getITerms():
    if iterm.isInputSignal():
        clock_cells.append((iterm.getInst(), receive_pad.findITerm("p2c")))

for gate, pad_pin in clock_cells:
    pad_x, pad_y = centre(pad_pin.getBBox())
    found = free_site(gate.getMaster(), int(pad_x * 1000), int(pad_y * 1000))
    if found is None:
        sys.exit(f"floorplan: no free site for {gate.getName()}")
    _, row, x, y = found
    gate.setOrient(row.getOrient())
    gate.setLocation(x, y)
    gate.setPlacementStatus("FIRM")
    fixed_boxes.append(gate.getBBox())
    gate_x, gate_y = centre(gate.getBBox())
    print(f"floorplan: {gate.getName():36s} fixed {abs(gate_x - pad_x) + abs(gate_y - pad_y):7.1f} um "
          f"from {pad_pin.getInst().getName()}")


# ==========================================================================
# Unit regions
# ==========================================================================

# Registers keep their unit's name through synthesis, so a region holds a
# unit's registers and its gates follow them by connection.
def region(name, prefixes, x0, y0, x1, y1):
    """Keep the named cells of some units inside a box of the core."""
    members = [inst for inst in block.getInsts()
               if inst.getName().startswith(tuple(prefix + "." for prefix in prefixes))
               and not inst.getMaster().isBlock() and not inst.isFixed() and inst.getGroup() is None]
    if not members:
        sys.exit(f"floorplan: no cells under {', '.join(prefixes)}")
    fence = odb.dbRegion_create(block, name)
    odb.dbBox_create(fence, int(round((core_x + x0) * 1000)), int(round((core_y + y0) * 1000)),
                     int(round((core_x + x1) * 1000)), int(round((core_y + y1) * 1000)))
    group = odb.dbGroup_create(fence, name)
    for inst in members:
        group.addInst(inst)
    print(f"floorplan: region {name:12s} {len(members):6d} cells  "
          f"x {x0:8.2f} .. {x1:8.2f}  y {y0:8.2f} .. {y1:8.2f}")


# The host receive front end by its pads on the west edge, clk_rst by the
# clk pad on the east. The rest of host_link stays east of the SRAMs with the
# units that it serves: the SRAM column leaves only Metal5 to cross it, and
# with all of host_link west of it, global routing overflowed there. The
# host receive domain's reset synchronizer goes with that domain: in the
# clk_rst region it lay 1.1 mm from it, and its clock leaf broke the clock
# slew limit (232 ps in run R10). A cell joins the first region that names it.
region("host_rx", ("u_host_link.u_host_rx", "u_host_link.u_rx_fifo", "u_clk_rst.u_hrx_reset_sync"),
       0.0, band_low, sram_x, band_high)
region("clk_rst", ("u_clk_rst",), core_width - 300.0, band_low, core_width, middle_y)

print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, "
      f"channels beside track 3 {channel_below:.2f} and {channel_above:.2f} um, "
      f"SRAM pin channels {hop_channel:.2f} and {image_channel:.2f} um")
design.writeDb(f"{build}/floorplan.odb")
