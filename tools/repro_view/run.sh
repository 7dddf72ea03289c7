#!/bin/bash
# run.sh : the router's timer and view writer, and OpenSTA's timer, on both
# netlists of this folder; prints each shortest falling path to y and the
# view's falling arc at an ideal clock slew and the port's 10 fF, with
# laypnr's joint switching of a gate's inputs on (its default) and off
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-/tmp/repro_view}
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=1
for joint in 1 0; do
for name in and_chain_reg and_chain_port; do
    JOINT=$joint NETLIST=$here/$name.v VIEW=$out/$name.lib laypnr -no_init -exit "$here/and_chain.tcl" > "$out/$name.pnr.log" 2>&1
    printf 'proc set_thread_count {n} {}\nsource %s\n' "$here/and_chain.tcl" > "$out/sta.tcl"
    NETLIST=$here/$name.v sta -no_init -exit "$out/sta.tcl" > "$out/$name.sta.log" 2>&1
    router=$(grep 'data arrival' "$out/$name.pnr.log" | head -1 | awk '{print $1}')
    opensta=$(grep 'data arrival' "$out/$name.sta.log" | head -1 | awk '{print $1}')
    view=$(python3 - "$out/$name.lib" <<'PY'
import re, sys, bisect
text = open(sys.argv[1]).read()
templates = dict(re.findall(r'lu_table_template\((\w+)\) \{[^}]*?index_2\("([^"]*)"\)', text))
pin = text[text.index('pin("y")'):]
arcs = []
for m in re.finditer(r'related_pin : "hclk";\s*timing_type : rising_edge;.*?cell_fall\((\w+)\) \{\s*values\("([^"]*)"', pin[:8000], re.S):
    row = [float(x) for x in m.group(2).split(',')]
    index = [float(x) for x in templates[m.group(1)].split(',')]
    k = bisect.bisect(index, 10.0) - 1
    arcs.append(row[k] + (10.0 - index[k]) / (index[k + 1] - index[k]) * (row[k + 1] - row[k]))
if not arcs:
    sys.exit('no falling arc from hclk to y')
print('%.2f' % min(arcs))
PY
)
    a1_router=$(grep ' a1/Y' "$out/$name.pnr.log" | head -1 | awk '{print $3}')
    a1_opensta=$(grep ' a1/Y' "$out/$name.sta.log" | head -1 | awk '{print $3}')
    echo "joint $joint $name: router's timer $router ps (a1 $a1_router), its view $view ps, OpenSTA $opensta ps (a1 $a1_opensta)"
done
done
