# Torugart-RRM

Torugart-RRM is the soft-read combining merger of an enterprise SSD controller, in ASAP7 at 1.0 GHz.
When a hard-decision decode fails, the flash sequencer re-reads the page at shifted read voltages,
and the merger adds each pass into a 4-bit saturating LLR per bit. At the release threshold the
codeword drains to one of two LDPC decoder ports at 32 LLRs per cycle.

The design has two levels. `rrm_top` holds the AXI4-Lite register file, the increment table, the
slot allocator, a 16-to-8 ingress crossbar, the release arbiter, the power controller and the
isolation clamps, on the always-on rail `VDD`. Eight copies of the hardened partition `rrm_merger`
(`u_merger_0` to `u_merger_7`) sit on the switched rail `VDD_SW`, each with two codeword slots in
eight 256x64 SRAMs and a read-add-write pipeline that takes one beat per cycle.

![The final top: eight partitions in two rows, the top's logic in the spine and borders, M7 over the middle instances (run top-signoff-18b, the closure stage's final of the eighteenth pass)](runs/top_layout.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) on extracted parasitics unless named. "Run" names a row of the
run table in `runs/README.rst`, whose records give the commit of each run; bench figures come
from `make function`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz in func and scan_shift at SS, TT, FF | setup +19.2 ps at SS, hold +9.0 ps at FF; SIGNOFF PASS. Built again from the same inputs: setup -19.0 ps at SS (3 endpoints), hold +12.9 ps at FF; SIGNOFF FAIL | merger-signoff-17, merger-signoff-18 |
| Core clock, top | 1.0 GHz in func, func_off, scan_shift at SS, TT, FF | setup -114.5 ps at SS in func (559 endpoints, -15.63 ns) and func_off (529); TT and FF met; hold met at SS, TT and FF; outputs met; SIGNOFF FAIL | top-signoff-18b |
| Flat timing across the hierarchy | met at SS and FF in every mode | func: setup -114.5 ps at SS (566 endpoints), hold -2.1 ps at FF (4 endpoints, instance 5 into the top); func_off: setup -114.5 ps at SS, FF met; scan_shift: hold -2.1 ps at FF; 0 unconstrained | own checks on top-closure-18 |
| Throughput | 1,000 beats per kilocycle per instance | 1,000 (partition workload), 1,000 (top workload, 8 instances) | bench, 959c6c6 |
| Latency, last beat to decoder | at most 12 cycles | 10 (worst of N = 1, 2, 3, 4, 5, 512) | bench `+test=latency`, 959c6c6 |
| Instance utilization | 54% | 53.7% placed, 57% after the clock tree, routing, ECO and hold stage (the ECO's hold buffers for 25 ps of margin) | merger-place-5, merger-signoff-17 |
| Outline | top at most 195,000 um2, partition at most 15,900 um2, 2:1, channels at most 12 um | 622.352 x 311.560 um = 193,900 um2 (1.998), channels 11.964 um; partition 141.588 x 111.780 um = 15,826.7 um2 | top-place-5, merger-signoff-10 |
| Cells | about 169,000 placed (8 x 19,000 + 17,000) | 8 x 19,252 + 44,179 = 198,195 placed in top-place-17 (196,996 on an earlier host), and 8 x 19,252 + 43,885 = 197,901 in the rebuild top-place-19; the top's size is 33,695 cells at synthesis and 44,179 placed (`doc/plan.rst` derives 33,914 and 43,180), and its final netlist has 52,634 | merger-place-6, top-place-17, top-place-19, top-closure-18 |
| SLVT | at most 25% of cells | partition 4.4%, top 12.1%, total 6.0% (final netlists) | own checks on merger-signoff-17, top-closure-18 |
| Idle standard-cell power | at most 15% of full load | total 5.54% (7.53 of 135.74 mW); partition 6.14%; top alone 28.61% (7.29 of 25.47 mW) | own checks on merger-signoff-17, top-closure-18 |
| Partition power, peak workload | (input to the top's IR) | 47.3 mW (47.5 mW in merger-signoff-10); top-signoff-18b counts each instance at 47.33 mW | merger-signoff-17 |

Static IR drop per rail, from the sign-off runs' analysis at the peak workload. The requirement
is 3% at 1.25 times peak, and the budget splits it into 0.3% for the partition and 2.1% for the
top at peak. The drop scales with the current, so the column at 1.25 times peak is the measured
drop times 1.25.

| Rail | Partition at peak | Top at peak | Total at peak | Total at 1.25 x peak | Limit | Run |
|---|---|---|---|---|---|---|
| `VDD` | (not on the partition) | 0.68% | 0.68% | 0.85% | 3% | top-signoff-18b |
| `VDD_SW` | 0.18% | 1.81% | 1.99% | 2.49% | 3% | merger-signoff-10, top-signoff-18b |
| `VSS` | 0.21% | 1.39% | 1.60% | 2.00% | 3% | merger-signoff-10, top-signoff-18b |

## Status

Release 1.0 is the commit titled "Release 1.0", recorded in `runs/release_1_0.rst`: the partition
signed off (SIGNOFF PASS in its release run) and the top not signed off, handed over from its
best routed database, the route-only final of the thirteenth pass. Its build folder was lost
with its host. The top's figures in this README now come from the repaired top
(top-signoff-18b, below), and the partition's from merger-signoff-10 where they name it.

The top's RTL has changed since that release: a decoder port now keeps its abort word until its
register has space, `rst_n` starts the quiet time of every slot id, and a word held in a decoder
port across an abort frees nothing (RTL freeze, below). The repaired top is laid out to GDS and
has a whole sign-off run, top-signoff-18b at 01b3c6f on the RTL of b098d18
(`runs/top_pass18.rst`): SIGNOFF FAIL, with setup -114.5 ps at SS (559 of 14,914 endpoints in
func, -15.63 ns) and 365 pins over the slew limit at SS, both on their pending rows, and the
pending row for hold, which nothing failed any more (hold now passes at every corner; the row
is removed). LVS, DRC, routing, IR drop, power, crossings, the constraint checks, the outputs and
the port skew pass.

The way there: the sixteenth pass, on the first two repairs, failed its global route stage
(`runs/top_pass16.rst`, top-groute-16: 5 overflows and -286.3 ps at SS after its repair put 1,021
hold buffers into the spine). The seventeenth, on all three (`runs/top_pass17.rst`), placed at
-131.8 ps (top-place-17, against -16.5 ps for top-place-16) and failed it as well (top-groute-17,
1 overflow and -292.3 ps): its second route took the row crossings off M7 and around the crowded
middle of the spine. The same inputs placed twice gave the same result to the last digit, but the
top's placement swings by more than 100 ps with sub-picosecond changes of its inputs. The
eighteenth pass kept that placement. Its register trunk starts with the registers' common delay
chain, so that 5% OCV counts on less of the clock path that launch and capture do not share
(top-cts-18: -125.1 ps and -51.7 ns at SS against -135.7 ps and -67.0 ns on the same placement).
Its second global route, a stage of its own, ended with no overflow at -42.6 ps and -5.09 ns
(top-groute-18b), 244 of 328 failing endpoints on the decoder ready inputs into the port heads.
Repairs on those routes that rerouted only the changed nets did not bring the total within the
route stage's entry condition of -3 ns (-4.25 ns at best), so the condition's total was widened
to -6 ns, its worst path staying at -100 ps. The detailed route is clean (top-route-18, 0
markers), but its extraction read -136.2 ps and -14.61 ns: the collection buffers' pop into
their own data and the port registers, -16.3 ps at global route, came out at -136.2 ps on nets
longer routed than estimated, while the decoder ready class came out at -22.9 ps. The route alone
was signed off once (top-signoff-18: SIGNOFF FAIL on setup, and on an output, `dec_data[193]`,
-44.7 ps). The new closure stage (top-closure-18) repairs slew and hold on the route's own
extraction and routes only the changed nets globally: 106 slew buffers took the worst path to -93.8 ps,
56 hold buffers cleared hold, and the detailed route, which routes every net again from its
guide, gave back 20.7 ps (-114.5 ps, -15.40 ns, hold +2.5 ps at FF). Setup repair in that stage
did not converge (-164.3 ps after 1,800 iterations) and is left out.

The partition was signed off in merger-signoff-17 (a25eeb3): SIGNOFF PASS, setup +19.2 ps at
SS and hold +9.0 ps at FF (`runs/merger_rebuild.rst`). Built again from the same committed
inputs at the start of the nineteenth pass, from an empty build folder, it did not repeat that
run: merger-signoff-18 (`runs/top_pass19.rst`) is SIGNOFF FAIL on setup alone, -19.0 ps at 3 of
7,055 endpoints at SS in func (the bank scheduler's `add_sel` into the rmw pipeline's
`post_value`), with hold +12.9 ps at FF, and on the record check, whose figures are
merger-signoff-17's. Rebuilt from its committed
inputs, it did not repeat merger-signoff-10, which passed on the earlier host. Its ECO now gives
each band buffer's input leg a driver of its own, which cleared the 5 slew pins of the first
rebuild, and repairs hold with 25 ps to spare, since flat timing reads hold inside an instance 4
to 6 ps worse than the partition alone. Its route still read 2 endpoints of the rmw pipeline
2.3 ps short at FF (merger-signoff-14), so a hold stage after the ECO repairs hold once more on
its extracted route (6 hold buffers) and routes again. Its timing views are written one corner
a session, from the functional SDC without `set_driving_cell`. The seventeenth pass of the top
was built on them to global route, and the eighteenth to its sign-off runs.

The top is not signed off. Before the repairs, its last whole run was top-signoff-13, on the
route-only final of the thirteenth pass (`runs/top_pass13.rst`): SIGNOFF FAIL on setup
(-100.5 ps), hold (-23.0 ps at FF) and slew (477 pins). Five ECOs on that extracted route all
routed and none could be kept, since each moved or rebuffered the edge inputs' wires across the
instance row and lost them to the lower layers of the channels (top-eco-13a to 13e). The
fifteenth pass then read the SDC after the parasitics, so that the flow agrees with sign-off
within 2 ps (`runs/top_pass15.rst`), kept the border nets from timing repair, split any clock net
with more than 32 registers into leaves, and bounded the top's scan inputs; it reached global
route at -14.8 ps and was lost with its host. The passes between the seventh and the thirteenth
are in `runs/top_pass8.rst`, `runs/top_pass9.rst` and `runs/top_pass11.rst`.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table for R1 to R19
  (`doc/design_review.rst`), the power sequence (`doc/power_sequence.rst`), the UPF, and the
  integration notes (`doc/integration.rst`).
- Murphi models of the slot protocol and the read-add-write pipeline (`make model`).
- RTL of both levels, frozen at 959c6c6 with later changes from reports and failing tests (RTL
  freeze, below),
  the reference model and self-checking benches; the lock,
  design, bench, coverage and mutant checks pass in CI at both levels.
- The partition's layout, signed off in merger-signoff-17; built again from the same inputs,
  it misses setup (Open).

Open, with figures in `signoff/pending` and `runs/`:

- Setup at SS in top-signoff-18b: -114.5 ps at 559 endpoints, worse than the -100.5 ps of
  top-signoff-13 before the repairs. Most of it is the collection buffers' pop: from each
  buffer's `valid_0` through the release arbiter to every buffer's data and the port registers
  (326 of the flow's 546 failing endpoints, -114.5 ps), then the channel read pointers into the
  crossbar grants (-61.4 ps), the edge inputs into the channel entries (-41.7 ps) and the decoder
  ready inputs into the port heads (-25.5 ps). Global-route parasitics read the pop class within
  22 ps, so the flow's repair never saw it; the closure stage's setup repair on the extraction
  did not converge (`runs/top_pass18.rst`). The closure stage now repairs setup on the route's
  own extraction by threshold swaps and larger drives, each timed on the extracted parasitics
  (`runs/top_pass19.rst`). It has not yet run on the top: the build folder was empty at the
  start of the nineteenth pass, which has been built again to its clock tree (top-cts-19), so
  the figures here are still those of top-signoff-18b.
- The partition, built again from its committed inputs at the start of the nineteenth pass,
  misses setup by 19.0 ps at 3 endpoints at SS (merger-signoff-18), where merger-signoff-17 met
  it by 19.2 ps with the same flow. Its worst path runs through RVT cells (OA22x2, NOR2x1,
  AND2x2, OA21x2 and a hold buffer); threshold swaps on its route before the ECO, a check of
  the closure stage's procedure, took that route from +8.7 to +60.3 ps. The partition's flow is
  unchanged.
- 365 pins over the slew limit at SS (201 at TT, 178 at FF): the first cell of each edge input's
  chain in the spine, behind the wire across the instance row that the port itself drives
  (`wire9940/A`, 689.2 ps). A driver at the pin in the border would take the wire, and the
  earlier ECOs that tried it lost the wires to the channels' lower layers.
- Flat timing fails with the top's setup miss (func SS -114.5 ps) and 4 hold endpoints at FF
  (-2.1 ps, instance 5's release FIFO into its collection buffer), which the sign-off run on the
  partition's timing views does not see.
- The top alone draws 28.61% of its full load when idle; the design's total is 5.54%.
- A top placement whose repair moves its result by tens of picoseconds for any small change ahead
  of it, and a second global route whose result swings with its input (`runs/top_pass18.rst`).
- The cell count is off the estimate: 198,195 placed cells against about 169,000, the top alone
  44,179 against 17,000 (top-place-17; `doc/plan.rst` derives 43,180 by unit), and 52,634 in its
  final netlist (top-closure-18). Nothing was padded or cut.

Mutant 31 of the partition (`store_count_next[0]` stuck at 0 in the ingress buffer's held count)
survives the bench. `make mutant-proof` runs a Yosys induction of the true and the mutated
ingress buffer, with the count bound (at most 6 entries held at `BUF_DEPTH` 7) and equal state as
assertions: it closes at 1-induction, so no output ever differs. The same mutation on bit 1 gives
a counterexample, `in_ready` differing in cycle 10 after the seventh accepted beat. At the
module's default depth of 8 the mutant would change `in_ready`. Every other mutant of both levels
is caught.

A lost reset of any of the three sticky bits of `PWR_STATUS` is not in the draw. The top's bench
applies an AXI reset in `OFF` with each bit set and reads the bits back as 0 (`+test=ack_fault`
for the acknowledge loss and time-out, `+test=power_cycle` for the power-down time-out). With the
reset removed from any one bit, that run fails.

## RTL freeze

The RTL of both levels is frozen at commit 959c6c6. The last changes before it each came from a
report or a review case: the grant hold and the acknowledge rule (review cases R17 and R18), and
four top-level changes from the first clock tree of the top (`runs/top_backend.rst`): `cg_force`
taken into the core domain at each instance, scan inputs and outputs of the instances held low
outside scan mode, and the root clock gate enables registered beside the gates. At that commit
`make function` passed at both levels (lock, design, bench, coverage at 90% of lines and branches,
mutants), and so did the four-state simulation. A later RTL change needs a reason from a report,
a review or a failing test, named in its commit.

One change came after the freeze, in e86c374: a keep on the instances' `cg_force` registers in
`rrm_top`, which synthesis had merged into one register for all eight (run top-cts-8, -79.3 ps at
`u_merger_7/cg_force`). It changes no function, latency or protocol; `make function` and the
four-state simulation pass on it. Two RTL comments were corrected in the same commit.

A second change came in 1e7ea4a, from the clock tree of top-cts-10 and the output misses of
top-signoff-7. The collection buffers' and crossbar output registers' gates (`rrm_skid_buf`) open
on a push or a waiting word instead of on the consumer's pop, and the head entry holds by a
multiplexer; the decoder port buffers (`rrm_dec_buf`, new) drive the word pins from their head
register, which reads zero while empty; the slot allocator gives the power controller
`slots_free` without the grant decode. Each buffer gives the same outputs in every cycle as the
module that it replaces, so no latency, protocol or pipeline changes: `make equivalence`
compares both buffers with copies of the previous modules over 500,000 random cycles (push,
pop, clear and reset) and finds no difference, and it fails on each of two planted errors.
`make function` and the four-state simulation pass on it.

Three more came from the clock trees of the eleventh to thirteenth passes. In 70b5c23 the head
registers of both buffers take the pop as their last select (top-place-11: `dec_ready[1]` at
-40.9 ps). In a102133 the collection buffers' pops leave `inst_on` out, since the buffers clear
while the instances are off (top-cts-12: `iso_n_q` to the collection buffers, -103.0 ps); `make
equivalence` also compares the release arbiter with its earlier copy, with the instances switched
at random, and catches two planted errors. In 89d1d1c a keep held one instance reset register
for each instance, which synthesis had merged (top-cts-13, -72.9 ps); 7f934c7 reverted it, since
its pass came out of the tree worse (top-cts-14, -90.8 ps) while the thirteenth pass's global route
had repaired the reset path (top-groute-13). None changes an output in any cycle; `make function`
and the four-state simulation pass on each, and on the reverted RTL.

Two repairs came from failing tests of the top's bench (`runs/top_abort_quiet.rst`). A decoder
port now owes its abort word from the abort until its register has space, with its takes and
collection pops held, so a register that `dec_ready` keeps full until the instances are on again
no longer loses the word (`+then=abort_full_port`). The slot allocator's core reset loads `QUIET`
into every id, so an id freed by `rst_n` is quiet from the end of the internal reset
(`+then=reset_quiet`). Both change outputs only in those cases. `make function`, `make
equivalence` and the four-state simulation pass on them.

A third repair came from a failing test of the same path (`runs/top_held_word.rst`, b098d18). A
word held in a decoder port across an abort frees nothing when taken: each port counts its held
words and frees an id only with the count at zero and the instances on, so an id granted again
after the abort stays busy until its new owner's last word (`+then=held_last_word`). It changes
outputs only in that case. `make function` (coverage 99.577% of lines, 30 of 30 mutants), `make
equivalence` (8 passed) and the four-state simulation (20 passed) pass on it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI run: function checks at both levels, the partition through placement, the floorplan check and the early sign-off of both levels |
| `make function` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make merger-place`, `make top-place` | one level through its own stages to placement |
| `make model` | the Murphi models of the slot protocol and the pipeline (outside CI, about 6 minutes) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the four-state simulations on the RTL and the final netlists, the scan shift simulations and the own checks (`flat-timing`, `idle-power`, `slvt-share`, `clamps` and their bad cases) |
| `make handoff HANDOFF_RUN=name` | the hand-off views of both levels from the final databases into `build/handoff/`, with a manifest |
| `make mutant-proof` | the induction that shows mutant 31 of the partition cannot be seen, and its bit-1 case that must fail (outside CI) |
| `make merger-picture`, `make top-picture` | the layout pictures of the final databases |
| `make top-cts`, `make top-grepair`, `make top-groute`, `make top-route`, `make top-closure`, `make top-final` | the top through one of its stages |

The test command is `make ci`. `.ci/run` checks the tools and calls it.

The top's final stage takes the database of its closure stage (`flow/scripts/top_closure.tcl`),
which repairs the route on its own extraction: slew by buffering, setup by threshold swaps and
larger drives on the failing paths' cells, each move timed on the extracted parasitics, and hold
by buffers; it routes the changed nets, writes its database, extracts the new route and swaps
thresholds on it once more, which changes no wire. The final stage makes those swaps, listed in
`6_2_closure_swaps.txt`, since extraction drops the router's patches from the database that it
reads. The earlier ECO on the extracted
route (`flow/scripts/top_extract.tcl`, `top_eco.tcl` and `spef_drop_nets.py`) is outside the
build and CI, since none of its runs could be kept (Status); the scripts run at commit 21f555c,
as `make top-eco` there, where CI also tests `spef_drop_nets.py` on
`tests/cases/spef_drop_nets.spef`. `top_eco.tcl` now takes the procedures that it shares with
the closure stage from `top_eco_procs.tcl`; it has not been run in that form.

Tools the project needs, all on the machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for `make model`
only).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | the self-checking testbenches of both levels and the simulation models of the kit cells used in the RTL |
| `model/` | the reference model package and the Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `upf/` | power intent of the top |
| `doc/` | the plan, the interface specification, the review table, the power sequence, the integration notes and the model-checking note |
| `runs/` | the run table and a record of each run that decided something |
