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

LAYOUT_PICTURE

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI run: function checks at both levels, the partition through placement, the floorplan check and the early sign-off of both levels |
| `make function` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make merger-place`, `make top-place` | one level through its own stages to placement |
| `make model` | the Murphi models of the slot protocol and the pipeline (outside CI, about 6 minutes) |
| `make signoff` | what exists of the full sign-off so far |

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
