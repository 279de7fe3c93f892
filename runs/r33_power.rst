.. ======================================================================
.. r33_power.rst: workload power by unit and kind, run R33
.. ======================================================================

==========================================
R33 Workload power by unit and kind
==========================================

1 Method
========

Sign-off's power check (run R33, e976de2, typical corner 1.20 V and
25 C, func mode, the bench's workload on the final netlist at 8.51 ns)
gives 75.107 mW for the chip, with each track counted at the 8.457 mW of
the track's own run ("each track counts with the 8.457 mW of its own
run"). ``make power-by-unit POWER_RUN=R33``
(tests/power_breakdown/power_by_unit.py) sums sign-off's
power/instances.tsv of each level by unit and kind, and fails unless the
sum equals sign-off's total within 0.1%. A register counts to its unit
by name, a logic cell to the unit whose registers it feeds (as in
``make cells-by-unit``), and every clock buffer to the clock tree. The
design was not changed for this record. Its figures are the same as
release 1.2's within 0.2% (74.97 mW in R28).

Sign-off's own lines, chip and track::

    moorhen_bb: clock_power 11.563, combinational_power 0.198, internal_power 19.641,
      leakage_power 0.004, macro_power 42.289, pad_power 9.690, power 75.107,
      sequential_power 11.367, switching_power 13.176
    track: clock_power 3.256, combinational_power 0.318, internal_power 6.870,
      leakage_power 0.002, macro_power 0.000, pad_power 0.000, power 8.457,
      sequential_power 4.883, switching_power 1.585

2 By kind
=========

Both levels together, the five tracks at 8.457 mW each, are shown below
in mW.

================  ===========  ==========  ==========  =======
Kind              Chip level   One track   Total       Share
================  ===========  ==========  ==========  =======
clock tree        11.563       3.256       27.843      37.1%
registers         11.367       4.883       35.782      47.6%
logic             0.198        0.318       1.788       2.4%
SRAMs             0.003        0.0002      0.004       0.0%
pads              9.690        0           9.690       12.9%
total             32.821       8.457       75.107      100.0%
of which leakage  0.0043       0.0017      0.013       0.0%
================  ===========  ==========  ==========  =======

3 By unit
=========

The chip level, without the five tracks, is split as follows (mW).

==================================  ===========
Unit                                Power
==================================  ===========
clock tree of the chip level        11.563
pads                                9.690
``u_slot_sched``                    4.023
``u_host_link``                     2.647
``u_pd_mover``                      1.775
``u_hop_table`` (port and SRAM)     0.700
``u_pimg_out`` (port and SRAM)      0.692
``u_cfg_regs``                      0.688
``u_pimg_in`` (port and SRAM)       0.687
``u_mbist_ctrl``                    0.239
``u_clk_rst``                       0.106
``u_pad_ring`` (ties)               0.012
==================================  ===========

One track is split as follows (mW). The five tracks are alike in
sign-off, which counts each with the track's own run.

==================================  ===========
Unit                                Power
==================================  ===========
clock tree of the track             3.256
``u_chan_filter``                   1.398
``u_timing_rec``                    0.741
``u_frame_tx``                      0.468
``u_slot_buf`` (port and SRAM)      0.436
``u_frame_rx``                      0.390
``u_mbist_collar``                  0.388
track top level                     0.362
``u_freq_disc``                     0.311
``u_sync_corr``                     0.208
``u_slicer``                        0.183
``u_rf_ctl``                        0.166
``u_rf_rx``                         0.138
``u_reset_sync``                    0.013
==================================  ===========

The eight SRAMs draw 0.2 to 2.0 uW each (``u_pimg_out`` 1.96 uW), since
the kit's views give about 4 to 6 pJ per enabled clock edge and an SRAM
is enabled in under 1% of cycles. What stands against each memory in the
tables is its port's registers, clocked in every cycle.

4 Activity in idle cycles
=========================

``make activity`` (tests/activity) counts, in the bench's workload run on
the RTL, the clk cycles in which each signal is high: 350,450 cycles
from the first clk edge after the core reset to the end of the test
(build/activity/activity.txt). The run is the test that sign-off's power
check runs on the netlist. Its length was not compared with sign-off's
run, which also counts about 22 reset cycles.

Every register of both levels and both SRAM clock pins are clocked by
the ungated ``clk`` in every cycle. The only clock gates are the three
forwarded clocks' (``u_sclk0_gate``, ``u_sclk1_gate``,
``u_hclk_tx_gate``), which are open in every cycle after reset. The
``hclk_rx`` domain runs at 25 MHz through a mux. The clock tree and the
registers therefore draw 85% of the power whether or not their unit has
work. The fractions of cycles with work are given in the following table.

=====================================  =================  ==========
Unit, signal                           Fraction           Clocked
=====================================  =================  ==========
receive chain, ``rx_enable``           0.589              1.0
``chan_filter`` busy                   0.589              1.0
demodulator input strobe               0.039 (1 in 25)    1.0
``timing_rec`` interpolator busy       0.060              1.0
``slicer`` input strobe                0.005              1.0
``sync_corr`` correlating              0.160              1.0
``frame_rx`` uplink window             0.29 to 0.33       1.0
``frame_tx`` busy                      0.330              1.0
``rf_ctl`` control word shifting       0.001              1.0
``slot_sched`` schedule running        0.921              1.0
``table_prefetch`` busy                0.001              1.0
``pd_mover`` record transfer           0.018              1.0
``packet_decoder`` packet in progress  0.954              1.0
``packet_builder`` packet send         0.583              1.0
``mbist_ctrl`` busy                    0                  1.0
=====================================  =================  ==========

Each SRAM is enabled in the fractions of cycles below, and its port
registers are clocked in every cycle. No BIST port was selected.

===================  ========  ========  ========
SRAM                 Enabled   Read      Write
===================  ========  ========  ========
slot buffer, each    0.0008    0.0003    0.0005
``u_hop_table``      0.0011    0.0008    0.0003
``u_pimg_in``        0.0090    0.0080    0.0010
``u_pimg_out``       0.0089    0.0041    0.0047
===================  ========  ========  ========

Clock gating by unit is therefore the largest saving open to a later
release: ``chan_filter`` alone draws 1.40 mW a track and works in 59% of
cycles, ``mbist_ctrl`` and the five collars (0.24 and 5 x 0.39 mW) never
work in the workload, and the SRAM ports' registers (about 0.7 mW each
at the center) change only on an access.

5 Not checked
=============

* The split of a logic cell between units follows connectivity. Logic
  that feeds several units counts to the one it is fed from, or as
  shared (0.000 mW here).
* Sign-off's activity comes from a run without cell delays, so glitch
  power is left out (sign-off's note).
* The tracks are alike in sign-off. Their own activity differs a little
  (``frame_rx`` window 0.292 to 0.329), which sign-off does not resolve.
* The fractions are from the RTL, not the netlist that sign-off ran.
