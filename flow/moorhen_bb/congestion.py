# ==========================================================================
# congestion.py: global-route congestion map of the chip
# ==========================================================================

import struct
import sys
import zlib

from openroad import Design, Tech

odb_path, png_path = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"FAIL: {odb_path} holds no global-route grid")

layers = [tech.getDB().getTech().findLayer(f"Metal{index}") for index in range(1, 6)]
columns, rows = len(grid.getGridX()), len(grid.getGridY())

# ==========================================================================
# Worst layer of each gcell
# ==========================================================================

# Usage counts the routed wires and the obstructions, so a gcell inside a
# track or an SRAM, or in the pad ring, reads full without a wire. Those are
# drawn grey and left out of the counts; the rest of the core is judged.
core = block.getCoreArea()
x_edges, y_edges = grid.getGridX(), grid.getGridY()
blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def judged(x, y):
    centre_x = (x_edges[x] + (x_edges[x + 1] if x + 1 < columns else core.xMax())) // 2
    centre_y = (y_edges[y] + (y_edges[y + 1] if y + 1 < rows else core.yMax())) // 2
    if not (core.xMin() <= centre_x <= core.xMax() and core.yMin() <= centre_y <= core.yMax()):
        return False
    return not any(box.xMin() <= centre_x <= box.xMax() and box.yMin() <= centre_y <= box.yMax()
                   for box in blocks)


ratio = [[None] * columns for _ in range(rows)]
bins = {"under 50 %": 0, "50 to 80 %": 0, "80 to 100 %": 0, "full": 0, "over": 0}
overflow = 0
for y in range(rows):
    for x in range(columns):
        if not judged(x, y):
            continue
        worst = 0.0
        for layer in layers:
            capacity = grid.getCapacity(layer, x, y)
            usage = grid.getUsage(layer, x, y)
            if capacity > 0:
                worst = max(worst, usage / capacity)
                overflow += max(0, usage - capacity)
            elif usage > 0:
                worst = max(worst, 2.0)
                overflow += usage
        ratio[y][x] = worst
        if worst > 1.0:
            bins["over"] += 1
        elif worst >= 1.0:
            bins["full"] += 1
        elif worst >= 0.8:
            bins["80 to 100 %"] += 1
        elif worst >= 0.5:
            bins["50 to 80 %"] += 1
        else:
            bins["under 50 %"] += 1

judged_count = sum(bins.values())
print(f"congestion: {columns} x {rows} gcells, {judged_count} in the core outside blocks, "
      f"Metal1 to Metal5, overflow {overflow}")
for name, count in bins.items():
    print(f"congestion: {name:12s} {count:7d} gcells  {100.0 * count / judged_count:6.2f} %")

# ==========================================================================
# Picture
# ==========================================================================

# Blue under half full, through yellow to red when full, black over
scale = 3


def colour(value):
    if value is None:
        return (215, 215, 215)
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        level = value / 0.5
        return (int(255 * level), int(255 * level), 255)
    level = (value - 0.5) / 0.5
    return (255, int(255 * (1.0 - level)), 0)


lines = []
for y in reversed(range(rows)):
    line = bytearray()
    for x in range(columns):
        line += bytes(colour(ratio[y][x])) * scale
    lines.extend([bytes(line)] * scale)

# Block outlines in dark grey over the map

def index(edges, value):
    for position, edge in enumerate(edges):
        if edge > value:
            return max(0, position - 1)
    return len(edges) - 1


pixels = [bytearray(line) for line in lines]
height, width = len(pixels), columns * scale
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, right = index(x_edges, box.xMin()) * scale, index(x_edges, box.xMax()) * scale
    top, bottom = height - 1 - index(y_edges, box.yMax()) * scale, height - 1 - index(y_edges, box.yMin()) * scale
    for x in range(left, right + 1):
        for y in (top, bottom):
            pixels[y][3 * x:3 * x + 3] = b"\x80\x80\x80"
    for y in range(top, bottom + 1):
        for x in (left, right):
            pixels[y][3 * x:3 * x + 3] = b"\x80\x80\x80"


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"congestion: {png_path} {width} x {height} pixels")
