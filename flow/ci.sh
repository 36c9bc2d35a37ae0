#!/usr/bin/env bash
# Continuous-integration checks. Each check prints PASS or FAIL with its name,
# and the last line counts them.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

report() {
  local name=$1
  local status=$2
  if [[ $status -eq 0 ]]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $log_dir/$name.log)"
    tail -25 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

check() {
  local name=$1
  shift
  "$@" > "$log_dir/$name.log" 2>&1
  report "$name" $?
}

# documents are valid reStructuredText
docs() {
  local file
  for file in doc/*.rst runs/*.rst; do
    python3 -m docutils --halt=warning "$file" "$log_dir/$(basename "$file" .rst).html" || return 1
  done
}

# The sign-off command's function checks at both levels run side by side with
# the partition's flow; each writes to a folder of its own.
signoff run signoff/bank_partition.toml --only lock,design,bench,mutants,coverage -j 4 \
  --out build/signoff/ci-bank_partition > "$log_dir/signoff-bank_partition.log" 2>&1 &
partition_function=$!
signoff run signoff/tau_top.toml --only lock,design,bench,mutants,coverage -j 4 \
  --out build/signoff/ci-tau_top > "$log_dir/signoff-tau_top.log" 2>&1 &
top_function=$!

check docs docs
check four-state make check-four-state
check partition-flow make ci-partition THREADS="$THREADS"

# The partition's placement, whose abstract the top's floorplan reads, runs beside the partition's checks and
# the top's synthesis.
make partition-place THREADS="$THREADS" > "$log_dir/partition-place.log" 2>&1 &
partition_place=$!

check partition-floorplan-bad-input make check-floorplan-fails CHECK_ODB=build/bank_partition/6_scan_chains.odb
check partition-scan-shift make check-scan-bank_partition SCAN_PART_ODB=build/bank_partition/6_scan_chains.odb
check partition-vt make check-vt-bank_partition VT_ODB_bank_partition=build/bank_partition/6_scan_chains.odb
check partition-early signoff run signoff/bank_partition.toml -j "$THREADS" \
  --early build/bank_partition/6_scan_chains.odb --out build/signoff/ci-early-bank_partition
check top-synthesis make synth-tau_top
wait $partition_place
report partition-place $?
check top-floorplan make check-floorplan LEVEL=tau_top CHECK_ODB=build/tau_top/3_floorplan.odb THREADS="$THREADS"
check top-floorplan-bad-input make check-floorplan-fails LEVEL=tau_top CHECK_ODB=build/tau_top/3_floorplan.odb
check top-early signoff run signoff/tau_top.toml -j "$THREADS" \
  --early build/tau_top/synth.v --out build/signoff/ci-early-tau_top

wait $partition_function
report signoff-bank_partition $?
wait $top_function
report signoff-tau_top $?

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
