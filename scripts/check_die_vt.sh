#!/bin/bash
# SLVT share over the whole die
#
# Usage: check_die_vt.sh LIMIT TOP_COUNTS BLOCK...
# TOP_COUNTS is the count file that the floorplan check writes for the top
# ("level NAME cells N slvt M", then "block MASTER COPIES" for each macro).
# Each BLOCK is a hardened level, MASTER or MASTER=LEVEL, whose copies count
# with its own file at build/LEVEL/reports/ (LEVEL defaults to MASTER); other
# macros (SRAMs) hold no standard cells.

set -euo pipefail

limit=$1
top=$2
shift 2
masters=" "
declare -A folders
for block in "$@"; do
  master=${block%%=*}
  folders[$master]=${block#*=}
  masters+="$master "
done
stage=$(basename "$top" .txt)
stage=${stage#vt.}
build=$(dirname "$(dirname "$(dirname "$top")")")

read -r _ level _ cells _ slvt < <(grep '^level ' "$top") || { echo "check_die_vt.sh: no counts in $top" >&2; exit 1; }
total_cells=$cells
total_slvt=$slvt
echo "$level: $slvt of $cells cells SLVT"
found=0
while read -r _ master copies; do
  if [[ $masters != *" $master "* ]]; then
    continue
  fi
  found=$((found + 1))
  counts="$build/${folders[$master]}/reports/vt.$stage.txt"
  if [[ ! -s $counts ]]; then
    echo "check_die_vt.sh: no counts of $master in $counts" >&2
    exit 1
  fi
  read -r _ block_level _ block_cells _ block_slvt < <(grep '^level ' "$counts")
  if [[ $block_level != "${folders[$master]}" ]]; then
    echo "check_die_vt.sh: $counts counts the level $block_level, not ${folders[$master]}" >&2
    exit 1
  fi
  echo "$master x $copies ($counts): $block_slvt of $block_cells cells SLVT each"
  total_cells=$((total_cells + copies * block_cells))
  total_slvt=$((total_slvt + copies * block_slvt))
done < <(grep '^block ' "$top")
if [[ $found -ne $# ]]; then
  echo "check_die_vt.sh: $top places $found of the blocks $*" >&2
  exit 1
fi

share=$(awk -v s="$total_slvt" -v c="$total_cells" 'BEGIN { printf "%.2f", 100 * s / c }')
if awk -v s="$total_slvt" -v c="$total_cells" -v l="$limit" 'BEGIN { exit !(c > 0 && s / c <= l) }'; then
  echo "PASS SLVT share of the die: $total_slvt of $total_cells cells, $share%, target at most $(awk -v l="$limit" 'BEGIN { print 100 * l }')%"
else
  echo "FAIL SLVT share of the die: $total_slvt of $total_cells cells, $share%, target at most $(awk -v l="$limit" 'BEGIN { print 100 * l }')%"
  exit 1
fi
