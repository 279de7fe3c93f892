.. ======================================================================
.. integration.rst: hand-off views and integration notes
.. ======================================================================

=============================
Moorhen-BB integration notes
=============================

1 Hand-off views
================

The chip is the whole product, so the hand-off is the chip's GDS with its
seal ring and fill, together with the views that package, board and test
engineering need. The track partition's views are handed over as the chip
build reads them. ``make handoff`` writes every view into
``build/handoff/moorhen_bb/`` and ``build/handoff/track/`` from the
databases and sign-off results that ``make signoff`` leaves in
``build/moorhen_bb``, ``build/track`` and ``build/signoff``. It rebuilds
nothing, and the variables ``HANDOFF_CHIP``, ``HANDOFF_TRACK``,
``HANDOFF_SIGNOFF`` and ``HANDOFF_OUT`` point it at another build. The
package pin list with its bond order is doc/pads.rst (Section 2).

1.1 Views
---------

The views and the targets that build their sources are listed below. Each
file name is given relative to ``build/handoff``.

==================  ============================================  ==============================================  =======================
View                File                                          Made from                                       Source target
==================  ============================================  ==============================================  =======================
Chip GDS            moorhen_bb/moorhen_bb.gds                     copy of ``final.gds``, with seal ring and fill  chip-final
Chip LEF abstract   moorhen_bb/moorhen_bb.lef                     ``write_abstract_lef`` on ``final.odb``, every  chip-final
                                                                  layer in use blocked whole
Chip Liberty        moorhen_bb/moorhen_bb_{slow,typ,fast}.lib     ``write_timing_model`` on ``final.odb``, one    chip-final, signoff
                                                                  corner a session (Section 1.3)
Chip netlist        moorhen_bb/moorhen_bb.v                       copy of ``final.v``, without fill cells         chip-final
Chip parasitics     moorhen_bb/moorhen_bb_{slow,typ,fast}.spef    copies of sign-off's extraction                 signoff
Chip constraints    moorhen_bb/moorhen_bb_{func,mbist,shift}.sdc  ``constraints/moorhen_bb/MODE.sdc``, flattened  committed
                                                                  (Section 1.4)
Scan chain order    moorhen_bb/scan_chains.txt                    both levels' ``final.odb`` (Section 1.5)        chip-final, track-final
Track GDS           track/track.gds                               copy of ``final.gds``                           track-final
Track LEF abstract  track/track.lef                               copy of ``track.lef``                           track-final
Track Liberty       track/track_{slow,typ,fast}.lib               copies of the views that the chip reads         track-final
Track netlist       track/track.v                                 copy of ``final.v``, without fill cells         track-final
Track parasitics    track/track_{slow,typ,fast}.spef              copies of sign-off's extraction                 signoff
Track constraints   track/track_{func,mbist,shift}.sdc            ``constraints/track/MODE.sdc``, flattened       committed
Manifest            MANIFEST                                      every file above (Section 1.6)                  handoff
==================  ============================================  ==============================================  =======================

1.2 Corners and SRAM models
---------------------------

The Liberty and parasitics views come at the three corners of sign-off,
which are given in the following table. The scale of the parasitics is
the capacitance factor (``C_UNIT``) of sign-off's extraction.

======  ===============  ===============  ======================
Corner  Cells and pads   SRAMs            Parasitics
======  ===============  ===============  ======================
slow    1.08 V, 125 C    1.08 V, 125 C    capacitance x 1.12
typ     1.20 V, 25 C     1.20 V, 25 C     nominal
fast    1.32 V, -40 C    1.32 V, -55 C    capacitance x 0.88
======  ===============  ===============  ======================

The kit characterizes both SRAM macros at all three corners, so no view
rests on a typical-only SRAM model. The fast corner takes the SRAMs at
-55 C, the nearest that the kit has to -40 C, so the SRAM timing in the
fast views is an estimate for -40 C. The SRAMs enter the LEF abstracts
through the kit's LEF abstract of each macro, which is blocked whole in
both abstracts, and the GDS files carry the kit's full SRAM layout. The
netlists instantiate the macros, whose simulation model is the kit's.

The track's Liberty views are those that the chip build and the chip's
sign-off read. Each is written by the track flow from the track's own
extraction of its corner, which equals sign-off's (the same total net
capacitance at every corner), so the slow view carries maximum RC and the
fast view minimum RC. Output arcs are tables over the slew at the clock
pin and the load, and setup and hold arcs are tables over clock and data
slew that include the chip's 5% derates, with a second set for test mode
under a ``when`` condition on ``test_mode``. Plan section 5.5 gives the
method and the tolerance to which flat timing holds the chip's paths
across the track pins. The track's parasitics files are sign-off's
extraction at each corner.

1.3 Chip timing views
---------------------

Each chip Liberty view is written from the routed database, the Liberty
files of sign-off at its corner and sign-off's parasitics of that corner.
The constraints are the flattened func constraints (Section 1.4) less
their 29 ``set_driving_cell`` commands, because a board driver on a port,
the clock pins included, would be folded into every arc of the view. The
model writer sets the port delays, the board load and the derates aside
by itself. The generated clocks are deleted before the model is written,
because OpenSTA gives a port that carries a generated clock an arc from
itself, which Liberty readers reject. ``sclk[1:0]`` and ``hclk_tx`` are
therefore outputs timed from the rising edge of ``clk``. The output arcs
are tables over a load of 1 to 15 pF. The views describe the func mode,
whose constraints the mbist mode shares, and no view is written for the
shift mode.

1.4 Constraints
---------------

Each mode's constraints are read as sign-off reads them, at the slow
corner with sign-off's parasitics and the built clock tree, and written
back by OpenSTA as plain SDC commands. The hand-off files therefore need
none of the files that the mode files source. They start with
``set_units -time ns -capacitance pF``. The track's port delays refer to
the clock pin of the register nearest the mean clock arrival, which
sign-off chooses at every corner, and the hand-off files hold the choice
of the slow corner.

On the databases of run R14 every flattened file holds the same commands
as the constraints that sign-off applied at the slow corner, and gives
the same slack as the mode files it came from. The slack at the slow
corner is listed in the following table.

==========  ======  ================  ===============
Level       Mode    Setup WNS (ns)    Hold WNS (ns)
==========  ======  ================  ===============
moorhen_bb  func    +0.115            +0.024
moorhen_bb  shift   +20.514           +0.024
track       func    +0.741            +0.183
track       shift   +12.776           +0.183
==========  ======  ================  ===============

1.5 Scan chain order
--------------------

``flow/handoff/scan_order.py`` traces every chain back from its scan-out
pin through the output pad, the test-mode select, buffers, delay cells,
inverters and scan flip-flops to its scan-in pin. Where the chain leaves a
track, the segment's order is traced in the track's own database and
spliced in, and the select is resolved with ``test_mode`` and ``scan_en``
held at 1. ``scan_chains.txt`` has one section per chain with every
flip-flop in shift order, its segment (``u_trackN.K`` for ``scan_in[K]``
to ``scan_out[K]`` of a track, or ``chip``) and its inversion from the
scan-in pin. The trace must agree with the stitching reports of both
levels in segments, length and order, and the target stops otherwise. On
run R14 the chains hold 1,832, 1,832, 1,832 and 1,831 flip-flops with no
inverter on any chain.

1.6 Manifest and input checks
-----------------------------

``MANIFEST`` lists every hand-off file with its size in bytes, its SHA-256
and the commit of the checkout (``git rev-parse HEAD``, with ``-dirty``
when a tracked file is changed or an untracked file is present). Its
header gives the sign-off verdict of each level.

Before anything is written, ``make handoff`` stops with a plain message
when an input is missing, or when a database, GDS, track view or mode
constraint file differs from the one whose SHA-256 sign-off recorded in
its ``report.json``. The manifest is deleted first and written last, so a
run that stops leaves none. ``make handoff-bad`` shows the stops on three
damaged inputs: a missing chip build, a chip database that differs from
the signed-off one, and two flip-flops swapped in the chip's stitching
report.

On the databases of run R14, ``make handoff`` took about one minute with
two threads.

2 Pads
======

The pad order of every edge is fixed by flow/moorhen_bb/pads.csv, which
the pad ring script reads and the floorplan check holds the layout to.
The north and south edges run west to east and the east and west edges
run south to north. Every edge has one VDD/VSS core pair and one
IOVDD/IOVSS pair. The signal pads are sg13g2_IOPadIn for inputs and
sg13g2_IOPadOut16mA for outputs, each with a 70 um bond pad. The package
pin list of the LQFP-80, with the bond order and the bond pad centres of
the routed chip, is generated into doc/pads.rst by ``make pad-list``.

3 Track partition
=================

The track is hardened once and placed five times, in R0 (tracks 1 to 3)
and MX (tracks 4 and 5). It has its signal pins on Metal4, the ``rf_`` pins
on its outer edge and every other pin on its inner edge, and its supply
pins as TopMetal1 straps, which the chip's TopMetal2 straps join. The
track's Liberty views are written from the routed database, one corner in
each session from that corner's parasitics and without a driving cell, so
the fast view carries the fast clock-to-output. Every partition port is registered inside the
track. The track's clock latency from its clk pin to its registers is
about 1.50 ns at the slow corner through its gate trees (1.42 to
1.61 ns, run R42), and its slot buffer is clocked from the root of the
gates' tree.

4 Clocks and resets
===================

``clk`` is the only clock of the core. The forwarded clocks leave three
clock gates that are placed beside their pads, and the ``hclk_rx`` domain
holds only the write side of the FIFO, whose entries capture
``host_rxd`` directly, also by its pads. ``rst_n`` is asserted asynchronously and released by a
two-stage synchronizer in each domain. In test mode every reset follows
the pin.

Every unit's registers are clocked through a clock gate of their own
(doc/plan.rst, section 10), an ``sg13g2_slgcp_1`` with ``scan_en`` on its
test enable. The track holds 13 gates and the chip level 16 besides the
three forwarded-clock gates, listed below. No gate drives a macro clock
pin, no gate lies behind another, and the 256 SRAM read capture registers,
the synchronizers, the slot timer's counters and the packet decoder's
state stay on the free-running clock. The clock tree builds a tree behind
each gate, and the track's views carry the resulting latency.

=======  ====================================================================
Level    Gates (instance of each ``clock_gate``)
=======  ====================================================================
track    ``u_rf_rx``, ``u_chan_filter``, ``u_freq_disc``, ``u_timing_rec``,
         ``u_slicer``, ``u_sync_corr``, ``u_frame_rx``, ``u_frame_tx``,
         ``u_rf_ctl``, ``u_slot_buf`` and ``u_mbist_collar`` (each
         ``u_clock_gate``), ``u_sch_port_gate``, ``u_buf_port_gate``
chip     ``u_pd_mover.u_unit_gate``, ``u_cfg_regs.u_register_gate``,
         ``u_cfg_regs.u_read_gate``, ``u_mbist_ctrl.u_control_gate``,
         ``u_slot_sched.u_schedule_gate``,
         ``u_slot_sched.u_prefetch.u_prefetch_gate``,
         ``u_slot_sched.u_timer.u_timing_gate``,
         ``u_host_link.u_decoder`` receive, buffer and execution gates,
         ``u_host_link.u_builder.u_sequence_gate``, and in each of
         ``u_hop_table``, ``u_pimg_in`` and ``u_pimg_out`` the
         ``u_port_gate`` and the collar's ``u_clock_gate``
=======  ====================================================================

5 Known limits of this release
==============================

Release 1.4 with its three RTL repairs passes sign-off at both levels in
run R42. At a release run the chip passes and the track fails on its
mutant score alone. The limits that an integrator must know are these.

=====================================  ==============================================
Limit                                  Figure (run R42)
=====================================  ==============================================
mutant scores                          track 26 of 30 (24 by the chip testbench
                                       alone, which a release counts), chip 27 of
                                       30 (design review section 4)
setup and hold, chip                   +0.612 ns and +0.033 ns
setup and hold, track                  +0.107 ns and +0.044 ns
gated units not proved                 ``chan_filter``, ``timing_rec`` and the
                                       track as a whole, undecided (tests/gating)
radio outputs, chip's share            11.57 of 14.85 ns at the slow corner
run start                              about 2,200 cycles longer with five tracks
                                       out of reset, for the record refreshes
                                       (interface section 6.1)
fast-corner SRAM timing                the kit's -55 C view stands in for -40 C
ATPG                                   no pattern set; scan checked by a flush test
=====================================  ==============================================
