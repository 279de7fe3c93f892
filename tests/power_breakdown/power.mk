# ==========================================================================
# power.mk: power by unit and activity of the workload
# ==========================================================================

POWER_SIGNOFF ?= build/signoff
POWER_RUN     ?= $(error name the sign-off run with POWER_RUN=Rnn)

.PHONY: power-by-unit activity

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
