# ==========================================================================
# gating.mk: gated units proved equal to release 1.3
# ==========================================================================

GATE_PROOF_BUILD  ?= build/gating
GATE_PROOF_RTL    ?= rtl
GATE_PROOF_PYTHON ?= $(or $(PYTHON_EXE),python3)
GATE_PROOF_SCRIPT := tests/gating/gating.py
GATE_PROOF_JOBS   ?= 4

GATE_PROOF_TRACK  := rf_rx chan_filter freq_disc timing_rec slicer sync_corr frame_rx frame_tx rf_ctl \
                     slot_buf mbist_collar track
GATE_PROOF_CHIP   := pd_mover mem_port_hop mem_port_image mbist_ctrl cfg_regs slot_sched slot_timer \
                     table_prefetch host_link packet_decoder packet_builder
GATE_PROOF_UNITS  := $(GATE_PROOF_TRACK) $(GATE_PROOF_CHIP)

.PHONY: gating-proofs gating-proofs-bad gating-proofs-table $(addprefix gating-proof-,$(GATE_PROOF_UNITS))

# ==========================================================================
# Units
# ==========================================================================

# One single-threaded job per unit. An undecided or failed proof fails
# its target, and the table is written whatever the outcome.
define gating_unit
gating-proof-$(1):
	$(GATE_PROOF_PYTHON) $(GATE_PROOF_SCRIPT) --build $(GATE_PROOF_BUILD) --rtl $(GATE_PROOF_RTL) $(1)
endef
$(foreach unit,$(GATE_PROOF_UNITS),$(eval $(call gating_unit,$(unit))))

gating-proofs:
	rm -f $(addsuffix /result.json,$(addprefix $(GATE_PROOF_BUILD)/,$(GATE_PROOF_UNITS)))
	$(MAKE) -k -j $(GATE_PROOF_JOBS) $(addprefix gating-proof-,$(GATE_PROOF_UNITS)); \
	  status=$$?; \
	  $(GATE_PROOF_PYTHON) $(GATE_PROOF_SCRIPT) --build $(GATE_PROOF_BUILD) --rtl $(GATE_PROOF_RTL) --table || status=1; \
	  exit $$status

gating-proofs-table:
	$(GATE_PROOF_PYTHON) $(GATE_PROOF_SCRIPT) --build $(GATE_PROOF_BUILD) --rtl $(GATE_PROOF_RTL) --table

# ==========================================================================
# Bad input
# ==========================================================================

# frame_tx with dl_start dropped from its gate enable must give a trace
gating-proofs-bad:
	$(GATE_PROOF_PYTHON) $(GATE_PROOF_SCRIPT) --build $(GATE_PROOF_BUILD) --rtl $(GATE_PROOF_RTL) --expect fail bad_frame_tx
