#!/usr/bin/env bash
# usage: flow/signoff_run.sh [-n] GROUP... (build, signoff, scripts; summary alone rewrites the summary)
set -u
cd "$(dirname "$0")/.."

usage() {
  sed -n 2p "$0"
  exit 2
}

dry_run=0
if [ "${1:-}" = -n ]; then
  dry_run=1
  shift
fi
[ $# -gt 0 ] || usage
for group in "$@"; do
  case $group in
    build | signoff | scripts | summary) ;;
    *) usage ;;
  esac
done
groups=" $* "

# inputs, each settable from the environment
out=${SIGNOFF_OUT:-build/signoff}
jobs=${SIGNOFF_JOBS:-8}
# the levels whose sign-off runs again; a level left out keeps its run folder as it is
levels=${SIGNOFF_LEVELS:-gsa_tile gsa_cluster}
for level in $levels; do
  case $level in
    gsa_tile | gsa_cluster) ;;
    *) echo "unknown level $level in SIGNOFF_LEVELS"; exit 2 ;;
  esac
done
tile_run=${SIGNOFF_TILE_RUN:-$out/gsa_tile}
cluster_run=${SIGNOFF_CLUSTER_RUN:-$out/gsa_cluster}
tile_views=${SIGNOFF_TILE_VIEWS:-build/gsa_tile/views}
tile_odb=${SIGNOFF_TILE_ODB:-build/gsa_tile/results/asap7/gsa_tile/base/6_final.odb}
cluster_odb=${SIGNOFF_CLUSTER_ODB:-build/gsa_cluster/results/asap7/gsa_cluster/base/6_final.odb}
tile_gds=${SIGNOFF_TILE_GDS:-build/gsa_tile/results/asap7/gsa_tile/base/6_final.gds}
cluster_gds=${SIGNOFF_CLUSTER_GDS:-build/gsa_cluster/results/asap7/gsa_cluster/base/6_final.gds}
logs=$out/logs
records=$out/steps.tsv
stopped=

want() {
  [[ "$groups" == *" $1 "* ]]
}

# Each step also goes to a history that no run clears, with its date and commit: a build
# that goes on from a kept folder skips the stages done before, and their times stay there.
record() {
  printf '%s\t%s\t%s\t%s\t%s\n' "$@" >> "$records"
  printf '%s\t%s\t%s\n' "$(date -u +%FT%TZ)" "$(git rev-parse --short HEAD 2>/dev/null || echo -)" \
    "$(printf '%s\t' "$@")" >> "$out/history.tsv"
}

# Runs one step into its own log. It passes on exit status 0 and, where a pattern is
# given, a last line that matches it. After a failed build step nothing else runs.
step() {
  local name=$1 pattern=$2
  shift 2
  local log=$logs/$name.log
  if [ $dry_run = 1 ]; then
    echo "$name: $*"
    return 0
  fi
  if [ -n "$stopped" ]; then
    record "$name" FAIL 0 - "not run, $stopped failed"
    return 1
  fi
  echo "$(date +%H:%M) $name"
  local start=$SECONDS
  "$@" > "$log" 2>&1 < /dev/null
  local status=$?
  local last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 | tr '\t' ' ' | cut -c 1-160)
  local result=FAIL
  if [ $status -eq 0 ] && [[ -z "$pattern" || "$last" =~ $pattern ]]; then
    result=PASS
  fi
  [ $status -eq 0 ] || last="exit $status: $last"
  record "$name" $result $((SECONDS - start)) "$log" "$last"
  echo "$(date +%H:%M) $name $result, log $log"
  [ $result = PASS ]
}

build_step() {
  step "$@" || stopped=${stopped:-$1}
}

summarize() {
  if [ ! -s "$records" ]; then
    echo "no steps recorded in $records"
    return 1
  fi
  awk -F '\t' '
    BEGIN { printf "%-24s %-6s %7s  %s\n", "step", "result", "minutes", "log and last line" }
    {
      failed += $2 != "PASS"
      seconds += $3
      printf "%-24s %-6s %7.1f  %s\n", $1, $2, $3 / 60, $4
      if ($5 != "") printf "%41s%s\n", "", $5
    }
    END {
      printf "%-24s %-6s %7.1f  %d of %d steps failed\n", "total", failed ? "FAIL" : "PASS", seconds / 60, failed, NR
      exit failed > 0
    }' "$records" > "$out/summary.txt"
  local status=$?
  cat "$out/summary.txt"
  return $status
}

if [ $dry_run = 0 ] && [[ "$groups" =~ \ (build|signoff|scripts)\  ]]; then
  mkdir -p "$logs"
  rm -f "$records"
fi

# tile to GDS and views, then the cluster on those views
if want build; then
  for target in final-tile views-tile synth-cluster floorplan-cluster bumps-cluster place-cluster cts-cluster grt-cluster \
      route-cluster eco-cluster eco2-cluster eco3-cluster slew-cluster eco4-cluster final-cluster; do
    build_step $target "" make --no-print-directory $target
  done
fi

# sign-off of each level; the cluster run reads the tile run's verdict
if want signoff; then
  for level in $levels; do
    step signoff-${level#gsa_} '^SIGNOFF PASS' \
      signoff run signoff/$level.toml -j $jobs ${SIGNOFF_ONLY:+--only $SIGNOFF_ONLY} --out $out/$level
  done
fi

if want scripts; then
  # hierarchy timing
  for corner in SS FF; do
    step flat-${corner,,} '^CHECK PASS' env OUT=$out/timing/flat scripts/timing/flat.sh $corner $tile_run $cluster_run
  done
  step boundary '^CHECK PASS' env OUT=$out/timing/boundary \
    scripts/timing/boundary.sh $tile_views/gsa_tile_ss.lib $tile_views/gsa_tile_ff.lib $tile_run $cluster_run
  step clocks '^CHECK PASS' env OUT=$out/timing/clocks \
    scripts/timing/clocks.sh $tile_views/gsa_tile_ss.lib $tile_views/gsa_tile_ff.lib $tile_run $cluster_run
  step slvt-tile '^CHECK PASS' env OUT=$out/timing/slvt_tile scripts/timing/vt_share.sh $tile_run/layout/final.v
  step slvt-cluster '^CHECK PASS' env OUT=$out/timing/slvt_cluster scripts/timing/vt_share.sh $cluster_run/layout/final.v $tile_run/layout/final.v

  # pins and floorplan of the routed databases
  step pins-tile '^all checks passed' env DATABASE=$tile_odb ROUTED=1 \
    timeout 30m openroad -threads 4 -no_init -no_splash -exit flow/check_floorplan.tcl
  step floorplan-check-cluster '^all checks passed' env CLUSTER_ODB=$cluster_odb \
    timeout 30m openroad -threads 4 -no_init -no_splash -exit flow/gsa_cluster/check_floorplan.tcl

  # The top's trace of the tiles' wells counts no tap inside a tile, so the tile cell in the
  # top's GDS is held to the signed-off tile's GDS instead.
  step tile-in-top '^CHECK PASS' timeout 30m ${PYTHON_EXE:-python3} scripts/layout/tile_in_top.py \
    $cluster_gds $tile_gds gsa_tile

  # simulations of the final netlists
  step xcheck-cluster '^CHECK PASS' env XCHECK_OUT=$out/checks/xcheck tests/xcheck/run.sh --netlist $cluster_run/layout/final.v $tile_run/layout/final.v
  step scan-tile '^CHECK PASS' env SCAN_OUT=$out/checks/scan_tile tests/scan/run.sh $tile_run/layout/final.v gsa_tile
  step scan-cluster '^CHECK PASS' env SCAN_OUT=$out/checks/scan_cluster tests/scan/run.sh $cluster_run/layout/final.v gsa_cluster $tile_run/layout/final.v
fi

[ $dry_run = 1 ] || summarize
