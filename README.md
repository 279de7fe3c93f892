# Moorhen-BB

Moorhen-BB is the full-chip baseband of a five-track IO-Link Wireless
master in IHP SG13G2. Each track demodulates 1 Mb/s GFSK from its own
2.4 GHz radio, checks and stores uplink frames and sends downlink frames.
A slot scheduler runs every 5 ms cycle of all tracks from one hop and
device table, and a process-data mover copies frames between the tracks'
slot buffers and two process images that the host reads and writes over a
4-bit link. The core clock is 117.5 MHz. The die has a 64-pad ring, eight
SRAMs, memory BIST and four scan chains. The radio track is a hardened
partition placed five times.

![Merged GDS of the chip without fill (run R48): pad ring, seal ring, the five tracks' cells and slot buffers, the three center SRAMs and the chip logic between them](runs/chip_gds.png)

**Status.** Release 1.4 with three RTL repairs, laid out again in runs
R45 (track) and R48 (chip) with antenna diodes where the router's check
cannot see the fault, core rings 5 um apart and a core sized for 53.5%
of the routed areas: the track passes sign-off (SIGNOFF PASS, 29
passed) and so does the chip (SIGNOFF PASS, 31 passed), and the two new
layout checks, `make antenna-strict` and `make drc-recommended`, pass at
both levels, also in a clean clone (R49, runs/r44_layout_rules.rst). On
R42's layout they had found 24 gates over the kit's antenna ratio and
two TM2.bR faults. At a
release only the chip testbench counts for the track's mutants, and it
catches 24 of 30 where 26 are needed (R42's `signoff run --release`;
not run on R48).

## Targets and results

Each figure names the run that produced it (runs/index.rst and the run
records in runs/). The track of run R45 and the chip of run R48 were
built with 8 threads and signed off in the working build; run R49, `make
track-final chip-final` and `make signoff` in a clean clone at commit
421470b, rebuilt both levels byte for byte (final DEF and netlists),
gave SIGNOFF PASS at both levels and passed every own check. Figures
that name R42 come from R42's layout and were not measured again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns, setup slack >= 0 | track +0.128 ns; chip +0.277 ns | R45 and R48 sign-off |
| Hold and removal, every mode and corner | slack >= 0 | track +0.053 ns; chip +0.038 ns | R45 and R48 sign-off |
| Workload power, typical corner | at most 50 mW (release 1.4) | chip 32.301 mW with five tracks at 3.640 mW each | R45 and R48 sign-off |
| Throughput | <= 15 cycles per sample | 15 (all frames of all five tracks correct) | R48 bench workload |
| Hop-and-acknowledge loop | <= 8 cycles | 4 cycles worst, 43 verdicts, all five phases | tests/hop_latency, R48 |
| MBIST, all eight macros | <= 25,000 cycles | 10,263 cycles, per-macro result over the link | R48 bench mbist |
| Scan chains | four, lengths within 5% | 1,857 to 1,858 flops; flush passes on the routed chip and track netlists | tests/scan_flush, R48 |
| No test logic at macro pins | none | no scan or MBIST mux on any path to or from a macro pin | tests/macro_paths, R48 |
| SRAM read paths | no cost from test logic or gates | slot buffer +3.780 ns; chip SRAMs +2.047 to +3.231 ns | tests/memory_paths, R48 |
| Square core, utilization | 53% (52% to 54%); die 5.46 to 5.61 mm2 | 1,636.8 um core, 2,363 um die (5.58 mm2); 53.6% on the routed databases | tests/utilization, R48 |
| Radio port, chip's share | 35% of the sclk period (14.85 ns) | inputs 9.15 ns, outputs 11.30 ns at the slow corner; no delay cell on a radio input | tests/budgets and tests/radio_inputs, R48 |
| Host receive input | 24 ns after the 16 ns input delay | 2.67 ns, setup slack +21.64 ns, hold +0.20 ns | tests/budgets, R48 |
| Signal and power layers | Metal1-5, Metal5/TopMetal1/TopMetal2 | PASS at both levels | R45 and R48 sign-off |
| Static IR drop | 3% per rail (2% chip, 1% track) | track 0.019%, chip 0.167% | R45 and R48 sign-off |
| Current density | within the LEF's DC limits | worst ratio 0.407 (chip Metal1), track 0.078, supply pads 0.111 | tests/current_density, R48 |
| DRC and LVS | clean | track and chip: 0 markers, LVS pass | R45 and R48 sign-off |
| Antennas on the GDS, macros' metal and gates counted | the kit's ratios (Ant.b 200), each layer counted from the metal that joins a driver or diode | track and chip: 0 markers (R44, R42's layout: 194 markers on 24 gates) | `make antenna-strict`, R48 |
| The kit's recommended rules, TM2.bR as it reads | no marker | track and chip: 0 markers; 769 Pad.fR markers at the kit's bond pads printed, not counted (R44: 2 TM2.bR markers) | `make drc-recommended`, R48 |
| Mutants | at least 85% caught | track 26 of 30 (24 by the chip testbench alone, R42); chip 27 of 30 | R45 and R48 sign-off |
| Gated units equal to release 1.3 | every unit proved | 20 of 23 proved; chan_filter, timing_rec and track undecided | tests/gating, c6659b3 |
| Cell count | about 31,000 (estimate) | 44,765 logic cells over both levels at TAPS 12, antenna diodes and fill not counted | R48 sign-off |

## Repairs after release 1.4

Three faults of the RTL were found from the chip's pins and the track's
ports against the interface specification, and repaired at their
causes. Each has a testbench run that fails on the RTL before the
repair (58ecfce) and passes after it: `records`, `clockstop` and
`launch` in the chip testbench, and the `cfg_reset` cases of
tests/track_resets.

* The first downlink after a run start, or after a track joins, carried
  the slot buffer's old contents. Every track out of reset now gets a
  refresh window at each sub-cycle's `DL_LEN`, a run start refreshes
  every settled track and waits for it (about 2,200 cycles with five
  tracks), and a track joins only once its eight records are refreshed
  (b3ff188; interface sections 6.1, 9.3 and 11).
* The host nibble sampled at the last `hclk_rx` edge before a stop was
  held back until the clock ran again, so a stopped packet timed out.
  Each nibble is now written into the FIFO at the edge that samples it
  (f4b7f94; interface section 7.2).
* A track reset took `rfN_txd` and `rfN_ctl` low at any `clk` edge,
  inside the radio's setup window. Both registers now run on the chip
  reset and go low at the next launch strobe, and the launch checks that
  back the multicycle paths no longer exclude track resets (7129d54;
  interface section 11).

The layout was built again at both levels (R41, R42). R41's track
missed hold by 0.003 ns at a port register, so the track's flow
constraints give every input 0.08 ns of hold margin (601014c). The
chip's mutant check now passes (27 of 30), and its `tool:` row left
signoff/pending. The specification also closes twelve places where a
reader had to guess (4c56edb). No ECO or metal-change script belongs to
these repairs.

## Antennas and TopMetal2 space (R44 to R48)

Sign-off's DRC passed on R42's GDS, but two kinds of fault in it break
the kit's rules where that DRC does not look. Two layout checks of the
project now measure them on both final GDS (tests/layout_rules, run
record runs/r44_layout_rules.rst), and both are part of `make
own-checks`:

* `make antenna-strict` runs the kit's antenna deck, derived at run time
  with three edits, so that each layer's ratio counts from the metal
  that joins a gate to a driver or a diode and the metal and gates
  inside macros count. On R42's layout, built again as R44, it found
  194 markers on 24 gates at the chip, up to 1414.0 on Metal4: hold
  cells and buffers at track inputs whose chip wire joins its driver
  only through Metal5, and one gate inside an SRAM. `check_antennas` had
  found none.
* `make drc-recommended` runs the kit's tables with recommended rules
  and the project's deck for TM2.bR as the rule reads. On R44 it found
  the 3 um gap between the 12 um VDD and VSS core rings on both
  TopMetal2 sides; the kit's own TM2.bR, which measures a line's space
  only to the wide parts of TopMetal2, finds nothing between two wide
  lines.

The repairs (plan sections 4.3, 7.2 and 7.3):

* Diodes before global route beside each track input pin and each gate
  that it drives (178 a track), and beside each SRAM input pin (154 a
  track, 466 at the chip); at the chip's ECO one beside each gate that
  `check_antennas` finds above 90% of the ratio, since it leaves the
  gate cell's own Metal1 out (6 in R48).
* Core rings 5 um apart.
* The diodes add about 11,600 um2, and the utilization read 54.3% on the
  old core (R46). The core is sized for 53.5% of R46's routed areas, as
  53% would need a die over the specification's 5.61 mm2: 1,636.8 um,
  die 2,363 um.
* The hard blockage over the halo between the hop table and the input
  image reaches 2 um past the macros' sides: on the new core a flipped
  row's fill cells left 1.79 um of p-well to the hop table's n-well
  (NW.b1, R47).

The RTL, the SDC and the testbench did not change.

## Release 1.4

Run R39 (runs/r37_release.rst) followed R36 with these changes, none to
the RTL: chip synthesis without the `fsm` pass and with equal registers
kept apart (on floorplan databases the `rtl` check then passed in 21 s,
where merged `bist_din` registers had left 595 registers unproved); the
levels check reading build/signoff/track; SRAM clock branches chosen for
a lead of 0.8 ns over the read capture registers (the cause of R36's
lower read slack, now shown by `make memory-paths`); reset ties shared
by register bank, which holds utilization near 53.7%; hold delay cells
at the chip's ECO; and the track reset testbench. R42 (above) supersedes
R39's figures.

Release 1.4 is commit 73f9c05. It gates the clock of each unit's
registers. Its layout and
sign-off figures are those of run R36, `make signoff` in a clean clone
at commit ee4aba0 with 8 threads, which rebuilt both levels from empty
build folders in 72 minutes. The sign-off runs were then started by
hand in that clone, in the Makefile's order, since the track's had
already run beside the chip's flow; the commits after ee4aba0 change
documents, tests, signoff/pending and runs/ only. The track's plain
sign-off gave SIGNOFF FAIL (27 passed; failed: mutants, and the record
check on its moved cell area, power, setup and wire length). The runs
with `--record` renewed runs/signoff.csv and gave the track SIGNOFF OPEN
(27 passed; open: mutants) and the chip SIGNOFF FAIL (27 passed; failed:
rtl, levels; open: mutants). `signoff run --release` gave the track
SIGNOFF FAIL (failed: mutants, record, being run before the renewal) and
the chip SIGNOFF FAIL (28 passed, the record check against the renewed
file among them; failed: mutants, rtl, levels). `make handoff` wrote 25
views from R36's databases (runs/r36_manifest.txt), and every own check
passed. The run record is runs/r34_clock_gating.rst (R34 to R36).

Changed since release 1.3:

* Clock gates in every unit: 13 in each track and 16 at the chip level,
  each an `sg13g2_slgcp_1` with `scan_en` on its test enable, whose
  enables are the OR of every load condition of their registers (plan
  section 10, design review section 5). The synchronizers, the slot
  timer's counters, the packet decoder's state, the SRAM read capture
  registers and the `hclk_rx` domain stay on the free-running clock.
* The workload power fell from 75.107 to 31.487 mW. Each track draws
  3.487 mW (8.457 in R33) and the chip level 14.05 mW without the tracks
  (32.82 in R33). The prediction of plan section 10.7 was 27.4 mW.
* `make gating-proofs` (tests/gating) proves 20 of the 23 gated units
  equal at every output to their release 1.3 RTL with the gates modelled
  as clock enables, and fails on a copy with `dl_start` dropped from
  `frame_tx`'s enable. `chan_filter` (no difference to depth 23),
  `timing_rec` (depth 9) and the track as a whole (depth 32) are
  undecided.
* The clock tree stages list the gates' nets, split clock buffers over
  the fanout of 8, give registers on inner tree nets a leaf buffer and
  size tree buffers near their loads down. A track input that misses
  hold at the chip's tree stage while a load beside it is near setup
  gets its own branch, so that hold repair no longer delays a shared
  driver (hold3573 at `cfg_track_reset[2]` in R33).
* `make activity` counts every gate's open cycles, and
  `make gating-prediction` prices each gate from R33's power.

The items that release 1.4 left open are settled or listed under Status.

## Release 1.3

Release 1.3 is commit 0ed2c73. Its figures are those of run R32, `make signoff`
in a clean clone at commit e976de2, which rebuilt both levels from empty
build folders, and of run R33, the working build of the same commit,
whose stage reports equal R32's. R32 gave the track SIGNOFF PASS (28
passed) and, after runs/signoff.csv had been renewed from R33, the chip
SIGNOFF OPEN (29 passed, the record check 18 of 18 included;
open: mutants). R32's `make own-checks` passed every check. R33's chip run with `--record` gave SIGNOFF OPEN (29
passed; open: mutants) and renewed runs/signoff.csv. `signoff run
--release` on R33's databases gave the track SIGNOFF PASS and the chip
SIGNOFF FAIL (30 passed; failed: mutants, which release bars
allow no pending row for). The run record is runs/r30_track_views.rst (R30 to
R33) and the power record runs/r33_power.rst.

Changed since release 1.2:

* The track's timing views follow their corner. Each is written in a
  session of its own from the track's own extraction of that corner,
  which equals sign-off's (54.263, 48.449 and 42.635 pF of net
  capacitance at slow, typ and fast, as in sign-off's SPEF). Output arcs
  are tables over the clock pin's slew and the load, and setup and hold
  are timed with the chip's derates over clock and data slew, in
  functional and test mode (plan section 5.5). The hand-off's track
  views are these files.
* On release 1.2's layout the chip's slack through the old views had
  differed from flat timing by up to 0.39 ns in functional mode and
  0.96 ns on the shift recovery of `rst_n`. Through the new views no
  compared path differs by more than 0.013 ns (R33). `make flat-timing`
  now fails past 0.025 ns, and `make flat-timing-bad-view` shows it
  failing on a slow view written from minimum-RC parasitics.
* Each track's clock pin has a buffer of its own beside it. The tree had
  hung three tracks on one buffer with up to 650 um of wire, 0.21 to
  0.58 ns of slew at their pins.
* The chip's extraction writes a minimum-RC SPEF, which its ECO and
  final report read at the fast corner.
* Chip setup +0.361 to +0.108 ns (an internal path behind a hold delay
  cell that the new derated hold check on a track's `cfg_reset` input
  called for); hold +0.017 to +0.023 ns; cell area 288,020 to
  288,408 um2; power 74.97 to 75.11 mW; IR drop 0.42% either way; DRC
  and LVS clean.
* New records of the workload power by unit and kind, and of the
  fraction of cycles in which each unit has work (`make power-by-unit`,
  `make activity`).

Still open: the items under Status below.

## Release 1.2

Release 1.2 is commit 2d35b54. Its figures are those of run R28, `make signoff` in a clean
clone at commit 7960652, which rebuilt both levels from empty build
folders. The release commit differs from 7960652 only in documents and
the run records. R28 gave the track SIGNOFF PASS (28 passed) and the
chip SIGNOFF OPEN (29 passed; open: mutants, 25 of 30, and 19 of 20
control mutants); the record check passed at both levels against
runs/signoff.csv, which `make signoff-record` had renewed in run R27 on
the layout of R25, and every own check passed. `signoff run --release`
on R28's databases (run R29) gave the track SIGNOFF PASS and the chip
SIGNOFF FAIL (29 passed; failed: mutants). `make handoff` on R28's
databases wrote 25 views and the manifest (runs/r28_manifest.txt). CI
(`.ci/run`, which runs `make ci`) passed in a fresh clone of 2d35b54
with an empty HOME.

Changed since release 1.1 (runs/r24_shift_window.rst):

* The shift constraints take the specification's new tester window:
  every input changes 5 to 10 ns after the `clk` edge at its pin
  (`input_pct = [12.5, 25.0]` in the locked chip limits), and outputs
  are strobed in the last 10 ns as before. Doc/test_notes.rst section
  2.1 and the plan's shift pin budget (section 6.2) state it.
* The shift-mode hold repair no longer puts delay cells on the radio
  inputs: 102 cells (three to seven an input) and 9 on the `scan_en`
  and `rst_n` trunks in R21, none in R28. The chip's part of the radio
  input path fell from 14.21 to 9.36 ns of its 14.85 ns at the slow
  corner, and the outputs from 10.44 to 10.35 ns (tests/budgets). The
  track's own hold repair had put no cell on its radio inputs in any
  mode, so nothing was removed there. Design review R3-4 is fixed.
* Chip setup +0.103 to +0.361 ns; hold +0.030 to +0.017 ns (shift, fast
  corner, a Q-to-D path in the host receive FIFO's pointer
  synchronizer, whose launch clock arrives 19 ps earlier through the
  `hclk_rx` test mux now that the clock trunk carries less load); chip
  cell area 290,219 to 288,020 um2; utilization 52.9%, IR drop 0.42%,
  DRC and LVS clean, chains and flush unchanged; current density
  0.270 to 0.272.
* New check `make radio-inputs` (and `make radio-inputs-bad`): the
  cells on each radio input path at both levels, dated by stage.
* The chip's stage stamps name only the constraint files that each
  stage reads, so a change to the shift constraints reruns from the tree
  stage.

Still open: the items under Status below; none was closed by this
release apart from the radio-input delay cells.

## Release 1.1

Release 1.1 is commit ce59dd0. Its figures are
those of run R22, `make signoff` at commit 9451a00 in the clean clone of
run R21, which had built both levels from commit 8864c49. The release
commit differs from 9451a00 only in documents. The layout inputs did not change
between the two commits, so R22 rebuilt no stage and reran both
sign-offs and the own checks. R21 and R22 give R18's layout figures
exactly (setup +0.103 ns, hold +0.030 ns, 5,531,904 um2, 75.0 mW, IR
0.42%, no DRC marker, LVS pass). R22 gave the track SIGNOFF PASS and
the chip SIGNOFF OPEN (29 passed; open: mutants, 25 of 30, and 19 of 20
control mutants), and every own check passed. `signoff run --release`
at 9451a00 on R21's databases (run R23) gave the track SIGNOFF PASS and
the chip SIGNOFF FAIL (29 passed; failed: mutants), since the release
bars allow nothing open.

Changed since release 1.0:

* tests/miter: miters of the clean and the mutated RTL for the
  surviving mutants of both levels (all but the track's mutant 94), with a BMC trace search and a PDR
  proof (`make miter`, `make miter-bad`), and the freq_disc clamp search
  (`make freq-clamp`, `make freq-clamp-bad`) that had run outside the
  repository.
* The chip testbench's handshakes wait on one shared event and its pin
  monitor checks at the rising edge, which cut the workload run from
  15.5 G to 11.5 G instructions (runs/r20_mutant_answers.rst).
  The radio model checks the start of each receive word. The mbist run
  adds a third and a fourth MBIST, and the fourth catches the chip's
  control survivor 100.
* Design review section 4 answers every survivor of both levels.
  Section 7.5 of the interface specification states that the host holds
  `host_rxd` at 0x0 from a reset until READY.
* Sign-off's `patience` is left unset, since at 15 it did not lengthen
  the mutant proofs (run R20).

## Release 1.0

Release 1.0 is commit ea4a7ee. Its layout and sign-off figures are
those of run R18, `make signoff` in a clean clone at commit 9d16fe9,
which rebuilt both levels, signed off the track (SIGNOFF PASS) and the
chip (SIGNOFF OPEN, mutants), compared both with runs/signoff.csv and ran
the own checks. The release commit differs from 9d16fe9 only in documents,
in signoff/pending and in the bench, to which the runs overload and restart were added; run
R19 ran bench, gate-level simulation, coverage and mutants of both levels
on it against R18's netlists: every run passes at both levels, the
track's mutants pass (26 of 30) and the chip's stay at 25 of 30. `signoff run --release` on R18's
databases gave the track SIGNOFF PASS and the chip SIGNOFF FAIL (29
passed; failed: mutants), since the release bars allow nothing open.

The hand-off views are built from the databases that `make signoff`
leaves, with `make handoff`, into build/handoff/ with a manifest of sizes,
SHA-256 sums and the commit (doc/integration.rst, section 1):

* chip: GDS with seal ring and fill, LEF abstract, Liberty at the slow,
  typical and fast corners, final netlist, SPEF of each corner and the
  SDC of each mode (func, mbist, shift), and the flop order of every scan
  chain;
* track: the same set, as the chip build reads it.

The package pin list with its bond order is doc/pads.rst (`make
pad-list`), and the MBIST sequence and scan chains are in
doc/test_notes.rst. `make handoff` on R18's databases at ea4a7ee wrote
25 views and their manifest in 20 seconds. Nothing in build/ is
committed.

## Known issues

Faults of the layout that sign-off's DRC does not show are checked by
`make antenna-strict` and `make drc-recommended` (tests/layout_rules).
On run R48 neither has a miss:

* moorhen_bb:drc:rule/TM2.bR: 0 markers (2 on R42's layout, at the core
  rings).
* Antenna ratios on the GDS with the macros' metal and gates counted:
  0 markers at both levels (24 gates on R42's layout at the chip, up to
  1414.0 against 200).
* Not counted: 769 Pad.fR markers (7 um of exit metal at a bond pad)
  within the pad ring, where the kit's bond pad abuts its own I/O cell.

## Status

Open after run R48:

* The track's release run fails on mutants: the chip testbench catches
  24 of its 30 (the bar is 26), and with the track reset testbench, an
  extra bench that a release leaves out, 26. Mutants 11 and 28 are
  caught only by the track reset testbench, and 14, 20, 21 and 29
  survive both; the chip's survivors are 0, 2 and 10 (design review
  section 4).
* Gated units undecided by `make gating-proofs`: `chan_filter`,
  `timing_rec` and the track as a whole.
* The radio outputs take 11.30 of their 14.85 ns (11.57 in R42, 11.02
  in R36); the change since R36 was not traced. The budget and memory
  tables of doc/plan.rst are still those of run R25; `make budgets` and
  `make memory-paths` ran on R48 for the targets above.
* The track's power rose from 3.487 to 3.640 mW, 0.151 mW of it in the
  track's clock tree, whose builder placed six more `sg13g2_buf_16`
  delay buffers on the free-running branch (runs/r40_repairs.rst,
  section 5).
* A track that leaves reset after `DL_LEN` of the last sub-cycle joins
  one cycle later than before the refresh repair.
* No ATPG pattern set is generated; the scan chains are checked by a
  flush test.
* The cell count is about 44,000 against the planned 31,000, with TAPS
  at its smallest value of 12 (design review DR-11).
* The bench's ten runs took 42 to 56 s together in R42's sign-off runs
  on a loaded machine, above sign-off's advised 40 s.
* The chip's setup slack fell from +0.612 ns (R42) to +0.277 ns (R48)
  on the new placement. The worst path runs from
  `u_slot_sched.verdict_valid_q[1]` to the enable of the slot
  scheduler's clock gate, through an `sg13g2_inv_1` that drives 222 fF
  and an `sg13g2_nand4_1` that drives 86 fF (1.96 ns); the ECO sizes up
  only to 0.1 ns of setup margin.
* Sign-off's count of excepted endpoints fell from 308 (R42, R46) to
  284 (R47) and 276 (R48) with the new outline; the cause was not
  traced.
* The track flow has no stage that adds diodes near the ratio, as the
  chip's ECO does: R45's track passes `make antenna-strict`, but a new
  track route can leave a gate that `check_antennas` passes and the
  layout check does not.
* `make antenna-strict` and `make drc-recommended` are not part of CI;
  on R48 they took 13 and 3 minutes over both levels with 4 and 2
  threads.
* The release run (`make signoff-release`) and `make handoff` were not
  run on R48 or R49.

## RTL freeze

The RTL is frozen at commit 718ebe1, the slot_sched join fix, which the
unit test tests/sched join called for. Every run from R10 to R33 used
it. Release 1.4's clock gates (commits 25b8925, 51b1b2e, ae6f5dc,
5343ca4, 47bc0a7, 536f6af and 7dc9bf1, merged at a476685) change the
RTL for the reason that the power record runs/r33_power.rst gives, as
each of their messages says. The repairs f4b7f94, 7129d54 and b3ff188
change it for three faults found against the interface specification,
each with the testbench run that failed on it. A later RTL change needs
a reason from a report, a review or a failing test, named in its
commit.

## Using the repository

The tools are those installed on the build machine: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and
Netgen, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off and is needed to run the checks.
`make model` also needs the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/moorhen_bb.toml --only lock,design,bench,coverage,mutants`,
the track flow through global placement, `signoff run --early` on both
levels, and the floorplan and scan-target check. Other targets:

| Target | Purpose |
|---|---|
| `make bench` | the chip testbench's ten runs in Verilator |
| `make hop-latency`, `make reset-x` | hop-loop latency and four-state reset checks |
| `make model` | the two Murphi protocol models (outside CI) |
| `make track-final`, `make chip-final` | each level to routed GDS |
| `make chip-eco` | the chip's ECO on the routed database (part of `chip-final`) |
| `make signoff` | every level from a clean checkout, sign-off against runs/signoff.csv, and the own checks |
| `make signoff-record` | the same builds and sign-off with `--record` into build/record, after a change that moves the figures |
| `make signoff-release` | `signoff run --release` at both levels into build/release, after `make signoff` |
| `make own-checks` | the project's own checks on the built databases |
| `make handoff` | the hand-off views of both levels into build/handoff, with a manifest |
| `make pad-list` | the package pin list, doc/pads.rst, from the routed chip |
| `make memory-paths`, `make budgets`, `make cells-by-unit` | the memory-path, budget and cell tables of doc/plan.rst |
| `tests/track_resets/run.sh` | the track reset testbench, an extra bench of the track's sign-off, on its own |
| `make miter`, `make miter-bad` | miters of the surviving mutants (tests/miter), and the same on a mutant that the bench catches |
| `make freq-clamp`, `make freq-clamp-bad` | whether freq_disc can reach its clamps, and the same with the clamp lowered to 200 |
| `make track-view-rc` | each corner's total net capacitance of the parasitics that the track's views come from, beside sign-off's |
| `make flat-timing-bad-view` | flat timing's boundary comparison on a slow track view written from the fast corner's parasitics, which must fail |
| `make power-by-unit POWER_RUN=Rnn`, `make activity` | sign-off's workload power by unit and kind, and the fraction of cycles in which each unit, SRAM and clock gate is busy |
| `make gating-proofs`, `make gating-proofs-bad` | every gated unit against its release 1.3 RTL with the gates modelled as clock enables (tests/gating), and the same with one enable term dropped, which must fail |
| `make gating-prediction`, `make gating-prediction-bad` | each clock gate's predicted workload saving from R33's instance power and the open fractions of `make activity` |
| `make radio-inputs`, `make radio-inputs-bad` | buffers and delay cells on each radio input path of both levels, dated by stage; fails on a cell from the chip's shift-only hold repair, and the same on a copy with one such cell put on `rf2_rxd[3]` |
| `make antenna-strict`, `make antenna-strict-bad` | the kit's antenna deck on both final GDS with each layer counted from the metal that joins a gate to a driver or diode, macros included (tests/layout_rules); the same on a track GDS with the diode cell emptied, which must fail |
| `make drc-recommended`, `make drc-recommended-bad` | the kit's rule tables with recommended rules and the project's TM2.bR deck on both final GDS; the same on two pairs of TopMetal2 lines 3 um apart, which must fail |

Build outputs go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | chip testbench, unit benches, the project's own checks, stimulus in tests/cases |
| model/, protocol/ | Python reference models, Murphi protocol models |
| constraints/ | SDC of each level by mode |
| flow/ | OpenROAD Tcl stages and OpenDB scripts of each level, hand-off and pad list |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, design review, integration notes, package pins, test notes |
| runs/ | run table, run records, layout pictures, recorded sign-off figures |
