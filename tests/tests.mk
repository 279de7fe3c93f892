# ==========================================================================
# tests.mk: floorplan, utilization and macro path checks
# ==========================================================================

CHECKS_BUILD        ?= build/checks
CHECKS_BAD          := $(CHECKS_BUILD)/bad
CHECKS_NETLISTS     := $(CHECKS_BUILD)/netlists
CHECK_THREADS       ?= 2
CHECK_PYTHON        ?= $(or $(PYTHON_EXE),python3)
CHECK_ODB_PYTHON    := openroad -python -exit -no_init -threads $(CHECK_THREADS)
CHECK_OPENROAD      := openroad -no_init -exit -threads $(CHECK_THREADS)

# Databases and netlists of the two levels
TRACK_PLACED_ODB    ?= build/track/place.odb
CHIP_PLACED_ODB     ?= build/moorhen_bb/place.odb
TRACK_SYNTH_NETLIST ?= $(or $(TRACK_BUILD),build/track)/synth.v
CHIP_SYNTH_NETLIST  ?= build/moorhen_bb/synth.v
TRACK_LIB_SLOW      ?= build/track/track_slow.lib

.PHONY: check-floorplan-track check-floorplan-chip utilization check-macro-paths check-own-faults

# ==========================================================================
# Floorplan and scan chains
# ==========================================================================

check-floorplan-track:
	$(CHECK_ODB_PYTHON) tests/floorplan/check_floorplan.py --level track --odb $(TRACK_PLACED_ODB)

check-floorplan-chip:
	$(CHECK_ODB_PYTHON) tests/floorplan/check_floorplan.py --level moorhen_bb --odb $(CHIP_PLACED_ODB) \
	  --track-odb $(TRACK_PLACED_ODB)

# ==========================================================================
# Utilization over both levels
# ==========================================================================

# The routed databases count the clock trees and the repairs, which the
# plan's formula must hold too; before routing the placed ones stand in
UTIL_TRACK_ODB ?= $(firstword $(wildcard build/track/final.odb) $(TRACK_PLACED_ODB))
UTIL_CHIP_ODB  ?= $(firstword $(wildcard build/moorhen_bb/final.odb) $(CHIP_PLACED_ODB))

utilization:
	$(CHECK_ODB_PYTHON) tests/utilization/utilization.py --track-odb $(UTIL_TRACK_ODB) \
	  --chip-odb $(UTIL_CHIP_ODB)

# ==========================================================================
# Macro paths
# ==========================================================================

# The placed netlists carry the scan flops and the repair buffers, which the
# synthesized ones don't have yet
define checks_write_netlist
	@mkdir -p $(CHECKS_NETLISTS)
	@printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl
	@$(CHECK_OPENROAD) $(2).tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

check-macro-paths:
	$(CHECK_PYTHON) tests/macro_paths/check_macro_paths.py --netlist $(TRACK_SYNTH_NETLIST)
	$(CHECK_PYTHON) tests/macro_paths/check_macro_paths.py --netlist $(CHIP_SYNTH_NETLIST) \
	  --liberty $(TRACK_LIB_SLOW)
	$(call checks_write_netlist,$(TRACK_PLACED_ODB),$(CHECKS_NETLISTS)/track_place.v)
	$(CHECK_PYTHON) tests/macro_paths/check_macro_paths.py --netlist $(CHECKS_NETLISTS)/track_place.v
	$(call checks_write_netlist,$(CHIP_PLACED_ODB),$(CHECKS_NETLISTS)/moorhen_bb_place.v)
	$(CHECK_PYTHON) tests/macro_paths/check_macro_paths.py --netlist $(CHECKS_NETLISTS)/moorhen_bb_place.v \
	  --liberty $(TRACK_LIB_SLOW)

# ==========================================================================
# Each check on a damaged copy
# ==========================================================================

# Every check must fail here, and with the rule that the damage breaks
check-own-faults:
	@mkdir -p $(CHECKS_BAD)
	@printf '%s\n' 'read_db $(TRACK_PLACED_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R0 }' \
	  '}' 'write_db $(CHECKS_BAD)/track_rotated.odb' > $(CHECKS_BAD)/track_rotated.tcl
	$(CHECK_OPENROAD) $(CHECKS_BAD)/track_rotated.tcl > $(CHECKS_BAD)/track_rotated.log 2>&1
	! $(CHECK_ODB_PYTHON) tests/floorplan/check_floorplan.py --level track \
	  --odb $(CHECKS_BAD)/track_rotated.odb > $(CHECKS_BAD)/check_floorplan.log 2>&1
	grep '^FAIL: .*slot buffer pin side' $(CHECKS_BAD)/check_floorplan.log
	@printf '%s\n' 'read_db $(CHIP_PLACED_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match *u_track5 [$$inst getName]]} { odb::dbInst_destroy $$inst }' \
	  '}' 'write_db $(CHECKS_BAD)/chip_four_tracks.odb' > $(CHECKS_BAD)/chip_four_tracks.tcl
	$(CHECK_OPENROAD) $(CHECKS_BAD)/chip_four_tracks.tcl > $(CHECKS_BAD)/chip_four_tracks.log 2>&1
	! $(CHECK_ODB_PYTHON) tests/utilization/utilization.py --track-odb $(TRACK_PLACED_ODB) \
	  --chip-odb $(CHECKS_BAD)/chip_four_tracks.odb > $(CHECKS_BAD)/utilization.log 2>&1
	grep '^FAIL: the chip holds 4 instances of track' $(CHECKS_BAD)/utilization.log
	sed -E "s/\.A_DLY\([^)]*\)/.A_DLY(1'b0)/" $(TRACK_SYNTH_NETLIST) > $(CHECKS_BAD)/track_dly_low.v
	! $(CHECK_PYTHON) tests/macro_paths/check_macro_paths.py --netlist $(CHECKS_BAD)/track_dly_low.v \
	  > $(CHECKS_BAD)/check_macro_paths.log 2>&1
	grep '^FAIL: .*A_DLY' $(CHECKS_BAD)/check_macro_paths.log
