.. ======================================================================
.. r9_track_signoff.rst: track with chip-sized output drivers, sign-off
.. ======================================================================

=========================================
R9 and R12 Track sign-off with --record
=========================================

Run R9 rebuilt the track from synthesis to GDS after one change, and ran
the full sign-off with ``--record``, which wrote the track's rows of
runs/signoff.csv.

Change. Chip run R8 read 0.31 to 0.39 pF of chip wire on the track's
``buf_rdata`` pins, and 3.7 ns from the track's clock pin to them, while
the track's port buffers had been sized for 0.02 pF. The track's SDC and
its sign-off port entry now load every output with 0.35 pF, so repair
sizes the port buffers for the wire to the chip's centre. The timing
views are written without the load, and their output arcs are tables
over it.

The flow's own figures after routing were these.

::

   func setup WNS slow (ns)     0.842
   func hold WNS fast (ns)      0.041
   standard cells               7936
   standard-cell area (um2)     130399.1
   utilization (%)              56.8
   router violations            0

The sign-off verdict was FAIL on three checks: mutants (below), and
gatesim and record, whose only items were pending rows that no longer
failed. Both rows were removed. Every other check passed.

====================  ==============================================
Check                 R9 figure
====================  ==============================================
setup, slow           +0.741 ns (func and mbist), shift +12.776 ns
hold                  +0.043 ns fast, +0.183 ns slow
clock slew, typical   35.3 ps (at most 150)
port skew             34.8 ps slow (at most 500)
gatesim               synthesis and final netlists, five runs, seeds
                      1 to 3 and all-ones: pass
coverage              97.7 % lines, 97.3 % branches
mutants               25 of 30 (at least 26), control 17 of 20 (85 %)
DRC                   0 markers, 862 rules
LVS                   pass, 21,549 instances, 8,056 nets, 135 ports
IR drop               0.037 % (0.44 mV) on VSS, 8.46 mW
====================  ==============================================

The five surviving mutants of R9, all in the bench's track instance, are
these.

* reset_sync.sv:27, ``rst_n`` inverted in ``test_mode ? rst_n : stage2_q``
* frame_rx.sv:65, ``ul_open`` stuck at 1 in the window register's logic
* timing_rec.sv:108, bit 4 of the +511 clamp value inverted
* chan_filter.sv:210, ``product_valid`` stuck at 1
* rf_ctl.sv:60, ``start_receive`` inverted where ``receive_pending`` clears

Run R12 repeated the full sign-off with ``--record`` on the same layout
after the bench's resets run gained a test-mode pulse while the schedule
runs (interface section 11). The first survivor above then failed
(track 1 on hop 00, expected 22), and the track signed off.

::

   SIGNOFF PASS track: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

Mutants were 26 of 30 (two others proved equivalent and replaced in the
draw), control 17 of 20. The four survivors left are the window, clamp,
product_valid and start_receive mutants above. None can change a pin:
the window's found flag clears at every UL_OPEN, the clamp's input stays
under about 320 with 12 taps, the filter's align strobe never meets the
product cycle it guards, and a hop word always starts after the last
UL_CLOSE. Every other figure equals R9's, and runs/signoff.csv was
written again with the same values.
