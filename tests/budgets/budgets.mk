# ==========================================================================
# budgets.mk: measured figures beside the plan's budgets
# ==========================================================================

BUDGETS_OUT     ?= build/budgets
BUDGETS_BAD     := $(BUDGETS_OUT)/bad
BUDGETS_PYTHON  ?= python3
BUDGETS_THREADS ?= 3
BUDGETS_RUN     ?=
BUDGETS_CHIP    ?= build/moorhen_bb
BUDGETS_TRACK   ?= build/track
BUDGETS_SIGNOFF ?= build/signoff
BUDGETS_BENCH   ?= build/bench
BUDGETS_MEMORY  ?= build/memory_paths

# ==========================================================================
# Inputs
# ==========================================================================

# The chip netlist that sign-off exported, or else the flow's own
BUDGETS_CHIP_NETLIST     ?= $(firstword $(wildcard $(BUDGETS_SIGNOFF)/moorhen_bb/layout/final.v) \
                                        $(BUDGETS_CHIP)/final.v)
BUDGETS_CHIP_PARASITICS  ?= $(BUDGETS_SIGNOFF)/moorhen_bb/parasitics
BUDGETS_TRACK_NETLIST    ?= $(BUDGETS_TRACK)/final.v
BUDGETS_TRACK_PARASITICS ?= $(BUDGETS_SIGNOFF)/track/parasitics
BUDGETS_TRACK_LIB_SLOW   ?= $(BUDGETS_TRACK)/track_slow.lib
BUDGETS_TRACK_LIB_FAST   ?= $(BUDGETS_TRACK)/track_fast.lib
BUDGETS_HOP_LOG          ?= $(BUDGETS_BENCH)/hop_latency/run.log

budgets_inputs = --chip-parasitics $(BUDGETS_CHIP_PARASITICS) --track-netlist $(BUDGETS_TRACK_NETLIST) \
  --track-parasitics $(BUDGETS_TRACK_PARASITICS) --track-lib-slow $(BUDGETS_TRACK_LIB_SLOW) \
  --track-lib-fast $(BUDGETS_TRACK_LIB_FAST) --memory-logs '$(BUDGETS_MEMORY)' --run '$(BUDGETS_RUN)' \
  --jobs $(BUDGETS_THREADS)

# A damaged input must make the script fail with the expected reason
budgets_bad = @mkdir -p $(BUDGETS_BAD); if $(2) > $(BUDGETS_BAD)/$(1).log 2>&1; then cat $(BUDGETS_BAD)/$(1).log; \
  echo "budgets-bad: $(1) passed"; exit 1; fi; grep -H '$(strip $(3))' $(BUDGETS_BAD)/$(1).log

.PHONY: budgets budgets-bad

# ==========================================================================
# Budget tables
# ==========================================================================

budgets:
	$(BUDGETS_PYTHON) tests/budgets/budgets.py --chip-netlist '$(BUDGETS_CHIP_NETLIST)' $(budgets_inputs) \
	  --hop-log $(BUDGETS_HOP_LOG) --out $(BUDGETS_OUT)

# ==========================================================================
# Damaged inputs
# ==========================================================================

# A hop latency line cut short, a corner's parasitics missing, the pad of
# rf2_rxd[3] cut from its pin, and the sclk[0] output pad swapped for the
# 4 mA pad, which puts the clock-out path of tracks 1 to 3 past the radio
# inputs' budget
budgets-bad:
	@mkdir -p $(BUDGETS_BAD)/no_parasitics
	sed 's/^HOP LATENCY PASS \(.*\), limit 8$$/HOP LATENCY PASS \1/' $(BUDGETS_HOP_LOG) \
	  > $(BUDGETS_BAD)/hop_latency_cut.log
	$(call budgets_bad,hop_cut,$(BUDGETS_PYTHON) tests/budgets/budgets.py --chip-netlist '$(BUDGETS_CHIP_NETLIST)' \
	  $(budgets_inputs) --hop-log $(BUDGETS_BAD)/hop_latency_cut.log --out $(BUDGETS_BAD)/hop_cut, \
	  ^FAIL: unparsed line in .*HOP LATENCY PASS)
	touch $(BUDGETS_BAD)/no_parasitics/slow_1p08V_125C.spef
	$(call budgets_bad,no_parasitics,$(BUDGETS_PYTHON) tests/budgets/budgets.py \
	  --chip-netlist '$(BUDGETS_CHIP_NETLIST)' $(budgets_inputs) --chip-parasitics $(BUDGETS_BAD)/no_parasitics \
	  --hop-log $(BUDGETS_HOP_LOG) --out $(BUDGETS_BAD)/no_parasitics, \
	  ^FAIL: chip SPEF (fast) .* missing)
	sed 's/^    \.pad(rf2_rxd\[3\]));/    .pad());/' $(BUDGETS_CHIP_NETLIST) > $(BUDGETS_BAD)/chip_open_pad.v
	grep -q '^    \.pad());' $(BUDGETS_BAD)/chip_open_pad.v
	$(call budgets_bad,open_pad,$(BUDGETS_PYTHON) tests/budgets/budgets.py \
	  --chip-netlist $(BUDGETS_BAD)/chip_open_pad.v $(budgets_inputs) --modes func \
	  --hop-log $(BUDGETS_HOP_LOG) --out $(BUDGETS_BAD)/open_pad, \
	  ^FAIL: func_slow: no setup path found from or to rf2_rxd\[3\])
	sed 's/^ sg13g2_IOPadOut16mA \\u_pad_ring\.u_pad_sclk_0 / sg13g2_IOPadOut4mA \\u_pad_ring.u_pad_sclk_0 /' \
	  $(BUDGETS_CHIP_NETLIST) > $(BUDGETS_BAD)/chip_weak_sclk.v
	grep -q 'sg13g2_IOPadOut4mA \\u_pad_ring.u_pad_sclk_0 ' $(BUDGETS_BAD)/chip_weak_sclk.v
	$(call budgets_bad,weak_sclk,$(BUDGETS_PYTHON) tests/budgets/budgets.py \
	  --chip-netlist $(BUDGETS_BAD)/chip_weak_sclk.v $(budgets_inputs) --modes func \
	  --hop-log $(BUDGETS_HOP_LOG) --out $(BUDGETS_BAD)/weak_sclk, \
	  ^FAIL: negative slack: radio_inputs setup func slow -)
