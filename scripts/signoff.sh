#!/usr/bin/env bash
# Sign-off of both levels from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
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

# run the sign-off command on one level; only SIGNOFF PASS passes
judge() {
  local config=$1
  local name
  name=$(basename "${config}" .toml)
  mkdir -p build/signoff
  signoff run "${config}" -j "${jobs}" 2>&1 | tee "build/signoff/${name}.log"
  grep -q '^SIGNOFF PASS' "build/signoff/${name}.log"
}

# bank partition to GDS and its views, then its sign-off
step bank-layout make --no-print-directory rmc_bank-gds rmc_bank-abstract
step bank-signoff judge signoff/rmc_bank.toml

# the 2.1 top to GDS over the bank's views, the base of release 2.2
step top-layout make --no-print-directory rmc_top-gds rmc_top-abstract

# release 2.2: the change on the routed 2.1 top, then its sign-off
step change-layout make --no-print-directory r22-layout
step change-signoff judge signoff/rmc_top-2.2.toml

# own checks of what the sign-off command does not measure, on the 2.2 layouts
r22=build/metal/r22
step scan-shift make --no-print-directory check-scan SCAN_TOP_NETLIST=${r22}/final.v
step four-state make --no-print-directory check-fourstate FOURSTATE_RTL_DIR=build/r22/src/rtl \
  FOURSTATE_TOP_NETLIST=${r22}/final.v
step check-faults make --no-print-directory check-dft-cases
step flat-timing make --no-print-directory rmc_top-flat-timing FLAT_TOP_BUILD=${r22} FLAT_OUT=${r22}/reports
step flat-timing-cases make --no-print-directory rmc_top-flat-timing-bad check-icg-shift check-icg-shift-bad
step spare-cover make --no-print-directory check-spares check-spares-bad \
  SPARE_DEFS="build/rmc_bank/final.def ${r22}/final.def"
step targets make --no-print-directory check-targets check-reset-bounds-bad BUDGET_TOP_BUILD=${r22} \
  SPARE_DEFS="build/rmc_bank/final.def ${r22}/final.def"
step mask-list make --no-print-directory r22-masks
step mutant-proofs make --no-print-directory prove-mutants
step reset-edges make --no-print-directory edges edges-verilator edges-bad EDGES_TREE=build/r22/src \
  EDGES_DIR=build/r22/edges
step change-bench make --no-print-directory r22-bench-on-21 r22-mutants

echo
if [[ ${failed} -gt 0 ]]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
