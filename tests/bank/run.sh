#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BANK_BUILD:-$root/build/bank-test}
rtl=${BANK_RTL:-$root/rtl}

sources=(
  "$rtl/models/fakeregfile_128x64.sv"
  "$rtl/ram_1r1w_128x64.sv"
  "$root/tests/bank/bank_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  -j 4 --top-module bank_tb --Mdir "$build" -o bank_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

"$build/bank_tb" "$@"
