#!/usr/bin/env bash
# usage: scripts/timing/vt_share.sh NETLIST_OR_ODB... (one level's, or a top's with each block's)
source "$(dirname "$0")/driver.sh"

[ $# -gt 0 ] || usage "no netlist or database given"
need "$@"
files=$(realpath "$@")
tool=(tclsh)
[[ "$files" == *.odb* ]] && tool=(openroad -no_init -no_splash -exit -threads 4)

log=$(realpath -m "${OUT:-$root/build/timing/vt_share}")/vt_share.log
cd "$root"
VT_FILES="$(echo $files)" run_tool "$log" 10m "${tool[@]}" "$timing_scripts/vt_share.tcl"
grep -E '^(flavour|LVT|RVT|SLVT|total|left out)' "$log"
finish
