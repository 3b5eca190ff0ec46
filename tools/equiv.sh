#!/bin/bash
# Equivalence of a level's netlist with its RTL
#
# Usage: equiv.sh FOLDER NETLIST
# Reads SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_MACRO_LIBS, SCAN_OUTPUTS,
# SCAN_ENABLE, EQUIV_CLOCKS, EQUIV_RESET, EQUIV_RESET_CYCLES, EQUIV_HINTS,
# EQUIV_BUDGET and THREADS from the environment.
# The checker refuses links and inputs in its own folder, so it runs in
# the real path of FOLDER with its inputs in FOLDER/in.

set -euo pipefail

folder=$(realpath -m "$1")
netlist=$(realpath "$2")

# The synthesis stages guide the search; nothing in them is believed. Their
# path is taken before the cd below, since make gives it relative to the root.
hints=
if [[ -n ${EQUIV_HINTS:-} ]]; then
  if [[ ! -d ${EQUIV_HINTS} ]]; then
    echo "equivalence: no synthesis stages at ${EQUIV_HINTS}" >&2
    exit 4
  fi
  hints=$(realpath "${EQUIV_HINTS}")
fi

mkdir -p "$folder/in"
cd "$folder"
cp "$netlist" in/net.v
rm -rf in/stages
if [[ -n $hints ]]; then
  cp -r "$hints" in/stages
  echo "equivalence: the search takes hints from $hints"
fi

# reference without the scan outputs
remove=()
for port in $(printf '%s\n' ${SCAN_OUTPUTS} | sed 's/\[.*//' | sort -u); do
  remove+=(--remove-port "$port")
done
parameters=()
for parameter in ${SYNTH_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done
libs=()
for lib in ${SYNTH_LIBS} ${SYNTH_MACRO_LIBS}; do
  libs+=(--lib "$lib")
done
echo "equivalence: writing the reference of ${SYNTH_TOP}"
(cd "$OLDPWD" && gatesyn ref --top "${SYNTH_TOP}" "${libs[@]}" "${remove[@]}" "${parameters[@]}" \
  --threads "${THREADS}" --findings "$folder/in/ref.found" -o "$folder/in/ref.v" ${SYNTH_RTL})

# An x of the RTL (a read past the end of an array) may take any value in
# the netlist, as sign-off's checks take it too; say where they are.
golden_x=free
if grep -q '^x ' in/ref.found; then
  golden_x=dont_care
  echo "equivalence: the RTL has x values, which match any value:"
  grep -E '^(x |warning .*pass the end)' in/ref.found | sed 's/^/  /'
fi

liberty=$(printf "'%s', " ${SYNTH_LIBS} ${SYNTH_MACRO_LIBS})
clocks=$(printf "'%s', " ${EQUIV_CLOCKS})
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '${SYNTH_TOP}'
verilog_design2_top: '${SYNTH_TOP}'
liberty_files: [${liberty%, }]
mode: replace
golden_x: ${golden_x}
coarse_cells: true
clock: [${clocks%, }]
constants: {${SCAN_ENABLE}: 0}
reset: {${EQUIV_RESET}: 1}
reset_cycles: ${EQUIV_RESET_CYCLES}
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: ${EQUIV_BUDGET}
threads: ${THREADS}
JOB
if [[ -d in/stages ]]; then
  echo "hints: ['in/stages']" >> job.yaml
fi

echo "equivalence: checking $2 against the RTL"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  2) echo "equivalence: FAIL, no answer within ${EQUIV_BUDGET} s" ;;
  *) echo "equivalence: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
