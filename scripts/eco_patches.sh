#!/bin/bash
# ECO patches from an edited tree
#
# Usage: scripts/eco_patches.sh EDITED_TREE [rtl|bench|constraints]...
# Writes eco/rtl.patch, eco/bench.patch and eco/constraints.patch, or those named: the
# difference between the frozen files of this checkout and their edited copies in EDITED_TREE,
# which holds rtl/, tb/, model/ and constraints/ as make's ECO copy does.

set -euo pipefail
cd "$(dirname "$0")/.."

edited=${1:?usage: eco_patches.sh EDITED_TREE [rtl|bench|constraints]...}
shift
areas=${*:-rtl bench constraints}

# write one patch over the files of some folders
write_patch() {
  local patch=$1
  local title=$2
  shift 2
  local files
  files=$( (cd "$edited" && find "$@" -type f) ; find "$@" -type f)
  {
    echo "$title"
    echo "Written by scripts/eco_patches.sh from an edited copy; make applies it with patch -p1."
    echo
    for file in $(printf '%s\n' $files | sort -u); do
      local old=$file new=$edited/$file
      [[ -f $old ]] || old=/dev/null
      [[ -f $new ]] || new=/dev/null
      diff -u --label "a/$file" --label "b/$file" "$old" "$new" || true
    done
  } > "$patch"
  echo "eco_patches: $patch, $(grep -c '^+++ ' "$patch") files"
}

for area in $areas; do
  case $area in
    rtl) write_patch eco/rtl.patch "Release 1.1: AXI4-Lite handshakes across a core reset (RTL)" rtl ;;
    bench) write_patch eco/bench.patch "Release 1.1: testbench and reference model for the new reset behaviour" tb model ;;
    constraints) write_patch eco/constraints.patch "Release 1.1: the ECO's constraints" constraints ;;
    *) echo "eco_patches: unknown area $area" >&2; exit 1 ;;
  esac
done
