#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FEED_BUILD:-$root/build/feed-test}
rtl=${FEED_RTL:-$root/rtl}

sources=(
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv"
  "$rtl/clk_gate.sv"
  "$rtl/cnu_feed.sv"
  "$root/tests/feed/feed_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  -j 4 --top-module feed_tb --Mdir "$build" -o feed_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

"$build/feed_tb" "$@"
