#!/bin/sh
# scripts/reset_x.sh DESIGN_JSON WORK: four-state simulation of the RTL in Icarus through reset and idle
set -e
design=$1
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
scripts=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
includes=$(python3 -c 'import json, sys; print(" ".join("-I" + folder for folder in json.load(open(sys.argv[1])).get("inc", [])))' "$design")
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb $includes \
  "$scripts/reset_x_tb.sv" $files \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; echo "FAIL: the RTL did not build"; exit 1; }
vvp -n "$work/reset_x.vvp" | tee "$work/run.log"
grep -q "^pass:" "$work/run.log"
