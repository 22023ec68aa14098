#!/bin/bash
# usage: tests/scan/run.sh NETLIST TOP [NETLIST...]
# NETLIST is a gate-level Verilog netlist or an OpenROAD database (.odb); further netlists
# hold the hardened blocks that TOP instantiates.
# SCAN_OUT names the work folder, which is emptied first.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: tests/scan/run.sh NETLIST TOP [NETLIST...]"
netlist=$1
top=$2
shift 2
blocks=("$@")
start=$SECONDS

# tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=("$models"/asap7sc7p5t_*.v "$models"/empty.v)
[ -f "${cell_models[0]}" ] || fail "no ASAP7 cell models in $models"
for file in "$netlist" "${blocks[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

name=$(basename "$netlist")
work=${SCAN_OUT:-build/checks/scan/$top.${name%.*}}
rm -rf "$work"
mkdir -p "$work"

# a database is written out as Verilog first
if [[ $netlist == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  echo "read_db $netlist
write_verilog $work/from_database.v" > "$work/write_netlist.tcl"
  timeout 3600 openroad -threads 4 -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write $netlist as Verilog, see $work/write_netlist.log"
  netlist=$work/from_database.v
fi

# testbench ports, cell wrappers and the scan flop count
helper=tests/scan/netlist.py
python3 $helper ports --top "$top" --out "$work/scan_ports.vh" "$netlist" 2> "$work/netlist.log" \
  || fail "$(tail -1 "$work/netlist.log")"
grep -q "CHAINS" "$work/scan_ports.vh" || fail "$top has no scan_in port"
python3 $helper prepare --models "${cell_models[@]}" tb/models/fakeram_256x64.v --cells-out "$work/cells.v" \
  --netlist-out "$work/netlist.v" "$netlist" "${blocks[@]}" 2> "$work/netlist.log" \
  || fail "$(tail -1 "$work/netlist.log")"
scan_flops=$(python3 $helper count --top "$top" --cells 'SDF\w+_ASAP7_75t_\w+' "$netlist" "${blocks[@]}") \
  || fail "could not count the scan flops of $top"
[ "$scan_flops" -gt 0 ] || fail "$top has no scan flops"

timeout 3600 iverilog -g2012 -o "$work/scan_bench.vvp" -s scan_bench -I "$work" \
  -Pscan_bench.SCAN_FLOPS=$scan_flops \
  tests/scan/scan_bench.sv "$work/netlist.v" "$work/cells.v" tb/models/fakeram_256x64.v \
  $(printf -- "-l %s " "${cell_models[@]}") > "$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log: $(grep -m1 -i error "$work/compile.log")"
compiled=$SECONDS

timeout "${SCAN_TIMEOUT:-14400}" vvp -n "$work/scan_bench.vvp" > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after ${SCAN_TIMEOUT:-14400} s"
grep "^chain " "$work/simulation.log"
echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s, log $work/simulation.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

result=$(grep -E "^SCAN (PASS|FAIL)" "$work/simulation.log" | tail -1)
[ -n "$result" ] || fail "simulation gave no result"
[[ $result == "SCAN PASS"* ]] || fail "${result#SCAN FAIL }"

chained=$(echo "$result" | sed -E 's/.* ([0-9]+) flops.*/\1/')
[ "$chained" -eq "$scan_flops" ] \
  || fail "chains hold $chained flops but $top has $scan_flops scan flops"
echo "CHECK PASS: ${result#SCAN PASS }, every scan flop of $top on a chain"
