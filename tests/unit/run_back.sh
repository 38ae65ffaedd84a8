#!/bin/sh
# builds the carrier loop and equalizer unit bench and runs every case
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/back/unit}
cases=${CASES:-$(ls -d "$root"/tests/cases/unit_back/*/)}
mkdir -p "$build"
verilator --binary --timing -j 4 --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module back_bench -Mdir "$build" \
  "$root/rtl/prefix_adder.sv" "$root/rtl/signed_multiplier.sv" "$root/rtl/symbol_slicer.sv" \
  "$root/rtl/carrier_loop.sv" "$root/rtl/lms_equalizer.sv" \
  "$root/tests/unit/back_bench.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
status=0
for case in $cases; do
  "$build/Vback_bench" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 +case="${case%/}" 2>&1 || status=1
done
exit $status
