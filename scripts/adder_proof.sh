#!/bin/bash
# scripts/adder_proof.sh ADDER WORK: proves the prefix adder equal to a plain sum at every width that the RTL uses
set -euo pipefail
adder=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# widths of the instances in the RTL
widths="22 23 28 30 32 33 34 36"

failed=0
for width in $widths; do
  log=$work/width_$width.log
  if ! yosys -l "$log" -q -p "read_slang -G WIDTH=$width --top adder_check $adder $root/tests/adder/adder_check.sv; \
      synth -flatten -top adder_check; sat -prove equal 1 -verify" > /dev/null 2>&1; then
    echo "FAIL: width $width, see $log"
    failed=1
  elif ! grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "FAIL: width $width, no proof in $log"
    failed=1
  else
    echo "pass: width $width"
  fi
done
exit $failed
