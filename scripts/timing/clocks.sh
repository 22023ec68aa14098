#!/usr/bin/env bash
# usage: scripts/timing/clocks.sh TILE_SS_LIB TILE_FF_LIB TILE_RUN CLUSTER_RUN (runs are sign-off output folders)
source "$(dirname "$0")/driver.sh"

[ $# -eq 4 ] || usage "expected two tile views and two run folders"
declare -A views=([SS]=$(realpath -m "$1") [FF]=$(realpath -m "$2"))
tile_run=$(realpath -m "$3")
cluster_run=$(realpath -m "$4")

export TILE_NETLIST=$tile_run/layout/final.v
export CLUSTER_NETLIST=$cluster_run/layout/final.v
export TILE_SDC=$root/constraints/gsa_tile.sdc
export CLUSTER_SDC=$root/constraints/gsa_cluster.sdc
export OUT=$(realpath -m "${OUT:-$root/build/timing/clocks}")
corners=${CORNERS:-SS FF}
need "$TILE_NETLIST" "$CLUSTER_NETLIST" "$TILE_SDC" "$CLUSTER_SDC"
for corner in $corners; do
  need "${views[$corner]}" "$tile_run/parasitics/$corner.spef" "$cluster_run/parasitics/$corner.spef"
done

# tile alone, the top on the tile's views, then flat
cd "$root"
failed=()
for corner in $corners; do
  for level in tile top flat; do
    log=$OUT/${level}_$corner.log
    CORNER=$corner LEVEL=$level TILE_VIEW=${views[$corner]} \
      TILE_SPEF=$tile_run/parasitics/$corner.spef CLUSTER_SPEF=$cluster_run/parasitics/$corner.spef \
      run_tool "$log" 60m sta -no_init -no_splash -threads 4 -exit "$timing_scripts/clocks.tcl"
    sed -n '/^level /,/^CHECK/p' "$log" | grep -v '^CHECK'
    [[ "$verdict" == "CHECK PASS"* ]] || failed+=("${verdict#CHECK FAIL }")
  done
done

if [ ${#failed[@]} -gt 0 ]; then
  verdict="CHECK FAIL $(printf '%s; ' "${failed[@]}" | sed 's/; $//')"
else
  verdict="CHECK PASS clock targets met at every level and corner"
fi
finish
