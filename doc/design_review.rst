.. ======================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ======================================================================

=============================
Moorhen-BB design review
=============================

1 Plan review
=============

The plan was reviewed against the requirements before any design work.
Each fault below was shown with a concrete failing case. Serious faults
break the function or a target, and minor faults break it only in a
corner case or in reporting. Coverage marked "Planned" names a test or
run that does not exist yet.

The faults of the plan and their fixes are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - One verdict without contention took 10 cycles to its hop load.
       Two dependent single-port table reads follow the verdict, and each
       costs three edges (address register, macro, capture register),
       because no logic may sit between a register and a macro pin.
     - serious
     - ``slot_sched`` prefetches the slot's device entry and both
       candidate hop entries before ``UL_OPEN``, so the verdict only
       selects. The loop takes 4 cycles per track, and table traffic no
       longer reaches it.
     - tests/hop_latency (every latency over the five-track workload at
       all five phase alignments, fails above 8; 43 verdicts, worst 4
       cycles). ``make model`` (prefetch_select).
   * - DR-2
     - A track reset while the phase counter stood at 2 restarted a
       divider inside the track out of step. ``rf_rx`` then sampled
       about 17 ns after the ``sclk`` edge, inside the radio's data
       transition, and the track stayed dead until a chip reset.
     - serious
     - The track has a ``phase`` input driven by ``clk_rst`` one cycle
       early and no divider of its own. No track reset acts on it.
     - Bench run ``+test=resets`` (one track reset in mid-traffic at
       each of the five phases, then frames each way). The phase
       assertions in the track and chip RTL, active in every run.
   * - DR-3
     - MBIST started from a host packet with every functional master
       running. Accesses within one cycle of an ``A_BIST_EN`` change
       break the kit's rule, accesses during the run were dropped
       silently, and afterwards the scheduler hopped by March patterns.
     - serious
     - MBIST starts only with ``slot_sched`` stopped and every track in
       reset. ``bist_quiesce`` holds every functional ``A_MEN`` register
       at 0 from two cycles before to two cycles after ``A_BIST_EN``.
       Image commands get BUSY, and the tables are reported invalid
       afterwards.
     - Bench run ``+test=mbist`` (start refused in mid-traffic, run after
       stop, invalid tables, reload and resume). The assertions in the SRAM
       wrappers on accesses near an ``A_BIST_EN`` change, active in every
       run.
   * - DR-4
     - The loop wrote a device entry back after a host packet had
       rewritten it. The host's update was lost, and in the other order
       a copied flag was lost, so a payload was copied twice.
     - serious
     - The retry count, retry-pending and copied flags live in
       ``slot_sched`` flip-flops. Only host packets write the table, and
       a write reaches the loop at the slot's next prefetch.
     - ``make model`` (prefetch_select, host writes at any cycle). Bench
       run ``+test=radioerr`` (device entry rewritten while its verdict is
       pending).
   * - DR-5
     - The hop table at the die center overlapped track 3. Three tracks
       on the east edge forced track 3 to x = 842 um, and a 416.6 um
       wide macro centered on the die spans x 517 to 933 um.
     - serious
     - Tracks of about 705 x 416 um, track 3 at x 745 to 1,450 um with
       channels of about 100 um, the three center SRAMs in the west
       middle band, and track 3's ``rf_`` pins on its north edge.
     - Chip floorplan runs R1 and R5 with their pictures (runs/), and
       tests/floorplan (overlaps, pin sides, orientations) on the placed
       chip.
   * - DR-6
     - A host that sent at once after reset lost its first nibbles,
       because the ``hclk_rx`` domain leaves reset two edges after its
       clock starts. A clock stop mid-packet let the next packet
       complete the old one at a wrong address.
     - minor
     - Start code and CRC on every packet, a 256-cycle stall time-out,
       and a READY packet before which the host sends nothing.
     - Bench run ``+test=hostlink`` (late ``hclk_rx`` start, stop in
       mid-packet).
   * - DR-7
     - An uplink frame that never arrived gave no verdict, so no NACK,
       no retry and, in the last slot, no hop word.
     - minor
     - ``frame_rx`` gives a no-frame verdict at every ``UL_CLOSE``.
     - ``make model`` (ack_retry, frames lost). Bench run
       ``+test=radioerr`` (lost uplink frames).
   * - DR-8
     - A hop word could enter the ``ctl`` shift register only on the
       phase, which added 0 to 4 cycles, so three of five alignments
       missed the 8-cycle bound.
     - minor
     - ``rf_ctl`` has a holding register that loads in any cycle. The
       bound is measured at that register.
     - tests/hop_latency (as DR-1).
   * - DR-9
     - A host read of an 8-word record took about 320 cycles, and a
       good verdict in between let ``pd_mover`` rewrite the record, so
       the host got four old and four new words.
     - minor
     - ``pd_mover`` and ``host_link`` each take an image for a whole
       record, and the arbiter never splits a transfer.
     - Bench run ``+test=hostlink`` (records read while their frames
       arrive, all old or all new).
   * - DR-10
     - Sign-off's ``utilisation_pct`` counts each track by its bounding
       box and reads about 86% at the chip level against the 53% target.
     - minor
     - Utilization is defined as the standard-cell area of both levels
       plus the SRAMs over the core area, and the project's own script
       measures it.
     - tests/utilization on the placed databases of both levels
       (53.5% in run R5).
   * - DR-11
     - The locked cell ceilings (12,000 chip, 10,000 track) are twice
       the estimates, so a design far above 31,000 cells would pass.
     - minor
     - None in the limits, because the count is an estimate that
       synthesis settings alone move by half. ``TAPS`` is set after the
       first synthesis to come nearest 31,000 cells, and the README
       reports all levels' cells against it.
     - Run record R2 (first synthesis: TAPS set to 12) and the README's
       targets table (about 43,800 cells at TAPS 12).

2 Review of the scheduler and link changes
==========================================

The changes made for the plan review were reviewed again in the same
way. The faults found and their fixes are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - Every verdict reloaded the one hop word of the next sub-cycle
       from its own outcome. With slot 1 bad and slots 2 to 8 good, the
       last load was the no-retry word although slot 1's device needed
       its retry. Sent at once, the word also retuned the radio before
       the later slots of the sub-cycle had been received.
     - serious
     - Each track has a retry-needed bit that any retry of the
       sub-cycle sets, and every verdict selects the variant from it.
       ``rf_ctl`` sends the held word only at ``SUB_END``. See
       doc/interface.rst, sections 4.2 and 6.3.
     - ``make model`` (ack_retry, both rules). Bench run
       ``+test=radioerr`` (slot 1 bad, slots 2 to 8 good).
   * - R2-2
     - Nothing told ``rf_rx`` which nibble starts a sample. A track
       reset in mid-sample left I and Q assembled from the wrong
       nibbles for good.
     - serious
     - The receive control word defines nibble 0, and ``rf_rx``
       restarts its count from every receive word. See
       doc/interface.rst, section 4.3.
     - Bench run ``+test=resets`` (track reset at every ``sclk`` phase,
       then frames received).
   * - R2-3
     - ``pd_mover`` could rewrite a downlink record while ``frame_tx``
       sent it. The frame went out half old and half new, with a CRC
       that matched.
     - serious
     - ``pd_mover`` refreshes a track's records only between the first
       uplink slot time (``DL_LEN``) and ``SUB_END``, one whole record at
       a time. See
       doc/interface.rst, section 9.3.
     - ``make model`` (ack_retry, refresh window), and bench run
       ``+test=workload``: its host traffic writes output records at
       random times while the schedule runs, and the scoreboard holds
       every downlink record to one whole written version.
   * - R2-4
     - A track reset during a ``pd_mover`` copy left the input image
       taken forever, because the track never answered again. An MBIST
       start after traffic could then wait for the image and hang.
     - serious
     - A track reset ends any ``pd_mover`` transfer with that track,
       drops its pending copies and releases the image. ``pd_mover``
       reads all eight words from the slot buffer before it takes the
       image. See doc/interface.rst, section 9.3.
     - Bench run ``+test=radioerr`` (track reset while a copy may run)
       and bench run ``+test=mbist`` (MBIST after traffic).
   * - R2-5
     - Scan capture paths between the ``hclk_rx`` and ``clk`` domains
       were timed in no mode. The functional modes treat the domains as
       asynchronous, and the shift mode fixed ``scan_en`` high, which
       removes every capture path.
     - serious
     - The shift-mode constraints define both domains as one synchronous
       clock, because ``hclk_rx`` is taken from ``clk`` by the test clock
       mux. ``scan_en`` is left free in the 40 ns test mode, with no case
       analysis on it, so capture paths are timed as well as shift
       paths. No functional crossing exception applies in that mode.
     - Sign-off timing in mode shift on the routed chip, runs R10 and
       R11: setup, hold and removal pass at every corner, after the
       shift-mode hold repair (flow/moorhen_bb/cts_shift.tcl).
   * - R2-6
     - A host write took effect before the packet's CRC was checked, so
       a corrupted packet wrote a wrong value and was then answered
       BAD_CRC.
     - serious
     - ``host_link`` holds the whole packet and acts only after the CRC
       has passed. See doc/interface.rst, section 7.2.
     - Bench run ``+test=hostlink`` (rejected packets change nothing).

3 Closure review
================

The first full pass and the closure runs that followed it were read for
faults of the floorplan, the flow and the checks. The faults found and
their fixes are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - The core was sized from the placed areas, and the clock trees,
       hold repair and the ECO then added about three points. The routed
       chip of run R13 read 56.2% on a 1,580 um core, outside the 53%
       target.
     - serious
     - The core is fixed from the routed areas, those of run R46 with
       the antenna diodes (1,433,414 um2), at 1,636.8 um a side and 53.5%,
       on a 2,363 um die, and the scripts place every object from it by
       query. See doc/plan.rst, section 4.3.
     - tests/utilization on the routed databases (window 52% to 54%);
       sign-off goal ``die_area_um2``. Figures in the README's targets.
   * - R3-2
     - The chip's SRAM clock pins were hung on the nearest inner branch
       of the tree, which lay at its sixth level and reached the macros
       after the registers that drive their inputs (1.07 ns against 1.06
       ns at the fast corner). 124 functional inputs of the three center
       SRAMs missed hold before repair, and about 50 delay cells went
       onto each macro's address and data nets.
     - minor
     - The SRAM clock pins take the nearest inner branch of the top four
       levels, which reaches them earlier. No input then misses hold
       before repair, and the read data gains 0.4 ns
       (flow/moorhen_bb/cts.tcl).
     - tests/memory_paths on the signed-off run (delay cells and slack
       at every SRAM pin).
   * - R3-3
     - The flat timing check read the track's parasitics once per
       instance with ``read_spef -path``. OpenSTA then kept only the
       chip-level part of every net that crosses a track pin, so 513
       drivers were partly unannotated and such wires timed at 0 ns. It
       also read the track's nominal parasitics at both corners.
     - serious
     - The check joins the chip's and the five tracks' parasitics of
       each corner, as sign-off extracts them, into one file, and fails
       on any driver without parasitics. See tests/flat_timing.
     - ``make flat-timing`` and ``make flat-timing-bad``.
   * - R3-4
     - Shift-mode hold repair put 3 to 7 delay cells on every radio input
       (102 in all, run R21; 3 to 5 were counted in run R15), because
       sign-off's shift constraints let the tester change an input at the
       clock edge and each radio input is also a chain or capture input.
       The radio input's pad and route took 6.16 ns at the slow corner,
       and the chip's part of the radio input path 14.21 ns of its
       14.85 ns (run R18).
     - minor
     - Fixed in release 1.2. The specification's shift entry now lets the
       tester change every input 5 to 10 ns after the clock edge at its
       pin, and constraints/moorhen_bb/shift.sdc states that window. The
       shift-mode repair (flow/moorhen_bb/cts_shift.tcl) then puts no cell
       on a radio input and none on the ``scan_en`` and ``rst_n``
       trunks; it puts 5 hold cells elsewhere, against 128 before
       (run R25).
     - ``make radio-inputs`` on the signed-off run (R25: no cell on any of
       the 20 radio inputs, and ``make radio-inputs-bad`` fails on a copy
       with one), and tests/budgets on that run (chip's part of the radio
       input path against 14.85 ns).
   * - R3-5
     - The chip's mutant score rested on the claim that the +511 clamp of
       ``freq_disc`` is out of reach at 12 taps, from the discriminator's
       peak with the wanted signal (about 320). No run drove the receiver
       into the ADC's clipping, as a strong frame or an adjacent-channel
       carrier does on a real radio, and no rule said what the track must
       do then.
     - minor
     - doc/interface.rst, section 4.6 states the overload rule (receive
       the frame, or report it bad, never a false good one). A bound over
       the filter coefficients with every input at full scale limits the
       cross product to 4,480 (+560 after the shift), so it does not
       rule the clamp out. A branch-and-bound search over every window
       of 13 samples of 6-bit I and Q at 12 taps, with the RTL's
       rounding and 7-bit saturation, found no window that reaches
       either clamp (cross product 4,096 or -4,097). That search was
       run outside the repository. ``make freq-clamp`` (tests/miter)
       now decides the same question with an SMT solver over the RTL's
       integer arithmetic: neither +511 nor -512 is reachable (48 queries
       each side, 13 s), and with the clamp lowered to 200
       (``make freq-clamp-bad``) both sides are reached (+205, -203) and
       replayed in the RTL.
     - Bench run ``+test=overload``: frames at twice full scale with
       the largest carrier offset and a carrier 1 or 2 MHz away, checked
       at the pins. The discriminator stays within -233 and +261, and
       mutant 19 of the chip's draw survives it.
   * - R3-6
     - The track's timing views carried the nominal wires at every
       corner, an ideal clock port and the timer's own single-number
       checks without derates. On the layout of release 1.2 (run R30)
       the chip's slack through them was up to 0.39 ns above flat timing
       on paths into a track and 0.28 ns on paths out of it in
       functional mode, and 0.96 ns on the shift-mode recovery of
       ``rst_n``, whose reset bypasses its synchronizer in test mode.
       Flat timing compared only the worst slack of the whole chip, so it
       passed.
     - serious
     - Fixed in release 1.3. Each view is written from its own corner's
       parasitics, with output arcs over clock slew and load, and with
       setup and hold timed under the chip's derates over clock and data
       slew, in functional and in test mode (doc/plan.rst, section 5.5).
     - ``make flat-timing`` compares the chip's worst paths into and out
       of every track with flat timing at each mode and corner, within
       0.025 ns; ``make flat-timing-bad-view`` fails it with a slow view
       written from minimum-RC parasitics.

4 Surviving mutants
===================

Sign-off's mutant check left five of the chip's 30 mutants and two of its
20 control mutants alive, and four of the track's 30 and three of its 20
control mutants. Each survivor was given three attempts: sign-off's own
proof with a longer time-out (run R20), a miter of the clean and the
mutated RTL with a trace search and a proof (``make miter``,
tests/miter), and directed bench cases. Sign-off's proofs run under a CPU
limit of 20 s that ``patience`` does not raise, and no chip survivor was
decided by them. A mutant proved equal here still counts as a survivor
in sign-off's score.

Release 1.4 gates the clock of every unit, and sign-off's mutant draw
changed with the gated RTL. It catches 25 of the chip's 30 mutants (the
bar is 26) and leaves control mutants 91 and 107 alive. Chip mutants 0,
10 and 91 are the same changes as in release 1.3, and chip 28 is release
1.3's chip 27. Chip mutants 2 and 15 and control mutant 107 are new.
Release 1.3's chip mutants 7 and 19 are no longer drawn, and the numbers
7 and 19 now name other mutants, which the testbench catches. The miter
checks of release 1.4 model each clock gate as a clock enable, as the
gating proofs do.

On the track, release 1.4's draw catches 25 of 30 mutants with the chip
testbench (the bar is 26) and 15 of 20 control mutants. The track reset
testbench (tests/track_resets), an extra bench of the track's sign-off,
catches mutants 11 and 29 as well, which takes the track to 27 of 30
outside a release run, where extra benches do not count. Track mutants 21, 22 and 30 and control
mutant 97 are release 1.3's track 22, 23 and 31 and control 96, and
control mutants 91 and 94 are unchanged. Track mutants 11 and 29 and
control mutants 95 and 103 are new, and release 1.3's track 30 is not in
the draw. The miter starts from all-zero state, which is the reset value
of every register that a new mutant loses, so its checks show a lost
reset only through a later reset and cover no other power-up value.

On the RTL with the repairs of the first downlink refresh, the host
nibble capture and the track outputs at a track reset, and with the
testbench runs records, clockstop and launch, the chip's draw catches 27
of 30 mutants and 19 of 20 control mutants (run R41). Chip mutants 0, 2
and 10 and control mutant 91 survive. Mutant 15 is caught, and mutant
28's register no longer exists. The track's draw catches 26 of 30 with
the track reset testbench and 24 of 30 with the chip testbench alone,
and leaves mutants 14, 20, 21 and 29 (run R42).

The answer for each survivor is given in the following table. "Undecided"
means that the PDR proof ran into its 600 s limit and that the BMC found
no difference up to the depth given.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Survivor
     - Change
     - Miter (tests/miter)
     - Bench and answer
   * - chip 0
     - ``u_track5.u_reset_sync.stage1_q`` never reset: the track's
       reset ends one cycle early after each ``cfg_reset`` or ``rst_n``
       release.
     - At track scope with free inputs, a UL_CLOSE event one cycle after
       the release gives an early no-frame verdict (depth 5). Under the
       chip's rule that no event reaches a track until ``TRACK_RESET``
       has been low for three cycles: undecided. Release 1.4: the same
       trace and the same undecided proof.
     - Track resets at every sclk phase (resets, radioerr, restart)
       catch nothing, since ``slot_sched`` and ``pd_mover`` never address
       a track in its first three cycles. Open, no pin trace known.
   * - chip 7
     - ``u_track5.u_mbist_collar.address`` never reset.
     - Proved equal at collar scope with free inputs (PDR, 2 s).
     - Equal: the address is loaded at every start. Not drawn in release
       1.4, whose draw changed with the gated RTL.
   * - chip 10
     - ``u_track2.u_slot_buf.ren`` stuck at 1: A_REN high during writes.
     - With free inputs ``buf_rdata`` differs outside a read's
       ``buf_ack`` (depth 8). With the BIST order of ``mbist_ctrl`` and
       ``buf_rdata`` compared only where it is taken: undecided.
       Release 1.4: the same trace, and both proofs undecided.
     - ``pd_mover`` takes ``buf_rdata`` only at a read's ``buf_ack``.
       Open, no pin trace known.
   * - chip 19
     - Bit 7 of ``freq_disc``'s +511 clamp constant inverted.
     - ``make freq-clamp``: neither clamp is reachable at 12 taps.
     - Equal: the overload run stays within -233 and +261. Not drawn in
       release 1.4, whose draw changed with the gated RTL.
   * - chip 27 (28 in release 1.4)
     - ``u_host_link.u_host_rx.capture_valid_q`` never reset: one
       extra 0x0 nibble after each reset of the ``hclk_rx`` domain.
     - Free host: BMC to depth 36 (Yices) and 52 (bmc3), PDR undecided.
       Host idle until READY: PDR undecided. Release 1.4: BMC to depth
       35 (Yices).
     - The extra nibble is the idle value and reaches the decoder while
       it answers READY, so it is dropped. A difference needs a host that
       sends between the answer to the link-reset write and READY, which
       section 7.5 of the interface specification forbids. Open.
   * - chip 2 (release 1.4)
     - ``u_track5.u_timing_rec.stage`` never reset: a point in progress
       runs on through a short track reset.
     - At ``timing_rec`` scope with free inputs, ``soft_value`` differs
       when a reset falls during a point (depth 10). Track scope: BMC to
       depth 15, PDR undecided. ``timing_rec`` under the track's sample
       rules: PDR undecided.
     - The reset clears ``rx_enable``, and no sample reaches
       ``timing_rec`` until ``align``, which clears the point in both
       copies. Open, no pin trace known.
   * - chip 15 (release 1.4)
     - ``u_track4.u_slicer.lead_q[6]`` stuck at 0: the offset leak after
       eight equal bits differs by 8.
     - At slicer scope, eight bits at -20 and then a soft value of -11
       give a different ``bit_value`` (depth 19).
     - ``u_track4`` gets no marginal frame in the testbench. Open.
   * - chip 91 (control)
     - ``hop_plain`` written by every table return of the prefetch.
     - BMC to depth 28, PDR undecided. Release 1.4: BMC to depth 27,
       PDR undecided.
     - ``hop_plain`` is right when the prefetch ends, before any hop load
       reads it. Open.
   * - chip 100 (control)
     - The hop table collar runs on after its checkerboard pass.
     - The 8-word model shows the collar driving the BIST port after its
       pass (depth 169). Full size undecided.
     - Caught by the fourth MBIST of the mbist run, started about 2,050
       cycles after the third one's interrupt: a read in flight at the
       start fails macro 5. Release 1.4 draws it again as control mutant
       100, and the mbist run catches it.
   * - chip 107 (control, release 1.4)
     - ``u_track5.u_slicer`` offset and idle updated at every gated edge,
       not only with ``bit_valid``.
     - At slicer scope, bits at +84, -125 and +7, with each soft value
       held through its ``bit_valid``, give a different ``bit_value``
       (depth 7).
     - ``u_track5`` gets marginal frames only in the radioerr run, and
       none of their verdicts changed. Open.
   * - track 11 (release 1.4)
     - ``u_sync_corr.sync_found`` never reset: a sync word found in the
       cycle in which a reset starts stays flagged through the reset.
     - At ``sync_corr`` scope with free inputs, a reset in the cycle of
       a detection (depth 53). Track scope: PDR undecided.
     - A track reset clears ``rx_enable``, and the first window after it
       follows a receive control word whose ``align`` clears the flag in
       both copies, so no run of the chip testbench reaches it. The track
       reset testbench opens a window before any downlink, which the
       track's ports allow, and fails on the stray bad-CRC verdict.
       Caught outside a release.
   * - track 21 (22 in release 1.3)
     - ``ul_open`` stuck at 1 in the receive window logic.
     - BMC to depth 15.
     - A frame outside a window writes only into the last slot's area,
       after that slot's copy has ended, and gets no verdict. Open.
   * - track 22 (23 in release 1.3)
     - Bit 4 of ``timing_rec``'s +511 clamp constant inverted.
     - BMC to depth 10. No bound like the freq clamp's was made.
     - Open.
   * - track 29 (release 1.4)
     - ``u_slot_buf.center_stage`` never reset: a center access granted
       inside or just before a track reset is still acked.
     - Track scope with free inputs: ``buf_ack`` differs at depth 6.
       With the chip's reset and access rules, ``buf_ack`` compared
       while an access is open and the track is out of reset: BMC to
       depth 25, PDR undecided.
     - ``pd_mover`` ends an access when ``TRACK_RESET`` rises, and no
       request reaches a track in reset or in the two cycles after it,
       so the stray ack is never taken in the chip testbench. The track
       reset testbench resets the track within a center read and fails
       on the ``buf_ack`` during the reset. Caught outside a release.
   * - track 30 (31 in release 1.3)
     - ``start_receive`` inverted as the condition that clears
       ``receive_pending``.
     - BMC to depth 14.
     - The pending path is used only when a downlink ends while a hop
       word is sent or pending, which the frame rules of section 6.2
       exclude. The radio model now checks that a receive word starts at
       the sclk edge where TXD returns low; it does not catch this
       mutant. Open.
   * - track 30 of release 1.3
     - ``chan_filter`` ``product_valid`` stuck at 1.
     - BMC to depth 14.
     - Open in release 1.3. Not in release 1.4's draw, which changed
       with the gated RTL.
   * - track 91 (control)
     - ``chan_filter`` ``align`` stuck at 0 in ``acc_done``.
     - BMC to depth 14.
     - Open.
   * - track 94 (control)
     - Bit 3 of the ``bits_left`` value in ``frame_tx`` inverted.
     - BMC to depth 14, PDR undecided (600 s). The patch reads the
       change as bits_left loaded with its next value, bit 3 inverted,
       when a payload word is requested.
     - Open.
   * - track 95 (control, release 1.4)
     - ``u_chan_filter.filt_valid`` never reset: set in the first cycle
       of a reset that finds it set.
     - At filter scope with free inputs, a reset in the cycle of a
       filter output (depth 20). Track scope: PDR undecided.
     - Only ``freq_disc`` reads it, and ``freq_disc`` is in the same
       reset in that cycle. Open, no pin trace known.
   * - track 97 (control, 96 in release 1.3)
     - ``cfg_reset_q`` never reset.
     - The same early release as chip 0, with the same trace at the
       track's pins.
     - No event reaches a track within three cycles of a reset. Open.
   * - track 103 (control, release 1.4)
     - ``u_mbist_collar.bist_fail`` inverted where it is held: the flag
       changes at every open collar edge without a failing compare.
     - At collar scope a change of ``bist_enable`` alone gives a
       difference (depth 3). Eight-word runs with ``mbist_ctrl``,
       ``MBIST_RESULT`` compared: BMC to depth 224, PDR
       undecided.
     - Every compare of a complete run falls on an edge of one parity,
       so ``MBIST_RESULT`` is the clean one. ``make -f
       tests/miter/miter.mk collar-runs`` gives equal results in ten
       full runs, with and without faults in the array. No testbench
       run can catch it.

5 Clock gating review
=====================

The first text of the clock gating plan (doc/plan.rst, section 10) gave
each gate a single enable, such as "transfer in progress" or "sample
strobe". Its review found the five faults below, each of which would
stop the chip. The proofs are those of ``make gating-proofs``
(tests/gating), which show each gated unit equal at every output to the
same unit of release 1.3 with the gate modelled as a clock enable, and
the bench runs are the locked bench's seven runs, all of which pass on
the gated RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CG-1
     - ``frame_tx`` gated on ``busy`` never sees ``dl_start``, since
       ``busy`` is set by the edge that the gate holds off, and the ACK
       of the hop-and-acknowledge loop arrives while it is idle.
       ``frame_rx`` misses ``ul_open`` and never clears
       ``verdict_valid``, ``rf_ctl`` misses ``sub_end``, ``pd_mover``
       misses ``copy_valid``, and ``cfg_regs`` gated on writes returns
       stale read data.
     - serious
     - Every enable is the OR of every load condition of its registers,
       decoded from their inputs, with the extra cycle of a
       self-clearing pulse. ``frame_tx`` opens on ``dl_start``,
       ``ack_load``, ``refill``, the read handshake and the launch
       strobe while busy or counting; ``cfg_regs`` has a read gate on
       ``reg_read`` beside its register gate.
     - Proved equal: ``frame_tx``, ``frame_rx``, ``rf_ctl``,
       ``pd_mover``, ``cfg_regs``. ``make gating-proofs-bad`` drops
       ``dl_start`` from ``frame_tx``'s enable and the proof fails at
       cycle 4 on ``txd``. Bench runs workload, hostlink and restart
       pass; ``make hop-latency`` gives 4 cycles at worst.
   * - CG-2
     - ``freq_disc`` forms its two products on the edges after
       ``filt_valid``, so with one edge a sample the second product is
       never formed and ``freq_valid`` sticks. ``timing_rec`` and
       ``sync_corr`` need several edges a point and a bit, and an enable
       without ``align`` leaves ``chan_filter`` with the last window's
       fill.
     - serious
     - Each demodulator unit opens on its strobe, ``align`` and every
       pipeline valid bit or sequence step in progress (``second`` and
       ``done`` in ``freq_disc``, ``stage`` and ``loop_update`` in
       ``timing_rec``, ``busy`` in ``sync_corr``).
     - Proved equal: ``rf_rx``, ``freq_disc``, ``slicer``,
       ``sync_corr``. Undecided: ``chan_filter`` (no difference to
       depth 23) and ``timing_rec`` (depth 9), whose multipliers slow
       the search. Bench runs workload, radioerr and overload pass at
       15 cycles a sample.
   * - CG-3
     - A memory port gated on a pending access loads the macro enable
       and the first read tag at the grant edge and then shuts, so the
       ack never rises, the macro enable stays high, and the capture
       register misses its edge.
     - serious
     - Each memory port and the slot buffer's port open on the request,
       the enable registers and every read tag in flight. The 256
       capture registers stay on the free-running clock, and no gate
       drives a macro clock pin.
     - Proved equal: ``mem_port`` at both sizes, ``slot_buf``. Bench
       runs workload and mbist pass.
   * - CG-4
     - ``mbist_ctrl`` gated on its run state never accepts the start.
       A collar's ``sram_bist_en`` falls two edges after
       ``bist_enable``, when the run state has already fallen, so
       ``A_BIST_EN`` stays high. ``cfg_regs`` never clears
       ``cfg_mbist_start`` and never records the done pulse.
     - serious
     - ``mbist_ctrl`` opens on ``cfg_mbist_start``, its run state and its
       done and refused pulses. Each collar opens on its start, its run
       state, every read stage in flight and whenever ``bist_enable``
       and ``sram_bist_en`` differ, which covers both changes of
       ``A_BIST_EN``. ``cfg_regs`` opens on the start, the done and
       refused pulses and its other status sources.
     - Proved equal: ``mbist_ctrl``, ``mbist_collar``, ``cfg_regs``.
       Bench runs mbist (four runs, 10,263 cycles) and restart pass.
   * - CG-5
     - ``slot_timer``'s countdowns gated on events never reach zero, so
       the schedule stops in the first uplink slot, and the packet
       decoder's idle counter must count 256 cycles with ``hclk_rx``
       stopped.
     - serious
     - The slot timer's step, countdowns and cycle counter, the packet
       decoder's state and its stall counter stay on the free-running
       clock. Only the timing registers taken at run start and cycle
       end are gated.
     - Proved equal: ``slot_timer``, ``slot_sched``,
       ``packet_decoder``, ``packet_builder``, ``table_prefetch``,
       ``host_link``. Bench runs hostlink and restart pass.

The track as a whole, whose own gates hold the ``sch_`` and ``buf_``
port registers, did not decide in the miter's limit (no difference to
depth 32). Its ``buf_`` bank loaded on ``buf_req`` in release 1.3 too,
and each ``sch_`` field is read only behind its strobe.
