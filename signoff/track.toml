# ==========================================================================
# track.toml: sign-off of the radio track partition
# ==========================================================================

include = "signoff/track.limits.toml"
design  = "designs/track.json"

[files]
synth = "build/track/synth.v"
odb   = "build/track/final.odb"
gds   = "build/track/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/track/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/track/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/track/shift.sdc"]

# ==========================================================================
# Chip bench
# ==========================================================================

# The track is tested where it stands, in the chip's bench, whose other RTL
# holds the process images and the pad ring
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ==========================================================================
# Reset testbench
# ==========================================================================

# Resets of the track at chosen cycles of its traffic, which the chip bench
# does not reach; it counts for coverage and mutants, not at a release
[[extra_bench]]
top   = "track_resets_tb"
files = ["tb/air_pkg.sv", "tests/track_resets/track_resets_tb.sv"]

# ==========================================================================
# Partition ports
# ==========================================================================

# Every port is registered inside the track. The chip keeps 60% of the period
# for the wire to the centre and the register there. The load is the chip
# wire that the widest port drove in run R8 (0.39 pF), rounded down.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 350

# ==========================================================================
# Scan
# ==========================================================================

# Scan flops are swapped in before the power grid and stitched to the RTL's
# scan ports after global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
