#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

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

# judge one sign-off verdict: PASS, OPEN and PARTIAL are accepted
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "${out}" -j "${CI_CORES:-8}" 2>&1 | tee "${out}.log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "${out}.log" | tail -n 1)
  if [[ ${status} -ne 0 || -z ${last} || ${last} == "SIGNOFF FAIL"* || ${last} == "SIGNOFF ERROR"* ]]; then
    echo "verdict: ${last:-none} (exit ${status})"
    return 1
  fi
  echo "verdict: ${last}"
}

mkdir -p build/ci

# bench, coverage and mutants at both levels
step top-function verdict build/ci/top-function signoff/rmc_top.toml --only lock,design,bench,coverage,mutants
step bank-function verdict build/ci/bank-function signoff/rmc_bank.toml --only lock,design,bench,coverage,mutants

# reset release edges of the ports, and the synchronizer copies that must fail them
step reset-edges make --no-print-directory edges edges-bad

# invalidate-all under a stream of updates, and the mutants of the update hold that must fail it
step update-hold make --no-print-directory hold-bench hold-mutants

# scan shift through a clock gate with its test enable held, on the generated sequential library
step icg-shift make --no-print-directory check-icg-shift check-icg-shift-bad

# bank through global placement, then its netlist against the RTL
step bank-place make --no-print-directory ci-flow
step bank-equivalence make --no-print-directory ci-equiv

# release 3.0's placed bank byte for byte, and a changed copy that must fail
step digests make --no-print-directory check-digests-placed check-digests-bad

# floorplan and scan targets of the placed levels
step floorplan make --no-print-directory ci-floorplan

# constraints of both levels before routing
step top-synthesis make --no-print-directory ci-top-synth
step bank-early verdict build/ci/bank-early signoff/rmc_bank.toml --early build/rmc_bank/place.def
step top-early verdict build/ci/top-early signoff/rmc_top.toml --early build/rmc_top/synth.v

# The wide derivative: its bank through placement, the floorplan targets of both its levels with
# the bad copies that must fail them, and the constraints of both before routing.
step bank-place-w make --no-print-directory ci-flow-w
step floorplan-w make --no-print-directory ci-floorplan-w rmc_bank_w-check-floorplan-bad rmc_top_w-check-floorplan-bad
step bank-early-w verdict build/ci/bank-early-w signoff/rmc_bank_w.toml --early build/rmc_bank_w/place.def
step top-early-w verdict build/ci/top-early-w signoff/rmc_top_w.toml --early build/rmc_top_w/synth.v

echo
if [[ ${failed} -gt 0 ]]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
