#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/partition_rtl/pass_latency
# LIMIT overrides the limit of 11 cycles, to see the test fail.
limit=${LIMIT:-11}
mkdir -p "$build"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module pass_latency_tb -Mdir "$build/obj" \
  "$root/tests/unit/partition/lint.vlt" \
  "$root"/rtl/dde_partition.sv \
  "$root"/rtl/dde_sequencer.sv \
  "$root"/rtl/dde_butterfly_engine.sv \
  "$root"/rtl/dde_twiddle_rom.sv \
  "$root"/rtl/dde_p_carry_save_multiplier.sv \
  "$root"/rtl/dde_detector.sv \
  "$root"/rtl/dde_overlap_buffer.sv \
  "$root"/rtl/dde_chirp_store.sv \
  "$root"/rtl/dde_clock_gate.sv \
  "$root"/rtl/dde_sram_256x32.sv \
  "$root"/rtl/dde_sram_256x64.sv \
  "$root"/tests/models/fakeram7_256x32.v \
  "$root"/tests/models/fakeram_256x64.v \
  "$root"/tests/models/ICGx2_ASAP7_75t_R.v \
  "$root/tests/pass_latency/pass_latency_tb.sv" > "$build/build.log"

"$build/obj/Vpass_latency_tb" +limit="$limit" 2>&1 | tee "$build/sim.log"
if grep -q "BENCH FAIL\|%Error" "$build/sim.log"; then
  exit 1
fi
grep -qx "BENCH PASS" "$build/sim.log"
