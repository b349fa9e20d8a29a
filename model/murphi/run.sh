#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${MODEL_OUT:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur)" >&2
    exit 1
  fi
done

# BUILD AND CHECK
# The protocol model ends when every codeword has retired, so a state with no rule
# enabled is a deadlock. The pipeline model clocks for ever and checks progress by its
# liveness property.
status=0
for model in slot_protocol rmw_pipeline; do
  rumur --threads "$threads" --deadlock-detection stuck \
    --output "$out/$model.c" "$root/model/murphi/$model.m"
  cc -O2 -mcx16 -pthread -o "$out/$model" "$out/$model.c"

  start=$SECONDS
  rc=0
  "$out/$model" > "$out/$model.log" 2>&1 || rc=$?
  elapsed=$((SECONDS - start))

  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$model.log" | tail -n 1 || true)
  if [[ $rc -eq 0 ]] && grep -q 'No error found' "$out/$model.log"; then
    echo "model $model: PASS, ${states:-no state count}, ${elapsed} s"
  else
    echo "model $model: FAIL (exit $rc), ${states:-no state count}, ${elapsed} s"
    grep -m 1 -A 2 'error trace for' "$out/$model.log" | sed -n '3p'
    echo "full trace in $out/$model.log"
    status=1
  fi
done

exit $status
