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

![The placed top: eight partitions in two rows with the spine between them (run top-place-3)](runs/top_placement.png)

## Targets and results

Figures at SS (0.63 V, 100 C) before the clock tree are estimates with ideal clocks. "Run" names a
row of the run table in `runs/README.rst`; bench figures come from `make function` at the commit
given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | partition routed and extracted: setup +22.6 ps at SS, hold -2.9 ps at FF; top placed +1.5 ps, -449 ps on global-route parasitics | merger-final-1, top-place-3, top-groute-3 |
| Throughput | 1,000 beats per kilocycle per instance | 1,000 (partition workload), 1,000 (top workload, 8 instances) | bench, f370cb8 |
| Latency, last beat to decoder | at most 12 cycles | 10 (worst of N = 1, 2, 3, 4, 5, 512) | bench `+test=latency`, f370cb8 |
| Instance utilization | 54% | 53.7% placed, 55.3% after the clock tree and routing | merger-place-5, merger-final-1 |
| Channels between instances | at most 12 um | 11.964 um | top-place-3 |
| Die | 2:1 | 622.352 x 311.560 um (1.998) | top-place-3 |
| Cells | about 169,000 placed (8 x 19,000 + 17,000) | 8 x 19,227 + 37,465 = 191,281 | merger-place-5, top-place-3 |
| SLVT | at most 25% of cells | partition 5.6%, top 1.2% (placed) | merger-place-5, top-place-3 |
| Static IR | 3% per rail at 1.25 x peak (0.3% partition, 2.1% top, at peak) | partition 0.58% (VSS) at its peak workload; top early estimate 6.37% on VDD | merger-final-1, top-place-3 |
| Idle standard-cell power | at most 15% of full load | not yet measured | |
| Partition power, peak workload | (input to IR) | 47.7 mW, 35.0 mW of it in the 8 SRAMs | merger-final-1 |
| Timing in every mode, both corners | closed | partition: setup met in func and scan_shift at SS, TT and FF, hold -2.9 ps at FF; top not yet routed | merger-final-1 |

## Status

The design is not signed off. Both levels are at full size and placed on their designed
floorplans; the partition is carried further, to GDS, in the run record named below, and no whole
`signoff run` has passed at either level.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table for R1 to R15
  (`doc/design_review.rst`), the power sequence (`doc/power_sequence.rst`) and the UPF.
- Murphi models of the slot protocol and the read-add-write pipeline (`make model`), whose
  counterexamples are bench cases now (`doc/model_check.rst`).
- RTL of both levels, the reference model and self-checking benches. At both levels signoff's
  lock, design, bench, coverage and mutant checks pass in CI.
- Constraints of every mode at both levels. `signoff run --early` passes its sdc, constrained and
  exceptions checks at both levels, and the tap rule on the placed partition.
- Placement at SS with scan flops, clock gates, 5% derates and the locked uncertainties: the
  partition +137.8 ps, the top +1.5 ps (ideal clocks). Global route of the top has no overflow.
- Our own checks, each seen to fail on a bad input: the floorplan and scan check of each level,
  the clamp check on the top netlist and the four-state simulation (`tests/fourstate/run.sh`,
  20 passed).

Open, with figures in `signoff/pending` and `runs/`:

- The cell count is off the estimate. The partition meets it at `BUF_DEPTH` 7 (19,227 placed
  cells against 19,000), but the top places 37,465 cells against 17,000, because its two-entry
  buffers hold about 5,600 data bits and its crossbar and clamps come to about 9,000 cells. The
  design holds 191,281 placed cells against about 169,000.
- The top's global route has no overflow, but on routed parasitics its channel request loops miss
  by 449 ps after repair, and its early grid analysis drops 6.37% on `VDD` against a 2.1% share.
  Both come from channel registers that the placer put in the south border rather than the spine.
- The partition has its scan chains, clock tree, routing, GDS and one whole `signoff run`
  (run merger-final-1, `runs/merger_backend.rst`): SIGNOFF FAIL with 23 checks passed, DRC, LVS,
  gate-level simulation, equivalence and crossings among them, and six misses, each a row of
  `signoff/pending`: 4 M4 spacing markers between stacked SRAMs, hold -2.9 ps at FF, clock slew
  240 ps at TT against 60, signal slew up to 348.5 ps against 320, IR 0.58% against 0.3%, and no
  recorded figures yet. Its ECO stage breaks the routing and is not used.
- The top has no clock tree, routing, GDS or whole sign-off run yet, and so no flat timing, top
  IR at sign-off, idle power measurement, or SLVT share of the routed design. RTL freeze is not
  declared.

## RTL freeze

The RTL of both levels is frozen at commit 959c6c6. The last changes before it each came from a
report or a review case: the grant hold and the acknowledge rule (review cases R17 and R18), and
four top-level changes from the first clock tree of the top (`runs/top_backend.rst`): `cg_force`
taken into the core domain at each instance, scan inputs and outputs of the instances held low
outside scan mode, and the root clock gate enables registered beside the gates. At that commit
`make function` passed at both levels (lock, design, bench, coverage at 90% of lines and branches,
mutants), and so did the four-state simulation. A later RTL change needs a reason from a report,
a review or a failing test, named in its commit.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI run: function checks at both levels, the partition through placement, the floorplan check and the early sign-off of both levels |
| `make function` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make merger-place`, `make top-place` | one level through its own stages to placement |
| `make model` | the Murphi models of the slot protocol and the pipeline (outside CI, about 6 minutes) |
| `make signoff` | the partition from a clean checkout to GDS and its whole sign-off run, the four-state and scan shift simulations, and the top through global route and its grid analysis |

The test command is `make ci`. `.ci/run` checks the tools and calls it.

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
| `doc/` | the plan, the interface specification, the review table, the power sequence and the model-checking note |
| `runs/` | the run table and a record of each run that decided something |
