#!/usr/bin/env bash
# usage: scripts/timing/flat.sh SS|FF TILE_RUN CLUSTER_RUN (sign-off output folders with layout/final.v and parasitics/CORNER.spef)
source "$(dirname "$0")/driver.sh"

[ $# -eq 3 ] || usage "expected a corner and two run folders"
corner=$1
[[ "$corner" == SS || "$corner" == FF ]] || usage "corner $corner is neither SS nor FF"
tile_run=$(realpath -m "$2")
cluster_run=$(realpath -m "$3")

# TILE_SPEF may name one SPEF a tile instance, as INSTANCE=FILE entries
export CORNER=$corner
export TILE_NETLIST=$tile_run/layout/final.v
spefs=()
for entry in ${TILE_SPEF:-$tile_run/parasitics/$corner.spef}; do
  [[ "$entry" == *=* ]] && spefs+=("${entry%%=*}=$(realpath -m "${entry#*=}")") || spefs+=("$(realpath -m "$entry")")
done
export TILE_SPEF="${spefs[*]}"
export CLUSTER_NETLIST=$cluster_run/layout/final.v
export CLUSTER_SPEF=$cluster_run/parasitics/$corner.spef
export CLUSTER_SDC=$root/constraints/gsa_cluster.sdc
export OUT=$(realpath -m "${OUT:-$root/build/timing/flat}")
need "$TILE_NETLIST" "$CLUSTER_NETLIST" "$CLUSTER_SPEF" "$CLUSTER_SDC"
for entry in $TILE_SPEF; do need "${entry#*=}"; done

cd "$root"
run_tool "$OUT/flat_$corner.log" 60m sta -no_init -no_splash -threads 4 -exit "$timing_scripts/flat.tcl"
sed -n '/^setup /,/^paths:/p' "$OUT/flat_$corner.log"
finish
