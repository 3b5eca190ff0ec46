#!/bin/sh
# Proof of top mutant 93
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/formal/top93
mode=${1:-prove}

# build one model and run its proof, leaving the engine's status in $status
run() {
  name=$1 model=$2
  shift 2
  out=$work/$name
  echo "top93 $name: building the $model model in $out"
  if ! python3 "$here/build.py" "$model" --out "$out" "$@"; then
    echo "top93 $name: FAIL (no model)"
    status=none
    return
  fi
  cp "$here/$model.sby" "$out/"
  echo "top93 $name: running $model.sby"
  start=$(date +%s)
  (cd "$out" && sby -f -d sby "$model.sby") > "$out/sby.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep -E 'summary|DONE|failed assertion' "$out/sby.log" | sed 's/^.*\] /  /'
  status=$(awk '{print $1}' "$out/sby/status" 2>/dev/null)
  echo "top93 $name: sby exit $code, status ${status:-none}, $seconds s"
  if [ "$code" -ne 0 ] && [ "$status" = PASS ]; then
    status=none
  fi
}

# expect a counterexample from a model that breaks the argument
expect_fail() {
  name=$1
  if [ "$status" = FAIL ] && grep -q 'failed assertion' "$work/$name/sby.log"; then
    echo "top93 $name: fails with a counterexample, as it must"
  else
    echo "top93 $name: ERROR, expected a counterexample, got '${status:-none}'"
    result=1
  fi
}

result=0
case $mode in
  prove)
    # the real top keeps every bank not ready 6 to 13 cycles after sweep_start
    run environment environment --window 6:13
    [ "$status" = PASS ] || result=1

    # with that, the dispatch and its mutant are equal at every port
    run dispatch dispatch --window 6:13
    [ "$status" = PASS ] || result=1
    ;;
  bad)
    # bank_ready free: the mutant leaves the sweep 8 cycles early
    run dispatch-free dispatch --no-environment
    expect_fail dispatch-free

    # one cycle short at either end of the window
    run dispatch-late dispatch --window 7:13
    expect_fail dispatch-late
    run dispatch-short dispatch --window 6:12
    expect_fail dispatch-short
    ;;
  early)
    # The ready of a bank still shows 4 cycles after sweep_start. PDR needs a
    # trace past the first sweep, so this takes 5 to 7 minutes.
    run environment-early environment --window 4:13
    expect_fail environment-early
    ;;
  *)
    echo "usage: formal/top93/prove.sh [prove|bad|early]" >&2
    exit 1
    ;;
esac

if [ "$result" -eq 0 ]; then
  echo "top93 $mode: PASS"
else
  echo "top93 $mode: FAIL"
fi
exit $result
