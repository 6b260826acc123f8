#!/usr/bin/env bash
# The LEF pin comparison on an abstract against itself and against bad copies
#
#   compare_lef_pins.sh REFERENCE.lef WORK_DIR

set -u
reference=$1
work=$2
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$work" || exit 1

pin=$(awk '/^ *PIN / { name = $2 } /^ *USE SIGNAL/ { print name; exit }' "$reference")
if [ -z "$pin" ]; then
  echo "no signal pin in $reference"
  exit 1
fi

# Bad and harmless copies
bad_lef() {
  python3 "$root/tests/cases/handoff/bad_lef.py" "$reference" "$work/$1.lef" "${@:2}" > /dev/null || exit 1
}
cp "$reference" "$work/same.lef"
bad_lef obstructed grow 0.009
bad_lef moved move "$pin"
bad_lef removed remove "$pin"
bad_lef renamed rename "$pin" "renamed_$pin"
head -c "$(( $(stat -c %s "$reference") / 2 ))" "$reference" > "$work/truncated.lef"

# Each copy against the reference, with the exit status and a line it must print
compare() {
  local name=$1 status=$2 expected=$3
  shift 3
  python3 "$root/scripts/compare_lef_pins.py" "$reference" "$work/$name.lef" "$@" > "$work/$name.txt"
  local found=$?
  if [ "$found" -ne "$status" ] || ! grep -qF -- "$expected" "$work/$name.txt"; then
    echo "FAIL: $name exits $found, expected $status with '$expected':"
    head -5 "$work/$name.txt"
    exit 1
  fi
  echo "ok: $name exits $status: $(grep -F -m1 -- "$expected" "$work/$name.txt" | sed 's/^ *//')"
}
compare same 0 "LEF pins equal"
compare obstructed 0 "LEF pins equal"
compare moved 1 "pin $pin: "
compare removed 1 "pin $pin: only in the reference"
compare renamed 1 "pin renamed_$pin: only in the candidate"
compare truncated 2 "FAIL: "
compare same 2 "no macro no_such_macro" --macro no_such_macro
