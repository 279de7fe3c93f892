# ==========================================================================
# layout_rules.mk: the kit's rules that sign-off's DRC leaves out
# ==========================================================================

# antenna-strict      the kit's antenna deck with each layer's ratio counted
#                     from the metal that joins a gate to a driver or diode,
#                     macros' metal and gates included, on both final GDS
# drc-recommended     the kit's rule tables that carry recommended rules
#                     (TM2.bR among them), on both final GDS
# The -bad targets run each check on a damaged copy and must see it fail.

LAYOUT_OUT     ?= build/layout_rules
LAYOUT_BAD     := $(LAYOUT_OUT)/bad
LAYOUT_THREADS ?= 4
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYOUT_CHIP    ?= $(or $(CHIP_BUILD),build/moorhen_bb)
LAYOUT_TRACK   ?= $(or $(TRACK_BUILD),build/track)
LAYOUT_RUN      = $(LAYOUT_PYTHON) tests/layout_rules/layout_rules.py

.PHONY: antenna-strict antenna-strict-bad drc-recommended drc-recommended-bad

# Each level runs and prints its result; the target fails if either failed
antenna-strict:
	@mkdir -p $(LAYOUT_OUT)
	status=0; \
	$(LAYOUT_RUN) antenna --gds $(LAYOUT_TRACK)/final.gds --top track --out $(LAYOUT_OUT)/antenna_track \
	  --threads $(LAYOUT_THREADS) 2>&1 | tee $(LAYOUT_OUT)/antenna_track.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(LAYOUT_RUN) antenna --gds $(LAYOUT_CHIP)/final.gds --top moorhen_bb --out $(LAYOUT_OUT)/antenna_moorhen_bb \
	  --threads $(LAYOUT_THREADS) 2>&1 | tee $(LAYOUT_OUT)/antenna_moorhen_bb.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

drc-recommended:
	@mkdir -p $(LAYOUT_OUT)
	status=0; \
	$(LAYOUT_RUN) recommended --gds $(LAYOUT_TRACK)/final.gds --top track --out $(LAYOUT_OUT)/recommended_track \
	  --threads $(LAYOUT_THREADS) 2>&1 | tee $(LAYOUT_OUT)/recommended_track.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(LAYOUT_RUN) recommended --gds $(LAYOUT_CHIP)/final.gds --top moorhen_bb --out $(LAYOUT_OUT)/recommended_moorhen_bb \
	  --threads $(LAYOUT_THREADS) 2>&1 | tee $(LAYOUT_OUT)/recommended_moorhen_bb.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# The track's GDS with the diode cell emptied: its gates then lose the
# protection that the strict deck counts, and the check must name Ant.b
antenna-strict-bad:
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_PYTHON) tests/layout_rules/damage.py empty-cell --cell sg13g2_antennanp \
	  $(LAYOUT_TRACK)/final.gds $(LAYOUT_BAD)/track_no_diodes.gds
	if $(LAYOUT_RUN) antenna --gds $(LAYOUT_BAD)/track_no_diodes.gds --top track --out $(LAYOUT_BAD)/antenna \
	  --threads $(LAYOUT_THREADS) > $(LAYOUT_BAD)/antenna.txt 2>&1; then \
	  cat $(LAYOUT_BAD)/antenna.txt; echo "antenna-strict: the check passed on a damaged input"; exit 1; fi
	grep -H '^FAIL: .*Ant\.b_' $(LAYOUT_BAD)/antenna.txt

# Two pairs of TopMetal2 lines 3 um apart over a run of 100 um, one of two
# 12 um lines and one of a 4 um line beside a 12 um line: the kit's TM2.bR
# must find the second pair and the project's deck (TM2.bR_wide) both
drc-recommended-bad:
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_PYTHON) tests/layout_rules/damage.py wide-lines $(LAYOUT_BAD)/tm2_lines.gds
	if $(LAYOUT_RUN) recommended --gds $(LAYOUT_BAD)/tm2_lines.gds --top tm2_lines --out $(LAYOUT_BAD)/recommended \
	  --threads 1 > $(LAYOUT_BAD)/recommended.txt 2>&1; then \
	  cat $(LAYOUT_BAD)/recommended.txt; echo "drc-recommended: the check passed on a damaged input"; exit 1; fi
	grep -H '^TM2\.bR: 1 markers' $(LAYOUT_BAD)/recommended.txt
	grep -H '^TM2\.bR_wide: 2 markers' $(LAYOUT_BAD)/recommended.txt
	grep -H '^FAIL: 3 markers of 2 rules' $(LAYOUT_BAD)/recommended.txt
