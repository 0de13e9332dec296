#!/usr/bin/env bash
# Compare the sustained-workload port trace with the recorded base trace
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# The reference may be given, for instance to try the compare on a changed copy
reference=${1:-tests/cases/base_trace.txt}
work=build/trace/check

if [ ! -s "$reference" ]; then
  echo "check_trace: no reference trace at $reference"
  exit 1
fi
tests/workload_trace.sh "$work"

# Compare edge by edge, ignoring only the comment header
grep '^TRACE ' "$reference" > "$work/reference.txt"
echo "check_trace: comparing $(wc -l < "$work/trace.txt") lines with $(wc -l < "$work/reference.txt") in $reference"
if ! diff "$work/reference.txt" "$work/trace.txt" > "$work/diff.txt"; then
  echo "check_trace: the port trace differs from $reference; first differences (< reference, > now):"
  head -20 "$work/diff.txt"
  echo "check_trace: FAIL"
  exit 1
fi
echo "check_trace: PASS"
