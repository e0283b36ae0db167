#!/bin/bash
# The SRAM model's stuck bits (tests/unit/stuck_bit_tb.sv) in Icarus and Verilator, with and
# without +stuck_sram_bit. Each of the four runs must print its PASS line.
set -u
cd "$(dirname "$0")/../.."
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
files=(tests/unit/stuck_bit_tb.sv tb/fakeram7_64x256.sv)
failed=0

check() {
  local name=$1 log=$2
  if grep -q "^STUCK BIT TEST PASS" "$log"; then
    echo "run_stuck_bit: $name passed"
  else
    echo "run_stuck_bit: $name FAILED"
    tail -n 10 "$log"
    failed=$((failed + 1))
  fi
}

if iverilog -g2012 -s cru_tb -o "$dir/icarus.vvp" "${files[@]}" > "$dir/icarus_build.log" 2>&1; then
  vvp -n "$dir/icarus.vvp" > "$dir/icarus_off.log" 2>&1
  check "Icarus without the plusarg" "$dir/icarus_off.log"
  vvp -n "$dir/icarus.vvp" +stuck_sram_bit > "$dir/icarus_on.log" 2>&1
  check "Icarus with +stuck_sram_bit" "$dir/icarus_on.log"
else
  echo "run_stuck_bit: Icarus build FAILED"
  tail -n 10 "$dir/icarus_build.log"
  failed=$((failed + 1))
fi

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cru_tb -Mdir "$dir/obj" \
    -o stuck_bit "${files[@]}" > "$dir/verilator_build.log" 2>&1; then
  "$dir/obj/stuck_bit" > "$dir/verilator_off.log" 2>&1
  check "Verilator without the plusarg" "$dir/verilator_off.log"
  "$dir/obj/stuck_bit" +stuck_sram_bit > "$dir/verilator_on.log" 2>&1
  check "Verilator with +stuck_sram_bit" "$dir/verilator_on.log"
else
  echo "run_stuck_bit: Verilator build FAILED"
  tail -n 10 "$dir/verilator_build.log"
  failed=$((failed + 1))
fi
[ "$failed" -eq 0 ]
