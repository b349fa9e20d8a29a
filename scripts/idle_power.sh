#!/bin/bash
# Idle against full-load standard-cell power: scripts/idle_power.sh merger|top|total [IDLE_PLUSARGS_FILE]
set -euo pipefail

level=${1:-}
idle_case=${2:-}
work=${POWER_BUILD:-build/own_checks/power}
platform=$FLOW_HOME/platforms/asap7
window=400
limit_pct=15
copies=8

# TOTAL
# The top and eight copies of the partition, from the figures of the two runs, also where one
# level missed its own ratio.
if [ "$level" = total ]; then
  python3 - "$work/merger/power.log" "$work/top/power.log" $copies $limit_pct <<'PYTHON'
import re, sys
copies, limit = int(sys.argv[3]), float(sys.argv[4])
figures = {}
development = False
for path in sys.argv[1:3]:
    try:
        text = open(path).read()
    except OSError:
        print(f'FAIL total: {path} is missing')
        sys.exit(1)
    match = re.search(r'^POWER (\w+) idle (\S+) mW full (\S+) mW ratio \S+% idle leakage (\S+) mW( development)?$', text, re.M)
    if not match:
        print(f'FAIL total: no POWER line in {path}')
        sys.exit(1)
    if match.group(5):
        development = True
    else:
        # A level that missed only its own ratio still measured both runs in full, and its
        # figures count in the total. Any other failure leaves the level without figures.
        others = [line for line in re.findall(r'^FAIL .*$', text, re.M)
                  if not line.startswith('FAIL idle power is')]
        if others or not re.search(r'^idle_power: \w+: (PASS|1 failures)$', text, re.M):
            print(f'FAIL total: {path} holds no complete run')
            sys.exit(1)
    figures[match.group(1)] = [float(match.group(n)) for n in (2, 3, 4)]

# The partition's idle run keeps its clock running. Where the top's idle run shows that the root
# gates stop every instance clock, the instances draw their leakage alone.
edges = re.search(r'(\d+) instance clock edges', open(sys.argv[2].replace('power.log', 'idle.log')).read())
if not edges:
    print('FAIL total: the top idle run gives no count of instance clock edges')
    sys.exit(1)
merger_idle = figures['rrm_merger'][2] if int(edges.group(1)) == 0 else figures['rrm_merger'][0]
print(f'instance clock edges in the top idle window: {edges.group(1)}, partition idle taken as {merger_idle:.4f} mW')
idle = figures['rrm_top'][0] + copies * merger_idle
full = figures['rrm_top'][1] + copies * figures['rrm_merger'][1]
ratio = 100.0 * idle / full
print(f'POWER total idle {idle:.3f} mW full {full:.3f} mW ratio {ratio:.2f}% (rrm_top + {copies} x rrm_merger)')
if ratio > limit:
    print(f'FAIL idle power is {ratio:.2f}% of full load, above {limit:.0f}%')
    sys.exit(1)
if development:
    print('idle_power: total: development run, no verdict')
    sys.exit(2)
print('idle_power: total: PASS')
PYTHON
  exit
fi

# LEVEL
development=${POWER_DEVELOPMENT:-0}
case "$level" in
  merger)
    design=rrm_merger
    netlist=${MERGER_NETLIST:-build/rrm_merger/6_final.v}
    spef=${MERGER_SPEF:-build/rrm_merger/6_final.spef}
    bench=tests/power/merger_power_tb.sv
    sdc=constraints/rrm_merger_func.sdc
    views=""
    models=()
    ;;
  top)
    # The instances run as RTL, which is faster than their netlist and gives the same ports.
    design=rrm_top
    netlist=${TOP_NETLIST:-build/rrm_top/6_final.v}
    spef=${TOP_SPEF:-build/rrm_top/6_final.spef}
    bench=tests/power/top_power_tb.sv
    sdc=constraints/rrm_top_func.sdc
    views=${TOP_MERGER_VIEW:-build/rrm_merger/final_views/rrm_merger_ss.lib}
    read -r -a models <<< "$(printf 'include flow/rrm_merger/config.mk\nprint:\n\t@echo $(VERILOG_FILES)\n' |
      make --no-print-directory -s -f - print DESIGN_CONFIG=flow/rrm_merger/config.mk)"
    ;;
  *)
    echo "usage: scripts/idle_power.sh merger|top|total [IDLE_PLUSARGS_FILE]"
    exit 2
    ;;
esac
if [ "$development" != 0 ]; then
  spef=${POWER_DEVELOPMENT_SPEF:-}
  echo "development run: $netlist with ${spef:-no parasitics}, no verdict"
fi
work=$work/$level

# INPUTS
missing=0
for file in "$netlist" ${spef:+"$spef"} "$bench" $views "${models[@]}" tb/models/rrm_kit_cells.v tb/models/fakeram_256x64.v ${idle_case:+"$idle_case"}; do
  if [ ! -r "$file" ]; then
    echo "FAIL missing input $file"
    missing=1
  fi
done
if [ $missing = 1 ]; then
  echo "idle_power: $design: nothing simulated"
  exit 1
fi
idle_plusargs=""
if [ -n "$idle_case" ]; then
  idle_plusargs=$(grep -v '^#' "$idle_case" | xargs)
  echo "idle run with $idle_plusargs from $idle_case"
fi
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Built from the kit's Liberty at run time. The clock gate and the clamp gate come from the
# project's own models, because Yosys leaves the gate's latch out.
for vt in L R SL; do
  for group in AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
               OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib SIMPLE_${vt}VT_TT_nldm_211120.lib.gz; do
    echo "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group"
  done
done > "$work/models.ys"
echo "delete AND2x2_ASAP7_75t_R ICGx1_ASAP7_75t_R" >> "$work/models.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/models.ys"
yosys -q -s "$work/models.ys" > "$work/models.log" 2>&1 || { echo "FAIL cell models: see $work/models.log"; exit 1; }

# SIMULATION
# The idle and the full-load run go side by side.
bench_top=$(basename "$bench" .sv)
iverilog -g2012 -o "$work/power.vvp" -s "$bench_top" \
  "$bench" "$netlist" "${models[@]}" "$work/cells.v" tb/models/rrm_kit_cells.v tb/models/fakeram_256x64.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "FAIL compile"; exit 1; }
vvp -n "$work/power.vvp" +load=full +window=$window +vcd="$work/full.vcd" > "$work/full.log" 2>&1 &
full_job=$!
vvp -n "$work/power.vvp" +load=idle +window=$window +vcd="$work/idle.vcd" $idle_plusargs > "$work/idle.log" 2>&1 &
idle_job=$!
status=0
wait $full_job || status=1
wait $idle_job || status=1
if [ $status = 1 ]; then
  echo "FAIL simulation: see $work/full.log and $work/idle.log"
  exit 1
fi

# STIMULUS CHECK
# The full-load window must keep every instance taking a beat in every cycle, and the partition
# must release a word in every cycle, the top two. The idle window must see no transfer.
python3 - "$work/full.log" "$work/idle.log" "$window" "$level" <<'PYTHON'
import re, sys
window, level = int(sys.argv[3]), sys.argv[4]
beats_needed = window * (8 if level == 'top' else 1)
words_needed = window * (2 if level == 'top' else 1)
failed = False
for path in sys.argv[1:3]:
    text = open(path).read()
    match = re.search(r'^POWER WINDOW (\w+) cg_force (\d) from (\d+) ns for (\d+) cycles: (\d+) beats, (\d+) words(?:, (\d+) errors)?(?:, (\d+) instance clock edges)?', text, re.M)
    if not match:
        print(f'FAIL {path}: no POWER WINDOW line')
        failed = True
        continue
    print(match.group(0))
    load = match.group(1)
    cycles, beats, words, errors = (int(match.group(n) or 0) for n in (4, 5, 6, 7))
    if cycles != window:
        print(f'FAIL {load}: window of {cycles} cycles, not {window}')
        failed = True
    if load == 'full' and (beats < beats_needed or words < words_needed or errors):
        print(f'FAIL full: {beats} beats and {words} words in {window} cycles, {errors} errors')
        failed = True
    if load == 'idle' and (beats or words or errors):
        print(f'FAIL idle: {beats} beats, {words} words, {errors} errors')
        failed = True
sys.exit(1 if failed else 0)
PYTHON

# POWER
POWER_DEVELOPMENT=$development POWER_DESIGN=$design POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SDC=$sdc POWER_VIEWS=$views \
POWER_SCOPE=$bench_top/dut POWER_VCD_FULL=$work/full.vcd POWER_VCD_IDLE=$work/idle.vcd \
  sta -no_init -no_splash -threads 4 -exit scripts/idle_power.tcl | tee "$work/power.log"
