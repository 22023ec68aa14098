# sourced by the check drivers

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
timing_scripts=$root/scripts/timing

fail() {
  echo "CHECK FAIL $*"
  exit 1
}

usage() {
  sed -n 2p "$0"
  fail "$*"
}

need() {
  for file in "$@"; do
    [ -e "$file" ] || fail "missing file $file"
  done
}

# Runs a tool into a log and sets verdict from the log's last CHECK line. A crash, a
# timeout or a log without a verdict is a failure. TIMING_TIMEOUT overrides the limit.
run_tool() {
  local log=$1 limit=${TIMING_TIMEOUT:-$2}
  shift 2
  mkdir -p "$(dirname "$log")"
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  verdict=$(grep -E '^CHECK (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    verdict="CHECK FAIL timed out after $limit, log $log"
  elif [ -z "$verdict" ]; then
    tail -n 5 "$log" | sed 's/^/  /'
    verdict="CHECK FAIL $1 ended without a verdict (exit $status), log $log"
  elif [ "$status" -ne 0 ] && [[ "$verdict" == "CHECK PASS"* ]]; then
    verdict="CHECK FAIL $1 exited with $status after a pass, log $log"
  fi
  [[ "$verdict" == "CHECK PASS"* ]]
}

finish() {
  echo "$verdict"
  [[ "$verdict" == "CHECK PASS"* ]]
  exit $?
}
