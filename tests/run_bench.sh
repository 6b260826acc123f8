#!/bin/sh
# Builds the testbench once in Verilator and runs every plusargs entry from the repository root
set -u
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

runs='+test=workload
+test=latency
+test=bist
+test=bist_stuck +stuck_in=u_level3 +stuck_at=u_subtable2 +stuck_row=41 +stuck_bit=197 +decoder_in=u_level1 +decoder_at=u_subtable1 +decoder_row=4 +decoder_also=2 +stuck_until_ns=12000
+test=bist_stuck +stuck=u_subtable0,u_subtable1,u_subtable2,u_subtable3,u_leaf0,u_leaf1,u_fs0,u_fs1,u_fs2,u_fs3,u_route0,u_route1,u_route2,u_route3 +stuck_row=0 +stuck_bit=255 +stuck_until_ns=12000 +stuck_spread
+test=bist_stuck +stuck=u_subtable1,u_leaf0,u_fs2,u_route1 +stuck_in=u_level2 +stuck_at=u_subtable3 +stuck_row=255 +stuck_bit=128 +stuck_until_ns=12000 +readback
+test=ops
+test=ring
+test=core_reset +seed=1
+test=core_reset +seed=2
+test=ring_reset +seed=1
+test=ring_reset +seed=2'
period=0.8

sources="rtl/mrl_pkg.sv $(ls rtl/*.sv | grep -v '/mrl_pkg.sv$') $(ls tb/models/*.sv) tb/mrl_tb.sv"
if ! verilator --binary --timing --threads 1 -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module mrl_tb -Mdir "$build/obj" -o mrl_tb $sources > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed (build)"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
echo "$runs" | {
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/$(echo "$name" | tr '=,' '_-').log"
    # shellcheck disable=SC2086
    "$build/obj/mrl_tb" $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    printf '%-75s %s\n' "$name" "$last"
  done
  end=$(date +%s.%N)
  printf '%s passed, %s failed (%.1f s of runs)\n' "$passed" "$failed" "$(echo "$end - $start" | bc)"
  [ "$failed" -eq 0 ]
}
