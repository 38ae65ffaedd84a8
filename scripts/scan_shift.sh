#!/bin/sh
# scripts/scan_shift.sh NETLIST CHAINS WORK: flushes every scan chain of the netlist in Verilator
set -e
netlist=$1
chains=$2
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
scripts=$(cd "$(dirname "$0")" && pwd)
if [ ! -r "$netlist" ] || [ ! -r "$chains" ]; then
  echo "FAIL: can't read $netlist or $chains"
  exit 1
fi
mkdir -p "$work"

# cell models from the Liberty functions; the clock gate's and the macros' ports come from elsewhere
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -l "$work/macros.log" -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/macros.v"

# chain lengths in scan_in order
awk '$1 == "chain" { length_of[$2] = $6; count++ }
  END {
    if (count != 8) { print "error: " count " chains" > "/dev/stderr"; exit 1 }
    printf "localparam int LENGTH [8] = %s", "%{"
    for (chain = 0; chain < 8; chain++) printf "%s%d", (chain ? ", " : ""), length_of[chain]
    print "};"
  }' "$chains" | sed 's/%{/'"'"'{/' > "$work/chain_lengths.svh"

verilator --binary --timing -j 8 -O1 --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "$scripts/scan_shift_tb.sv" "$scripts/sg13g2_slgcp_1.sv" "$work/cells.v" "$work/macros.v" "$netlist" > "$work/verilator.log" 2>&1 ||
  { tail -20 "$work/verilator.log"; echo "FAIL: the netlist did not build"; exit 1; }
"$work/obj/Vscan_shift_tb" | tee "$work/run.log"
grep -q "^pass:" "$work/run.log"
