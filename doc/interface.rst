.. ======================================================================
.. interface.rst: ports, registers, packets and frames of Moorhen-BB
.. ======================================================================

=====================================
Moorhen-BB interface specification
=====================================

1 Overview
==========

Moorhen-BB connects five 2.4 GHz radios to a host processor. Each radio
track receives 1 Mb/s GFSK as 6-bit I/Q samples and sends downlink frames
on its TXD pin. A slot scheduler runs a cycle of sub-cycles for all tracks
from one hop and device table, and a process-data mover copies frames
between the tracks' slot buffers and two process images. The host reads
and writes registers, tables and images over a 4-bit link.

All logic runs from the core clock ``clk`` (117.5 MHz, 8.51 ns). Every
number of clock cycles in this document counts ``clk`` cycles unless it
says otherwise. Words are 32 bits. Bits and bytes are sent most
significant first everywhere.

2 Chip ports
============

The chip has 48 signal pads and 16 supply pads. The signal ports are
listed below.

=================  =====  =====  ==============================================
Port               Dir    Edge   Function
=================  =====  =====  ==============================================
clk                in     east   core clock, 117.5 MHz
rst_n              in     east   chip reset, active low, asynchronous assert
test_mode          in     east   1 selects scan test
scan_en            in     east   1 shifts the scan chains (test mode only)
sclk[1:0]          out    east   clk / 5 (23.5 MHz) to the radios
rfN_rxd[3:0]       in     N, S   radio N sample nibbles (N = 1 to 5)
rfN_txd            out    N, S   radio N transmit data
rfN_ctl            out    N, S   radio N control word (hop word, enables)
hclk_rx            in     west   host transmit clock, 25 MHz, asynchronous
host_rxd[3:0]      in     west   host to chip nibbles, sampled on hclk_rx rise
hclk_tx            out    west   clk / 5 (23.5 MHz) to the host
host_txd[3:0]      out    west   chip to host nibbles, valid at hclk_tx rise
host_irq           out    west   interrupt request, active high
host_sync          out    west   high for one hclk_tx period at each cycle start
=================  =====  =====  ==============================================

Track 3's pins (rf3_*) are on the east edge, tracks 1 and 2 on the north
edge and tracks 4 and 5 on the south edge. ``sclk[0]`` serves radios 1 to
3 and ``sclk[1]`` radios 4 and 5. Both carry the same clock.

In test mode (``test_mode`` = 1) the four scan inputs are ``rf1_rxd[0]``,
``rf2_rxd[0]``, ``rf4_rxd[0]`` and ``rf5_rxd[0]``, and the four scan
outputs replace ``rf1_txd``, ``rf2_txd``, ``rf4_txd`` and ``rf5_txd``.

3 Clocking and the sclk phase
=============================

3.1 Phase counter
-----------------

``clk_rst`` holds a counter ``phase_count`` that runs 0, 1, 2, 3, 4, 0
and so on from the release of the clk-domain reset. The forwarded clocks
``sclk[1:0]`` and ``hclk_tx`` rise at the ``clk`` edge at which
``phase_count`` becomes 0, and stay high for two ``clk`` cycles. No
register is clocked by a forwarded clock.

Two enables are derived from the counter. Every register that samples a
radio input is enabled in the cycle with ``phase_count`` = 4, so that it
loads at the ``clk`` edge that coincides with the next ``sclk`` rising
edge (the capture strobe). Every register that drives a radio or host
output is enabled in the cycle with ``phase_count`` = 0, so that it loads
one ``clk`` cycle after the ``sclk`` rising edge (the launch strobe).

3.2 Track phase port
--------------------

The track's input ``phase`` is driven high by ``clk_rst`` in the cycle
with ``phase_count`` = 3. The track registers it once, so its registered
copy is the capture strobe, and the same copy delayed by one register is
the launch strobe. The track has no divider of its own. Neither a track
reset nor the track's reset synchronizer acts on the ``phase`` register.

3.3 Clock domains
-----------------

============  ======================================  =====================
Domain        Clock                                   Reset
============  ======================================  =====================
clk           ``clk`` pad                             ``rst_n``, synchronized
hclk_rx       ``hclk_rx`` pad (``clk`` in test mode)  ``rst_n`` or link reset
============  ======================================  =====================

The only crossing is the host receive FIFO (8 entries of 4 bits, Gray
pointers) and the reset and status flags that go with it.

4 Radio interface
=================

4.1 Samples
-----------

A sample is 6-bit I and 6-bit Q, both two's complement, sent as three
nibbles on ``rfN_rxd[3:0]`` on consecutive ``sclk`` cycles. A sample
therefore takes 15 ``clk`` cycles (7.833 Msps).

======  ================
Nibble  Bits
======  ================
0       I[5:2]
1       I[1:0], Q[5:4]
2       Q[3:0]
======  ================

The radio delivers the received channel at an intermediate frequency of
+1.0 MHz, so a 0 bit appears at +0.75 MHz and a 1 bit at +1.25 MHz
(GFSK, modulation index 0.5, BT = 0.5). The radio drives a nibble after
an ``sclk`` rising edge, and the chip captures it at the next ``sclk``
rising edge.

4.2 Control word
----------------

``rfN_ctl`` idles low. A control word is 11 bits, one per ``sclk`` cycle,
driven after an ``sclk`` rising edge and sampled by the radio at the
next one.

=====  ==========================================
Bit    Meaning
=====  ==========================================
0      start bit, always 1
1-8    hop word [7:0], the channel, MSB first
9      tx_en: the radio transmits TXD
10     rx_en: the radio receives and sends samples
=====  ==========================================

The track sends two kinds of control word:

* a hop word at the sub-cycle end strobe (``SUB_END``), with
  tx_en = 1 and rx_en = 0, holding the word in the holding register at
  the launch strobe of its start bit;
* a receive word right after the last bit of every downlink frame, with
  the same hop word, tx_en = 0 and rx_en = 1. Its start bit is loaded at
  the launch strobe at which TXD returns low.

The whitening seed and the receive word use the hop word last sent at
``SUB_END``, not the holding register. Before the first hop load a
``SUB_END`` sends hop word 0.

4.3 Sample alignment
--------------------

The receive word marks nibble 0. Counting ``sclk`` rising edges at the
pins, if the radio samples bit 10 of a receive word at edge E, it drives
nibble 0 of its first sample after edge E+1, nibble 1 after E+2,
nibble 2 after E+3, nibble 0 of the next sample after E+4 and so on.
Before that the radio drives zeros. ``rf_rx`` restarts its nibble count
from every receive word, so a track that leaves reset is aligned by the
first receive word that it sends.

In terms of the track's strobes, the last control bit is loaded at a
launch strobe L, and nibble 0 of the first sample is captured at the
third capture strobe after L.

4.4 Transmit data
-----------------

``rfN_txd`` idles low and carries frame bits as NRZ levels (1 high).
Frame bit n is held for 24 ``sclk`` periods when n is even and 23 when n
is odd, so the mean bit time is 1 us. ``frame_tx`` starts the first bit
at a launch strobe within 64 cycles after ``DL_START``.

4.5 Receive path
----------------

The receive path is fixed by the following rules, and ``model/demod.py``
is its bit-exact model.

* The channel filter has ``TAPS`` complex taps (12 to 24; the chip
  uses 12) with 6-bit coefficients c[k] = round(112 h[k] exp(j 2 pi
  (1.0 / 7.8333) (k - (TAPS - 1) / 2))), where h is a Hamming-windowed
  sinc with a 1.0 MHz cutoff scaled to unit sum, so c[TAPS - 1 - k] =
  conj(c[k]).
* Each 6 x 6 product drops its two least significant bits. The I and Q
  sums are shifted right by 4 and saturated to 7 bits. The products run
  on ceil(4 x TAPS / 15) multipliers, so the filter gives one output per
  15-cycle sample period at every allowed ``TAPS``.
* The discriminator gives freq = Im(x[n] conj((1 + j) x[n - 1])) / 8,
  saturated to 10 bits, on one multiplier. The 45 degree turn of the
  previous sample keeps the output near zero at the 1.0 MHz IF, so that
  its sign does not depend on the amplitude. A 1 bit gives the larger
  value.
* Timing recovery counts in 1/256 of a sample (half bit = 1003), uses a
  piecewise-parabolic Farrow interpolator (alpha = 1/2) with a 4-bit
  fraction at two points per bit, and a Gardner detector with a
  normalized, limited error and a proportional loop.
* The slicer decides bit = (soft >= offset). When two successive
  decisions differ, offset moves a quarter of the way to their mean, and
  after 8 bits without such a pair it moves an eighth of the way to each
  soft value. The offset starts at 0 at every receive control word.
* The sync correlator computes the Hamming distance serially over the last
  32 bits. ``sync_found`` comes with the registered copy of the last sync
  bit.
* The receive control word restarts every unit, and filter taps older
  than the burst read as zero.

The receive path latency runs from the capture of nibble 2 of a frame's
reference sample to the edge at which ``frame_rx`` takes the frame's last
bit. The reference sample is the last sample taken strictly before the
end of that bit at the radio. A ``UL_CLOSE`` that the track registers at
that edge or later sees the whole frame. The latency moves in steps of one
sample period with the bit timing and the carrier offset of the frame,
over the ranges in the following table (measured on the RTL in run R43).

======  ==============================  ==============================
TAPS    Offset up to 50 kHz (cycles)    Offset up to 250 kHz (cycles)
======  ==============================  ==============================
12      109 to 139                      109 to 154
16      139 to 169                      124 to 184
24      199 to 229                      184 to 244
======  ==============================  ==============================

4.6 Overload
------------

The radio's ADC clips at full scale. A strong input therefore reaches
the chip with I and Q held at -32 or +31. The receive path must cope
with the conditions in the following table, alone or together.

=============================  ==============================================
Condition                      Range
=============================  ==============================================
wanted frame level             up to twice full scale, clipped by the ADC
carrier offset of the frame    up to +/-250 kHz, the GFSK deviation
interfering carrier            up to twice full scale, 1 MHz or 2 MHz above
                               or below the wanted channel, during the frame
=============================  ==============================================

For every such frame the verdict is the one that ``model/demod.py`` and
the rules of 6.3 give for the same samples. The track either receives
the frame, with a good verdict and exactly the data words that were sent,
or reports it with a bad CRC or no-frame verdict. A good verdict with
other data is a failure. The CRC is the only guard against it, and a
corrupted frame passes the CRC with a chance of about 1 in 65,536. The
discriminator's saturation at +511 and -512 is not reached under these
conditions. In the bench run ``overload`` its output stays within -233
and +261.

5 Air frames
============

5.1 Common format
-----------------

Both directions use the same layout.

==========  ==========  ===============================================
Field       Bits        Content
==========  ==========  ===============================================
preamble    8           0xAA
sync word   32          0x1ACFFC1D
body        variable    see 5.2 and 5.3, whitened
CRC         16          CRC-16 of the body, whitened
==========  ==========  ===============================================

The CRC is CRC-16-CCITT (polynomial 0x1021, initial value 0xFFFF, no
final inversion) over the body bits before whitening. Whitening XORs the
body and CRC bits with the output of a 7-bit LFSR (x^7 + x^4 + 1) whose
state is set to ``{1, hop[5:0]}`` at the first body bit, where hop is
the hop word of the sub-cycle. In each step the output bit is state[6],
and the new state[0] is state[6] XOR state[3] with the other bits shifted
up by one.

The sync correlator accepts a sync word at a Hamming distance up to
``SYNC_THRESHOLD`` (default 2).

5.2 Downlink multicast
----------------------

The body is one byte with the sub-cycle index, one byte of ACK bits
(bit s for uplink slot s of the previous sub-cycle, 1 = received good),
then for slots 0 to 7 in order the first ``PD_WORDS`` words of that
slot's downlink record. ACK bit s is 1 when the verdict of slot s in the
previous sub-cycle was good, and 0 otherwise, also when the slot was
closed. ``frame_tx`` clears the ACK bits at every ``DL_START``.

5.3 Uplink frame
----------------

The body is ``PD_WORDS`` words of the device's input data. A device
sends in its slot of sub-cycle 0. It sends again in sub-cycle k only
when it sent in sub-cycle k - 1, heard the downlink of sub-cycle k with
its ACK bit at 0, and has sent fewer than ``RETRY_LIMIT`` retries in the
cycle. A device that misses a downlink sends no more in that cycle, and
its remaining retry slots stay unused.

6 Cycle and slot timing
=======================

6.1 Events
----------

The cycle is ``CYCLE_LEN`` cycles long and holds ``SUB_COUNT``
sub-cycles of ``SUB_LEN`` cycles each. With t counted from the start of
a sub-cycle, ``slot_sched`` sends each track these events.

===========  ===================================  ======================
Event        Time t                               Track action
===========  ===================================  ======================
DL_START     0                                    frame_tx sends the downlink
UL_OPEN(s)   DL_LEN + s x SLOT_LEN                frame_rx searches for sync
UL_CLOSE(s)  DL_LEN + (s + 1) x SLOT_LEN - 1      frame_rx gives a verdict
SUB_END      SUB_LEN - 128                        rf_ctl sends the held hop word
===========  ===================================  ======================

An uplink slot s is open in sub-cycle 0 when its device entry is enabled,
and in a later sub-cycle k when its device needs a retry from
sub-cycle k - 1. A closed slot gets no UL_OPEN, UL_CLOSE or verdict.

When ``run`` is set with the tables valid, ``slot_sched`` first has the
downlink records of every track out of reset refreshed from the output
image (9.3). The run start waits for these refreshes, which take a few
hundred cycles per track. It then loads each track's hop word for
sub-cycle 0, issues ``SUB_END``, and starts the first cycle 128 cycles
later, so the first downlink carries the records written before ``run``
was set. When ``run`` is cleared, or
``TABLES_VALID`` is cleared, the current cycle runs to its end, its last
``SUB_END`` included, and no further cycle starts. Clearing ``run`` and
setting it again before the current cycle ends continues the schedule
without a run start. The timing registers and ``RETRY_LIMIT`` are taken
at the run start and at every cycle start. ``CYCLE_COUNT`` is cleared at
the run start and reads 1 during the first cycle.

When ``DL_LEN + 8 x SLOT_LEN + 256`` exceeds ``SUB_LEN`` the events come
late but in order, and when ``SUB_COUNT x SUB_LEN`` exceeds ``CYCLE_LEN``
the next cycle starts when the last sub-cycle ends. Both set
``IRQ_STATUS.cycle_overrun``. ``SUB_COUNT`` 0 is taken as 1 and values
above 8 as 8.

6.2 Timing rules
----------------

The host must keep ``DL_LEN + 8 x SLOT_LEN <= SUB_LEN - 256`` and
``SUB_COUNT x SUB_LEN <= CYCLE_LEN``. ``DL_LEN`` must cover the downlink
frame, the receive control word and 64 cycles. ``SLOT_LEN`` must cover
the uplink frame plus the receive path latency (at most 2,048 cycles)
plus 256 cycles for the radio's turnaround.

A downlink carries 40 + 16 + 256 x ``PD_WORDS`` + 16 bits and an uplink
40 + 32 x ``PD_WORDS`` + 16 bits, at 117.5 cycles a bit. With the
default ``PD_WORDS`` of 1 the downlink takes 38,540 cycles and an uplink
slot at least 12,644, so the defaults (``DL_LEN`` 40,000, ``SLOT_LEN``
16,000) give 168,000 cycles of the 195,577 allowed in a sub-cycle.
``PD_WORDS`` of 2 needs ``SUB_COUNT`` of 2 or less at a 5 ms cycle.

6.3 Verdicts and retries
------------------------

``frame_rx`` hunts for one sync word in a window and stops hunting once it
has found one, so a window holds at most one frame. The correlator runs
on every bit from the receive control word on. A sync word is therefore
found when its last bit reaches ``frame_rx`` inside the window, even if
the frame started before ``UL_OPEN``. ``frame_rx`` writes zeros to
words ``PD_WORDS`` to 7 of the slot's area just after the sync word,
then each data word as it completes. A bad frame can leave part of its data,
and the verdict decides whether it is used. The verdict appears at the
track's ``sch_`` outputs two cycles after ``UL_CLOSE`` reaches the
track's port. A ``UL_CLOSE`` without a ``UL_OPEN`` gives a no-frame
verdict.

At ``UL_CLOSE(s)`` frame_rx gives one verdict: good when a frame with a
correct CRC ended in the window, bad CRC when a sync word was found but
the CRC failed or the frame did not end in the window, and no frame when
no sync word was found.

``slot_sched`` keeps per device a retry count, a retry-pending flag and a
copied flag in flip-flops, all cleared at the start of every cycle. For
each verdict of slot s in sub-cycle k:

* good: the ACK bit of slot s is set; if the device's copied flag is
  clear, a copy request goes to ``pd_mover`` and the flag is set;
* bad CRC or no frame: the ACK bit is cleared; if the retry count is
  below ``RETRY_LIMIT`` and k + 1 < ``SUB_COUNT``, the device's
  retry-pending flag is set (slot s opens in sub-cycle k + 1) and its
  retry count is raised by one.

Each track has a retry-needed bit, cleared at the start of every
sub-cycle and set by any verdict of that sub-cycle that sets a
retry-pending flag. Every verdict loads the track's hop holding register
with hop entry (track, k + 1, 0) when retry-needed is set after that
verdict, else with (track, k + 1, 1). For the last sub-cycle the entry
is (track, 0, 1) of the next cycle. Because retry-needed only sets within
a sub-cycle, the word held at ``SUB_END`` is correct whatever the order
of the verdicts. At time ``DL_LEN`` of every sub-cycle, ``slot_sched``
loads every active track with entry (track, k + 1, 1), and the verdicts
of that sub-cycle then override it.

The retry state is kept for each device entry (track, slot). With each
device in one slot this is the same as keeping it for each device. In a
sub-cycle k of 1 or more, slot s opens when its retry-pending flag is
set, and every verdict of the slot rewrites the flag: set for a retry,
cleared on a good verdict or when the retries are used up. A track in
reset has its retry state cleared. A device entry whose index is 40 or
more never opens its slot.

6.4 Hop-and-acknowledge loop
----------------------------

From the clock edge at which ``frame_rx`` registers a verdict at the
track's ``sch_`` outputs to the edge at which ``rf_ctl`` loads the hop
word into its holding register and ``frame_tx`` records the ACK bit, at
most 8 cycles pass, and without contention exactly 4. ``slot_sched``
prefetches the device entry of slot s and both candidate hop entries of
sub-cycle k + 1 into registers from 64 cycles before ``UL_OPEN(s)``, and
the prefetch is complete at ``UL_OPEN(s)``. Because ``UL_OPEN(s)``
follows ``UL_CLOSE(s - 1)`` by one cycle, the prefetch of slot s ends
before the verdict of slot s - 1 is selected, so ``slot_sched`` keeps two
prefetch register sets per track, selected by bit 0 of the slot index.
The prefetch of all five tracks is complete at most 27 cycles after its
window opens, including a host transfer of eight words that was under
way.

7 Host link
===========

7.1 Signalling
--------------

The host drives a nibble on ``host_rxd`` for every ``hclk_rx`` rising
edge (input delay up to 16 ns). In test mode ``hclk_rx`` is not used and
``host_rxd`` is sampled at every rising ``clk`` edge. The chip drives a nibble on ``host_txd``
for every ``hclk_tx`` period, launched one ``clk`` cycle after the
``hclk_tx`` rising edge. Each byte is sent high nibble first. Both lines
idle at 0x0 between packets, and the receiver hunts for the start code.

7.2 Packets
-----------

A host packet is:

==========  ======  ==============================================
Field       Bytes   Content
==========  ======  ==============================================
start       1       0xA5
command     1       see 7.3
address     2       word address, MSB first
count       1       N, the number of data words, 0 to 8
data        4 x N   data words (writes only, else N = 0 is sent)
CRC         2       CRC-16-CCITT over command to the last data byte
==========  ======  ==============================================

For read commands the host sends count = N and no data words. Every host
packet is answered with one chip packet:

==========  ======  ==============================================
Field       Bytes   Content
==========  ======  ==============================================
start       1       0xA5
type        1       command + 0x80 modulo 256, or 0xC0 for READY
status      1       see 7.4
count       1       number of data words that follow
data        4 x N   read data
CRC         2       CRC-16-CCITT over type to the last data byte
==========  ======  ==============================================

The host waits for the answer to a packet before it sends the next
one, and nibbles that arrive while a packet is executed or answered are
dropped. Only WRITE_REG, WRITE_TABLE and WRITE_OUT carry data words. For
every other command the CRC follows the count byte. A write with N above
8 is received for its CRC and then answered BAD_CMD.

``host_link`` holds a whole packet (up to eight words) before it acts.
It writes or executes nothing until the CRC has passed, so a rejected
packet changes nothing. Every nibble sampled at an ``hclk_rx`` rising
edge is written into the receive FIFO at that edge, so a stopped
``hclk_rx`` holds back no nibble. The decoder drops a packet when more
than 256 ``clk`` cycles pass between two of its nibbles (a stopped
``hclk_rx``), answers it with status TIMEOUT, and hunts for the next
start code. The answer's type is the command + 0x80 when the command
byte had arrived, else 0x80.

7.3 Commands
------------

=====  ===========  ====================================================
Code   Name         Action
=====  ===========  ====================================================
0x01   WRITE_REG    write N registers from the address
0x02   READ_REG     read N registers
0x03   WRITE_TABLE  write N words of the hop and device table
0x04   READ_TABLE   read N words of the hop and device table
0x05   WRITE_OUT    write N words of the output image
0x06   READ_OUT     read N words of the output image
0x07   READ_IN      read N words of the input image
=====  ===========  ====================================================

7.4 Status
----------

=====  ==========  =========================================================
Code   Name        Meaning
=====  ==========  =========================================================
0x00   OK          done
0x01   BAD_CRC     CRC failed, nothing done
0x02   TIMEOUT     packet stalled, nothing done
0x03   BAD_CMD     unknown command or N above 8, nothing done
0x04   BUSY        table or image access while MBIST runs, nothing done
0x05   BAD_ADDR    address range outside the memory, nothing done
0x06   REFUSED     MBIST start refused, see 10
=====  ==========  =========================================================

The checks are made in the order of the table. An address is out of
range when it is not below the memory's size, or when the address plus N
is above it. The sizes are 0x14 words of registers, 0x100 of table and
0x200 of each image. A WRITE_REG whose ``mbist_start`` is refused is
answered REFUSED, and its other words are still written. ``IRQ_STATUS.packet_error`` is set by BAD_CRC,
BAD_CMD and TIMEOUT.

7.5 Ready report and link reset
-------------------------------

After ``rst_n`` and after every link reset, ``host_link`` sends one READY
packet (type 0xC0, status 0, no data) once the ``hclk_rx`` domain has
left reset. The host sends nothing before READY and holds ``host_rxd``
at the idle value 0x0 from the reset until then. Writing
``CONTROL.link_reset`` resets the ``hclk_rx`` domain and empties the
FIFO; the answer to that write is sent before the reset is applied.

7.6 Interrupt and sync
----------------------

``host_irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE``
is set. ``host_sync`` is high for one ``hclk_tx`` period starting at the
first launch strobe after each cycle start. Both are launched on the
launch strobe.

8 Registers
===========

8.1 Register map
----------------

Registers are accessed by WRITE_REG and READ_REG. Reserved bits read 0,
and every register resets to 0 unless the table gives a default.

=======  ==============  ====  ============================================
Address  Name            Type  Fields
=======  ==============  ====  ============================================
0x00     ID              RO    0x4D420100
0x01     CONTROL         RW    [0] run, [1] link_reset (self-clearing),
                               [2] mbist_start (self-clearing)
0x02     STATUS          RO    [0] running, [1] tables_valid, [2] mbist_busy,
                               [3] rx_ready (1 while the hclk_rx domain is
                               out of reset)
0x03     IRQ_STATUS      W1C   [0] mbist_done, [1] mbist_refused,
                               [2] packet_error, [3] cycle_overrun
0x04     IRQ_ENABLE      RW    [3:0] as IRQ_STATUS
0x05     TRACK_RESET     RW    [4:0] track N + 1 held in reset when bit N
                               is 1, default 0
0x06     TABLES_VALID    RW    [0] set by the host after loading, cleared
                               by MBIST
0x08     CYCLE_LEN       RW    [19:0], default 587,500
0x09     SUB_LEN         RW    [19:0], default 195,833
0x0A     SUB_COUNT       RW    [3:0], 1 to 8, default 3
0x0B     DL_LEN          RW    [19:0], default 40,000
0x0C     SLOT_LEN        RW    [15:0], default 16,000
0x0D     RETRY_LIMIT     RW    [2:0], default 2
0x0E     PD_WORDS        RW    [3:0], 1 to 8, default 1
0x0F     SYNC_THRESHOLD  RW    [2:0], default 2
0x10     MBIST_RESULT    RO    [7:0] fail per macro, [8] done, [9] busy
0x11     MBIST_CYCLES    RO    [15:0] cycles of the last run, and during a
                               run the cycles so far
0x12     MBIST_INJECT    RW    [7:0] plant a fault in the next run per macro
0x13     CYCLE_COUNT     RO    [15:0] cycles started since run was set
=======  ==============  ====  ============================================

MBIST macro numbers: 0 to 4 are the slot buffers of tracks 1 to 5, 5 the
hop and device table, 6 the input image and 7 the output image.

Writes to the timing registers take effect at the next cycle start.
The host writes ``PD_WORDS`` and ``SYNC_THRESHOLD`` only while
``STATUS.running`` is 0. Register 0x07 reads 0 and ignores writes. An interrupt event in the same
cycle as its W1C write stays set.

9 Memories and access order
===========================

9.1 Hop and device table
------------------------

=======================  ===============================  =============================
Address                  Entry                            Fields
=======================  ===============================  =============================
t x 16 + k x 2 + v       hop entry of track t (0-4),      [7:0] hop word
                         sub-cycle k (0-7), variant v
0x80 + t x 8 + s         device entry of track t, slot s  [5:0] device index (0-39),
                                                          [8] enable
=======================  ===============================  =============================

Variant 0 is used when the sub-cycle carries retries and variant 1 when it
does not. The table's arbiter serves ``slot_sched`` prefetch reads ahead
of host accesses. It changes owner only when the owner's request falls,
so a host transfer of up to eight words that is under way finishes
first. A device index is named by at most one enabled device entry.
While ``run`` is set, the host changes an entry's device index only while
the entry is disabled, and uses a freed index again only from the next
cycle start. A host write that completes before a prefetch read of
the same entry is seen by that prefetch; otherwise it is seen by the next
prefetch. A verdict always uses the entries prefetched for its slot, so
rewriting a device entry while its verdict is pending changes nothing
until the next prefetch of that slot.

9.2 Slot buffer
---------------

==========  ===================================================
Words       Content
==========  ===================================================
0x00-0x3F   downlink records: slot s at s x 8, words 0 to 7
0x40-0x7F   uplink frames of even sub-cycles: slot s at 0x40 + s x 8
0x80-0xBF   uplink frames of odd sub-cycles: slot s at 0x80 + s x 8
0xC0-0xFF   unused
==========  ===================================================

``frame_rx`` writes the ``PD_WORDS`` received words of a frame and zeros
in the rest of the eight. The arbiter serves ``frame_rx`` first, then
``frame_tx``, then the center port. The center port takes one access at
a time: ``buf_req`` is a one-cycle request and ``buf_ack`` answers it
(with ``buf_rdata`` for a read). A track in reset never answers.
Without competition ``buf_ack`` comes four cycles after ``buf_req``, for
reads and writes alike. ``buf_rdata`` is valid only in the ``buf_ack``
cycle. An ACK bit written in the ``DL_START`` cycle goes out in the next
downlink.

9.3 Process images
------------------

==============  ================================================
Words           Content
==============  ================================================
d x 8 + w       record of device d (0-39), word w (0-7)
0x140 + d       input image only: status of device d,
                [15:0] CYCLE_COUNT at the copy, [18:16] retries,
                [30:19] 0, [31] valid
==============  ================================================

``pd_mover`` and ``host_link`` each take an image for a whole transfer
(up to eight words, plus the status word for a ``pd_mover`` copy) and
the arbiter never splits one. When both ask in the same cycle,
``host_link`` goes first. So a host read of a record returns either the
whole old record or the whole new one.

``pd_mover`` copies an uplink frame to the input image after the first
good verdict of its device in a cycle. It first reads all eight words
from the slot buffer, and only then takes the input image. A track reset
ends any transfer of ``pd_mover`` with that track and drops its pending
copies, and the image is released.

``pd_mover`` refreshes a track's downlink records from the output image
between time ``DL_LEN`` and ``SUB_END`` of every sub-cycle, one whole
record at a time, for every track that takes part or has left reset to
join (11). At a run start the records of every track out of reset are
refreshed before the first hop load (6.1). A track's records are
therefore refreshed before its first ``DL_START`` after a run start and
after it joins. The downlink record of slot s of track t is output
record t x 8 + s. A record is taken from the image under one lock and
written whole. No record starts after ``SUB_END``, so ``frame_tx`` never
reads a record that is being written. Copies are served before
refreshes, and the tracks in turn. A track reset ends a transfer with
that track at once, except the nine image writes of a copy, which finish
so that no record is torn. ``pd_mover`` never holds an image while it
waits for a track. Each copy is complete within one ``SLOT_LEN`` of its
request, and a record refresh that starts before ``SUB_END`` is complete
within 128 cycles, before ``DL_START``. The status word's cycle count
is taken when the status word is written.

10 MBIST
========

MBIST is started by writing ``CONTROL.mbist_start``. It is refused
(status REFUSED, ``IRQ_STATUS.mbist_refused``) unless ``running`` is 0,
``run`` is 0 or the tables are invalid, MBIST is not already running,
and ``TRACK_RESET`` is 0x1F. When one WRITE_REG writes both CONTROL
and ``TRACK_RESET``, the start is judged against ``TRACK_RESET`` as it
was before the packet. Once accepted, ``mbist_ctrl``:

1. raises ``bist_quiesce``, which holds every functional A_MEN register
   at 0 from the next cycle;
2. raises A_BIST_EN on all eight macros two cycles later;
3. starts all eight collars together two cycles after that;
4. when all collars are done, drops A_BIST_EN, and drops ``bist_quiesce``
   two cycles after A_BIST_EN has fallen at the macro pins;
5. writes MBIST_RESULT and MBIST_CYCLES, clears TABLES_VALID, and sets
   ``IRQ_STATUS.mbist_done``.

``MBIST_CYCLES`` counts the cycles from the accepted start to the end of
the run. ``MBIST_RESULT.done`` is cleared when a start is accepted. The
end of a run wins over a host write to ``TABLES_VALID`` in the same
cycle.

Each collar runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) with a solid background (all zeros) and then a
checkerboard background (0x55555555 on even addresses and 0xAAAAAAAA on
odd ones), one operation per cycle. It compares the read capture
registers one cycle after they load. A fail flag per macro stays set
until the next run. ``MBIST_INJECT`` bit m inverts bit 0 of the first
write of the solid background in macro m, which must fail that macro.

While MBIST runs, table and image commands are answered BUSY. Track
resets do not reset the collars. After a run ``slot_sched`` stays
stopped until the host sets ``TABLES_VALID`` again.

11 Resets
=========

=================  ====================================================
Reset              Effect
=================  ====================================================
``rst_n``          whole chip; each domain leaves reset through its own
                   two-stage synchronizer
link reset         ``hclk_rx`` domain and FIFO only; READY follows
track reset        one track's functional logic; ``rf_txd`` and
                   ``rf_ctl`` low from the next launch strobe, no
                   verdicts, no buffer access; ``phase``, collars and
                   other tracks run on
=================  ====================================================

``rst_n`` is asserted asynchronously. A low pulse of one ``clk`` period
resets the chip as fully as a long one, MBIST included, and READY
follows as after any chip reset.

A track's reset ends three cycles after ``cfg_reset`` falls at its
port. A ``buf_req`` registered at the edge that first registers
``cfg_reset`` low, or at the next edge, gets no ``buf_ack``, and one
registered from the second edge after it on is served. In test mode
the track reset follows ``rst_n`` alone and ignores ``cfg_reset``. The
track's retry state is cleared while it is in reset.

A track leaving reset takes part from the cycle start after the first
last-sub-cycle ``SUB_END`` that it receives. Until then it gets a refresh
window at time ``DL_LEN`` of every sub-cycle, like a track that takes
part, once its ``TRACK_RESET`` bit has been low in that cycle and the two
before it. ``slot_sched`` decides which tracks join at the join hop load,
at sub-cycle time ``SUB_LEN - 129`` unless a table prefetch holds it, so
one cycle or more before the last sub-cycle's ``SUB_END``. A track whose
eight records were all refreshed in the last sub-cycle's window gets the
join hop load and then that ``SUB_END``, and takes part from the next
cycle start. A track that was still in reset at that window's opening, or
whose window a track reset cut, gets no ``SUB_END`` and joins one cycle
later. No event or hop load reaches a track still in reset.

A track reset takes ``rf_txd`` and ``rf_ctl`` low at the first launch
strobe (3.1) after the track registers ``cfg_reset``, so both pins change
only one ``clk`` cycle after an ``sclk`` rising edge. Only ``rst_n``
clears them at once.

12 Track partition ports
========================

Every port of the track is registered inside the track. A delay at a
track port is counted from the ``clk`` edge at which the driving register
changes the input to the edge at which the track's output register
changes the output. A verdict therefore follows ``UL_CLOSE`` by 2 cycles
and ``buf_ack`` follows ``buf_req`` by 4.

==================  ====  =====  ==========================================
Port                Dir   Width  Function
==================  ====  =====  ==========================================
clk                 in    1      core clock
rst_n               in    1      chip reset, synchronized to clk
phase               in    1      one cycle before the capture strobe
test_mode           in    1      scan test
scan_en             in    1      scan shift
scan_in             in    2      chain segment inputs
scan_out            out   2      chain segment outputs
rf_rxd              in    4      sample nibbles
rf_txd              out   1      transmit data
rf_ctl              out   1      control word
sch_event           in    1      an event this cycle
sch_code            in    2      0 DL_START, 1 UL_OPEN, 2 UL_CLOSE, 3 SUB_END
sch_slot            in    3      slot of UL_OPEN and UL_CLOSE
sch_subcycle        in    3      sub-cycle index k
sch_hop_load        in    1      load the hop holding register
sch_hop_word        in    8      hop word
sch_ack_load        in    1      record an ACK bit
sch_ack_slot        in    3      slot of the ACK bit
sch_ack             in    1      ACK bit value
sch_verdict_valid   out   1      verdict this cycle
sch_verdict         out   2      0 good, 1 bad CRC, 2 no frame
sch_verdict_slot    out   3      slot of the verdict
buf_req             in    1      one-cycle access request
buf_write           in    1      1 write, 0 read
buf_addr            in    8      word address
buf_wdata           in    32     write data
buf_ack             out   1      access done
buf_rdata           out   32     read data, with buf_ack
cfg_reset           in    1      hold the track in reset
cfg_pd_words        in    4      PD_WORDS
cfg_sync_threshold  in    3      SYNC_THRESHOLD
bist_quiesce        in    1      hold functional A_MEN at 0
bist_enable         in    1      drive A_BIST_EN
bist_start          in    1      start the March run (one cycle)
bist_inject         in    1      plant the test fault
bist_done           out   1      run finished (level until next start)
bist_fail           out   1      fail flag
==================  ====  =====  ==========================================
