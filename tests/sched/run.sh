#!/bin/sh
# ==========================================================================
# run.sh: build and run the slot_sched and pd_mover unit tests
# ==========================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/center_b/sched}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=${*:-retry rewrite reset random overrun join}
rtl=${RTL_DIR:-rtl}

mkdir -p "$out"
cd "$root"

# Build. Function splitting stays off because Verilator 5.046 splits the
# main initial block between a fork and its join and then fails to compile.
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --output-split-cfuncs 0 \
  -DFUNCTIONAL --top-module sched_tb -Mdir "$out/obj" -o sched_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl/clock_gate.sv" \
  "$rtl/slot_timer.sv" "$rtl/table_prefetch.sv" "$rtl/slot_sched.sv" "$rtl/pd_mover.sv" \
  "$rtl/mem_port.sv" "$rtl/mbist_collar.sv" "$rtl/sram_256x32.sv" "$rtl/sram_512x32.sv" \
  "$rtl/clock_gate.sv" tests/center/cell_models.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/sched/track_standin.sv tests/sched/sched_tb.sv > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

# Runs
status=0
for test in $tests; do
  if timeout 300 "$out/obj/sched_tb" +test="$test" ${PLUSARGS:-} > "$out/$test.log" 2>&1 \
     && [ "$(grep '^BENCH' "$out/$test.log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$out/$test.log"; then
    echo "PASS $test: $(grep '^test ' "$out/$test.log")"
  else
    echo "FAIL $test"
    grep -m 12 -E 'ERROR|Assertion|%Error|BENCH' "$out/$test.log" || tail -5 "$out/$test.log"
    status=1
  fi
done
exit $status
