.. ======================================================================
.. r13_chip_signoff.rst: chip with the ECO stage, full sign-off
.. ======================================================================

=====================================================
R11 and R13 Chip to GDS with ECO, and full sign-off
=====================================================

Run R11 rebuilt the chip after the findings of run R10, and run R13
repeated its route and ECO with the last two flow fixes. Run R13 was then
signed off in full with ``--record``, on the track of run R9 and R12.

Changes in R11.

* The slow corner's wire estimates carry 12% more capacitance, as
  sign-off's maximum-RC extraction does (flow/moorhen_bb/rc.tcl). An
  attempt that also gave the estimates the technology LEF's via
  resistance read 3.2 ns short of extraction, and was dropped.
* extract.tcl extracts in a session of its own, with the cut resistances
  that sign-off uses. On R10's route it read -0.197 ns and TNS -0.978 ns,
  as sign-off had.
* eco.tcl repairs the routed chip on those parasitics in two rounds:
  drivers over a slew or capacitance limit one size up, setup by sizing and
  pin swaps only, and only the touched nets routed again (reroute.tcl).
  A trial that used repair_design there put buf_1 cells on a critical path
  of new, unextracted nets and lost 1.3 ns.
* The host receive reset synchronizer joins the host_rx region, and the
  shift-mode delay chains' nets are named apart from their cells.
* repair_design at global route runs outside incremental routing, since
  the resizer's own legalization stopped on a buffer over a track
  (DPL-0036).

Sign-off groups on R11 (no drc): setup, hold, removal, slew and clock slew
passed in every mode and corner, and LVS passed. Three misses remained:
2 capacitance pins (a hold delay cell at 344.4 fF and a flop at 311.4 fF,
at most 300), one antenna net (a host receive clock leaf at a Metal2 ratio
of 214.26, at most 200, which three rounds of diodes did not change), and
equivalence at rf1/2/4/5_txd, whose test-mode values come from the scan
chains. Gate-level simulation of the final netlist failed the resets run,
because the radio model read scan data on rf1_txd in test mode.

Changes in R13: the ECO buffers a delay cell that has no larger size,
finds flops by their escaped names, and puts a buffer beside each gate pin
that the antenna check still names; the antenna margin at global route is
30%; equivalence holds test_mode low; the radio model ignores the scan
outputs in test mode; the GDS is filled by fill.py.

The flow's figures of R13 were these.

::

   global route     0 overflow, clk setup +0.53 ns (slow, maximum-RC estimate)
   detailed route   0 violations, 1 antenna net left
   ECO round 1      3 drivers over a limit (2 resized, 1 buffered), 14 nets
                    routed again; 1 antenna pin buffered, 6 nets routed
                    again; 0 violations, 0 antenna nets
   ECO round 2      nothing to repair
   final            setup +0.115 ns slow, hold +0.021 ns fast,
                    17,018 chip cells, 293,878 um2
   fill             90 s, Activ 37.75 %, GatPoly 16.71 % (fill's own run
                    on R11's GDS)

The full sign-off of R13 ended as follows.

::

   SIGNOFF OPEN moorhen_bb (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, faults, record

=====================  ================================================
Item                   R13 figure
=====================  ================================================
setup, slow            +0.115 ns in func and mbist, u_slot_sched.slot[0]
                       to sch_code[9]; shift +20.514 ns
hold                   +0.018 ns (fast), every mode
clock slew, typical    81.7 ps (at most 150)
DRC                    0 markers (1,465 s)
LVS                    pass, the track taken as checked by run R12
IR drop                0.50 % at 74.9 mW
gatesim                synthesis and final netlists, five runs: pass
coverage               98.3 % lines, 97.9 % branches
mutants                25 of 30 (at least 26), control 18 of 20
cells, all levels      43,757 (5 x 6,364 + 11,937 logic cells)
=====================  ================================================

The project's own checks on R13 (make own-checks) passed but one:
utilization by the plan's formula is 56.2 % on the routed databases,
outside 53 +/- 3 %, where the placed ones had read 53.5 %. A core of
1,626.6 um would bring it to 53 %. Flat timing across both levels read
+0.115 ns setup (slow, maximum RC) and +0.021 ns hold, with the track's
one nominal SPEF at both corners.

R14 Clean checkout
==================

Run R14 ran ``make signoff THREADS=4`` in a fresh clone with an empty
build folder: both levels from RTL to GDS, the full sign-off of each with
``--record``, and the own checks. The clone was taken at commit e69a4f9
and brought to 10931fb before the chip's ECO stage (a fix of eco.tcl that
R13 also ran with), and to b445eda before the own checks (their reading of
the routed databases). The verdicts were these.

::

   SIGNOFF PASS track: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record
   SIGNOFF OPEN moorhen_bb (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, faults, record

Every figure of the chip's report equalled R13's (99 of 100; the one
apart is the wall time of the RTL simulation), and runs/signoff.csv was
written with the same values. The own checks passed but utilization
(56.2 %, as on R13), so ``make signoff`` ended with exit status 2. The
clean build took 108 minutes from the clone to the end of the own checks
at four threads.
