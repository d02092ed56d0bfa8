#!/bin/bash
# Usage: tb/unit/run.sh lane|regs|regressor|sched RTL_DIR OUT_DIR [COLUMNS]
set -u
bench=$1
rtl=$2
out=$3
columns=${4:-2}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/lane
threads=${UNIT_THREADS:-2}
mkdir -p "$out"

build() {
  local top=$1
  shift
  verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$top" -Mdir "$out/obj" "$@" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "$bench: build failed"; exit 1; }
}

# Each run's log must end in the bench's count line, and the bench must exit 0.
run() {
  local log=$1
  shift
  "$out/obj/V$top" "$@" > "$log" 2>&1
  local status=$?
  grep -E "[0-9]+ passed, [0-9]+ failed" "$log" | tail -1
  if [ $status -ne 0 ] || ! grep -qE "(^| )[0-9]+ passed, 0 failed$" "$log"; then
    echo "$bench: FAIL ($log)"
    return 1
  fi
  return 0
}

status=0
case $bench in
  lane)
    top=chest_lane_tb
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    build $top -DFUNCTIONAL -GCOLUMNS="$columns" "$here/chest_lane_tb.sv" "$here/clock_gate_cell.sv" \
      "$rtl/chest_lane.sv" "$rtl/chest_lane_sequencer.sv" "$rtl/chest_column.sv" "$rtl/chest_recip.sv" \
      "$rtl/chest_sram_2p_256x32.sv" "$rtl/chest_clock_gate.sv" \
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    vectors=("$cases"/*.hex)
    [ ${#vectors[@]} -gt 0 ] && [ -f "${vectors[0]}" ] || { echo "lane: no vector files in $cases"; exit 1; }
    for file in "${vectors[@]}"; do
      name=$(basename "$file" .hex)
      echo -n "lane COLUMNS=$columns $name: "
      run "$out/$name.log" +vectors="$file" || status=1
    done
    ;;
  regs)
    top=chest_regs_tb
    build $top --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-ZERODLY \
      "$here/chest_regs_tb.sv" "$here/clock_gate_cell.sv" "$here/tie_cells.sv" \
      "$rtl/chest_regs.sv" "$rtl/chest_regs_sender.sv" "$rtl/chest_regs_receiver.sv" \
      "$rtl/chest_sync.sv" "$rtl/chest_reset_sync.sv" "$rtl/chest_clock_gate.sv" "$rtl/chest_metal_bit.sv"
    echo -n "regs: "
    run "$out/run.log" +verilator+rand+reset+2 +verilator+seed+1 || status=1
    ;;
  regressor)
    top=chest_regressor_tb
    build $top --x-assign unique --x-initial unique \
      "$here/chest_regressor_tb.sv" "$here/clock_gate_cell.sv" "$rtl/chest_regressor.sv" "$rtl/chest_clock_gate.sv"
    echo -n "regressor: "
    run "$out/run.log" +verilator+rand+reset+2 +verilator+seed+1 || status=1
    ;;
  sched)
    top=chest_sched_tb
    build $top --x-assign unique --x-initial unique -Wno-ZERODLY \
      "$here/chest_sched_tb.sv" "$here/clock_gate_cell.sv" "$here/tie_cells.sv" "$rtl/chest_sched.sv" \
      "$rtl/chest_regs.sv" "$rtl/chest_regs_sender.sv" "$rtl/chest_regs_receiver.sv" \
      "$rtl/chest_sync.sv" "$rtl/chest_reset_sync.sv" "$rtl/chest_clock_gate.sv" "$rtl/chest_metal_bit.sv"
    echo -n "sched: "
    run "$out/run.log" +verilator+rand+reset+2 +verilator+seed+1 || status=1
    ;;
  *)
    echo "unknown bench $bench"
    exit 1
    ;;
esac
exit $status
