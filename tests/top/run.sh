#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_BUILD:-$root/build/top-test}
rtl=${TOP_RTL:-$root/rtl}
top=${TOP_DESIGN:-ldpc_dec_dual}
vectors=${1:-$root/tests/cases/workload_in.hex}
shift $(( $# > 0 ? 1 : 0 ))

sources=(
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv"
  "$rtl/models/fakeregfile_128x64.sv"
)
for name in ldpc_pkg ldpc_code_pkg clk_gate reset_reg skid_buffer event_pulse ram_1r1w_128x64 llr_gen load_ctrl \
            vn_lane presort bubble_cn wb_lane cnu cnu_feed sym_port msg_port sched dec_out axil_regs ldpc_dec \
            ldpc_dec_dual; do
  sources+=("$rtl/$name.sv")
done
sources+=("$root/tests/top/top_tb.sv")

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j 4 --top-module top_tb -DTOP_DUT="$top" --Mdir "$build" -o top_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

"$build/top_tb" +case="$vectors" "$@"
