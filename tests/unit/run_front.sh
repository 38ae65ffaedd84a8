#!/bin/sh
# builds the front-end unit bench for each filter length in use and runs every case
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/front/unit}
cases=${CASES:-$(ls -d "$root"/tests/cases/unit_front/*/)}
mkdir -p "$build"
status=0
for case in $cases; do
  case=${case%/}
  taps=$(printf '%d' "0x$(tail -n 1 "$case/config.hex")")
  binary=$build/taps_$taps/Vfront_bench
  if [ ! -x "$binary" ]; then
    verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
      -GTAPS="$taps" --top-module front_bench -Mdir "$build/taps_$taps" \
      "$root/rtl/prefix_adder.sv" "$root/rtl/signed_multiplier.sv" \
      "$root/rtl/farrow_interpolator.sv" "$root/rtl/matched_filter.sv" "$root/rtl/timing_recovery.sv" \
      "$root/tests/unit/front_unit.sv" "$root/tests/unit/front_bench.sv" > "$build/taps_$taps.log" 2>&1 \
      || { cat "$build/taps_$taps.log"; exit 1; }
  fi
  "$binary" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 +case="$case" 2>&1 || status=1
done
exit $status
