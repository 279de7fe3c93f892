# ==========================================================================
# memory_paths.mk: SRAM path tables and cells by unit
# ==========================================================================

MEMORY_OUT     ?= build/memory_paths
MEMORY_BAD     := $(MEMORY_OUT)/bad
MEMORY_PYTHON  ?= python3
MEMORY_THREADS ?= 3
MEMORY_RUN     ?=
MEMORY_TRACK   ?= build/track
MEMORY_CHIP    ?= build/moorhen_bb
MEMORY_SIGNOFF ?= build/signoff

# ==========================================================================
# Inputs
# ==========================================================================

# Routed netlists and databases, and sign-off's parasitics by corner
MEMORY_TRACK_NETLIST    ?= $(MEMORY_TRACK)/final.v
MEMORY_TRACK_ODB        ?= $(MEMORY_TRACK)/final.odb
MEMORY_TRACK_LIB_SLOW   ?= $(MEMORY_TRACK)/track_slow.lib
MEMORY_TRACK_LIB_FAST   ?= $(MEMORY_TRACK)/track_fast.lib
MEMORY_TRACK_PARASITICS ?= $(MEMORY_SIGNOFF)/track/parasitics
MEMORY_CHIP_NETLIST     ?= $(MEMORY_CHIP)/final.v
MEMORY_CHIP_ODB         ?= $(MEMORY_CHIP)/final.odb
MEMORY_CHIP_PARASITICS  ?= $(MEMORY_SIGNOFF)/moorhen_bb/parasitics

# Synthesized and placed views for the macro path check
MEMORY_TRACK_SYNTH  ?= $(MEMORY_TRACK)/synth.v
MEMORY_CHIP_SYNTH   ?= $(MEMORY_CHIP)/synth.v
MEMORY_TRACK_PLACED ?= $(MEMORY_TRACK)/place.odb
MEMORY_CHIP_PLACED  ?= $(MEMORY_CHIP)/place.odb

MEMORY_MACRO_LOG := $(MEMORY_OUT)/check_macro_paths.log

memory_inputs = --chip-odb $(MEMORY_CHIP_ODB) --chip-parasitics $(MEMORY_CHIP_PARASITICS) \
  --track-netlist $(MEMORY_TRACK_NETLIST) --track-odb $(MEMORY_TRACK_ODB) \
  --track-parasitics $(MEMORY_TRACK_PARASITICS) --track-lib-slow $(MEMORY_TRACK_LIB_SLOW) \
  --track-lib-fast $(MEMORY_TRACK_LIB_FAST) --macro-paths-log $(MEMORY_MACRO_LOG) \
  --run '$(MEMORY_RUN)' --jobs $(MEMORY_THREADS)

.PHONY: memory-paths memory-paths-bad memory-macro-paths cells-by-unit

# ==========================================================================
# Memory path tables
# ==========================================================================

# The macro path check runs on these inputs into its own folder, and its
# log is read by memory_paths.py, which fails on a missing or failed result
memory-macro-paths:
	@mkdir -p $(MEMORY_OUT)
	-$(MAKE) --no-print-directory check-macro-paths CHECKS_BUILD=$(MEMORY_OUT)/macro_paths \
	  TRACK_SYNTH_NETLIST=$(MEMORY_TRACK_SYNTH) CHIP_SYNTH_NETLIST=$(MEMORY_CHIP_SYNTH) \
	  TRACK_PLACED_ODB=$(MEMORY_TRACK_PLACED) CHIP_PLACED_ODB=$(MEMORY_CHIP_PLACED) \
	  TRACK_LIB_SLOW=$(MEMORY_TRACK_LIB_SLOW) > $(MEMORY_MACRO_LOG) 2>&1

memory-paths: memory-macro-paths
	$(MEMORY_PYTHON) tests/memory_paths/memory_paths.py --chip-netlist $(MEMORY_CHIP_NETLIST) $(memory_inputs) \
	  --out $(MEMORY_OUT) --rst $(MEMORY_OUT)/memory_paths.rst

# The output image's SRAM renamed in the chip netlist
memory-paths-bad: memory-macro-paths
	@mkdir -p $(MEMORY_BAD)
	sed 's/\\u_pimg_out\.g_512\.u_sram\.u_macro /\\u_pimg_out.g_512.u_sram.u_spare /' \
	  $(MEMORY_CHIP_NETLIST) > $(MEMORY_BAD)/chip_sram_renamed.v
	@if $(MEMORY_PYTHON) tests/memory_paths/memory_paths.py --chip-netlist $(MEMORY_BAD)/chip_sram_renamed.v \
	  $(memory_inputs) --out $(MEMORY_BAD) --rst $(MEMORY_BAD)/memory_paths.rst > $(MEMORY_BAD)/memory_paths.log 2>&1; \
	then cat $(MEMORY_BAD)/memory_paths.log; echo "memory-paths: passed on a damaged input"; exit 1; fi
	grep -H '^FAIL: macro u_pimg_out.g_512.u_sram.u_macro not found' $(MEMORY_BAD)/memory_paths.log

# ==========================================================================
# Cells by unit
# ==========================================================================

cells-by-unit:
	@mkdir -p $(MEMORY_OUT)
	$(MEMORY_PYTHON) tests/memory_paths/cells_by_unit.py --track-netlist $(MEMORY_TRACK_SYNTH) \
	  --chip-netlist $(MEMORY_CHIP_SYNTH) --track-lib $(MEMORY_TRACK_LIB_SLOW) --run '$(MEMORY_RUN)' \
	  --rst $(MEMORY_OUT)/cells_by_unit.rst
