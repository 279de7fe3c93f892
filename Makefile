# ==========================================================================
# Makefile: build, test and sign-off targets of Moorhen-BB
# ==========================================================================

SHELL   := /bin/bash
THREADS ?= 4
export THREADS

include flow/track.mk
include flow/moorhen_bb.mk
include protocol/protocol.mk
include tests/tests.mk
include tests/own.mk
include flow/handoff.mk
include flow/pad_list.mk
include tests/memory_paths/memory_paths.mk
include tests/budgets/budgets.mk
include tests/miter/miter.mk
include tests/gating/gating.mk
include tests/radio_inputs/radio_inputs.mk
include tests/layout_rules/layout_rules.mk
include tests/power_breakdown/power.mk

# ==========================================================================
# Simulation
# ==========================================================================

.PHONY: bench hop-latency reset-x

bench:
	$(MAKE) -f tb/bench.mk runs

hop-latency:
	$(MAKE) -C tests/hop_latency run

reset-x:
	$(MAKE) -C tests/reset_x

# ==========================================================================
# Continuous integration
# ==========================================================================

SIGNOFF_OUT := build/signoff

.PHONY: ci check-function check-early check-floorplan

ci: check-function track-ci check-early check-floorplan

check-function:
	signoff run signoff/moorhen_bb.toml --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/ci_function

# The chip's early run takes the track's view from the placed track, so that
# CI needs no routed track
check-early: track-place
	$(MAKE) track-abstract TRACK_VIEW_ODB=$(TRACK_PLACED_ODB)
	$(MAKE) chip-synth
	signoff run signoff/track.toml --early $(TRACK_PLACED_ODB) \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early_track
	signoff run signoff/moorhen_bb.toml --early $(CHIP_SYNTH_NETLIST) \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early_chip

check-floorplan: track-place
	$(MAKE) check-floorplan-track

# ==========================================================================
# Sign-off
# ==========================================================================

.PHONY: signoff

OWN_CHECKS := reset-x hop-latency utilization check-macro-paths \
              check-floorplan-track check-floorplan-chip \
              scan-flush flat-timing current-density clock-skew radio-inputs \
              drc-recommended antenna-strict

.PHONY: own-checks
own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; exit $$status

# Every part runs, and the target fails at the end if any part failed. The
# record check compares each level's figures with runs/signoff.csv.
signoff: track-final chip-final
	status=0; \
	signoff run signoff/track.toml -j $(THREADS) || status=1; \
	signoff run signoff/moorhen_bb.toml -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The release bars, after make signoff. These runs go under build/release, so
# that the chip's levels check still reads the track's own run under
# build/signoff.
.PHONY: signoff-release
signoff-release: track-final chip-final
	status=0; \
	signoff run signoff/track.toml --release -j $(THREADS) --out build/release/track || status=1; \
	signoff run signoff/moorhen_bb.toml --release -j $(THREADS) --out build/release/moorhen_bb || status=1; \
	exit $$status

# After a change that moves the figures: renews runs/signoff.csv, which is
# then committed with the reason in its message. These runs too go under
# their own folder, beside the sign-off runs that the levels check reads.
.PHONY: signoff-record
signoff-record: track-final chip-final
	status=0; \
	signoff run signoff/track.toml --record -j $(THREADS) --out build/record/track || status=1; \
	signoff run signoff/moorhen_bb.toml --record -j $(THREADS) --out build/record/moorhen_bb || status=1; \
	exit $$status
