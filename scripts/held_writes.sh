#!/bin/bash
# usage: scripts/held_writes.sh [SEED ...]
# RTL may name another rtl folder, OUT the output folder.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$(realpath -ms "${RTL:-$root/rtl}")
out=$(realpath -ms "${OUT:-$root/build/own_checks/held_writes}")
report=$out/held_writes.rpt
seeds=${*:-1 2 3}
mkdir -p "$out"
: > "$report"

note() {
  echo "$*" | tee -a "$report"
}

if ! command -v verilator > /dev/null; then
  note "HELD WRITES FAIL: missing tool verilator"
  exit 1
fi
if [[ ! -d $rtl_root/top || ! -d $rtl_root/channel ]]; then
  note "HELD WRITES FAIL: no RTL under '$rtl_root'"
  exit 1
fi
note "rtl: $rtl_root"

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
    --Mdir "$out/obj" -I"$root/model" -I"$root/tb" -I"$rtl_root/common" \
    "$out/cells.sv" "$root"/rtl/macros/*.sv "$rtl_root"/common/*.sv "$rtl_root"/channel/*.sv "$rtl_root"/top/*.sv \
    "$root/model/hdm_ref_pkg.sv" "$root/tb/bench_pkg.sv" "$root/tb/cfg_master.sv" "$root/tb/hdm_tb.sv" \
    "$root/tb/hdm_test.sv" "$root/tb/link_partner.sv" "$root/tb/mc_model.sv" \
    --build > "$out/build.log" 2>&1; then
  grep -m5 '%Error' "$out/build.log" | tee -a "$report"
  note "HELD WRITES FAIL: build failed, see $out/build.log"
  exit 1
fi

# every seed runs, and its own lines and the bench's verdict go into the report
failed=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  timeout 600 "$out/obj/bench" +verilator+seed+$seed +seed=$seed +test=held_writes +period_ns=1 > "$log" 2>&1
  status=$?
  grep -E '^(held_writes:|stalled controllers:|lines in use at peak:|BENCH)' "$log" | sed "s/^/seed $seed: /" | tee -a "$report"
  if [[ $status -ne 0 ]] || ! grep -q '^held_writes: .* writes in' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    note "seed $seed: the bench did not pass (exit $status), see $log"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  note "HELD WRITES FAIL"
  exit 1
fi
note "HELD WRITES PASS"
