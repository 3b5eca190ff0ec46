#!/usr/bin/env bash
# Causes of the open items of release 3.0
set -euo pipefail

release=${CAUSES_RELEASE:-/var/cache/karakol/rel32/repo/build}
reference=${CAUSES_REFERENCE:-/var/cache/karakol/so22/repo/build}
out=${CAUSES_DIR:-build/causes30}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
lib_dir=$platform/lib/NLDM
timer="openroad -no_init -no_splash -exit -threads $threads"
mkdir -p "$out/logs"

# cell libraries of one corner as flat timing reads them, with the build's sequential ones
corner_libs() {
  local corner=$1 build=$2 vt group date
  for vt in RVT LVT SLVT; do
    for group in AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120; do
      date=${group#*:}
      echo "$lib_dir/asap7sc7p5t_${group%:*}_${vt}_${corner}_nldm_${date}.lib.gz"
    done
    echo "$build/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
  done
  echo "$lib_dir/fakeram_256x64.lib"
}

# run one session: name, scope, corner, build, level, constraints, extra libraries
session() {
  local name=$1 scope=$2 corner=$3 build=$4 level=$5 sdc=$6 extra=${7:-}
  echo "causes: session $name"
  env CAUSES_SCOPE=$scope CAUSES_CORNER=$corner CAUSES_OUT=$out/$name.tsv CAUSES_DETAILS=$out/$name.paths.rpt \
    CAUSES_LIBS="$(corner_libs $corner $build | tr '\n' ' ') $extra" \
    CAUSES_ODB=$build/signoff/$level/layout/final.odb CAUSES_SPEF=$build/signoff/$level/parasitics/$corner.spef \
    CAUSES_SDC=$sdc $timer scripts/causes_30.tcl > $out/logs/$name.log 2>&1 \
    || { grep -E '^causes:|Error' $out/logs/$name.log | tail -3; exit 1; }
  grep -E '^causes: (FAIL|wrote)' $out/logs/$name.log
}

session top.FF top FF $release rmc_top constraints/rmc_top.func.sdc $release/rmc_bank/abstract/rmc_bank_FF.lib
session reads.release reads SS $release rmc_bank constraints/rmc_bank.func.sdc
session reads.reference reads SS $reference rmc_bank constraints/rmc_bank.func.sdc
session enables.release enables FF $release rmc_bank constraints/rmc_bank.func.sdc
session enables.reference enables FF $reference rmc_bank constraints/rmc_bank.func.sdc
CAUSES_DRIVER_DRIVE=x1 session enables.x1 enables FF $release rmc_bank constraints/rmc_bank.func.sdc
for corner in FF SS; do
  session view.$corner view $corner $release rmc_bank $release/rmc_bank/abstract/views.sdc
done

python3 scripts/causes_30.py --dir $out --views $release/rmc_bank/abstract > $out/causes.rpt
echo "causes: wrote $out/causes.rpt"

# Repair trials on the release's stage databases, through links, so that the runs' logs stay here.
# CAUSES_MISSED_ONLY names the router's repair option that pads only the ends that miss the margin.
layouts=$(realpath -m $out/layouts)
for level in rmc_top rmc_bank; do
  mkdir -p $layouts/$level/logs
  for stage in cts route; do
    ln -sf $release/$level/$stage.odb $layouts/$level/$stage.odb
  done
done
ln -sfn $release/rmc_bank/abstract $layouts/rmc_bank/abstract

# run one trial: name, level, then the trial's settings
trial() {
  local name=$1 level=$2
  shift 2
  echo "causes: trial $name"
  env "$@" make --no-print-directory $level-run RUN=scripts/causes_30_repair.tcl BUILD=$layouts > /dev/null 2>&1 \
    || { grep -E '^causes|Error' $layouts/$level/logs/run.log | tail -3; exit 1; }
  cp $layouts/$level/logs/run.log $out/logs/trial.$name.log
  grep -E '^causes' $out/logs/trial.$name.log | sed "s/^causes:/causes: $name:/"
}

{
  trial outputs.cts rmc_top CAUSES_CASE=outputs CAUSES_STAGE=cts
  trial outputs rmc_top CAUSES_CASE=outputs SETUP_MARGIN=30
  trial all.cts rmc_top CAUSES_CASE=all CAUSES_STAGE=cts
  trial all rmc_top CAUSES_CASE=all SETUP_MARGIN=30
  trial enables rmc_bank CAUSES_CASE=enables
  trial enables.x1 rmc_bank CAUSES_CASE=enables CAUSES_DRIVER_DRIVE=x1
  trial reads.700 rmc_bank CAUSES_CASE=reads CAUSES_READ_DELAY=700
  if [ -n "${CAUSES_MISSED_ONLY:-}" ]; then
    trial outputs.missed rmc_top CAUSES_CASE=outputs SETUP_MARGIN=30 CAUSES_REPAIR_OPTIONS="$CAUSES_MISSED_ONLY"
    trial all.cts.missed rmc_top CAUSES_CASE=all CAUSES_STAGE=cts CAUSES_REPAIR_OPTIONS="$CAUSES_MISSED_ONLY"
    trial all.missed rmc_top CAUSES_CASE=all SETUP_MARGIN=30 CAUSES_REPAIR_OPTIONS="$CAUSES_MISSED_ONLY"
    trial enables.missed rmc_bank CAUSES_CASE=enables CAUSES_REPAIR_OPTIONS="$CAUSES_MISSED_ONLY"
    trial enables.x1.missed rmc_bank CAUSES_CASE=enables CAUSES_DRIVER_DRIVE=x1 CAUSES_REPAIR_OPTIONS="$CAUSES_MISSED_ONLY"
  else
    echo "causes: the trials that pad only missed ends were not run, since CAUSES_MISSED_ONLY is not set"
  fi
} | tee $out/trials.txt
