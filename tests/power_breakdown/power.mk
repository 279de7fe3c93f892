# ==========================================================================
# power.mk: power by unit and activity of the workload
# ==========================================================================

POWER_SIGNOFF ?= build/signoff
POWER_RUN     ?= $(error name the sign-off run with POWER_RUN=Rnn)

.PHONY: power-by-unit activity activity-bad gating-prediction gating-prediction-bad

# Sign-off's instance power of both levels, summed by unit and kind
power-by-unit:
	mkdir -p build/power
	python3 tests/power_breakdown/power_by_unit.py --signoff $(POWER_SIGNOFF) \
	  --track-lib $(or $(TRACK_LIB_TYP),build/track/track_typ.lib) --run $(POWER_RUN) \
	  --out build/power/power_by_unit.txt

# Fraction of clk cycles that each SRAM, clock gate and unit is busy in the
# workload run on the RTL
activity:
	tests/activity/run.sh

# The workload log tabulated again with one gate's row printed twice, and
# with no gate rows, must fail each with its reason
ACTIVITY_BAD := build/activity/bad

activity-bad:
	@mkdir -p $(ACTIVITY_BAD)/twice $(ACTIVITY_BAD)/none
	awk '{ print } /^GATE/ && !done { print; done = 1 }' build/activity/workload.log > $(ACTIVITY_BAD)/twice.log
	! ACTIVITY_OUT=$(ACTIVITY_BAD)/twice ACTIVITY_LOG=$(ACTIVITY_BAD)/twice.log tests/activity/run.sh \
	  > $(ACTIVITY_BAD)/twice/run.log 2>&1
	grep -H '^activity: gate .* appears twice' $(ACTIVITY_BAD)/twice/run.log
	grep -v '^GATE' build/activity/workload.log > $(ACTIVITY_BAD)/none.log
	! ACTIVITY_OUT=$(ACTIVITY_BAD)/none ACTIVITY_LOG=$(ACTIVITY_BAD)/none.log tests/activity/run.sh \
	  > $(ACTIVITY_BAD)/none/run.log 2>&1
	grep -H '^activity: no clock gate reported' $(ACTIVITY_BAD)/none/run.log

# ==========================================================================
# Gating prediction
# ==========================================================================

GATING_R33     ?= /var/cache/r33_signoff_copy
GATING_GATES   ?= build/activity/gates.txt
GATING_OUT     := build/power
GATING_BAD     := $(GATING_OUT)/bad
GATING_TRACK   ?= $(TRACK_BUILD)/synth.v
GATING_CHIP    ?= $(CHIP_SYNTH_NETLIST)
GATING_PYTHON  := python3 tests/power_breakdown/gating_prediction.py --r33 $(GATING_R33)

# Saving of each clock gate of the synthesized RTL, from R33's instance
# power and the open fractions of make activity, which is not rerun here
gating-prediction: track-synth chip-synth
	@mkdir -p $(GATING_OUT)
	$(GATING_PYTHON) --track-netlist $(GATING_TRACK) --chip-netlist $(GATING_CHIP) \
	  --gates $(GATING_GATES) --out $(GATING_OUT)/gating_prediction.txt

# Each bad input must fail with its reason: a gate of the netlist left out
# of the activity, a garbled activity line, a missing activity file, and a
# track netlist whose chan_filter registers were renamed
gating-prediction-bad: track-synth chip-synth
	@mkdir -p $(GATING_BAD)
	sed '2d' $(GATING_GATES) > $(GATING_BAD)/gates_missing.txt
	! $(GATING_PYTHON) --track-netlist $(GATING_TRACK) --chip-netlist $(GATING_CHIP) \
	  --gates $(GATING_BAD)/gates_missing.txt --out $(GATING_BAD)/missing.txt > $(GATING_BAD)/missing.log 2>&1
	grep -H '^FAIL: .* gates of the netlist without activity: ' $(GATING_BAD)/missing.log
	sed '2s/\t[0-9.]*$$/\tabout half/' $(GATING_GATES) > $(GATING_BAD)/gates_garbled.txt
	! $(GATING_PYTHON) --track-netlist $(GATING_TRACK) --chip-netlist $(GATING_CHIP) \
	  --gates $(GATING_BAD)/gates_garbled.txt --out $(GATING_BAD)/garbled.txt > $(GATING_BAD)/garbled.log 2>&1
	grep -H '^FAIL: .*gates_garbled.txt:2: unparsed line' $(GATING_BAD)/garbled.log
	! $(GATING_PYTHON) --track-netlist $(GATING_TRACK) --chip-netlist $(GATING_CHIP) \
	  --gates $(GATING_BAD)/absent.txt --out $(GATING_BAD)/absent_out.txt > $(GATING_BAD)/absent.log 2>&1
	grep -H '^FAIL: .*absent.txt missing' $(GATING_BAD)/absent.log
	sed 's/\\u_chan_filter\./\\u_renamed_filter./g' $(GATING_TRACK) > $(GATING_BAD)/track_renamed.v
	! $(GATING_PYTHON) --track-netlist $(GATING_BAD)/track_renamed.v --chip-netlist $(GATING_CHIP) \
	  --gates $(GATING_GATES) --out $(GATING_BAD)/renamed.txt > $(GATING_BAD)/renamed.log 2>&1
	grep -H '^FAIL: track: .* flops of the gated netlist have no match by name' $(GATING_BAD)/renamed.log
