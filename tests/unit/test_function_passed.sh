#!/bin/bash
# scripts/function_passed.sh on a log of the form that `signoff run --only` prints, and on damaged
# copies of it: the whole log must pass, and each damaged copy must fail.
set -u
cd "$(dirname "$0")/../.."
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT

cat > "$dir/good.log" <<'LOG'
signoff 1.6d: cru_top (block, asap7); logs in build/signoff/ci_top
PASS  lock         2 of 2 items passed, 0 s
PASS  design       14 of 14 items passed, 6 s
PASS  bench        16 of 16 items passed, 389 s
PASS  coverage     4 of 4 items passed, 420 s
PASS  mutants      2 of 2 items passed, 1800 s
figures: bench_job_cycles=16653
SIGNOFF PARTIAL cru_top (not signed off): 5 passed; not run: gatesim
LOG

bad=0
ok=0
# $1 case name, $2 sed script that damages the good log
damaged() {
  sed "$2" "$dir/good.log" > "$dir/$1.log"
  if scripts/function_passed.sh "$dir/$1.log" > "$dir/$1.out" 2>&1; then
    echo "test_function_passed: $1 NOT CAUGHT"
    bad=$((bad + 1))
  else
    echo "test_function_passed: $1 failed as it should: $(head -n 1 "$dir/$1.out")"
    ok=$((ok + 1))
  fi
}

if scripts/function_passed.sh "$dir/good.log" > "$dir/good.out" 2>&1; then
  echo "test_function_passed: the whole log passes"
else
  echo "test_function_passed: the whole log FAILED: $(cat "$dir/good.out")"
  bad=$((bad + 1))
fi
damaged bench_fail 's/^PASS  bench /FAIL  bench /'
damaged mutants_missing '/^PASS  mutants/d'
damaged coverage_fail 's/^PASS  coverage /FAIL  coverage /'
damaged cut_short '/^SIGNOFF /d'
damaged verdict_fail 's/^SIGNOFF PARTIAL/SIGNOFF FAIL/'
damaged error_line '$a ERROR  lock  configuration unread'
damaged empty '1,$d'
if scripts/function_passed.sh "$dir/none.log" > "$dir/none.out" 2>&1; then
  echo "test_function_passed: missing log NOT CAUGHT"
  bad=$((bad + 1))
else
  echo "test_function_passed: missing log failed as it should: $(head -n 1 "$dir/none.out")"
  ok=$((ok + 1))
fi
echo "test_function_passed: $ok of $((ok + bad)) damaged logs failed; $bad misses"
[ "$bad" -eq 0 ]
