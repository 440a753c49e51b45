#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 DATABASE NETLIST|- CHAIN_LIST WORK (- writes the database's netlist)" >&2
    exit 2
fi
database=$1
netlist=$2
chain_list=$3
work=$4
platform=${PLATFORM_DIR:-build/platform/asap7}
seconds=${SCAN_SECONDS:-1800}

for file in "$database" "$chain_list"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, $file does not exist"
        exit 1
    fi
done
if [ "$netlist" != "-" ] && [ ! -f "$netlist" ]; then
    echo "scan_shift: FAIL, netlist $netlist does not exist"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Trace the chains in the database
write_netlist=""
if [ "$netlist" = "-" ]; then
    netlist=$work/netlist.v
    write_netlist=$netlist
fi
echo "scan_shift: tracing the chains of $database"
if ! SCAN_DB=$database SCAN_CHAIN_LIST=$chain_list SCAN_WORK=$work SCAN_WRITE_NETLIST=$write_netlist \
        openroad -no_init -exit -threads 4 scripts/scan_shift.tcl > "$work/trace.log" 2>&1; then
    grep '^scan_trace:' "$work/trace.log" || tail -20 "$work/trace.log"
    echo "scan_shift: FAIL, the chain trace stopped (log in $work/trace.log)"
    exit 1
fi
grep '^scan_trace:' "$work/trace.log"

# Build cell models of every threshold voltage from the RVT models. Give each
# flop's output 10 ps of delay, because the clock tree has none here and a
# flop behind more clock buffers than its neighbour could otherwise capture
# the neighbour's new value at the same edge.
models=$platform/verilog/stdcell
cells=$work/cells.v
: > "$cells"
for vt in R L SL; do
    for file in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' \
            "$file" >> "$cells"
    done
done
if ! grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$cells"; then
    echo "scan_shift: FAIL, no flop output found to delay in $models"
    exit 1
fi

# Compile the bench with the netlist, the macro models and the cells
echo "scan_shift: compiling $netlist with Icarus"
if ! iverilog -g2012 -I "$work" -s dsch_scan_tb -o "$work/scan.vvp" \
        tb/dsch_scan_tb.v "$netlist" sim/*.v "$cells" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
    echo "scan_shift: FAIL, the bench did not compile (log in $work/compile.log)"
    exit 1
fi

# Shift
echo "scan_shift: shifting, log in $work/scan.log"
status=0
timeout "$seconds" vvp -n "$work/scan.vvp" > "$work/scan.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$work/scan.log" | grep --line-buffered '^scan:' || true
wait $simulation || status=$?
if [ $status -eq 124 ]; then
    echo "scan_shift: FAIL, the simulation ran past $seconds s"
    exit 1
fi

# Name the first wrong flop of each broken chain
{ grep '^scan: chain [0-9]* broken at flop' "$work/scan.log" || true; } | while read -r _ _ chain _ _ _ position _; do
    name=$(awk -v chain="$chain" -v position="$position" \
        '$1 == chain && $2 == position { print $3 }' "$work/scan_flops.txt")
    echo "scan_shift: chain $chain broken at flop $position, $name"
done
verdict=$(grep '^SCAN ' "$work/scan.log" | tail -1 || true)
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    tail -5 "$work/scan.log"
    echo "scan_shift: FAIL, the simulation stopped without a verdict (exit $status)"
    exit 1
fi
echo "scan_shift: $verdict"
[[ $verdict == "SCAN PASS"* ]]
