# ==========================================================================
# track.mk: physical flow of the radio track partition
# ==========================================================================

TRACK_BUILD      ?= build/track
TRACK_THREADS    ?= 4
TRACK_DESIGN     := designs/track.json
TRACK_RTL        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRACK_DESIGN)"))["files"]))')
TRACK_PLACED_ODB := $(TRACK_BUILD)/place.odb
TRACK_CORNERS    := slow fast typ
TRACK_PYTHON     ?= $(or $(PYTHON_EXE),python3)

TRACK_COMMON     := flow/common/kit.tcl flow/common/views.tcl flow/common/rc.tcl \
                    flow/common/routing.tcl flow/common/tracks.tcl flow/common/derate.tcl \
                    flow/common/clock_tree.tcl
TRACK_FLOW_SDC   := constraints/track/flow.sdc constraints/track/ports.sdc
TRACK_VIEW_SDC   := constraints/track/func.sdc constraints/track/ports.sdc

.PHONY: track-synth track-floorplan track-pdn track-place track-cts track-route track-final track-abstract \
        track-ci track-clean

track-synth:     $(TRACK_BUILD)/synth.v
track-floorplan: $(TRACK_BUILD)/floorplan.odb
track-pdn:       $(TRACK_BUILD)/pdn.odb
track-place:     $(TRACK_PLACED_ODB) $(TRACK_BUILD)/track_placed.png
track-cts:       $(TRACK_BUILD)/cts.odb
track-route:     $(TRACK_BUILD)/route.odb
track-abstract:  $(TRACK_BUILD)/track.lef $(foreach corner,$(TRACK_CORNERS),$(TRACK_BUILD)/track_$(corner).lib)

# Routed, filled and streamed, with the views for the chip
track-final:     $(TRACK_BUILD)/final.odb $(TRACK_BUILD)/final.gds track-abstract $(TRACK_BUILD)/track_routed.png

# CI runs the flow through global placement
track-ci: $(TRACK_BUILD)/place_global.odb

track-clean:
	rm -rf $(TRACK_BUILD)

# ==========================================================================
# Stage rules
# ==========================================================================

# A stage's stamp holds the hash of its inputs' contents. It is rewritten only
# when that hash changes, so a stage reruns on a changed input and never on a
# touched one.
define track_stamp
	@mkdir -p $(TRACK_BUILD)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tool runs: log in the build folder, elapsed time appended to times.log
define track_run
	@echo "track: $(1)"
	@start=$$(date +%s); \
	  if ! env TRACK_BUILD=$(TRACK_BUILD) TRACK_THREADS=$(TRACK_THREADS) \
	       TRACK_RTL="$(TRACK_RTL)" TRACK_VIEW_ODB=$(TRACK_VIEW_ODB) TRACK_VIEW=$(3) $(2) > $(TRACK_BUILD)/$(1).log 2>&1; then \
	    tail -40 $(TRACK_BUILD)/$(1).log; exit 1; \
	  fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TRACK_BUILD)/times.log
endef

$(TRACK_BUILD)/synth.stamp: $(TRACK_DESIGN) $(TRACK_RTL) flow/track/synth.tcl flow/common/kit.tcl FORCE
	$(track_stamp)

$(TRACK_BUILD)/synth.v: $(TRACK_BUILD)/synth.stamp
	$(call track_run,synth,yosys -c flow/track/synth.tcl)

$(TRACK_BUILD)/floorplan.stamp: $(TRACK_BUILD)/synth.v flow/track/floorplan.tcl flow/track/pins.py \
                                $(TRACK_COMMON) $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/floorplan.odb: $(TRACK_BUILD)/floorplan.stamp
	$(call track_run,floorplan,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/floorplan.tcl)
	$(call track_run,pins,openroad -python -threads $(TRACK_THREADS) -exit flow/track/pins.py \
	  $(TRACK_BUILD)/floorplan_outline.odb $@)

$(TRACK_BUILD)/pdn.stamp: $(TRACK_BUILD)/floorplan.odb flow/track/pdn.tcl FORCE
	$(track_stamp)

$(TRACK_BUILD)/pdn.odb: $(TRACK_BUILD)/pdn.stamp
	$(call track_run,pdn,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/pdn.tcl)

$(TRACK_BUILD)/place_global.stamp: $(TRACK_BUILD)/pdn.odb flow/track/place_global.tcl $(TRACK_COMMON) \
                                   $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/place_global.odb: $(TRACK_BUILD)/place_global.stamp
	$(call track_run,place_global,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/place_global.tcl)

$(TRACK_BUILD)/place.stamp: $(TRACK_BUILD)/place_global.odb flow/track/scan_stitch.py flow/track/place.tcl \
                            flow/track/report.tcl $(TRACK_COMMON) $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_PLACED_ODB): $(TRACK_BUILD)/place.stamp
	$(call track_run,scan_stitch,openroad -python -threads $(TRACK_THREADS) -exit flow/track/scan_stitch.py \
	  $(TRACK_BUILD)/place_global.odb $(TRACK_BUILD)/place_stitched.odb $(TRACK_BUILD)/scan_chains.rpt)
	$(call track_run,place,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/place.tcl)

$(TRACK_BUILD)/picture.stamp: $(TRACK_PLACED_ODB) flow/track/picture.py FORCE
	$(track_stamp)

$(TRACK_BUILD)/track_placed.png: $(TRACK_BUILD)/picture.stamp
	$(call track_run,picture,$(TRACK_PYTHON) flow/track/picture.py $(TRACK_BUILD)/place.def $@)

$(TRACK_BUILD)/cts.stamp: $(TRACK_PLACED_ODB) flow/track/cts.tcl flow/track/report.tcl $(TRACK_COMMON) \
                          $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/cts.odb: $(TRACK_BUILD)/cts.stamp
	$(call track_run,cts,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/cts.tcl)

$(TRACK_BUILD)/route_global.stamp: $(TRACK_BUILD)/cts.odb flow/track/route_global.tcl flow/common/diodes.tcl flow/track/report.tcl \
                                   $(TRACK_COMMON) $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/route_global.odb: $(TRACK_BUILD)/route_global.stamp
	$(call track_run,route_global,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/route_global.tcl)

$(TRACK_BUILD)/route.stamp: $(TRACK_BUILD)/route_global.odb flow/track/route.tcl $(TRACK_COMMON) \
                            $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/route.odb: $(TRACK_BUILD)/route.stamp
	$(call track_run,route,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/route.tcl)

# ==========================================================================
# Final database, GDS and picture
# ==========================================================================

# final.tcl also writes final.def, final.v (without fill) and final.spef
$(TRACK_BUILD)/final.stamp: $(TRACK_BUILD)/route.odb flow/track/final.tcl flow/track/report.tcl \
                            $(TRACK_COMMON) $(TRACK_FLOW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/final.odb: $(TRACK_BUILD)/final.stamp
	$(call track_run,final,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/final.tcl)

$(TRACK_BUILD)/gds.stamp: $(TRACK_BUILD)/final.odb flow/track/stream.py FORCE
	$(track_stamp)

$(TRACK_BUILD)/final.gds: $(TRACK_BUILD)/gds.stamp
	$(call track_run,stream,$(TRACK_PYTHON) flow/track/stream.py $(TRACK_BUILD)/final.def $@)

$(TRACK_BUILD)/routed_picture.stamp: $(TRACK_BUILD)/final.odb flow/track/picture.py FORCE
	$(track_stamp)

$(TRACK_BUILD)/track_routed.png: $(TRACK_BUILD)/routed_picture.stamp
	$(call track_run,routed_picture,$(TRACK_PYTHON) flow/track/picture.py $(TRACK_BUILD)/final.def $@ routed)

# ==========================================================================
# Abstract for the chip level
# ==========================================================================

# The views come from the routed database. Each timing view is written in a
# session with its corner alone, from the parasitics of that corner as
# sign-off extracts them (extract.tcl): with several corners loaded, every
# view would get the slow clock-to-output, and with one set of parasitics
# every view would carry the nominal wires. A placed database (CI's early
# run) has no parasitics, and its views take estimates.
TRACK_VIEW_ODB ?= $(TRACK_BUILD)/final.odb
TRACK_VIEW_SPEF = $(if $(filter $(TRACK_BUILD)/final.odb,$(TRACK_VIEW_ODB)),$(TRACK_BUILD)/final_%.spef)

# Kept between runs, so that an unchanged corner is not written again
.PRECIOUS: $(TRACK_BUILD)/extract_%.stamp $(TRACK_BUILD)/final_%.spef $(TRACK_BUILD)/abstract_%.stamp

$(TRACK_BUILD)/extract_%.stamp: $(TRACK_BUILD)/final.odb flow/track/extract.tcl flow/common/extraction.tcl FORCE
	$(track_stamp)

$(TRACK_BUILD)/final_%.spef: $(TRACK_BUILD)/extract_%.stamp
	$(call track_run,extract_$*,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/extract.tcl,$*)

$(TRACK_BUILD)/abstract.stamp: $(TRACK_VIEW_ODB) flow/track/abstract.tcl $(TRACK_COMMON) $(TRACK_VIEW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/abstract_%.stamp: $(TRACK_VIEW_ODB) $(TRACK_VIEW_SPEF) flow/track/abstract.tcl flow/track/view_tables.py \
                                 $(TRACK_COMMON) $(TRACK_VIEW_SDC) FORCE
	$(track_stamp)

$(TRACK_BUILD)/track.lef: $(TRACK_BUILD)/abstract.stamp
	$(call track_run,abstract_lef,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/abstract.tcl,lef)

$(TRACK_BUILD)/track_%.lib: $(TRACK_BUILD)/abstract_%.stamp
	$(call track_run,abstract_$*,openroad -no_init -threads $(TRACK_THREADS) -exit flow/track/abstract.tcl,$*)
	$(call track_run,view_tables_$*,$(TRACK_PYTHON) flow/track/view_tables.py $(TRACK_BUILD)/view_$* $@)

# Total net capacitance of the parasitics that each view was written from,
# beside sign-off's of the same corner (after the track's sign-off run)
TRACK_SIGNOFF_RC ?= build/signoff/track/parasitics
TRACK_SIGNOFF_CORNER_slow := slow_1p08V_125C
TRACK_SIGNOFF_CORNER_typ  := typ_1p20V_25C
TRACK_SIGNOFF_CORNER_fast := fast_1p32V_m40C

.PHONY: track-view-rc
track-view-rc: $(foreach corner,$(TRACK_CORNERS),$(TRACK_BUILD)/final_$(corner).spef)
	$(TRACK_PYTHON) flow/track/view_rc.py \
	  $(foreach corner,$(TRACK_CORNERS),--corner $(corner) $(TRACK_BUILD)/final_$(corner).spef \
	    $(TRACK_SIGNOFF_RC)/$(TRACK_SIGNOFF_CORNER_$(corner)).spef) --out $(TRACK_BUILD)/view_rc.rpt

FORCE:
