#!/bin/bash
# usage: scripts/flat_timing.sh [anantapur_hdm]
# TOP_ODB, CHANNEL_ODB, TOP_SPEF, CHANNEL_SPEF (empty for none), CHANNEL_DIR, OUT and TIMEOUT may be set in the
# environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-anantapur_hdm}

if [[ $level != anantapur_hdm ]]; then
  echo "usage: scripts/flat_timing.sh [anantapur_hdm]"
  echo "FLAT-TIMING FAIL: flat timing runs on the top, not on '$level'"
  exit 2
fi

out=$(realpath -ms "${OUT:-$root/build/own_checks/anantapur_hdm}")
work=$out/flat_timing
timeout=${TIMEOUT:-3600}
channel_dir=${CHANNEL_DIR:-$root/build/hdm_channel}
report=$out/flat_timing.rpt
mkdir -p "$work"
: > "$report"

# tree targets: insertion at the slow corner, within half the skew limit, and skew at both corners
core_insertion=600
core_skew=100
channel_insertion=350
channel_skew=80

note() {
  echo "$*" | tee -a "$report"
}

finish() {
  if [[ $1 -eq 0 ]]; then
    note "FLAT-TIMING PASS"
    exit 0
  fi
  note "FLAT-TIMING FAIL, see $report"
  exit 1
}

for tool in openroad sta make timeout; do
  if ! command -v $tool > /dev/null; then
    note "missing tool $tool"
    finish 1
  fi
done
if [[ -z ${FLOW_HOME:-} || ! -f $FLOW_HOME/Makefile ]]; then
  note "no flow at FLOW_HOME '${FLOW_HOME:-}'"
  finish 1
fi

# the most advanced database of a level among the given stages
latest() {
  local build=$1
  shift
  for stage in "$@"; do
    if [[ -f $build/$stage.odb ]]; then
      echo "$build/$stage.odb"
      return
    fi
  done
}

channel_odb=${CHANNEL_ODB:-$(latest "$root/build/hdm_channel" 6_final 8_route 8_grt 7_cts)}
top_odb=${TOP_ODB:-$(latest "$root/build/anantapur_hdm" 6_final 6_eco 6_route 5_cts 4_place)}
if [[ -z $channel_odb ]]; then
  note "no partition database from its clock tree or later under build/hdm_channel"
  finish 1
fi
if [[ -z $top_odb ]]; then
  note "no placed top database under build/anantapur_hdm"
  finish 1
fi
channel_stage=$(basename "$channel_odb" .odb)
top_stage=$(basename "$top_odb" .odb)
channel_spef=${CHANNEL_SPEF-}
if [[ -z ${CHANNEL_SPEF+set} && $channel_stage == 8_route ]]; then
  channel_spef=$root/build/hdm_channel/8_route.spef
elif [[ -z ${CHANNEL_SPEF+set} && $channel_stage =~ ^(8_eco|6_final)$ ]]; then
  channel_spef=$root/build/hdm_channel/8_eco.spef
fi
top_spef=${TOP_SPEF-}
if [[ -z ${TOP_SPEF+set} && $top_stage == 6_route ]]; then
  top_spef=$root/build/anantapur_hdm/6_route.spef
elif [[ -z ${TOP_SPEF+set} && $top_stage =~ ^(6_eco|6_final)$ ]]; then
  top_spef=$root/build/anantapur_hdm/6_eco.spef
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
copy() {
  local source=$1 target=$2
  if [[ ! -f $source ]]; then
    note "missing $source"
    return 1
  fi
  local stamp
  stamp=$(stat -c %Y "$source")
  cp "$source" "$target" || { note "cannot copy $source"; return 1; }
  if [[ $(stat -c %Y "$source") != "$stamp" ]]; then
    note "$source changed while it was copied"
    return 1
  fi
  note "read $source ($(date -u -d @"$stamp" '+%Y-%m-%d %H:%M UTC'))"
}
rm -f "$work"/*.spef "$work"/*.renamed "$work"/*.v "$work"/libs_*.txt
copy "$channel_odb" "$work/channel.odb" || finish 1
copy "$top_odb" "$work/top.odb" || finish 1
for name in channel top; do
  spef_var=${name}_spef
  if [[ -n ${!spef_var} ]]; then
    copy "${!spef_var}" "$work/$name.spef" || finish 1
    rename_spef_nets "$work/$name.spef" || { note "cannot rewrite $work/$name.spef"; finish 1; }
    note "$name parasitics: extracted"
  else
    note "$name parasitics: none extracted, estimated from placement by OpenROAD"
  fi
done

# netlists from the databases, and estimated parasitics where none were extracted
netlist() {
  local name=$1 design=$2 spef_out=
  [[ -f $work/$name.spef ]] || spef_out=$work/$name.spef
  local log=$work/orfs/logs/asap7/$design/base/flat_netlist_$name.log
  FLAT_LEVEL=$design FLAT_ODB=$work/$name.odb FLAT_NETLIST=$work/$name.v FLAT_SPEF_OUT=$spef_out \
    FLAT_LIBS=$work/libs_$name.txt FLAT_SDC=$root/constraints/$design.func.sdc \
    timeout "$timeout" make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$design/config.mk" \
    WORK_HOME="$work/orfs" NUM_CORES=1 CHANNEL_DIR="$channel_dir" \
    run RUN_SCRIPT="$root/scripts/flat_timing_netlist.tcl" RUN_LOG_NAME_STEM="flat_netlist_$name" \
    > "$work/make_$name.log" 2>&1
  local status=$?
  if [[ $status -eq 124 ]]; then
    note "$name netlist: timed out after $timeout s"
    return 1
  fi
  if [[ $status -ne 0 ]] || ! grep -qs '^FLAT NETLIST DONE' "$log" || [[ ! -s $work/$name.v || ! -s $work/$name.spef ]]; then
    note "$name netlist: session failed (exit $status)"
    grep -hE 'ERROR' "$log" "$work/make_$name.log" 2>/dev/null | head -5 | tee -a "$report"
    return 1
  fi
  local renamed
  renamed=$(sed -n 's/^FLAT RENAMED NETS //p' "$log")
  if [[ -z $spef_out && $renamed != "$(cat "$work/$name.spef.renamed")" ]]; then
    note "$name netlist: $renamed nets renamed, but $(cat "$work/$name.spef.renamed") in the SPEF"
    return 1
  fi
}
netlist channel hdm_channel || finish 1
netlist top anantapur_hdm || finish 1

failed=0
if [[ ! $top_stage =~ ^(5_cts|6_route|6_eco|6_final)$ ]]; then
  note "the top ($top_stage) has no clock tree yet, so its clocks run through unbuffered nets"
  failed=1
fi

# one sta session a mode and corner
for mode in func shift; do
  for corner in slow fast; do
    log=$work/sta_${mode}_$corner.log
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$work/libs_top.txt $work/libs_channel.txt" \
      FLAT_CHANNEL_NETLIST=$work/channel.v FLAT_TOP_NETLIST=$work/top.v FLAT_TOP_SPEF=$work/top.spef \
      FLAT_CHANNEL_SPEF=$work/channel.spef FLAT_SDC=$root/constraints/anantapur_hdm.$mode.sdc \
      timeout "$timeout" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    note "$mode $corner: sta $(( $(date +%s) - start )) s"
    if [[ $status -eq 124 ]]; then
      note "$mode $corner: timed out after $timeout s"
      finish 1
    fi
    if [[ $status -ne 0 ]] || ! grep -q "^FLAT DONE $mode $corner" "$log"; then
      note "$mode $corner: sta failed (exit $status)"
      grep -E '^FLAT ERROR|Error' "$log" | head -5 | tee -a "$report"
      finish 1
    fi
  done
done

# every driver that loads something must carry parasitics, or the figures are partial
read -r _ _ unannotated _ dangling < <(grep -m1 '^FLAT UNANNOTATED ' "$work/sta_func_slow.log")
if [[ -z ${unannotated:-} ]]; then
  note "no parasitic annotation figure"
  finish 1
fi
note "drivers without parasitics: $unannotated, besides $dangling that drive nothing"
if [[ $unannotated -gt 0 ]]; then
  grep '^FLAT UNANNOTATED DRIVER' "$work/sta_func_slow.log" | sed 's/^FLAT UNANNOTATED DRIVER /  /' | tee -a "$report"
  failed=1
fi

# slack by group
note ""
note "$(printf '%-6s %-6s %-6s %-14s %10s %12s %9s  %s' mode corner check group 'wns ps' 'tns ps' violators 'worst endpoint')"
groups=0
while read -r _ _ mode corner check group wns tns violators endpoint; do
  groups=$((groups + 1))
  note "$(printf '%-6s %-6s %-6s %-14s %10s %12s %9s  %s' "$mode" "$corner" "$check" "$group" "$wns" "$tns" "$violators" "$endpoint")"
  if awk -v s="$wns" 'BEGIN { exit !(s < 0) }'; then
    failed=1
  fi
done < <(grep -h '^FLAT SLACK' "$work"/sta_{func,shift}_{slow,fast}.log)
for corner in slow fast; do
  for group in func:core_clk func:cfg_clk func:ch_clk0 func:ch_clk7 shift:scan_clk; do
    if ! grep -q "^FLAT SLACK ${group%%:*} $corner [a-z]* ${group#*:} " "$work/sta_${group%%:*}_$corner.log"; then
      note "${group%%:*} $corner: no paths in group ${group#*:}"
      failed=1
    fi
  done
done

# clock trees
# the insertion and skew targets are those of the functional clocks; scan_clk's tree is reported
note ""
note "$(printf '%-6s %-6s %-10s %-10s %8s %9s %9s %9s %9s' mode corner clock level registers 'mean ps' 'min ps' 'max ps' 'skew ps')"
clocks=0
while read -r _ _ mode corner clock where registers mean least most skew; do
  clocks=$((clocks + 1))
  note "$(printf '%-6s %-6s %-10s %-10s %8s %9s %9s %9s %9s' "$mode" "$corner" "$clock" "$where" "$registers" "$mean" "$least" "$most" "$skew")"
  [[ $where == both ]] || continue
  case $clock in
    core_clk) target=$core_insertion; limit=$core_skew ;;
    ch_clk*) target=$channel_insertion; limit=$channel_skew ;;
    *) continue ;;
  esac
  if ! awk -v s="$skew" -v l="$limit" 'BEGIN { exit !(s <= l) }'; then
    note "  $clock skew $skew ps at $corner, limit $limit ps"
    failed=1
  fi
  if [[ $corner == slow ]] && ! awk -v m="$mean" -v t="$target" -v l="$limit" \
      'BEGIN { exit !(m >= t - l / 2 && m <= t + l / 2) }'; then
    note "  $clock insertion $mean ps at $corner, target $target ps"
    failed=1
  fi
done < <(grep -h '^FLAT CLOCK' "$work"/sta_{func,shift}_{slow,fast}.log)
if [[ $groups -eq 0 || $clocks -eq 0 ]]; then
  note "no slack or clock figures"
  finish 1
fi
finish $failed
