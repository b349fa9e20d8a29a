#!/bin/bash
# usage: tests/check_clamps_test.sh [NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tests/check_clamps
mkdir -p "$work"
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
passed=0
failed=0

# NETLIST
# Without an argument the top is synthesized here from the RTL, with rrm_merger as a black box
# and the instantiated kit cells kept.
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$work/rrm_top_synth.v
  sources=$(ls "$root"/rtl/*.v | grep -v '/rrm_merger\.v$' | tr '\n' ' ')
  cat > "$work/synth.ys" <<EOF
read_liberty -lib $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty -lib $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty -lib $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty -lib $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog -defer $sources
read_verilog -defer -lib $root/rtl/rrm_merger.v
hierarchy -check -top rrm_top
synth -top rrm_top -flatten
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -liberty $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $netlist
EOF
  echo "synthesizing rrm_top into $netlist"
  yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
fi
test -s "$netlist" || { echo "no netlist $netlist"; exit 1; }

expect() {
  local name=$1 want=$2 pattern=$3 file=$4
  local status=0
  python3 "$root/scripts/check_clamps.py" "$file" > "$work/$name.out" 2>&1 || status=$?
  if [ "$status" -eq "$want" ] && grep -q -- "$pattern" "$work/$name.out"; then
    echo "PASS $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want and '$pattern')"
    sed 's/^/  /' "$work/$name.out" | head -20
    failed=$((failed + 1))
  fi
}

# BAD NETLISTS
# The clamp of bit 60 (rel_data[58]) of one instance is taken out and its output joined to its
# input, and in a second copy its enable is tied high. Each must fail and name the pin.
python3 - "$netlist" "$work" <<'EOF'
import re
import sys

netlist, work = sys.argv[1], sys.argv[2]
text = open(netlist).read()
clamp = re.compile(r"\n\s*(AND2x\d+_ASAP7_75t_\w+)\s+(\\\S*u_clamp\S*g_bit\[60\]\S*)\s*\((.*?)\);",
                   re.S)
match = clamp.search(text)
if not match:
    sys.exit("no clamp for bit 60 in " + netlist)
pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S))
bypass = "\n  assign %s = %s ;" % (pins["Y"], pins["A"])
open(work + "/bypass.v", "w").write(text[:match.start()] + bypass + text[match.end():])
tied = match.group(0).replace(".B(%s)" % pins["B"], ".B(1'b1)")
if tied == match.group(0):
    sys.exit("could not rewrite the enable of " + match.group(2))
open(work + "/tied.v", "w").write(text[:match.start()] + tied + text[match.end():])
print("removed clamp %s on %s" % (match.group(2), pins["A"]))
EOF

# CHECKS
expect good 0 "PASS every instance output" "$netlist"
expect bypass 1 "FAIL .*u_merger_[0-7]/rel_data\[58\] reaches" "$work/bypass.v"
expect tied 1 "FAIL .*u_merger_[0-7]/rel_data\[58\] reaches .*whose other input is not the isolation net" "$work/tied.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
