#!/bin/sh
# Prove one mutant equal to the frozen RTL at the ports
#
# usage: formal/prove.sh MUTANT
# Builds the miter that formal/MUTANT/miter.args describes in build/formal/MUTANT
# and runs formal/MUTANT/MUTANT.sby on it. Only a PASS of the complete proof
# passes: a failed, undecided or missing result exits 1.
set -u

mutant=$1
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/formal/$mutant
config=$root/formal/$mutant

cd "$root" || exit 1

# A folder with equiv.args is proved by register correspondence instead: every
# register and port of the two copies matched by name and proved equal by
# induction, from any common state, with scan_en at 0.
if [ -f "$config/equiv.args" ]; then
  echo "prove $mutant: writing both source trees in $work"
  rm -rf "$work"
  mkdir -p "$work"
  if ! formal/mutate.sh none "$work/gold_rtl" > "$work/mutate.log" 2>&1 ||
     ! formal/mutate.sh "$mutant" "$work/gate_rtl" >> "$work/mutate.log" 2>&1; then
    cat "$work/mutate.log"
    echo "prove $mutant: FAIL (no mutant)"
    exit 1
  fi
  grep "^mutate $mutant" "$work/mutate.log"
  start=$(date +%s)
  # shellcheck disable=SC2046
  python3 tests/gating/prove_gating.py --gold-rtl "$work/gold_rtl" --rtl "$work/gate_rtl" \
    --out "$work/equiv" --unit rmc_bank $(cat "$config/equiv.args") > "$work/equiv.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep -E 'left out|found by name|\$equiv cells|PASS|FAIL' "$work/equiv.log" | sed 's/^prove_gating: /  /'
  if [ "$code" -eq 0 ] && grep -q 'prove_gating: PASS' "$work/equiv.log"; then
    echo "prove $mutant: PASS after $seconds s"
    exit 0
  fi
  echo "prove $mutant: FAIL (exit $code, $seconds s, log $work/equiv.log)"
  exit 1
fi

if [ ! -f "$config/$mutant.sby" ] || [ ! -f "$config/miter.args" ]; then
  echo "prove $mutant: no $config/$mutant.sby or miter.args" >&2
  exit 1
fi

# build the miter
echo "prove $mutant: building the miter in $work"
mkdir -p "$work"
# shellcheck disable=SC2046
if ! python3 formal/miter.py --mutant "$mutant" --out "$work" $(cat "$config/miter.args") > "$work/miter.log" 2>&1; then
  cat "$work/miter.log"
  echo "prove $mutant: FAIL (no miter)"
  exit 1
fi
cat "$work/miter.log"

# run the proof
echo "prove $mutant: running $config/$mutant.sby"
start=$(date +%s)
(cd "$config" && sby -f -d "$work/sby" "$mutant.sby") > "$work/sby.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary|DONE|failed assertion' "$work/sby.log" | sed 's/^.*\] /  /'
model=$(python3 -c "import json, sys; print(len(json.load(open(sys.argv[1]))['asserts']))" "$work/sby/model/design_aiger.ywa" 2>/dev/null)
echo "  $(grep -c 'Proved output' "$work/sby.log") of ${model:-?} assertions of the model proved by the engine"

status=$(cat "$work/sby/status" 2>/dev/null | awk '{print $1}')
if [ "$code" -eq 0 ] && [ "$status" = "PASS" ]; then
  echo "prove $mutant: PASS after $seconds s"
  exit 0
fi
echo "prove $mutant: FAIL (sby exit $code, status '${status:-none}', $seconds s, log $work/sby.log)"
exit 1
