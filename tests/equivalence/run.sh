#!/bin/bash
# usage: tests/equivalence/run.sh [CYCLES]
# Compares the top's two-entry buffers in the RTL with their references in tests/cases/equivalence,
# then shows that the comparison fails on two planted errors. A run that ends without its result
# lines counts as a failure.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/equivalence
cases=$root/tests/cases/equivalence
cycles=${1:-500000}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# run NAME EXPECT SKID DEC: EXPECT is pass (both buffers agree) or fail (the named one differs)
run() {
  local name=$1 expect=$2 skid=$3 dec=$4 log=$work/$1.log
  if ! iverilog -g2012 -o "$work/$name.vvp" -s buffer_tb "$root/tests/equivalence/buffer_tb.v" \
      "$skid" "$dec" "$cases"/ref_*.v "$root/rtl/rrm_clock_gate.v" "$root/tb/models/rrm_kit_cells.v" \
      > "$work/$name.compile.log" 2>&1; then
    echo "FAIL $name: compile"
    cat "$work/$name.compile.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 vvp -n "$work/$name.vvp" +cycles=$cycles > "$log" 2>&1
  local results
  results=$(grep -cE '^(PASS|FAIL) (skid|dec):' "$log")
  if [ "$results" -ne 2 ]; then
    echo "FAIL $name: the run ended without its results"
    tail -5 "$log"
    failed=$((failed + 1))
    return
  fi
  if [ "$expect" = pass ] && ! grep -q '^FAIL ' "$log"; then
    echo "PASS $name: $(grep -E '^PASS ' "$log" | tr '\n' ' ')"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && grep -q "^FAIL $expect:" "$log"; then
    echo "PASS $name caught: $(grep -E "^FAIL $expect:" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name (expected $expect)"
    cat "$log"
    failed=$((failed + 1))
  fi
}

run rtl pass "$root/rtl/rrm_skid_buf.v" "$root/rtl/rrm_dec_buf.v"

# BAD CASES
# The head entry's gate without the waiting word, and a decoder head that keeps its word when a
# pop empties it.
sed 's/\.enable      (push | valid_1),/.enable      (push),/' "$root/rtl/rrm_skid_buf.v" > "$work/bad_skid_buf.v"
sed 's/(push ? push_data : {WIDTH{1.b0}});/(push ? push_data : head_q);/' \
  "$root/rtl/rrm_dec_buf.v" > "$work/bad_dec_buf.v"
for bad in skid dec; do
  if cmp -s "$work/bad_${bad}_buf.v" "$root/rtl/rrm_${bad}_buf.v"; then
    echo "FAIL bad_$bad: the planted error did not apply"
    failed=$((failed + 1))
  fi
done
run bad_skid skid "$work/bad_skid_buf.v" "$root/rtl/rrm_dec_buf.v"
run bad_dec dec "$root/rtl/rrm_skid_buf.v" "$work/bad_dec_buf.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
