#!/bin/sh
# ==========================================================================
# lint.sh: Verilator lint of the track RTL
# ==========================================================================
set -e
cd "$(dirname "$0")/../.."
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FILES=$(sed 's/^/ /' designs/track_files.txt | tr -d '\n')
if [ -n "$TRACK_STAND_IN" ]; then
  FILES=$(for f in $FILES; do
    base=$(basename "$f")
    if [ ! -f "$f" ] && [ -f "tests/track/stand_in/$base" ]; then echo "tests/track/stand_in/$base"; else echo "$f"; fi
  done | tr '\n' ' ')
fi
# The kit cells carry a timescale and specify blocks, which the parser
# reports before the waiver file applies
verilator --lint-only -Wall -Wno-EOFNEWLINE -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module track \
  tests/track/lint.vlt \
  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELL_MODELS/sg13g2_udp.v" "$CELL_MODELS/sg13g2_stdcell.v" \
  $FILES
