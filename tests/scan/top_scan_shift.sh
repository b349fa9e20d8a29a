#!/bin/bash
# Scan shift simulation of the top with every instance: bash tests/scan/top_scan_shift.sh TOP_NETLIST MERGER_NETLIST [--broken]
set -euo pipefail

top_netlist=$1
merger_netlist=$2
mode=${3:-}
platform=$FLOW_HOME/platforms/asap7
work=${TOP_BUILD:-build/rrm_top}/scan_sim${mode:+_broken}
if [ -n "$mode" ] && [ "$mode" != "--broken" ]; then
  echo "unknown option $mode"
  exit 2
fi
mkdir -p "$work"

# CHAIN TRACE
# All twenty chains are followed from scan_in to scan_out through SI and QN, buffers, inverters
# and the isolation clamps, and through the AND2 gates that pass scan_in to the instances only in
# scan_mode (the gate's other input goes back through buffers to the scan_mode port). Chains 0 to 15 enter an instance at its scan_in pin and are traced on
# inside the partition's netlist. The clamp list for the bench comes from the same pass.
python3 - "$top_netlist" "$merger_netlist" "$work" <<'PYTHON'
import re, sys

top_file, merger_file, work = sys.argv[1:]
instance_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\(([^()]*)\)')

def bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [part.strip() for part in expression.strip('{}').split(',')][::-1]
    return [expression]

def parse(text):
    loads, outputs, clamps, drivers, gates = {}, {}, [], {}, []
    for cell, name, body in instance_pattern.findall(text):
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: bits(net) for pin, net in pin_pattern.findall(body)}
        single = {pin: nets[0] for pin, nets in pins.items()}
        if cell.startswith('SDFH') and 'SI' in single:
            loads.setdefault(single['SI'], []).append(('flop', name, single.get('QN')))
        elif re.match(r'(BUF|HB)', cell) and 'A' in single:
            loads.setdefault(single['A'], []).append(('buffer', name, single.get('Y')))
            drivers[single.get('Y')] = single['A']
        elif cell.startswith('INV') and 'A' in single:
            loads.setdefault(single['A'], []).append(('inverter', name, single.get('Y')))
        elif cell.startswith('AND2') and '.u_clamp.' in name:
            clamps.append((name, single.get('A'), single.get('B'), single.get('Y')))
        elif cell.startswith('AND2'):
            gates.append((name, single.get('A'), single.get('B'), single.get('Y')))
        elif cell == 'rrm_merger':
            for bit, net in enumerate(pins.get('scan_in', [])):
                loads.setdefault(net, []).append(('instance', name, bit))
            for bit, net in enumerate(pins.get('scan_out', [])):
                outputs[(name, bit)] = net

    # Resizing may swap a clamp's pins. The isolation pin is the one whose net goes back through
    # buffers to the net that every clamp shares, and the other one carries the data.
    def root(net):
        for depth in range(64):
            if net not in drivers:
                break
            net = drivers[net]
        return net
    for name, a, b, y in gates:
        if root(a) == 'scan_mode' and root(b) != 'scan_mode':
            loads.setdefault(b, []).append(('buffer', name, y))
        elif root(b) == 'scan_mode' and root(a) != 'scan_mode':
            loads.setdefault(a, []).append(('buffer', name, y))
    roots = {}
    for name, a, b, y in clamps:
        for net in (a, b):
            roots[root(net)] = roots.get(root(net), 0) + 1
    shared = max(roots, key=roots.get) if roots else None
    enables = []
    for name, a, b, y in clamps:
        if (root(a) == shared) == (root(b) == shared):
            sys.exit('clamp %s: no single isolation pin' % name)
        data, enable = (a, 'B') if root(b) == shared else (b, 'A')
        loads.setdefault(data, []).append(('buffer', name, y))
        enables.append((name, enable))
    return loads, outputs, enables

def successors(loads, net, end, flips, found, depth=0):
    if net == end:
        found.append(('port', net, None, flips))
    for kind, name, output in loads.get(net, []):
        if kind in ('flop', 'instance'):
            found.append((kind, name, output, flips))
        elif output is not None and depth < 64:
            successors(loads, output, end, flips + (kind == 'inverter'), found, depth + 1)
    return found

def trace(loads, outputs, chain, inner=None):
    net, end = 'scan_in[%d]' % chain, 'scan_out[%d]' % chain
    flops = flips = 0
    seen = set()
    while True:
        steps = successors(loads, net, end, 0, [])
        if len(steps) != 1:
            sys.exit('chain %d: %d scan successors after net %s' % (chain, len(steps), net))
        kind, name, output, inverted = steps[0]
        flips += inverted
        if kind == 'port':
            return flops, flips
        if name in seen:
            sys.exit('chain %d: loop at %s' % (chain, name))
        seen.add(name)
        if kind == 'instance':
            instance = int(re.search(r'u_merger_(\d+)$', name).group(1))
            if inner is None or 2 * instance + output != chain:
                sys.exit('chain %d: enters %s at scan_in[%d]' % (chain, name, output))
            inner_flops, inner_flips = inner[output]
            flops += inner_flops
            flips += inner_flips
            net = outputs[(name, output)]
        else:
            if output is None:
                sys.exit('chain %d: broken at %s' % (chain, name))
            flops += 1
            flips += 1
            net = output

merger_loads, _, _ = parse(open(merger_file).read())
inner = [trace(merger_loads, {}, chain) for chain in (0, 1)]
top_loads, top_outputs, clamps = parse(open(top_file).read())
if len(clamps) == 0:
    sys.exit('no isolation clamps in %s' % top_file)

with open(work + '/chains.txt', 'w') as out:
    for chain in range(20):
        flops, flips = trace(top_loads, top_outputs, chain, inner)
        out.write('+length%d=%d +flips%d=%d\n' % (chain, flops, chain, flips))
with open(work + '/clamps.svh', 'w') as out:
    for index, (name, pin) in enumerate(sorted(clamps)):
        out.write('  assign clamp_enable[%d] = dut.%s .%s;\n' % (index, name, pin))
with open(work + '/clamps.count', 'w') as out:
    out.write('%d\n' % len(clamps))
PYTHON
plusargs=$(tr '\n' ' ' < "$work/chains.txt")
clamps=$(cat "$work/clamps.count")
echo "chains: $plusargs"
echo "clamps: $clamps"

# BROKEN COPY
# The known-bad case ties low the SI pin of one of the top's own flops, halfway down its netlist.
simulated=$top_netlist
if [ "$mode" = "--broken" ]; then
  simulated=$work/broken.v
  python3 - "$top_netlist" "$simulated" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
flops = [m for m in re.finditer(r'^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M)]
target = flops[len(flops) // 2]
body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", target.group(0), count=1)
open(sys.argv[2], 'w').write(text[:target.start()] + body + text[target.end():])
print('broken: SI of %s tied low' % target.group(1))
PYTHON
fi

# CELL MODELS
# Built from the kit's SS Liberty. The clock gate and the clamp's AND gate, which Yosys leaves
# out or which the RTL instantiates, come from the project's own models.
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
{ grep -h -o -E '^\s*(TAPCELL|FILLER|DECAP)\w*' "$simulated" "$merger_netlist" || true; } | sort -u | sed 's/^ */module /; s/$/; endmodule/' >> "$work/cells.v"

# SIMULATION
# Verilator, since Icarus had not finished after 15 minutes on the top and its eight instances.
# The build takes about seven minutes and the run under a second.
start=$(date +%s)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module top_scan_tb \
  -DCLAMPS="$clamps" -I"$work" -Mdir "$work/obj" \
  tests/scan/top_scan_tb.sv "$simulated" "$merger_netlist" "$work/cells.v" tb/models/rrm_kit_cells.v tb/models/fakeram_256x64.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"
"$work/obj/Vtop_scan_tb" $plusargs | tee "$work/scan.log"
grep -q '^SCAN PASS$' "$work/scan.log"
