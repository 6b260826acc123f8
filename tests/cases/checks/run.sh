#!/usr/bin/env bash
# Runs each of the project's checks on a bad input of its own and expects it
# to fail, for the reason given. Run from the project's root.
set -u

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
cases=tests/cases/checks
lefs="--lef $platform/asap7_tech_1x_201209.lef --lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
      --lef $platform/asap7sc7p5t_28_L_1x_220121a.lef --lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
      --lef $platform/fakeram_256x64.lef --lef $cases/level_outline.lef"

passed=0
failed=0

# expect_failure NAME PHRASE COMMAND...
expect_failure() {
  local name=$1 phrase=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -qF -- "$phrase" <<<"$output"; then
    echo "ok: $name"
    passed=$((passed + 1))
  else
    echo "NOT CAUGHT: $name (exit $status)"
    echo "$output" | tail -5
    failed=$((failed + 1))
  fi
}

expect_failure utilisation "is over 53%" \
  python3 scripts/check_utilisation.py $cases/over_utilised.def $lefs --level partition --limit 53
expect_failure channels "is 20.000 um wide" \
  python3 scripts/check_channels.py $cases/wide_channel.def $lefs
expect_failure plain-channel "stands in channel" \
  python3 scripts/check_channels.py $cases/wide_channel.def $lefs
expect_failure slvt "is over 35%" \
  python3 scripts/check_slvt.py $cases/slvt_heavy.v
expect_failure scan-chains "ends on synchroniser first stage sync_first" \
  python3 scripts/check_scan_chains.py $cases/chain_ends_on_synchroniser.def $lefs --chains 1 --async-ports rst_n
expect_failure bist-mux "far_mux (AO22x1_ASAP7_75t_R) is" \
  python3 scripts/check_bist_mux.py $cases/far_mux.def $lefs
expect_failure targets-orientation "u_level4 in the south-east quadrant is N" \
  python3 scripts/check_targets.py $cases/wide_channel.def $lefs --level top --settings $cases/flow_settings_m9.mk
expect_failure targets-layers "MAX_ROUTING_LAYER is M9" \
  python3 scripts/check_targets.py $cases/wide_channel.def $lefs --level top --settings $cases/flow_settings_m9.mk
expect_failure targets-keepout "enters the halo of u_level3" \
  python3 scripts/check_targets.py $cases/wide_channel.def $lefs --level top --settings $cases/flow_settings_m9.mk
expect_failure unreadable-input "no DIEAREA" \
  python3 scripts/check_utilisation.py $cases/no_diearea.def $lefs --level partition --limit 53
expect_failure missing-input "unreadable input" \
  python3 scripts/check_slvt.py $cases/does_not_exist.v
expect_failure ir-over "= 3.192 % of the supply (at most 3.0) FAIL" \
  python3 scripts/ir_sum.py $cases/ir_top_over.json $cases/ir_level.json
expect_failure ir-unread "unread ir item drop/VSS" \
  python3 scripts/ir_sum.py $cases/ir_unread.json $cases/ir_level.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
