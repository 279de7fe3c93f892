# ==========================================================================
# moorhen_bb.toml: sign-off of the Moorhen-BB chip level
# ==========================================================================

include = "signoff/moorhen_bb.limits.toml"
design  = "design.json"

# patience is left unset. At 15 the mutant proofs kept their 20 s CPU limit
# (run R20), and without a limit those of the survivors did not decide in
# 25 minutes.

[vars]
track_views = "build/track"

[files]
synth = "build/moorhen_bb/synth.v"
odb   = "build/moorhen_bb/final.odb"
gds   = "build/moorhen_bb/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/moorhen_bb/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/moorhen_bb/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moorhen_bb/shift.sdc"]

# ==========================================================================
# Corners: the pads' Liberty beside the kit's cells
# ==========================================================================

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
# Macros
# ==========================================================================

# The hardened track, placed five times
# Its verdict comes from the track's own sign-off run, never from a release
# or record run of it.
[[macro]]
name   = "track"
lef    = "$track_views/track.lef"
gds    = "$track_views/final.gds"
report = "build/signoff/track/report.json"
lib    = { slow = "$track_views/track_slow.lib", typical = "$track_views/track_typ.lib", fast = "$track_views/track_fast.lib" }

# ==========================================================================
# Pads
# ==========================================================================

# The output pads' Liberty limits (under 3 pF) lie below the board's 10 pF,
# which their delay tables still cover
[[timing.macro_pin]]
name   = ["u_pad_ring.u_pad_rf*_txd/pad", "u_pad_ring.u_pad_rf*_ctl/pad",
          "u_pad_ring.u_pad_sclk_*/pad", "u_pad_ring.u_pad_hclk_tx/pad",
          "u_pad_ring.u_pad_host_txd_*/pad", "u_pad_ring.u_pad_host_irq/pad",
          "u_pad_ring.u_pad_host_sync/pad"]
reason = "an output pad drives the specification's 10 pF board load, beyond its Liberty capacitance limit"

# ==========================================================================
# Crossings
# ==========================================================================

# Host receive FIFO between hclk_rx and clk
# Synthesis names each Gray pointer register after the synchronizer input
# that its output drives.
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.u_rx_fifo.g_write_pointer_sync*.u_sync.d"]
reason = "Gray-coded write pointer of the host receive FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.u_rx_fifo.g_read_pointer_sync*.u_sync.d"]
reason = "Gray-coded read pointer of the host receive FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.u_rx_fifo.entries*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_rst.u_hrx_reset_sync.stage2_q"]
reason = "the host receive domain's reset state, reported to the clk side as rx_ready"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "outside pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_clk_rst.link_reset_q"]
modes  = ["func", "mbist"]
reason = "the link reset asserts the host receive domain's reset while hclk_rx may be stopped"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass rst_n straight to every register, as the tester drives it"

# ==========================================================================
# Scan
# ==========================================================================

# The chip's own flops are swapped to scan flops and spliced into the four
# chains ahead of their ends, in the layout. In test mode the chains' last
# flops drive rf1_txd, rf2_txd, rf4_txd and rf5_txd, which the RTL's pad
# ring takes from scan outputs tied low, so equivalence holds test_mode low
# too; the chains themselves are checked by the scan flush simulation.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops of the chip level are swapped in and stitched in the layout"

# ==========================================================================
# Power
# ==========================================================================

# Feed points where the core ring's straps cross the pad ring's supply rails
# nearest each core supply pad, one per edge. The power grid stage writes
# them to build/moorhen_bb/power_sources.toml for the die it built.
[power]
mode        = "func"
sources.VDD = [["TopMetal2", 2063.00, 1214.99], ["TopMetal2", 1214.99, 2063.00], ["TopMetal2", 1214.99, 300.00], ["TopMetal2", 300.00, 1322.99]]
sources.VSS = [["TopMetal2", 2053.00, 1241.65], ["TopMetal2", 1241.65, 2053.00], ["TopMetal2", 1241.65, 310.00], ["TopMetal2", 310.00, 1349.65]]
