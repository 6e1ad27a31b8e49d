#!/bin/bash
# Stand-in for an ECO session, for the test of the ECO rules' reruns (tests/checks.mk,
# eco-reruns-test). Like flow/eco_route.py after a stuck route, it writes the stuck nets,
# with those that ECO_ROUTE_FREE_NETS named, into FOLDER/route_stuck_nets.txt and fails.
# STAND_IN_PLAN lists, run by run, the nets that get stuck; "ok" succeeds and writes
# FOLDER/out, and "crash" fails without a listing.
folder=$1
echo "stand-in: run with ECO_ROUTE_FREE_NETS=[$ECO_ROUTE_FREE_NETS]"
count=$(cat "$folder/runs" 2>/dev/null || echo 0)
count=$((count + 1))
echo $count > "$folder/runs"
echo "$ECO_ROUTE_FREE_NETS" >> "$folder/free_nets_by_run"
step=$(echo "$STAND_IN_PLAN" | cut -d';' -f$count)
case "$step" in
  ok) touch "$folder/out"; exit 0 ;;
  crash|"") exit 1 ;;
  *) { for net in $ECO_ROUTE_FREE_NETS $step; do echo "$net"; done; } > "$folder/route_stuck_nets.txt"; exit 1 ;;
esac
