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

![Routed chip: pad ring, five track outlines, center SRAMs and logic](runs/chip_routed.png)

**The design is not signed off.** The status below names each open item.

## Targets and results

Each figure names the run that produced it (runs/index.rst) and the commit
of the RTL and scripts it was run on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.51 ns, setup slack >= 0 | track +0.597 ns; chip -0.926 ns (30 endpoints, track buf_rdata to pd_mover) | R6, R8 sign-off |
| Hold, every mode and corner | slack >= 0 | track +0.046 ns; chip func +0.032 ns, shift -1.714 ns | R6, R8 sign-off |
| Throughput | <= 15 cycles per sample | 15 (all frames of all five tracks correct) | bench workload |
| Hop-and-acknowledge loop | <= 8 cycles | 4 cycles worst, 43 verdicts, all five phases | tests/hop_latency |
| MBIST, all eight macros | <= 25,000 cycles | 10,263 cycles, per-macro result over the link | bench mbist |
| Scan chains | four, lengths within 5% | 1,828 flops each, 0.0% spread; flush simulation passes on the clock-tree netlist | R5, tests/scan_flush |
| No test logic at macro pins | none | PASS | tests/macro_paths, R5 placed chip |
| Square core, utilization | 53% by the plan's formula | 1580 x 1580 um, 53.5% | R5 |
| Signal and power layers | Metal1-5, Metal5/TopMetal1/TopMetal2 | PASS at both levels (sign-off routing) | R6, R8 sign-off |
| Static IR drop | 3% per rail (2% chip, 1% track) | track 0.026%, chip 0.484% | R6, R8 sign-off |
| Current density | within the LEF's DC limits | worst ratio 0.344 (chip Metal1), pads 0.14 | tests/current_density, R5 clock-tree database |
| Cell count | about 31,000 (estimate) | 5 x 6,366 (track) + about 11,950 (chip) = about 43,800 at TAPS 12 | R6, R5 synthesis |

## Status

Figures come from the runs in runs/index.rst on the commits that the run
records name. What holds and what is open is summarized here. Every open
item also stands in signoff/pending with its figure.

Closed in this pass:

* RTL of both levels, with the chip testbench passing its five runs under
  `signoff --only design,bench`, coverage of 98.3% of lines and 97.9% of
  branches, the hop-loop latency test, the four-state reset check, and the
  two protocol models.
* The track through routing to GDS. Its sign-off run R6 passes every
  layout, deck and timing check (DRC 0, LVS clean, setup +0.597 ns, hold
  +0.046 ns, IR 0.026%).
* The chip through routing to GDS with seal ring and fill (run R8): 0
  router violations, 0 antenna violations, and the whole layout group of
  sign-off passing (IR 0.484%).
* Scan of both levels: four chains of 1,828 flops, flushed in simulation
  on the track's final netlist and the chip's clock-tree netlist.

Open:

* Chip setup at the slow corner, -0.926 ns on 30 endpoints. The track's
  `buf_rdata` pins come straight from the SRAM capture registers at the
  track's inner edge and drive 0.31 pF of chip wire to `pd_mover`. The fix
  is a port register or a stronger port driver in the track.
* Chip hold and removal in shift mode (-1.714 ns and -2.304 ns), because
  hold is repaired in the functional mode only. A hold-repair pass with the
  shift constraints is needed.
* Chip slew and capacitance (32 and 11 pins) and one clock-slew miss.
* Chip DRC was not finished (density of Activ, GatPoly and Metal2 below
  their minimums with the current fill) and chip LVS was not run.
* Mutants: 25 of 30 caught at the chip level against 26 required (control
  logic 18 of 20 passes). Of the five survivors, three change no output at
  the pins, one (a discriminator clamp) cannot be reached, and one (a lost
  reset in a track's reset synchronizer) shows only at the cycle of the
  slot_sched defect below.
* slot_sched counts a track as joined when `TRACK_RESET` falls in the
  cycle of the last sub-cycle's `SUB_END`, while the track is still in its
  three-cycle reset and drops that `SUB_END`. The track then sends its next
  downlink without a hop control word. It was found with a scratch bench
  that forces the register at that cycle, because a host cannot aim a
  write at one cycle. The fix is to count a track as joining from the
  third cycle after its reset falls. Gatesim has not been rerun since the bench's
  reset sequence was fixed.
* The cell count is about 43,800 against the planned 31,000, with TAPS at
  its smallest value of 12 (design review DR-11, run record R2).
* `make signoff` has not been run from a clean checkout, and the RTL is not
  frozen.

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
