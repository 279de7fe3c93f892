# ==========================================================================
# handoff.mk: hand-off views of both levels with a manifest
# ==========================================================================

# Databases and reports that make signoff leaves, and the hand-off folders
HANDOFF_CHIP    ?= build/moorhen_bb
HANDOFF_TRACK   ?= build/track
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_OUT     ?= build/handoff
HANDOFF_WORK    ?= $(HANDOFF_OUT)_work
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON  ?= python3

HANDOFF_LEVELS  := track moorhen_bb
HANDOFF_MODES   := func mbist shift
HANDOFF_CORNERS := slow typ fast

# Sign-off corner of each hand-off corner
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ  := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C

HANDOFF_CHIP_OUT  := $(HANDOFF_OUT)/moorhen_bb
HANDOFF_TRACK_OUT := $(HANDOFF_OUT)/track
HANDOFF_CHIP_RC   := $(HANDOFF_SIGNOFF)/moorhen_bb/parasitics
HANDOFF_TRACK_RC  := $(HANDOFF_SIGNOFF)/track/parasitics

# Scan ports and the pins held in shift
HANDOFF_CHAINS := --chain 'rf1_rxd[0]=rf1_txd' --chain 'rf2_rxd[0]=rf2_txd' \
                  --chain 'rf4_rxd[0]=rf4_txd' --chain 'rf5_rxd[0]=rf5_txd' \
                  --hold test_mode=1 --hold scan_en=1

# ==========================================================================
# Views
# ==========================================================================

# Copied views: hand-off file and the file that it copies
HANDOFF_COPIES := \
  moorhen_bb/moorhen_bb.gds=$(HANDOFF_CHIP)/final.gds \
  moorhen_bb/moorhen_bb.v=$(HANDOFF_CHIP)/final.v \
  moorhen_bb/moorhen_bb_slow.spef=$(HANDOFF_CHIP_RC)/$(HANDOFF_CORNER_slow).spef \
  moorhen_bb/moorhen_bb_typ.spef=$(HANDOFF_CHIP_RC)/$(HANDOFF_CORNER_typ).spef \
  moorhen_bb/moorhen_bb_fast.spef=$(HANDOFF_CHIP_RC)/$(HANDOFF_CORNER_fast).spef \
  track/track.gds=$(HANDOFF_TRACK)/final.gds \
  track/track.lef=$(HANDOFF_TRACK)/track.lef \
  track/track.v=$(HANDOFF_TRACK)/final.v \
  track/track_slow.lib=$(HANDOFF_TRACK)/track_slow.lib \
  track/track_typ.lib=$(HANDOFF_TRACK)/track_typ.lib \
  track/track_fast.lib=$(HANDOFF_TRACK)/track_fast.lib \
  track/track_slow.spef=$(HANDOFF_TRACK_RC)/$(HANDOFF_CORNER_slow).spef \
  track/track_typ.spef=$(HANDOFF_TRACK_RC)/$(HANDOFF_CORNER_typ).spef \
  track/track_fast.spef=$(HANDOFF_TRACK_RC)/$(HANDOFF_CORNER_fast).spef

handoff_target = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

# Views written from the databases
HANDOFF_WRITTEN := \
  moorhen_bb/moorhen_bb.lef \
  $(foreach corner,$(HANDOFF_CORNERS),moorhen_bb/moorhen_bb_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),moorhen_bb/moorhen_bb_$(mode).sdc) \
  moorhen_bb/scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),track/track_$(mode).sdc)

HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_target,$(copy))) $(HANDOFF_WRITTEN)

# Inputs, and those of them whose digest sign-off recorded
HANDOFF_SIGNED := $(HANDOFF_CHIP)/final.odb $(HANDOFF_CHIP)/final.gds \
                  $(HANDOFF_TRACK)/final.odb $(HANDOFF_TRACK)/final.gds $(HANDOFF_TRACK)/track.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TRACK)/track_$(corner).lib) \
                  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)/$(mode).sdc))
HANDOFF_INPUTS := $(sort $(foreach copy,$(HANDOFF_COPIES),$(call handoff_source,$(copy)))) \
                  $(HANDOFF_CHIP)/scan_chains.rpt $(HANDOFF_TRACK)/scan_chains.rpt

.PHONY: handoff handoff-views handoff-bad

# The manifest goes first and is written last, so that a failed run leaves none
handoff:
	@rm -f $(HANDOFF_OUT)/MANIFEST
	@$(HANDOFF_PYTHON) flow/handoff/inputs.py --chip $(HANDOFF_CHIP) --track $(HANDOFF_TRACK) \
	  --signoff $(HANDOFF_SIGNOFF) --levels $(HANDOFF_LEVELS) --signed $(HANDOFF_SIGNED) \
	  --inputs $(filter-out $(HANDOFF_SIGNED),$(HANDOFF_INPUTS))
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-views
	@$(HANDOFF_PYTHON) flow/handoff/manifest.py --root $(HANDOFF_OUT) --signoff $(HANDOFF_SIGNOFF) \
	  --levels $(HANDOFF_LEVELS) --files $(HANDOFF_FILES)

handoff-views: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES))

# ==========================================================================
# Rules
# ==========================================================================

# A tool run into its log, whose tail is shown when it fails
handoff_run = @mkdir -p $(@D) $(HANDOFF_WORK); echo "handoff: $(1)"; \
  if ! env HANDOFF_THREADS=$(HANDOFF_THREADS) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; then \
    tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; fi

define handoff_copy
$(HANDOFF_OUT)/$(call handoff_target,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

HANDOFF_VIEWS_TCL := flow/handoff/views.tcl flow/common/views.tcl flow/common/kit.tcl
HANDOFF_CHIP_SDC  := $(wildcard constraints/moorhen_bb/*.sdc) flow/common/derate.tcl
HANDOFF_TRACK_SDC := $(filter-out %/flow.sdc,$(wildcard constraints/track/*.sdc)) flow/common/derate.tcl
HANDOFF_CHIP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHIP_RC)/$(HANDOFF_CORNER_$(corner)).spef)
HANDOFF_TRACK_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TRACK)/track_$(corner).lib)

# Chip abstract, with every layer that it uses blocked whole
$(HANDOFF_CHIP_OUT)/moorhen_bb.lef: $(HANDOFF_CHIP)/final.odb $(HANDOFF_VIEWS_TCL)
	$(call handoff_run,moorhen_bb_lef,HANDOFF_LEVEL=moorhen_bb HANDOFF_VIEW=lef HANDOFF_ODB=$< HANDOFF_OUTPUT=$@ \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/views.tcl)

# Mode constraints, flattened at the slow corner
$(HANDOFF_CHIP_OUT)/moorhen_bb_%.sdc: $(HANDOFF_CHIP)/final.odb $(HANDOFF_CHIP_SDC) $(HANDOFF_CHIP_SPEF) \
                                      $(HANDOFF_TRACK_LIB) $(HANDOFF_VIEWS_TCL)
	$(call handoff_run,moorhen_bb_$*_sdc,HANDOFF_LEVEL=moorhen_bb HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	  HANDOFF_CORNER=slow HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_CHIP_RC)/$(HANDOFF_CORNER_slow).spef \
	  HANDOFF_TRACK_LIB=$(HANDOFF_TRACK)/track_slow.lib HANDOFF_OUTPUT=$@ \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/views.tcl)

$(HANDOFF_TRACK_OUT)/track_%.sdc: $(HANDOFF_TRACK)/final.odb $(HANDOFF_TRACK_SDC) \
                                  $(HANDOFF_TRACK_RC)/$(HANDOFF_CORNER_slow).spef $(HANDOFF_VIEWS_TCL)
	$(call handoff_run,track_$*_sdc,HANDOFF_LEVEL=track HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	  HANDOFF_CORNER=slow HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_TRACK_RC)/$(HANDOFF_CORNER_slow).spef \
	  HANDOFF_OUTPUT=$@ openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/views.tcl)

# Chip timing view, one corner a session, from the flattened func constraints
$(HANDOFF_CHIP_OUT)/moorhen_bb_%.lib: $(HANDOFF_CHIP)/final.odb $(HANDOFF_CHIP_OUT)/moorhen_bb_func.sdc \
                                      $(HANDOFF_CHIP_SPEF) $(HANDOFF_TRACK_LIB) $(HANDOFF_VIEWS_TCL)
	$(call handoff_run,moorhen_bb_$*_lib,HANDOFF_LEVEL=moorhen_bb HANDOFF_VIEW=lib HANDOFF_CORNER=$* \
	  HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_CHIP_RC)/$(HANDOFF_CORNER_$*).spef \
	  HANDOFF_TRACK_LIB=$(HANDOFF_TRACK)/track_$*.lib HANDOFF_FUNC_SDC=$(HANDOFF_CHIP_OUT)/moorhen_bb_func.sdc \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUTPUT=$@ \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/views.tcl)

# Flop order of the four chains, with the track segments from the track's
# own database
$(HANDOFF_CHIP_OUT)/scan_chains.txt: $(HANDOFF_CHIP)/final.odb $(HANDOFF_TRACK)/final.odb \
                                     $(HANDOFF_CHIP)/scan_chains.rpt $(HANDOFF_TRACK)/scan_chains.rpt \
                                     flow/handoff/scan_order.py
	$(call handoff_run,scan_order,openroad -python -exit -no_init -threads $(HANDOFF_THREADS) \
	  flow/handoff/scan_order.py --chip-odb $(HANDOFF_CHIP)/final.odb --track-odb $(HANDOFF_TRACK)/final.odb \
	  --chip-report $(HANDOFF_CHIP)/scan_chains.rpt --track-report $(HANDOFF_TRACK)/scan_chains.rpt \
	  $(HANDOFF_CHAINS) --out $@)
	@grep "^scan_order:" $(HANDOFF_WORK)/scan_order.log

# ==========================================================================
# Damaged inputs
# ==========================================================================

# Each damaged input must stop the hand-off with its reason
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff_bad = @mkdir -p $(HANDOFF_BAD); if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then cat $(HANDOFF_BAD)/$(1).log; \
  echo "$(1): the hand-off went on from a damaged input"; exit 1; fi; grep -H '$(strip $(3))' $(HANDOFF_BAD)/$(1).log

handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/empty $(HANDOFF_BAD)/signoff/moorhen_bb $(HANDOFF_BAD)/signoff/track
# No chip build: nothing written, no manifest
	$(call handoff_bad,missing_chip,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_CHIP=$(HANDOFF_BAD)/empty \
	  HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work,^handoff: missing input .*/empty/final.odb)
	@test ! -e $(HANDOFF_BAD)/out/MANIFEST && test ! -e $(HANDOFF_BAD)/out/moorhen_bb
# Chip database rebuilt after sign-off: its recorded digest no longer matches
	$(HANDOFF_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"]["build/moorhen_bb/final.odb"] = "0" * 64; json.dump(report, open(sys.argv[2], "w"))' \
	  $(HANDOFF_SIGNOFF)/moorhen_bb/report.json $(HANDOFF_BAD)/signoff/moorhen_bb/report.json
	cp $(HANDOFF_SIGNOFF)/track/report.json $(HANDOFF_BAD)/signoff/track/report.json
	ln -s $(abspath $(HANDOFF_SIGNOFF))/moorhen_bb/parasitics $(HANDOFF_BAD)/signoff/moorhen_bb/parasitics
	ln -s $(abspath $(HANDOFF_SIGNOFF))/track/parasitics $(HANDOFF_BAD)/signoff/track/parasitics
	$(call handoff_bad,stale_chip,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_SIGNOFF=$(HANDOFF_BAD)/signoff \
	  HANDOFF_OUT=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/work,^handoff: .*final.odb differs from the file that)
	@test ! -e $(HANDOFF_BAD)/out/MANIFEST
# Two chip flops of the first chain swapped in the stitching report
	awk '/^chain / { chain++ } chain == 1 && /^ +0 / { first = $$0; next } \
	  chain == 1 && /^ +1 / { print; print first; next } { print }' \
	  $(HANDOFF_CHIP)/scan_chains.rpt > $(HANDOFF_BAD)/scan_chains_swapped.rpt
	$(call handoff_bad,scan_order,openroad -python -exit -no_init -threads $(HANDOFF_THREADS) \
	  flow/handoff/scan_order.py --chip-odb $(HANDOFF_CHIP)/final.odb --track-odb $(HANDOFF_TRACK)/final.odb \
	  --chip-report $(HANDOFF_BAD)/scan_chains_swapped.rpt --track-report $(HANDOFF_TRACK)/scan_chains.rpt \
	  $(HANDOFF_CHAINS) --out $(HANDOFF_BAD)/scan_chains.txt,^scan_order: chain rf1_rxd.0. to rf1_txd differs from)
