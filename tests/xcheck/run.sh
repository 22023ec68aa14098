#!/bin/bash
# usage: tests/xcheck/run.sh                         RTL of rtl/
#        tests/xcheck/run.sh --patch FILE            RTL of a copy of rtl/ with FILE applied
#        tests/xcheck/run.sh --netlist FILE...       gate-level gsa_cluster, with the gsa_tile netlist
#                                                    when the tile is hardened
#        XCHECK_OUT names the work folder, which is emptied first
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

mode=rtl
rtl=rtl
patch_file=
netlists=()
trace=
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      mode=patch
      patch_file=$2
      shift 2
      ;;
    --netlist)
      mode=netlist
      shift
      while [ $# -gt 0 ] && [[ $1 != --* ]]; do
        netlists+=("$1")
        shift
      done
      [ ${#netlists[@]} -gt 0 ] || fail "--netlist needs at least one file"
      ;;
    --trace)
      trace=+trace
      shift
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done
start=$SECONDS

# tools and inputs
for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sequential_model=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
sequential_liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
[ -f "$sequential_model" ] || fail "$sequential_model not found"
sram_model=tb/models/fakeram_256x64.v
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

work=${XCHECK_OUT:-build/checks/xcheck/$mode}
rm -rf "$work"
mkdir -p "$work"

# the patched copy
if [ $mode = patch ]; then
  [ -f "$patch_file" ] || fail "$patch_file not found"
  command -v patch > /dev/null || fail "patch not found"
  cp -r rtl "$work/rtl"
  patch -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply to rtl/, see $work/patch.log"
  rtl=$work/rtl
fi

defines=()
compile() {
  timeout 3600 iverilog -g2012 "${defines[@]}" -o "$work/xcheck_bench.vvp" -s xcheck_bench tests/xcheck/xcheck_bench.sv \
    "${design[@]}" "$sram_model" $(printf -- "-l %s " "${libraries[@]}") > "$work/compile.log" 2>&1
}

# design sources
if [ $mode = netlist ]; then
  cell_models=("$models"/asap7sc7p5t_*.v "$models"/empty.v)
  python3 tests/scan/netlist.py prepare --models "${cell_models[@]}" "$sram_model" --cells-out "$work/cells.v" \
    --netlist-out "$work/netlist.v" "${netlists[@]}" 2> "$work/netlist.log" \
    || fail "$(tail -1 "$work/netlist.log")"
  design=("$work/netlist.v" "$work/cells.v")
  libraries=("${cell_models[@]}")
  defines=(-DXCHECK_NETLIST)
  source_kind="netlist ${netlists[*]}"
  compile || fail "iverilog failed, see $work/compile.log: $(grep -m1 -i error "$work/compile.log")"
else
  rtl_files=($(ls "$rtl"/lib/*.sv "$rtl"/tile/*.sv "$rtl"/top/*.sv 2> /dev/null))
  [ ${#rtl_files[@]} -gt 0 ] || fail "no RTL in $rtl"
  libraries=("$sequential_model")
  design=("${rtl_files[@]}")
  source_kind="RTL of $rtl, read by iverilog"

  # Icarus does not take every construct of the RTL. Then yosys writes a flat plain-Verilog
  # copy, in which the clock gates stay instances of the kit's ICG cell.
  if ! compile; then
    mv "$work/compile.log" "$work/parse.log"
    echo "read_liberty -lib $sequential_liberty
read_verilog -lib $sram_model
read_slang --top gsa_cluster ${rtl_files[*]}
hierarchy -top gsa_cluster
proc
flatten
opt_clean
write_verilog -noattr $work/gsa_cluster_flat.v" > "$work/flatten.ys"
    timeout 3600 yosys -q -l "$work/flatten.log" -s "$work/flatten.ys" > /dev/null 2>&1 \
      || fail "yosys could not flatten the RTL, see $work/flatten.log"
    design=("$work/gsa_cluster_flat.v")
    defines=(-DXCHECK_FLAT)
    source_kind="RTL of $rtl, flattened by yosys read_slang, because iverilog stops at: $(grep -v -m1 sorry "$work/parse.log")"
    compile || fail "iverilog failed on the flat copy, see $work/compile.log: $(grep -m1 -i error "$work/compile.log")"
  fi
fi
echo "source: $source_kind"
compiled=$SECONDS

timeout "${XCHECK_TIMEOUT:-7200}" vvp -n "$work/xcheck_bench.vvp" $trace > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after ${XCHECK_TIMEOUT:-7200} s"
grep -m5 "^XCHECK FAIL at" "$work/simulation.log"
grep ": done at" "$work/simulation.log"
echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s, log $work/simulation.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

result=$(grep -E "^XCHECK (PASS|FAIL) " "$work/simulation.log" | tail -1)
[ -n "$result" ] || fail "simulation gave no result"
[[ $result == "XCHECK PASS"* ]] || fail "$(grep -m1 "^XCHECK FAIL at" "$work/simulation.log" | sed 's/^XCHECK FAIL //'), ${result#XCHECK FAIL } in all"
echo "CHECK PASS: ${result#XCHECK PASS }"
