#!/bin/bash
# Flat timing, clock skew and SLVT share on damaged copies of their inputs. Each must fail, and
# for the reason planted.
set -u
cd "$(dirname "$0")/.."

for name in TIMING_PART_NETLIST TIMING_TOP_NETLIST TIMING_PART_PARASITICS TIMING_TOP_PARASITICS TIMING_OUT; do
  if [ -z "${!name:-}" ]; then
    echo "test_timing_checks: $name is not set"
    exit 1
  fi
done
for file in "$TIMING_PART_NETLIST" "$TIMING_TOP_NETLIST" "$TIMING_PART_PARASITICS/SS.spef" \
    "$TIMING_TOP_PARASITICS/SS.spef"; do
  if [ ! -s "$file" ]; then
    echo "test_timing_checks: no $file to damage"
    exit 1
  fi
done
STA=${STA:-sta}
out=$TIMING_OUT/test_timing_checks
rm -rf "$out"
mkdir -p "$out/inputs"
caught=0
missed=0

# $1 case, $2 pattern the output must hold, then the command
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    caught=$((caught + 1))
    echo "test_timing_checks: $name failed as it should ($((SECONDS - start)) s): $(grep -Em1 "$pattern" "$out/$name.log")"
  else
    missed=$((missed + 1))
    echo "test_timing_checks: $name NOT CAUGHT, exit $code, no line matching '$pattern' ($((SECONDS - start)) s)"
    tail -n 5 "$out/$name.log"
  fi
}

flat_inputs=(--part-netlist "$TIMING_PART_NETLIST" --top-netlist "$TIMING_TOP_NETLIST"
  --part-parasitics "$TIMING_PART_PARASITICS" --top-parasitics "$TIMING_TOP_PARASITICS"
  --corners SS --modes func --jobs 1 --sta "$STA")

# SLVT share
expect_failure slvt_missing_netlist "cannot run: .*missing" \
  python3 scripts/slvt_share.py --part "$out/inputs/none.v" --top "$TIMING_TOP_NETLIST" --out "$out/slvt_missing_netlist"

sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' "$TIMING_PART_NETLIST" > "$out/inputs/part_slvt.v"
expect_failure slvt_over_limit "FAIL, over 28%: cru_part" \
  python3 scripts/slvt_share.py --part "$out/inputs/part_slvt.v" --top "$TIMING_TOP_NETLIST" --out "$out/slvt_over_limit"

sed '0,/^ wire /s//  this is no verilog;\n wire /' "$TIMING_TOP_NETLIST" > "$out/inputs/top_garbled.v"
expect_failure slvt_unparsed_line "cannot run: .*statement not understood" \
  python3 scripts/slvt_share.py --part "$TIMING_PART_NETLIST" --top "$out/inputs/top_garbled.v" --out "$out/slvt_unparsed_line"

# Flat timing, inputs that can't be timed
mkdir -p "$out/inputs/no_parasitics"
expect_failure flat_missing_spef "cannot run: missing or empty: .*SS.spef" \
  python3 scripts/flat_timing.py "${flat_inputs[@]}" --part-parasitics "$out/inputs/no_parasitics" \
  --clocks ideal --out "$out/flat_missing_spef"

expect_failure flat_timeout "timed out after 20 s" \
  python3 scripts/flat_timing.py "${flat_inputs[@]}" --clocks ideal --timeout 20 --out "$out/flat_timeout"

# The first net of the partition's parasitics is left out.
mkdir -p "$out/inputs/part_one_net_less"
awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
  "$TIMING_PART_PARASITICS/SS.spef" > "$out/inputs/part_one_net_less/SS.spef"
expect_failure flat_unannotated_net "loaded nets have no parasitics" \
  python3 scripts/flat_timing.py "${flat_inputs[@]}" --part-parasitics "$out/inputs/part_one_net_less" \
  --clocks ideal --out "$out/flat_unannotated_net"

# Flat timing, a register whose clock pin is cut: no clock and no constant, so the session stops
awk '!done && /^ *(DFF|SDF)[A-Za-z0-9_]* / {inreg = 1}
     inreg && !done && /\.CLK\(/ {sub(/\.CLK\([^)]*\)/, ".CLK()"); done = 1}
     {print}' "$TIMING_TOP_NETLIST" > "$out/inputs/top_cut_clock.v"
if cmp -s "$TIMING_TOP_NETLIST" "$out/inputs/top_cut_clock.v"; then
  echo "test_timing_checks: no register clock pin found to cut in $TIMING_TOP_NETLIST"
  missed=$((missed + 1))
fi
expect_failure flat_cut_clock "register clock pins see no clock in func" \
  python3 scripts/flat_timing.py "${flat_inputs[@]}" --top-netlist "$out/inputs/top_cut_clock.v" \
  --clocks ideal --out "$out/flat_cut_clock"

# Flat timing, a miss: the core clock at 300 ps
mkdir -p "$out/inputs/fast_clock"
sed 's/-name core_clk -period 1000/-name core_clk -period 300/' constraints/cru_top.func.sdc \
  > "$out/inputs/fast_clock/cru_top.func.sdc"
expect_failure flat_setup_miss "problem: func SS: setup WNS -" \
  python3 scripts/flat_timing.py "${flat_inputs[@]}" --sdc "$out/inputs/fast_clock" --clocks ideal \
  --out "$out/flat_setup_miss"

# Clock skew: the copy u_part1 clocked 300 ps late
mkdir -p "$out/inputs/late_copy"
cp constraints/cru_top.func.sdc "$out/inputs/late_copy/"
echo "set_clock_latency 300 [get_pins u_part1/core_clk]" >> "$out/inputs/late_copy/cru_top.func.sdc"
expect_failure skew_late_copy "problem: func SS: (setup|hold) skew -?3[0-9][0-9]\.[0-9] ps .*over 100 ps" \
  python3 scripts/clock_skew.py "${flat_inputs[@]}" --sdc "$out/inputs/late_copy" --clocks ideal \
  --out "$out/skew_late_copy"

expect_failure skew_missing_netlist "cannot run: missing or empty" \
  python3 scripts/clock_skew.py "${flat_inputs[@]}" --top-netlist "$out/inputs/none.v" --out "$out/skew_missing_netlist"

echo "test_timing_checks: $caught of $((caught + missed)) damaged inputs failed as they should"
[ "$missed" -eq 0 ]
