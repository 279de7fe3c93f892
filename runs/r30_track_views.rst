.. ======================================================================
.. r30_track_views.rst: track views per corner and release 1.3, R30 to R33
.. ======================================================================

==========================================================
R30 to R33 Track views per corner and release 1.3
==========================================================

1 The change
============

The chip is timed, in its own flow stages and in sign-off, through the
track's Liberty view of each corner. Up to release 1.2 all three views
were written from the one nominal SPEF of the track's own extraction,
with an ideal clock port, and with the single-number setup and hold
values of ``write_timing_model``. Release 1.3 changes the following
(commits 440c4b1, 6b65e46, 1678ac0 and e976de2; plan section 5.5):

* flow/track/extract.tcl extracts the routed track at each corner as
  sign-off does (flow/common/extraction.tcl, shared with the chip): the
  kit's rules, the technology LEF's cut resistance, capacitance times
  1.12 at slow, 1.0 at typ and 0.88 at fast. ``make track-view-rc``
  compares each file with sign-off's SPEF of the same corner;
* flow/track/abstract.tcl writes each view in a session of its own from
  its corner's SPEF: output arcs at five clock slews (0.05 to 0.9 ns),
  and every input's setup and hold timed with the chip's 5% derates over
  five clock and five data slews (0.02 to 1.8 ns), in functional and in
  test mode. flow/track/view_tables.py joins them into tables, and the
  test-mode checks carry ``when : "test_mode"``. The views are still
  written without a driving cell on the clock port;
* the chip's extraction also writes a minimum-RC SPEF, which its ECO and
  final report now read at the fast corner (nominal before);
* flow/moorhen_bb/cts.tcl puts a buffer of its own beside each track's
  clock pin (section 5);
* tests/flat_timing also times the chip as sign-off does, through the
  views, and compares its ten worst paths into and out of the tracks for
  each mode, corner and check with the flat slack of the same paths,
  within 0.025 ns. ``make flat-timing-bad-view`` times the slow corner
  with a slow view written from the fast corner's parasitics.

The RTL (718ebe1), the bench, the constraints and the track's layout
are unchanged. The track's stamps up to its final database did not
change, so its layout and its sign-off figures are those of R28.

2 Runs
======

====  ==========================================================================
Run   What ran
====  ==========================================================================
R30   release 1.2 rebuilt at 0e733ac in a separate work tree on the new
      machine (the track from the working checkout, whose stamps equal
      0e733ac's), ``signoff run --only timing`` on the chip (8 passed,
      setup +0.36078 ns, hold +0.017065 ns, R28's figures) and the new
      tests/flat_timing with the old views: FAIL, 309 paths past 0.025 ns
R31   ``make signoff`` in a clean clone at 1678ac0, stopped after the chip's
      first ECO extraction: global route -0.260 ns on ``rf2_txd`` with 0.6
      to 0.8 ns of slew at the track clock pins (section 5)
R32   ``make signoff`` in a clean clone at e976de2, 4 threads, build folder
      empty: see section 6
R33   the working checkout's build at e976de2, whose final database is
      R32's byte for byte: sign-off timing, tests/flat_timing (PASS),
      ``make flat-timing-bad-view`` (fails as it must), chip sign-off with
      ``--record`` (runs/signoff.csv) and ``--release`` at both levels
====  ==========================================================================

3 Track views
=============

Total net capacitance of the parasitics that each view is written from,
against sign-off's SPEF of the same corner (``make track-view-rc``,
build/track/view_rc.rpt)::

    corner    view parasitics    nets     sign-off    nets  difference
    slow            54.263 pF    8054    54.263 pF    8054     -0.000%
    fast            42.635 pF    8054    42.635 pF    8054     -0.000%
    typ             48.449 pF    8054    48.449 pF    8054     +0.000%

The SPEF of release 1.2's views (build/track/final.spef) holds
48.449 pF, the typical corner's, at every corner.

Each step of the view was judged on R30's layout, whose chip sign-off
equals R28's, against flat timing of the same paths (func mode, slow
corner, chip minus flat):

The table gives the largest difference over the compared paths, except
where a single path is named.

===========================================  ========================  ========================
View                                         into a track              out of a track
===========================================  ========================  ========================
release 1.2: nominal wires, ideal clock      +0.390 ns                 +0.276 ns
port, the model's checks
the slow corner's parasitics alone           not run                   +0.108 ns (``buf_ack``)
release 1.3: corner parasitics, clock-slew   -0.004 ns                 +0.006 ns
tables, checks timed with derates
===========================================  ========================  ========================

On ``u_track1/buf_ack`` the chip read the arc at 2.121 ns (old view) and
2.148 ns (corner parasitics), while flat timing from the track's clock
pin to the pin took 2.227 ns. The missing 0.075 ns (before derate) lay
in the track's first clock buffer, which the view had timed with an
ideal clock port and which sees 0.215 ns of slew in the chip. The output
arc's table is over load alone, so no setting of the chip could recover
it. The setup check on ``rst_n`` was 1.168 ns in the model and 1.283 ns
with the derates (clock slew 0.05 ns, data slew 0.02 ns), and in test
mode, where the reset bypasses its synchronizer, the recovery check is
0.56 ns larger again, which the functional value had hidden in shift
(+0.96 ns chip against flat at the slow corner).

Before the tables were written, the derated checks were held to the
model's own values with the derates switched off: 338 of 338 setup and
hold values agreed within 0.00001 ns.

4 Boundary table
================

.. Generated by tests/flat_timing/boundary_table.py from R30's and R33's
   flat_timing/boundary.tsv

For each mode, corner, check and direction, the worst path across a
track pin by the chip's slack, before (R30: release 1.2's layout and
views) and after (R33, equal to R32: release 1.3's layout and views).
Chip is the chip's slack through the views, as sign-off times it, flat
the slack of the same path with both levels timed flat, in ns.

======  ======  ======  ====  ============================  =======  =======  =======  ============================  =======  =======  =======
Mode    Corner  Check   Dir   Before: track pin             chip     flat     diff     After: track pin              chip     flat     diff
======  ======  ======  ====  ============================  =======  =======  =======  ============================  =======  =======  =======
func    slow    setup   in    u_track2/rst_n                  2.294    2.076   +0.218  u_track2/rst_n                  1.886    1.880   +0.006
func    slow    setup   out   u_track1/buf_ack                1.304    1.166   +0.138  u_track1/buf_ack                1.310    1.312   -0.002
func    slow    hold    in    u_track1/cfg_reset              0.550    0.439   +0.111  u_track1/cfg_reset              0.367    0.378   -0.011
func    slow    hold    out   u_track4/sch_verdict_slot[2]    0.826    0.952   -0.126  u_track5/sch_verdict[0]         0.993    0.993   +0.001
func    fast    setup   in    u_track2/rst_n                  6.023    6.024   -0.001  u_track2/rst_n                  5.916    5.911   +0.006
func    fast    setup   out   u_track2/rf_txd                 5.282    5.204   +0.078  u_track5/rf_txd                 5.310    5.313   -0.003
func    fast    hold    in    u_track5/buf_wdata[13]          0.149    0.100   +0.050  u_track1/bist_inject            0.102    0.113   -0.011
func    fast    hold    out   u_track5/sch_verdict[0]         0.310    0.371   -0.061  u_track5/sch_verdict_slot[0]    0.304    0.301   +0.003
mbist   slow    setup   in    u_track2/rst_n                  2.294    2.076   +0.218  u_track2/rst_n                  1.886    1.880   +0.006
mbist   slow    setup   out   u_track1/buf_ack                1.304    1.166   +0.138  u_track1/buf_ack                1.310    1.312   -0.002
mbist   slow    hold    in    u_track1/cfg_reset              0.550    0.439   +0.111  u_track1/cfg_reset              0.367    0.378   -0.011
mbist   slow    hold    out   u_track4/sch_verdict_slot[2]    0.826    0.952   -0.126  u_track5/sch_verdict[0]         0.993    0.993   +0.001
mbist   fast    setup   in    u_track2/rst_n                  6.023    6.024   -0.001  u_track2/rst_n                  5.916    5.911   +0.006
mbist   fast    setup   out   u_track2/rf_txd                 5.282    5.204   +0.078  u_track5/rf_txd                 5.310    5.313   -0.003
mbist   fast    hold    in    u_track5/buf_wdata[13]          0.149    0.100   +0.050  u_track1/bist_inject            0.102    0.113   -0.011
mbist   fast    hold    out   u_track5/sch_verdict[0]         0.310    0.371   -0.061  u_track5/sch_verdict_slot[0]    0.304    0.301   +0.003
shift   slow    setup   in    u_track2/rst_n                 24.666   23.884   +0.782  u_track2/rst_n                 23.518   23.513   +0.006
shift   slow    setup   out   u_track3/rf_ctl                21.400   21.148   +0.252  u_track3/rf_ctl                21.241   21.237   +0.003
shift   slow    hold    in    u_track1/cfg_reset              0.550    0.439   +0.111  u_track1/cfg_reset              0.367    0.378   -0.011
shift   slow    hold    out   u_track4/sch_verdict_slot[2]    0.826    0.952   -0.126  u_track5/sch_verdict[0]         0.993    0.993   +0.001
shift   fast    setup   in    u_track2/rst_n                 28.083   27.799   +0.284  u_track2/rst_n                 27.636   27.630   +0.006
shift   fast    setup   out   u_track3/rf_ctl                26.148   26.080   +0.068  u_track3/rf_ctl                26.163   26.164   -0.001
shift   fast    hold    in    u_track5/buf_wdata[13]          0.149    0.100   +0.050  u_track1/bist_inject            0.102    0.113   -0.011
shift   fast    hold    out   u_track5/sch_verdict[0]         0.310    0.371   -0.061  u_track5/sch_verdict_slot[0]    0.304    0.301   +0.003
======  ======  ======  ====  ============================  =======  =======  =======  ============================  =======  =======  =======

The chip's session gives sign-off's own worst slack in every mode and
corner (difference 0.0000 ns). After the change no compared path
differs from flat by more than 0.013 ns (the largest: ``u_track4/cfg_reset``,
fast hold, -0.013 ns), against 0.025 ns allowed; before, 309 of 321
paths did, up to 0.96 ns. The one path that flat timing does not time
is ``u_track4/scan_out[1]`` to ``u_track3/scan_in[1]`` outside shift,
where flat timing checks the scan flop's SI pin only with ``scan_en``
high while the view also has a hold check there in functional mode
(pessimistic, listed by the check). Flat timing now also equals sign-off's worst slack
in every mode and corner; in R30 its fast-corner setup was 0.078 ns
below sign-off's (the ``rf2_txd`` arc).

``make flat-timing-bad-view`` on R33's layout, a slow view written from
the fast corner's SPEF::

    func   slow  setup  in      2.081    1.880   +0.202  u_track2/rst_n (worst of 10)
    func   slow  setup  out     1.370    1.312   +0.058  u_track1/buf_ack (worst of 20)
    func   slow  hold   out     0.940    0.993   -0.052  u_track5/sch_verdict[0] (worst of 20)
    FAIL: boundary: 48 paths differ from flat by more than 0.025 ns

5 Chip closure
==============

R31 rebuilt the chip on the new views. At global route the radio
outputs missed::

    rf2_txd (output)                       43.64   43.90   -0.26 (VIOLATED)
    rf5_txd (output)                       43.61   43.73   -0.12 (VIOLATED)
         1    0.10    0.32    2.17   37.91 ^ u_track2/rf_txd (track)

The tree had hung ``u_track2``, ``u_track3`` and ``u_track5`` on one
``sg13g2_buf_16`` at (1241, 896) um, up to 650 um of wire from the pins
at (1844, 800 to 1550) um, and tracks 1 and 4 on another. Its pins saw
0.6 to 0.8 ns of slew in the estimates (0.21 to 0.58 ns extracted in
R30), and the new views time the track's output arcs at that slew. R31
was stopped after its first ECO extraction (-0.142 ns). cts.tcl now
puts a buffer beside each track's clock pin, which gives the pins 0.08
to 0.09 ns after the tree. The tracks' clock arrives about 0.1 ns later,
and global-route setup rose from -0.260 to +0.036 ns; the first ECO
started from +0.137 ns.

The chip's worst setup path in R32 is inside the chip, from
``cfg_track_reset[2]`` to ``buf_req[3]`` (+0.108 ns). It starts with a
0.68 ns hold delay cell (``hold3573``) that the tree stage's hold repair
put at the register's output for the track's ``cfg_reset`` input, whose
hold check now carries the derates (0.37 ns slack at the slow corner
after repair). In R28 the worst setup path was ``refresh_close[2]`` to
``buf_req[4]`` at +0.361 ns.

6 Sign-off
==========

The verdicts, in the order they ran:

====  =====================================  ============================================
Run   Command                                Verdict
====  =====================================  ============================================
R32   ``make signoff``, track                SIGNOFF PASS (28 passed)
R33   ``signoff run --record``, chip         SIGNOFF OPEN (29 passed; open: mutants);
                                             runs/signoff.csv renewed (commit d901d47)
R32   ``signoff run``, chip, after the       SIGNOFF OPEN (29 passed, record 18 of 18;
                                             open: mutants)
      renewed record was pulled
R32   ``make own-checks``                    every check PASS; flat timing's
                                             boundary.tsv equal to R33's
R33   ``make own-checks``                    every check PASS
R33   ``signoff run --release``, track       SIGNOFF PASS (29 passed)
R33   ``signoff run --release``, chip        SIGNOFF FAIL (30 passed, record included;
                                             failed: mutants)
====  =====================================  ============================================

R32's ``make signoff`` began at e976de2 with release 1.2's record. Its
chip sign-off was stopped 13 minutes in, once R33's ``--record`` run had
written the new figures, the clean clone was brought to d901d47 (the
record and documents only; no flow file changed, so no stage ran again),
and the chip's sign-off and ``make own-checks`` were run there as
``make signoff`` runs them. R32 took about 90 minutes to the end of its
track sign-off with 4 threads, beside the other runs. R33 is the working
checkout's build of e976de2: its chip database final.odb is R32's byte
for byte, and so are its 43 chip stage reports and the three track
views.

``make handoff`` ran on R33's databases (R32's chip database byte for
byte) at commit cecfe56, with sign-off verdicts track PASS and chip
OPEN; its manifest is runs/r33_manifest.txt, a copy of
build/handoff/MANIFEST written by flow/handoff/manifest.py. The
hand-off's track views are the files that the chip build read.

7 Release 1.2 against 1.3
=========================

The figures of release 1.2 (R28) against those of release 1.3 (R32 and
R33) are given below.

======================================  ==================  ==================
Figure                                  1.2 (R28)           1.3 (R32, R33)
======================================  ==================  ==================
chip setup slack, slow, func and mbist  +0.361 ns           +0.108 ns
chip hold slack, all modes and corners  +0.017 ns           +0.023 ns
track setup and hold                    +0.741, +0.043 ns   unchanged
chip standard-cell area                 288,020 um2         288,408 um2
chip standard cells                     16,654              16,677
utilization (tests/utilization)         52.9%               52.9%
chip power                              74.97 mW            75.11 mW
IR drop, chip                           0.419%              0.420%
current density, worst ratio            0.272 (Metal1)      0.272 (Metal1)
clock skew, own check, slow             0.434 ns            0.454 ns
clock skew, sign-off                    0.4365 ns           0.4512 ns
wire length, chip                       1,378,713 um        1,373,452 um
timed / excepted endpoints              22,286 / 320        22,286 / 320
DRC, LVS                                0 markers, pass     0 markers, pass
scan chains, flush                      1,831 to 1,832,     1,831 to 1,832,
                                        pass                pass at both levels
radio inputs, chip's part, slow         9.355 ns            9.370 ns
radio outputs, chip's part, slow        10.348 ns           10.584 ns
shift-stage cells on radio inputs       0                   0
======================================  ==================  ==================

The figures that moved, with their cause:

* Setup: the worst path is now inside the chip (section 5), behind a
  hold delay cell for a track's ``cfg_reset`` input, whose hold check
  the new view times with the derates.
* Hold: the worst is the shift mode at the fast corner, as before, on
  the host receive FIFO's pointer synchronizer (+0.0225 ns).
* Radio port (``make budgets``, build/budgets/radio_port.rst): the
  outputs' share grew by 0.236 ns, since the track's clock now arrives
  through its pin buffer and the ``rf_txd`` arc is timed at the pin's
  real clock slew (the old view read it with an ideal clock port). The
  inputs' share grew by 0.015 ns with the ``sclk`` clock-out path
  (8.075 to 8.116 ns). Both stay within 14.85 ns. The tool's lines::

      slow    func, mbist            8.116          1.254                   9.370        6.613       5.551  ``rf1_rxd[0]`` to ``u_track1/scan_in[0]``
      slow    func, mbist    8.51  17.783            7.200                  10.584        4.126       7.370  ``u_track5/rf_txd`` to ``rf5_txd``

  The host link's shares fell: ``host_rxd`` 2.649 to 2.617 ns and
  ``host_txd`` 16.666 to 16.533 ns of their budgets at the slow corner.
* Area, cells, power and skew: the five clock-pin buffers
  (``sg13g2_buf_16``), the repair that the new views called for, and the
  tracks' clock arriving about 0.1 ns later (skew 0.454 ns at the slow
  corner, from 1.867 to 2.321 ns over the chip's registers).

8 Not checked
=============

* The tolerance of 0.025 ns rests on the interpolation bound of the
  slow view and on one net's effective capacitance (plan section 5.5).
  The fast and typical views' bounds are smaller, and the typical view
  is compared by no timing check.
* Flat timing compares ten paths a direction for each mode, corner and
  check, not every path across a track pin.
* The track's mutants, the chip's mutants (25 of 30, pending) and the
  miters were not rerun apart from sign-off's own draw, since the RTL is
  unchanged.
* The track was not rebuilt: its stamps did not change, and its
  sign-off and layout are R28's.
* R31 was stopped before its ECO finished, so its final figures are not
  known.
* The hand-off's chip Liberty views are written, as before, without the
  derated check tables of the track's views.
