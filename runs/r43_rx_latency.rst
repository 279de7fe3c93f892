.. ======================================================================
.. r43_rx_latency.rst: receive path latency from the reference sample, R43
.. ======================================================================

===================================================
R43 Receive path latency from the reference sample
===================================================

1 Question
==========

Interface 4.5 gives the receive path latency from the capture of nibble 2
of a frame's reference sample, the last sample taken before the end of
the frame's last bit, to the edge at which ``frame_rx`` takes that bit. A
reading of the section put every figure of its table one sample period
(15 cycles) high: at TAPS 24 with no carrier offset it found the
``UL_CLOSE`` threshold at 184, 199 or 214 cycles after the reference
capture, where the table gives 199 to 229. Run R43 measured the latency
again from the sample that the text names, on the RTL of commit 3c2ca2c,
with two track benches of separate code and with log lines in a copy of
the chip testbench. None of these benches is in the repository.

2 Method
========

Bench A drives the track ports as tests/track/tb_track.sv does: a
``SUB_END``, a downlink and its receive word, then one stream of uplink
frames built with model/air.py. The frames have 1 to 4 PD words, a first
bit that starts on each of the six ticks of a sample, a random carrier
phase, an amplitude of 20 to 31, Gaussian noise of 0.3 LSB and a carrier
offset drawn within 50 kHz or 250 kHz (one seed also at zero offset).
Sample n is taken at tick 6n, so the reference sample is the largest n
with 6n below the end tick of the last bit. The bench notes the edge C at
which ``rf_rx`` loads nibble 2 of that sample into its port register, and
the edge X at which ``frame_rx`` sets ``complete`` after the last bit, so
that L = X - C. The samples that ``rf_rx`` assembled were compared with
the stream, in order, in every run without a mismatch, which fixes the
capture edge of every nibble. Each stream then ran twice more with
``UL_CLOSE`` registered at C + L and at C + L - 1.

Bench B models the radio from the pins alone (interface 4.2 and 4.3): it
reads bit 10 of the receive word at sclk edge E and takes C = E + 20 +
15n for sample n. It found L by bisecting the ``UL_CLOSE`` edge over all
frames and checked L - 3 to L + 3 for every frame, at TAPS 12 and 24 with
zero offset, 120 frames each.

In the chip testbench the radio model takes a sample at the sclk edge
after which it drives nibble 0. The track's assembled samples were
matched to the radio's by value, 144 to 145 ns after the radio took them,
and L was counted as in bench A. Tests workload, restart and overload ran
at the chip's TAPS of 12.

3 Results
=========

The ranges that bench A found equal the table of interface 4.5 in every
cell. A few frames at 250 kHz were lost to bit or sync errors and have
no latency.

======  ===========  ======  ==================================  ============
TAPS    Offset       Frames  L (cycles): frames                  Table
======  ===========  ======  ==================================  ============
12      0            300     109: 2, 124: 213, 139: 85           109 to 139
12      50 kHz       1,900   109: 13, 124: 1,427, 139: 460       109 to 139
12      250 kHz      1,896   109 to 154                          109 to 154
16      0            300     139: 2, 154: 216, 169: 82           139 to 169
16      50 kHz       1,900   139: 20, 154: 1,402, 169: 478       139 to 169
16      250 kHz      1,898   124: 1, 139 to 169, 184: 17         124 to 184
24      0            300     199: 3, 214: 218, 229: 79           199 to 229
24      50 kHz       1,900   199: 46, 214: 1,369, 229: 485       199 to 229
24      250 kHz      1,894   184: 4, 199 to 229, 244: 27         184 to 244
======  ===========  ======  ==================================  ============

Every one of the 12,288 decoded frames gave a good verdict with
``UL_CLOSE`` registered at C + L and bad CRC at C + L - 1. Bench B found
199, 214 and 229 cycles at TAPS 24 (1, 90 and 29 frames) and 124 and 139
at TAPS 12 (86 and 34), good from L on and bad CRC below it in every
frame. The chip testbench gave, at TAPS 12:

=========  ======  ==============================
Test       Frames  L (cycles): frames
=========  ======  ==============================
workload   41      109: 1, 124: 31, 139: 9
restart    50      124: 37, 139: 13
overload   46      109: 8, 124: 25, 139: 11, 154: 2
=========  ======  ==============================

The figure within a range follows the position of the bit's end after the
reference sample. At TAPS 24 and offsets up to 50 kHz:

===============================  =====  =====  =====
Ticks from reference to the end  199    214    229
===============================  =====  =====  =====
1                                38     312    3
2                                10     343    7
3                                1      324    22
4                                0      277    87
5                                0      225    179
6                                0      106    266
===============================  =====  =====  =====

The lower figures come out when the reference is one sample later, the
first sample taken at or after the end. The text allows that reading in
one case only, a frame whose last bit ends exactly on a sample tick (17%
of the frames). Counting that sample as the reference lowers their
figures by 15 cycles and would take the 250 kHz column at TAPS 12 down
to 94. Interface 4.5 now says "strictly before", and its table stands.

4 Not checked
=============

In the three chip tests, ``UL_CLOSE`` came at least 2,246 cycles after
the reference capture, so the threshold itself was tried on the track
only. The other seven chip tests did not run with the log lines. TAPS 16
ran on bench A alone, bench B ran at zero offset only, and
model/demod.py was not compared. The three benches were kept outside the
repository, so the table cannot be rebuilt from the checkout.
