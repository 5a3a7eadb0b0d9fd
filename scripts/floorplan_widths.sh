#!/bin/bash
# usage: scripts/floorplan_widths.sh [anantapur_hdm]
# TOP_ODB, CHANNEL_FLOORPLAN, OUT and TIMEOUT may be set in the environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-anantapur_hdm}
channel_limit=12.0
utilization_target=53.0
utilization_band=2.0

if [[ $level != anantapur_hdm ]]; then
  echo "usage: scripts/floorplan_widths.sh [anantapur_hdm]"
  echo "FLOORPLAN-WIDTHS FAIL: the widths are a property of the top, not of '$level'"
  exit 2
fi

build=$root/build/anantapur_hdm
out=$(realpath -ms "${OUT:-$root/build/own_checks/anantapur_hdm}")
work=$out/floorplan_widths
timeout=${TIMEOUT:-900}
report=$out/floorplan_widths.rpt
channel_floorplan=${CHANNEL_FLOORPLAN:-$root/build/hdm_channel/2_floorplan.odb}
mkdir -p "$work"
: > "$report"

note() {
  echo "$*" | tee -a "$report"
}

finish() {
  if [[ $1 -eq 0 ]]; then
    note "FLOORPLAN-WIDTHS PASS"
    exit 0
  fi
  note "FLOORPLAN-WIDTHS FAIL, see $report"
  exit 1
}

for tool in openroad timeout; do
  if ! command -v $tool > /dev/null; then
    note "missing tool $tool"
    finish 1
  fi
done

top_odb=${TOP_ODB:-}
if [[ -z $top_odb ]]; then
  for stage in 6_final 6_eco 6_route 5_cts 4_place 3_pdn 2_floorplan; do
    if [[ -f $build/$stage.odb ]]; then
      top_odb=$build/$stage.odb
      break
    fi
  done
fi

# private copies, since the flow may rewrite its results meanwhile
copy() {
  local source=$1 target=$2
  if [[ -z $source || ! -f $source ]]; then
    note "missing database ${source:-of the top}"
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
copy "$top_odb" "$work/top.odb" || finish 1
copy "$channel_floorplan" "$work/channel_floorplan.odb" || finish 1

log=$work/floorplan_widths.log
WIDTHS_TOP_ODB=$work/top.odb WIDTHS_CHANNEL_ODB=$work/channel_floorplan.odb \
  timeout "$timeout" openroad -no_init -no_splash -threads 1 -exit "$root/scripts/floorplan_widths.tcl" > "$log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  note "timed out after $timeout s"
  finish 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^WIDTHS DONE' "$log"; then
  note "session failed (exit $status)"
  grep -E '^WIDTHS ERROR|ERROR' "$log" | head -5 | tee -a "$report"
  finish 1
fi

failed=0
read -r _ _ spine_y0 spine_y1 < <(grep -m1 '^WIDTHS SPINE' "$log")
note "spine: y $spine_y0 to $spine_y1 um"
note "$(printf '%-9s %-34s %9s' gap between um)"
channels=0
while read -r _ _ kind rest; do
  width=${rest##* }
  between=${rest% *}
  note "$(printf '%-9s %-34s %9s' "$kind" "$between" "$width")"
  if awk -v w="$width" 'BEGIN { exit !(w < 0) }'; then
    note "  overlap: $kind $between"
    failed=1
  fi
  if [[ $kind == channel ]]; then
    channels=$((channels + 1))
    if ! awk -v w="$width" -v l="$channel_limit" 'BEGIN { exit !(w <= l) }'; then
      note "  channel wider than $channel_limit um"
      failed=1
    fi
  fi
done < <(grep '^WIDTHS GAP' "$log")
if [[ $channels -ne 6 ]]; then
  note "$channels channels between partitions, expected 6"
  failed=1
fi

read -r _ _ utilization area core < <(grep -m1 '^WIDTHS UTILIZATION' "$log")
read -r _ _ width height abstract_width abstract_height < <(grep -m1 '^WIDTHS SIZE' "$log")
if [[ -z ${utilization:-} || -z ${abstract_height:-} ]]; then
  note "no partition figures"
  finish 1
fi
note "partition at the floorplan: $area um2 of cells, taps and macros in $core um2 of core, utilization $utilization%"
if ! awk -v u="$utilization" -v t="$utilization_target" -v b="$utilization_band" \
    'BEGIN { exit !(u >= t - b && u <= t + b) }'; then
  note "  utilization is not within $utilization_band points of $utilization_target%"
  failed=1
fi
note "partition die $width x $height um, placed at the top as $abstract_width x $abstract_height um"
if [[ $width != "$abstract_width" || $height != "$abstract_height" ]]; then
  note "  the top was floorplanned with a partition of another size"
  failed=1
fi
finish $failed
