#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HOLD_BUILD:-$root/build/hold-test}
rtl=${HOLD_RTL:-$root/rtl}
trace=${1:-$root/tests/cases/cnu_trace.txt}
shift $(( $# > 0 ? 1 : 0 ))

sources=(
  "$rtl/ldpc_pkg.sv"
  "$rtl/ldpc_code_pkg.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv"
  "$rtl/clk_gate.sv"
  "$rtl/vn_lane.sv"
  "$rtl/presort.sv"
  "$rtl/bubble_cn.sv"
  "$rtl/wb_lane.sv"
  "$rtl/cnu.sv"
  "$root/tests/hold/hold_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing -Wall -Wno-UNUSEDPARAM \
  -j 4 --top-module hold_tb --Mdir "$build" -o hold_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

"$build/hold_tb" +trace="$trace" "$@"
