#!/bin/bash
# scripts/unit_equivalence.sh REFERENCE WORK UNIT...: proves each unit equal, register for register, to its RTL at commit REFERENCE
set -uo pipefail
reference=$1
work=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
cd "$root"
export TMPDIR=/tmp
failed=0

if ! git cat-file -e "$reference^{commit}" 2> /dev/null; then
  echo "FAIL: commit $reference is not in this clone"
  exit 1
fi

# leaf modules that a unit may instantiate, from this tree on both sides
leaves="rtl/prefix_adder.sv rtl/signed_multiplier.sv rtl/symbol_slicer.sv"

for unit in "$@"; do
  log=$work/$unit.log

  # the reference unit under a name of its own
  if ! git show "$reference:rtl/$unit.sv" | sed "s/^module $unit\b/module ${unit}_reference/" > "$work/${unit}_reference.sv"; then
    echo "FAIL: $unit: no rtl/$unit.sv at $reference"
    failed=$((failed + 1))
    continue
  fi

  # each side flat on its own, memories as registers, asynchronous resets as synchronous ones
  # Flattening both in one session drops the module that is not the top.
  for side in "$unit:rtl/$unit.sv" "${unit}_reference:$work/${unit}_reference.sv"; do
    name=${side%%:*}
    if ! yosys -l "$work/$name.elaborate.log" -q -p "read_slang --ignore-assertions --top $name ${side#*:} $leaves; \
        hierarchy -top $name; proc; memory; flatten; opt_clean; async2sync; write_rtlil $work/$name.il" > /dev/null 2>&1; then
      echo "FAIL: $name does not elaborate, see $work/$name.elaborate.log"
      failed=$((failed + 1))
      continue 2
    fi
  done

  # induction over the matched registers
  if ! yosys -l "$log" -q -p "read_rtlil $work/${unit}_reference.il; read_rtlil $work/$unit.il; \
      equiv_make ${unit}_reference $unit equiv; hierarchy -top equiv; opt_clean; equiv_struct; \
      equiv_simple -undef; equiv_induct -undef; tee -o $work/$unit.status equiv_status -assert" > /dev/null 2>&1; then
    echo "FAIL: $unit differs from $reference, see $log"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -q 'Equivalence successfully proven' "$work/$unit.status"; then
    echo "FAIL: $unit: no proof in $work/$unit.status"
    failed=$((failed + 1))
    continue
  fi
  proven=$(grep -o 'Found [0-9]* \$equiv cells' "$work/$unit.status" | head -n 1)
  echo "pass: $unit equal to $reference ($proven, all proven)"
done

echo "unit equivalence: $failed failed"
[ $failed -eq 0 ]
