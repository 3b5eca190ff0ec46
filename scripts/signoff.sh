#!/usr/bin/env bash
# Sign-off of every level from a clean build

set -uo pipefail
cd "$(dirname "$0")/.."

# Outlines: 30 is release 3.0 (rmc_bank, rmc_top), w the wide derivative (rmc_bank_w, rmc_top_w).
# Each outline runs its steps in order, with one sign-off run at a time, and the outlines run side
# by side, so no more than two sign-off runs share the machine.
outlines=${SIGNOFF_OUTLINES:-30 w}
jobs=${SIGNOFF_JOBS:-4}
# SIGNOFF_RELEASE=1 judges every level against the release bars, with nothing open, and
# SIGNOFF_RECORD=1 writes their main figures into runs/signoff.csv in place of comparing them
release=${SIGNOFF_RELEASE:-}
record=${SIGNOFF_RECORD:-}
steps=build/signoff/steps

for outline in ${outlines}; do
  if [[ ${outline} != 30 && ${outline} != w ]]; then
    echo "signoff: unknown outline ${outline} in SIGNOFF_OUTLINES, only 30 and w"
    exit 2
  fi
done

# Run one named step and record its outcome in the outline's list.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== ${name}: $*"
  if "$@"; then
    echo "${name} passed $((SECONDS - start))" >> "${steps}/${outline}.txt"
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    echo "${name} FAILED $((SECONDS - start))" >> "${steps}/${outline}.txt"
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# Start a step in the background, its output in build/signoff/NAME.step.log, and record it when
# step_wait collects it.
step_background() {
  local name=$1
  shift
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
    echo "${name} passed ${seconds}" >> "${steps}/${outline}.txt"
    echo "=== ${name}: passed in ${seconds} s"
  else
    echo "${name} FAILED ${seconds}" >> "${steps}/${outline}.txt"
    echo "=== ${name}: FAILED in ${seconds} s"
  fi
}

# Run the sign-off command on one level, into a folder of its own; only SIGNOFF PASS passes. Each
# run with --record rewrites runs/signoff.csv, so recording runs take a lock and go one at a time.
judge() {
  local config=$1
  local name
  name=$(basename "${config}" .toml)
  local lock=()
  if [[ -n ${record} ]]; then
    lock=(flock build/signoff/record.lock)
  fi
  "${lock[@]}" signoff run "${config}" --out "build/signoff/${name}" -j "${jobs}" ${release:+--release} \
    ${record:+--record} 2>&1 | tee "build/signoff/${name}.log"
  grep -q '^SIGNOFF PASS' "build/signoff/${name}.log" || return 1
  if [[ -n ${record} ]] && ! grep -q "^${name}," runs/signoff.csv; then
    echo "signoff: runs/signoff.csv has no row of ${name} after its recording run"
    return 1
  fi
}

# Release 3.0: the bank to GDS and its views, then the top over them. The bank's sign-off runs
# while the top is laid out, and must end before the top's starts, since the top's run reads the
# bank's verdict and power. The top's sign-off then runs while the own checks that do not read it
# go on.
outline_30() {
  step bank-layout make --no-print-directory rmc_bank-gds rmc_bank-abstract rmc_bank-final-timing
  step_background bank-signoff judge signoff/rmc_bank.toml
  step top-layout make --no-print-directory rmc_top-gds rmc_top-abstract rmc_top-final-timing
  step digests make --no-print-directory check-digests check-digests-bad
  step_wait bank-signoff
  step_background top-signoff judge signoff/rmc_top.toml

  # own checks of what the sign-off command does not measure
  step scan-shift make --no-print-directory check-scan
  step four-state make --no-print-directory check-fourstate
  step check-faults make --no-print-directory check-dft-cases
  step flat-timing make --no-print-directory rmc_top-flat-timing
  step flat-timing-cases make --no-print-directory rmc_top-flat-timing-bad check-icg-shift check-icg-shift-bad
  step spare-cover make --no-print-directory check-spares check-spares-bad
  step targets make --no-print-directory check-targets check-reset-bounds-bad check-die-vt-bad check-budgets-bad \
    rmc_bank-check-floorplan-bad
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
}

# Derivative W: the same steps on its own levels. Its sources and benches are 3.0's, so the checks
# of the sources alone (mutant proofs, reset edges, update hold, clock gating, the four-state run
# of the RTL) stand in outline 30. W's targets are its own: no baselines against 2.2, and its
# published clock arrivals, read once its top's sign-off has run.
outline_w() {
  step bank-layout-w make --no-print-directory rmc_bank_w-gds rmc_bank_w-abstract rmc_bank_w-final-timing
  step_background bank-signoff-w judge signoff/rmc_bank_w.toml
  step top-layout-w make --no-print-directory rmc_top_w-gds rmc_top_w-abstract rmc_top_w-final-timing
  step digests-w make --no-print-directory check-digests-w
  step_wait bank-signoff-w
  step_background top-signoff-w judge signoff/rmc_top_w.toml

  step scan-shift-w make --no-print-directory check-scan-w
  step four-state-w make --no-print-directory check-fourstate-w
  step check-faults-w make --no-print-directory check-dft-cases-w
  step flat-timing-w make --no-print-directory rmc_top_w-flat-timing
  step flat-timing-cases-w make --no-print-directory rmc_top_w-flat-timing-bad
  step spare-cover-w make --no-print-directory check-spares-w check-spares-w-bad
  step targets-w make --no-print-directory check-targets-w check-targets-w-bad

  step_wait top-signoff-w
  step arrivals-w make --no-print-directory check-arrivals-w check-arrivals-w-bad
}

mkdir -p build/signoff "${steps}"
rm -f build/signoff/*.step.rc
for outline in ${outlines}; do
  rm -f "${steps}/${outline}.txt"
done

# Make what the outlines share before they start, so that no two makes write it at once.
outline=shared
rm -f "${steps}/shared.txt"
step shared make --no-print-directory icg-libs build/dft/cells/vt.stamp

# each outline in the background, its lines marked with its name, and a last line once it ends
for outline in ${outlines}; do
  ( "outline_${outline}"; echo "end" >> "${steps}/${outline}.txt" ) 2>&1 | sed -u "s/^/[${outline}] /" &
done
wait

passed=0
failed=0
failures=()
for list in shared ${outlines}; do
  if ! grep -q '^end$' "${steps}/${list}.txt" 2>/dev/null && [[ ${list} != shared ]]; then
    failed=$((failed + 1))
    failures+=("outline-${list}-unfinished")
  fi
  while read -r name status _; do
    [[ ${name} == end ]] && continue
    if [[ ${status} == passed ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${name}")
    fi
  done < "${steps}/${list}.txt"
done

echo
if [[ ${failed} -gt 0 ]]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff (${outlines}): ${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
