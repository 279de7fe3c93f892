.. ======================================================================
.. r20_mutant_answers.rst: surviving mutants and release 1.1, R20 to R23
.. ======================================================================

==============================================
R20 to R23 Surviving mutants and release 1.1
==============================================

1 Sign-off's proofs (R20)
=========================

Release 1.0 left the chip at 25 of 30 mutants caught, with the proof
logs of all five survivors empty. Run R20 ran ``signoff run --only
mutants`` at both levels on commit 8864c49 with ``patience = 15`` added
to both configurations (a scratch copy, not committed), and once more
without it. In both runs every proof command still reads
``prlimit --cpu=20`` (``mutants/proofs/proofN.log.cmd``), the chip's
survivor logs stayed empty, and the survivors were the same: chip 0, 7,
10, 19 and 27 (all) and 91 and 100 (control), track 22, 23, 30 and 31
(all) and 91, 94 and 96 (control). The chip's check took 500 s with
``-j 6`` and the track's 700 s with ``-j 4``.

To measure what the chip's proofs need, the proof netlist of each
survivor was copied while the second run held it, and the proof command
of its ``.cmd`` file was repeated by hand without the CPU limit, for at
most 25 minutes each:

=========  =================================================  ==========
Survivor   Result of sign-off's proof command, no CPU limit   Time
=========  =================================================  ==========
chip 10    "Output 0 of miter was asserted in frame 1",       53 s
           networks not equivalent
chip 0     no output failed in 7 frames, then undecided       > 25 min
chip 7     same                                               > 25 min
chip 19    same                                               > 25 min
chip 27    same                                               > 25 min
chip 91    same                                               > 25 min
chip 100   same                                               > 25 min
=========  =================================================  ==========

No value of ``patience`` helps, since it does not reach the proofs, and
even without a limit four of the five decided nothing in 25 minutes. The
configuration leaves ``patience`` unset, with that reason in a comment.
Survivor 10 differs at the macro's A_REN pin, which is the kind that
sign-off's set-aside analysis is meant to take, but that analysis runs
only after a decided proof. The mutant item stays open in
signoff/pending under a reason that starts with ``tool:``.

2 Miters (tests/miter)
======================

``make miter`` builds a miter of the clean and the mutated RTL for each
survivor at both levels, widened to the track, to ``clk_rst`` with
``host_link`` or to a unit group, searches for the shortest differing
input sequence (BMC) and tries a PDR proof, each check on one thread with
a 600 s limit. ``make miter-bad`` runs the same machinery on chip mutant
1 (``host_txd[3]`` inverted), which the bench catches, and found its
trace at depth 0 in BMC and in PDR (11 s). ``make freq-clamp`` decides
whether the discriminator can reach its clamps at 12 taps (13 s), and
``make freq-clamp-bad`` reaches a clamp lowered to 200 (106 s). Each
survivor was run by itself with ``tests/miter/miter.py``, as its target
does. ``make miter`` as a whole was not run, and it fails while any check
is undecided.

===========  ===================================================
Survivor     Miter result
===========  ===================================================
chip 7       proved equal (PDR, 2 s)
chip 19      proved equal (clamp unreachable, freq read only when
             valid)
chip 0       trace at track scope at depth 5, not drivable from
             the chip; proof under the chip's drive undecided
chip 10      trace on ``buf_rdata`` outside a read's ack (depth
             8); proofs under the chip's drive undecided
chip 27      BMC to depth 36 and 52, PDR undecided, also with the
             host idle until READY
chip 91      BMC to depth 28, PDR undecided
chip 100     8-word model shows the collar running on (depth 169)
track 96     trace at depth 5, as chip 0
track 22,    BMC to depth 10 to 15
23, 30, 31,
91, 94
===========  ===================================================

tests/miter/README.rst gives the environment, the models and the
reasoning for each survivor. Design review section 4 gives the answer of
each one.

3 Bench (commit b656881 and after)
==================================

The seven chip runs took 42.0 s together (``rtl_simulation_s``) at a
load of 10 to 12. Callgrind showed that every ``wait (expr)`` resumed its
process at each scheduler pass, three to five times a ``clk`` cycle, and
that every distinct event control added a scheduler visit. The waits now
loop on one shared handshake counter, and the pin monitor checks at the
rising edge. The workload run fell from 15.5 G to 11.5 G instructions.
The resets run does its test-mode pulse and its mid-frame chip reset one
cycle earlier, so it runs 366,716 cycles instead of 518,071. It drops
one cycle of ordinary uplinks and their acknowledgements, which the
cycles before it already check.

Two checks were added. The radio model checks that a receive word starts
at the sclk edge where TXD returns low (section 4.2 of the interface
specification). A copy of the RTL that sends it one sclk late fails the
workload and resets runs. The mbist run ends with a third MBIST over
tables and images that the host has rewritten, and a fourth whose start
lands about 2,050 cycles after the third one's interrupt. With the
checkerboard stop of every collar stuck, the third run reports seven
macros failed and the fourth all eight.

The totals are given in the following table. Each is the sum of the
seven runs' Verilator times in one ``signoff run --only design,bench -j
4``, and the load beside it varied, so the figures scatter by more than
the change between some of them.

==========================  ==================  ================================
Bench                       rtl_simulation_s    Beside it
==========================  ==================  ================================
release 1.0                 42.0 s              mutant checks and proofs, load
                                                10 to 12
handshakes, pin monitor     22.9 s, 26.9 s      a detailed route and proofs,
                                                load 8 to 12
same, third MBIST           25.5 s              the chip's DRC (four KLayout
                                                and Magic processes)
same, fourth MBIST          26.9 s              the track's bench and mutant
                                                check
committed, beside the track's  27.5 s             the track's four-thread detailed
four-thread route                               route (load about 4)
committed, idle machine     34.9 s              nothing
==========================  ==================  ================================

A second round moved the handshake wake-ups into the writers and cut
the workload run by another 2.4% of its instructions. It was not
committed, since every later handshake would then need its own wake-up,
for a gain smaller than the scatter above. The bench's own code is now
about 4% of a run, and the rest is the RTL and Verilator's scheduler.
The same code took 27.5 s beside a four-thread route and 34.9 s on the
idle machine a minute later, with each run's CPU time up by the same
half, so the machine's speed, not the load, sets most of the scatter.
The 25 s sought beside a four-thread flow is not met reliably. Every
figure is within sign-off's 40 s.

4 Sign-off (R21 to R23)
=======================

Run R21 was ``make signoff`` in a clean clone at commit 8864c49, the
last commit of release 1.0. It rebuilt both levels in 67 minutes at four
threads and gave R18's figures exactly. Run R22 was ``make signoff`` in
the same clone at commit 9451a00, which holds the bench, the miters and
the documents of this record. No stage of either level's flow was
redone, since their inputs had not changed, so R22 ran both sign-offs,
the record check against runs/signoff.csv and the own checks. Run R23
was ``signoff run --release`` of both levels at 9451a00 on R21's
databases, beside R22.

==============================  ==========  ==========  ==========
Figure                          R21         R22         R23
==============================  ==========  ==========  ==========
track verdict                   PASS        PASS        PASS
chip verdict                    OPEN        OPEN        FAIL
chip checks passed              29          29          29
chip setup, slow corner         +0.103 ns   +0.103 ns   +0.103 ns
chip hold, worst                +0.030 ns   +0.030 ns   +0.030 ns
track setup, hold               +0.741 ns,  +0.741 ns,  +0.741 ns,
                                +0.043 ns   +0.043 ns   +0.043 ns
chip mutants (all)              25 of 30    25 of 30    25 of 30
chip mutants (control)          18 of 20    19 of 20    19 of 20
track mutants (all, control)    26, 17      26, 17      26, 17
chip coverage, lines, branches  pass        98.5%,      98.5%,
                                            98.2%       98.2%
chip bench, rtl_simulation_s    34.7 s      26.0 s      25.2 s
power, IR drop                  75.0 mW,    75.0 mW,    75.0 mW,
                                0.42%       0.42%       0.42%
DRC, LVS                        0, pass     0, pass     0, pass
record check                    pass        pass        pass
own checks                      pass        pass        not run
==============================  ==========  ==========  ==========

The chip fails only ``mutants``, open in R21 and R22 under the pending
row and failed in the release run, whose bars allow nothing open. The
control score rose from 18 to 19 of 20 with the fourth MBIST of the mbist
run (survivor 100 caught). Gate-level simulation passed every run of the
new bench on both netlists of both levels in R22 and R23. ``.ci/run`` in
a fresh clone at 9451a00 with an empty HOME passed in 10 minutes 43 seconds, with the chip's mutant item open as pending.
