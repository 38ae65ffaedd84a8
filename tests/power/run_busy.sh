#!/bin/sh
# tests/power/run_busy.sh [WORK]: busy cycles of each datapath unit by pass, RTL bench +test=workload
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/power/busy}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# the locked bench and the RTL as they are, the monitor bound into the top
cd "$root"
taskset -c 8-11 verilator --binary --timing -j 4 -O1 --top-module qam_analyzer_tb -Mdir "$work/obj" \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  $rtl tb/qam_analyzer_tb.sv tests/power/busy_monitor.sv tests/power/busy_bind.sv > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; echo "FAIL: the bench did not build"; exit 1; }
taskset -c 8 "$work/obj/Vqam_analyzer_tb" +verilator+seed+1 +test=workload +period_ns=7.407 > "$work/run.log" 2>&1 ||
  { tail -20 "$work/run.log"; echo "FAIL: the workload test did not pass"; exit 1; }
grep -q '^BENCH PASS' "$work/run.log" || { tail -20 "$work/run.log"; echo "FAIL: no BENCH PASS"; exit 1; }
python3 "$root/tests/power/busy_fraction.py" "$work/run.log"
