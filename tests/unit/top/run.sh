#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
build=build/top_rtl/unit
mkdir -p "$build"

units="rtl/sprat_dde.sv rtl/dde_reg_port.sv rtl/dde_reg_file.sv rtl/dde_distributor.sv
  rtl/dde_s_input_buffer.sv rtl/dde_chirp_gen.sv rtl/dde_sine_rom.sv rtl/dde_frame_ctrl.sv
  rtl/dde_s_link.sv rtl/dde_clock_gate.sv rtl/dde_sync.sv rtl/dde_reset_sync.sv
  tests/models/ICGx2_ASAP7_75t_R.v tests/unit/top/model_partition.sv tests/unit/top/stub_dedisperser.sv"

status=0

if verilator --lint-only -Wall --top-module sprat_dde tests/unit/top/lint.vlt tests/unit/partition/lint.vlt \
    rtl/*.sv tests/models/*.v > "$build/lint.log" 2>&1; then
  echo "lint sprat_dde: PASS"
else
  echo "lint sprat_dde: FAIL, see $build/lint.log"
  status=1
fi

run_bench() {
  local bench=$1
  shift
  local files=$1
  shift
  local dir=$build/$bench
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -Mdir "$dir" --top-module "$bench" tests/unit/top/$bench.sv $files > "$dir.build.log" 2>&1; then
    echo "$bench: build failed, see $dir.build.log"
    status=1
    return
  fi
  for args in "$@"; do
    local log=$dir.$(echo "$args" | tr -c 'a-z0-9=\n' '_').log
    "$dir/V$bench" $args > "$log" 2>&1
    if tail -n 20 "$log" | grep -q "BENCH PASS" && ! grep -q -e "BENCH FAIL" -e "Assertion failed" -e "%Error" "$log"; then
      echo "$bench${args:+ $args}: PASS"
    else
      echo "$bench${args:+ $args}: FAIL, see $log"
      status=1
    fi
  done
}

run_bench tb_reg_file "rtl/dde_reg_file.sv rtl/dde_clock_gate.sv tests/models/ICGx2_ASAP7_75t_R.v" ""
run_bench tb_reg_port "$units" "+test=handshake" "+test=resets +verilator+rand+reset+2 +verilator+seed+3" \
  "+test=resets +reg_phase=5.81 +verilator+rand+reset+2 +verilator+seed+7"
run_bench tb_distributor "$units" "+test=order" "+test=errors" "+test=reset +verilator+rand+reset+2 +verilator+seed+5" "+test=steady"

exit $status
