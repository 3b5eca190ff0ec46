#!/bin/bash
# Murphi model run

set -u
model=$1
name=$2

# expect "pass", or the text of the error that the run must report
expect=$3
shift 3
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

fail() {
  echo "model $name: FAIL, $1"
  exit 1
}

# set the constants of this run
mkdir -p "$out"
source_file="$out/$name.m"
cp "$model" "$source_file" || fail "no model $model"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key : .*;" "$source_file" || fail "no constant $key"
  sed -i "s/^  $key : .*;/  $key : $value;/" "$source_file"
done

# generate and compile the verifier
echo "model $name: generating ($*)"
rumur --threads "$threads" --colour off --output "$out/$name.c" "$source_file" \
  > "$out/$name.rumur.log" 2>&1 || fail "rumur, see $out/$name.rumur.log"
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
  > "$out/$name.gcc.log" 2>&1 || fail "compile, see $out/$name.gcc.log"

# explore
echo "model $name: checking, limit $limit s"
start=$(date +%s)
timeout --foreground "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -m1 -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log")
found=$( (grep -a -m1 -A2 'error trace for the error' "$out/$name.log" | sed -n '3p'
         grep -a -m1 'liveness property .* violated' "$out/$name.log") | sed 's/^[[:space:]]*//' | head -1)
[ "$status" -eq 124 ] && fail "time-out after $limit s"
[ -n "$states" ] || fail "no state count in $out/$name.log"

if [ "$expect" = pass ]; then
  [ "$status" -eq 0 ] && grep -a -q 'No error found' "$out/$name.log" \
    || fail "found \"$found\""
  echo "model $name: pass, $states, $seconds s"
else
  [ "$status" -ne 0 ] || fail "expected \"$expect\", found no error"
  case "$found" in
    *"$expect"*) ;;
    *) fail "expected \"$expect\", found \"$found\"" ;;
  esac
  echo "model $name: fails as expected (\"$expect\"), $states, $seconds s"
fi
