#!/bin/sh
# ==========================================================================
# run.sh: build and run the track reset testbench
# ==========================================================================
# Usage: tests/track_resets/run.sh [plusargs...]; RTL=folder takes the track's RTL from a copy
set -e
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl}
BUILD=${BUILD:-build/track_resets}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FILES=$(sed "s|^rtl/|$RTL/|" designs/track_files.txt | tr '\n' ' ')
mkdir -p "$BUILD"

verilator --binary --timing --assert --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module track_resets_tb -Mdir "$BUILD/obj" \
  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELL_MODELS/sg13g2_udp.v" "$CELL_MODELS/sg13g2_stdcell.v" \
  $FILES tb/air_pkg.sv tests/track_resets/track_resets_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }
"$BUILD/obj/Vtrack_resets_tb" "$@" +period_ns=8.51 > "$BUILD/run.log" 2>&1 || true
cat "$BUILD/run.log"
# Verilator's own report lines start with "- "
grep -v "^- " "$BUILD/run.log" | tail -n 1 | grep -q "^BENCH PASS$" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$BUILD/run.log"
