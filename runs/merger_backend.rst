Merger back end: scan chains, clock tree, routing and sign-off
==============================================================

The placed partition (``build/rrm_merger/5_place.odb``) is carried to GDS by five more stages of
our own, each on the database of the one before, and then through a whole sign-off run. All stages
after placement run on 8 threads and load SS and FF together, so that repair sees setup and hold at
both corners. Timing below is with 5% derates on cells and nets, 10% on the SRAMs, 30 ps of setup
and 8 ps of hold uncertainty, and the port budgets counted from the mean clock arrival once the
tree is built.

============ ============================== ================================================
Target       Script                         Database
============ ============================== ================================================
merger-stitch ``merger_stitch.tcl``         ``5_1_stitch.odb``
merger-cts   ``merger_cts.tcl``             ``5_2_cts.odb``
merger-route ``merger_route.tcl``           ``5_3_grt.odb``, ``5_3_route.odb``
merger-eco   ``merger_eco.tcl``             ``5_4_eco.odb``
merger-final ``merger_final.tcl``           ``6_final.odb``, ``.def``, ``.v``, ``.spef``
merger-gds   KLayout ``def2stream.py``      ``6_final.gds``
============ ============================== ================================================

``merger-final-views`` writes the abstract, the netlist and one Liberty view a corner from the
final database, ``merger-scan-sim`` runs the shift simulation on ``6_final.v``, and
``merger-signoff`` runs the whole sign-off configuration.

Scan chains
-----------

The placement stage has already swapped every flop for an ``SDFH`` with ``SE`` on ``scan_en``
and ``SI`` on its own ``D``. The stitch stage orders the 3,225 flops by place: the west half of
them forms chain 0 and the east half chain 1. Each chain runs south through the eastern part of
its half in bands of ten rows, snaking east and west, and back north through the western part, so
that both ends lie near the north edge with the scan pins. ``SI`` of each flop is then taken from
``QN`` of the one before. ``scan_in`` gets a buffer at its pin, and the chain end replaces the tie
cell on the ``scan_out`` port buffer. The stage walks each chain from its buffer to the port and
checks that every ``SE`` pin reaches ``scan_en`` through buffers only.

===== ============= ============= ===== ======================================= ================
Chain In            Out           Flops First and last flop                     Output
===== ============= ============= ===== ======================================= ================
0     ``scan_in[0]`` ``scan_out[0]`` 1,613 ``u_ingress_fifo.store[1][41]``,       inverted
                                        ``u_ingress_fifo.store[0][24]``
1     ``scan_in[1]`` ``scan_out[1]`` 1,612 ``u_release_fifo.head_word[63]``,     not inverted
                                        ``u_release_fifo.store[5][2]``
===== ============= ============= ===== ======================================= ================

``SDFH`` has only ``QN``, so every stage inverts. A chain of ``L`` flops gives back at
``scan_out`` the bit shifted in ``L`` edges earlier, inverted when ``L`` is odd. Chain 0 (1,613)
therefore inverts and chain 1 (1,612) does not. Both chains are on ``clk``, through the gated
branches of all 13 clock gates, and on ``VDD``. The clock gate latches are ``ICG`` cells and stay
off the chains. The chains add 5,855 um of wire by Manhattan distance, 1% of the placed HPWL.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/merger_scan_shift.sh NETLIST`` traces both chains in the netlist from ``scan_in`` to
``scan_out`` through ``SI``, ``QN``, buffers and inverters, and runs
``tests/scan/merger_scan_tb.sv`` in Icarus with ``scan_mode`` and ``scan_en`` high. Cell models
are written at run time by Yosys from the kit's SS Liberty, the clock gate comes from
``tb/models/rrm_kit_cells.v`` and the SRAM from ``tb/models/fakeram_256x64.v``. Each chain gets
an LFSR stream for twice its length, and every bit that leaves ``scan_out`` after the chain has
filled is compared with the bit shifted in ``L`` edges earlier, inverted by the parity of the
stages on the way.

On ``6_final.v`` both chains passed (1,629 and 1,630 bits checked, ``SCAN PASS``). The
known-bad case (``--broken``) ties ``SI`` of ``u_release_fifo.store[5][53]`` low in a copy and
failed as it must (``SCAN FAIL: 829 mismatches``).

Clock tree
----------

The clock gates split ``clk`` into 13 gated branches and the 255 ungated registers. The SRAM clock
pins are taken off the net before ``clock_tree_synthesis``, because the tree builder would put the
SRAMs on a macro tree of their own. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``), the root buffer is ``BUFx12`` and the tree uses ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT.

Three first runs decided the rest:

- With each SRAM hung on the leaf net of the nearest ungated register buffer, the SRAMs were
  clocked up to 450 ps after the flops (at 25 fF the SRAM clock pin is slow to drive, and the
  nearest ungated leaf is up to 98 um away in the north band). Hold repair then stopped at the
  buffer limit (``RSZ-0060``) with 4,405 buffers and -73 ps left at ``wd_in``.
- Each SRAM now has its own ``BUFx12`` at its clock pin, fed from the delay chain that the tree
  builder puts at the root of the ungated registers, two buffers below the port. That clocks the
  SRAMs about 60 ps ahead of the flops. Their 50 ps hold time is then met without buffers on the
  600 SRAM inputs, and the SRAM address keeps about 100 ps of setup at SS. A trial of five tap
  points on the first tree (before the delay chain was shortened) gave, at the SRAM inputs:

  ================================== ============== ============== ===============
  SRAM clock fed from                Hold SS (ps)   Hold FF (ps)   Setup SS (ps)
  ================================== ============== ============== ===============
  second level of the ungated tree   -66.0          -67.4          +272.4
  root of the ungated tree           -39.5          -52.1          +241.9
  end of the delay chain             -9.6           -32.3          +209.8
  delay chain, two buffers down      +60.7          -1.7           +103.2
  clock port                         +152.2         +60.1          +52.6
  ================================== ============== ============== ===============

- The delay chain itself overshot. The ungated registers came 47.6 ps after the mean arrival at
  SS, which would cost their port paths the 30 ps window. The stage now takes buffers off the end
  of the chain while the ungated registers stay more than half a buffer late: two went, which left
  them 8.3 ps after the mean.

The tree has 522 clock nets. After the tree the constraints are read again with
``::clock_tree_built`` set, so the port budgets count from the mean arrival, and timing is
repaired at both corners (setup to 20 ps, hold to 10 ps), followed by detailed placement.

=============================== ============ ============ ============ ============
Step (placement parasitics)     Setup SS     Hold SS      Setup FF     Hold FF
=============================== ============ ============ ============ ============
placed, ideal clocks            +144.0       +37.0        +407.5       -5.9
tree built, budgets at the mean +73.0        -30.3        +385.2       -25.3
after repair (751 hold buffers) +73.9        +25.8        +372.3       +8.6
=============================== ============ ============ ============ ============

Figures are in ps. Insertion delay at the registers is 313 to 392 ps at SS (mean 343 ps) and 187
to 257 ps at FF (mean 207 ps), with placement parasitics and clock wires on M5. The SRAMs are
clocked at about 95 ps (FF) and 180 ps (SS). The worst setup path after the tree runs from the
ungated scheduler registers (366 ps) to a posted-write register behind its gate (293 ps), so
the spread between gated and ungated branches, about 80 ps, is what the tree costs in slack.

Routing
-------

Signals and clocks route on M2 to M6 (clocks from M4), with the supply pins on M6. Global routing
with the kit's 0.25 adjustment had no overflow, the busiest layer being M3 at 36%. On global-route
parasitics the slow corner first read -217 ps, almost all of it on 55 nets whose slew had grown
past the limit. ``repair_design`` (101 buffers) and ``repair_timing`` (17 cells, 438 hold
buffers) then gave:

=============================== ============ ============ ============ ============
Step                            Setup SS     Hold SS      Setup FF     Hold FF
=============================== ============ ============ ============ ============
global route                    -217.0       -56.7        +308.9       -82.3
global route, after repair      +10.6        +23.8        +342.1       +9.9
=============================== ============ ============ ============ ============

Detailed routing stopped twice in its first pass on the pins of the two SRAMs at the west edge::

   [ERROR DRT-0255] Maze Route cannot find path of net u_sram_2_lo.rdata\[4\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

The SRAM pins are 24 nm squares on M4, and with the SRAMs at the core's lower edge their centres
lie 12 nm off the platform's M4 tracks (``DRT-0419`` on every SRAM pin). The route stage now
replaces the M4 track grid with one at an offset of 24 nm, on the pins' centres. A first try that
added the new grid to the old one doubled the M4 capacity seen by the global router, so the old
grid is destroyed first. With the tracks moved, the router no longer stopped.

The router then went from 7,400 markers after its first pass to 1,090, 738, 43, 11 and 4, and
stayed at 4 for ten more passes of about two minutes each, so the run was stopped. The stage now
caps detailed routing at 12 passes, and the database that follows was routed that way from the
stage's own global-route database (``5_3_grt.odb``).

The capped run ended at 4 markers after 12 passes (35 minutes on 7 threads), with no antenna
violation. All four are the same fault, at the point where the two SRAM rows meet::

   violation type: Metal Spacing
        srcs: inst:u_sram_2_lo.u_macro net:u_sram_0_lo.rdata\[0\]
        bbox = (17.2360, 42.5400) - (17.2600, 42.5880) on Layer M4

The floorplan stacks each upper SRAM directly on the lower one (both at y = 42.54 um), so the
upper SRAM's ``rd_out[0]`` pin and its wire touch the lower SRAM's M4 obstruction. No routing
fixes that: the floorplan must leave a gap of at least one M4 pitch between the SRAM rows, or the
upper row must move up. The floorplan stage is not part of this work and was left as it is.

ECO and final database
----------------------

Extracted with the kit's RC rules, the routed database read better than global route at SS:

=============================== ============ ============ ============ ============
Step                            Setup SS     Hold SS      Setup FF     Hold FF
=============================== ============ ============ ============ ============
routed, extracted               +22.6        +7.7         +347.8       -2.9
=============================== ============ ============ ============ ============

The ECO stage (``merger_eco.tcl``) repaired what remained at zero margin: no setup endpoint and
one hold endpoint at FF, one buffer, three nets to route again. Its wires were destroyed and
``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route`` were run, but
the router then saw the whole block as unrouted: 789,215 markers after its first pass and
``checkConnectivity break`` on 3,405 nets. The incremental global route on a database read from
disk evidently did not keep the guides of the untouched nets. There was no time left to mend
that, so ``5_4_eco.odb`` is a copy of ``5_3_route.odb`` without the ECO's one hold buffer, and
the final database carries the -2.9 ps of hold at FF. The ECO script needs the guides restored
(``read_guides`` of the route stage's guides, or ``global_route`` in full before the
incremental pair) before it can be used.

Sign-off
--------

``signoff run signoff/rrm_merger.toml -j 8 --out build/signoff/rrm_merger`` on the final
database took under 6 minutes and ended ``SIGNOFF FAIL``: 23 checks passed (among them bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, sdc, constrained, drc, lvs,
power, placement, grid), and these failed:

============ ======================================================================
Check        Figure
============ ======================================================================
routing      4 M4 spacing markers, SRAM ``rd_out[0]`` against the SRAM below
slack        hold at FF -2.9 ps, one endpoint (``u_drain.capture_reg[49]/SI``)
clocks       clock pin slew at TT 240 ps against 60 ps, 62 of 3,225 pins
electrical   slew at SS 27 pins over 320 ps (worst 348.5 ps at a clock gate ENA)
ir           VDD 0.43%, VSS 0.58% against 0.3%, worst at gated clock leaf buffers
record       ``runs/signoff.csv`` has no row for ``rrm_merger`` (error)
============ ======================================================================

Final figures: setup slack +22.6 ps, hold -2.9 ps, power 47.7 mW, wire 191,100 um, 19,235
synthesized cells. Insertion delay at the registers is 277 to 365 ps at SS (mean 314 ps) and
161 to 237 ps at FF (mean 182 ps).

Not done or not checked
-----------------------

- The ECO reroute (above) and the DRC fix of the stacked SRAM rows.
- Clock pin slew: 62 sinks at 240 ps at TT point at under-driven leaf nets behind the clock
  gates; the tree needs a slew target or smaller clusters.
- Static drop exceeds the partition's 0.3% share near the gated clock buffers.
- ``record`` needs a ``--record`` run once the figures settle.
- The placed-stage early run and CI were not rerun. The views in ``build/rrm_merger/final_views``
  were written from the final database, one corner a session, and were not compared with the
  placed ones.
