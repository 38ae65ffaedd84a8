#!/bin/bash
# scripts/port_trace.sh WORK REFERENCE_COMMIT [DESIGN_TREE]: runs every bench test and the clock gating tests on the RTL and on the reference release's RTL and compares their output ports cycle by cycle
set -euo pipefail
work=$1
reference=$2
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(cd "${3:-$root}" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
work=$(cd "$work" && pwd)

# reference RTL from the release commit, with its ECO patch when it has one
rm -rf "$work/reference"
mkdir -p "$work/reference"
git -C "$root" archive "$reference" rtl design.json | tar -x -C "$work/reference"
if git -C "$root" cat-file -e "$reference:eco/evm_limit/rtl.patch" 2>/dev/null; then
  git -C "$root" show "$reference:eco/evm_limit/rtl.patch" | patch -s -p1 -d "$work/reference"
fi

# tests and files from design.json
tests=$(python3 -c 'import json,sys; print(" ".join(a.split("=",1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
files() {
  python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$1/design.json" "$1"
}

# the gating bench's tests, which the locked bench does not have
gating_tests="gate_abort gate_start_after_done gate_core_reset gate_config gate_zero gate_stream_wait gate_fit_abort gate_random gate_capture_completion"

# The benches' C++ compiles at low optimization, which takes half the time of the default and runs as fast.
build() {
  local name=$1
  local tree=$2
  local top=$3
  local bench=$4
  local monitor=${5:-}
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -O1 -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
    --x-initial unique --x-assign unique --top-module "$top" +incdir+"$root/tests/gating" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Mdir "$work/obj_$name" -o bench \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/scripts/sg13g2_slgcp_1.sv" \
    $(files "$tree") "$root/tests/trace/port_trace.sv" "$root/tests/trace/sram_enable_check.sv" "$root/tests/trace/read_restart_check.sv" "$root/tests/trace/port_trace_bind.sv" $monitor "$bench" \
    > "$work/$name.log" 2>&1 || { tail -20 "$work/$name.log"; echo "FAIL: $name did not build"; exit 1; }
}

# bench, then gating bench, each on both; the design alone carries the monitor of its repairs
monitor="$root/tests/trace/repair_monitor.sv $root/tests/trace/repair_bind.sv"
build reference "$work/reference" qam_analyzer_tb "$root/tb/qam_analyzer_tb.sv" &
reference_build=$!
build design "$design" qam_analyzer_tb "$root/tb/qam_analyzer_tb.sv" "$monitor"
wait $reference_build
build gating_reference "$work/reference" gating_tb "$root/tests/gating/gating_tb.sv" &
reference_build=$!
build gating_design "$design" gating_tb "$root/tests/gating/gating_tb.sv" "$monitor"
wait $reference_build

# every test on both, four at a time, the long gating runs first
# A hang ends after 15 minutes.
run() {
  local name=$1
  local test=$2
  local bench=$work/obj_$name/bench
  local status=0
  case $test in
    gate_*) bench=$work/obj_gating_$name/bench ;;
  esac
  cd "$root"
  timeout 900 "$bench" +verilator+seed+1 +test=$test +period_ns=7.407 +trace="$work/$name.$test.trace" \
    +repairs="$work/$name.$test.repairs" \
    > "$work/$name.$test.log" 2>&1 || status=$?
  echo $status > "$work/$name.$test.exit"
}
export -f run
export work root
rm -f "$work"/*.trace "$work"/*.exit "$work"/*.accepted "$work"/*.repairs
printf '%s\n' $gating_tests $tests | sed 's/^/reference /; p; s/^reference /design /' | xargs -P 4 -L 1 bash -c 'run "$0" "$1"' || true

# a difference first, then a run that did not end as it should
# The design must end with BENCH PASS. The reference runs the same bench, whose checks of ID and of the
# limit test expect release 2.1, so it may end with BENCH FAIL, but only in a run where the comparison
# accepted a difference, and it must reach the bench's verdict without a stop.
failed=0
for test in $tests $gating_tests; do
  for name in reference design; do
    if [ ! -s "$work/$name.$test.trace" ]; then
      echo "FAIL $test: $name wrote no trace"
      failed=$((failed + 1))
      continue 2
    fi
  done
  if ! result=$(python3 "$root/tests/trace/compare_traces.py" "$work/reference.$test.trace" "$work/design.$test.trace" \
      "$work/$test.accepted" "$work/design.$test.repairs"); then
    echo "FAIL $test: traces differ: $result"
    for name in reference design; do
      if [ "$(cat "$work/$name.$test.exit" 2>/dev/null || echo missing)" != 0 ]; then
        echo "  $name stopped: $(grep -m 1 '%Error' "$work/$name.$test.log" || tail -n 1 "$work/$name.$test.log")"
      fi
    done
    failed=$((failed + 1))
    continue
  fi
  accepted=$(awk '{ total += $2 } END { print total + 0 }' "$work/$test.accepted")
  status=$(cat "$work/design.$test.exit" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || ! grep -q '^BENCH PASS$' "$work/design.$test.log"; then
    echo "FAIL $test: design ended with exit $status and no BENCH PASS: $(grep -m 1 '%Error\|: FAIL' "$work/design.$test.log" || tail -n 1 "$work/design.$test.log")"
    failed=$((failed + 1))
    continue
  fi
  status=$(cat "$work/reference.$test.exit" 2>/dev/null || echo missing)
  verdict=$(grep -x 'BENCH PASS\|BENCH FAIL' "$work/reference.$test.log" | tail -n 1 || true)
  if [ "$status" != 0 ] || [ -z "$verdict" ] || grep -q '(run stopped)' "$work/reference.$test.log" \
      || { [ "$verdict" = "BENCH FAIL" ] && [ "$accepted" -eq 0 ]; }; then
    echo "FAIL $test: reference ended with exit $status and ${verdict:-no verdict}: $(grep -m 1 '%Error\|: FAIL' "$work/reference.$test.log" || tail -n 1 "$work/reference.$test.log")"
    failed=$((failed + 1))
    continue
  fi
  note=
  if [ "$verdict" = "BENCH FAIL" ]; then
    note=", reference bench $(grep -m 1 -o '[0-9]* failed$' "$work/reference.$test.log"), first \"$(grep -m 1 ': FAIL' "$work/reference.$test.log")\""
  fi
  echo "pass $test: $result$note"
done
totals=$(awk '{ total[$1] += $2; if (!($1 in order)) { order[$1] = ++kinds; name[kinds] = $1 } }
  END { for (kind = 1; kind <= kinds; kind++) printf "%s%s %d", (kind > 1 ? ", " : ""), name[kind], total[name[kind]] }' "$work"/*.accepted 2>/dev/null || true)
echo "port trace: $(echo $tests $gating_tests | wc -w) tests, $failed differ, accepted differences: ${totals:-none}"
[ $failed -eq 0 ]
