#!/usr/bin/env bash
# Port trace of the sustained workload
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: tests/workload_trace.sh WORKDIR [RTL_FILE...]}
shift
cd "$root"
mkdir -p "$work"
rm -f "$work/run.log" "$work/trace.txt"

# Take the sources, bench and core period from the design description,
# design.json unless TRACE_DESIGN names another. TRACE_PERIOD replaces the
# period, so that two revisions can run the same stimulus. Files given
# after the folder replace the description's RTL, for a patched copy of
# the RTL or a netlist with its cell models.
design=${TRACE_DESIGN:-design.json}
if [ ! -r "$design" ]; then
  echo "workload_trace: no design description at $design"
  exit 1
fi
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join((sys.argv[2:] or design["files"]) + design["bench"]["files"]))' "$design" "$@")
period=${TRACE_PERIOD:-$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}
timescale=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["bench"].get("timescale") or "1ns/1ps")' "$design")

# Build
echo "workload_trace: building the testbench (${#files[@]} files) in $work"
if ! verilator --binary --timing -Wno-fatal --timescale "$timescale" --top-module exu_tb \
    -Mdir "$work/obj" -j "${TRACE_JOBS:-$(nproc)}" "${files[@]}" > "$work/build.log" 2>&1; then
  grep '%Error' "$work/build.log" | head -20
  echo "workload_trace: build failed, see $work/build.log"
  exit 1
fi

# Run the workload with the trace on
echo "workload_trace: running +test=workload +trace +period_ns=$period"
"$work/obj/Vexu_tb" +test=workload +trace +period_ns="$period" > "$work/run.log" 2>&1 || true
if [ "$(grep -v '^- ' "$work/run.log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
  grep -E '^ERROR|^BENCH' "$work/run.log" | head -20
  echo "workload_trace: the workload run did not pass, see $work/run.log"
  exit 1
fi
grep '^TRACE ' "$work/run.log" > "$work/trace.txt"
echo "workload_trace: $(wc -l < "$work/trace.txt") trace lines over $(grep '^FIGURE cycles' "$work/run.log" | cut -d' ' -f3) cycles"
