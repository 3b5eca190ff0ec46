#!/usr/bin/env bash
# Sign-off of both levels from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RELEASE=1 judges both levels against the release bars, with nothing open, and
# SIGNOFF_RECORD=1 writes their main figures into runs/signoff.csv in place of comparing them
release=${SIGNOFF_RELEASE:-}
record=${SIGNOFF_RECORD:-}
passed=0
failed=0
failures=()

# run one named step and count its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== ${name}: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# Start a step in the background, its output in build/signoff/NAME.step.log, and count it when
# step_wait collects it.
step_background() {
  local name=$1
  shift
  mkdir -p build/signoff
  echo "=== ${name}: started in the background: $*"
  ( start=$SECONDS; if "$@" > "build/signoff/${name}.step.log" 2>&1; then status=0; else status=1; fi
    echo "${status} $((SECONDS - start))" > "build/signoff/${name}.step.rc" ) &
}

step_wait() {
  local name=$1
  while [[ ! -s build/signoff/${name}.step.rc ]]; do
    sleep 10
  done
  local status seconds
  read -r status seconds < "build/signoff/${name}.step.rc"
  tail -n 3 "build/signoff/${name}.step.log"
  if [[ ${status} -eq 0 ]]; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in ${seconds} s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in ${seconds} s"
  fi
}

# run the sign-off command on one level; only SIGNOFF PASS passes
judge() {
  local config=$1
  local name
  name=$(basename "${config}" .toml)
  mkdir -p build/signoff
  signoff run "${config}" -j "${jobs}" ${release:+--release} ${record:+--record} 2>&1 | tee "build/signoff/${name}.log"
  grep -q '^SIGNOFF PASS' "build/signoff/${name}.log"
}

# Bank partition to GDS and its views, then the top over them. The bank's sign-off runs while the
# top is laid out, and must end before the top's starts, since the top's run reads the bank's
# verdict and power. The top's sign-off then runs while the own checks that do not read it go on.
rm -f build/signoff/*.step.rc
step bank-layout make --no-print-directory rmc_bank-gds rmc_bank-abstract rmc_bank-final-timing
step_background bank-signoff judge signoff/rmc_bank.toml
step top-layout make --no-print-directory rmc_top-gds rmc_top-abstract rmc_top-final-timing
step_wait bank-signoff
step_background top-signoff judge signoff/rmc_top.toml

# own checks of what the sign-off command does not measure
step scan-shift make --no-print-directory check-scan
step four-state make --no-print-directory check-fourstate
step check-faults make --no-print-directory check-dft-cases
step flat-timing make --no-print-directory rmc_top-flat-timing
step flat-timing-cases make --no-print-directory rmc_top-flat-timing-bad check-icg-shift check-icg-shift-bad
step spare-cover make --no-print-directory check-spares check-spares-bad
step targets make --no-print-directory check-targets check-reset-bounds-bad
step mutant-proofs make --no-print-directory prove-mutants
step reset-edges make --no-print-directory edges edges-verilator edges-bad
step update-hold make --no-print-directory hold-bench hold-mutants
step clock-gating make --no-print-directory gating-prove gating-prove-bad gating-registers gating-registers-bad

# the 3.0 power breakdown and timing baselines against 2.2, then the recovery targets, on the
# sign-off's runs
step_wait top-signoff
step power-breakdown make --no-print-directory power-breakdown-30 power-breakdown-30-bad
step baselines make --no-print-directory baseline-30 baseline-30-bad
step recovery make --no-print-directory check-recovery check-recovery-bad

echo
if [[ ${failed} -gt 0 ]]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
