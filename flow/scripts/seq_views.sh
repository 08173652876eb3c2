#!/bin/bash
# ------------------------------------------------------------------------------
# seq_views.sh : run-time copies of the kit's sequential views for mode timing
# ------------------------------------------------------------------------------

# Usage: seq_views.sh KIT_LIB_DIR OUT_DIR CORNER...
# The kit's ICG cells pass a rising edge from CLK to GCLK only under the
# condition "(ENA) + (!ENA * SE)", and OpenSTA then passes no edge through a
# gate whose ENA or SE is held at 1, as every gate is in shift mode, so the
# registers behind it go untimed. Sign-off times them. The copies drop that
# condition from the timing arcs alone; the same condition on the gates'
# power groups stays. Each copy must lose exactly ten conditions, the rising
# and falling arcs of the kit's five ICG cells, or the script fails.
set -eo pipefail
kit=$1
out=$2
shift 2
mkdir -p "$out"
for corner in "$@"; do
  for flavour in LVT RVT SLVT; do
    name=asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    dropped=$(awk -v out="$out/$name.tmp" '{
      if ($0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ && previous ~ /timing_type : combinational_(rise|fall);/) { print "" > out; dropped++ }
      else print > out
      previous = $0
    } END { print dropped + 0 }' "$kit/$name")
    if [ "$dropped" != 10 ]; then
      echo "seq_views: $dropped arc conditions dropped from $kit/$name, 10 expected"
      exit 1
    fi
    mv "$out/$name.tmp" "$out/$name"
  done
done
echo "seq_views: $# corners, 3 flavours, 10 arc conditions dropped from each view"
