#!/bin/bash
# Murphi model runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
cases=$root/tests/cases/murphi
out=$root/build/murphi
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
failures=0
passes=0

mkdir -p "$out/cases"

# Stop at once without the checker or a compiler
for tool in rumur cc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (the models need the Debian package rumur)"
    exit 1
  fi
done

# Generate, compile and run one verifier
verify() {
  local name=$1 source=$2 workers=$3 symmetry=$4
  rumur --quiet --threads "$workers" --deadlock-detection stuck \
    --symmetry-reduction "$symmetry" --output "$out/$name.c" "$source" || return 2
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
  timeout "$time_limit" "$out/$name" > "$out/$name.log" 2>&1
}

# Report states and time from a log
summary() {
  grep -E 'states, .* rules fired' "$1" | sed 's/^[[:space:]]*//'
}

# Copy a model and set the constants given on stdin as "set NAME VALUE"
configure() {
  local source=$1 target=$2 word constant value
  cp "$source" "$target"
  while read -r word constant value; do
    [ "$word" = "set" ] || continue
    if ! grep -q "^  $constant: " "$target"; then
      echo "no constant $constant in $(basename "$source")"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$target"
  done
}

# Check the models. The picker runs twice, because two ranks fit in the time
# limit only with one row, and the one-rank run keeps the row misses of a rank.
while read -r -u 3 name model settings; do
  echo "model $name: running $model with $threads threads${settings:+, $settings}"
  if ! reason=$(for pair in $settings; do echo "set ${pair%=*} ${pair#*=}"; done |
                configure "$models/$model.m" "$out/$name.m"); then
    echo "FAIL model $name: $reason"
    failures=$((failures + 1))
    continue
  fi
  verify "$name" "$out/$name.m" "$threads" heuristic
  status=$?
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS model $name: $(summary "$out/$name.log")"
    passes=$((passes + 1))
  elif [ $status -eq 124 ]; then
    echo "FAIL model $name: no result within $time_limit s"
    failures=$((failures + 1))
  else
    echo "FAIL model $name: see $out/$name.log"
    python3 "$models/trace.py" "$out/$name.log" | head -40
    failures=$((failures + 1))
  fi
done 3<< 'END'
fsw fsw
picker picker
picker_one_rank picker RANKS=1 ROWS=2
END

# Check that each refuted design choice fails as recorded. The cases run
# without symmetry reduction so that their traces keep the rank, bank and row
# names.
for case_file in "$cases"/*.case; do
  [ -e "$case_file" ] || { echo "FAIL: no cases in $cases"; failures=$((failures + 1)); break; }
  name=$(basename "$case_file" .case)
  model=$(awk '$1 == "model" { print $2 }' "$case_file")
  workers=$(awk '$1 == "threads" { print $2 }' "$case_file")
  expect=$(sed -n 's/^expect //p' "$case_file")
  if [ -z "$model" ] || [ -z "$expect" ] || [ ! -f "$models/$model.m" ]; then
    echo "FAIL case $name: needs a model line and an expect line"
    failures=$((failures + 1))
    continue
  fi
  if ! reason=$(configure "$models/$model.m" "$out/cases/$name.m" < "$case_file"); then
    echo "FAIL case $name: $reason"
    failures=$((failures + 1))
    continue
  fi

  echo "case $name: running $model with $(grep '^set' "$case_file" | cut -d' ' -f2- | paste -sd, -)"
  verify "cases/$name" "$out/cases/$name.m" "${workers:-1}" off
  status=$?
  if [ $status -eq 1 ] && grep -qF -- "$expect" "$out/cases/$name.log"; then
    python3 "$models/trace.py" "$out/cases/$name.log" > "$out/cases/$name.trace"
    echo "PASS case $name: refuted as expected in $(grep -c '^Rule' "$out/cases/$name.log") steps, $(summary "$out/cases/$name.log")"
    passes=$((passes + 1))
  else
    echo "FAIL case $name: expected \"$expect\", see $out/cases/$name.log"
    failures=$((failures + 1))
  fi
done

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
