#!/bin/bash
# Checksums of a release build
#
# Usage: scripts/release_sums.sh BUILD
# Prints the SHA-256 of the bank's views and of the top's database, netlists and GDS in BUILD,
# in the form that sha256sum -c reads from the build folder.

set -euo pipefail

build=${1:?usage: release_sums.sh BUILD}
files="rmc_bank/synth.v rmc_bank/final.v rmc_bank/final.def rmc_bank/final.odb rmc_bank/final.gds
rmc_bank/abstract/rmc_bank.lef rmc_bank/abstract/rmc_bank_SS.lib rmc_bank/abstract/rmc_bank_TT.lib
rmc_bank/abstract/rmc_bank_FF.lib rmc_top/synth.v rmc_top/final.def rmc_top/final.odb rmc_top/final.v
rmc_top/final.spef rmc_top/final.gds"

cd "$build"
sha256sum $files
