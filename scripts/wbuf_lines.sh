#!/bin/bash
# usage: scripts/wbuf_lines.sh [TEST ...]
# OUT names the output folder.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -ms "${OUT:-$root/build/own_checks/wbuf_lines}")
report=$out/wbuf_lines.rpt
tests=${*:-workload latency crc_replay parse_full hazards resets reset_write config sustained starvation review partition_limits}
mkdir -p "$out"
: > "$report"

note() {
  echo "$*" | tee -a "$report"
}

if ! command -v verilator > /dev/null; then
  note "LINES FAIL: missing tool verilator"
  exit 1
fi

# the clock gate and clock mux cells, as plain models
cat > "$out/cells.sv" <<'CELLS'
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule
CELLS

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --top-module hdm_tb -o bench -j 1 \
    --Mdir "$out/obj" -I"$root/model" -I"$root/tb" -I"$root/rtl/common" \
    "$out/cells.sv" "$root"/rtl/macros/*.sv "$root"/rtl/common/*.sv "$root"/rtl/channel/*.sv "$root"/rtl/top/*.sv \
    "$root/model/hdm_ref_pkg.sv" "$root/tb/bench_pkg.sv" "$root/tb/cfg_master.sv" "$root/tb/hdm_tb.sv" \
    "$root/tb/hdm_test.sv" "$root/tb/link_partner.sv" "$root/tb/mc_model.sv" "$root/tb/own/wbuf_lines.sv" \
    --build > "$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log" | tee -a "$report"
  note "LINES FAIL: build failed, see $out/build.log"
  exit 1
fi

failed=0
writes=0
for test in $tests; do
  log=$out/$test.log
  timeout 1800 "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=1 > "$log" 2>&1
  status=$?
  line=$(grep -m1 '^LINES writes' "$log")
  grep '^LINES ' "$log" | grep -v '^LINES writes' | tee -a "$report"
  if [[ $status -ne 0 || -z $line ]] || ! grep -q '^BENCH PASS' "$log"; then
    note "$test: no result or the bench did not pass (exit $status), see $log"
    failed=1
    continue
  fi
  note "$test: ${line#LINES }"
  errors=$(sed -E 's/.*errors ([0-9]+)$/\1/' <<< "$line")
  count=$(sed -E 's/^LINES writes ([0-9]+),.*/\1/' <<< "$line")
  writes=$((writes + count))
  if [[ $errors -ne 0 ]]; then
    failed=1
  fi
done

if [[ $writes -eq 0 ]]; then
  note "no line written in any test"
  failed=1
fi
if [[ $failed -ne 0 ]]; then
  note "LINES FAIL"
  exit 1
fi
note "LINES PASS ($writes lines written)"
