# ==========================================================================
# bench.mk: Verilator build and runs of the chip testbench
# ==========================================================================

# Usage from the project root:
#   make -f tb/bench.mk            build and run every test
#   make -f tb/bench.mk run TEST=mbist
#   make -f tb/bench.mk stimulus   regenerate tests/cases

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT     := $(ROOT)/build/bench
PYTHON  ?= python3
THREADS ?= 3
PERIOD  ?= 8.51

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PAD_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog

KIT := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
       $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
       $(CELL_MODELS)/sg13g2_udp.v \
       $(CELL_MODELS)/sg13g2_stdcell.v \
       $(OUT)/sg13g2_io_pins.v

BENCH := tb/air_pkg.sv \
         tb/scoreboard.sv \
         tb/radio_model.sv \
         tb/device_model.sv \
         tb/host_bfm.sv \
         tb/pin_monitor.sv \
         tb/moorhen_bb_tb.sv

TESTS := workload mbist resets hostlink radioerr overload restart records clockstop launch

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                   -DFUNCTIONAL --top-module moorhen_bb_tb

.PHONY: all build run runs stimulus clean print-bench print-kit

all: runs

build: $(OUT)/bench

# The kit's pad models declare pad as inout, which Verilator rejects on a
# top-level input; this copy gives each pad its direction
$(OUT)/sg13g2_io_pins.v: $(PAD_MODELS)/sg13g2_io.v
	mkdir -p $(OUT)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(module sg13g2_IOPadIn .*?)inout pad;", r"\1input pad;", text, flags=re.S); \
	    text = re.sub(r"(module sg13g2_IOPadOut\w+ .*?)inout pad;", r"\1output pad;", text, flags=re.S); \
	    open(sys.argv[2], "w").write(text)' $< $@

$(OUT)/bench: $(addprefix $(ROOT)/,$(RTL) $(BENCH)) $(ROOT)/design.json $(OUT)/sg13g2_io_pins.v
	mkdir -p $(OUT)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -Mdir $(OUT)/obj -o $(OUT)/bench \
	    $(KIT) $(RTL) $(BENCH) > $(OUT)/build.log 2>&1 || (tail -40 $(OUT)/build.log; exit 1)

# One test; the log is kept beside the binary and the last line decides
run: $(OUT)/bench
	cd $(ROOT) && /usr/bin/time -f "%e s" -o $(OUT)/$(TEST).time \
	    $(OUT)/bench +test=$(TEST) +period_ns=$(PERIOD) > $(OUT)/$(TEST).log 2>&1; \
	grep -E "^(FIGURE|BENCH)" $(OUT)/$(TEST).log | tail -6; \
	echo "$(TEST): $$(cat $(OUT)/$(TEST).time)"; \
	test "$$(tail -n 1 $(OUT)/$(TEST).log | grep -c '^BENCH PASS')" = 1 || \
	test "$$(grep -v '^- ' $(OUT)/$(TEST).log | tail -n 1)" = "BENCH PASS"

runs: $(OUT)/bench
	status=0; for test in $(TESTS); do \
	    $(MAKE) -f $(ROOT)/tb/bench.mk --no-print-directory run TEST=$$test || status=1; \
	done; exit $$status

stimulus:
	cd $(ROOT) && $(PYTHON) model/stimulus.py

clean:
	rm -rf $(OUT)

print-bench:
	@echo $(BENCH)

print-kit:
	@echo $(KIT)
