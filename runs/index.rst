.. ======================================================================
.. index.rst: table of flow and sign-off runs
.. ======================================================================

=====================
Moorhen-BB runs
=====================

1 Table of runs
===============

Every run that decided something is listed below, failed ones too. Slack
is at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps setup
uncertainty unless the record says otherwise. Hold is the worst of the
slow and fast corners. Area is the standard-cell area of the level.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 8 8 8 8 8 10

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R1
     - chip
     - placement, stand-in track view
     - +0.483
     - 0
     - -0.562 (ideal)
     - n/a
     - n/a
     - 218,795
   * - R2
     - track
     - placement (TAPS 16)
     - +0.895
     - 0
     - -0.395 (ideal)
     - n/a
     - n/a
     - 143,325
   * - R3
     - track
     - routed, GDS, sign-off (TAPS 16)
     - +0.425
     - 0
     - +0.048
     - 0
     - 0
     - 130,568
   * - R4
     - track
     - routed, GDS, sign-off (TAPS 12)
     - +0.951
     - 0
     - +0.043
     - 0
     - 0
     - 129,893
   * - R5
     - chip
     - global route on R4's views (slow corner alone)
     - -0.087
     - -0.087
     - +0.029
     - 0
     - n/a
     - 283,553
   * - R6
     - track
     - routed, GDS, sign-off (TAPS 12)
     - +0.597
     - 0
     - +0.046
     - 0
     - 0
     - 129,938

   * - R7
     - chip
     - routed, GDS with seal ring and fill
     - -1.389
     - -39.65
     - +0.036
     - 0
     - 0 router
     - 286,390
   * - R8
     - chip
     - routed, GDS with seal ring and fill, sign-off groups
     - -0.926
     - -7.08
     - +0.032 func, -1.714 shift
     - 0
     - 0 router
     - 287,132
   * - R9
     - track
     - routed, GDS, full sign-off with --record (outputs sized for 0.35 pF)
     - +0.741
     - 0
     - +0.043
     - 0
     - 0
     - 130,399
   * - R10
     - chip
     - routed, GDS, sign-off groups but drc (shift hold repair)
     - -0.197
     - -0.98
     - +0.029
     - 0
     - 0 router
     - 292,654
   * - R11
     - chip
     - maximum-RC estimates, ECO; sign-off groups but drc
     - +0.116
     - 0
     - +0.018
     - 0
     - 0 router, 1 antenna net
     - 293,864
   * - R12
     - track
     - R9's layout, full sign-off with --record: SIGNOFF PASS
     - +0.741
     - 0
     - +0.043
     - 0
     - 0
     - 130,399
   * - R13
     - chip
     - R11 with antenna and capacitance ECO, own fill; full sign-off with
       --record: SIGNOFF OPEN (mutants)
     - +0.115
     - 0
     - +0.018
     - 0
     - 0
     - 293,878
   * - R14
     - both
     - make signoff from a clean clone: track PASS, chip OPEN (mutants),
       figures equal to R12 and R13
     - +0.115
     - 0
     - +0.018
     - 0
     - 0
     - 293,878
   * - R15
     - chip
     - 53% outline, floorplan to GDS; full sign-off: record fails on the
       moved outline, mutants open
     - +0.156
     - 0
     - +0.029
     - 0
     - 0
     - 293,260
   * - R16
     - both
     - SRAM clock branch; make signoff-record from a clean clone: track
       PASS, chip OPEN (mutants)
     - +0.103
     - 0
     - +0.030
     - 0
     - 0
     - 290,219
   * - R17
     - chip
     - tester input window; GDS after two DPL-0036 stops in the antenna
       rounds; sign-off stopped on the sdc check
     - +0.361
     - 0
     - +0.017
     - 0
     - n/a
     - 288,020
   * - R18
     - both
     - make signoff in R16's clone at commit 9d16fe9 (stages from the
       detailed route redone): track PASS, chip OPEN
       (mutants), own checks pass
     - +0.103
     - 0
     - +0.030
     - 0
     - 0
     - 290,219
   * - R19
     - both
     - bench, gatesim, coverage and mutants with the runs overload and
       restart, on R18's netlists: track pass, chip mutants open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R20
     - both
     - mutants only, with ``patience = 15`` and without: the proofs keep
       their 20 s CPU limit, same survivors (chip 25 of 30)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R21
     - both
     - make signoff in a clean clone at commit 8864c49: track PASS, chip
       OPEN (mutants), figures equal to R18's, own checks pass
     - +0.103
     - 0
     - +0.030
     - 0
     - 0
     - 290,219
   * - R22
     - both
     - make signoff at commit 9451a00 in R21's clone (no stage redone):
       track PASS, chip OPEN (mutants 25 of 30, control 19 of 20), own
       checks pass
     - +0.103
     - 0
     - +0.030
     - 0
     - 0
     - 290,219
   * - R23
     - both
     - signoff run --release at 9451a00 on R21's databases: track
       PASS, chip FAIL (mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R24
     - chip
     - placement to GDS at 29b3ddd's shift window in a copy of R21's
       build, flow reports only: equal to R25
     - +0.361
     - 0
     - +0.017
     - 0
     - 0
     - 288,020
   * - R25
     - both
     - make signoff in a clean clone at 29b3ddd: track PASS, chip FAIL
       (record: the figures moved; mutants open), own checks pass, no
       cell on a radio input
     - +0.361
     - 0
     - +0.017
     - 0
     - 0
     - 288,020
   * - R26
     - both
     - mutants only, with ``patience = 15``: proofs keep their 20 s CPU
       limit, same survivors (chip 25 of 30)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R27
     - both
     - make signoff-record in R25's clone: track PASS, chip OPEN
       (mutants), runs/signoff.csv renewed
     - +0.361
     - 0
     - +0.017
     - 0
     - 0
     - 288,020
   * - R28
     - both
     - make signoff in a clean clone at 7960652 on a new machine: track
       PASS, chip OPEN (mutants 25 of 30), record passes, own checks
       pass, figures equal to R25's; make handoff
     - +0.361
     - 0
     - +0.017
     - 0
     - 0
     - 288,020
   * - R29
     - both
     - signoff run --release at 7960652 on R28's databases: track
       PASS, chip FAIL (29 passed; failed: mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R30
     - chip
     - release 1.2 rebuilt at 0e733ac on the new machine, sign-off
       timing only; flat timing with the old track views: 309 boundary
       paths past 0.025 ns
     - +0.361
     - 0
     - +0.017
     - 0
     - n/a
     - 288,020
   * - R31
     - chip
     - make signoff in a clean clone at 1678ac0 (views per corner),
       stopped at the first ECO: radio outputs missed at global route
     - -0.260
     - -0.375
     - +0.059
     - 0
     - n/a
     - 288,689
   * - R32
     - both
     - make signoff in a clean clone at e976de2 (track clock-pin
       buffers): track PASS; chip OPEN (29 passed, record 18 of 18; open:
       mutants)
     - +0.108
     - 0
     - +0.023
     - 0
     - 0
     - 288,408
   * - R33
     - both
     - e976de2's working build (stage reports equal R32's): flat
       timing PASS, bad view fails, chip --record OPEN (mutants),
       --release track PASS, chip FAIL (30 passed; failed: mutants); power by unit
     - +0.108
     - 0
     - +0.023
     - 0
     - 0
     - 288,408
   * - R34
     - both
     - make signoff in a clean clone at a476685 (first gated RTL): track
       tree stage stopped (register root), then track sign-off FAIL
       (electrical); chip final, partial sign-off FAIL (electrical,
       clocks), 14.529 mW without tracks; utilization 54.0%
     - +0.182
     - 0
     - +0.025
     - 0
     - 0
     - 294,985
   * - R35
     - track
     - clean clone at 45bae61: track sign-off FAIL (parasitics on two
       split clock nets named as their buffers); chip stopped
     - --
     - --
     - --
     - 0
     - 0
     - 133,797
   * - R36
     - both
     - make signoff in a clean clone at ee4aba0, 8 threads: track --record
       OPEN (mutants), chip --record FAIL (rtl, levels; open: mutants), --release track FAIL
       (mutants, record), chip FAIL (mutants, rtl, levels; record passes); power 31.487 mW; own checks all PASS
     - +0.142
     - 0
     - +0.007
     - 0
     - 0
     - 286,880

   * - R37
     - both
     - probes: rtl on floorplan databases, chip mutants again, three tree-stage rules, track sign-off at b27c470 (OPEN, mutants)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R38
     - both
     - clean clone at 0f4273b: track to GDS, chip to global route, stopped (utilization 53.99%)
     - -0.791
     - -1.688
     - +0.033
     - 0
     - -
     - 301,034
   * - R39
     - track
     - clean clone at 0df393b, 8 threads: sign-off SIGNOFF PASS (28 passed)
     - +0.081
     - 0
     - +0.027
     - 0
     - 0
     - 133,797
   * - R39
     - chip
     - final database after the ECO at 48e6369 (flow figures; sign-off not finished)
     - +0.162
     - 0
     - +0.034
     - 0
     - 0
     - 291,340
   * - R40
     - chip
     - clean clone at 58ecfce on a new machine, release 1.4 RTL: flow equal to R39 (flow figures; sign-off not run)
     - +0.162
     - 0
     - +0.034
     - 0
     - 0
     - 291,340
   * - R41
     - track
     - clean clone at 78c8d1c, repaired RTL: sign-off SIGNOFF FAIL (hold at cfg_pd_words[2], record)
     - +0.117
     - 0
     - -0.003
     - 0
     - 0
     - 134,262
   * - R41
     - chip
     - final database, repaired RTL (flow figures; mutant check only: 27 of 30)
     - +0.554
     - 0
     - +0.038
     - 0
     - 0
     - 292,213
   * - R42
     - track
     - clean clone at 601014c, port hold margin: sign-off SIGNOFF PASS (28 passed)
     - +0.107
     - 0
     - +0.044
     - 0
     - 0
     - 134,491
   * - R42
     - chip
     - clean clone at 601014c: sign-off SIGNOFF PASS (30 passed)
     - +0.612
     - 0
     - +0.033
     - 0
     - 0
     - 292,126
   * - R43
     - track
     - RTL simulation only: receive path latency from the reference
       sample at TAPS 12, 16 and 24, equal to the table of interface 4.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R44
     - chip
     - 81b1b75 built again (R42's layout): strict antennas FAIL (194 markers, 24 gates), TM2.bR FAIL (2)
     - +0.612 (flow)
     - 0
     - n/a
     - 0
     - 0 (sign-off deck)
     - 292,126
   * - R45
     - track
     - diodes at inputs and SRAM pins: sign-off SIGNOFF PASS (29 passed); strict antennas and recommended rules PASS
     - +0.128
     - 0
     - +0.053
     - 0
     - 0
     - 136,287
   * - R45
     - chip
     - diodes, rings 5 um apart: strict antennas FAIL (1 gate at 200.017), recommended rules PASS (flow figures)
     - +0.194 (flow)
     - 0
     - +0.054 (flow)
     - 0
     - 0
     - 295,510
   * - R46
     - chip
     - R45 and ECO diodes near the ratio: SIGNOFF FAIL on the record check alone (30 passed); utilization 54.3% FAIL
     - +0.118
     - 0
     - +0.051
     - 0
     - 0
     - 295,609
   * - R47
     - chip
     - core for 53.5% (1,636.8 um): --record SIGNOFF FAIL (ir feed points, NW.b1 x 2); utilization 53.6%
     - +0.311
     - 0
     - +0.039
     - 0
     - 2 (NW.b1)
     - 298,732
   * - R48
     - chip
     - R47 with the hop-table blockage widened: --record SIGNOFF PASS (30 passed), then plain sign-off SIGNOFF PASS (31 passed, record 18 of 18); layout checks PASS
     - +0.277
     - 0
     - +0.038
     - 0
     - 0
     - 298,293
   * - R49
     - both
     - clean clone at 421470b, make signoff: track SIGNOFF PASS (28), chip SIGNOFF PASS (30), every own check PASS; DEF and netlists equal R45's and R48's
     - +0.277
     - 0
     - +0.038
     - 0
     - 0
     - 298,293

Release 1.0 is commit ea4a7ee, with the layout of R18 and the bench of
R19. Release 1.1 has the layout of R21 and the sign-off of R22 and R23.
Release 1.2 has the layout and sign-off of R28 (which equal R25's) and
the release run R29. Release 1.3 has the layout and sign-off of R32, and
the record, release and power runs of R33 on an equal build. Release
1.4 has the layout and sign-off of R36, and its three RTL repairs the
layout and sign-off of R42; the layout with the antenna diodes is that
of R45 (track) and R48 (chip).

The chip's slack in R7 and R8 is sign-off's, on extracted parasitics at
maximum RC. The records of the individual runs follow in this folder: r1_chip_standin.rst,
r2_track_place.rst, r4_track_signoff.rst (R3, R4, R6), r5_chip_route.rst,
r8_chip_signoff.rst (R7, R8), r9_track_signoff.rst (R9, R12),
r10_chip_signoff.rst (R10), r13_chip_signoff.rst (R11, R13, R14) and
r15_chip_outline.rst (R15 to R19), r20_mutant_answers.rst (R20 to
R23), r24_shift_window.rst (R24 to R29), with the hand-off manifest
of R28 in r28_manifest.txt, r30_track_views.rst (R30 to R33) and
r33_power.rst (R33), with the hand-off manifest of R33 in
r33_manifest.txt, r34_clock_gating.rst (R34 to R36), with the
hand-off manifest of R36 in r36_manifest.txt, r37_release.rst (R37 to
R39), r40_repairs.rst (R40 to R42), with the hand-off manifest of R42
in r42_manifest.txt, r43_rx_latency.rst (R43) and r44_layout_rules.rst
(R44 to R49), with excerpts of the layout checks in r48_layout_rules.txt. The file
signoff.csv holds the figures that ``signoff run --record`` wrote for each
level's last full run; it is written by that command, not by hand.
