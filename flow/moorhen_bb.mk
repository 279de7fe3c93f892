# ==========================================================================
# moorhen_bb.mk: chip-level flow stages
# ==========================================================================

CHIP_BUILD         ?= build/moorhen_bb
CHIP_FLOW          := flow/moorhen_bb
CHIP_THREADS       ?= 4
CHIP_ROUTE_THREADS := 6
PYTHON_EXE         ?= python3

CHIP_SYNTH_NETLIST := $(CHIP_BUILD)/synth.v
CHIP_PLACED_ODB    := $(CHIP_BUILD)/place.odb

# Hardened track views
TRACK_VIEWS    ?= build/track
TRACK_LEF      ?= $(TRACK_VIEWS)/track.lef
TRACK_LIB_SLOW ?= $(TRACK_VIEWS)/track_slow.lib
TRACK_LIB_FAST ?= $(TRACK_VIEWS)/track_fast.lib
TRACK_LIB_TYP  ?= $(TRACK_VIEWS)/track_typ.lib

# Flops of each track scan segment, from the track's own stitching
TRACK_SCAN_REPORT ?= $(TRACK_VIEWS)/scan_chains.rpt

# Standard-cell area of one track, for the core size
# It comes from the placed track's summary, which counts its repair buffers
# as the utilization check does; until that exists, the plan's estimate
# stands in and the floorplan report says so.
TRACK_AREA_REPORT ?= $(TRACK_VIEWS)/place_summary.rpt
TRACK_CELL_AREA   ?= $(or $(shell awk '/^standard-cell area/ {print $$NF}' $(TRACK_AREA_REPORT) 2>/dev/null),106300)
TRACK_AREA_SOURCE  = $(if $(wildcard $(TRACK_AREA_REPORT)),$(TRACK_AREA_REPORT),estimate)

# Chip RTL, from the design description
CHIP_DESIGN ?= design.json
CHIP_RTL     = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(CHIP_DESIGN)"))["files"]))')

# Each stage's stamp names the constraint files that its scripts read: only
# cts_shift.tcl reads the shift constraints, every other stage the functional
# ones
CHIP_SDC       := constraints/moorhen_bb/common.sdc constraints/moorhen_bb/func.sdc
CHIP_SDC_SHIFT := constraints/moorhen_bb/shift.sdc

export CHIP_BUILD TRACK_LEF TRACK_LIB_SLOW TRACK_LIB_FAST TRACK_LIB_TYP TRACK_CELL_AREA TRACK_AREA_SOURCE

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage's stamp holds a hash of its inputs' contents and of its settings,
# and is rewritten only when that hash changes. A stage therefore reruns when
# what it reads changes, not when a file is merely touched or rebuilt alike.
define chip_stamp
@mkdir -p $(CHIP_BUILD)
@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

CHIP_COMMON  := $(wildcard flow/common/*.tcl) $(CHIP_FLOW)/views.tcl $(CHIP_FLOW)/rc.tcl
CHIP_TRACK   := $(TRACK_LEF) $(TRACK_LIB_SLOW) $(TRACK_LIB_FAST) $(TRACK_LIB_TYP)
CHIP_OPENROAD = openroad -exit -no_init -threads $(CHIP_THREADS)
CHIP_PYTHON   = openroad -python -exit -no_init -threads $(CHIP_THREADS)

# Run a tool into a log, and show the log's tail when it fails
chip_run = THREADS=$(CHIP_THREADS) $(1) > $(CHIP_BUILD)/$(2).log 2>&1 || { tail -30 $(CHIP_BUILD)/$(2).log; exit 1; }

.PHONY: chip-synth chip-floorplan chip-pdn chip-place chip-cts chip-route chip-eco chip-final chip-clean chip-force

chip-force:

# ==========================================================================
# Stages
# ==========================================================================

chip-synth: $(CHIP_BUILD)/synth.v

$(CHIP_BUILD)/synth.stamp: chip-force
	$(call chip_stamp,$(CHIP_DESIGN) $(CHIP_RTL) $(CHIP_FLOW)/synth.tcl flow/common/kit.tcl $(TRACK_LIB_SLOW),$(CHIP_RTL))

$(CHIP_BUILD)/synth.v: $(CHIP_BUILD)/synth.stamp
	CHIP_RTL="$(CHIP_RTL)" $(call chip_run,yosys -c $(CHIP_FLOW)/synth.tcl,synth)
	@grep -A3 "Chip area" $(CHIP_BUILD)/synth_stat.rpt | head -2

chip-floorplan: $(CHIP_BUILD)/floorplan.odb

$(CHIP_BUILD)/floorplan.stamp: $(CHIP_BUILD)/synth.v chip-force
	$(call chip_stamp,$(CHIP_BUILD)/synth.v $(CHIP_COMMON) $(CHIP_TRACK) $(CHIP_FLOW)/floorplan.tcl \
	  $(CHIP_FLOW)/pad_ring.py $(CHIP_FLOW)/pads.csv $(CHIP_FLOW)/floorplan.py,$(TRACK_CELL_AREA) $(TRACK_AREA_SOURCE))

$(CHIP_BUILD)/floorplan.odb: $(CHIP_BUILD)/floorplan.stamp
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/floorplan.tcl,floorplan)
	$(call chip_run,$(CHIP_PYTHON) $(CHIP_FLOW)/pad_ring.py,pad_ring)
	$(call chip_run,$(CHIP_PYTHON) $(CHIP_FLOW)/floorplan.py,floorplan_py)
	@cat $(CHIP_BUILD)/floorplan.rpt

chip-pdn: $(CHIP_BUILD)/pdn.odb

$(CHIP_BUILD)/pdn.stamp: $(CHIP_BUILD)/floorplan.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/floorplan.odb $(CHIP_COMMON) $(CHIP_FLOW)/pdn.tcl,)

$(CHIP_BUILD)/pdn.odb: $(CHIP_BUILD)/pdn.stamp
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/pdn.tcl,pdn)
	@grep -h "^pdn:" $(CHIP_BUILD)/pdn.log || true

chip-place: $(CHIP_BUILD)/place.odb

$(CHIP_BUILD)/place.stamp: $(CHIP_BUILD)/pdn.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/pdn.odb $(CHIP_COMMON) $(CHIP_TRACK) $(CHIP_SDC) $(TRACK_SCAN_REPORT) \
	  $(CHIP_FLOW)/place_global.tcl $(CHIP_FLOW)/scan_stitch.py $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/picture.py,)

$(CHIP_BUILD)/place.odb: $(CHIP_BUILD)/place.stamp
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/place_global.tcl,place_global)
	$(call chip_run,$(CHIP_PYTHON) $(CHIP_FLOW)/scan_stitch.py $(CHIP_BUILD)/place_global.odb \
	  $(CHIP_BUILD)/place_stitched.odb $(TRACK_SCAN_REPORT) $(CHIP_BUILD)/scan_chains.rpt,scan_stitch)
	@grep "^scan_stitch:" $(CHIP_BUILD)/scan_stitch.log
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/place.tcl,place)
	$(call chip_run,$(PYTHON_EXE) $(CHIP_FLOW)/picture.py $(CHIP_BUILD)/place.def $(CHIP_BUILD)/chip_placed.png,picture)
	@cat $(CHIP_BUILD)/place.rpt

chip-cts: $(CHIP_BUILD)/cts.odb

$(CHIP_BUILD)/cts.stamp: $(CHIP_BUILD)/place.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/place.odb $(CHIP_COMMON) $(CHIP_TRACK) $(CHIP_SDC) $(CHIP_SDC_SHIFT) \
	  $(CHIP_FLOW)/cts.tcl $(CHIP_FLOW)/cts_shift.tcl,)

$(CHIP_BUILD)/cts.odb: $(CHIP_BUILD)/cts.stamp
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/cts.tcl,cts)
	@grep -h "^cts:" $(CHIP_BUILD)/cts.log || true
	@cat $(CHIP_BUILD)/cts.rpt
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/cts_shift.tcl,cts_shift)
	@cat $(CHIP_BUILD)/cts_shift_before.rpt $(CHIP_BUILD)/cts_shift.rpt

chip-route: $(CHIP_BUILD)/chip_congestion.png $(CHIP_BUILD)/route.odb

$(CHIP_BUILD)/route_global.stamp: $(CHIP_BUILD)/cts.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/cts.odb $(CHIP_COMMON) $(CHIP_TRACK) $(CHIP_SDC) $(CHIP_FLOW)/route_global.tcl,)

$(CHIP_BUILD)/route_global.odb: $(CHIP_BUILD)/route_global.stamp
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/route_global.tcl,route_global)
	@cat $(CHIP_BUILD)/route_global.rpt

# Congestion map of the global route, judged before detailed routing
$(CHIP_BUILD)/congestion.stamp: $(CHIP_BUILD)/route_global.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/route_global.odb $(CHIP_FLOW)/congestion.py,)

$(CHIP_BUILD)/chip_congestion.png: $(CHIP_BUILD)/congestion.stamp
	$(call chip_run,$(CHIP_PYTHON) $(CHIP_FLOW)/congestion.py $(CHIP_BUILD)/route_global.odb $@,congestion)
	@grep "^congestion:" $(CHIP_BUILD)/congestion.log

$(CHIP_BUILD)/route.stamp: $(CHIP_BUILD)/route_global.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/route_global.odb $(CHIP_COMMON) $(CHIP_SDC) $(CHIP_FLOW)/route.tcl $(CHIP_FLOW)/reroute.tcl,$(CHIP_ROUTE_THREADS))

$(CHIP_BUILD)/route.odb: $(CHIP_BUILD)/route.stamp
	ROUTE_THREADS=$(CHIP_ROUTE_THREADS) $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/route.tcl,route)
	@grep -h "DRT-0199\|violations" $(CHIP_BUILD)/route.log | tail -3

# ECO on the routed chip: repair on extracted parasitics and reroute of the
# touched nets, in two rounds, since rerouting moves a touched path by up to
# 0.2 ns. Each round extracts its input in a session of its own.
chip-eco: $(CHIP_BUILD)/eco.odb

$(CHIP_BUILD)/eco.stamp: $(CHIP_BUILD)/route.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/route.odb $(CHIP_COMMON) $(CHIP_TRACK) $(CHIP_SDC) $(CHIP_FLOW)/extract.tcl \
	  $(CHIP_FLOW)/eco.tcl $(CHIP_FLOW)/reroute.tcl,$(CHIP_ROUTE_THREADS))

$(CHIP_BUILD)/eco.odb: $(CHIP_BUILD)/eco.stamp
	EXTRACT_STAGE=route $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl,eco1_extract)
	ECO_IN=route ECO_OUT=eco1 ROUTE_THREADS=$(CHIP_ROUTE_THREADS) $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/eco.tcl,eco1)
	@cat $(CHIP_BUILD)/eco1_before.rpt
	EXTRACT_STAGE=eco1 $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl,eco2_extract)
	ECO_IN=eco1 ECO_OUT=eco ROUTE_THREADS=$(CHIP_ROUTE_THREADS) $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/eco.tcl,eco2)
	@cat $(CHIP_BUILD)/eco_before.rpt

chip-final: $(CHIP_BUILD)/final.gds $(CHIP_BUILD)/chip_congestion.png $(CHIP_BUILD)/chip_gds.png

$(CHIP_BUILD)/final.stamp: $(CHIP_BUILD)/eco.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/eco.odb $(CHIP_COMMON) $(CHIP_TRACK) $(CHIP_SDC) \
	  $(CHIP_FLOW)/final.tcl $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/final_report.tcl,)

$(CHIP_BUILD)/final.odb: $(CHIP_BUILD)/final.stamp
	$(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/final.tcl,final)
	EXTRACT_STAGE=final $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl,final_extract)
	CHIP_CORNER=slow $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/final_report.tcl,final_slow)
	CHIP_CORNER=fast $(call chip_run,$(CHIP_OPENROAD) $(CHIP_FLOW)/final_report.tcl,final_fast)
	@cat $(CHIP_BUILD)/final.rpt

# GDS: cells, pads, SRAMs and tracks, then the kit's seal ring and the
# chip's own fill (fill.py)
# The kit's fill script left Activ, GatPoly and Metal2 under their density
# limits (run R7), since its Activ and GatPoly step is too slow on a die of
# this size; fill.py fills all three and the metals in tiles.
TRACK_GDS   ?= $(TRACK_VIEWS)/final.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
CHIP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(CHIP_BUILD)/gds.stamp: $(CHIP_BUILD)/final.odb chip-force
	$(call chip_stamp,$(CHIP_BUILD)/final.def $(TRACK_GDS) $(TRACK_LEF) $(CHIP_FLOW)/stream.py $(CHIP_FLOW)/fill.py \
	  $(CHIP_FLOW)/picture.py,)

$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/gds.stamp
	$(call chip_run,$(PYTHON_EXE) $(CHIP_FLOW)/stream.py $(CHIP_BUILD)/final.def $(TRACK_GDS) \
	  $(CHIP_BUILD)/final_cells.gds,stream)
	$(eval CHIP_DIE := $(shell awk '/^DIEAREA/ {print $$7 / 1000}' $(CHIP_BUILD)/final.def))
	$(call chip_run,$(CHIP_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	  -rd input=$(CHIP_BUILD)/final_cells.gds -rd output=$(CHIP_BUILD)/final_sealed.gds,sealring)
	$(call chip_run,$(PYTHON_EXE) $(CHIP_FLOW)/fill.py $(CHIP_BUILD)/final_sealed.gds $(CHIP_BUILD)/final.gds,fill)
	$(call chip_run,$(PYTHON_EXE) $(CHIP_FLOW)/picture.py $(CHIP_BUILD)/final.def $(CHIP_BUILD)/chip_routed.png,picture_routed)

# Small picture of the merged GDS, with the tracks' cells
$(CHIP_BUILD)/gds_picture.stamp: $(CHIP_BUILD)/final.gds chip-force
	$(call chip_stamp,$(CHIP_BUILD)/final.gds $(CHIP_FLOW)/gds_picture.py,)

$(CHIP_BUILD)/chip_gds.png: $(CHIP_BUILD)/gds_picture.stamp
	$(call chip_run,$(PYTHON_EXE) $(CHIP_FLOW)/gds_picture.py $(CHIP_BUILD)/final.gds $@ 1200,gds_picture)

chip-clean:
	rm -rf $(CHIP_BUILD)
