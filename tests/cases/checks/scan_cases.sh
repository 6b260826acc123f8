#!/usr/bin/env bash
# Runs the scan shift check on bad netlists made from the good ones and
# expects each run to fail, for the reason given. Run from the project's root
# with LEVEL_NETLIST, TOP_NETLIST, WORK and MAKE_COMMAND set by the make target.
set -u

: "${LEVEL_NETLIST:?}" "${TOP_NETLIST:?}" "${WORK:?}" "${MAKE_COMMAND:?}"
mutate=tests/cases/checks/scan_mutate.py

passed=0
failed=0

# expect_failure NAME PHRASE COMMAND...
expect_failure() {
  local name=$1 phrase=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output" > "$WORK/$name.log"
  if [ $status -ne 0 ] && grep -qF -- "$phrase" <<<"$output"; then
    echo "ok: $name"
    passed=$((passed + 1))
  else
    echo "NOT CAUGHT: $name (exit $status)"
    echo "$output" | tail -8
    failed=$((failed + 1))
  fi
}

# level_case CASE PHRASE: a bad partition netlist through scan-shift-level
level_case() {
  local case=$1 phrase=$2
  mkdir -p "$WORK/$case"
  if ! python3 $mutate "$case" "$LEVEL_NETLIST" "$WORK/$case/mrl_level.v" > "$WORK/$case/mutate.log" 2>&1; then
    echo "NOT MADE: $case"; cat "$WORK/$case/mutate.log"; failed=$((failed + 1)); return
  fi
  expect_failure "$case" "$phrase" $MAKE_COMMAND scan-shift-level \
    SCAN_LEVEL_NETLIST="$WORK/$case/mrl_level.v" SCAN_LEVEL_WORK="$WORK/$case/level"
}

# top_case CASE PHRASE: a bad top netlist, with the good partition, through scan-shift-top
top_case() {
  local case=$1 phrase=$2
  mkdir -p "$WORK/$case"
  if ! python3 $mutate "$case" "$TOP_NETLIST" "$WORK/$case/mrl_top.v" > "$WORK/$case/mutate.log" 2>&1; then
    echo "NOT MADE: $case"; cat "$WORK/$case/mutate.log"; failed=$((failed + 1)); return
  fi
  expect_failure "$case" "$phrase" $MAKE_COMMAND scan-shift-top \
    SCAN_TOP_NETLIST="$WORK/$case/mrl_top.v" SCAN_LEVEL_NETLIST="$LEVEL_NETLIST" SCAN_TOP_WORK="$WORK/$case/top"
}

mkdir -p "$WORK"

level_case broken_si "chain 2 is broken after"
level_case long_chain "flops, longer than 700"
level_case truncated "unexpected end of file"
level_case clock_gate_off "bits wrong"
top_case mixed_clocks "chain 7 changes clock domain"
top_case ends_on_synchroniser "ends on synchroniser first stage"
expect_failure missing_netlist "unreadable input" $MAKE_COMMAND scan-shift-level \
  SCAN_LEVEL_NETLIST="$WORK/does_not_exist.v" SCAN_LEVEL_WORK="$WORK/missing/level"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
