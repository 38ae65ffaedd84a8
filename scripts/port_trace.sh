#!/bin/bash
# scripts/port_trace.sh WORK REFERENCE_COMMIT: runs every bench test on the RTL and on the reference release's RTL and compares their output ports cycle by cycle
set -euo pipefail
work=$1
reference=$2
root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
work=$(cd "$work" && pwd)

# reference RTL from the release commit, with its ECO patch when it has one
rm -rf "$work/reference"
mkdir -p "$work/reference"
git -C "$root" archive "$reference" rtl design.json eco | tar -x -C "$work/reference"
if [ -f "$work/reference/eco/evm_limit/rtl.patch" ]; then
  patch -s -p1 -d "$work/reference" < "$work/reference/eco/evm_limit/rtl.patch"
fi

# tests and files from design.json
tests=$(python3 -c 'import json,sys; print(" ".join(a.split("=",1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
files() {
  python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$1/design.json" "$1"
}

build() {
  local name=$1
  local tree=$2
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -O1 -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
    --x-initial unique --x-assign unique --top-module qam_analyzer_tb \
    -Mdir "$work/obj_$name" -o bench \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/scripts/sg13g2_slgcp_1.sv" \
    $(files "$tree") "$root/tests/trace/port_trace.sv" "$root/tests/trace/port_trace_bind.sv" "$root/tb/qam_analyzer_tb.sv" \
    > "$work/$name.log" 2>&1 || { tail -20 "$work/$name.log"; echo "FAIL: $name did not build"; exit 1; }
}

build reference "$work/reference" &
reference_build=$!
build design "$root"
wait $reference_build

# every test on both, four at a time
run() {
  local name=$1
  local test=$2
  cd "$root"
  "$work/obj_$name/bench" +verilator+seed+1 +test=$test +period_ns=8.51 +trace="$work/$name.$test.trace" > "$work/$name.$test.log" 2>&1
}
export -f run
export work root
printf '%s\n' $tests | sed 's/^/reference /; p; s/^reference /design /' | xargs -P 4 -L 1 bash -c 'run "$0" "$1"' || true

failed=0
for test in $tests; do
  for name in reference design; do
    if [ ! -s "$work/$name.$test.trace" ]; then
      echo "FAIL $test: $name wrote no trace"
      failed=$((failed + 1))
      continue 2
    fi
  done
  lines=$(wc -l < "$work/design.$test.trace")
  if cmp -s "$work/reference.$test.trace" "$work/design.$test.trace"; then
    echo "pass $test: $lines port changes equal"
  else
    first=$( (diff "$work/reference.$test.trace" "$work/design.$test.trace" || true) | sed -n '1,3p' | tr '\n' ' ')
    echo "FAIL $test: traces differ: $first"
    failed=$((failed + 1))
  fi
done
echo "port trace: $(echo $tests | wc -w) tests, $failed differ"
[ $failed -eq 0 ]
