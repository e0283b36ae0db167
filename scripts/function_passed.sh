#!/bin/bash
# Reads the log of a `signoff run --only lock,design,bench,mutants,coverage` and passes only if
# each of those five checks has its own PASS line and the run ended with a verdict line. A FAIL,
# a check that did not run, a log cut short or an unknown verdict fails.
# Usage: scripts/function_passed.sh LOG
set -u
log=${1:-}
if [ -z "$log" ] || [ ! -s "$log" ]; then
  echo "function_passed: no log '$log'"
  exit 1
fi
missing=0
for check in lock design bench mutants coverage; do
  if ! grep -Eq "^PASS +$check( |$)" "$log"; then
    echo "function_passed: $check has no PASS line in $log"
    missing=$((missing + 1))
  fi
done
if ! grep -Eq "^SIGNOFF (PARTIAL|PASS) " "$log"; then
  echo "function_passed: no PARTIAL or PASS verdict in $log"
  missing=$((missing + 1))
fi
if grep -Eq "^(FAIL|ERROR) " "$log"; then
  echo "function_passed: $log has failed checks: $(grep -E '^(FAIL|ERROR) ' "$log" | awk '{print $2}' | tr '\n' ' ')"
  missing=$((missing + 1))
fi
[ "$missing" -eq 0 ]
