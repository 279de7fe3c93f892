# ==========================================================================
# tm2_wide_space.drc: TopMetal2 space beside wide lines, as the rule reads
# ==========================================================================
#
# SG13G2 Layout Rules, TM2.bR: the space between TopMetal2 lines, where at
# least one of them is wider than 5.0 um and they run side by side for more
# than 50.0 um, is at least 5.0 um. Every TopMetal2 space under 5.0 um with
# a projected run over 50.0 um is found, and kept where the marker touches
# a part of TopMetal2 wider than 5.0 um. Inductor areas are left out, as the
# rule leaves them out.
#
# Run: klayout -b -r tm2_wide_space.drc -rd input=GDS -rd topcell=CELL
#        -rd report=LYRDB

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
inductor  = input(27, 0)

# Parts of TopMetal2 wider than 5.0 um: an opening by half that width
wide = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)

close = topmetal2.not(inductor).space(5.0.um, projection, projection_limits(50.001.um, nil))
beside_wide = close.polygons(0.005.um).interacting(wide)
beside_wide.output("TM2.bR_wide", "TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um (SG13G2 Layout Rules, TM2.bR)")
