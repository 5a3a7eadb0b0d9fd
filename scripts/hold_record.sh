#!/bin/bash
# usage: scripts/hold_record.sh LEVEL
# ODB (with STAGE when its name is not a stage), SPEF, CHANNEL_DIR, OUT and TIMEOUT may be set in the environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}

# stages from the most advanced back with their flow scripts, and the stages that have a clock tree
case $level in
  hdm_channel)
    stages="6_final:final 8_eco:eco 8_route:route 8_grt:route 7_cts:cts 6_dpl:place"
    tree_stages="6_final 8_eco 8_route 8_grt 7_cts"
    spef_name=8_eco.spef
    limit=8
    default_timeout=1800
    ;;
  anantapur_hdm)
    stages="6_final:final 6_eco:eco 6_route:route 5_cts:cts 4_place:place"
    tree_stages="6_final 6_eco 6_route 5_cts"
    spef_name=6_eco.spef
    limit=10
    default_timeout=5400
    ;;
  *)
    echo "usage: scripts/hold_record.sh hdm_channel|anantapur_hdm"
    echo "HOLD-RECORD FAIL: unknown level '$level'"
    exit 2
    ;;
esac

build=$root/build/$level
out=$(realpath -ms "${OUT:-$root/build/own_checks/$level}")
work=$out/hold_record
timeout=${TIMEOUT:-$default_timeout}
channel_dir=${CHANNEL_DIR:-$root/build/hdm_channel}
report=$out/hold_record.rpt
table=$out/hold_record.tsv
mkdir -p "$work"
: > "$report"
printf "level\tmode\tcorner\tlaunch\tcapture\tworst hold ps\ttns ps\tviolators\tworst endpoint\n" > "$table"

note() {
  echo "$*" | tee -a "$report"
}

record() {
  echo "$*" >> "$report"
}

finish() {
  if [[ $1 -eq 0 ]]; then
    note "HOLD-RECORD $level PASS"
    exit 0
  fi
  note "HOLD-RECORD $level FAIL, see $report"
  exit 1
}

for tool in openroad make timeout; do
  if ! command -v $tool > /dev/null; then
    note "missing tool $tool"
    finish 1
  fi
done
if [[ -z ${FLOW_HOME:-} || ! -f $FLOW_HOME/Makefile ]]; then
  note "no flow at FLOW_HOME '${FLOW_HOME:-}'"
  finish 1
fi

# database and its stage
odb=${ODB:-}
if [[ -z $odb ]]; then
  for entry in $stages; do
    if [[ -f $build/${entry%%:*}.odb ]]; then
      odb=$build/${entry%%:*}.odb
      break
    fi
  done
fi
if [[ -z $odb || ! -f $odb ]]; then
  note "missing database ${odb:-under $build}"
  finish 1
fi
stage=${STAGE:-$(basename "$odb" .odb)}

# the flow's hold repair ran when a stage script up to this one calls it
repair_ran=0
tree=0
known=0
for entry in $(echo $stages | tr ' ' '\n' | tac); do
  if [[ $known -eq 0 ]] && grep -qs 'repair_timing -hold' "$root/flow/$level/${entry##*:}.tcl"; then
    repair_ran=1
  fi
  [[ ${entry%%:*} == "$stage" ]] && known=1
done
if [[ $known -eq 0 ]]; then
  note "unknown stage $stage of $odb (STAGE names it)"
  finish 1
fi
for name in $tree_stages; do
  [[ $name == "$stage" ]] && tree=1
done

spef=${SPEF-}
# each level's final database is its ECO's, whose extraction follows the routed stage's
if [[ $level == anantapur_hdm && $stage == 6_route ]]; then
  spef_name=6_route.spef
elif [[ $level == hdm_channel && $stage == 8_route ]]; then
  spef_name=8_route.spef
fi
if [[ -z ${SPEF+set} && ( $stage == *route || $stage == *_eco || $stage == 6_final ) && -f $build/$spef_name ]]; then
  spef=$build/$spef_name
fi

# The tree stages name some clock buffers and their output nets alike, and a SPEF reader then takes the net's
# nodes for pins of the buffer. The sessions rename such nets with a _net suffix, and the SPEF's name map follows.
rename_spef_nets() {
  awk '
    FNR == 1 { pass++ }
    $1 == "*NAME_MAP" { map = 1; if (pass == 2) print; next }
    $1 ~ /^\*[A-Z]/ { map = 0 }
    pass == 1 {
      if (map && NF == 2) count[$2]++
      if ($1 == "*D_NET") net[$2] = 1
      next
    }
    map && NF == 2 && count[$2] > 1 && ($1 in net) { print $1, $2 "_net"; renamed++; next }
    { print }
    END { print renamed + 0 > "/dev/stderr" }
  ' "$1" "$1" 2> "$1.renamed" > "$1.new" && mv "$1.new" "$1"
}

# private copies, since the flow may rewrite its results meanwhile
stamp=$(stat -c %Y "$odb")
cp "$odb" "$work/design.odb" || { note "cannot copy $odb"; finish 1; }
if [[ $(stat -c %Y "$odb") != "$stamp" ]]; then
  note "$odb changed while it was copied"
  finish 1
fi
record "database: $odb ($(date -u -d @"$stamp" '+%Y-%m-%d %H:%M UTC')), stage $stage"
if [[ -n $spef ]]; then
  if [[ ! -f $spef ]]; then
    note "missing parasitics $spef"
    finish 1
  fi
  cp "$spef" "$work/design.spef" || { note "cannot copy $spef"; finish 1; }
  rename_spef_nets "$work/design.spef" || { note "cannot rewrite $work/design.spef"; finish 1; }
  record "parasitics: $spef ($(date -u -r "$spef" '+%Y-%m-%d %H:%M UTC'))"
  spef=$work/design.spef
else
  note "parasitics: none extracted, estimated from placement"
fi
if [[ $level == anantapur_hdm ]]; then
  record "partition views: $channel_dir"
fi

failed=0
if [[ $tree -eq 0 ]]; then
  note "no clock tree in $stage, so clocks are ideal and no hold figure counts"
  failed=1
fi

# one session a mode and corner
# Each corner is timed in a session of its own, because with several corners loaded the latencies that the SDC
# takes from the layout (at_mean_arrival) and those of generated clocks can mix corners.
corners="slow typ fast"
run_session() {
  local mode=$1 corner=$2 buffers=$3
  local name=hold_record_${mode}_$corner
  local log=$work/orfs/logs/asap7/$level/base/$name.log
  rm -f "$log"
  HOLD_LEVEL=$level HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_BUFFERS=$buffers HOLD_ODB=$work/design.odb \
    HOLD_LIBRARY_DIR=$work/liberty \
    HOLD_SPEF=$spef HOLD_TREE=$tree HOLD_SDC=$root/constraints/$level.$mode.sdc HOLD_TABLE=$work/pairs_${mode}_$corner.tsv \
    timeout "$timeout" make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$work/orfs" NUM_CORES=1 CHANNEL_DIR="$channel_dir" \
    run RUN_SCRIPT="$root/scripts/hold_record.tcl" RUN_LOG_NAME_STEM="$name" > "$work/make_${mode}_$corner.log" 2>&1
  local status=$?
  if [[ $status -eq 124 ]]; then
    note "$mode $corner: timed out after $timeout s"
    return 1
  fi
  if [[ $status -ne 0 ]] || ! grep -qsx "HOLD DONE $mode $corner" "$log"; then
    note "$mode $corner: session failed (exit $status)"
    grep -hE '^HOLD ERROR|ERROR' "$log" "$work/make_${mode}_$corner.log" 2>/dev/null | head -5 | tee -a "$report"
    return 1
  fi
  grep -E '^HOLD PARASITICS' "$log" | sed "s/^HOLD /$mode $corner: /" >> "$report"
  record "$mode $corner: $(sed -n 's/^HOLD GATE CONDITIONS //p' "$log") clock gate arcs read without their enable condition"
  local one_edge
  one_edge=$(sed -n 's/^HOLD ONE EDGE //p' "$log")
  if [[ ! $one_edge =~ ^([0-9]+)\ ?(.*)$ ]]; then
    note "$mode $corner: no count of register clock pins that miss a clock edge"
    return 1
  fi
  if [[ ${BASH_REMATCH[1]} -gt 0 ]]; then
    note "$mode $corner: ${BASH_REMATCH[1]} register clock pins see one clock edge only, so their hold is untimed" \
      "(${BASH_REMATCH[2]} ...)"
    return 1
  fi
  local renamed
  renamed=$(sed -n 's/^HOLD RENAMED NETS //p' "$log")
  if [[ -n $spef && $renamed != "$(cat "$spef.renamed")" ]]; then
    note "$mode $corner: $renamed nets renamed, but $(cat "$spef.renamed") in the SPEF"
    return 1
  fi
  return 0
}

# the hold buffers are counted once, in the first functional session
rm -f "$work"/pairs_*.tsv "$work"/make_*.log
buffers=1
for mode in func shift; do
  for corner in $corners; do
    run_session $mode $corner $buffers || failed=1
    buffers=0
  done
done
if [[ $failed -ne 0 ]] && ! compgen -G "$work/pairs_func_*.tsv" > /dev/null; then
  finish 1
fi
for mode in func shift; do
  for corner in $corners; do
    cat "$work/pairs_${mode}_$corner.tsv" >> "$table" 2>/dev/null
  done
done

# pairs that must be timed
required="func:core_clk:core_clk shift:scan_clk:scan_clk"
if [[ $level == hdm_channel ]]; then
  required="$required func:ch_clk:ch_clk"
else
  required="$required func:core_clk:cfg_clk func:cfg_clk:core_clk func:cfg_clk:cfg_clk"
  for channel in 0 1 2 3 4 5 6 7; do
    required="$required func:ch_clk$channel:ch_clk$channel"
  done
fi
for pair in $required; do
  IFS=: read -r mode launch capture <<< "$pair"
  for corner in $corners; do
    if ! awk -F'\t' -v m="$mode" -v c="$corner" -v l="$launch" -v k="$capture" \
        '$2 == m && $3 == c && $4 == l && $5 == k { found = 1 } END { exit !found }' "$table"; then
      note "$mode $corner: no hold path from $launch to $capture"
      failed=1
    fi
  done
done

# worst hold by pair and corner
misses=()
record ""
record "$(printf '%-6s %-6s %-10s %-10s %10s %10s %6s' mode corner launch capture 'worst ps' 'tns ps' count)"
while IFS=$'\t' read -r _ mode corner launch capture slack tns violators endpoint; do
  record "$(printf '%-6s %-6s %-10s %-10s %10s %10s %6s' "$mode" "$corner" "$launch" "$capture" "$slack" "$tns" "$violators")"
  if awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
    misses+=("$mode $corner $launch -> $capture: hold slack $slack ps, $violators endpoints, worst at $endpoint")
  fi
done < <(tail -n +2 "$table")
record ""
for miss in "${misses[@]}"; do
  note "$miss"
  failed=1
done
for mode in func shift; do
  for corner in $corners; do
    grep -h '^HOLD MISSES' "$work/orfs/logs/asap7/$level/base/hold_record_${mode}_$corner.log" 2>/dev/null |
      sed 's/^HOLD MISSES /misses: /' >> "$report"
  done
done

# hold buffers against the standard cells
log=$work/orfs/logs/asap7/$level/base/hold_record_func_${corners%% *}.log
buffers=$(grep -m1 '^HOLD BUFFERS ' "$log" 2>/dev/null)
if [[ ! $buffers =~ ^HOLD\ BUFFERS\ ([0-9]+)\ ([0-9.]+)\ ([0-9.]+)\ ([0-9.]+)$ ]]; then
  note "no hold buffer figure"
  finish 1
fi
count=${BASH_REMATCH[1]}
area=${BASH_REMATCH[2]}
share=${BASH_REMATCH[3]}
total=${BASH_REMATCH[4]}
note "hold buffers: $count, $area um2, $share% of $total um2 of standard cells (limit $limit%)"
record "$(grep -m1 '^HOLD BUFFER MASTERS' "$log" | sed 's/^HOLD BUFFER MASTERS/hold buffer masters:/')"
printf "%s\thold buffers\t\t%s\t%s um2\t%s%%\tlimit %s%%\t%s um2 of standard cells\n" \
  "$level" "$count" "$area" "$share" "$limit" "$total" >> "$table"
if grep -q '^HOLD BUFFER OTHERS' "$log"; then
  note "hold cells that are no buffer: $(grep -m1 '^HOLD BUFFER OTHERS' "$log" | cut -d' ' -f4-)"
  failed=1
fi
if [[ $count -eq 0 && $repair_ran -eq 1 ]]; then
  note "hold repair ran up to $stage, yet no hold buffer is found by name"
  failed=1
fi
if ! awk -v s="$share" -v l="$limit" 'BEGIN { exit !(s < l) }'; then
  note "hold buffers take $share% of the standard-cell area, not under $limit%"
  failed=1
fi

finish $failed
