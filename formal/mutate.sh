#!/bin/sh
# Mutant sources from the frozen RTL
#
# usage: formal/mutate.sh MUTANT OUTPUT_DIR
# Copies rtl/ to OUTPUT_DIR and applies one mutant of the sign-off draw as a
# source edit with the same effect on the netlist. A mutant whose line no
# longer matches stops the script, so a moved line is never proved by mistake.
set -eu

mutant=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out"
cp "$root"/rtl/*.sv "$out"/

edit() {
  file=$1 line=$2 from=$3 to=$4
  if ! sed -n "${line}p" "$out/$file" | grep -qF "$from"; then
    echo "mutate: $file:$line does not hold '$from'" >&2
    exit 1
  fi
  sed -i "${line}s/$(printf '%s' "$from" | sed 's/[][\.*^$/]/\\&/g')/$(printf '%s' "$to" | sed 's/[\&/]/\\&/g')/" "$out/$file"
  if cmp -s "$root/rtl/$file" "$out/$file"; then
    echo "mutate: $file:$line unchanged" >&2
    exit 1
  fi
  echo "mutate $mutant: $file:$line: $(sed -n "${line}p" "$out/$file" | sed 's/^ *//')"
}

case $mutant in
  none)
    echo "mutate none: frozen RTL"
    ;;
  bank1)
    # link 37's clock gate takes the inverted clock (the sign-off's mutant 1). The
    # gate then opens in the high phase and the link register loads at the
    # falling edge, half a cycle early, so every edge-triggered reader sees the
    # new link one edge early: the read of slot 37 bypasses the register while
    # the gate is open. The reset loads 0 the same way.
    edit rmc_miss_buffer.sv 421 "assign req_next[i] = next_q;" "assign req_next[i] = (i == 37 && (rst || link[i])) ? (rst ? '0 : slot_index) : next_q;"
    ;;
  bank1bad)
    # not of the draw: slot 37's link read bypasses the register in every cycle
    edit rmc_miss_buffer.sv 421 "assign req_next[i] = next_q;" "assign req_next[i] = (i == 37) ? slot_index : next_q;"
    ;;
  bank102)
    # way 0's SRAM enable of a write ignores way_usable
    edit rmc_lookup.sv 351 "job_way[w] & way_usable[w]" "job_way[w] & (w == 0 ? 1'b1 : way_usable[w])"
    ;;
  bank104)
    # e5_lookup loses its reset and loads e4_lookup in reset too
    edit rmc_lookup.sv 381 "e5_lookup <= 1'b0;" "e5_lookup <= e4_lookup;"
    ;;
  bank107)
    # a fill is reported dropped even when it meets its group
    edit rmc_miss_buffer.sv 855 "~svc_update & ~|svc_hits;" "~svc_update & 1'b1;"
    ;;
  bank108scan|bank108scan_late)
    # not of the draw: group 3's entry clock gate is deaf to scan_en
    edit rmc_miss_buffer.sv 550 ".scan_en  (scan_en)," ".scan_en  (g == 3 ? 1'b0 : scan_en),"
    ;;
  bankxlive)
    # not of the draw: a group's member flags take undefined values in reset, so that an
    # undefined bit reaches registers
    edit rmc_miss_buffer.sv 493 "grp_members <= '0;" "grp_members <= 'x;"
    ;;
  top93)
    # bit 3 of the sweep wait count inverted at the adder's input
    edit rmc_dispatch.sv 513 "wait_q <= wait_q + 1'b1;" "wait_q <= (wait_q ^ 4'b1000) + 1'b1;"
    ;;
  *)
    echo "mutate: unknown mutant $mutant" >&2
    exit 1
    ;;
esac
