#!/bin/bash
# scripts/capture_read_proof.sh WORK: proves the capture banks' two-cycle read and runs the bench with a slow macro read port, which must pass at 9.0 ns and fail at 15.0 ns
set -euo pipefail
work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"
failed=0

# tools and files
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in sby yosys yosys-abc yices-smt2 verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
for file in tests/proof/capture_read.sby tests/proof/capture_read_proof.sv tests/proof/slow_read_port.sv \
    rtl/pass_sequencer.sv rtl/capture_read.sv rtl/sync_bits.sv tb/qam_analyzer_tb.sv \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done

# proofs
# joint proves the restart rule on the sequencer and the read side together, and alone proves the read
# side under that rule for any read command. Only a pdr proof passes, so a bounded or undecided result fails.
prove() {
  local task=$1
  local log=$work/proof_$task.log
  local status=0
  sby -f -d "$work/proof_$task" tests/proof/capture_read.sby "$task" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q 'summary: engine_0 (abc pdr) returned PASS' "$log" \
      || ! grep -q 'DONE (PASS, rc=0)' "$log"; then
    echo "FAIL: proof $task: $(grep -m 1 'failed assertion\|DONE (' "$log" || tail -n 1 "$log")"
    failed=$((failed + 1))
    return
  fi
  local outputs
  local frame
  local seconds
  outputs=$(awk '/Proved output [0-9]+ in frame/ { proved[$(NF - 3)] = 1 } END { print length(proved) }' "$log")
  frame=$(awk '/Proved output [0-9]+ in frame/ { sub(/\.$/, "", $NF); if ($NF + 0 > max) max = $NF + 0 } END { print max + 0 }' "$log")
  seconds=$(awk '/Property proved\. +Time =/ { print $(NF - 1) }' "$log")
  echo "pass: proof $task, abc pdr, $outputs properties proved by frame $frame in $seconds s"
}

prove joint
prove alone

# covers
# Each cover must be reached, so that no check above holds only because its case never happens.
log=$work/cover.log
status=0
sby -f -d "$work/cover" tests/proof/capture_read.sby cover > "$log" 2>&1 || status=$?
covers=$(grep -c '^ *cover (' tests/proof/capture_read_proof.sv)
reached=$(grep -c 'summary: *reached cover statement' "$log" || true)
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$log" || [ "$covers" -eq 0 ] || [ "$reached" -ne "$covers" ]; then
  echo "FAIL: covers: $reached of $covers reached: $(grep -m 1 'unreached cover\|DONE (' "$log" || tail -n 1 "$log")"
  failed=$((failed + 1))
else
  echo "pass: covers, $reached of $covers reached by smtbmc"
fi

# bench with the slow read port in place of the kit's 2P macro model
# Same build as the port comparison's.
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -O1 -DFUNCTIONAL -DUNIT_DELAY= \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  --x-initial unique --x-assign unique --top-module qam_analyzer_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir "$work/obj" -o bench \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tests/proof/slow_read_port.sv scripts/sg13g2_slgcp_1.sv \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tests/trace/port_trace.sv tests/trace/sram_enable_check.sv tests/trace/read_restart_check.sv \
  tests/trace/port_trace_bind.sv tb/qam_analyzer_tb.sv > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; echo "FAIL: bench with the slow read port did not build"; exit 1; }

# slow read port runs
# Data wrong for 9.0 ns, more than one core period, must still pass, and wrong for 15.0 ns, more than two
# periods, must fail by the bench's own checks. A stop, a time-out or a run whose macros saw no read
# counts as neither.
run() {
  local test=$1
  local delay=$2
  local expect=$3
  local log=$work/$test.$delay.log
  local status=0
  timeout 900 "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns=7.407 +read_delay_ns="$delay" \
    > "$log" 2>&1 || status=$?
  local verdict
  local ports
  verdict=$(grep -x 'BENCH PASS\|BENCH FAIL' "$log" | tail -n 1 || true)
  ports=$(grep -c "^slow read port .*: [1-9][0-9]* reads, data wrong for $(printf '%.3f' "$delay") ns after each$" "$log" || true)
  if [ $status -ne 0 ] || grep -q '%Error' "$log" || [ "$ports" -ne 8 ]; then
    echo "FAIL: $test at $delay ns: exit $status, $ports of 8 read ports reported: $(grep -m 1 '%Error' "$log" || tail -n 1 "$log")"
    failed=$((failed + 1))
  elif [ "$verdict" != "$expect" ]; then
    echo "FAIL: $test at $delay ns ended with ${verdict:-no verdict}, expected $expect: $(grep -m 1 ': FAIL' "$log" || tail -n 1 "$log")"
    failed=$((failed + 1))
  elif [ "$expect" = "BENCH FAIL" ]; then
    echo "pass: $test at $delay ns fails as it must: $(grep -m 1 ': FAIL' "$log")"
  else
    echo "pass: $test at $delay ns: $(grep -m 1 'checks passed' "$log")"
  fi
}

run offsets 9.0 "BENCH PASS"
run slow_rate 9.0 "BENCH PASS"
run offsets 15.0 "BENCH FAIL"
run slow_rate 15.0 "BENCH FAIL"

echo "capture read: $failed failed"
[ $failed -eq 0 ]
