#!/usr/bin/env bash
# Port trace of the sustained workload on a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tests/netlist_trace.sh DESIGN_JSON NETLIST WORKDIR"
design=${1:?$usage}
netlist=${2:?$usage}
work=${3:?$usage}
cd "$root"

# Check the inputs
for file in "$design" "$netlist"; do
  if [ ! -s "$file" ]; then
    echo "netlist_trace: FAIL, $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
echo "netlist_trace: $netlist with the bench of $design"

# Write the kit's cell models
if ! tclsh scripts/kit_cells.tcl "$work/kit_cells_all.v"; then
  echo "netlist_trace: FAIL, the kit's cell models could not be written"
  exit 1
fi

# Drop the kit models that the bench's own models replace. The clock gate
# keeps the model that the RTL runs with, so that both views gate alike.
python3 - "$design" "$work/kit_cells_all.v" "$work/kit_cells.v" <<'PYTHON'
import json, re, sys
design = json.load(open(sys.argv[1]))
own = set()
for name in design["bench"]["files"]:
    own.update(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M))
text = open(sys.argv[2]).read()
dropped = []

def keep(block):
    name = re.search(r"^module\s+(\w+)", block.group(0), re.M).group(1)
    if name in own:
        dropped.append(name)
        return ""
    return block.group(0)

text = re.sub(r"`celldefine\n.*?`endcelldefine\n", keep, text, flags=re.S)
open(sys.argv[3], "w").write(text)
print("netlist_trace: the bench's models replace the kit's " + (" ".join(dropped) or "none"))
PYTHON

# Build the bench around the netlist and run the workload
TRACE_DESIGN=$design tests/workload_trace.sh "$work" "$netlist" "$work/kit_cells.v"
