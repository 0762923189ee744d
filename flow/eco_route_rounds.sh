#!/bin/sh
# ROUNDS OF THE ECO ROUTE
# After flow/eco_route_repair.tcl has repaired and written 5_eco_route_patched.odb with the list of nets
# to route, each round holds every other routed net (flow/eco_hold.py), routes the listed nets
# (flow/eco_detail_route.tcl), copies their wires into the database (flow/eco_splice.py) and checks
# them (flow/eco_route_check.tcl: the router's markers and its checker run afresh over the round's
# regions). A round that leaves markers on the ECO's nets or cells hands the nets of those markers
# to the next, for at most four rounds; markers that remain after the fourth stop the stage.
set -eu
b=$FLOW_BUILD
run="openroad -no_init -no_splash -exit -threads $FLOW_THREADS"
cp "$b/5_eco_route_nets.txt" "$b/5_eco_route_nets_1.txt"
cp "$b/5_eco_route_patched.odb" "$b/5_eco_route_spliced.odb"
if [ ! -s "$b/5_eco_route_nets_1.txt" ]; then
    echo "eco_route_rounds: no nets to route"
    exit 0
fi
round=1
while :; do
    export ECO_ROUND=$round
    echo "eco_route_rounds: round $round, $(wc -l < "$b/5_eco_route_nets_$round.txt") nets, $(date -u +%H:%M:%S)"
    $run -python flow/eco_hold.py "$b/5_eco_route_spliced.odb" "$b/5_eco_route_nets_$round.txt" \
        "$b/5_eco_route_held.odb" "$b/5_eco_route_near_$round.txt" > "$b/5_eco_route_hold_$round.log" 2>&1 \
        || { tail -5 "$b/5_eco_route_hold_$round.log"; exit 1; }
    grep "^eco_hold:" "$b/5_eco_route_hold_$round.log"
    $run -log "$b/5_eco_route_detail_$round.log" flow/eco_detail_route.tcl > /dev/null
    grep -E "DRT-0199|DRT-0267\] cpu time.*peak" "$b/5_eco_route_detail_$round.log" | tail -2
    $run -python flow/eco_splice.py "$b/5_eco_route_spliced.odb" "$b/5_eco_route_nets_$round.txt" \
        "$b/5_eco_route_routed.odb" "$b/5_eco_route_spliced.odb" "$b/5_eco_route_cells.txt" \
        "$b/5_eco_route_boxes_$round.txt" "$b/5_eco_route_near_$round.txt" > "$b/5_eco_route_splice_$round.log" 2>&1 \
        || { tail -5 "$b/5_eco_route_splice_$round.log"; exit 1; }
    grep "^eco_splice:" "$b/5_eco_route_splice_$round.log"
    $run -log "$b/5_eco_route_check_$round.log" flow/eco_route_check.tcl > /dev/null
    grep "^eco_route_check:" "$b/5_eco_route_check_$round.log"
    if [ "$(cat "$b/5_eco_route_status.txt")" = clean ]; then
        break
    fi
    if [ $round -ge 4 ]; then
        echo "eco_route_rounds: markers on the ECO's nets or cells remain after $round rounds (5_eco_route_check_$round.rpt)"
        exit 1
    fi
    round=$((round + 1))
done
rm -f "$b/5_eco_route_held.odb" "$b/5_eco_route_routed.odb"
echo "eco_route_rounds: done after $round rounds, $(date -u +%H:%M:%S)"
