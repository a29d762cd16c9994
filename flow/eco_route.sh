#!/usr/bin/env bash
# Detailed routing after the routed repair, again when the router stops on a pin without an access point
# flow/eco_route.tcl routes the changed nets beside the kept wires. When the router stops with DRT-1231, the pin goes into
# 5_3_eco_access.txt and the script runs again with that pin's net routed anew as well. After four stopped attempts the
# whole design is routed from its guides, which is slower and takes back setup that the threshold swap then recovers.
set -u
out="${FLOW_OUT:?FLOW_OUT is not set}"
log="$out/5_3_eco_route.log"
for attempt in 1 2 3 4; do
  if openroad -exit -no_init -no_splash flow/eco_route.tcl > "$log" 2>&1; then
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    tail -20 "$log"
    exit 1
  fi
  if grep -qxF "$pin" "$out/5_3_eco_access.txt" 2>/dev/null; then
    echo "eco_route: $pin had no access point again after its net was routed anew"
    tail -20 "$log"
    exit 1
  fi
  cp "$log" "$out/5_3_eco_route_attempt$attempt.log"
  echo "eco_route: attempt $attempt stopped on $pin without an access point; routing its net anew"
  echo "$pin" >> "$out/5_3_eco_access.txt"
done
echo "eco_route: four attempts stopped; routing the whole design from its guides"
if ECO_ROUTE_ALL=1 openroad -exit -no_init -no_splash flow/eco_route.tcl > "$log" 2>&1; then
  exit 0
fi
tail -20 "$log"
exit 1
