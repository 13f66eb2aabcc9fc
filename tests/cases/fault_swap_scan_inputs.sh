#!/bin/sh
# Swap the scan inputs of the tenth flops of chains 1 and 2 in a level's scan netlist
set -e
level=$1
scan=build/$level/$level.scan
netlist=build/$level/scan_sim/netlist.v

tenth() {
    awk -v chain="$1" '$1 == "flop" && $2 == chain && ++count == 10 { print $3 }' "$scan"
}

awk -v first="$(tenth 1)" -v second="$(tenth 2)" -f tests/cases/scan_swapped_inputs.awk "$netlist" "$netlist" \
    > "$netlist.swapped"
mv "$netlist.swapped" "$netlist"
