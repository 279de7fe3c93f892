.. ======================================================================
.. r24_shift_window.rst: shift tester window and release 1.2, R24 to R29
.. ======================================================================

==================================================
R24 to R29 Shift tester window and release 1.2
==================================================

1 The change
============

The specification's shift tester timing now reads ``input_pct = [12.5,
25.0]`` in the locked chip limits: the tester changes every input 5 to
10 ns after the rising edge of ``clk`` at its pin, and strobes outputs
in the last 10 ns of the 40 ns period as before. Commit 29b3ddd:

* copies the locked limits into signoff/moorhen_bb.limits.toml;
* constraints/moorhen_bb/shift.sdc: every input at ``-min`` 5 ns
  (0.125 of the period) and ``-max`` 10 ns after the edge, outputs
  unchanged (``-max`` 10 ns before the next edge, ``-min`` 0). No other
  exception or budget changes, and capture paths stay timed with
  ``scan_en`` free;
* flow/moorhen_bb.mk: each chip stage's stamp names only the constraint
  files that the stage reads. The shift SDC enters first at the tree
  stage, where cts_shift.tcl repairs hold under it, so placement is not
  redone on a shift change; the detailed route's stamp now names the
  functional SDC, which its reroute reads;
* tests/radio_inputs (``make radio-inputs``, ``make radio-inputs-bad``):
  lists the buffers, inverters and delay cells on each radio input path
  of both levels, dates each by the first stage database that holds it,
  and fails on a cell from the chip's shift-only hold repair. The bad
  target puts one delay cell, ``radio_bad_hold``, on ``rf2_rxd[3]`` in a
  copy of the shift-stage database and fails with "FAIL: 1 cells from the
  shift stage cts_shift". On R21's databases the check fails with 102
  cells.

The track's flow SDC (constraints/track/flow.sdc) times all modes at once
with ``scan_en`` free and its ports at 0 ns from the mean clock arrival,
so its hold repair never used the shift window. The check lists on each
of the track's six radio-side inputs (``rf_rxd[0..3]``, ``scan_in[0..1]``)
only the input buffer that placement adds, then two gates to the
``rxd_q`` register (or the scan flop's SCD); no delay cell stood there
before or after, and none was removed. The track was not rebuilt with a
changed input: its stamps did not change.

2 Runs
======

====  ==========================================================================
Run   What ran
====  ==========================================================================
R24   development run: the chip from placement with 29b3ddd's constraints in a
      copy of R21's build folder, flow reports only; its figures equal R25's
R25   ``make signoff`` in a clean clone at 29b3ddd, 115 minutes with 4 threads:
      track SIGNOFF PASS; chip SIGNOFF FAIL (record: setup 0.36078 against
      0.10346 recorded, excepted endpoints 320 against 324; open: mutants);
      every own check passes
R26   ``signoff run --only mutants`` at both levels in a scratch clone with
      ``patience = 15`` (not committed), 530 s with ``-j 4``: every proof command
      still reads ``prlimit --cpu=20``; same survivors, chip 0, 7, 10, 19, 27
      (all) and 91 (control)
R27   ``make signoff-record`` in R25's clone: track SIGNOFF PASS, chip SIGNOFF
      OPEN (mutants); runs/signoff.csv renewed from it (commit 7960652)
R28   ``make signoff`` in a clean clone at 7960652, on a new build machine whose
      build folder started empty, 122 minutes with 4 threads: track SIGNOFF
      PASS (28 passed); chip SIGNOFF OPEN (29 passed; open: mutants, 25 of 30,
      control 19 of 20); record 16 of 16 and 18 of 18 against runs/signoff.csv;
      every own check passes. Its figures equal R25's to the last digit
R29   ``signoff run --release`` at both levels on R28's databases, each with
      its own ``--out``: track SIGNOFF PASS, chip SIGNOFF FAIL (29 passed;
      failed: mutants)
====  ==========================================================================

R25's build folder was lost with its machine; R28 rebuilt every stage
from the committed files, with the same thread counts, and gave the same
figures, so the tables below give R28's lines where R25 had the same.
``make handoff`` ran on R28's databases (section 6).

3 Hold repair on the radio inputs
=================================

R21 rebuilt R18's layout with equal figures, and R18 and R21 are the
release 1.1 layout. The shift stage (cts_shift.tcl) of R21 put 3 delay
cells on the ``scan_en`` trunk (trunk hold -0.277 to +0.424 ns), 6 on the
``rst_n`` trunk (-1.852 to +0.368 ns), and repaired 33 endpoints with 119
hold buffers. Its log in R28 reads::

    cts_shift: scan_en   0 delay cells, trunk hold 4.723 ns -> 4.723 ns
    cts_shift: rst_n     0 delay cells, trunk hold 0.663 ns -> 0.663 ns
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.

The five endpoints are inside the chip logic and the tracks (the
log's worst before repair is
``u_host_link.u_rx_fifo.g_read_pointer_sync[1].u_sync.stage1_q``), and
none lies on a radio input path (``make radio-inputs``). The functional
tree stage repaired 158 endpoints with 138 buffers in both runs (its database is
the same), and global route 16 endpoints in R21 and 12 with 12 buffers
in R28.

Cells on each chip radio input path, from ``make radio-inputs``
(build/radio_inputs/moorhen_bb.txt), as cells of the shift stage plus
cells of global route:

==============  =======================  ==============
Input           R21                      R28
==============  =======================  ==============
``rf1_rxd[0]``  3 + 3                    0
``rf1_rxd[1]``  5                        0
``rf1_rxd[2]``  5                        0
``rf1_rxd[3]``  5                        0
``rf2_rxd[0]``  4 + 2                    0
``rf2_rxd[1]``  6                        0
``rf2_rxd[2]``  7                        0
``rf2_rxd[3]``  7                        0
``rf3_rxd[*]``  5 each                   0
``rf4_rxd[0]``  3 + 1                    0
``rf4_rxd[1..3]`` 5 each                 0
``rf5_rxd[0]``  4 + 1                    0
``rf5_rxd[1..3]`` 6 each                 0
all 20          102 + 7                  0
==============  =======================  ==============

The check's last lines in R28::

    radio_inputs: 0 buffers, inverters and delay cells on 20 inputs
    PASS: no cell from a shift-only hold repair on a radio input path
    radio_inputs: no stage repairs hold under the shift constraints alone at this level
    radio_inputs: 6 buffers, inverters and delay cells on 6 inputs
    PASS: every radio input traced

The track's six are its place-stage input buffers (section 1). No hold
at a radio input fails in shift: sign-off's shift mode gives at the
radio inputs, in ns (timing/shift, sta.tsv):

======================  ==================  ==================  ==================
Check                   R21 fast            R28 fast            R28 slow
======================  ==================  ==================  ==================
hold, ``rfN_rxd``       +0.271              +4.154              +3.369
setup, ``rfN_rxd``      +28.022             +29.846             +29.800
hold, ``scan_en``       +0.592              +4.881              +5.140
removal, ``rst_n``      +0.660              +4.181              +3.317
======================  ==================  ==================  ==================

4 Radio port budgets
====================

``make budgets`` on R28's routed chip with sign-off's parasitics
(build/budgets/radio_port.rst, 18 s), the chip's part of each path in ns
of the 14.85 ns budget:

===================================  ===============  ===============
Path, slow corner                    R18              R28
===================================  ===============  ===============
radio inputs, chip's part            14.210           9.355
  of which ``sclk`` at its pin       8.075            8.075
  of which pad and route             6.156            1.280
radio outputs, chip's part           10.443           10.348
===================================  ===============  ===============

The tool's lines, slow corner::

    slow    func, mbist            8.075          1.280                   9.355        6.686       5.686  ``rf1_rxd[0]`` to ``u_track1/scan_in[0]``
    slow    func, mbist    8.51  17.501            7.153                  10.348        4.362       7.220  ``u_track5/rf_txd`` to ``rf5_txd``

At the fast corner the inputs take 3.975 ns and the outputs 9.357 ns.
The outputs moved by 0.095 ns with the chip's cells around the tracks
(placement and the functional tree are unchanged; the shift stage, hold
repair at global route and the routing moved with the cells that left
the inputs). The host input ``host_rxd[1]`` had 4 to 5 shift-stage
cells in R21 and has 1 to 2 functional ones now, so its hold at the fast
corner went from +0.731 to +0.036 ns (the worst functional hold of the
chip, flat timing +0.036 ns too).

5 Release 1.1 against 1.2
=========================

======================================  ==================  ==================
Figure                                  1.1 (R18, R21, R22) 1.2 (R25, R28)
======================================  ==================  ==================
chip setup slack, slow, func and mbist  +0.103 ns           +0.361 ns
chip hold slack, all modes and corners  +0.030 ns           +0.017 ns
track setup and hold                    +0.741, +0.043 ns   unchanged
chip standard-cell area                 290,219 um2         288,020 um2
chip standard cells                     16,790              16,654
utilization (tests/utilization)         52.9%               52.9%
chip power                              74.97 mW            74.97 mW
IR drop, chip                           0.419%              0.419%
current density, worst ratio            0.270 (Metal1)      0.272 (Metal1)
clock skew, own check, slow             0.418 ns            0.434 ns
clock skew, sign-off                    0.4206 ns           0.4365 ns
wire length, chip                       1,396,718 um        1,378,713 um
timed / excepted endpoints              22,288 / 324        22,286 / 320
DRC, LVS                                0 markers, pass     0 markers, pass
scan chains, flush                      1,831 to 1,832      1,831 to 1,832,
                                        flops, pass         pass at both levels
======================================  ==================  ==================

The figures that moved, with their cause:

* Hold, +0.030 to +0.017 ns: shift mode at the fast corner,
  ``u_host_link.u_rx_fifo.g_write_pointer_sync[3]`` ``d`` to
  ``stage1_q``, Q straight to D. Its launch clock comes through the
  ``hclk_rx`` test mux 19 ps earlier and its capture 9 ps earlier, since
  the ``clk_core`` trunk net's load fell from 344.7 to 320.3 fF and the
  mux output's from 55.1 to 48.3 fF once the delay cells left. Flat
  timing gives +0.015 ns there (tests/flat_timing).
* Current density, 0.270 to 0.272: a Metal1 rail segment at (488.7,
  1341.2) um, below the limit of 1.0 mA/um by far; the cells under it
  moved with the repair.
* Clock skew, 0.418 to 0.434 ns: the tree stage's database is
  byte-identical to R21's; the clock wires were routed again around the
  moved cells. Port-path registers stay within 81 ps of their mean
  (limit 300 ps).
* Excepted endpoints, 324 to 320: R21's ``rst_n`` trunk carried an
  antenna diode that sign-off took as an endpoint of the ``rst_n``
  exceptions in func and mbist. The split of the other two was not read.

6 Sign-off and hand-off
=======================

R28, ``make signoff`` (clean clone at 7960652)::

    SIGNOFF PASS track: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN moorhen_bb (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The chip's mutants item: 25 of 30 caught (83.3%, at least 85), under its
``tool:`` row in signoff/pending; the proof commands still read
``prlimit --cpu=20`` in R26, and R28 left the same survivors. The record
check passed at both levels (16 of 16, 18 of 18), so the figures that
``make signoff-record`` wrote in R27 are R28's as well, and the csv was
not written again. The lock item reads N/A in a clone outside the
project's own checkout, where ``signoff lock`` gives LOCK PASS.

R29, ``signoff run --release`` at both levels on R28's databases, each
with its own ``--out``, side by side with 4 jobs each::

    SIGNOFF PASS track: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL moorhen_bb (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The release bars allow nothing open, so the chip's open mutant item
fails there, as in release 1.1 (R23); every other item passes, with the
figures of R28.

``make handoff`` on R28's databases wrote 25 views and build/handoff/
MANIFEST (a copy is runs/r28_manifest.txt, written by
flow/handoff/manifest.py), with the commit 7960652 and the verdicts
track PASS, moorhen_bb OPEN, in about 2 minutes beside the release runs.

``.ci/run`` (``make ci``) in a fresh clone of commit 2d35b54 with an
empty HOME exited 0.

7 Not checked
=============

* The split of the four excepted endpoints that left, beyond the antenna
  diode, was not read.
* The miters (``make miter``) were not run again: the RTL and the mutant
  survivors are unchanged.
* The bench and gate-level runs were repeated only as sign-off runs them
  in R28; the bench's run time was not measured again.
* R25's logs and databases no longer exist; its lines in this record
  were read in its run, and R28's equal them.
