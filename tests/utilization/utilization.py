# ==========================================================================
# utilization.py: core utilization over both levels and eight SRAMs
# ==========================================================================

import argparse
import math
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

target_pct = 53.0
tolerance_pct = 1.0
track_master = "track"
track_count = 5
sram_count = 8
sram_prefix = "RM_IHPSG13_"


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def line(label, text):
    print(f"{label:<30s} {text}")


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} cannot be read")
    return database.getChip().getBlock()


def is_counted_cell(master):
    """Standard cells without fill, decap and taps; I/O cells are not CORE."""
    return (master.getType().startswith("CORE")
            and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")
            and re.search(r"fill|decap|tap", master.getName()) is None)


def areas(block):
    """Standard-cell count and area, and SRAMs with their area, in um2."""
    scale = block.getDbUnitsPerMicron() ** 2
    cells, cell_area, srams, sram_area = 0, 0.0, 0, 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock() and master.getName().startswith(sram_prefix):
            srams += 1
            sram_area += area
        elif is_counted_cell(master):
            cells += 1
            cell_area += area
    return cells, cell_area, srams, sram_area


def core_of(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    return core.dx() / scale, core.dy() / scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--track-odb", required=True)
    parser.add_argument("--chip-odb", required=True)
    arguments = parser.parse_args()

    track = load(arguments.track_odb)
    chip = load(arguments.chip_odb)
    line("track database", arguments.track_odb)
    line("chip database", arguments.chip_odb)

    # Terms of the sum
    track_cells, track_cell_area, track_srams, track_sram_area = areas(track)
    chip_cells, chip_cell_area, chip_srams, chip_sram_area = areas(chip)
    placed_tracks = sum(1 for inst in chip.getInsts() if inst.getMaster().getName() == track_master)
    if placed_tracks != track_count:
        fail(f"the chip holds {placed_tracks} instances of {track_master}, not {track_count}")
    if chip_cells == 0 or track_cells == 0:
        fail("a level holds no standard cells")
    srams = chip_srams + placed_tracks * track_srams
    if srams != sram_count:
        fail(f"{srams} SRAMs counted ({chip_srams} at the chip, {track_srams} per track), not {sram_count}")

    sram_area = chip_sram_area + placed_tracks * track_sram_area
    total = chip_cell_area + placed_tracks * track_cell_area + sram_area
    line("chip standard cells", f"{chip_cells:8d} {chip_cell_area:14.1f} um2")
    line("track standard cells", f"{track_cells:8d} {track_cell_area:14.1f} um2, "
         f"x {placed_tracks} = {placed_tracks * track_cell_area:.1f} um2")
    line("SRAMs, chip level", f"{chip_srams:8d} {chip_sram_area:14.1f} um2")
    line("SRAMs, tracks", f"{placed_tracks * track_srams:8d} {placed_tracks * track_sram_area:14.1f} um2")
    line("cells and SRAMs", f"{'':8s} {total:14.1f} um2")

    # Chip core
    width, height = core_of(chip)
    core_area = width * height
    if core_area <= 0:
        fail("the chip has no core area")
    line("chip core", f"{width:.2f} x {height:.2f} um, {core_area:.1f} um2")
    utilization = 100.0 * total / core_area
    line("utilization", f"{utilization:.1f} % (target {target_pct:.1f} +/- {tolerance_pct:.1f})")
    line(f"core side at {target_pct:.0f} %", f"{math.sqrt(total / (target_pct / 100.0)):.2f} um")

    # Track's own figure
    track_width, track_height = core_of(track)
    track_pct = 100.0 * (track_cell_area + track_sram_area) / (track_width * track_height)
    line("track utilization", f"{track_pct:.1f} % of its {track_width:.2f} x {track_height:.2f} um core")

    if abs(utilization - target_pct) > tolerance_pct:
        fail(f"utilization {utilization:.1f} % is outside {target_pct:.1f} +/- {tolerance_pct:.1f} %")
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        print("FAIL: the script crashed")
        sys.exit(1)
