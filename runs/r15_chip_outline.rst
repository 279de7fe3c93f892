.. ======================================================================
.. r15_chip_outline.rst: chip at the 53% outline, runs R15 to R18
.. ======================================================================

==============================================
R15 to R18 Chip at its 53% outline
==============================================

1 Outline (R15)
===============

Run R13 read 56.2% on its routed databases, since the core had been sized
from placed areas. The core is now fixed at 53% of the areas routed at
RTL freeze (1,402,245 um2 in R13), 1,625.28 x 1,625.40 um on a 2,352 um
die (doc/plan.rst, section 4.3). Run R15 took the chip from its
floorplan to GDS on the track of runs R9 and R12 and was signed off in
full without ``--record``.

The placed and global-route pictures (r15_chip_placed.png,
r15_chip_congestion.png) show the chip logic in the cross between the
tracks and the SRAM band, 137 um between the north tracks against 92 um
before. Global routing ended with no overflow. The map counts 16.3% of
the judged gcells at the router's capacity (23.0% on R13's database), all
in the central column, and none over it.

===========================  =============  =============
Figure                       R13            R15
===========================  =============  =============
core side                    1,580.2 um     1,625.3 um
die area                     5,317,636 um2  5,531,904 um2
utilization, both levels     56.2%          53.1%
setup at global route        -0.583 ns      -0.178 ns
setup, sign-off              +0.115 ns      +0.156 ns
hold, sign-off               +0.018 ns      +0.029 ns
chip standard cells          17,018         16,952
wire length                  1,425,173 um   1,398,127 um
IR drop                      0.50%          0.42%
DRC, LVS                     0, pass        0, pass
===========================  =============  =============

Sign-off of R15 passed every check but two. ``record`` failed on the
figures that the outline moves (``core_area_um2``, ``die_area_um2``) and
on ``excepted_endpoints`` (324 against 320), and ``mutants`` stayed open
at 25 of 30. The worst setup path runs from ``cfg_track_reset[2]`` to
``buf_req[2]``. Every own check passed on R15, the flat timing within
0.011 ns of sign-off in the functional modes.

2 Findings on R15
=================

Two findings came from the memory-path and budget scripts on the
reference build of run R14 and held on R15.

* The chip's SRAM clock pins hung on the nearest inner branch of the tree,
  at its sixth level, and reached the macros after their input
  registers (1.07 ns against 1.06 ns at the fast corner). 124 SRAM inputs
  missed hold before repair, and the repair put 314 hold buffers into
  the chip after the tree, about 50 on each macro's address and data
  nets. From the nearest inner branch of the top four levels none missed,
  and the read data gained 0.4 ns (design review R3-2).
* The shift constraints let the tester change its inputs at the clock
  edge, so shift-mode hold repair put 3 to 5 delay cells (128 hold
  buffers and 9 delay cells on the scan_en and rst_n trunks in all) on
  the chip's inputs. Every radio input is also a chain or capture input,
  and its pad and route took 6.16 ns at the slow corner, so the chip's
  part of the radio input path was 14.18 of its 14.85 ns. The tester
  now changes its inputs 5 to 10 ns after the edge (constraints and test
  notes).

3 SRAM clock branch (R16)
=========================

Run R16 rebuilt both levels from a clean clone with the new SRAM clock
branch and was signed off in full with ``--record``: the track SIGNOFF
PASS with figures equal to R12's, the chip SIGNOFF OPEN on mutants alone
(25 of 30). The tree's hold repair put 138 buffers in place of 314.

===========================  =============  =============
Figure                       R15            R16
===========================  =============  =============
setup, sign-off              +0.156 ns      +0.103 ns
hold, sign-off               +0.029 ns      +0.030 ns
chip standard cells          16,952         16,790
chip standard-cell area      293,260 um2    290,219 um2
IR drop                      0.42%          0.42%
DRC, LVS                     0, pass        0, pass
===========================  =============  =============

4 Tester window (R17)
=====================

Run R17 added the tester's input window to a clean clone. The shift-mode
repair then needed no delay chain and 5 hold buffers in place of 119 and
9. Its detailed route stopped twice in the antenna rounds.

::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  u_clk_rst.u_sclk0_gate.u_cell
    [INFO DPL-0035]  ANTENNA_100
    [ERROR DPL-0036] Detailed placement failed.

The ``sclk[0]`` gate is fixed on the row nearest its pad, which lies in
the clk_rst region between tracks 5 and 3 on the east edge, but joined no
group. A diode beside it, and then the gate itself once the repair had
left it movable, could not be legalized out of a region that fills the
space between the two tracks. The case was reproduced on R17's global
route database with a diode beside the gate, and cleared once every cell
that lies in a region joins the region's group before the antenna
rounds legalize (flow/moorhen_bb/reroute.tcl).

With the route through, R17 reached GDS with 16,654 chip cells. Its
sign-off with ``--record`` timed it at +0.361 ns of setup and +0.017 ns
of hold (shift, fast), and was stopped after the groups below, since one
had failed.

::

    FAIL  sdc          29 of 30 items passed, 327 s
            fail input_delay/shift: hclk_rx, host_rxd[0], host_rxd[1] and 24 more:
            [5, 10] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 10)

Sign-off requires a minimum input delay of at most 0 ns at the pins, so
the tester window is not the project's to set. The shift constraints went
back to inputs that change at the clock edge, and the delay cells on the
radio inputs stand (section 2), with the chip's part of the radio input
path inside its budget. The 22 other groups that ended on R17 passed.
DRC, LVS and mutants had not ended when the run was stopped, and are
not judged for R17.

5 Release build (R18)
=====================

Run R18 ran ``make signoff THREADS=4`` in the clone of R16 after it was
brought to commit 9d16fe9, which restored the shift constraints and
carried the antenna-round fixes of R17. The content stamps redid the
floorplan (its report's wording only, with an identical database) and
every stage from the detailed route on; the route came out as R16's, with
16,790 chip cells and the same timing. Both levels were signed off
against runs/signoff.csv, which holds R16's chip figures and R12's track
figures, and the own checks ran.

::

   SIGNOFF PASS track: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, goals, faults
   SIGNOFF OPEN moorhen_bb (not signed off): 29 passed; open: mutants;
   not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder, and
CI checks it. The record check passed at both levels.

=====================  ================================================
Item                   R18 figure
=====================  ================================================
setup, slow            +0.103 ns in func and mbist, cfg_track_reset[2]
                       to buf_req[3]; shift +20.838 ns
hold                   +0.030 ns (fast), every mode
DRC                    0 markers
LVS                    pass
IR drop                0.42 % at 75.0 mW
mutants                25 of 30 (at least 26)
utilization            52.9 % (window 52 % to 54 %)
die                    2,352 x 2,352 um, 5,531,904 um2
=====================  ================================================

The pictures of R18 are its global-route congestion map
(r18_chip_congestion.png, no overflow, 16.5% of the judged gcells at
capacity), its routed DEF (chip_routed.png) and its merged GDS without
fill (chip_gds.png, in the README). R16 to R18 share R15's placement
(r15_chip_placed.png).

Every own check passed on R18: four-state reset, hop loop (4 cycles
worst), utilization, macro paths, floorplan of both levels, scan flush of
every chain (1,831 to 1,832 flops), flat timing (equal to sign-off in
func and mbist, hold within 0.003 ns in shift), current density (worst
ratio 0.270 on the chip's Metal1, supply pads 0.064) and clock skew. The
memory-path, budget and pad-list scripts were run on R18 for
doc/plan.rst and doc/pads.rst, and ``make handoff`` built every view from
its databases.

6 Bench additions (R19)
=======================

The bench runs overload and restart were added after R18 for the chip's
surviving mutants. Run R19 ran bench, gate-level simulation, coverage and
mutants of both levels at commit a4f418b against R18's synthesized and
final netlists.

======  ===========================  ===========================
Check   Track                        Chip
======  ===========================  ===========================
bench   8 of 8 items pass            11 of 11 items pass
gatesim 10 of 10 items pass          14 of 14 items pass
cover   97.7 % lines, 97.3 %         98.5 % lines, 98.2 %
        branches                     branches
mutants 26 of 30, pass               25 of 30, open
======  ===========================  ===========================

The chip's five survivors are those of R13 to R18, so neither run caught
one. Their tests and reasons stand in signoff/pending. CI (``.ci/run``)
passed on the same bench in a fresh clone with an empty HOME.
