# ==========================================================================
# gating.mk: gated units proved equal to release 1.3
# ==========================================================================

GATING_BUILD    ?= build/gating
GATING_RTL      ?= rtl
GATING_PYTHON   ?= $(or $(PYTHON_EXE),python3)
GATING_SCRIPT   := tests/gating/gating.py
GATING_JOBS     ?= 4

GATING_TRACK    := rf_rx chan_filter freq_disc timing_rec slicer sync_corr frame_rx frame_tx rf_ctl \
                   slot_buf mbist_collar track
GATING_CHIP     := pd_mover mem_port_hop mem_port_image mbist_ctrl cfg_regs slot_sched slot_timer \
                   table_prefetch host_link packet_decoder packet_builder
GATING_UNITS    := $(GATING_TRACK) $(GATING_CHIP)

.PHONY: gating-proofs gating-proofs-bad gating-proofs-table $(addprefix gating-proof-,$(GATING_UNITS))

# ==========================================================================
# Units
# ==========================================================================

# One single-threaded job per unit. An undecided or failed proof fails
# its target, and the table is written whatever the outcome.
define gating_unit
gating-proof-$(1):
	$(GATING_PYTHON) $(GATING_SCRIPT) --build $(GATING_BUILD) --rtl $(GATING_RTL) $(1)
endef
$(foreach unit,$(GATING_UNITS),$(eval $(call gating_unit,$(unit))))

gating-proofs:
	rm -f $(addsuffix /result.json,$(addprefix $(GATING_BUILD)/,$(GATING_UNITS)))
	$(MAKE) -k -j $(GATING_JOBS) $(addprefix gating-proof-,$(GATING_UNITS)); \
	  status=$$?; \
	  $(GATING_PYTHON) $(GATING_SCRIPT) --build $(GATING_BUILD) --rtl $(GATING_RTL) --table || status=1; \
	  exit $$status

gating-proofs-table:
	$(GATING_PYTHON) $(GATING_SCRIPT) --build $(GATING_BUILD) --rtl $(GATING_RTL) --table

# ==========================================================================
# Bad input
# ==========================================================================

# frame_tx with dl_start dropped from its gate enable must give a trace
gating-proofs-bad:
	$(GATING_PYTHON) $(GATING_SCRIPT) --build $(GATING_BUILD) --rtl $(GATING_RTL) --expect fail bad_frame_tx
