# ==========================================================================
# fill.py: Activ, GatPoly and metal density fill
# ==========================================================================

import concurrent.futures
import multiprocessing
import os
import sys
import time

import klayout.db as kdb

# ==========================================================================
# Rules and layers
# ==========================================================================

# Filler rules from SG13G2 Layout Rules, sections 5.6 (Activ:filler),
# 5.9 (GatPoly:filler) and 5.18 (Metal(n):filler), in um
FEOL_SPACE  = 1.50   # AFil.i to PWell:block, the largest of AFil.c/d/e/i and GFil.d/e/f
METAL_SPACE = 0.42   # MFil.b between fillers, MFil.c to Metal(n)
TRANS_SPACE = 1.00   # MFil.d
GRID        = 0.005

FILLER = 22
NOFILL = 23

EDGE_SEAL       = (39, 0)
TRANS           = (26, 0)
NO_METAL_FILLER = (160, 0)

# Layers that Activ:filler and GatPoly:filler keep their space to
FEOL_LAYERS = {
    "Activ":       (1, 0),
    "GatPoly":     (5, 0),
    "Cont":        (6, 0),
    "nSD:block":   (7, 21),
    "pSD":         (14, 0),
    "TRANS":       TRANS,
    "SalBlock":    (28, 0),
    "NWell":       (31, 0),
    "nBuLay":      (32, 0),
    "PWell:block": (46, 21),
}

# Activ:filler square crossed by a GatPoly:filler bar, on a 5 um pitch.
# The bar overhangs the square by 0.4 (GFil.j end cap 0.18), bars stand
# 0.8 apart (GFil.c) and squares 1.6 apart (AFil.b).
FEOL_PITCH  = 5.00
ACTIV_BOX   = (0.80, 0.80, 4.20, 4.20)
GATPOLY_BOX = (0.40, 1.20, 4.60, 3.80)

# Metal layers: GDS layer, routing direction, square tile on open ground
# Metal2 squares stand only 0.42 apart. The tracks and rows carry little
# Metal2 and the pad ring is kept free, so the open ground has to bring the
# layer to its global 35 %. Metal3 to Metal5 are 80 % dense in the pad ring,
# and denser squares there would push the corner windows toward 75 %.
METALS = [
    ("Metal1",  8, "horizontal", 4.00),
    ("Metal2", 10, "vertical",   4.58),
    ("Metal3", 30, "horizontal", 3.00),
    ("Metal4", 50, "vertical",   3.00),
    ("Metal5", 67, "horizontal", 3.00),
]
SQUARE_PITCH = 5.00

# TopMetal1 and TopMetal2 get no fill. As drawn they pass their global
# limits (25 to 70 %), and the kit's deck has no window rule for them.

# Tiles for routed ground, long side along the routing direction:
# width, length, pitch across, pitch along, placements
# A placement is either the die grid or per polygon, where fill_region
# aligns the tiles to the free polygon itself.
ROUTED_TILES = [
    (1.00, 4.00, 1.44, 4.44, ["grid", "polygon", "polygon"]),
    (1.00, 2.00, 1.44, 2.44, ["polygon", "polygon"]),
    (1.00, 1.00, 1.44, 1.44, ["polygon", "polygon", "polygon"]),
]

# Every tile shape sits centred in its pitch box, at least half of
# METAL_SPACE from the box edge. Boxes are placed only on ground that
# keeps HALF_SPACE from drawn metal, so tile to tile and tile to metal
# both keep METAL_SPACE.
HALF_SPACE = METAL_SPACE / 2

# Fill tiler: tile side and the border that sizing needs, in um
TILE_SIDE   = 200.0
TILE_BORDER = 2.0


# ==========================================================================
# Layout queries
# ==========================================================================

def read_top(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def outlines(layout, top):
    """Instance outlines of the top cell by kind: pad ring (I/O cells and
    bond pads), macros (SRAMs, as a list of outline and cell), hardened
    blocks and standard cells. DEF vias and the seal ring are left out."""
    kinds = {"pads": kdb.Region(), "blocks": kdb.Region(), "cells": kdb.Region(), "macros": []}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        name = cell.name
        if name.startswith("VIA_") or name == "sealring":
            continue
        if name.startswith(("sg13g2_IO", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")):
            kinds["pads"].insert(instance.bbox())
        elif name.startswith("RM_IHPSG13_"):
            kinds["macros"].append((instance.bbox(), cell))
        elif name.startswith("sg13g2_"):
            kinds["cells"].insert(instance.bbox())
        else:
            kinds["blocks"].insert(instance.bbox())
    return kinds


def seal_ring_inside(layout, top):
    """Ground inside the seal ring, the only place where fill may go."""
    seal = kdb.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    if seal.is_empty():
        sys.exit("fill: no EdgeSeal shapes, run the seal ring first")
    return seal.merged().holes()


def make_tile(layout, name, shapes):
    """Tile cell from (layer, datatype, box in dbu) triples."""
    cell = layout.create_cell(name)
    for layer, datatype, box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(kdb.Box(*box))
    return cell


def placements(layout, fill_cell):
    """Fill instances as plain tuples, after a check of the grid."""
    grid = round(GRID / layout.dbu)
    result = []
    for instance in fill_cell.each_inst():
        array = instance.cell_inst
        steps = (array.a, array.b, array.na, array.nb) if array.is_regular_array() \
            else (kdb.Vector(), kdb.Vector(), 1, 1)
        origin = array.trans.disp
        if any(value % grid for value in (origin.x, origin.y, steps[0].x, steps[0].y, steps[1].x, steps[1].y)):
            raise RuntimeError(f"fill: tile {layout.cell(array.cell_index).name} off the {GRID} um grid at {origin}")
        result.append((layout.cell(array.cell_index).name, origin.x, origin.y,
                       steps[0].x, steps[0].y, steps[1].x, steps[1].y, steps[2], steps[3]))
    return result


# ==========================================================================
# Activ and GatPoly
# ==========================================================================

def fill_feol(input_path):
    """Activ and GatPoly fill outside every cell, block, macro and pad."""
    start = time.time()
    layout, top = read_top(input_path)
    dbu = layout.dbu

    def um(value):
        return round(value / dbu)

    # Keep-out: outlines, nofill and any FEOL shape of the top cell itself
    kinds = outlines(layout, top)
    keepout = kinds["pads"] + kinds["blocks"] + kinds["cells"]
    for box, _ in kinds["macros"]:
        keepout.insert(box)
    for layer in FEOL_LAYERS.values():
        keepout.insert(top.shapes(layout.layer(*layer)))
    for layer, _ in (FEOL_LAYERS["Activ"], FEOL_LAYERS["GatPoly"]):
        keepout.insert(kdb.Region(top.begin_shapes_rec(layout.layer(layer, NOFILL))))
    ground = seal_ring_inside(layout, top).sized(-um(FEOL_SPACE)) - keepout.sized(um(FEOL_SPACE))

    # Tile and fill
    activ, gatpoly = FEOL_LAYERS["Activ"][0], FEOL_LAYERS["GatPoly"][0]
    tile_name = "fill_activ_gatpoly"
    shapes = [(activ, FILLER, tuple(um(v) for v in ACTIV_BOX)),
              (gatpoly, FILLER, tuple(um(v) for v in GATPOLY_BOX))]
    tile = make_tile(layout, tile_name, shapes)
    fill_cell = layout.create_cell("fill_feol")
    pitch = um(FEOL_PITCH)
    fill_cell.fill_region(ground, tile.cell_index(), kdb.Box(0, 0, pitch, pitch), kdb.Point(0, 0))
    return {tile_name: shapes}, placements(layout, fill_cell), time.time() - start


# ==========================================================================
# Metal
# ==========================================================================

class TileFill(kdb.TileOutputReceiver):
    """Fills each tile's free ground with the tile cells in turn."""

    def __init__(self, fill_cell, passes):
        super().__init__()
        self.fill_cell = fill_cell
        self.passes = passes

    def put(self, ix, iy, tile, ground, dbu, clip):
        for cell_index, pitch_box, origin in self.passes:
            rest = kdb.Region()
            self.fill_cell.fill_region(ground, cell_index, pitch_box, origin, rest, kdb.Vector(), None)
            ground = rest


def fill_metal(input_path, name, layer, direction, square, strip):
    """Fill of one metal layer in a strip (x from, x to, in um), outside
    the pad ring and the SRAMs."""
    start = time.time()
    layout, top = read_top(input_path)
    dbu = layout.dbu

    def um(value):
        return round(value / dbu)

    def centred(width, height, pitch_x, pitch_y):
        x, y = (um(pitch_x) - um(width)) // 2, (um(pitch_y) - um(height)) // 2
        return (x, y, x + um(width), y + um(height))

    # Ground off the pad ring and off SRAMs that draw this layer
    kinds = outlines(layout, top)
    frame = kdb.DBox(strip[0], top.dbbox().bottom, strip[1], top.dbbox().top)
    ground = (seal_ring_inside(layout, top) & kdb.Region(frame.to_itype(dbu))) - kinds["pads"]
    for box, cell in kinds["macros"]:
        if not cell.bbox_per_layer(layout.layer(layer, 0)).empty():
            ground -= kdb.Region(box)

    # Tiles, square first
    tiles = {}
    passes = []
    tile_name = f"fill_{name.lower()}_{um(square)}x{um(square)}"
    tiles[tile_name] = [(layer, FILLER, centred(square, square, SQUARE_PITCH, SQUARE_PITCH))]
    passes.append((tile_name, kdb.Box(0, 0, um(SQUARE_PITCH), um(SQUARE_PITCH)), ["grid"]))
    for width, length, across, along, origins in ROUTED_TILES:
        if direction == "vertical":
            size, pitch = (width, length), (across, along)
        else:
            size, pitch = (length, width), (along, across)
        tile_name = f"fill_{name.lower()}_{um(size[0])}x{um(size[1])}"
        tiles[tile_name] = [(layer, FILLER, centred(*size, *pitch))]
        passes.append((tile_name, kdb.Box(0, 0, um(pitch[0]), um(pitch[1])), origins))
    cells = {tile_name: make_tile(layout, tile_name, shapes) for tile_name, shapes in tiles.items()}
    fill_passes = [(cells[tile_name].cell_index(), pitch_box, kdb.Point(0, 0) if origin == "grid" else None)
                   for tile_name, pitch_box, origins in passes for origin in origins]

    # Tiled fill. Filler already drawn, as in a block with its own fill,
    # is kept clear like drawn metal.
    fill_cell = layout.create_cell(f"fill_{name.lower()}")
    processor = kdb.TilingProcessor()
    processor.threads = 1
    processor.dbu = dbu
    processor.tile_size(TILE_SIDE, TILE_SIDE)
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    processor.frame = frame
    processor.input("metal", top.begin_shapes_rec(layout.layer(layer, 0)))
    processor.input("filler", top.begin_shapes_rec(layout.layer(layer, FILLER)))
    processor.input("nofill", top.begin_shapes_rec(layout.layer(layer, NOFILL)))
    processor.input("nometal", top.begin_shapes_rec(layout.layer(*NO_METAL_FILLER)))
    processor.input("trans", top.begin_shapes_rec(layout.layer(*TRANS)))
    processor.input("ground", ground)
    processor.var("half_space", um(HALF_SPACE))
    processor.var("trans_space", um(TRANS_SPACE))
    processor.output("fill", TileFill(fill_cell, fill_passes))
    processor.queue("_output(fill, (ground & _tile) - (metal + filler).sized(half_space) - nofill - nometal"
                    " - trans.sized(trans_space))")
    processor.execute(f"{name} fill")
    return tiles, placements(layout, fill_cell), time.time() - start


# ==========================================================================
# Chip
# ==========================================================================

def main():
    input_path, output_path = sys.argv[1:3]
    threads = int(os.environ.get("THREADS", "4"))
    start = time.time()

    # fill_region holds the interpreter lock, so the work runs in worker
    # processes, each reading the layout and returning its placements.
    # Every metal layer is split into a west and an east half on a tile
    # edge, so that Metal2, the slowest, does not hold up the run.
    layout, top = read_top(input_path)
    seal_ring_inside(layout, top)
    die = top.dbbox()
    middle = round(die.center().x / TILE_SIDE) * TILE_SIDE
    halves = [(die.left, middle), (middle, die.right)]
    jobs = []
    context = multiprocessing.get_context("spawn")
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads, mp_context=context) as pool:
        for name, layer, direction, square in METALS:
            for strip in halves:
                jobs.append((name, pool.submit(fill_metal, input_path, name, layer, direction, square, strip)))
        jobs.append(("Activ/GatPoly", pool.submit(fill_feol, input_path)))
        results = [(name, job.result()) for name, job in jobs]

    # Tile arrays straight in the top cell. Under a container cell, whose
    # outline covers the die, the kit's deep-mode density deck ran eight
    # times slower.
    cells = {}
    owners = {}
    counts = {}
    seconds = {}
    for name, (tiles, placed, elapsed) in results:
        for tile_name, shapes in tiles.items():
            if tile_name not in cells:
                cells[tile_name] = make_tile(layout, tile_name, shapes)
                owners[tile_name] = (name, shapes)
                counts[tile_name] = 0
        for tile_name, x, y, ax, ay, bx, by, na, nb in placed:
            top.insert(kdb.CellInstArray(cells[tile_name].cell_index(), kdb.Trans(x, y),
                                         kdb.Vector(ax, ay), kdb.Vector(bx, by), na, nb))
            counts[tile_name] += na * nb
        seconds[name] = max(seconds.get(name, 0.0), elapsed)

    # Summary
    print(f"{'fill: layer':20s} {'tile':24s} {'layer':>6s} {'tiles':>9s} {'area (um2)':>12s}")
    for tile_name, (name, shapes) in owners.items():
        for layer, datatype, box in shapes:
            area = kdb.Box(*box).area() * layout.dbu ** 2 * counts[tile_name]
            print(f"fill: {name:14s} {tile_name:24s} {layer:3d}/{datatype:<2d} {counts[tile_name]:9d} {area:12.0f}")
    print("fill: job time (s) " + ", ".join(f"{name} {value:.0f}" for name, value in seconds.items()))

    layout.write(output_path)
    print(f"fill: {output_path} written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
