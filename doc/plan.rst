.. ======================================================================
.. plan.rst: design plan, floorplan, clocking and budgets of Moorhen-BB
.. ======================================================================

==========================
Moorhen-BB design plan
==========================

1 Design
========

Moorhen-BB is the baseband of a five-track IO-Link Wireless master in
IHP SG13G2. Each track takes 6-bit I/Q samples from its own 2.4 GHz radio,
demodulates 1 Mb/s GFSK, checks and stores uplink frames, and sends
downlink frames on the radio's TXD pin. A slot scheduler walks every 5 ms
cycle through its sub-cycles for all tracks from one hop and device
table. A process-data mover copies frames between the tracks' slot
buffers and two process images, which the host reads and writes over a
4-bit link. The core clock ``clk`` runs at 117.5 MHz (8.51 ns). The ports,
registers, packets and frames are specified in the Moorhen-BB interface
specification (doc/interface.rst).

The design has two levels. The chip level ``moorhen_bb`` holds the pad
ring, the center units and the three center SRAMs, and places five
instances ``u_track1`` to ``u_track5`` of the hardened partition
``track``. Every partition port is registered inside the partition.

The track's units are listed below in the order of its data path.

=============  ==============================================================
Unit           Function
=============  ==============================================================
rf_rx          captures the three nibbles of a sample on the capture strobe
               and assembles I and Q
chan_filter    complex FIR of ``TAPS`` fixed taps on ceil(4 x TAPS / 15)
               shared multipliers (5 at the planned 16 taps)
freq_disc      cross-product discriminator on one shared multiplier
timing_rec     Farrow interpolator, timing error detector, loop filter and
               NCO, one soft bit per bit
slicer         hard decision with offset removal
sync_corr      32-bit sync-word correlator with a Hamming-distance threshold
frame_rx       dewhitening, deframing and CRC, writes uplink frames, gives
               a verdict at every ``UL_CLOSE``
frame_tx       reads the downlink records, adds the CRC, whitens, drives TXD
rf_ctl         hop holding register and the serial control word on ``ctl``
slot_buf       wrapper of the 256x32 slot buffer with its arbiter
mbist_collar   March engine and comparator at the slot buffer's pins
=============  ==============================================================

The chip level's units are these.

=============  ==============================================================
Unit           Function
=============  ==============================================================
clk_rst        phase counter, forwarded-clock gates, reset synchronizers,
               test clock mux
host_link      ``hclk_rx`` capture, asynchronous FIFO, packet decoder and
               transmit packet builder
cfg_regs       slot timing, track configuration, MBIST and interrupt status
slot_sched     cycle and sub-cycle timers, slot sequencers, table prefetch,
               hop and ACK select, retry state, table arbiter
pd_mover       uplink copies into the input image and downlink refreshes
               from the output image, one whole record at a time
mbist_ctrl     starts all eight collars together, collects done and fail
=============  ==============================================================

The eight SRAMs are the kit's single-port macros with a BIST port. Five
256x32 slot buffers sit in the tracks, and the 256x32 hop and device table
and the two 512x32 process images sit at the chip level.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Every register of the design is clocked by ``clk`` or by ``hclk_rx``. The
forwarded clocks are outputs only, made by clock gates in ``clk_rst`` from
the phase counter. The clocks are listed below.

=========  =========  ==========  =============================================
Clock      Frequency  Period      Source
=========  =========  ==========  =============================================
clk        117.5 MHz  8.51 ns     ``clk`` pad, board oscillator
sclk[1:0]  23.5 MHz   42.55 ns    clk / 5 to the radios, high for two cycles
hclk_tx    23.5 MHz   42.55 ns    clk / 5 to the host, in step with ``sclk``
hclk_rx    25 MHz     40 ns       ``hclk_rx`` pad, asynchronous to ``clk``
=========  =========  ==========  =============================================

All three forwarded clocks rise at the ``clk`` edge at which the phase
counter becomes 0. The only crossing between the domains is the host
receive FIFO with its reset and status flags.

2.2 Resets
----------

The reset pin ``rst_n`` is asserted asynchronously and released through a
two-stage synchronizer in each domain. The resets and their reach are
these.

===========  =====================================  ==========================
Reset        Reaches                                Leaves running
===========  =====================================  ==========================
rst_n        the whole chip                         nothing
link reset   ``hclk_rx`` domain and the FIFO        the ``clk`` domain
track reset  one track's functional logic           ``phase``, the collars,
                                                    the other tracks
===========  =====================================  ==========================

No port accepts a transfer while the logic behind it is in reset. A track
in reset takes ``rf_txd`` and ``rf_ctl`` low at the next launch strobe,
gives no verdicts and never answers ``buf_req``, and a track reset ends
any ``pd_mover`` transfer with that track.

2.3 Modes
---------

The three modes are set by two pins. Their names are the mode names of the
constraints.

======  ======================  ==========  =================================
Mode    Pins                    clk period  Notes
======  ======================  ==========  =================================
func    test_mode 0, scan_en 0  8.51 ns     ``A_BIST_EN`` = 0 on all macros
mbist   test_mode 0, scan_en 0  8.51 ns     started by a host packet,
                                            ``A_BIST_EN`` = 1 on all macros
shift   test_mode 1             40 ns       scan chains on radio pins,
                                            ``scan_en`` free
======  ======================  ==========  =================================

In test mode the ``hclk_rx`` domain is clocked from ``clk`` through the
test clock mux, the reset synchronizers are bypassed from ``rst_n``, and
``scan_en`` holds every clock gate open. The shift-mode constraints
therefore treat both domains as one synchronous clock and leave
``scan_en`` without case analysis, so that shift and capture paths are
both timed. No functional crossing exception applies in that mode.

3 Pads and pin order
====================

Sixty-four pads are bonded, sixteen on each edge. Each edge has one core
supply pair (``VDD``, ``VSS``) in its middle and one I/O supply pair
(``IOVDD``, ``IOVSS``) at its ends. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. Each track's pins face the track, the
host link sits on the west edge by ``host_link``, the clock, reset and
test pins sit by ``clk_rst`` at the south end of the east edge, and track
3's pins sit at its north end by the channel that carries their wires.

The pad order is listed below. Positions run west to east on the north
and south edges and south to north on the east and west edges, and the
pad ring script reads the same order from flow/moorhen_bb/pads.csv. The
last column gives the scan function in test mode.

=====  ========  ============  ======================  =============
Edge   Position  Signal        Cell                    Test mode
=====  ========  ============  ======================  =============
north  1         IOVDD         sg13g2_IOPadIOVdd
north  2         rf1_rxd[0]    sg13g2_IOPadIn          scan input 1
north  3         rf1_rxd[1]    sg13g2_IOPadIn
north  4         rf1_rxd[2]    sg13g2_IOPadIn
north  5         rf1_rxd[3]    sg13g2_IOPadIn
north  6         rf1_txd       sg13g2_IOPadOut16mA     scan output 1
north  7         rf1_ctl       sg13g2_IOPadOut16mA
north  8         VDD           sg13g2_IOPadVdd
north  9         VSS           sg13g2_IOPadVss
north  10        rf2_rxd[0]    sg13g2_IOPadIn          scan input 2
north  11        rf2_rxd[1]    sg13g2_IOPadIn
north  12        rf2_rxd[2]    sg13g2_IOPadIn
north  13        rf2_rxd[3]    sg13g2_IOPadIn
north  14        rf2_txd       sg13g2_IOPadOut16mA     scan output 2
north  15        rf2_ctl       sg13g2_IOPadOut16mA
north  16        IOVSS         sg13g2_IOPadIOVss
east   1         IOVDD         sg13g2_IOPadIOVdd
east   2         test_mode     sg13g2_IOPadIn
east   3         scan_en       sg13g2_IOPadIn
east   4         rst_n         sg13g2_IOPadIn
east   5         sclk[1]       sg13g2_IOPadOut16mA
east   6         clk           sg13g2_IOPadIn
east   7         sclk[0]       sg13g2_IOPadOut16mA
east   8         VDD           sg13g2_IOPadVdd
east   9         VSS           sg13g2_IOPadVss
east   10        rf3_rxd[0]    sg13g2_IOPadIn
east   11        rf3_rxd[1]    sg13g2_IOPadIn
east   12        rf3_rxd[2]    sg13g2_IOPadIn
east   13        rf3_rxd[3]    sg13g2_IOPadIn
east   14        rf3_txd       sg13g2_IOPadOut16mA
east   15        rf3_ctl       sg13g2_IOPadOut16mA
east   16        IOVSS         sg13g2_IOPadIOVss
south  1         IOVDD         sg13g2_IOPadIOVdd
south  2         rf4_rxd[0]    sg13g2_IOPadIn          scan input 3
south  3         rf4_rxd[1]    sg13g2_IOPadIn
south  4         rf4_rxd[2]    sg13g2_IOPadIn
south  5         rf4_rxd[3]    sg13g2_IOPadIn
south  6         rf4_txd       sg13g2_IOPadOut16mA     scan output 3
south  7         rf4_ctl       sg13g2_IOPadOut16mA
south  8         VDD           sg13g2_IOPadVdd
south  9         VSS           sg13g2_IOPadVss
south  10        rf5_rxd[0]    sg13g2_IOPadIn          scan input 4
south  11        rf5_rxd[1]    sg13g2_IOPadIn
south  12        rf5_rxd[2]    sg13g2_IOPadIn
south  13        rf5_rxd[3]    sg13g2_IOPadIn
south  14        rf5_txd       sg13g2_IOPadOut16mA     scan output 4
south  15        rf5_ctl       sg13g2_IOPadOut16mA
south  16        IOVSS         sg13g2_IOPadIOVss
west   1         IOVDD         sg13g2_IOPadIOVdd
west   2         host_irq      sg13g2_IOPadOut16mA
west   3         host_sync     sg13g2_IOPadOut16mA
west   4         host_txd[3]   sg13g2_IOPadOut16mA
west   5         host_txd[2]   sg13g2_IOPadOut16mA
west   6         host_txd[1]   sg13g2_IOPadOut16mA
west   7         host_txd[0]   sg13g2_IOPadOut16mA
west   8         hclk_tx       sg13g2_IOPadOut16mA
west   9         VDD           sg13g2_IOPadVdd
west   10        VSS           sg13g2_IOPadVss
west   11        hclk_rx       sg13g2_IOPadIn
west   12        host_rxd[3]   sg13g2_IOPadIn
west   13        host_rxd[2]   sg13g2_IOPadIn
west   14        host_rxd[1]   sg13g2_IOPadIn
west   15        host_rxd[0]   sg13g2_IOPadIn
west   16        IOVSS         sg13g2_IOPadIOVss
=====  ========  ============  ======================  =============

This gives 29 input pads, 19 output pads and 16 supply pads. ``sclk[1]``
serves radios 4 and 5 and ``sclk[0]`` radios 1 to 3.

The chip is packaged in the stocked LQFP-80. Its pins are numbered
counter-clockwise from pin 1 at the top of the left side, and each die
edge is bonded in ring order to the package side that it faces (west to
pins 1 to 20, south to 21 to 40, east to 41 to 60 and north to 61 to
80), so that no bond wires cross. Sixteen pads on an edge and twenty
pins on a side leave four pins of every side unbonded. A die edge is far
shorter than a package side, so the wires fan out from the pads, and
those to the outermost pins would be the longest and steepest. The two
pins at each end of every side are therefore left unbonded (pins 1, 2,
19, 20, 21, 22, 39, 40, 41, 42, 59, 60, 61, 62, 79 and 80), and the
sixteen pads of an edge go in order to the middle sixteen pins. The
package pin list (doc/pads.rst) is generated from pads.csv and the
routed chip by flow/moorhen_bb/pad_list.py (make pad-list).

4 Floorplan
===========

4.1 Die, ring and core
----------------------

The core is square and sized for 53% utilization. The die is built up
from the core as follows. All figures are estimates until the first
floorplan run.

=================================  ===========  ============================
Item                               Size         Derivation
=================================  ===========  ============================
seal-ring offset                   70 um        kit seal ring and spacing
bond pad                           70 um
I/O cell depth                     180 um       ``sg13g2_IOPadIn`` height
pad ring depth                     320 um       70 + 70 + 180
core ring                          about 40 um  TopMetal1 and TopMetal2
core side                          1,450 um     from utilization (section 7)
die side                           2,170 um     1,450 + 2 x 40 + 2 x 320
I/O row between corners            1,530 um     2,170 - 2 x 140 - 2 x 180
pads per edge                      16 x 80 um   1,280 um of 1,530 um
pad pitch if spread evenly         about 96 um  1,530 / 16
=================================  ===========  ============================

The I/O row has about 250 um per edge left for fillers, so a pad can move
by a few pitches toward the partition that it serves.

4.2 Placement
-------------

The first floorplan follows the data flow from the pads inward. At 53% a
track comes to about 705 x 416 um, and the objects are placed as below in
core coordinates with the origin at the south-west corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 24 34 12 30

   * - Object
     - Place (x, y in um)
     - Orientation
     - Pins
   * - u_track1
     - 0 to 705, 1,034 to 1,450
     - R0
     - ``rf_`` north
   * - u_track2
     - 745 to 1,450, 1,034 to 1,450
     - R0
     - ``rf_`` north
   * - u_track3
     - 745 to 1,450, 517 to 933
     - R0
     - ``rf_`` north, wires in the channel below track 2
   * - u_track4
     - 0 to 705, 0 to 416
     - MX
     - ``rf_`` south
   * - u_track5
     - 745 to 1,450, 0 to 416
     - MX
     - ``rf_`` south
   * - u_hop_table, u_pimg_in, u_pimg_out
     - west middle band, x 0 to 745, y 416 to 1,034
     - R0 or MX
     - toward slot_sched and pd_mover
   * - host_link
     - west end of the middle band, by its pads
     -
     -
   * - clk_rst
     - east end of the channel below track 3, by ``clk``
     -
     -

Track 3 leaves channels of about 101 um above and below it in the middle
band (618 - 416 = 202 um). The three center SRAMs are 416.64 um wide and
stack to 118.78 + 2 x 191.34 = 501.46 um, which leaves about 116 um of
the band's height for channels and 328 um of its width for the chip
logic. These sizes are from the SG13G2 SRAM datasheets
(RM_IHPSG13_1P_256x32_c2_bm_bist and RM_IHPSG13_1P_512x32_c2_bm_bist),
Physical Layout.

Inside a track the slot buffer lies along the inner edge with its pins
toward ``frame_rx``, and the demodulator lies along the outer edge by the
``rf_`` pins. The SRAMs block Metal1 to Metal4, so wires cross them only
on Metal5 between the power straps. A routed track is placed only in R0,
MX, MY or R180, because its layers keep their preferred directions and
track pitches.

4.3 Outline
-----------

The first pass sized the core from the placed areas, and the clock trees,
hold repair and the ECO then added about three points, so the routed chip
of run R13 read 56.2% on a 1,580 um core. The outline is fixed from the
routed areas and does not move with placement. It was first taken from the
routed databases of run R13 (1,402,245 um2, a 1,626.6 um core at 53% on a
2,352 um die). The antenna diodes of section 7.3 added 2.2% to the routed
areas, which read 54.3% on that core in run R46, so the outline is taken
from R46's routed databases, counted as the utilization script counts
them (section 7.1). The specification bounds the die at 5.46 to 5.61 mm2
and the utilization at 52% to 54%; at 53% the die would be 2,371 um
(5.62 mm2), so the core is sized for 53.5%.

=====================================  ==============  ===========================
Item                                   Value           Derivation
=====================================  ==============  ===========================
standard cells and SRAMs, both levels  1,433,414 um2   routed databases, run R46
core side at 53.5%                     1,636.9 um      sqrt(1,433,414 / 0.535)
core, on the row and site grid         1,636.80 x      433 rows of 3.78 um,
                                       1,636.74 um     3,410 sites of 0.48 um
margin, die edge to core               359.5 to        seal ring, pad ring and
                                       362.9 um        core ring (section 4.1)
die side                               2,363 um        1,636.74 + 2 x 362.9,
                                                       rounded up
die area                               5,583,769 um2   specification: 5.46 to
                                                       5.61 mm2
=====================================  ==============  ===========================

The scripts place every object by query from the core's size, so the
larger core moved them as follows (floorplan stage of run R15, against
R13).

=====================================  ======================  ======================
Object                                 Run R13 (1,580 um)      Run R15 (1,625.4 um)
=====================================  ======================  ======================
gap between the tracks, x              92 um                   137 um
tracks 1 and 2, y                      1,141.6 to 1,580.0      1,186.9 to 1,625.4
track 3, y                             570.8 to 1,009.3        593.5 to 1,031.9
channels beside track 3                132.3 um each           155.0 um each
SRAM pin channels (hop, images)        60.5 and 121.1 um       75.7 and 151.3 um
host receive region                    x 0 to 99.8             x 0 to 99.8
clk_rst region                         east 300 um             east 300 um
pads an edge, fillers                  16 pads, 188 fillers    16 pads, 232 fillers
power grid                             75.6 um strap pitch     75.6 um strap pitch
=====================================  ======================  ======================

The tracks stay on their pad edges, with the ``rf_`` pins toward their pads
and the inner ports toward the center. The extra width goes into the
column between the tracks, where the chip's own logic lies, and the extra
height into the channels beside track 3 and the SRAM band, so the SRAM
pins keep facing their logic and host_link stays by the west pads. The
cross-die wires from slot_sched to the tracks grow by up to about 45 um.
The pad ring keeps 16 pads an edge in the same order, spread over the
longer edge with 11 more fillers an edge, and the power grid keeps its
pitch with more straps.

5 Budgets
=========

5.1 Radio port
--------------

The ``sclk`` period is 5 x 8.51 = 42.55 ns. The radio and the board take
65% of it each way, 27.7 ns, which leaves 14.85 ns for the chip's own
pads and its clock-out path. The input path is timed from the ``clk``
edge at which ``sclk`` rises, as shown below. Figures marked "about" are
estimates at the slow corner.

=====================================  =============  ===========================
Event                                  Time           Derivation
=====================================  =============  ===========================
``sclk`` at its pin                    about 5.4 ns   gate, route, output pad
                                                      about 4.4 ns into 10 pF
radio data at the chip pin, latest     about 33.1 ns  5.4 + 27.7
radio data at the capture register     about 33.9 ns  input pad and route
capture edge, 5 cycles after launch    42.55 ns       capture strobe
next nibble at the register, earliest  about 48.7 ns  next ``sclk`` edge at the
                                                      pin plus the input path
=====================================  =============  ===========================

The capture edge leaves about 8.4 ns for setup after the 0.25 ns
uncertainty and about 6.1 ns for hold. Only an offset of five cycles
works, because four cycles (34.04 ns) end before the latest data arrives
and six cycles (51.06 ns) fall after the next nibble.

Radio outputs are launched one ``clk`` cycle after the ``sclk`` edge, at
8.51 ns, so that the changing output never races the forwarded clock at
the radio. The data reaches the pin at about 13.5 ns and must be there by
47.95 - 27.7 = 20.25 ns, before the next ``sclk`` edge at the pin less
the radio's share. This leaves about 6.7 ns for setup and about 5 ns for
hold at the pin.

Measured in run R25, the routed chip gives the following.

.. Generated by tests/budgets/budgets.py (make budgets) for run R25 from
   build/signoff_r25/moorhen_bb/layout/final.v
   build/signoff_r25/moorhen_bb/parasitics/slow_1p08V_125C.spef
   build/signoff_r25/moorhen_bb/parasitics/fast_1p32V_m40C.spef
   build/track/track_slow.lib
   build/track/track_fast.lib

The radio port was timed in run R25 with OpenSTA on the chip's routed netlist, sign-off's parasitics of each corner and the track's Liberty views, under the constraints of modes func and mbist with propagated clocks and 5% OCV. Times are in ns and count from the ``clk`` edge at the ``clk`` pin at which ``sclk`` rises. The forwarded clocks reach their pins as follows. The early time counts for setup at the radio outputs and the late one for setup at the inputs.

======  ===========  =================  ================  =================  ================
Corner  Modes        ``sclk[0]`` early  ``sclk[0]`` late  ``sclk[1]`` early  ``sclk[1]`` late
======  ===========  =================  ================  =================  ================
slow    func, mbist              7.207             8.075              7.153             8.015
fast    func, mbist              3.079             3.447              3.063             3.429
======  ===========  =================  ================  =================  ================

Radio data is captured five ``clk`` cycles after the ``sclk`` edge that launched it. The chip's part of an input path runs from the ``sclk`` edge to the radio data at the capture pin, less the radio's 27.7 ns. It holds the ``sclk`` clock-out path, the input pad and the route. The capture clock's insertion delay, the setup time and the uncertainty make up the rest of the slack. The worst path over all 20 ``rf*_rxd`` inputs is given.

======  ===========  ===============  =============  ======================  ===========  ==========  =========================================
Corner  Modes        ``sclk`` at pin  Pad and route  Chip's part (of 14.85)  Setup slack  Hold slack  Worst setup path
======  ===========  ===============  =============  ======================  ===========  ==========  =========================================
slow    func, mbist            8.075          1.280                   9.355        6.686       5.686  ``rf1_rxd[0]`` to ``u_track1/scan_in[0]``
fast    func, mbist            3.447          0.529                   3.975       11.288       2.272  ``rf1_rxd[0]`` to ``u_track1/scan_in[0]``
======  ===========  ===============  =============  ======================  ===========  ==========  =========================================

Radio outputs are launched one ``clk`` cycle after the ``sclk`` edge and must be at the pin 27.7 ns before the next ``sclk`` edge at the pin. The chip's part of an output path runs from the ``sclk`` edge at its pin to the data at the pin. The worst path over all ``rf*_txd`` and ``rf*_ctl`` outputs is given.

======  ===========  ======  ======  ===============  ======================  ===========  ==========  ==================================
Corner  Modes        Launch  At pin  ``sclk`` at pin  Chip's part (of 14.85)  Setup slack  Hold slack  Worst setup path
======  ===========  ======  ======  ===============  ======================  ===========  ==========  ==================================
slow    func, mbist    8.51  17.501            7.153                  10.348        4.362       7.220  ``u_track5/rf_txd`` to ``rf5_txd``
fast    func, mbist    8.51  12.436            3.079                   9.357        5.282       7.709  ``u_track2/rf_txd`` to ``rf2_txd``
======  ===========  ======  ======  ===============  ======================  ===========  ==========  ==================================

The input path uses up to 9.36 of its 14.85 ns. Its pad and route take
1.28 ns against the plan's 0.8 ns; the clock-out path takes 8.08 ns where
the plan expected about 5.4 ns. Until release 1.1 (run R18) the input
path took 14.21 ns, with 6.16 ns of pad and route, because shift-mode
hold repair put three to seven delay cells on every radio input (design
review R3-4); the tester window of section 6.2 removed them. The output
path takes 10.35 ns (10.44 ns in R18).

5.2 Host link
-------------

The host link's budgets are set against its two clocks. The margins below
are estimates at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 34 16

   * - Path
     - Clock
     - External share
     - Chip's part
     - Margin
   * - ``host_rxd`` input
     - ``hclk_rx``
     - 16 ns of 40 ns
     - input pad and a capture flop by the pad
     - about 23 ns
   * - ``host_txd``, ``host_irq``, ``host_sync`` output
     - ``hclk_tx``
     - 17 ns of 42.55 ns
     - launch one cycle after the edge, at the pin after about 13.5 ns
     - about 17 ns

The host may change ``host_rxd`` right at the ``hclk_rx`` edge, so hold
at the capture flops needs the data path to be slower than the clock's
insertion delay. The capture flops therefore sit by the pads on a short
local clock branch.

Measured in run R25, the routed chip gives the following.

.. Generated by tests/budgets/budgets.py (make budgets) for run R25 from
   build/signoff_r25/moorhen_bb/layout/final.v
   build/signoff_r25/moorhen_bb/parasitics/slow_1p08V_125C.spef
   build/signoff_r25/moorhen_bb/parasitics/fast_1p32V_m40C.spef
   build/track/track_slow.lib
   build/track/track_fast.lib

The host link was timed in the same OpenSTA sessions as the radio port (run R25). The constraints set a board load of 10 pF on each of the 19 outputs (set_load in common.sdc, read back from OpenSTA), ``host_txd``, ``host_irq`` and ``host_sync`` among them. Times are in ns, and those of the outputs count from the ``clk`` edge at the ``clk`` pin at which ``hclk_tx`` rises. The chip's part of the input path is the input pad and the route to the capture flop. That of the outputs runs from the ``hclk_tx`` edge at its pin to the data at the pin.

=========================================  ======  ===========  ===========  ===========  ============  ===========  ======  ===========  ==========
Path                                       Corner  Modes        Clock        External     Clock at pin  Chip's part  At pin  Setup slack  Hold slack
=========================================  ======  ===========  ===========  ===========  ============  ===========  ======  ===========  ==========
``host_rxd``                               slow    func, mbist  ``hclk_rx``  16 of 40                -        2.649       -       21.675       0.164
``host_rxd``                               fast    func, mbist  ``hclk_rx``  16 of 40                -        1.078       -       22.918       0.036
``host_txd``, ``host_irq``, ``host_sync``  slow    func, mbist  ``hclk_tx``  17 of 42.55         7.491        9.175  16.666       16.283       6.862
``host_txd``, ``host_irq``, ``host_sync``  fast    func, mbist  ``hclk_tx``  17 of 42.55         3.218        8.682  11.900       16.680       7.508
=========================================  ======  ===========  ===========  ===========  ============  ===========  ======  ===========  ==========

The ``host_rxd`` hold slack fell from 0.731 ns (run R18) to 0.036 ns at
the fast corner. Until release 1.1 the shift-mode hold repair put four or
five delay cells on each ``host_rxd`` input, since the tester could change
it at the ``clk`` edge; they served the functional hold too. With the
tester window of section 6.2 they are gone, and the functional repair's
one or two cells an input set the slack.

5.3 SRAM read path
------------------

Every macro's read data is registered by plain flip-flops at the DOUT pins
with no logic in between. The read path is budgeted below. Clock to DOUT
is taken from the SG13G2 SRAM datasheets (RM_IHPSG13_1P_256x32_c2_bm_bist
and RM_IHPSG13_1P_512x32_c2_bm_bist), Timing Characteristics, at
1.08 V and 125 C.

=========  ============  =========================  ============================
Macro      Clock to      Available                  Left for wire, setup, skew
           DOUT
=========  ============  =========================  ============================
256x32     5.19 ns       8.51 - 0.25 = 8.26 ns      3.07 ns
512x32     6.45 ns       8.26 ns                    1.81 ns
=========  ============  =========================  ============================

To keep that margin, each capture flop sits within 30 um of its DOUT pin,
and each macro's clock pin is taken early from the tree, which moves time
from the register-to-macro input paths to the DOUT paths. ``A_CLK`` and
``A_BIST_CLK`` share one net, because the Liberty times DOUT from
``A_CLK`` only. The collar compares the capture registers one cycle later
and adds no load to DOUT.

The read slack follows the lead of the capture registers' clock over the
macro's. In release 1.4 the gated registers left the chip's main tree
shallower, and with each SRAM on the nearest branch of the top four
levels that lead fell from 0.57 to 0.79 ns (R33) to 0.32 to 0.47 ns
(R36) at the slow corner. The chip's tree stage therefore hangs each SRAM
on the nearest free branch of those levels that clocks it at least
0.8 ns ahead of its earliest capture register, or else on the earliest
one, and the two 512-word SRAMs choose first. ``make memory-paths``
gives the lead beside the slack.

Measured in run R25, the routed chips give the following.

.. Generated by tests/budgets/budgets.py (make budgets) for run R25 from
   build/memory_paths/track_func_slow.log
   build/memory_paths/moorhen_bb_func_slow.log

Read data was timed in run R25 from ``A_DOUT`` to the capture flops at the slow corner (1.08 V, 125 C) in mode func, by make memory-paths, which runs tests/memory_paths/memory_timing.tcl on the routed netlists with sign-off's parasitics. The slot buffers were timed in the track under its own constraints, and one row stands for all five. The slack is what is left of the plan's margin for wire, setup and skew once the Liberty's clock to DOUT replaces the datasheet's. A slack above the margin comes from a capture clock later than the macro's, or from a Liberty clock to DOUT shorter than the datasheet's. Times are in ns.

=====================  ======  =============  ==========================  =================  ===================================
SRAM                   Macro   Clock to DOUT  Left for wire, setup, skew  Worst setup slack  Worst capture pin
=====================  ======  =============  ==========================  =================  ===================================
u_track1-5.u_slot_buf  256x32           5.19                        3.07              3.405  ``buf_rdata[23]$_DFF_P_/D``
u_hop_table            256x32           5.19                        3.07              3.281  ``table_h_rdata[31]$_DFF_P_/D``
u_pimg_in              512x32           6.45                        1.81              1.824  ``image_in_h_rdata[21]$_DFF_P_/D``
u_pimg_out             512x32           6.45                        1.81              2.036  ``image_out_h_rdata[26]$_DFF_P_/D``
=====================  ======  =============  ==========================  =================  ===================================

5.4 Hop-and-acknowledge loop
----------------------------

The loop from a track's verdict to its hop word in the ``rf_ctl`` holding
register may take at most 8 cycles without contention. The table reads are
taken off the loop by a prefetch, so the verdict only selects. The planned
cycles are these.

=====  ======  ===========================================================
Cycle  Place   Action
=====  ======  ===========================================================
0      track   ``frame_rx`` registers the verdict at the ``sch_`` output
1      center  ``slot_sched`` registers the verdict
2      center  verdict and retry state select the hop word and ACK,
               registered at the ``sch_`` output
3      track   partition input register
4      track   hop word in the holding register, ACK recorded
=====  ======  ===========================================================

This leaves four cycles spare. Each track has its own select logic, so the
loop has no shared stage and no contention.

The prefetch window opens 64 cycles before ``UL_OPEN(s)``. All tracks
share the slot timing, so a window holds three reads for each of the five
tracks. The table's arbiter changes owner only when the owner's request
falls and gives the prefetch a tie. In the worst case a host transfer of
eight words owns the table as the window opens. The prefetch then
completes after 8 + 1 + 15 + 3 = 27 cycles (host words, owner change,
reads, read latency), which leaves 37 of the 64 cycles spare. The
prefetch model of section 8 finds exactly this worst case at its own size.

The loop was measured as follows.

.. Generated by tests/budgets/budgets.py (make budgets) for run R25 from
   build/bench/hop_latency/run.log

The hop-and-acknowledge latency was measured by tests/hop_latency (make hop-latency) on the RTL over the five-track workload, from each verdict to the hop word in the ``rf_ctl`` holding register and the ACK, by the ``clk`` phase of the verdict. The worst is 4 cycles against the limit of 8.

=====  ========  ======================
Phase  Verdicts  Worst latency (cycles)
=====  ========  ======================
0            11                       4
1             5                       4
2             5                       4
3            11                       4
4            11                       4
all          43                       4
=====  ========  ======================

5.5 Track views at the chip
---------------------------

The chip's flow stages and sign-off time every path into and out of the
five tracks through the track's Liberty view of the corner. Each view is
written in an OpenROAD session of its own from the routed track
(flow/track/abstract.tcl) and must give the slack that flat timing of both
levels gives on the same path. The view is built as follows.

=====================  ===================================================
Item                   Method
=====================  ===================================================
Parasitics             The corner's own, extracted as sign-off extracts
                       them (flow/track/extract.tcl): the kit's rules,
                       the technology LEF's cut resistance, capacitance
                       scaled by 1.12 at slow, 1.0 at typ and 0.88 at fast
Clock slew             Output arcs are tables over the slew at the clock
                       pin (0.05 to 0.9 ns) and the load, from one model
                       written at each slew
Setup and hold         Timed in the same session with the chip's 5%
                       derates, over clock slew and data slew (0.02 to
                       1.8 ns), from an input that changes at the clock
                       edge at the port
Test mode              Checks are timed again with ``test_mode`` and
                       ``scan_en`` high, and each check carries a
                       ``when`` condition on ``test_mode``
Clock port             No driving cell, whose delay would enter every arc
=====================  ===================================================

The clock-slew axis is needed because ``write_timing_model`` reads the
clock port as given, and at 0.21 ns of slew the output arcs are 0.10 ns
longer than with an ideal clock port. The tree of release 1.2 reached the
five clock pins with 0.21 to 0.58 ns at the slow corner and 0.12 to
0.45 ns at the fast one (run R30), since it hung three tracks on one
buffer up to 650 um away. Each track's clock pin now has a buffer of its
own beside it (flow/moorhen_bb/cts.tcl), and the pins see about 0.08 ns
after the tree. The checks are timed separately because the model's own setup
and hold values are single numbers at an ideal input, and the chip's
derates do not act on a check arc as they act on the cells behind it. In
test mode the reset bypasses its synchronizer and reaches every flop, so
the recovery check on ``rst_n`` grows from 1.30 to 1.86 ns (slow corner,
clock slew 0.2 ns, data slew 0.2 ns).

Flat timing (tests/flat_timing) compares the chip's slack on its ten
worst paths into and out of the tracks, for each mode, corner and check,
with the flat slack of the same paths. The tolerance is derived below.

=====================================  ========  =============================
Source                                 Bound     Derivation
=====================================  ========  =============================
Check tables, clock and data slew      0.010 ns  largest mid-interval error
                                                 of linear interpolation, a
                                                 quarter of the second
                                                 difference (slow view)
Output tables, clock slew and load     0.006 ns  as above
Effective capacitance at an output     0.013 ns  the view's arc and the real
                                                 driver see 0.225 and 0.219 pF
                                                 of the 0.261 pF on
                                                 ``buf_ack``, at 2.17 ns/pF
Rounding of the tables                 0.002 ns  five decimals in each table
Tolerance                              0.025 ns  checks and outputs together
=====================================  ========  =============================

A slow view written from the fast corner's parasitics differs from flat by
0.05 to 0.19 ns on the same paths (``make flat-timing-bad-view``), so the
tolerance separates a view of the wrong corner from a correct one.

6 Test
======

6.1 MBIST
---------

MBIST runs all eight macros in parallel from one host packet. Each collar
runs March C- (10 operations per address) over a solid and a checkerboard
background, so the run length is set by the 512-word images. The cycle
counts are these.

==========================================  ==============  ==================
Run                                         Cycles          Against 25,000
==========================================  ==============  ==================
parallel, both backgrounds, 512 words       20 x 512 =      41%, plus a few
                                            10,240          cycles of pipeline
                                                            per element
sequential, one background, all macros      10 x 2,560 =    over the limit
                                            25,600
==========================================  ==============  ==================

The macros must therefore never be tested one after another. The start
and stop sequence adds about 8 cycles, because quiesce, ``A_BIST_EN`` and
the collar start follow each other at two-cycle steps. The measured run
length is read from ``MBIST_CYCLES``.

6.2 Scan
--------

Scan uses four chains on the radio pins of tracks 1, 2, 4 and 5, shifted
at 25 MHz. Each track has two chain segments of equal length, and the chip
level stitches the ten segments and its own flip-flops into the four
chains. With F flip-flops per track segment and C at the chip level, each
north chain takes three segments (track 1 or track 2 and one segment of
track 3), and each south chain takes two segments and most of the chip's
flip-flops. The chains are equal at (10F + C) / 4 when the north
chains take (C - 2F) / 4 chip flip-flops each and the south chains
(C + 2F) / 4 each. This needs C of at least 2F, the scan flip-flops of one
whole track, which the first synthesis must confirm. The 5% target then
leaves room for placement-driven stitching.

The 256 DOUT capture registers (32 per macro) are plain flip-flops outside
the chains, so that no scan mux lies on a path from a macro pin. The test
notes list them with that reason.

The tester times every pin against the rising edge of ``clk`` at its pin
(specification, scan shift port entry). The shift constraints
(constraints/moorhen_bb/shift.sdc) give the pins these budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Pins
     - Tester
     - Chip's part of the period
   * - inputs: ``rst_n``, ``scan_en``, ``hclk_rx``, ``rfN_rxd``,
       ``host_rxd``
     - changes each 5 to 10 ns after the edge (12.5% to 25%)
     - setup: the 30 ns from the latest change to the next edge; hold:
       the 5 ns from the edge to the earliest change
   * - outputs: ``rfN_txd``, ``rfN_ctl``, ``host_txd``, ``host_irq``,
       ``host_sync``
     - strobes in the last 10 ns of the period
     - at most 30 ns from the edge to the pin, at least 0 ns

The ``clk`` pad and tree take 1.7 to 2.3 ns, less than the 5 ns, so no
input register needs delay cells for hold in shift or capture. Until
release 1.1 the tester could change an input at the edge itself, and the
shift-mode hold repair put 102 delay cells on the radio inputs, three to
seven each, and nine on the ``scan_en`` and ``rst_n`` trunks (run R21).
In run R25, with the window above, it put none there (make
radio-inputs), and sign-off's shift mode gives the following slack at
the inputs, in ns.

======================  ==================  ==================  ==================
Check                   R21 fast            R25 fast            R25 slow
======================  ==================  ==================  ==================
hold, ``rfN_rxd``       +0.271              +4.154              +3.369
setup, ``rfN_rxd``      +28.022             +29.846             +29.800
hold, ``scan_en``       +0.592              +4.881              +5.140
removal, ``rst_n``      +0.660              +4.181              +3.317
======================  ==================  ==================  ==================

The worst hold at the radio inputs is at ``u_track2/rf_rxd[3]`` in R25
and was at ``u_track4/scan_in[0]`` in R21, which the delay cells then
set; the figures are sign-off's (timing/shift, sta.tsv).

7 Utilization and power
=======================

7.1 Utilization
---------------

Utilization is the standard-cell area of both levels (five tracks and the
chip level) plus the eight SRAMs, over the core area, and the project's
own script measures it. Sign-off's ``utilisation_pct`` at the chip level
counts each track by its bounding box and reads about 86%, so it is not
the target. The planned areas are these estimates.

===============================  ==================  ======================
Item                             Area                Note
===============================  ==================  ======================
core                             2,102,500 um2       1,450 x 1,450
eight SRAMs                      456,371 um2         6 x 49,488.5 +
                                                     2 x 79,719.9
cells at 53%                     657,954 um2         0.53 x core - SRAMs
cells per track                  about 105,950 um2   0.53 x 705 x 416 -
                                                     49,488.5
cells at the chip level          about 128,200 um2   the rest
===============================  ==================  ======================

For 31,000 cells this is about 21 um2 per cell, and the track holds about
5,000 cells and the chip level about 6,000.

The routed databases of run R48 give the following areas by the same
formula, on the outline of section 4.3.

===============================  ==================  ======================
Item                             Area                Note
===============================  ==================  ======================
core                             2,679,016 um2       1,636.80 x 1,636.74
eight SRAMs                      456,371 um2         as planned
track cells                      681,434 um2         5 x 136,286.8, 332
                                                     antenna diodes each
chip-level cells                 298,293 um2         17,353 cells
cells and SRAMs                  1,436,098 um2
utilization                      53.6%               window 52% to 54%
===============================  ==================  ======================

The cell count of the frozen RTL is given by unit in section 9.

7.2 Power
---------

Signals use Metal1 to Metal5, and power uses Metal5, TopMetal1 and
TopMetal2 with the standard-cell rails on Metal1. At the chip level a core
ring on TopMetal1 and TopMetal2 is fed by the four core supply pairs, and
a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps covers
the core. Metal5 straps (horizontal) cross the Metal4 supply pins of every
SRAM. Each track has Metal5 straps over its cells and slot buffer and
TopMetal1 straps as its supply pins, which the chip's TopMetal2 straps
join. The core ring's VDD and VSS rings are 12 um wide and stand 5 um
apart, as SG13G2 Layout Rules TM2.bR asks beside a TopMetal2 line wider
than 5 um over a run of more than 50 um; with its 4.5 um offset from the
core the ring takes 33.5 um of the 39.5 to 42.9 um between core and pad
ring.

The static drops of the two levels add, so the 3% limit per rail is
shared as below.

===========  ==========  =======================================
Level        Share       At 1.2 V
===========  ==========  =======================================
moorhen_bb   2%          24 mV, pads to the track's supply pins
track        1%          12 mV, supply pins to every cell
total        3%          36 mV
===========  ==========  =======================================

A script of the project checks the grid and the supply pads against the
LEF's DC current-density limits.

7.3 Antennas
------------

The router's antenna check (``check_antennas``) reads the metal of a net
from the routed database and the gate and diffusion areas from the LEF.
At the chip it sees no gate inside a track, whose abstract carries no
antenna values; of an SRAM it has only the areas that the SRAM's LEF
gives; and it leaves the gate cell's own Metal1 out of each ratio (0.6 of
200 at a NAND3 input in run R45). The layout check of the project
(``make antenna-strict``, tests/layout_rules) runs the kit's antenna deck
on each final GDS with every ratio counted per layer from the metal that
joins the gate to a driver or a diode, macros included. To meet it, the
flow puts diodes where ``check_antennas`` cannot see the fault
(flow/common/diodes.tcl):

* in the track, before global route: one diode just inside each input
  pin, and one beside each gate that an input drives;
* at both levels, before global route: one diode beside each input pin of
  every SRAM, just outside the macro;
* at the chip, before global route: one diode beside each track
  input pin outside the track, and one beside each chip gate that a track
  output drives;
* at the chip's ECO: one diode beside each gate that check_antennas finds
  above 90% of the kit's ratio.

The router's own repair (``repair_antennas``) takes the rest: after global
route, and after each detailed route in which ``check_antennas`` finds a
fault.

8 Protocol models
=================

8.1 Models and results
----------------------

The ACK and retry rules and the prefetch and select pipeline were checked
in Murphi with the rumur model checker (version 2025.02.02). ``make
model`` runs both models outside CI and fails on any error, on a verifier
that cannot be built and on a run longer than five minutes. The runs on
two threads gave these results.

================  =======================================  ==========  =======  ========
Model             Size                                     States      Time     Result
================  =======================================  ==========  =======  ========
ack_retry         one track, 2 slots, ``SUB_COUNT`` 2 and  4,657,408   60 s     no error
                  3, ``RETRY_LIMIT`` 1 and 2, records of
                  2 words
prefetch_select   2 tracks, 2 slots, 2 sub-cycles,         3,097,964   80 s     no error
                  ``RETRY_LIMIT`` 1, host transfers of
                  1 or 2 words, 12-cycle window
================  =======================================  ==========  =======  ========

8.2 ACK and retry model
-----------------------

``protocol/ack_retry.m`` models one track over whole cycles as messages:
the ``sch_`` events, verdicts, hop and ACK loads, copy requests, the
downlink to every device and the uplink frames. Downlinks and uplinks are
lost or corrupted at will. Each device follows its own rule from the
downlinks it hears, and ``pd_mover`` refreshes downlink records while the
host rewrites the output image at any time. A message that the receiving
state does not expect is an error. The model checks these properties:

* a device's frame is copied to the input image at most once per cycle,
  and exactly once when any transmission of it was received good, and the
  copy is of that good frame;
* a device sends only in slots that ``slot_sched`` opened for it, and
  sends in every open slot that follows its own last send and whose
  downlink it heard, so no device sends in another's slot or a closed one;
* the word held at ``SUB_END`` is the retry variant exactly when some slot
  of the sub-cycle needs a retry, and the radio keeps its channel until
  ``SUB_END``;
* ``frame_tx`` never sends a record that is half old and half new;
* from every reachable state, the cycle ends and the next one starts.

The model takes the timing as given. The hop and ACK loads end before the
next ``UL_CLOSE`` and before ``SUB_END`` (8 cycles against at least 129),
a copy ends within one ``SLOT_LEN``, a record refresh started before
``SUB_END`` ends before ``DL_START``, and a device's frame lies inside its
slot. It leaves out track reset, disabled device entries, device entries
rewritten in mid-cycle, the frame contents and the other four tracks.

8.3 Prefetch and select model
-----------------------------

``protocol/prefetch_select.m`` models ``slot_sched``'s prefetch engine,
the table's arbiter and three-edge read, the prefetch register sets, the
retry flip-flops and both tracks' loops, one ``clk`` edge per step. Host
transfers start at any cycle, at most one per slot period, because even a
one-word table packet takes 22 nibbles (about 103 cycles) on the link.
Verdicts of the two tracks come in the same cycle or one apart. Only one table entry, chosen at the start, holds
changing data, and every other entry reads 0. A wrong or stale read then
shows on that entry in one of the runs. The model checks these
properties:

* every slot's prefetch is complete at its ``UL_OPEN``;
* every hop word reaches the holding register 4 cycles after its verdict,
  on both tracks at once, and never more than 8;
* the select uses exactly the entries read by its own slot's prefetch, so
  a host write during a pending verdict reaches only the next prefetch;
* the word held at ``SUB_END`` is the right variant;
* no state is stuck. Time advances at every step, so this is the progress
  check.

The timeline is compressed. The window is 12 cycles for 2 tracks and
2-word host transfers, which the model shows to be the exact worst case
(section 5.4 scales it to the real sizes). The model leaves out the
five-track size, host reads and writes of the images, track reset and
MBIST.

8.4 Decisions
-------------

For each rule below, the model with the rejected alternative gave a
counterexample, so each rule is part of the specification.

* ``frame_tx`` clears the ACK bits at every ``DL_START``, so a slot that
  was closed in the previous sub-cycle reports 0. A device therefore sends
  again in sub-cycle k only when it sent in sub-cycle k-1, heard the
  downlink of sub-cycle k with its ACK bit at 0, and has sent fewer than
  ``RETRY_LIMIT`` retries in the cycle. A device that resumed after a
  sub-cycle without a send went into a closed slot, whether it counted
  sub-cycles or its own sends. A device that misses a downlink leaves its
  remaining retry slots of the cycle unused.
* The hop variant is selected from the track's retry-needed bit, and the
  held word is sent only at ``SUB_END`` (R2-1 of the design review).
* ``pd_mover`` starts a record refresh only between ``DL_LEN`` and
  ``SUB_END`` (R2-3), or at a run start before its ``SUB_END``. Every
  track that takes part or waits to join gets the window, so a track's
  first downlink after a run start or a join carries the output image's
  records.
* ``pd_mover`` completes each copy within one ``SLOT_LEN``, because it
  holds one pending copy per track and the next verdict of the track can
  request the next copy.
* ``slot_sched`` keeps two prefetch register sets per track, selected by
  bit 0 of the slot index. ``UL_OPEN(s)`` follows ``UL_CLOSE(s-1)`` by one
  cycle, so the prefetch of slot s ends before the verdict of slot s-1 is
  selected, and one set would give that verdict the entries of slot s.
* The prefetch window must cover a whole host transfer, one owner change,
  three reads per track and the read latency (section 5.4).

Holding each ACK bit until the slot's next verdict, together with a device
that resumes after a missed downlink and counts sub-cycles, also passes
the ACK and retry model. It would let a device recover within the cycle,
but it is not the specified rule.

9 Results
=========

The measured figures of the budgets stand beside them in section 5, and
the outline and utilization in sections 4.3 and 7.1. This section gives
the evidence that MBIST and full scan cost the functional memory paths
nothing, and the cell count by unit.

9.1 Memory paths and test logic
-------------------------------

.. Generated by tests/memory_paths/memory_paths.py (make memory-paths) from
   build/moorhen_bb/final.v
   build/track/final.v
   build/moorhen_bb/final.odb
   build/track/final.odb

The worst slack at each SRAM's pins in run R18 is given below in ns, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5% OCV. OpenSTA read the routed netlists with the parasitics that sign-off extracted and the constraints of each mode, mode func for the functional pins and mode mbist for the BIST port. Read data is timed from A_DOUT to the capture flops. The five slot buffers share the track's one routed view, so one row stands for all of them.

=====================  ======  ============  ===========  ==========  =========  ==========  =========
SRAM                   Corner  Inputs setup  Inputs hold  Read setup  Read hold  BIST setup  BIST hold
=====================  ======  ============  ===========  ==========  =========  ==========  =========
u_track1-5.u_slot_buf  slow           6.399        0.316       3.405      3.917       6.416      0.279
u_hop_table            slow           5.749        0.147       3.286      3.942       6.621      0.252
u_pimg_in              slow           6.744        0.126       1.823      5.365       6.793      0.206
u_pimg_out             slow           6.337        0.338       2.031      5.052       6.501      0.395
u_track1-5.u_slot_buf  fast           7.473        0.119       6.525      1.362       7.485      0.105
u_hop_table            fast           7.268        0.063       6.480      1.340       7.564      0.096
u_pimg_in              fast           7.619        0.043       5.936      1.901       7.635      0.046
u_pimg_out             fast           7.467        0.130       6.010      1.774       7.519      0.128
=====================  ======  ============  ===========  ==========  =========  ==========  =========

Each functional input (A_ADDR, A_DIN, A_MEN, A_WEN, A_REN) is traced back through buffers and delay cells to its register, and on the routed databases every one of them reaches a register that way. The routed length runs along the wires from the register's output to the SRAM pin and is compared with the Manhattan distance between the two. Lengths are sums over the pins, in um. The capture reach is the farthest distance from an A_DOUT pin to its capture flop.

=====================  ====  ======  =========  =====  =====================  =============================  =============
SRAM                   Pins  Routed  Manhattan  Ratio  Buffers / delay cells  Worst pin, routed / Manhattan  Capture reach
=====================  ====  ======  =========  =====  =====================  =============================  =============
u_track1-5.u_slot_buf    43   3,958      3,320   1.19                 14 / 0            A_DIN[13] 292 / 215           19.3
u_hop_table              43   4,033      3,846   1.05                 10 / 0            A_ADDR[7] 393 / 357           15.1
u_pimg_in                44   7,798      7,609   1.02                 26 / 4            A_ADDR[6] 425 / 402           17.4
u_pimg_out               44   4,055      3,836   1.06                  8 / 0             A_DIN[4] 133 / 106           16.0
=====================  ====  ======  =========  =====  =====================  =============================  =============

The channel in front of each SRAM's pin edge is taken as deep as the next block, at most 60 um, and as half the gap where two SRAMs face each other. The test wiring in it is given beside the functional wiring of the same SRAM. A scan branch is the part of a net that leads only to scan inputs (SCD, scan_in), and a scan-enable net leads only to SCE or scan_en pins. The last column counts the functional inputs whose register output also feeds the next scan flop. Lengths are in um.

=====================  ========  ========  ==========  =====  =============  ===========  =====================
SRAM                   Pin edge  Channel   Functional  BIST   Scan branches  Scan enable  Inputs with scan load
=====================  ========  ========  ==========  =====  =============  ===========  =====================
u_track1-5.u_slot_buf  north     417 x 60       4,916  2,904    106 / 1,674   30 / 2,836                     43
u_hop_table            south     417 x 60       3,427  2,802     87 / 1,963   17 / 1,418                     39
u_pimg_in              north     417 x 60       5,806  2,831     80 / 1,651   23 / 1,123                     44
u_pimg_out             south     417 x 60       3,753  2,545     89 / 1,471   25 / 1,450                     44
=====================  ========  ========  ==========  =====  =============  ===========  =====================

The macro path check (make check-macro-paths) gave these results on the synthesized and placed netlists of both levels.

==========  ===========  =====  ======
Level       Netlist      SRAMs  Result
==========  ===========  =====  ======
track       synthesized      1    PASS
moorhen_bb  synthesized      3    PASS
track       placed           1    PASS
moorhen_bb  placed           3    PASS
==========  ===========  =====  ======

The center SRAMs are clocked from the top four levels of the tree (design
review R3-2), so their inputs need no hold repair, and only four delay
cells remain on the input image's address nets. No scan or MBIST mux lies
on any functional path to or from a macro pin. The BIST port is timed in
mode mbist at the same pins with margins like the functional ones.

9.2 Cells by unit
-----------------

.. Generated by tests/memory_paths/cells_by_unit.py from build/track/synth.v and build/moorhen_bb/synth.v.

The synthesized netlists of run R18 are counted by unit. A register counts to the unit that drives its net, and a logic cell to the unit whose registers it feeds, else to the unit that feeds it. Logic that serves several units is counted as shared. Areas are in um2.

The track holds the standard cells below.

================  =======  =========
Unit              Cells    Area
================  =======  =========
u_chan_filter       1,958     27,057
u_timing_rec        1,695     22,568
u_frame_tx            594      9,451
u_freq_disc           593      7,993
u_slicer              400      5,220
u_frame_rx            357      6,740
u_mbist_collar        319      5,711
u_slot_buf            259      5,494
u_sync_corr           227      3,665
u_rf_ctl              159      2,767
u_rf_rx                90      1,941
u_reset_sync            6        127
(top module)          142      4,701
(shared)               11         94
total               6,810    103,531
================  =======  =========

The chip level holds these, without its five tracks.

================  =======  =========
Unit              Cells    Area
================  =======  =========
u_slot_sched        4,907     76,042
u_host_link         3,655     54,567
u_pd_mover          2,070     32,530
u_cfg_regs            713     11,467
u_pimg_in             550      9,850
u_pimg_out            512      9,719
u_hop_table           486      9,396
u_mbist_ctrl          226      3,667
u_clk_rst              33        804
u_pad_ring             10        200
(shared)                4         31
total              13,166    208,272
================  =======  =========

Over the whole design the standard cells add up as follows. The 8 SRAMs add 456,371 um2 and the 64 pads 921,600 um2, which the table leaves out.

==========  ======  =======  =========
Level       Copies  Cells    Area
==========  ======  =======  =========
track            1    6,810    103,531
track            5   34,050    517,655
moorhen_bb       1   13,166    208,272
design               47,216    725,927
==========  ======  =======  =========

The plan's 31,000 cells was an estimate for ``TAPS`` = 16. Sign-off
counts 43,757 cells over both levels (5 x 6,364 track logic cells and
11,937 at the chip level, run R18), without the clock tree, repair and
fill cells; the synthesized netlists above count their buffers and tie
cells too.

10 Clock gating
===============

10.1 Where the power goes
-------------------------

Release 1.3 draws 75.107 mW on the bench's workload at the typical corner
(sign-off's power check, run R33), and the record of that run
(runs/r33_power.rst) puts 37.1% of it in the clock tree and 47.6% in the
registers. Every register of both levels is clocked in every cycle, while
most units have work in a few percent of the cycles. Release 1.4 gates the
clock of each unit's registers, with the function, the pins and the bench
unchanged, and aims at 50 mW or less on the same workload.

Each gate is an instance of ``clock_gate``, the kit's integrated clock
gate ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable. A gate drives
one unit or one register bank, is never placed behind another gate and
never drives a macro's clock pin. Its enable is the OR of every load
condition of the registers behind it, decoded from their inputs: the
request or strobe that wakes the unit, clears such as ``align``, pipeline
valid bits and handshake states, self-clearing bits and pulses, and every
countdown that is not yet zero. A state that only the gated registers set
is never the whole enable, because the edge that sets it would be gated
off. Registers keep their own finer enables.

10.2 Prediction
---------------

The saving of a gate is estimated from R33's figures as follows. A
register that is not clocked draws no clock-pin power, which is taken as
90% of a register's power on this workload, and the leaf nets of the
clock tree below a gate switch only in the gate's open cycles. The leaf
nets are taken as 70% of the track's tree power and 50% of the chip
level's, whose trunk to the five tracks and the three SRAMs is long, and
are shared out by register count. The open fraction of each gate is taken
from the busy fractions of R33's activity record (``make activity``). The
table gives the estimate by unit for one track, in mW.

==================  ======  =========  =====  ======  ==========  ==========
Unit                R33     Registers  Gated  Open    Registers   Tree
                    power                     (est.)  saving      saving
==================  ======  =========  =====  ======  ==========  ==========
chan_filter         1.398   220        all    0.62    0.478       0.167
timing_rec          0.741   152        all    0.10    0.600       0.274
frame_tx            0.468   95         all    0.35    0.274       0.124
slot_buf port       0.436   48         16     0.01    0.129       0.032
frame_rx            0.390   75         all    0.33    0.235       0.101
mbist_collar        0.388   30         all    0       0.349       0.060
track top level     0.362   242        half   0.30    0.114       0.170
freq_disc           0.311   48         all    0.12    0.246       0.085
sync_corr           0.208   43         all    0.28    0.135       0.062
slicer              0.183   41         all    0.02    0.161       0.080
rf_ctl              0.166   27         all    0.01    0.148       0.054
rf_rx               0.138   15         none   1       0           0
total                                                 2.870       1.208
==================  ======  =========  =====  ======  ==========  ==========

The chip level is estimated in the same way, in mW. The registers of
``cfg_regs`` and ``mbist_ctrl`` that drive unit outputs carry top-level
names in the netlist, so their count is not given.

==================  ======  =========  =====  ======  ==========  ==========
Unit                R33     Registers  Gated  Open    Registers   Tree
                    power                     (est.)  saving      saving
==================  ======  =========  =====  ======  ==========  ==========
slot_sched          4.023   646        60%    0.10    1.955       0.837
host_link           2.647   537        half   0.30    0.834       0.451
pd_mover            1.775   315        all    0.02    1.566       0.741
u_hop_table port    0.700   94         62     0.01    0.411       0.147
u_pimg_out port     0.692   96         64     0.01    0.411       0.152
u_pimg_in port      0.687   94         62     0.01    0.404       0.147
cfg_regs            0.688   --         90%    0.02    0.546       --
mbist_ctrl          0.239   --         all    0       0.215       --
total                                                 6.342       2.476
==================  ======  =========  =====  ======  ==========  ==========

With about 12 gates in each track and 14 at the chip level, each of which
is clocked in every cycle (about 0.012 mW, the R33 figure of a
forwarded-clock gate), one track comes to about 4.5 mW and the chip level
to about 24.2 mW, so the chip is predicted at about 46.7 mW against the
target of 50 mW. The floor that stays is the pads (9.690 mW, which drive
the board's 10 pF at the specification's rates), the chip's clock trunk
to the five tracks and the three SRAMs, and the registers that stay on the
free-running clock.

10.3 Free-running registers
---------------------------

The following registers stay on the free-running ``clk``.

===============================  ============================================
Registers                        Reason
===============================  ============================================
synchronizers and reset          their stages must sample in every cycle
synchronizers
phase counter and                ``clk_rst`` divides ``clk`` for the radios
forwarded-clock gates            and the host in every cycle
slot timer counters and          ``slot_wait``, ``sub_wait`` and the cycle
countdowns                       counter count down every cycle to make
                                 ``UL_CLOSE``, ``SUB_END`` and ``DL_START``
packet decoder state and idle    the idle counter must count 256 cycles with
counter                          ``hclk_rx`` stopped to drop a cut packet
SRAM read capture registers      load from ``A_DOUT`` in every cycle, with no
(256)                            logic or gate between macro and register
``hclk_rx`` domain               runs at 25 MHz from the host, through the
                                 test clock mux
===============================  ============================================

10.4 Area
---------

The cell area grows by the gates and their enable logic only. An
``sg13g2_slgcp_1`` takes 30.8 um2, so 26 gates a track level and chip
level, with about 40 um2 of enable logic each, add about 1,800 um2 at the
chip level and 850 um2 in each track, 6,000 um2 in all. Against the
1,396,386 um2 of cells and SRAMs routed in R25 this is 0.4%, so
utilization stays at about 53.1% of the held core, inside the window of
52% to 54%, before the clock tree changes.

10.5 Enable path budget
-----------------------

The gate samples its enable while ``clk`` is low and must have it before
the rising edge at its own clock pin, which is earlier than its registers'
by the subtree below the gate. At the slow corner the budget is therefore
the period less that subtree, less the gate's setup, the uncertainty and
the derates.

=================================  =============  ====================================
Item                               Value          Note
=================================  =============  ====================================
period                             8.51 ns
subtree below the gate             0.3-0.5 ns     one or two buffer levels
gate setup (slow corner)           about 0.2 ns   ``sg13g2_slgcp_1``
uncertainty                        0.25 ns        setup, as every register
derates                            about 0.2 ns   5% early and late
budget                             7.4-7.6 ns     from the launching clock edge
=================================  =============  ====================================

The enable is decoded from registers and ports of the unit, so its path
is one register and a few gates deep. The worst is expected where a
request from another unit wakes the receiver, such as a track's ``buf_``
request from ``pd_mover`` across the die, with about 3 ns of wire and
logic, which leaves several nanoseconds of the budget.

10.6 Equivalence and modes
--------------------------

Each gated unit is proved sequentially equal at every output to the same
unit of release 1.3 (RTL at 718ebe1), with the gate modelled as a clock
enable. An undecided proof is listed with the depth that its bounded
search reached and is not counted as a pass. The gate's test enable is
``scan_en``, so every gate is open in shift and follows its functional
enable in capture. In ``mbist`` the gates of ``mbist_ctrl``, the collars
and the memory ports open on their own enables. No gate and no enable
term lies on a data path that starts or ends at a macro pin.

10.7 Gates as built
-------------------

The RTL has 29 unit gates: 13 in each track and 16 at the chip level, 3
of them in the collars of the chip's memory ports. The table gives each
gate with the flip-flops behind it in the synthesized netlists, the terms
of its enable, the fraction of the workload's 350,450 ``clk`` cycles in
which it is open on the gated RTL (``make activity``), and the saving
that ``make gating-prediction`` derives from R33's instance power. That
estimate counts a closed flip-flop's whole R33 power and its share of the
leaf tree as saved, which the measured figures of section 10.8 bound.

======================================  =====  =============================================  ===========  ===========
Gate                                    Flops  Enable terms                                   Open         Saving, mW
======================================  =====  =============================================  ===========  ===========
track ``u_chan_filter``                 235    sample strobe, ``align``, ``active``, product  0.589        0.763 x 5
                                               and accumulator valid, ``filt_valid``
track ``u_timing_rec``                  163    input strobe, ``align``, ``stage``,            0.109        1.089 x 5
                                               ``loop_update``
track ``u_frame_tx``                    103    ``dl_start``, ``ack_load``, refill, read       0.066        0.731 x 5
                                               handshake, launch strobe while busy or
                                               counting
track ``u_frame_rx``                    87     ``ul_open``, ``ul_close``, frame start, bit,   0.001        0.652 x 5
                                               write request, zeroing, ``verdict_valid``
track ``u_mbist_collar``                76     start, run, ``A_BIST_EN`` change, read stages  0            0.621 x 5
track ``u_slot_buf``                    50     requests, macro enables, read stages           0.003        0.375 x 5
track ``u_slicer``                      43     input strobe, ``align``, ``bit_valid``         0.010        0.309 x 5
track ``u_buf_port_gate``               41     ``buf_req``                                    0.001        0.304 x 5
track ``u_sync_corr``                   46     bit strobe, ``align``, ``busy``, ``done``,     0.175        0.281 x 5
                                               ``out_valid``
track ``u_rf_ctl``                      35     hop load, ``sub_end``, frame end, launch       0.000        0.271 x 5
                                               strobe while a word is pending or shifting
track ``u_sch_port_gate``               20     ``sch_event``, ``sch_hop_load``,               0.000        0.145 x 5
                                               ``sch_ack_load``
track ``u_rf_rx``                       24     launch strobe, ``align``, sample strobe        0.239        0.136 x 5
track ``u_freq_disc``                   19     input strobe, ``align``, ``second``,           0.157        0.121 x 5
                                               ``done``, ``freq_valid``
chip ``u_slot_sched`` schedule          431    timer events, verdicts, track resets, cycle    0.000        3.967
                                               start, event and load strobes
chip ``u_pd_mover``                     365    state, word count, pending copies, refresh     0.019        3.341
                                               windows, ``copy_valid``
chip ``u_slot_sched.u_prefetch``        248    start, ``busy``, ``issuing_q``                 0.001        2.231
chip ``u_decoder`` buffer               256    word complete, response                        0.016        2.212
chip ``u_cfg_regs`` registers           115    register write, MBIST start, status sources    0.000        1.109
chip ``u_decoder`` execution            87     check, access and drain states, pulses         0.034        0.763
chip ``u_decoder`` receive              98     received nibble                                0.213        0.714
chip ``u_slot_sched.u_timer`` timing    62     run start and cycle end                        0.000        0.590
chip memory ports (three)               49-52  requests, owners, enables, read tags           0.001-0.014  0.452-0.484
chip memory port collars (three)        46-48  as the track's collar                          0            0.441-0.450
chip ``u_mbist_ctrl``                   47     ``cfg_mbist_start``, busy, done and refused    0            0.461
                                               pulses
chip ``u_builder`` sequence             52     answer start, launch strobe while sending,     0.225        0.372
                                               CRC update, answer done
chip ``u_cfg_regs`` read                21     ``reg_read``                                   0.001        0.192
======================================  =====  =============================================  ===========  ===========

With these fractions the estimate comes to 27.4 mW for the chip, 2.66 mW
for each track, against the 46.7 mW of section 10.2, whose open fractions
were those of whole units and whose chip level kept half its units'
registers ungated. The 29 gates cost about 0.06 mW in a track and 0.35 mW
at the chip level.

10.8 Measured
-------------

The gated design was rebuilt from synthesis at the held outline and
signed off in run R36. Its figures stand beside the plan's below.

=============================  ============  ============  ============
Item                           R33           Plan          R36
=============================  ============  ============  ============
one track, workload power      8.457 mW      2.66 mW       3.487 mW
chip level without tracks      32.821 mW     14.1 mW       14.051 mW
chip with five tracks          75.107 mW     27.4 mW       31.487 mW
track cell area                130,399 um2   +850 um2      133,797 um2
chip-level cell area           288,408 um2   +1,800 um2    286,880 um2
utilization                    52.9%         about 53.1%   53.5%
=============================  ============  ============  ============

A track draws 0.83 mW more than planned. The plan took each gate's tree
from R33's tree, while the builder gives every gate a tree of its own,
284 tree buffers a track against 188 in R33. The chip level came within
0.1 mW of the plan. The track's cell area grew by 3,400 um2 rather than
850 um2, for the same trees and 56 more hold cells, and the chip level's
fell, since its tree buffers near their loads were sized down.
