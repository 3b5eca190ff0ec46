#!/usr/bin/env bash
# RTL copy with the CTRL.ENABLE register out of reset

set -euo pipefail
if [[ $# -ne 1 ]]; then
  echo "usage: fourstate_no_reset.sh OUT_DIR (writes OUT_DIR/rtl)" >&2
  exit 2
fi
cd "$(dirname "$0")/../.."
out=$1

rm -rf "${out}/rtl"
mkdir -p "${out}"
cp -r rtl "${out}/rtl"

# drop the one reset assignment, and refuse to go on if it isn't there exactly once
target="${out}/rtl/rmc_regs.sv"
count=$(grep -c '^ *cfg_enable <= 1'"'"'b0;$' "${target}" || true)
if [[ ${count} -ne 1 ]]; then
  echo "fourstate_no_reset: expected one reset of cfg_enable in rmc_regs.sv, found ${count}" >&2
  exit 2
fi
sed -i '/^ *cfg_enable <= 1'"'"'b0;$/d' "${target}"
echo "fourstate_no_reset: ${target} has cfg_enable out of reset"
