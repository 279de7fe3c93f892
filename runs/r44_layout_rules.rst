.. ======================================================================
.. r44_layout_rules.rst: antennas and TopMetal2 space on the GDS, R44 to R49
.. ======================================================================

========================================================
R44 to R49 Antennas and TopMetal2 space on the final GDS
========================================================

1 Question
==========

Sign-off's DRC passed on R42's GDS, but two kinds of fault in it break the
kit's rules where that DRC does not look:

* antenna ratios counted on the GDS, with the metal and gates inside the
  macros and each layer's ratio counted from the metal that joins a gate
  to a driver or a diode: ``check_antennas`` in the flow found no fault;
* SG13G2 Layout Rules TM2.bR (5 um beside a TopMetal2 line wider than
  5 um over a run of more than 50 um), a recommended rule.

Runs R44 to R49 measured both with two new checks of the project and
repaired the layout. The RTL, the constraints and the testbench did not
change.

2 The checks
============

``make antenna-strict`` (tests/layout_rules/layout_rules.py) runs the
kit's antenna deck on each level's final GDS after three edits made at
run time into the build folder: the deck's per-net diode flag is dropped,
so every gate is held to Ant.b (200) and Ant.d (20), and each layer's
ratio counts zero only where the metal up to that layer joins the gate to
diffusion of a driver or a diode. It fails on any marker and prints each
with its cumulative ratio. ``make antenna-strict-bad`` empties the diode
cell in a copy of the track's GDS and must see it fail.

``make drc-recommended`` runs the kit's run_drc.py on the four rule
tables that carry recommended rules (topmetal2, pad, mim,
npnsubstratetie) and the project's deck tests/layout_rules/tm2_wide_space.drc,
which applies TM2.bR as the rule reads. The kit's TM2.bR measures a
line's space to the wide parts of TopMetal2 only, so it finds nothing
between two lines that are both wide: on R44's GDS it found no marker in
deep mode and none in flat mode (topmetal2 table alone, 341 s). The
project's deck takes every TopMetal2 space under 5 um with a projected run
over 50 um and keeps those that touch a part wider than 5 um. Pad.fR
markers within 320 um of the die edge are printed and not counted: the
kit's bond pad abutting its own I/O cell leaves less than the 7 um of
exit metal, at every pad, as sign-off's DRC also notes.
``make drc-recommended-bad`` draws two pairs of TopMetal2 lines 3 um
apart, 12 beside 12 um and 4 beside 12 um: the kit's rule must find the
second pair and the project's deck both.

Both bad-input targets ran and failed as required (R45's track GDS for
the first):

.. code-block:: text

   antenna-strict-bad:   FAIL: 14 markers of 4 rules in track (Ant.b_Metal4,
                         Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2);
                         worst ratio 259.6
   drc-recommended-bad:  TM2.bR: 1 markers, TM2.bR_wide: 2 markers,
                         FAIL: 3 markers of 2 rules in tm2_lines

3 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Layout
     - Result
   * - R44
     - commit 81b1b75 (R42's layout) built again in an empty build
       folder, ``make track-final chip-final THREADS=8``
     - Flow figures equal R42's (chip 292,125.7 um2, flow setup
       +0.612 ns). Strict antennas: track PASS; chip FAIL, 194 markers
       on 24 gates (table below). Recommended rules: track PASS; chip
       FAIL, 2 markers of TM2.bR at the core ring (section 5)
   * - R45
     - diodes at the track's inputs and at every SRAM input pin; core
       rings 5 um apart
     - Strict antennas: track PASS; chip FAIL, 10 markers on one gate,
       ``_20579_/B`` (``sg13g2_nand3_1``) at a ratio of 200.017 from
       Metal3 up. Recommended rules: PASS at both levels. Track
       sign-off SIGNOFF PASS (29 passed)
   * - R46
     - R45 and, at the chip's ECO, a diode beside each gate above 90%
       of the ratio (13 gates); the chip built again from the floorplan
     - Strict antennas and recommended rules: PASS at both levels. Chip
       sign-off SIGNOFF FAIL on the record check alone (30 passed): setup
       slack +0.118 ns against R42's recorded +0.612. Own checks: the
       utilization check FAIL at 54.3% (window 52% to 54%), the others
       run PASS
   * - R47
     - R46 with the core sized for 53.5% of R46's routed areas
       (1,636.8 um, die 2,363 um)
     - Strict antennas and recommended rules: PASS at both levels;
       utilization 53.6%. Chip sign-off with ``--record`` SIGNOFF FAIL
       (28 passed; failed: ir, whose feed points in
       signoff/moorhen_bb.toml were still those of the 2,352 um die, and
       drc, 2 markers of NW.b1 at the hop table's north corners)
   * - R48
     - R47 with the hard blockage between the hop table and the input
       image 2 um wider at each side, and the feed points of the new die
     - section 7

4 Antenna faults of R44
=======================

Each fault is a gate pair (its p and n gate polygons) that the strict
deck flags from the layer named up to TopMetal2. Positions are the
chip's; gates inside a track were found in the track's database.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - Place
     - Gate and net
     - Ratio (from)
     - Where the fault lies
   * - ``u_track3``
     - ``cfg_sync_threshold[0]``, ``cfg_sync_threshold[2]``,
       ``cfg_pd_words[2]``: hold delay cells at the input pins
     - 1414.0, 725.5, 714.5 (Metal4)
     - the chip's Metal4 wire to the track pin, joined to its driver and
       to the chip's diode at the pin only through Metal5
   * - ``u_track5``
     - ``cfg_sync_threshold[2]``, ``cfg_pd_words[2]``
     - 725.5, 714.5 (Metal4)
     - as above
   * - ``u_track1``
     - ``buf_wdata[0, 1, 2, 6, 17, 19, 22, 24 to 28]``,
       ``buf_addr[0, 5, 7]``, ``buf_write``: hold delay cells at the
       input pins
     - 344.1 to 479.4 (Metal4)
     - as above
   * - ``u_track1``, ``u_track4``
     - ``phase``: input buffer at the pin
     - 400.6 (Metal4)
     - as above
   * - ``u_pimg_in`` SRAM
     - a gate inside the macro, 5.6 um from its pin edge, at (760.60,
       1191.25)
     - 207.2 (Metal3)
     - the SRAM's own metal and the chip's wire to the input pin

The track's own GDS passed the same deck in R44: every fault needs the
chip's wire on a track input or the chip's wire to an SRAM input, which
``check_antennas`` does not weigh against a gate (plan section 7.3).

5 TopMetal2 space of R44
========================

.. code-block:: text

   TM2.bR_wide: 2 markers (tests/layout_rules/tm2_wide_space.drc)
     (1172.16, 2006.28) polygon (343.015,2004.775; 2001.305,2007.785)
     (1172.16, 344.88)  polygon (343.015,343.375;  2001.305,346.385)

Both are the 3 um gap between the VDD and VSS core rings, 12 um wide
each, along the south and north sides, where the ring runs on
TopMetal2. From R45 the pdn stage sets the rings 5 um apart
(flow/moorhen_bb/pdn.tcl), and the ring takes 33.5 of the 39.5 um
between the core and the pad ring at the sides.

6 Repairs and R46
=================

Diodes, placed before global route and legalized with the other cells
(flow/common/diodes.tcl, plan section 7.3):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Where
     - Track (each of five)
     - Chip
   * - beside each input pin of the level, inside it
     - 88
     - (chip inputs come from pads)
   * - beside each gate that such an input drives
     - 90
     - n/a
   * - beside each SRAM input pin, outside the macro
     - 154
     - 466 (three SRAMs)
   * - at the track edges, outside the track (unchanged)
     - n/a
     - 637
   * - beside gates above 90% of the ratio, at the ECO
     - none (no such stage)
     - 13 in R46, 6 in R48 (eco1); none in eco2

The track of R45 is the track of R46 to R48: its sign-off ran once, on
R45, and ``signoff run --record`` on the same databases renewed its row
of runs/signoff.csv (SIGNOFF PASS, 28 passed).

Utilization. The diodes add 332 cells a track and 479 at the chip, about
11,600 um2 over the chip, and R46's routed areas read 54.3% on the
1,625.3 um core that R13's areas had fixed. At 53% of R46's areas the
core would be 1,644.6 um and the die 2,371 um, 5.62 mm2, over the
specification's 5.61 mm2 (``die_area_um2``); the core is therefore sized
for 53.5% (flow/moorhen_bb/floorplan.tcl, plan section 4.3).

NW.b1 in R47. The hop table's north edge lies 2.18 um below the next
row, which the row cut (2 um from a block) keeps. In R47 that row is
flipped, its n-well faces the macro, and the fill cells at the two ends
of the hard blockage over the halo left 1.79 um of p-well to the macro's
n-well corner. On R46's core the same row was not flipped. The blockage
now reaches 2 um past the macro's sides (flow/moorhen_bb/floorplan.py).

7 R48
=====

The chip of R48 was built on R45's track from the floorplan stage, with
the flow of commit 1e488b7 and 8 threads. Its ECO put 6 diodes beside
gates near the ratio (eco1) and none in eco2.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Track (R45)
     - Chip (R48)
   * - setup slack, slow corner
     - +0.128 ns
     - +0.277 ns
   * - hold slack
     - +0.053 ns
     - +0.038 ns
   * - workload power
     - 3.640 mW
     - 32.301 mW
   * - static IR drop
     - 0.019%
     - 0.167%
   * - standard-cell area
     - 136,287 um2 (8,501 cells)
     - 298,293 um2 (17,353 cells)
   * - die
     - 326,861 um2
     - 5,583,769 um2 (2,363 um a side)
   * - mutants
     - 26 of 30
     - 27 of 30
   * - ``make antenna-strict``
     - PASS, 0 markers
     - PASS, 0 markers
   * - ``make drc-recommended``
     - PASS, 0 markers
     - PASS, 0 markers; 769 Pad.fR not counted
   * - utilization (tests/utilization)
     - 58.6% of its own core
     - 53.6%
   * - current density, worst ratio
     - 0.078
     - 0.407 (Metal1); supply pads 0.111

The chip's ``signoff run --record`` gave SIGNOFF PASS (30 passed) and
renewed the chip's row of runs/signoff.csv, and the plain run that
followed on the same databases gave SIGNOFF PASS (31 passed, the
record check 18 of 18 among them). The own checks
reset-x, hop-latency, utilization, check-macro-paths, check-floorplan
(both levels), scan-flush, current-density, clock-skew and radio-inputs
passed on R48, and after the plain sign-off so did flat-timing; ``make
budgets`` gave the radio inputs 9.152 ns and outputs 11.300 ns of their
14.85 ns at the slow corner, and ``make memory-paths`` the SRAM read
paths +2.047 to +3.780 ns.

The worst setup path runs from ``u_slot_sched.verdict_valid_q[1]`` to
the enable of the slot scheduler's clock gate, through an
``sg13g2_inv_1`` driving 222 fF and an ``sg13g2_nand4_1`` driving 86 fF
(1.96 ns of delay). The ECO sizes cells up only until 0.1 ns of setup
margin.

8 R49, a clean clone
====================

Run R49 cloned commit 421470b into an empty build folder and ran ``make
track-final chip-final THREADS=8`` (27 minutes) and then ``make signoff
THREADS=8``. The final DEF and netlist of both levels are byte for byte
those of R45 and R48, and the flow reports equal theirs. Sign-off gave
the track SIGNOFF PASS (28 passed) and the chip SIGNOFF PASS (30
passed), the record checks 16 of 16 and 18 of 18 among them; the lock
check printed N/A, since the clone's folder has no locked limits beside
it (``signoff lock`` in the working checkout gives LOCK PASS). Every
own check of ``make own-checks`` passed, ``make antenna-strict`` and
``make drc-recommended`` among them.

Not done: ``make signoff-release`` and ``make handoff`` on R48 or R49.
