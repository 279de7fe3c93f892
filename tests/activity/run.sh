#!/bin/sh
# ==========================================================================
# run.sh: clk activity table of the workload run on RTL
# ==========================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/activity
log=$out/workload.log
table=$out/activity.txt
period=${PERIOD:-8.51}

mkdir -p "$out"
cd "$root"
rm -f "$log" "$table"

# Bench build by the bench's own rule, with the probe bound into the
# testbench top and every file kept under build/activity
bench="$(make -s -f tb/bench.mk print-bench) tests/activity/activity_counter.sv tests/activity/activity_probe.sv"
make -s -f tb/bench.mk OUT="$out" BENCH="$bench" THREADS=3 build

# Run as the bench's run rule does. The probe prints its rows after the
# verdict, so the verdict is taken from the last bench line instead.
/usr/bin/time -f "%e s" -o "$out/workload.time" \
  "$out/bench" +test=workload +period_ns="$period" > "$log" 2>&1 || true
grep -E '^(FIGURE|BENCH)' "$log" | tail -6
verdict=$(grep -v -E '^(- |ACTIVITY)' "$log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ]; then
  echo "activity: FAIL, the workload run ended with: $verdict"
  exit 1
fi

# Table
grep '^ACTIVITY' "$log" | awk -F '\t' -v period="$period" -v seconds="$(cat "$out/workload.time")" '
  $2 == "WINDOW" {
    first = $3
    last = $4
    next
  }
  {
    order = $2
    if (order in unit) {
      print "activity: row " order " appears twice" > "/dev/stderr"
      failed = 1
    }
    unit[order] = $3
    label[order] = $4
    path[order] = $5
    high[order] = $6
    total[order] = $7
    if (order + 1 > rows) {
      rows = order + 1
    }
  }
  END {
    if (first == "" || rows == 0) {
      print "activity: no rows or no window in the log" > "/dev/stderr"
      exit 1
    }
    for (order = 0; order < rows; order++) {
      if (!(order in unit)) {
        print "activity: row " order " is missing" > "/dev/stderr"
        failed = 1
      } else if (total[order] == 0 || total[order] != total[0]) {
        print "activity: row " order " counted " total[order] " cycles" > "/dev/stderr"
        failed = 1
      }
    }
    if (failed) {
      exit 1
    }

    printf "Moorhen-BB clk activity, bench test workload on RTL\n\n"
    printf "clk period %s ns, %d cycles counted from %s ns (first clk edge after the\n", period, total[0], first
    printf "core reset release) to %s ns (end of the test), run time %s.\n\n", last, seconds
    format = "%-20s %-30s %12s %12s %9s  %s\n"
    printf format, "unit", "signal", "cycles high", "total cycles", "fraction", "path"
    for (order = 0; order < rows; order++) {
      printf format, unit[order], label[order], high[order], total[order],
             sprintf("%.6f", high[order] / total[order]), path[order]
    }
  }
' > "$table" || { rm -f "$table"; echo "activity: FAIL, see $log"; exit 1; }

cat "$table"
