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
if [ ! -f "$config/$mutant.sby" ] || [ ! -f "$config/miter.args" ]; then
  echo "prove $mutant: no $config/$mutant.sby or miter.args" >&2
  exit 1
fi

# build the miter
echo "prove $mutant: building the miter in $work"
# shellcheck disable=SC2046
if ! python3 formal/miter.py --mutant "$mutant" --out "$work" $(cat "$config/miter.args"); then
  echo "prove $mutant: FAIL (no miter)"
  exit 1
fi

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
