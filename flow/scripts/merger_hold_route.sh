#!/usr/bin/env bash
# Route step of the partition's hold stage (flow/scripts/merger_hold.tcl). When the detailed
# route stops on DRT-1231, the pin it names is added to 5_5_hold_access_pins.txt and the route
# runs again in a fresh session, at most three times. Any other failure stops the stage.
# Usage: merger_hold_route.sh OPENROAD_COMMAND...   (MERGER_BUILD names the build folder)
set -euo pipefail
build=${MERGER_BUILD:?MERGER_BUILD is not set}
pins=$build/5_5_hold_access_pins.txt
rm -f "$pins"
touch "$pins"
for try in 1 2 3; do
  log=$build/logs/5_5_hold_route_$try.log
  if MERGER_HOLD_STEP=route "$@" flow/scripts/merger_hold.tcl > "$log" 2>&1; then
    echo "hold route: try $try routed"
    exit 0
  fi
  new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$new" ]; then
    tail -30 "$log"
    echo "hold route: try $try failed without DRT-1231"
    exit 1
  fi
  echo "hold route: try $try stopped on DRT-1231 at $new"
  if grep -qxF "$new" "$pins"; then
    echo "hold route: $new was already routed again"
    exit 1
  fi
  echo "$new" >> "$pins"
done
echo "hold route: still stopping on DRT-1231 after 3 tries"
exit 1
