# ==========================================================================
# miter.mk: miters of the surviving mutants and the freq clamp search
# ==========================================================================

MITER_BUILD     ?= build/miter
MITER_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MITER_SCRIPT    := tests/miter/miter.py
MITER_JOBS      ?= 4

MITER_CHIP      := chip_28 chip_0 chip_2 chip_2_timing chip_10 chip_10_buffer chip_15 chip_7 chip_19 \
                   chip_91 chip_107 chip_100 \
                   chip_100_narrow
MITER_TRACK     := track_22 track_23 track_30 track_31 track_91 track_94 track_96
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
