#!/bin/bash
# scripts/seam_run.sh WORK TAPS [TEST]: builds the top-level bench with the filter at TAPS and runs its seam
# cases, or the bench run TEST
set -euo pipefail
work=$1
taps=$2
test=${3:-seams}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# the sign-off's bench build, with the top level's TAPS set through BENCH_TAPS
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -O1 -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_TAPS="$taps" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  --x-initial unique --x-assign unique --top-module qam_analyzer_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir "$work/obj" -o bench \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  scripts/sg13g2_slgcp_1.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/qam_analyzer_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: seam bench did not build"; exit 1; }

# one run, which passes only on its bench's pass line
status=0
"$work/obj/bench" +test="$test" +period_ns=7.407 > "$work/$test.log" 2>&1 || status=$?
grep -E 'FAIL|window|BENCH' "$work/$test.log" | tail -20
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$work/$test.log"; then
  echo "FAIL: $test run at $taps taps"
  exit 1
fi
echo "pass: $test run at $taps taps"
