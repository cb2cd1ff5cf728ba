#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
limit=${1:-11500}
build=build/top_rtl/chirp_refill
mkdir -p "$build"

sources=$(ls rtl/*.sv tests/models/*.v)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir "$build" \
    --top-module tb_chirp_refill tests/chirp_refill/tb_chirp_refill.sv $sources > "$build.build.log" 2>&1; then
  echo "chirp_refill: build failed, see $build.build.log"
  exit 1
fi

"$build/Vtb_chirp_refill" +limit="$limit" | tee "$build.log"
if grep -q -e "BENCH FAIL" -e "Assertion failed" -e "%Error" "$build.log" || ! grep -q "BENCH PASS" "$build.log"; then
  echo "chirp_refill: FAIL"
  exit 1
fi
echo "chirp_refill: PASS"
