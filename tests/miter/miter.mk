# ==========================================================================
# miter.mk: miters of the surviving mutants and the freq clamp search
# ==========================================================================

MITER_BUILD     ?= build/miter
MITER_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MITER_SCRIPT    := tests/miter/miter.py
MITER_JOBS      ?= 4

MITER_CHIP      := chip_0 chip_2 chip_2_timing chip_10 chip_10_buffer chip_15 chip_7 chip_19 \
                   chip_91 chip_107 chip_100 \
                   chip_100_narrow
MITER_TRACK     := track_22 track_23 track_30 track_31 track_91 track_94 track_96 \
                   track_11 track_11_track track_29 track_29_buffer track_95 track_95_track \
                   track_103 track_103_narrow
MITER_ALL       := $(MITER_CHIP) $(MITER_TRACK)

.PHONY: miter miter-bad miter-table freq-clamp freq-clamp-bad $(addprefix miter-,$(subst _,-,$(MITER_ALL)))

# ==========================================================================
# Survivors
# ==========================================================================

# Each survivor is a separate single-threaded job; make -j $(MITER_JOBS)
# keeps within the thread limit. An undecided check fails its target.
define miter_survivor
miter-$(subst _,-,$(1)):
	$(MITER_PYTHON) $(MITER_SCRIPT) --build $(MITER_BUILD) $(1)
endef
$(foreach survivor,$(MITER_ALL),$(eval $(call miter_survivor,$(survivor))))

miter:
	$(MAKE) -k -j $(MITER_JOBS) $(addprefix miter-,$(subst _,-,$(MITER_ALL))); \
	  status=$$?; \
	  $(MITER_PYTHON) $(MITER_SCRIPT) --build $(MITER_BUILD) --table; \
	  exit $$status

miter-table:
	$(MITER_PYTHON) $(MITER_SCRIPT) --build $(MITER_BUILD) --table

# The bench catches chip mutant 1 (host_txd[3] inverted), so both its BMC
# and its proof must end in a trace
miter-bad:
	$(MITER_PYTHON) $(MITER_SCRIPT) --build $(MITER_BUILD) --expect trace bad_chip_1

# ==========================================================================
# freq_disc clamp
# ==========================================================================

freq-clamp:
	$(MITER_PYTHON) tests/miter/freq_clamp.py --build $(MITER_BUILD)/freq_clamp

# A clamp lowered to +200 and -200 must be reached
freq-clamp-bad:
	$(MITER_PYTHON) tests/miter/freq_clamp.py --build $(MITER_BUILD)/freq_clamp_bad \
	  --high 200 --low -200 --expect reachable

# ==========================================================================
# Collar runs of track mutant 103
# ==========================================================================

# Ten MBIST runs of slot_buf, its collar and mbist_ctrl, clean and mutated,
# with and without planted faults; MBIST_RESULT must agree run by run
COLLAR_RUNS_BUILD := $(MITER_BUILD)/collar_runs
COLLAR_RUNS_RTL   := clock_gate sram_256x32 slot_buf mbist_collar mbist_ctrl
COLLAR_RUNS_OTHER := tests/miter/models/kit_cells.sv tests/miter/models/sram_macros.sv \
                     tests/miter/scopes/buffer_scope.sv tests/miter/replay/collar_runs_tb.sv

.PHONY: collar-runs

collar-runs:
	rm -rf $(COLLAR_RUNS_BUILD)
	mkdir -p $(COLLAR_RUNS_BUILD)/mutant
	cp -r rtl $(COLLAR_RUNS_BUILD)/mutant/
	patch -p1 -s -d $(COLLAR_RUNS_BUILD)/mutant -i $(CURDIR)/tests/miter/mutants/track_103.patch
	for copy in clean mutant; do \
	  source=rtl; \
	  if [ $$copy = mutant ]; then source=$(COLLAR_RUNS_BUILD)/mutant/rtl; fi; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module collar_runs_tb \
	    -Mdir $(COLLAR_RUNS_BUILD)/$$copy -j 1 -o sim \
	    $(addprefix $$source/,$(addsuffix .sv,$(COLLAR_RUNS_RTL))) $(COLLAR_RUNS_OTHER) \
	    > $(COLLAR_RUNS_BUILD)/$$copy.log 2>&1 || exit 1; \
	  $(COLLAR_RUNS_BUILD)/$$copy/sim | grep '^run' > $(COLLAR_RUNS_BUILD)/$$copy.txt || exit 1; \
	done
	cat $(COLLAR_RUNS_BUILD)/mutant.txt
	diff $(COLLAR_RUNS_BUILD)/clean.txt $(COLLAR_RUNS_BUILD)/mutant.txt
