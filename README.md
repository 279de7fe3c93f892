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

![Routed chip (run R13): pad ring, five track outlines, center SRAMs and logic](runs/chip_routed.png)

**The chip is not signed off.** The track signs off (run R12, SIGNOFF
PASS). The chip's full sign-off run R13 ends SIGNOFF OPEN with one open
check, the mutant score, listed in signoff/pending. The own utilization
check fails on the routed databases. Both are described under Status.

## Targets and results

Each figure names the run that produced it (runs/index.rst and the run
records in runs/). Runs R12 and R13 are on the commits of this pass; the
RTL is frozen at commit 718ebe1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns, setup slack >= 0 | track +0.741 ns; chip +0.115 ns (func and mbist), shift +20.5 ns | R12, R13 sign-off |
| Hold and removal, every mode and corner | slack >= 0 | track +0.043 ns; chip +0.018 ns | R12, R13 sign-off |
| Throughput | <= 15 cycles per sample | 15 (all frames of all five tracks correct) | R13 bench workload |
| Hop-and-acknowledge loop | <= 8 cycles | 4 cycles worst, 43 verdicts, all five phases | tests/hop_latency on the frozen RTL |
| MBIST, all eight macros | <= 25,000 cycles | 10,263 cycles, per-macro result over the link | R13 bench mbist |
| Scan chains | four, lengths within 5% | 1,831 to 1,832 flops; flush passes on the routed chip and track netlists | tests/scan_flush on R13 |
| No test logic at macro pins | none | PASS | tests/macro_paths |
| Square core, utilization | 53% by the plan's formula | 1580 x 1580 um core, 2306 um die; 56.2% on the routed databases (FAIL), 53.5% on the placed ones | tests/utilization on R13 |
| Signal and power layers | Metal1-5, Metal5/TopMetal1/TopMetal2 | PASS at both levels | R12, R13 sign-off |
| Static IR drop | 3% per rail (2% chip, 1% track) | track 0.037%, chip 0.50% at 74.9 mW | R12, R13 sign-off |
| Current density | within the LEF's DC limits | worst ratio 0.458 (chip Metal1), supply pads 0.064 | tests/current_density on R13 |
| DRC and LVS | clean | track and chip: 0 markers, LVS pass | R12, R13 sign-off |
| Cell count | about 31,000 (estimate) | 43,757 (5 x 6,364 track + 11,937 chip logic cells) at TAPS 12 | R12, R13 sign-off |

## Status

Closed in this pass:

* The track signs off in full (run R12): timing, electrical, DRC, LVS, IR,
  gate-level simulation, equivalence, coverage and mutants (26 of 30).
  Its outputs are sized for 0.35 pF of chip wire.
* The chip from RTL to a filled, sealed GDS (run R13). Its full sign-off
  passes 29 checks, setup, hold, removal, slew, capacitance, clock slew,
  antenna, DRC (863 rules and density), LVS, IR, gate-level simulation
  and equivalence among them.
* Shift-mode hold and removal at the chip, by a repair under the shift
  constraints with delay chains on the scan_en and rst_n trunks
  (design review R2-5).
* The chip's slow-corner estimates carry sign-off's maximum-RC
  capacitance, and an ECO stage repairs the routed chip on parasitics
  extracted as sign-off extracts them.
* The chip's own tiled fill (flow/moorhen_bb/fill.py) brings Activ,
  GatPoly and Metal1 to Metal5 within the kit's density rules.
* slot_sched joins a track only once its reset has ended, with one join
  decision for the hop load and the last SUB_END. The unit test
  tests/sched join fails on the old RTL at three release offsets and
  passes now.
* `make signoff` from a clean clone (run R14) rebuilt both levels and
  reproduced every sign-off figure of R12 and R13; it ends with a failure
  status only because of the utilization check below. CI (`.ci/run`)
  passed in a fresh clone with an empty HOME in about 7 minutes.
* Coverage is part of CI (`make ci`). The own checks pass on R13 but
  utilization: flat timing across both levels (+0.115 ns setup, +0.021
  ns hold), scan flush of both levels, four-state reset, hop-loop
  latency, macro paths, floorplan and scan targets, current density and
  clock skew.

Open:

* Chip mutants: 25 of 30 caught, 26 needed (control logic 18 of 20
  passes). No survivor can change a pin, for the reasons given in
  signoff/pending. The track reaches 26 of 30 with the same bench.
* Utilization: the routed databases give 56.2% by the plan's formula,
  outside 53 +/- 3%. Clock trees, hold and repair buffers and the ECO
  added about 3 points after placement. A core of 1,626.6 um would give
  53%, and with the plan's ring of 320 um and core ring of 40 um a die of
  2,346.6 um. The floorplan has not been redrawn to it.
* The cell count is about 43,800 against the planned 31,000, with TAPS at
  its smallest value of 12 (design review DR-11, run record R2).
* Flat timing reads the track's one nominal SPEF at both corners; the
  chip's side uses the slow corner's maximum-RC extraction.

## RTL freeze

The RTL is frozen at commit 718ebe1, the slot_sched join fix, which the
unit test tests/sched join called for. Every run of this pass from R10 on
used it. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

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
| `make bench` | the chip testbench's five runs in Verilator |
| `make hop-latency`, `make reset-x` | hop-loop latency and four-state reset checks |
| `make model` | the two Murphi protocol models (outside CI) |
| `make track-final`, `make chip-final` | each level to routed GDS |
| `make chip-eco` | the chip's ECO on the routed database (part of `chip-final`) |
| `make signoff` | every level from a clean checkout, then sign-off and the own checks |

Build outputs go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | chip testbench, unit benches, the project's own checks, stimulus in tests/cases |
| model/, protocol/ | Python reference models, Murphi protocol models |
| constraints/ | SDC of each level by mode |
| flow/ | OpenROAD Tcl stages and OpenDB scripts of each level |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, design review, test notes |
| runs/ | run table and run records |
