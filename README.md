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

![Merged GDS of the chip without fill (run R18): pad ring, seal ring, the five tracks' cells and slot buffers, the three center SRAMs and the chip logic between them](runs/chip_gds.png)

**Release 1.0 is not signed off at the chip level.** The track signs off
(SIGNOFF PASS, runs R12 and R18). The chip's full sign-off in run R18,
`make signoff` in a clean clone at commit 9d16fe9, passes every check but one: the
mutant score, 25 of 30 caught where 26 are needed, which stands open in
signoff/pending with the tests tried. Every own check passes on R18.

## Targets and results

Each figure names the run that produced it (runs/index.rst and the run
records in runs/). Runs R16 and R18 built both levels from a clean clone of the
repository; R18 is `make signoff` at the release commit. The RTL is frozen at commit 718ebe1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns, setup slack >= 0 | track +0.741 ns; chip +0.103 ns (func and mbist), shift +20.838 ns | R18 sign-off |
| Hold and removal, every mode and corner | slack >= 0 | track +0.043 ns; chip +0.030 ns | R18 sign-off |
| Throughput | <= 15 cycles per sample | 15 (all frames of all five tracks correct) | R18 bench workload |
| Hop-and-acknowledge loop | <= 8 cycles | 4 cycles worst, 43 verdicts, all five phases | tests/hop_latency, R18 |
| MBIST, all eight macros | <= 25,000 cycles | 10,263 cycles, per-macro result over the link | R18 bench mbist |
| Scan chains | four, lengths within 5% | 1,831 to 1,832 flops; flush passes on the routed chip and track netlists | tests/scan_flush, R18 |
| No test logic at macro pins | none | no scan or MBIST mux on any path to or from a macro pin | tests/macro_paths and tests/memory_paths, R18 |
| Square core, utilization | 53% (52% to 54%) | 1,625.3 um core, 2,352 um die (5,531,904 um2); 52.9% on the routed databases | tests/utilization, R18 |
| Radio port, chip's share | 35% of the sclk period (14.85 ns) | inputs 14.21 ns, outputs 10.44 ns at the slow corner | tests/budgets, R18 |
| Signal and power layers | Metal1-5, Metal5/TopMetal1/TopMetal2 | PASS at both levels | R18 sign-off |
| Static IR drop | 3% per rail (2% chip, 1% track) | track 0.037%, chip 0.42% at 75.0 mW | R18 sign-off |
| Current density | within the LEF's DC limits | worst ratio 0.270 (chip Metal1), track 0.092, supply pads 0.064 | tests/current_density, R18 |
| DRC and LVS | clean | track and chip: 0 markers, LVS pass | R18 sign-off |
| Mutants | at least 85% caught | track 26 of 30; chip 25 of 30 (open) | R18 sign-off, R19 |
| Cell count | about 31,000 (estimate) | 43,757 (5 x 6,364 track + 11,937 chip logic cells) at TAPS 12 | R18 sign-off |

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

## Status

Open in this release:

* Chip mutants: 25 of 30 caught, 26 needed. No survivor can change a pin,
  for the reasons and tests listed in signoff/pending; the bench runs
  overload and restart, added for them, catch none of the five.
* Shift-mode hold repair puts three to five delay cells on every radio
  input, since sign-off's shift constraints let the tester change an
  input at the clock edge (design review R3-4). The chip's part of the
  radio input path is 14.21 ns of its 14.85 ns.
* The track's Liberty views carry the track's nominal wire delays at all
  three corners; sign-off's own extraction of each corner is in the
  hand-off as SPEF.
* The cell count is about 43,800 against the planned 31,000, with TAPS at
  its smallest value of 12 (design review DR-11, run record R2).
* No ATPG pattern set is generated; the scan chains are checked by a
  flush test.
* The seven bench runs take 33 to 40 s together on the RTL, depending on
  the machine's load, close to the bench's time limit in sign-off. They
  passed in R19 and in CI.

Closed for this release: the chip redrawn to its locked 53% outline
(design review R3-1), the SRAM clock pins taken from the top of the tree
(R3-2: no hold buffers on the center SRAMs' inputs before repair), flat
timing from each level's per-corner parasitics (R3-3), the overload rule
and its bench run (R3-5), the hand-off views, the package pin list, the
test notes and the memory-path, budget and cell tables in doc/plan.rst.

## RTL freeze

The RTL is frozen at commit 718ebe1, the slot_sched join fix, which the
unit test tests/sched join called for. Every run from R10 on used it. A
later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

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
| `make bench` | the chip testbench's seven runs in Verilator |
| `make hop-latency`, `make reset-x` | hop-loop latency and four-state reset checks |
| `make model` | the two Murphi protocol models (outside CI) |
| `make track-final`, `make chip-final` | each level to routed GDS |
| `make chip-eco` | the chip's ECO on the routed database (part of `chip-final`) |
| `make signoff` | every level from a clean checkout, sign-off against runs/signoff.csv, and the own checks |
| `make signoff-record` | the same builds and sign-off with `--record`, after a change that moves the figures |
| `make own-checks` | the project's own checks on the built databases |
| `make handoff` | the hand-off views of both levels into build/handoff, with a manifest |
| `make pad-list` | the package pin list, doc/pads.rst, from the routed chip |
| `make memory-paths`, `make budgets`, `make cells-by-unit` | the memory-path, budget and cell tables of doc/plan.rst |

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
