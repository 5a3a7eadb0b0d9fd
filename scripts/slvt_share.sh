#!/bin/bash
# usage: scripts/slvt_share.sh LEVEL
# ODB, OUT and TIMEOUT may be set in the environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
limit=28

case $level in
  hdm_channel)
    stages="6_final 8_route 8_grt 7_cts 6_dpl"
    ;;
  anantapur_hdm)
    stages="6_final 6_eco 6_route 5_cts 4_place"
    ;;
  *)
    echo "usage: scripts/slvt_share.sh hdm_channel|anantapur_hdm"
    echo "SLVT-SHARE FAIL: unknown level '$level'"
    exit 2
    ;;
esac

build=$root/build/$level
out=$(realpath -ms "${OUT:-$root/build/own_checks/$level}")
work=$out/slvt_share
timeout=${TIMEOUT:-900}
report=$out/slvt_share.rpt
mkdir -p "$work"
: > "$report"

note() {
  echo "$*" | tee -a "$report"
}

finish() {
  if [[ $1 -eq 0 ]]; then
    note "SLVT-SHARE $level PASS"
    exit 0
  fi
  note "SLVT-SHARE $level FAIL, see $report"
  exit 1
}

for tool in openroad timeout; do
  if ! command -v $tool > /dev/null; then
    note "missing tool $tool"
    finish 1
  fi
done

odb=${ODB:-}
if [[ -z $odb ]]; then
  for stage in $stages; do
    if [[ -f $build/$stage.odb ]]; then
      odb=$build/$stage.odb
      break
    fi
  done
fi
if [[ -z $odb || ! -f $odb ]]; then
  note "missing database ${odb:-under $build}"
  finish 1
fi

# private copy, since the flow may rewrite its results meanwhile
stamp=$(stat -c %Y "$odb")
cp "$odb" "$work/design.odb" || { note "cannot copy $odb"; finish 1; }
if [[ $(stat -c %Y "$odb") != "$stamp" ]]; then
  note "$odb changed while it was copied"
  finish 1
fi
note "database: $odb ($(date -u -d @"$stamp" '+%Y-%m-%d %H:%M UTC'))"

log=$work/slvt_share.log
SLVT_ODB=$work/design.odb timeout "$timeout" openroad -no_init -no_splash -threads 1 -exit \
  "$root/scripts/slvt_share.tcl" > "$log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  note "timed out after $timeout s"
  finish 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^SLVT DONE' "$log"; then
  note "session failed (exit $status)"
  grep -E 'ERROR' "$log" | head -5 | tee -a "$report"
  finish 1
fi

failed=0
if grep -q '^SLVT UNKNOWN' "$log"; then
  note "cells of no known flavour: $(grep '^SLVT UNKNOWN' "$log" | cut -d' ' -f3- | head -5 | paste -sd,)"
  failed=1
fi
read -r _ _ total total_area < <(grep -m1 '^SLVT TOTAL' "$log")
if [[ -z ${total:-} || $total -eq 0 ]]; then
  note "no standard cells counted"
  finish 1
fi
note "$(printf '%-6s %8s %8s %10s %8s' flavour cells share 'area um2' share)"
slvt_share=
while read -r _ _ vt count area; do
  share=$(awk -v c="$count" -v t="$total" 'BEGIN { printf "%.1f", 100 * c / t }')
  area_share=$(awk -v a="$area" -v t="$total_area" 'BEGIN { printf "%.1f", 100 * a / t }')
  note "$(printf '%-6s %8d %7s%% %10s %7s%%' "$vt" "$count" "$share" "$area" "$area_share")"
  [[ $vt == SLVT ]] && slvt_share=$share
done < <(grep '^SLVT FLAVOUR' "$log")
note "$(printf '%-6s %8d %8s %10s' total "$total" '' "$total_area")"
if [[ -z $slvt_share ]]; then
  note "no SLVT line"
  finish 1
fi
note "SLVT share: $slvt_share% of $total standard cells (limit $limit%)"
if ! awk -v s="$slvt_share" -v l="$limit" 'BEGIN { exit !(s <= l) }'; then
  failed=1
fi
finish $failed
