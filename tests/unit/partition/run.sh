#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/partition_rtl/unit
seed=${SEED:-1}
mkdir -p "$build"

sources="
  $root/rtl/dde_partition.sv
  $root/rtl/dde_sequencer.sv
  $root/rtl/dde_butterfly_engine.sv
  $root/rtl/dde_twiddle_rom.sv
  $root/rtl/dde_p_carry_save_multiplier.sv
  $root/rtl/dde_detector.sv
  $root/rtl/dde_overlap_buffer.sv
  $root/rtl/dde_chirp_store.sv
  $root/rtl/dde_clock_gate.sv
  $root/rtl/dde_sram_256x32.sv
  $root/rtl/dde_sram_256x64.sv
  $root/tests/models/fakeram7_256x32.v
  $root/tests/models/fakeram_256x64.v
  $root/tests/models/ICGx2_ASAP7_75t_R.v
  $root/tests/unit/partition/partition_tb.sv"

python3 "$root/tests/unit/partition/reference.py" "$build/vectors" "$seed"

# MULTIPLIER
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module multiplier_tb -Mdir "$build/multiplier_obj" \
  "$root/rtl/dde_p_carry_save_multiplier.sv" \
  "$root/tests/unit/partition/multiplier_tb.sv" > "$build/multiplier_build.log" 2>&1
"$build/multiplier_obj/Vmultiplier_tb" > "$build/multiplier.log" 2>&1 || true

# VERILATOR
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module partition_tb -Mdir "$build/obj" \
  "$root/tests/unit/partition/lint.vlt" $sources > "$build/verilator_build.log" 2>&1
"$build/obj/Vpartition_tb" +vectors="$build/vectors" +seed="$seed" > "$build/verilator.log" 2>&1 || true

# ICARUS
# Four-state run of the same bench, so that an unknown reaching the powers fails.
iverilog -g2012 -o "$build/partition_tb.vvp" -s partition_tb $sources > "$build/icarus_build.log" 2>&1
vvp -n "$build/partition_tb.vvp" +vectors="$build/vectors" +seed="$seed" > "$build/icarus.log" 2>&1 || true

status=0
for simulator in multiplier verilator icarus; do
  log=$build/$simulator.log
  grep -v "^mismatch" "$log" | grep "frame\|partition unit\|BENCH\|Error\|ERROR" || true
  if grep -q "BENCH FAIL\|%Error\|^ERROR" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    echo "$simulator: FAIL"
    status=1
  else
    echo "$simulator: PASS"
  fi
done
exit $status
