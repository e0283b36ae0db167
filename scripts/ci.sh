#!/bin/bash
# Landing checks: function at both levels, the partition's flow through placement,
# its floorplan and scan checks, and the early sign-off of every level
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# Function checks run beside the flow, four cores each
step function-top signoff run signoff/cru_top.toml --only lock,design,bench,mutants,coverage -j 4 --out "$BUILD/signoff/ci_top" &
function_top=$!
step function-part signoff run signoff/cru_part.toml --only lock,design,bench,mutants,coverage -j 4 --out "$BUILD/signoff/ci_part" &
function_part=$!

step ext-mul-unit tests/unit/run_ext_mul.sh
step model-timing python3 tests/unit/test_model_timing.py
step function-check-selftest tests/unit/test_function_passed.sh
step sram-stuck-bit tests/unit/run_stuck_bit.sh
step place-part make BUILD="$BUILD" NUM_CORES=6 place-part
step check-placed-part make BUILD="$BUILD" check-placed-part
step check-floorplan-part make BUILD="$BUILD" check-floorplan-part
step early-part signoff run signoff/cru_part.toml --early "$BUILD/cru_part/3_place.odb" -j 6 --out "$BUILD/signoff/early_part"
# The top is synthesized against views of the placed partition, since CI stops before routing
step synth-top make BUILD="$BUILD" PART_VIEW_DB="$BUILD/cru_part/3_place.odb" PART_VIEW_SPEF= synth-top
step early-top signoff run signoff/cru_top.toml --early "$BUILD/cru_top/1_synth.v" -j 6 --out "$BUILD/signoff/early_top"

# The background steps' counts stay in their subshells: each function step passes only if its log
# has a PASS line for each of its five checks and a verdict (scripts/function_passed.sh)
wait $function_top || true
wait $function_part || true
for name in function-top function-part; do
  if scripts/function_passed.sh "$LOGS/$name.log"; then
    passed=$((passed + 1))
    echo "ci: $name passed its five checks"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED"
    tail -n 25 "$LOGS/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
