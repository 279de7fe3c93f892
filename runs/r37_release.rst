.. ======================================================================
.. r37_release.rst: release 1.4 closed, R37 to R39
.. ======================================================================

==========================================================
R37 to R39 Release 1.4 sign-off
==========================================================

1 The change
============

Run R36 left release 1.4 with the chip's ``rtl`` and ``levels`` checks
failed, the track's mutant score below its bar and the read slack at the
chip's SRAMs below release 1.3's. The RTL is unchanged since a476685.
These commits changed the flow, the sign-off set-up and the tests:

* chip synthesis runs Yosys's synth steps written out, with
  ``opt -keepdc`` and without the ``fsm`` pass, so that every register
  keeps its name and encoding (1fa8ec2);
* the chip's levels check reads the track's own sign-off run
  (``report`` of the track's ``[[macro]]``), and ``make signoff-record``
  and ``make signoff-release`` write under build/record and
  build/release (b27c470);
* each chip SRAM is hung on the nearest free inner branch that clocks it
  at least 0.8 ns ahead of its earliest read capture register, and the
  memory-path table gives that lead (0f4273b);
* the track reset testbench (tests/track_resets) is an extra bench of the
  track's sign-off (8336366);
* the flops of one register bank share a reset tie cell, eight at most
  (0df393b).

2 Runs
======

====  ==========================================================================
Run   What ran
====  ==========================================================================
R37   Probes on the working build: the chip's ``rtl`` check on floorplan
      databases of two syntheses, the chip's mutant check again
      (``--only mutants``), the chip's tree stage three times on one
      placement, and the track's sign-off in a clean clone at b27c470
R38   clean clone at 0f4273b, 8 threads: track to GDS, chip to global
      routing, then stopped for the utilization (section 6)
R39   ``make signoff`` in a clean clone at 0df393b, 8 threads (route 6),
      build folder empty; the commits after 0df393b change documents,
      signoff/pending and runs/ only
====  ==========================================================================

3 Synthesis and the rtl check
=============================

R36's ``rtl`` check left 595 of 2,478 registers and 90 of 916 macro
inputs unproved, with 113 registers of the RTL and 22 of the netlist
without a partner. Two syntheses of the same RTL were compared by the
check on their floorplan databases (R37):

==========================================  ===========  ======  ===============
Synthesis                                   Flip-flops   rtl     Time
==========================================  ===========  ======  ===============
no ``fsm`` pass, equal registers merged     2,400        FAIL    127 s
no ``fsm`` pass, ``opt -keepdc``            2,522        PASS    21 s
==========================================  ===========  ======  ===============

The first still failed on the same 595 registers, so the re-encoded state
register of ``u_mbist_ctrl`` was not the cause. Merged equal registers
were: the bits behind the three memories' ``A_BIST_DIN`` pins, whose RTL
registers had no partner::

    note: 113 registers of the RTL have no partner: u_hop_table.g_256.u_sram.bist_din[3], ...

Keeping registers apart costs 119 flip-flops and 10,300 um2 of cells at
the floorplan, which section 6 recovers.

4 Levels check
==============

The chip's ``levels`` check had read build/signoff/track_release, the
track's ``--release`` run of R36. The track's ``[[macro]]`` now names
build/signoff/track/report.json as its report. On R36's databases the
check then read the track's own run and gave OPEN, as that run was open
on its mutants.

5 SRAM clocks
=============

The read path runs from ``A_CLK`` through the macro's clock-to-``A_DOUT``
(about 5.4 ns at the slow corner) straight into the capture registers,
so its slack follows the lead of the capture registers' clock over the
macro's. ``make memory-paths`` now prints that lead (late arrivals at
both pins). Read again on the sign-off netlists and parasitics of R33
and R36, it explains the whole loss of R36:

=============  ==========  ==========  =================  =================
SRAM           Lead R33    Lead R36    Read slack R33     Read slack R36
=============  ==========  ==========  =================  =================
u_hop_table    +0.734      +0.357      +3.280             +2.953
u_pimg_in      +0.565      +0.315      +1.820             +1.601
u_pimg_out     +0.785      +0.467      +2.024             +1.731
=============  ==========  ==========  =================  =================

The tree stage now hangs each SRAM on the nearest free branch of the top
four levels that clocks it at least 0.8 ns ahead of its earliest capture
register (estimates after the tree), or else on the earliest one, and
the two 512-word SRAMs choose first. On one placement (R37) the tree
stage was run with three rules, and the read slack on estimates after
the tree came out as follows (R36's tree gave +2.937, +1.612 and
+1.709 ns):

===================================================  ===========  =========  ==========
Rule                                                 u_hop_table  u_pimg_in  u_pimg_out
===================================================  ===========  =========  ==========
lead 0.5 ns, instance order                          +3.061       +1.893     +2.041
lead 0.8 ns, instance order                          +3.458       +2.020     +1.821
lead 0.8 ns, 512-word SRAMs first (kept)             +3.175       +2.198     +1.954
===================================================  ===========  =========  ==========

Only three branches lie early enough, so one SRAM always takes the
third. A fourth trial that let the SRAMs share the root net gave
+3.248, +1.922 and +1.882 ns, as the root slowed with six more pins.

6 Reset ties
============

Every flop has a reset pin, and the tie repair gave each flop without a
reset its own ``sg13g2_tiehi``: 1,175 of them, 8,500 um2. R38's global
route, with the registers kept apart, stood at 301,034 um2 of chip cells,
which puts utilization at 53.99% against the plan's 54% at most. The
flops of one register bank now share a tie, eight at most, which leaves
155 ties over 29 banks and 291,021 um2 at global route (R39).

7 Hold at the ECO
=================

R39's routed chip, on its extracted wires, had two hold misses at the
fast corner that the tree stage had met on estimates::

    u_track2/phase (track)                  1.13    1.11   -0.03 (VIOLATED)
    u_track5/phase (track)                  1.05    1.05   -0.01 (VIOLATED)

The ECO stage had repaired setup and slew only. It now puts a delay cell
beside each register or track input pin within 0.03 ns of hold, where
setup has 1.5 ns of room, on that pin's branch alone. Its first two
versions crashed in OpenSTA, reading path ends after ``repair_timing``;
the third reads the pins' slack::

    eco: u_track2/phase hold -0.027 ns, setup 7.010873 ns, delay cell eco_hold_delay_1
    eco: u_track5/phase hold -0.007 ns, setup 6.986498 ns, delay cell eco_hold_delay_2

8 Mutants
=========

The track reset testbench (tests/track_resets) drives a track alone and
asserts ``rst_n`` at 28 chosen cycles of uplink, downlink and center
reads, judging only the pins. It catches track mutants 11
(``sync_found`` never reset) and 29 (``center_stage`` never reset), which
the chip testbench leaves alive. As an extra bench it counts outside a
release run: the track's mutants rose from 25 to 27 of 30 (control 15 of
20), 19 minutes for ``--only bench,mutants``. At a release only the chip
testbench counts, and the score stays 25 of 30. Its README gives the
runs on each mutant.

The chip's mutant check was run again with signoff 1.6d (R37,
``--only mutants``, 821 s): 25 of 30, the same survivors 0, 2, 10, 15
and 28, each proof still under ``prlimit --cpu=20``. Its ``tool:`` row
stands.

9 Results of R39
================

R39 built both levels from an empty build folder in a clean clone at
0df393b. The chip's ECO stage then ran again in that clone at 48e6369
(section 7, two commits), and the track's sign-off ran by hand as
``make signoff`` runs it. The track's layout equals R36's (cell area
133,797.5 um2, the same flow inputs).

The track's sign-off gave SIGNOFF PASS (28 passed; lock, frozen,
rebuilt, levels, goals and faults not applicable), the record check
included::

    PASS  mutants      2 of 2 items passed, 1024 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

The figures below are the track's sign-off and the chip's own flow
reports on its final database (extracted parasitics at the ECO, OpenROAD
timing, not sign-off).

=====================  ===========  ===========  =====================
Item                   R36          R39          Source in R39
=====================  ===========  ===========  =====================
Track setup (ns)       +0.081       +0.081       track sign-off
Track hold (ns)        +0.027       +0.027       track sign-off
Track power (mW)       3.487        3.487        track sign-off
Track mutants          25 of 30     27 of 30     track sign-off
Chip setup (ns)        +0.142       +0.162       chip flow, final.rpt
Chip hold (ns)         +0.016       +0.034       chip flow, final.rpt
Chip cell area (um2)   286,880      291,340      chip flow, final.rpt
Chip router DRC        0            0            chip flow, final.rpt
Chip flip-flops        2,403        2,522        synthesis
=====================  ===========  ===========  =====================

10 What went unchecked
======================

* The chip's sign-off of R39 (``signoff run signoff/moorhen_bb.toml
  -j 12`` in the clone after the ECO) had not finished when this record
  was written. By then its log showed PASS for size, design, placement,
  antenna, structure, parasitics, grid, electrical, crossings,
  exceptions, clocks, constrained, corners, slack, sdc, equiv, bench,
  macros, coverage, rtl (6 of 6, 369 s), routing, power, gatesim, ir and
  lvs, and OPEN for mutants (the listed ``tool:`` row); drc, levels and
  the record check had not reported, and no verdict or report.json
  figure (power, slack, IR drop) was read. The chip figures in the table
  are the flow's own.
* ``make own-checks``, ``make memory-paths``, ``make signoff-record``,
  ``make signoff-release`` and ``make handoff`` were not run on R39, so
  utilization, the read slack and clock lead at the chip's SRAMs, flat
  timing and the scan flush of R39 are unmeasured. Utilization on the
  flow's figures is 53.7% (291,340 um2 of chip cells).
* CI (``.ci/run``) passed in a fresh clone of 32dd5b2 with an empty
  HOME; the later commits change the chip's floorplan and ECO stages,
  which CI does not reach, and documents.
* The ECO's second round named its delay cell like the first round's
  (``eco_hold_delay_1``); the tool made the names unique
  (eco_hold_delay_13788, 13790, 23789) and no check was made beyond that.
