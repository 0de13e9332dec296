#!/usr/bin/env bash
# Compare two workload port traces edge by edge
set -euo pipefail

usage="usage: tests/compare_trace.sh [--from EDGE] [--no-scan] [--out DIR] REFERENCE CANDIDATE"
from=0
scan=1
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --from) from=${2:?$usage}; shift 2 ;;
    --no-scan) scan=0; shift ;;
    --out) out=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ] || ! [[ $from =~ ^[0-9]+$ ]]; then
  echo "$usage"
  exit 2
fi
if [ -z "$out" ]; then
  out=$(mktemp -d)
  trap 'rm -rf "$out"' EXIT
fi
mkdir -p "$out"

fail() {
  echo "compare_trace: $1"
  echo "compare_trace: FAIL"
  exit 1
}

# Read one side. A folder must hold a passing workload run of
# tests/workload_trace.sh, a file is a recorded trace.
read_side() {
  local side=$1 path=$2
  local trace=$path cycles="" period="" log=$path/run.log
  if [ -d "$path" ]; then
    trace=$path/trace.txt
    [ -s "$log" ] || fail "$side $path holds no run log"
    grep -q '^exu_tb: test workload,' "$log" || fail "$side $log is not a workload run"
    ! grep -q '^BENCH FAIL' "$log" || fail "$side $log holds BENCH FAIL"
    [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] \
      || fail "$side $log does not end in BENCH PASS"
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
    period=$(sed -n 's/^exu_tb: test .*, core period \([0-9.]*\) ns$/\1 ns/p' "$log")
  fi
  [ -s "$trace" ] || fail "$side trace $trace is missing or empty"
  grep '^TRACE ' "$trace" > "$out/$side.raw" || fail "$side trace $trace holds no trace lines"
  awk 'NF != 11 || $2 !~ /^[0-9]+$/ { exit 1 }' "$out/$side.raw" \
    || fail "$side trace $trace holds a line that is not edge and nine ports"

  # Take out scan_out if asked, merge the lines that then repeat, and
  # start at the state of the first compared edge
  awk -v from="$from" -v scan="$scan" '
    {
      state = $3
      for (field = 4; field <= (scan ? NF : NF - 1); field++)
        state = state " " $field
      if ($2 < from) {
        held = state
        next
      }
      if (held != "" && $2 > from) {
        print "TRACE " from " " held
        last = held
      }
      held = ""
      if (state != last)
        print "TRACE " $2 " " state
      last = state
    }
    END {
      if (held != "")
        print "TRACE " from " " held
    }' "$out/$side.raw" > "$out/$side.txt"
  local lines last_edge
  lines=$(wc -l < "$out/$side.raw")
  last_edge=$(tail -1 "$out/$side.raw" | cut -d' ' -f2)
  declare -g "${side}_cycles=$cycles"
  echo "compare_trace: $side $path: $lines lines to edge $last_edge, ${cycles:-unknown} cycles, core period ${period:-unknown}"
}

read_side reference "$1"
read_side candidate "$2"

# Compare the runs' lengths, then the traces line by line
if [ -n "$reference_cycles" ] && [ -n "$candidate_cycles" ] && [ "$reference_cycles" != "$candidate_cycles" ]; then
  fail "the runs take $reference_cycles and $candidate_cycles cycles"
fi
scope="every port"
[ "$scan" -eq 1 ] || scope="every port but scan_out"
start="the first edge"
[ "$from" -eq 0 ] || start="edge $from"
echo "compare_trace: comparing $(wc -l < "$out/reference.txt") with $(wc -l < "$out/candidate.txt") lines from $start, $scope"
if ! diff "$out/reference.txt" "$out/candidate.txt" > "$out/diff.txt"; then
  echo "compare_trace: $(grep -c '^<' "$out/diff.txt" || true) reference and $(grep -c '^>' "$out/diff.txt" || true) candidate lines differ; first differences (< reference, > candidate):"
  head -20 "$out/diff.txt"
  fail "the traces differ"
fi
echo "compare_trace: PASS"
