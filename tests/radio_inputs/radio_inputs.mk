# ==========================================================================
# radio_inputs.mk: cells on the radio input paths, at both levels
# ==========================================================================

RADIO_OUT     ?= build/radio_inputs
RADIO_BAD     := $(RADIO_OUT)/bad
RADIO_PYTHON  ?= python3
RADIO_CHIP    ?= $(or $(CHIP_BUILD),build/moorhen_bb)
RADIO_TRACK   ?= $(or $(TRACK_BUILD),build/track)
RADIO_OPENROAD = openroad -no_init -exit -threads 2

# Stage databases in flow order. At the chip, cts_shift is the stage that
# repairs hold under the shift constraints alone (cts_shift.tcl, which
# writes cts.odb from cts_func.odb); the track repairs every mode at once
# (flow.sdc) and has no such stage.
RADIO_CHIP_STAGES  = place=$(RADIO_CHIP)/place.odb cts_func=$(RADIO_CHIP)/cts_func.odb \
  cts_shift=$(RADIO_CHIP)/cts.odb route_global=$(RADIO_CHIP)/route_global.odb \
  route=$(RADIO_CHIP)/route.odb eco1=$(RADIO_CHIP)/eco1.odb eco=$(RADIO_CHIP)/eco.odb
RADIO_TRACK_STAGES = place=$(RADIO_TRACK)/place.odb cts=$(RADIO_TRACK)/cts.odb \
  route_global=$(RADIO_TRACK)/route_global.odb route=$(RADIO_TRACK)/route.odb

.PHONY: radio-inputs radio-inputs-bad

# The routed databases: no cell from the chip's shift-only hold repair may
# lie on a radio input path; the track's cells are listed with their stage
radio-inputs:
	@mkdir -p $(RADIO_OUT)
	$(RADIO_PYTHON) tests/radio_inputs/radio_inputs.py --level moorhen_bb --odb $(RADIO_CHIP)/final.odb \
	  $(addprefix --stage ,$(RADIO_CHIP_STAGES)) --shift-stage cts_shift --report $(RADIO_OUT)/moorhen_bb.txt
	$(RADIO_PYTHON) tests/radio_inputs/radio_inputs.py --level track --odb $(RADIO_TRACK)/final.odb \
	  $(addprefix --stage ,$(RADIO_TRACK_STAGES)) --report $(RADIO_OUT)/track.txt

# One delay cell put on rf2_rxd[3] in copies of the shift stage's and the
# final databases must fail the check with that cell named
radio-inputs-bad:
	@mkdir -p $(RADIO_BAD)
	RADIO_BAD_IN=$(RADIO_CHIP)/cts.odb RADIO_BAD_OUT=$(RADIO_BAD)/cts.odb RADIO_BAD_PORT='rf2_rxd[3]' \
	  $(RADIO_OPENROAD) tests/radio_inputs/insert_cell.tcl > $(RADIO_BAD)/insert_cts.log 2>&1
	RADIO_BAD_IN=$(RADIO_CHIP)/final.odb RADIO_BAD_OUT=$(RADIO_BAD)/final.odb RADIO_BAD_PORT='rf2_rxd[3]' \
	  $(RADIO_OPENROAD) tests/radio_inputs/insert_cell.tcl > $(RADIO_BAD)/insert_final.log 2>&1
	! $(RADIO_PYTHON) tests/radio_inputs/radio_inputs.py --level moorhen_bb --odb $(RADIO_BAD)/final.odb \
	  $(addprefix --stage ,$(subst $(RADIO_CHIP)/cts.odb,$(RADIO_BAD)/cts.odb,$(RADIO_CHIP_STAGES))) \
	  --shift-stage cts_shift > $(RADIO_BAD)/radio_inputs.log 2>&1
	grep -H 'shift-stage cell on rf2_rxd\[3\]: radio_bad_hold' $(RADIO_BAD)/radio_inputs.log
	grep -H '^FAIL: 1 cells from the shift stage cts_shift' $(RADIO_BAD)/radio_inputs.log
