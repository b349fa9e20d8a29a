#!/bin/bash
# usage: tests/fourstate/run.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/tests/fourstate
bench=$root/tests/fourstate/fourstate_tb.sv
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

compile() {
  local dir=$1
  iverilog -g2012 -o "$dir/tb.vvp" -s fourstate_tb "$dir"/rtl/*.v "$root"/tb/models/*.v "$bench" \
    > "$dir/compile.log" 2>&1
}

# RUNS ON THE RTL
# Every PASS or FAIL line of the bench counts. A run that ends without its results is a failure.
mkdir -p "$work/rtl/rtl"
cp "$rtl"/*.v "$work/rtl/rtl/"
if ! compile "$work/rtl"; then
  echo "FAIL compile"
  cat "$work/rtl/compile.log"
  failed=$((failed + 1))
else
  for test in power reset; do
    log=$work/rtl/$test.log
    timeout 1200 vvp -n "$work/rtl/tb.vvp" +test=$test > "$log" 2>&1
    grep -E '^(ERROR|[0-9.]+ ns:|[a-z_]+: [0-9]+ errors)' "$log" | head -30
    results=$(grep -cE '^(PASS|FAIL) ' "$log")
    grep -E '^(PASS|FAIL) ' "$log"
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
    if [ "$results" -eq 0 ] || ! grep -q 'finish called' "$log"; then
      echo "FAIL $test/finished"
      failed=$((failed + 1))
    fi
  done
fi

# BAD RTL
# Each copy breaks one thing, and the named check must fail on it.
mutant() {
  local name=$1 file=$2 edit=$3 test=$4 check=$5
  local dir=$work/$name
  mkdir -p "$dir/rtl"
  cp "$rtl"/*.v "$dir/rtl/"
  sed -i "$edit" "$dir/rtl/$file"
  if cmp -s "$rtl/$file" "$dir/rtl/$file"; then
    echo "FAIL bad_rtl/$name (no match in $file)"
    failed=$((failed + 1))
    return
  fi
  if ! compile "$dir"; then
    echo "FAIL bad_rtl/$name (compile)"
    failed=$((failed + 1))
    return
  fi
  timeout 1200 vvp -n "$dir/tb.vvp" +test=$test > "$dir/$test.log" 2>&1
  if grep -q "^FAIL $test/$check\$" "$dir/$test.log"; then
    echo "PASS bad_rtl/$name caught by $test/$check"
    passed=$((passed + 1))
  else
    echo "FAIL bad_rtl/$name not caught by $test/$check"
    failed=$((failed + 1))
  fi
}

space='\([[:space:]]*\)'
mutant clamp_bypass rrm_top.v \
  "s#\.iso_n$space(clamp_iso_n)#.iso_n\1(clamp_iso_n | (inst == 2))#" power clamped_outputs
mutant early_isolation_release rrm_power_ctrl.v \
  "s#iso_n_q$space<= (state_next == ST_ON)#iso_n_q\1<= (state_next == ST_RESET) || (state_next == ST_ON)#" \
  power power_up
mutant scan_request rrm_top.v \
  "s#assign pwr_sw_req$space= sw_request | scan_mode;#assign pwr_sw_req\1= sw_request;#" power scan_mode
mutant scan_isolation rrm_top.v \
  "s#assign clamp_iso_n$space= iso_n | scan_mode;#assign clamp_iso_n\1= iso_n;#" power scan_mode
mutant swapped_increments rrm_top.v \
  "s#\.in_inc0$space(in_inc0\[#.in_inc0\1(in_inc1[#" power merge
mutant read_port_stuck rrm_axi_regs.v \
  "s#assign axi_arready$space= .*;#assign axi_arready\1= 1'b0;#" power axi_off
mutant grant_while_off rrm_top.v \
  "/u_slot_alloc/,/);/s#\.grant_en$space(grant_en)#.grant_en\1(1'b1)#" power ingress_off
mutant request_held rrm_power_ctrl.v \
  "s#request_q$space<= (state_next != ST_OFF) && (state_next != ST_WAIT_LOW);#request_q\1<= (state_next != ST_OFF);#" \
  power power_down
mutant handshake_reset rrm_axi_regs.v \
  "0,/bvalid_q$space<= 1'b0;/s//bvalid_q\1<= 1'bx;/" reset control_outputs

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
