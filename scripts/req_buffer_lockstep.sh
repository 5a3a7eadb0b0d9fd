#!/bin/bash
# usage: scripts/req_buffer_lockstep.sh REFERENCE [CYCLES] [SEED]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
reference=${1:-}
cycles=${2:-4000000}
seed=${3:-1}
design=${DESIGN:-$root/rtl/top/req_buffer.sv}
out=${OUT:-$root/build/own_checks/req_buffer_lockstep}
report=$out/lockstep_seed$seed.rpt
mkdir -p "$out"
: > "$report"

note() {
  echo "$*" | tee -a "$report"
}

for file in "$reference" "$design"; do
  if [[ -z $file || ! -f $file ]]; then
    note "usage: scripts/req_buffer_lockstep.sh REFERENCE [CYCLES] [SEED]"
    note "LOCKSTEP FAIL: no file '$file'"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  note "LOCKSTEP FAIL: missing tool verilator"
  exit 1
fi
note "design: $design"
note "reference: $reference"

# the reference keeps its own module name, so both copies can be elaborated together
sed 's/^module req_buffer\b/module req_buffer_ref/' "$reference" > "$out/req_buffer_ref.sv"
if ! grep -q '^module req_buffer_ref\b' "$out/req_buffer_ref.sv"; then
  note "LOCKSTEP FAIL: no module req_buffer in $reference"
  exit 1
fi

if ! verilator --binary --timing -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module req_buffer_lockstep --Mdir "$out/obj" -o lockstep \
    "$root/tb/own/req_buffer_lockstep.sv" "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/top/find_first.sv" "$root/rtl/top/find_first_four.sv" \
    "$design" "$out/req_buffer_ref.sv" > "$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log" | tee -a "$report"
  note "LOCKSTEP FAIL: build failed, see $out/build.log"
  exit 1
fi

"$out/obj/lockstep" +cycles=$cycles +seed=$seed > "$out/lockstep_seed$seed.log" 2>&1
status=$?
grep -E '^(INFO|MISMATCH|  |ACTIVITY|SAMPLES|RESULT)' "$out/lockstep_seed$seed.log" >> "$report"
grep -E '^(ACTIVITY|SAMPLES|RESULT)' "$out/lockstep_seed$seed.log"
if [[ $status -ne 0 ]] || [[ $(grep -c '^RESULT PASS$' "$out/lockstep_seed$seed.log") -ne 1 ]]; then
  grep -m12 -E '^(MISMATCH|  )' "$out/lockstep_seed$seed.log"
  note "LOCKSTEP FAIL (seed $seed), see $report"
  exit 1
fi
note "LOCKSTEP PASS (seed $seed, $cycles cycles)"
