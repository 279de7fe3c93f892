#!/bin/sh
# ==========================================================================
# run.sh: build and run the track unit tests with Verilator
# ==========================================================================
# Usage: tests/track/run.sh TEST [plusargs...]
set -e
cd "$(dirname "$0")/../.."
TEST=$1
shift
BUILD=build/track_unit
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"
python3 tests/track/air_vectors.py "$BUILD/air_vectors.svh"
python3 tests/track/uplink_samples.py "$BUILD"

case "$TEST" in
  tb_frame)
    FILES="rtl/clock_gate.sv rtl/crc16_ccitt.sv rtl/whitener.sv rtl/rf_ctl.sv rtl/frame_tx.sv rtl/frame_rx.sv rtl/slot_buf.sv rtl/sram_256x32.sv" ;;
  tb_collar)
    FILES="rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_512x32.sv rtl/mbist_collar.sv" ;;
  tb_track)
    FILES=$(tr '\n' ' ' < designs/track_files.txt)
    if [ -n "$TRACK_STAND_IN" ]; then
      FILES=$(for f in $FILES; do
        base=$(basename "$f")
        if [ ! -f "$f" ] && [ -f "tests/track/stand_in/$base" ]; then echo "tests/track/stand_in/$base"; else echo "$f"; fi
      done | tr '\n' ' ')
    fi ;;
  *)
    echo "unknown test $TEST"; exit 2 ;;
esac

verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module "$TEST" -Mdir "$BUILD/$TEST" -I"$BUILD" \
  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELL_MODELS/sg13g2_udp.v" \
  "$CELL_MODELS/sg13g2_stdcell.v" \
  $FILES "tests/track/$TEST.sv" > "$BUILD/$TEST.build.log" 2>&1 || { cat "$BUILD/$TEST.build.log"; exit 1; }
"$BUILD/$TEST/V$TEST" "$@" > "$BUILD/$TEST.log" 2>&1 || true
cat "$BUILD/$TEST.log"
grep -q "^BENCH PASS" "$BUILD/$TEST.log" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$BUILD/$TEST.log"
