#!/usr/bin/env bash
# usage: scripts/timing/boundary.sh TILE_SS_LIB TILE_FF_LIB TILE_RUN CLUSTER_RUN (runs are sign-off output folders)
source "$(dirname "$0")/driver.sh"

[ $# -eq 4 ] || usage "expected two tile views and two run folders"
declare -A views=([SS]=$(realpath -m "$1") [FF]=$(realpath -m "$2"))
tile_run=$(realpath -m "$3")
cluster_run=$(realpath -m "$4")

export TILE_NETLIST=$tile_run/layout/final.v
export CLUSTER_NETLIST=$cluster_run/layout/final.v
export CLUSTER_SDC=$root/constraints/gsa_cluster.sdc
export OUT=$(realpath -m "${OUT:-$root/build/timing/boundary}")
export CORNERS="SS FF"
need "$TILE_NETLIST" "$CLUSTER_NETLIST" "$CLUSTER_SDC"
for corner in $CORNERS; do
  need "${views[$corner]}" "$tile_run/parasitics/$corner.spef" "$cluster_run/parasitics/$corner.spef"
done

# The top on the tile's views and flat at both corners, four sessions of one thread at
# once. Most of a session is the path search at each tile pin, which uses one thread.
cd "$root"
rm -f "$OUT"/slack_*.tsv "$OUT"/reference_*.tsv "$OUT"/*.verdict
for corner in $CORNERS; do
  for form in models flat; do
    (
      CORNER=$corner FORM=$form TILE_VIEW=${views[$corner]} \
        TILE_SPEF=$tile_run/parasitics/$corner.spef CLUSTER_SPEF=$cluster_run/parasitics/$corner.spef \
        run_tool "$OUT/${form}_$corner.log" 60m sta -no_init -no_splash -threads 1 -exit "$timing_scripts/boundary.tcl"
      echo "$verdict" > "$OUT/${form}_$corner.verdict"
    ) &
  done
done
wait
for corner in $CORNERS; do
  for form in models flat; do
    verdict=$(cat "$OUT/${form}_$corner.verdict" 2>/dev/null)
    [ -n "$verdict" ] || verdict="CHECK FAIL the $form session at $corner left no verdict"
    [[ "$verdict" == "CHECK PASS"* ]] || finish
  done
done

run_tool "$OUT/compare.log" 5m tclsh "$timing_scripts/compare.tcl"
grep -v '^CHECK' "$OUT/compare.log"
finish
