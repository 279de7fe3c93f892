# ==========================================================================
# own.mk: scan flush, flat timing, current density and clock skew
# ==========================================================================

OWN_BUILD   ?= build/checks2
OWN_BAD     := $(OWN_BUILD)/bad
OWN_THREADS ?= 3
OWN_PYTHON  ?= python3
OWN_TRACK   := $(or $(TRACK_BUILD),build/track)
OWN_CHIP    := $(or $(CHIP_BUILD),build/moorhen_bb)

# The chip-level scripts read the track's abstract views
TRACK_LEF      ?= $(OWN_TRACK)/track.lef
TRACK_LIB_SLOW ?= $(OWN_TRACK)/track_slow.lib
TRACK_LIB_FAST ?= $(OWN_TRACK)/track_fast.lib
TRACK_LIB_TYP  ?= $(OWN_TRACK)/track_typ.lib
export TRACK_LEF TRACK_LIB_SLOW TRACK_LIB_FAST TRACK_LIB_TYP

# ==========================================================================
# Inputs
# ==========================================================================

# Track: routed and extracted
OWN_TRACK_ODB       ?= $(OWN_TRACK)/final.odb
OWN_TRACK_NETLIST   ?= $(OWN_TRACK)/final.v
OWN_TRACK_SPEF      ?= $(OWN_TRACK)/final.spef

# Chip: routed when it exists; until then its latest database, and the
# scripts say which
OWN_CHIP_NETLIST ?= $(OWN_CHIP)/final.v
OWN_CHIP_SPEF    ?= $(OWN_CHIP)/final_nominal.spef
OWN_CHIP_LATEST  ?= $(firstword $(wildcard $(OWN_CHIP)/final.odb $(OWN_CHIP)/route.odb $(OWN_CHIP)/cts.odb \
                                           $(OWN_CHIP)/place.odb))
OWN_CHIP_CLOCKED ?= $(firstword $(wildcard $(OWN_CHIP)/final.odb $(OWN_CHIP)/route.odb $(OWN_CHIP)/cts.odb))
OWN_CHIP_EXTRACTED = $(if $(filter %/final.odb,$(1)),$(wildcard $(OWN_CHIP_SPEF)))
OWN_CHIP_SOURCES ?= $(OWN_CHIP)/power_sources.toml
OWN_SIGNOFF      ?= build/signoff

# Both levels as sign-off exported and extracted them
OWN_FLAT_CHIP_NETLIST    ?= $(OWN_SIGNOFF)/moorhen_bb/layout/final.v
OWN_FLAT_TRACK_NETLIST   ?= $(OWN_SIGNOFF)/track/layout/final.v
OWN_FLAT_CHIP_SPEF_SLOW  ?= $(OWN_SIGNOFF)/moorhen_bb/parasitics/slow_1p08V_125C.spef
OWN_FLAT_CHIP_SPEF_FAST  ?= $(OWN_SIGNOFF)/moorhen_bb/parasitics/fast_1p32V_m40C.spef
OWN_FLAT_TRACK_SPEF_SLOW ?= $(OWN_SIGNOFF)/track/parasitics/slow_1p08V_125C.spef
OWN_FLAT_TRACK_SPEF_FAST ?= $(OWN_SIGNOFF)/track/parasitics/fast_1p32V_m40C.spef
OWN_FLAT_REPORT          ?= $(OWN_SIGNOFF)/moorhen_bb/report.json
# The track's views as sign-off reads them (signoff/moorhen_bb.toml, track_views)
OWN_FLAT_TRACK_LIB_SLOW  ?= $(OWN_TRACK)/track_slow.lib
OWN_FLAT_TRACK_LIB_FAST  ?= $(OWN_TRACK)/track_fast.lib

# Scan ports and the pins held during shift
OWN_TRACK_CHAINS := --chain 'scan_in[0]=scan_out[0]' --chain 'scan_in[1]=scan_out[1]'
OWN_CHIP_CHAINS  := --chain 'rf1_rxd[0]=rf1_txd' --chain 'rf2_rxd[0]=rf2_txd' \
                    --chain 'rf4_rxd[0]=rf4_txd' --chain 'rf5_rxd[0]=rf5_txd'
OWN_SHIFT        := --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --period 40

# A check's output goes to the terminal and to its log
own_run = @mkdir -p $(OWN_BUILD); $(2) > $(OWN_BUILD)/$(1).log 2>&1; status=$$?; cat $(OWN_BUILD)/$(1).log; exit $$status

# A damaged input must make its check fail with the expected reason
own_bad = @mkdir -p $(OWN_BAD); if $(2) > $(OWN_BAD)/$(1).log 2>&1; then cat $(OWN_BAD)/$(1).log; \
  echo "$(1): the check passed on a damaged input"; exit 1; fi; grep -H '$(strip $(3))' $(OWN_BAD)/$(1).log

.PHONY: scan-flush scan-flush-bad flat-timing flat-timing-bad flat-timing-bad-view current-density current-density-bad \
        clock-skew clock-skew-bad

# ==========================================================================
# Scan flush
# ==========================================================================

scan-flush:
	$(call own_run,scan_flush_track,$(OWN_PYTHON) tests/scan_flush/scan_flush.py --top track \
	  --netlist $(OWN_TRACK_NETLIST) $(OWN_TRACK_CHAINS) $(OWN_SHIFT) --jobs $(OWN_THREADS) \
	  --out $(OWN_BUILD)/scan_flush/track)
	$(call own_run,scan_flush_chip,$(OWN_PYTHON) tests/scan_flush/scan_flush.py --top moorhen_bb \
	  $(if $(wildcard $(OWN_CHIP_NETLIST)),--netlist $(OWN_CHIP_NETLIST),--odb '$(OWN_CHIP_LATEST)') \
	  --block-netlist $(OWN_TRACK_NETLIST) $(OWN_CHIP_CHAINS) $(OWN_SHIFT) --jobs $(OWN_THREADS) \
	  --out $(OWN_BUILD)/scan_flush/moorhen_bb)

# One scan flop of the track held in reset
scan-flush-bad:
	@mkdir -p $(OWN_BAD)
	awk 'done == 0 && /^ sg13g2_sdf/ { flop = 1 } flop && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b0)"); \
	  flop = 0; done = 1 } { print }' $(OWN_TRACK_NETLIST) > $(OWN_BAD)/track_flop_in_reset.v
	$(call own_bad,scan_flush,$(OWN_PYTHON) tests/scan_flush/scan_flush.py --top track \
	  --netlist $(OWN_BAD)/track_flop_in_reset.v $(OWN_TRACK_CHAINS) $(OWN_SHIFT) --jobs $(OWN_THREADS) \
	  --out $(OWN_BAD)/scan_flush,^FAIL: .*bits wrong)

# ==========================================================================
# Flat timing
# ==========================================================================

# Reads what sign-off wrote at both levels, so it runs after both sign-off runs
flat-timing:
	$(call own_run,flat_timing,$(OWN_PYTHON) tests/flat_timing/flat_timing.py \
	  --chip-netlist $(OWN_FLAT_CHIP_NETLIST) --track-netlist $(OWN_FLAT_TRACK_NETLIST) \
	  --chip-spef-slow $(OWN_FLAT_CHIP_SPEF_SLOW) --chip-spef-fast $(OWN_FLAT_CHIP_SPEF_FAST) \
	  --track-spef-slow $(OWN_FLAT_TRACK_SPEF_SLOW) --track-spef-fast $(OWN_FLAT_TRACK_SPEF_FAST) \
	  --track-lib-slow $(OWN_FLAT_TRACK_LIB_SLOW) --track-lib-fast $(OWN_FLAT_TRACK_LIB_FAST) \
	  --signoff-report $(OWN_FLAT_REPORT) --jobs $(OWN_THREADS) --out $(OWN_BUILD)/flat_timing)

# Every single-drive buffer of the track replaced by a delay cell
flat-timing-bad:
	@mkdir -p $(OWN_BAD)
	sed 's/^ sg13g2_buf_1 / sg13g2_dlygate4sd3_1 /' $(OWN_FLAT_TRACK_NETLIST) > $(OWN_BAD)/track_slow_buffers.v
	$(call own_bad,flat_timing,$(OWN_PYTHON) tests/flat_timing/flat_timing.py \
	  --chip-netlist $(OWN_FLAT_CHIP_NETLIST) --track-netlist $(OWN_BAD)/track_slow_buffers.v \
	  --chip-spef-slow $(OWN_FLAT_CHIP_SPEF_SLOW) --chip-spef-fast $(OWN_FLAT_CHIP_SPEF_FAST) \
	  --track-spef-slow $(OWN_FLAT_TRACK_SPEF_SLOW) --track-spef-fast $(OWN_FLAT_TRACK_SPEF_FAST) \
	  --track-lib-slow $(OWN_FLAT_TRACK_LIB_SLOW) --track-lib-fast $(OWN_FLAT_TRACK_LIB_FAST) \
	  --signoff-report $(OWN_FLAT_REPORT) --modes func --jobs $(OWN_THREADS) --out $(OWN_BAD)/flat_timing, \
	  ^FAIL: negative slack: .*func slow setup)

# The chip timed at the slow corner with a slow view written from the fast
# corner's parasitics (minimum RC in place of maximum)
flat-timing-bad-view:
	@mkdir -p $(OWN_BAD)/view
	cp $(OWN_TRACK)/final.odb $(OWN_BAD)/view/final.odb
	cp $(OWN_TRACK)/final_fast.spef $(OWN_BAD)/view/final_slow.spef
	TRACK_BUILD=$(OWN_BAD)/view TRACK_VIEW_ODB=$(OWN_BAD)/view/final.odb TRACK_VIEW=slow TRACK_THREADS=$(OWN_THREADS) \
	  openroad -no_init -threads $(OWN_THREADS) -exit flow/track/abstract.tcl > $(OWN_BAD)/view/abstract_slow.log 2>&1 \
	  || { tail -5 $(OWN_BAD)/view/abstract_slow.log; exit 1; }
	$(OWN_PYTHON) flow/track/view_tables.py $(OWN_BAD)/view/view_slow $(OWN_BAD)/view/track_slow.lib
	$(call own_bad,flat_timing_view,$(OWN_PYTHON) tests/flat_timing/flat_timing.py \
	  --chip-netlist $(OWN_FLAT_CHIP_NETLIST) --track-netlist $(OWN_FLAT_TRACK_NETLIST) \
	  --chip-spef-slow $(OWN_FLAT_CHIP_SPEF_SLOW) --chip-spef-fast $(OWN_FLAT_CHIP_SPEF_FAST) \
	  --track-spef-slow $(OWN_FLAT_TRACK_SPEF_SLOW) --track-spef-fast $(OWN_FLAT_TRACK_SPEF_FAST) \
	  --track-lib-slow $(OWN_BAD)/view/track_slow.lib --track-lib-fast $(OWN_FLAT_TRACK_LIB_FAST) \
	  --signoff-report $(OWN_FLAT_REPORT) --modes func --corners slow --jobs $(OWN_THREADS) \
	  --out $(OWN_BAD)/flat_timing_view, \
	  ^FAIL: boundary: .*func slow)

# ==========================================================================
# Current density
# ==========================================================================

# The chip's tracks draw the power of the track's own analysis
current-density:
	$(call own_run,current_density_track,$(OWN_PYTHON) tests/current_density/current_density.py --level track \
	  --odb $(OWN_TRACK_ODB) --spef $(OWN_TRACK_SPEF) --signoff-ir $(OWN_SIGNOFF)/track/ir \
	  --out $(OWN_BUILD)/current_density/track)
	$(call own_run,current_density_chip,$(OWN_PYTHON) tests/current_density/current_density.py --level moorhen_bb \
	  --odb '$(OWN_CHIP_LATEST)' --spef '$(call OWN_CHIP_EXTRACTED,$(OWN_CHIP_LATEST))' \
	  --signoff-ir $(OWN_SIGNOFF)/moorhen_bb/ir --sources $(OWN_CHIP_SOURCES) \
	  --pad-masters VDD=sg13g2_IOPadVdd VSS=sg13g2_IOPadVss \
	  --block-summary $(OWN_BUILD)/current_density/track/summary.json --out $(OWN_BUILD)/current_density/moorhen_bb)

# The track's Metal1 rails narrowed to 0.06 um
current-density-bad:
	@mkdir -p $(OWN_BAD)
	@printf '%s\n' 'read_db $(OWN_TRACK_ODB)' 'set metal1 [[ord::get_db_tech] findLayer Metal1]' \
	  'foreach net {VDD VSS} {' '  foreach swire [[[ord::get_db_block] findNet $$net] getSWires] {' \
	  '    foreach box [$$swire getWires] {' '      if {[$$box isVia] || [$$box getTechLayer] ne $$metal1} continue' \
	  '      set y [expr {([$$box yMin] + [$$box yMax]) / 2}]' \
	  '      odb::dbSBox_create $$swire $$metal1 [$$box xMin] [expr {$$y - 30}] [$$box xMax] [expr {$$y + 30}] FOLLOWPIN' \
	  '      odb::dbSBox_destroy $$box' '    }' '  }' '}' 'write_db $(OWN_BAD)/track_thin_rails.odb' \
	  > $(OWN_BAD)/track_thin_rails.tcl
	openroad -no_init -exit $(OWN_BAD)/track_thin_rails.tcl > $(OWN_BAD)/track_thin_rails.log 2>&1
	$(call own_bad,current_density,$(OWN_PYTHON) tests/current_density/current_density.py --level track \
	  --odb $(OWN_BAD)/track_thin_rails.odb --out $(OWN_BAD)/current_density,^FAIL: .*Metal1: [0-9]* segments over)

# ==========================================================================
# Clock skew
# ==========================================================================

clock-skew:
	$(call own_run,clock_skew_track,$(OWN_PYTHON) tests/clock_skew/clock_skew.py --level track \
	  --odb $(OWN_TRACK_ODB) --spef $(OWN_TRACK_SPEF) --out $(OWN_BUILD)/clock_skew)
	$(call own_run,clock_skew_chip,$(OWN_PYTHON) tests/clock_skew/clock_skew.py --level moorhen_bb \
	  --odb '$(OWN_CHIP_CLOCKED)' --spef '$(call OWN_CHIP_EXTRACTED,$(OWN_CHIP_CLOCKED))' \
	  --block-summary $(OWN_BUILD)/clock_skew/track_summary.json --out $(OWN_BUILD)/clock_skew)

# A register on a port path of the track clocked straight from the clock port
clock-skew-bad:
	@mkdir -p $(OWN_BAD)
	@printf '%s\n' 'read_db $(OWN_TRACK_ODB)' 'set root [[[ord::get_db_block] findBTerm clk] getNet]' \
	  'foreach port [[ord::get_db_block] getBTerms] {' '  if {[$$port getIoType] ne "OUTPUT"} continue' \
	  '  set net [$$port getNet]' '  for {set level 0} {$$level < 4} {incr level} {' \
	  '    set inst [[$$net getFirstOutput] getInst]' \
	  '    if {[$$inst findITerm CLK] ne "NULL"} {' \
	  '      [$$inst findITerm CLK] disconnect' '      [$$inst findITerm CLK] connect $$root' \
	  '      write_db $(OWN_BAD)/track_early_register.odb' '      exit' '    }' \
	  '    if {[$$inst findITerm A] eq "NULL"} break' '    set net [[$$inst findITerm A] getNet]' '  }' '}' \
	  > $(OWN_BAD)/track_early_register.tcl
	openroad -no_init -exit $(OWN_BAD)/track_early_register.tcl > $(OWN_BAD)/track_early_register.log 2>&1
	$(call own_bad,clock_skew,$(OWN_PYTHON) tests/clock_skew/clock_skew.py --level track \
	  --odb $(OWN_BAD)/track_early_register.odb --out $(OWN_BAD)/clock_skew,^FAIL: .*port-path registers on clk lie)
