#!/bin/bash
# Scan shift simulation of the stitched partition netlist: bash tests/scan/merger_scan_shift.sh NETLIST [--broken]
set -euo pipefail

netlist=$1
mode=${2:-}
platform=$FLOW_HOME/platforms/asap7
work=build/rrm_merger/scan_sim${mode:+_broken}
mkdir -p "$work"

# CHAIN TRACE
# Each chain is followed from scan_in to scan_out through SI and QN, buffers and inverters.
python3 - "$netlist" > "$work/chains.txt" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
loads = {}
for cell, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))
    if cell.startswith('SDFH') and 'SI' in pins:
        loads.setdefault(pins['SI'], []).append(('flop', name, pins.get('QN')))
    elif re.match(r'(BUF|HB)', cell) and 'A' in pins:
        loads.setdefault(pins['A'], []).append(('buffer', name, pins.get('Y')))
    elif cell.startswith('INV') and 'A' in pins:
        loads.setdefault(pins['A'], []).append(('inverter', name, pins.get('Y')))

# The flops and ports reachable from a net through buffers and inverters, with their inversions.
def successors(net, flips, found, depth=0):
    if net.startswith('scan_out['):
        found.append(('port', net, None, flips))
    for kind, name, output in loads.get(net, []):
        if kind == 'flop':
            found.append((kind, name, output, flips))
        elif output is not None and depth < 64:
            successors(output, flips + (kind == 'inverter'), found, depth + 1)
    return found

for chain in (0, 1):
    net = 'scan_in[%d]' % chain
    end = 'scan_out[%d]' % chain
    flops = flips = 0
    seen = set()
    while True:
        steps = successors(net, 0, [])
        if len(steps) != 1:
            sys.exit('chain %d: %d scan successors after net %s' % (chain, len(steps), net))
        kind, name, net, inverted = steps[0]
        flips += inverted
        if kind == 'port':
            if name != end:
                sys.exit('chain %d: ends on %s' % (chain, name))
            break
        if name in seen or net is None:
            sys.exit('chain %d: broken at %s' % (chain, name))
        seen.add(name)
        flops += 1
        flips += 1
    print('+length%d=%d +flips%d=%d' % (chain, flops, chain, flips))
PYTHON
plusargs=$(tr '\n' ' ' < "$work/chains.txt")
echo "chains: $plusargs"

# BROKEN COPY
# The known-bad case ties the SI pin of one flop in the middle of chain 1 low.
simulated=$netlist
if [ "$mode" = "--broken" ]; then
  simulated=$work/broken.v
  python3 - "$netlist" "$simulated" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
flops = [m for m in re.finditer(r'^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M)]
target = flops[len(flops) // 2]
body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", target.group(0), count=1)
open(sys.argv[2], 'w').write(text[:target.start()] + body + text[target.end():])
print('broken: SI of %s tied low' % target.group(1))
PYTHON
elif [ -n "$mode" ]; then
  echo "unknown option $mode"
  exit 2
fi

# CELL MODELS
# Built from the kit's SS Liberty. The clock gate, which Yosys leaves out, comes from the
# project's own model.
libraries=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
for library in "${libraries[@]}"; do
  echo "read_liberty -ignore_miss_func $library"
done > "$work/models.ys"
echo "delete AND2x2_ASAP7_75t_R ICGx1_ASAP7_75t_R" >> "$work/models.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/models.ys"
yosys -q -s "$work/models.ys" > "$work/models.log" 2>&1

# Taps, fill and decap have no pins and no model.
{ grep -o -E '^\s*(TAPCELL|FILLER|DECAP)\w*' "$simulated" || true; } | sort -u | sed 's/^ */module /; s/$/; endmodule/' >> "$work/cells.v"

# SIMULATION
iverilog -g2012 -o "$work/scan.vvp" -s merger_scan_tb \
  tests/scan/merger_scan_tb.sv "$simulated" "$work/cells.v" tb/models/rrm_kit_cells.v tb/models/fakeram_256x64.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/scan.vvp" $plusargs | tee "$work/scan.log"
grep -q '^SCAN PASS$' "$work/scan.log"
