# ==========================================================================
# pad_list.mk: package pin list and its damaged-input runs
# ==========================================================================

PAD_LIST_ODB   ?= build/moorhen_bb/final.odb
PAD_LIST_RUN   ?=
PAD_LIST_PADS  ?= flow/moorhen_bb/pads.csv
PAD_LIST_PAGE  ?= doc/pads.rst
PAD_LIST_BUILD ?= build/pad_list

PAD_LIST_TOOL = openroad -python -exit -no_init -threads 1 flow/moorhen_bb/pad_list.py \
                --odb $(PAD_LIST_ODB) $(if $(PAD_LIST_RUN),--run $(PAD_LIST_RUN))

.PHONY: pad-list pad-list-bad

# ==========================================================================
# Pin list
# ==========================================================================

pad-list:
	@mkdir -p $(PAD_LIST_BUILD)
	$(PAD_LIST_TOOL) --pads $(PAD_LIST_PADS) --out $(PAD_LIST_PAGE) > $(PAD_LIST_BUILD)/pad_list.log 2>&1 \
	  || { tail -20 $(PAD_LIST_BUILD)/pad_list.log; exit 1; }
	@grep '^pad_list:' $(PAD_LIST_BUILD)/pad_list.log

# ==========================================================================
# Damaged inputs
# ==========================================================================

# A damaged copy of pads.csv must fail with the expected FAIL line and must
# leave no page behind
define pad_list_bad
	sed -e '$(2)' $(PAD_LIST_PADS) > $(PAD_LIST_BUILD)/bad/$(1).csv
	@rm -f $(PAD_LIST_BUILD)/bad/$(1).rst
	@if $(PAD_LIST_TOOL) --pads $(PAD_LIST_BUILD)/bad/$(1).csv --out $(PAD_LIST_BUILD)/bad/$(1).rst \
	    > $(PAD_LIST_BUILD)/bad/$(1).log 2>&1; then \
	  echo "$(1): pad_list.py passed on a damaged pads.csv"; exit 1; fi
	@test ! -e $(PAD_LIST_BUILD)/bad/$(1).rst || { echo "$(1): a page was written"; exit 1; }
	@grep -H '$(3)' $(PAD_LIST_BUILD)/bad/$(1).log || { cat $(PAD_LIST_BUILD)/bad/$(1).log; exit 1; }
endef

pad_comma := ,

pad-list-bad:
	@mkdir -p $(PAD_LIST_BUILD)/bad
	$(call pad_list_bad,missing_pad,s/u_pad_rf3_txd$(pad_comma)/u_pad_rf3_tx$(pad_comma)/,^FAIL: pad u_pad_rf3_tx of .* is not in the database)
	$(call pad_list_bad,short_edge,/u_pad_rf2_ctl$(pad_comma)/d,^FAIL: north edge has 15 pads$(pad_comma) not 16)
	$(call pad_list_bad,no_core_pair,/u_pad_east_vss/s/IOPadVss/IOPadIOVss/,^FAIL: east edge has no core supply pair)
