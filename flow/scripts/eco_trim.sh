#!/bin/bash
# ------------------------------------------------------------------------------
# eco_trim.sh : rounds of the flavour trim on a routed database
# ------------------------------------------------------------------------------

# Usage: eco_trim.sh BUILD IN OUT ROUNDS JOBS
# The trim reads BUILD/IN.odb with the parasitics of BUILD/IN.spef and
# writes BUILD/OUT.odb. The ECO runs it twice: on the routed database ahead
# of the delay cells (8_route to 9_1_eco_swap) and after their route (9_eco
# to 9_3_eco_trim).
# Each round runs one timing session per mode and corner (eco_trim.tcl,
# UDC_TRIM_STEP = query), JOBS of them side by side, and then swaps on the
# database (UDC_TRIM_STEP = apply). One corner a session, as sign-off times:
# the SDCs' at_mean_arrival picks its reference register from the arrivals
# of the corners loaded, so a session with several corners may pick another
# one. The rounds end when one finds nothing to swap or after ROUNDS, and
# the last query gives the figures. The result is BUILD/OUT.odb, the last
# round's lists as BUILD/OUT.trim/last.MODE.CORNER.tsv (eco_delay.tcl reads
# them) and the report BUILD/reports/OUT.txt.
set -eo pipefail
build=$1
in=$2
out=$3
rounds=$4
jobs=$5
for file in "$build/$in.odb" "$build/$in.spef"; do
  if [ ! -s "$file" ]; then
    echo "eco trim: $file is missing"
    exit 1
  fi
done
dir=$build/$out.trim
logs=$build/logs
log=$logs/$out.log
modes="func shift capture"
corners="SS TT FF"

rm -rf "$dir" "$logs/$out"_* "$log" && mkdir -p "$dir" "$logs" "$build/reports"
cp "$build/$in.odb" "$dir/round0.odb"

# Run-time copies of the kit's sequential views, which time the clock gates
# as sign-off does (seq_views.sh says why).
flow/scripts/seq_views.sh "$FLOW_HOME/platforms/asap7/lib/NLDM" "$dir/lib" $corners

query() {
  local round=$1 mode=$2 corner=$3
  UDC_BUILD=$build UDC_TRIM_STEP=query UDC_TRIM_MODE=$mode UDC_TRIM_CORNER=$corner UDC_TRIM_SEQ_DIR=$dir/lib \
    UDC_TRIM_DB=$dir/round$round.odb UDC_TRIM_SPEF=$build/$in.spef \
    UDC_TRIM_OUT=$dir/round$round.$mode.$corner.tsv \
    openroad -no_init -no_splash -threads 1 -exit flow/scripts/eco_trim.tcl \
    > "$logs/${out}_round$round.$mode.$corner.log" 2>&1
}
export -f query
export build in out dir logs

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
      grep -h '^Trim query' "$logs/${out}_round$round.$mode.$corner.log" | sed "s/^/round $round: /" | tee -a "$log"
    done
  done
  if [ "$round" -ge "$rounds" ]; then
    break
  fi
  tsv=$(ls "$dir"/round$round.*.tsv | tr '\n' ' ')
  UDC_BUILD=$build UDC_TRIM_STEP=apply UDC_TRIM_DB=$dir/round$round.odb UDC_TRIM_TSV="$tsv" \
    UDC_TRIM_OUT_DB=$dir/round$((round + 1)).odb \
    openroad -no_init -no_splash -threads 1 -exit flow/scripts/eco_trim.tcl > "$logs/${out}_apply$round.log" 2>&1 \
    || { grep -E '^(Error|\[ERROR)' "$logs/${out}_apply$round.log"; exit 1; }
  grep -h '^Trim apply' "$logs/${out}_apply$round.log" | sed "s/^/round $round: /" | tee -a "$log"
  swapped=$(sed -n 's/^Trim apply: \([0-9]*\) flavour swaps.*/\1/p' "$logs/${out}_apply$round.log")
  if [ -z "$swapped" ]; then
    echo "eco trim: no swap count in $logs/${out}_apply$round.log"
    exit 1
  fi
  if [ "$swapped" -eq 0 ]; then
    break
  fi
  total=$((total + swapped))
  round=$((round + 1))
done
for mode in $modes; do
  for corner in $corners; do
    cp "$dir/round$round.$mode.$corner.tsv" "$dir/last.$mode.$corner.tsv"
  done
done
{
  echo "Flavour trim of $in.odb into $out.odb (flow/scripts/eco_trim.sh): $total swaps in $round rounds."
  echo "Each query line is one mode at one corner; the lines of round $round are the stage's figures."
  cat "$log"
} > "$build/reports/$out.txt"
cp "$dir/round$round.odb" "$build/$out.odb.tmp"
mv "$build/$out.odb.tmp" "$build/$out.odb"
