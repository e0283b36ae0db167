#!/usr/bin/env bash
# Builds and runs the ext_mul unit test under Verilator for each MULTS given (default 2 3 4)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${BUILD_DIR:-$root/build/unit/ext_mul}
jobs=${JOBS:-4}
seed=${SEED:-1}
mults_list=${*:-2 3 4}

status=0
for mults in $mults_list; do
  obj_dir=$build_dir/mults$mults
  mkdir -p "$obj_dir"
  if ! verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal \
      -GMULTS="$mults" --top-module ext_mul_tb -Mdir "$obj_dir" \
      "$rtl_dir/cru_pkg.sv" "$rtl_dir/base_mul.sv" "$rtl_dir/ext_mul.sv" \
      "$root/tests/unit/ext_mul_tb.sv" >"$obj_dir/build.log" 2>&1; then
    echo "ext_mul MULTS=$mults: FAIL (build, see $obj_dir/build.log)"
    status=1
    continue
  fi
  "$obj_dir/Vext_mul_tb" +seed="$seed" >"$obj_dir/run.log" 2>&1
  result=$(grep -E '^ext_mul MULTS=' "$obj_dir/run.log" | tail -n 1)
  grep '^ERROR' "$obj_dir/run.log" | head -n 5
  echo "${result:-ext_mul MULTS=$mults: FAIL (no result line, see $obj_dir/run.log)}"
  case $result in
    *": PASS "*) ;;
    *) status=1 ;;
  esac
done

if [ "$status" -eq 0 ]; then
  echo "ext_mul unit test PASS"
else
  echo "ext_mul unit test FAIL"
fi
exit "$status"
