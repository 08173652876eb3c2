#!/bin/bash
# ------------------------------------------------------------------------------
# eco_trim.sh : rounds of the flavour trim on the routed ECO database
# ------------------------------------------------------------------------------

# Usage: eco_trim.sh BUILD ROUNDS JOBS
# Each round runs one timing session per mode and corner (eco_trim.tcl,
# UDC_TRIM_STEP = query), JOBS of them side by side, and then swaps on the
# database (UDC_TRIM_STEP = apply). One corner a session, as sign-off times:
# the SDCs' at_mean_arrival picks its reference register from the arrivals
# of the corners loaded, so a session with several corners may pick another
# one. The rounds end when one finds nothing to swap or after ROUNDS, and
# the last query gives the figures. The result is BUILD/9_3_eco_trim.odb and
# BUILD/reports/eco_trim.txt.
set -eo pipefail
build=$1
rounds=$2
jobs=$3
dir=$build/trim
logs=$build/logs
log=$logs/9_3_eco_trim.log
modes="func shift capture"
corners="SS TT FF"

rm -rf "$dir" "$logs"/9_3_* && mkdir -p "$dir" "$logs" "$build/reports"
cp "$build/9_eco.odb" "$dir/round0.odb"

# Run-time copies of the kit's sequential views, which time the clock gates
# as sign-off does (seq_views.sh says why).
flow/scripts/seq_views.sh "$FLOW_HOME/platforms/asap7/lib/NLDM" "$dir/lib" $corners

query() {
  local round=$1 mode=$2 corner=$3
  UDC_BUILD=$build UDC_TRIM_STEP=query UDC_TRIM_MODE=$mode UDC_TRIM_CORNER=$corner UDC_TRIM_SEQ_DIR=$dir/lib \
    UDC_TRIM_DB=$dir/round$round.odb UDC_TRIM_SPEF=$build/9_eco.spef \
    UDC_TRIM_OUT=$dir/round$round.$mode.$corner.tsv \
    openroad -no_init -no_splash -threads 1 -exit flow/scripts/eco_trim.tcl \
    > "$logs/9_3_trim_round$round.$mode.$corner.log" 2>&1
}
export -f query
export build dir logs

round=0
total=0
while true; do
  for mode in $modes; do
    for corner in $corners; do
      echo "$round $mode $corner"
    done
  done | xargs -P "$jobs" -L 1 bash -c 'query "$0" "$1" "$2" || { echo "eco trim: query $1 $2 of round $0 failed"; exit 255; }'
  for mode in $modes; do
    for corner in $corners; do
      grep -h '^Trim query' "$logs/9_3_trim_round$round.$mode.$corner.log" | sed "s/^/round $round: /" | tee -a "$log"
    done
  done
  if [ "$round" -ge "$rounds" ]; then
    break
  fi
  tsv=$(ls "$dir"/round$round.*.tsv | tr '\n' ' ')
  UDC_BUILD=$build UDC_TRIM_STEP=apply UDC_TRIM_DB=$dir/round$round.odb UDC_TRIM_TSV="$tsv" \
    UDC_TRIM_OUT_DB=$dir/round$((round + 1)).odb \
    openroad -no_init -no_splash -threads 1 -exit flow/scripts/eco_trim.tcl > "$logs/9_3_trim_apply$round.log" 2>&1 \
    || { grep -E '^(Error|\[ERROR)' "$logs/9_3_trim_apply$round.log"; exit 1; }
  grep -h '^Trim apply' "$logs/9_3_trim_apply$round.log" | sed "s/^/round $round: /" | tee -a "$log"
  swapped=$(sed -n 's/^Trim apply: \([0-9]*\) flavour swaps.*/\1/p' "$logs/9_3_trim_apply$round.log")
  if [ -z "$swapped" ]; then
    echo "eco trim: no swap count in $logs/9_3_trim_apply$round.log"
    exit 1
  fi
  if [ "$swapped" -eq 0 ]; then
    break
  fi
  total=$((total + swapped))
  round=$((round + 1))
done
{
  echo "Flavour trim on the routed ECO database (flow/scripts/eco_trim.sh): $total swaps in $round rounds."
  echo "Each query line is one mode at one corner; the lines of round $round are the stage's figures."
  cat "$log"
} > "$build/reports/eco_trim.txt"
cp "$dir/round$round.odb" "$build/9_3_eco_trim.odb.tmp"
mv "$build/9_3_eco_trim.odb.tmp" "$build/9_3_eco_trim.odb"
