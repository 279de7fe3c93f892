.. ======================================================================
.. r40_repairs.rst: three RTL repairs laid out, R40 to R42
.. ======================================================================

==========================================================
R40 to R42 Repairs of three RTL faults
==========================================================

1 The faults
============

Three faults of release 1.4's RTL were found at the chip's pins and the
track's ports against the interface specification. Each is repaired at
its cause, and each has a testbench run that fails on the RTL before the
repair (58ecfce) and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair (commit)
   * - First downlink after a run start or a join sends stale records
     - ``pd_mover`` refreshed a track's records only in windows that
       ``slot_sched`` opened for tracks already taking part
     - Every settled track gets a refresh window at each sub-cycle's
       ``DL_LEN``, a run start refreshes every settled track and waits
       for it, and a track joins only with its eight records refreshed
       (b3ff188)
   * - Host nibble of the last ``hclk_rx`` edge before a stop held back
     - ``host_rx`` wrote each nibble into the FIFO one ``hclk_rx`` edge
       after sampling it
     - The nibble goes into the FIFO entry at the edge that samples it
       (f4b7f94)
   * - Track reset drops ``rfN_txd`` and ``rfN_ctl`` off phase
     - ``func_rst_n`` cleared ``ctl`` and ``txd`` asynchronously at any
       phase, and the launch checks excluded track resets
     - Both output registers run on the chip reset alone and go low at
       the next launch strobe, and the exclusions are removed (7129d54)

The interface specification states the new rules in sections 6.1, 7.2,
9.3 and 11. A run start with all five tracks settled now waits about
2,200 cycles for the refreshes (the workload run's first cycle starts at
cycle 29,868, against 27,688). A track that leaves reset after ``DL_LEN``
of the last sub-cycle joins a cycle later than before, because its
window opens only at ``DL_LEN``. This keeps the join cycle exact for the
testbench and costs up to one cycle of 5 ms.

2 Tests
=======

The testbench gained three runs and the track reset testbench five
``cfg_reset`` cases at each output (6f655b9). Each failed on 58ecfce and
passes on the repaired RTL. The lines below are from the runs on
58ecfce::

    BENCH ERROR @78757 [records] track 1 slot 0 record in the first downlink of cycle 1 of device 0 read in 39942..40218: 55555555, expected one of {unknown} {21382..21837 : 19c36380}
    BENCH ERROR @2972 [clockstop] command 02 stopped after nibble 14: status 2, expected 0
    BENCH ERROR @5742 [clockstop] command 00 stopped after nibble 2: 0 answers during the 1000-cycle stop
    BENCH ERROR @30819 [launch] rf1_txd changed 2 clk edges after the sclk rising edge
    cycle 450537: rf_txd 0 rf_ctl 0 changed at the edge of phase count 2, not at the launch strobe

The seven older runs failed on 58ecfce too, once the scoreboard compared
the first downlink's records (00000000 after power-up, the checkerboard
after MBIST). The host model had driven each nibble in the time step of
the ``hclk_rx`` edge, so the chip took it one edge early and the fault
of the host receive path stayed hidden; it now drives 16 ns after the
edge, the input delay limit.

The unit testbench of the scheduler (tests/sched) follows the new join
rule, and the gating proofs take the three repairs as patches of the
release 1.3 copy (``tests/gating/repairs``). ``make gating-proofs`` at
c6659b3 proves 20 of the 23 units equal, as before, and leaves
``chan_filter``, ``timing_rec`` and the track undecided.

3 Runs
======

====  ==========================================================================
Run   What ran
====  ==========================================================================
R40   clean clone at 58ecfce on a new machine, 8 threads (route 6): both levels
      to GDS with the RTL of release 1.4, then ``make own-checks``. The chip's
      ECO names its cells by round (58ecfce)
R41   clean clone at 78c8d1c (repaired RTL), 8 threads: both levels to GDS, the
      track's sign-off at b98100b, and the chip's mutant check
      (``--only mutants``)
R42   clean clone at 601014c (track port hold margin), 8 threads: both levels to
      GDS, ``--record --only`` runs of both levels, then both sign-offs and the
      own checks at fdf397a
====  ==========================================================================

R40 repeated R39 exactly: the chip's cell area (291,340 um2), setup
(+0.162 ns) and hold (+0.034 ns) by the flow's figures, and the track's
layout. Its own checks passed except ``flat-timing``, which needs the
chip's sign-off netlist and failed for want of it. Its sign-off was not
run.

4 Track port hold
=================

R41's track sign-off failed hold at the fast corner by 0.003 ns at two
port registers::

    fail hold/func/fast_1p32V_m40C: -0.003359 ns (at least 0), cfg_pd_words[2] to cfg_pd_words_q[2]$_DFF_P_/D; 2 of 2141 endpoints miss, by 0.004827 ns in all

The flow's hold repair at global routing had left that path at +0.05 ns
with its margin of 0.04 ns. The port budgets count from the register
nearest the mean clock arrival, and after detailed routing that
reference lay 0.10 ns ahead of the port register's clock (0.58 against
0.68 ns at the fast corner). The flow's constraints now give every input
a minimum delay of -0.08 ns (601014c), so that repair sees each port
path 0.08 ns earlier than sign-off does. The flow's own summaries read
that margin too, and R42's track summary shows -0.020 ns at ``phase``
and ``rf_rxd``, which the flow may not delay (no delay cell on a radio
input). Sign-off reads them with its own constraints.

==========================  ==========  ==========
Track, fast corner          R41         R42
==========================  ==========  ==========
Hold, sign-off (ns)         -0.003      +0.044
Hold buffers (tree, route)  81 + 67     81 + 0
Setup, sign-off (ns)        +0.117      +0.107
Cell area (um2)             134,262     134,490
==========================  ==========  ==========

5 Results of R42
================

The table compares R42's sign-off with release 1.4's (R36, whose figures
runs/signoff.csv held before R42).

=======================  ===========  ===========  =====================
Item                     R36          R42          Source in R42
=======================  ===========  ===========  =====================
Track verdict            FAIL         PASS         track sign-off
Track setup (ns)         +0.081       +0.107       track sign-off
Track hold (ns)          +0.027       +0.044       track sign-off
Track power (mW)         3.487        3.640        track sign-off
Track mutants            25 of 30     26 of 30     track sign-off
Track synthesis cells    6,785        6,902        track sign-off
Chip verdict             FAIL         PASS         chip sign-off
Chip setup (ns)          +0.142       +0.612       chip sign-off
Chip hold (ns)           +0.007       +0.033       chip sign-off
Chip power (mW)          31.487       32.215       chip sign-off
Chip IR drop (%)         0.15         0.147        chip sign-off
Chip cell area (um2)     286,880      292,126      chip sign-off
Chip synthesis cells     13,135       13,804       chip sign-off
Chip timed endpoints     22,294       23,361       chip sign-off
Chip mutants             25 of 30     27 of 30     chip sign-off
Cells of both levels     43,608       44,765       chip sign-off, levels
=======================  ===========  ===========  =====================

The chip's synthesis cells and endpoints rose with release 1.4's
synthesis that keeps equal registers apart (R37 to R39, +119 flops) and
with the repairs. The track's power rose by 0.153 mW a track and the
chip's by 0.73 mW, five times that. ``make power-by-unit POWER_RUN=R42``
puts 0.151 mW of the track's rise in its clock tree (1.686 mW in R36,
1.837 in R42), and every unit's registers and logic within 0.004 mW of
R36. The tree builder placed 25 ``sg13g2_buf_16`` delay buffers on the
track's free-running branch, against 19 in R40, to balance it against
the gate trees of the new placement. The workload's activity on the RTL
(``make activity``) is unchanged to within 1% in every unit except the
slot buffers (262 writes against 192, the first refresh). The track's
synthesis gave 117 more cells (6,786 to 6,903) for a change of two
registers, since ABC mapped the whole track afresh: fewer ``xor2`` and
``buf_1``, more ``nand2``, ``nand4``, ``buf_4`` and ``buf_8`` cells.

6 Mutants
=========

The chip's draw on the repaired RTL catches 27 of 30 mutants and 19 of
20 control mutants, first in R41 (``--only mutants``, 851 s) and again in
R42's sign-off (1,054 s). Mutants 0, 2 and 10 and control mutant 91 survive, all
of them survivors of release 1.4 with the answers of design review
section 4. The ``tool:`` row of the chip's mutant check was removed from
signoff/pending, since sign-off reported that nothing failed under it.
The track's draw catches 26 of 30 with the track reset testbench and 24
of 30 with the chip testbench alone, which is what a release counts
(mutants 14, 20, 21 and 29 survive), so the track's release run fails
on the mutant bar (section 7).

7 Sign-off and own checks
=========================

The runs below ran in R42's clone. Each ``--record --only`` run renewed
the figures of the checks it names in runs/signoff.csv, which was then
committed (b9df6a3, fdf397a), so that the full runs compare with R42's
own figures.

======================================================  ==========================================
Run                                                     Result
======================================================  ==========================================
track ``--record --only`` (bench, slack, power, ...)    10 passed, figures written
track, full (601014c to b9df6a3)                        SIGNOFF PASS, 28 passed
chip ``--record --only`` (bench, slack, power, ...)     10 passed, figures written
chip ``--record --only placement,constrained``          2 passed, figures written
chip, full (fdf397a)                                    SIGNOFF PASS, 30 passed
own checks except flat timing (601014c)                 all pass except reset-x, see below
reset-x (6ea0f09)                                       RESET_X PASS, 19 outputs known
``make memory-paths``, ``make budgets`` (bfcae87)       PASS
``make flat-timing`` (87e1756)                          PASS
``make power-by-unit POWER_RUN=R42``                    written, section 5
``make handoff`` (87e1756)                              25 files, both verdicts PASS
                                                        (r42_manifest.txt)
chip ``--release`` (957af43)                            SIGNOFF PASS, 30 passed
track ``--release`` (957af43)                           SIGNOFF FAIL, 27 passed, failed:
                                                        mutants (24 of 30)
======================================================  ==========================================

Two own checks failed on the new build for faults of their own, which
were mended. The four-state reset check counted its netlist's
asynchronous-reset blocks by a pattern that only escaped names matched,
and the chip top's new check-only registers (``records_written_q``,
``running_q``) gave 946 flip-flops against 940 blocks (6ea0f09). The
budget tables stopped on the clock lead lines that
``memory_timing.tcl`` prints since 0f4273b (bfcae87).

The chip's SRAM read slack at the slow corner is +3.219 ns at
``u_hop_table``, +2.232 at ``u_pimg_in`` and +2.007 at ``u_pimg_out``,
with clock leads of 0.664, 1.028 and 0.793 ns (R33: +3.280, +1.820 and
+2.024). The slot buffer reads +3.798 ns. The radio inputs take 9.17 ns
and the outputs 11.57 ns of their 14.85 ns share (R36: 9.15 and 11.02).
The worst output path runs from ``u_track5/rf_txd`` to ``rf5_txd``::

    0.2762   35.7693 ^ clkbuf_u_track5/X (sg13g2_buf_16)
    2.6284   38.4188 ^ u_track5/rf_txd (track)
    0.7988   39.2176 ^ _13549_/X (sg13g2_mux2_2)
    4.8726   44.0903 ^ u_pad_ring.u_pad_rf5_txd/pad (sg13g2_IOPadOut16mA)
    3.1372   slack (MET)

The track's ``rf_txd`` arc grew by about 0.07 ns against R40's view.
R36's path reports were not kept, so the rest of the outputs' 0.55 ns is
not split by stage. ``host_rxd`` takes 2.57 ns of its 24 ns
at the slow corner, with +0.18 ns of hold at the fast corner, now that
it reaches the FIFO entries directly.

8 What went unchecked
=====================

* The track's release run fails on mutants, 24 of 30 by the chip
  testbench, which is all that a release counts::

      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

  Mutants 11 (``sync_found`` never reset) and 28 (``center_stage`` never
  reset) are caught only by the track reset testbench. No chip testbench
  run was added for them.
* The bench's ten runs took 42 to 56 s together on the loaded machine
  (sign-off's note), above the 40 s that sign-off advises.
* CI (``.ci/run`` with an empty HOME) passed in a fresh clone of 87e1756;
  the later commits change documents and runs/ only.
* A track reset in the chip testbench falls once inside a control word
  (track 4's receive word) and never inside a hop word; the track reset
  testbench covers both at all five phases. Downlink records are
  compared on word 0 only, since the runs use ``PD_WORDS`` 1.
