#!/bin/sh
# ==========================================================================
# run.sh: clk activity table of the workload run on RTL
# ==========================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ACTIVITY_OUT:-$root/build/activity}
log=$out/workload.log
table=$out/activity.txt
gates=$out/gates.txt
period=${PERIOD:-8.51}

mkdir -p "$out"
cd "$root"
rm -f "$table" "$gates"

# ACTIVITY_LOG names the log of an earlier run to tabulate again
if [ -n "$ACTIVITY_LOG" ]; then
  if [ "$ACTIVITY_LOG" != "$log" ]; then
    cp "$ACTIVITY_LOG" "$log"
  fi
  echo "not measured" > "$out/workload.time"
else
  rm -f "$log"

  # Bench build by the bench's own rule, with the probe bound into the
  # testbench top and every file kept under build/activity
  bench="$(make -s -f tb/bench.mk print-bench) tests/activity/activity_counter.sv tests/activity/gate_counter.sv"
  bench="$bench tests/activity/activity_probe.sv"
  make -s -f tb/bench.mk OUT="$out" BENCH="$bench" THREADS=3 build

  # Run as the bench's run rule does. The probe prints its rows after the
  # verdict, so the verdict is taken from the last bench line instead.
  /usr/bin/time -f "%e s" -o "$out/workload.time" \
    "$out/bench" +test=workload +period_ns="$period" > "$log" 2>&1 || true
fi
grep -E '^(FIGURE|BENCH)' "$log" | tail -6
verdict=$(grep -v -E '^(- |ACTIVITY|GATE)' "$log" | tail -n 1)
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

# Clock gates
# Each counter prints the path of its own bound instance, so the last name
# is dropped, and Verilator's TOP prefix with it
grep '^GATE' "$log" | awk -F '\t' '
  {
    path = $2
    sub(/^TOP\./, "", path)
    if (sub(/\.u_gate_counter$/, "", path) != 1) {
      print "activity: gate row without its counter name: " $2 > "/dev/stderr"
      failed = 1
    } else if (path in open) {
      print "activity: gate " path " appears twice" > "/dev/stderr"
      failed = 1
    } else if ($4 == 0) {
      print "activity: gate " path " counted no cycle" > "/dev/stderr"
      failed = 1
    }
    open[path] = $3
    printf "%s\t%d\t%d\t%.6f\n", path, $3, $4, $3 / ($4 ? $4 : 1)
  }
  END {
    if (NR == 0) {
      print "activity: no clock gate reported" > "/dev/stderr"
      failed = 1
    }
    exit failed
  }
' > "$gates.rows" || { rm -f "$gates.rows" "$table"; echo "activity: FAIL, see $log"; exit 1; }
{
  printf "path\topen cycles\tcounted cycles\tfraction\n"
  sort "$gates.rows"
} > "$gates"
rm -f "$gates.rows"

# Gate rows below the table, one a clock_gate instance
{
  printf "\nClock gates, every clock_gate instance, open when enable or test_enable is\n"
  printf "high at the rising edge of the gate's own clk, counted in the same window\n"
  printf "(%s).\n\n" "$gates"
  awk -F '\t' 'NR > 1 { printf "%-60s %12s %12s %9s\n", $1, $2, $3, $4 }
                NR == 1 { printf "%-60s %12s %12s %9s\n", "clock gate", "cycles open", "total cycles", "fraction" }' "$gates"
} >> "$table"

cat "$table"
