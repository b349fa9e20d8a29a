Top back end: placement, scan chains, clock tree and routing
============================================================

The top is carried from synthesis to GDS by our own stages, each on the database of the one
before. From the clock tree on, every stage loads SS and FF together and reads the partition's
final timing views, so repair sees setup and hold at both corners.

============ ============================== ================================================
Target       Script                         Database
============ ============================== ================================================
top-place    ``top_place.tcl``              ``5_place.odb``
top-stitch   ``top_stitch.tcl``             ``5_1_stitch.odb``
top-cts      ``top_cts.tcl``                ``5_2_cts.odb``
top-grepair  ``top_grepair.tcl``            ``6_0_grepair.odb``
top-groute   ``top_groute.tcl``             ``6_groute.odb``
top-route    ``top_route.tcl``              ``6_1_route.odb``
top-closure  ``top_closure.tcl``            ``6_2_closure.odb``
top-final    ``top_final.tcl``              ``6_final.odb``, ``.def``, ``.v``, ``.spef``
top-gds      KLayout ``def2stream.py``      ``6_final.gds``, with the partition's GDS
============ ============================== ================================================

Placement
---------

The global-route run of the last record (top-groute-3) missed by 449 ps on the request, grant and
pop loops. Reading the worst path showed where the wire went::

   wire19852 net net19852 at 325.134 5.4 guides M1 5 M2 9 M3 4 M4 21 M5 94 M6 5 M7 5
      place18127 313.146 100.17
      place18128 460.836 96.93

A repair buffer had been legalized into the south border (y = 5.4 um), under instance 2, between
two cells that sat in the channels beside the south row. The channel registers themselves sat in
those channels and the border, up to 110 um from the arbiters. Three changes followed, each
judged at placement:

- The floorplan removes every row beside the instances (860 rows), so the top's logic has rows
  only in the spine and the borders. Hard blockages over the channels were tried first, but the
  taps under them failed ``check_placement`` (``DPL-0004``, 8,300 cells).
- The south and north borders are an exclusive region for the buffers of the ports on those
  edges (1,133 cells). ``check_placement`` stops on a group with a range error in the tool, so the
  region is removed once the cells are legal.
- The channel pins are packed about the centre of the south edge, 18 um a channel, instead of
  spread over the whole edge. With the spread pins channel 15's registers stood 300 um from the
  arbiters, and ``ch_ready[15]`` missed by 81 ps with 745 ps of slew at its pin.

``repair_timing`` then took out the port buffers at the north pins, and the spine-side drivers
drove 145 um of wire to the pins at 333 ps of slew, so buffer removal is off in the top's repair.
``scan_en`` reached its 7,000 loads through one net at 242 ns of slew, because ``buffer_ports``
and ``repair_design`` skip a port under case analysis. The case analysis is now lifted for those
two commands only. Timing repair sees it held, because scan_en timed free at the functional clock
failed by 174 ps in a trial.

============================================== ============ ============ ============
Placement (SS, ideal clocks)                   top-place-3  trial        top-place-4
============================================== ============ ============ ============
Worst setup slack (ps)                         +1.5         -87.5        +0.4
Channel 15 loop (ps)                           +212.9       +237.3       +176.0
Placed standard cells                          37,465       39,484       39,136
============================================== ============ ============ ============

The trial is the first placement with the rows removed and the pins packed, before buffer removal
was turned off. top-place-4 is on the RTL of 959c6c6's parent, with the scan and ``cg_force``
changes below.

Scan chains
-----------

``top_stitch.tcl`` follows a Hilbert curve over the core and cuts it into four chains, one on
``axi_aclk`` and three on ``clk``. No chain ends on a flop whose data comes straight from a port
or the other clock, nor on a synchronizer's first stage. The chain ends replace the ties on the
``scan_out[19:16]`` port buffers.

===== ========= ====== ========= ========== ==================================================
Chain Clock     Flops  Output    Wire (um)  First and last flop
===== ========= ====== ========= ========== ==================================================
16    axi_aclk  276    true      1,923      ``u_axi_regs.settle_q[15]``, ``u_axi_regs.rvalid_q``
17    clk       2,256  true      4,929      ``u_xbar.g_inst[3].u_stage.data_0[44]``, ...
18    clk       2,256  true      5,599      ``u_xbar.g_inst[0].u_stage.data_0[27]``, ...
19    clk       2,256  true      5,155      ``u_slot_alloc.older_q[10]``, ...
===== ========= ====== ========= ========== ==================================================

Figures are from top-place-4. ``SDFH`` has only ``QN``, so each stage inverts and a chain's output
is its input shifted by its length, inverted when the count of inverting stages is odd. The
shift simulation (``make top-scan-sim``) flushes all twenty chains of the top and the eight
instances at once in Verilator.

Clock tree
----------

The trunk and taps are placed by the script, and the tree builder makes only the subtrees below
the balance buffers, the gated nets and the register clock. The first tree showed three faults in
its reports:

- The clock port's driver saw 21.5 fF of trunk wire (91 ps, 173 ps of slew). A repeater now
  stands at each clock pin.
- An ``ICGx1`` root gate drove the instance's 14 fF clock pin with 220 ps of slew. The root gates
  are ``ICGx4`` now.
- The delay chains were sized with 18 ps a buffer, but a lightly loaded ``BUFx4`` takes 26 ps at
  SS, and the register clock overshot the core clock by 350 ps.

With the budgets counted from the mean arrival, the first tree on top-place-4 left these paths:

================================================ ========== =====================================
Path                                             Slack (ps) Cause and fix
================================================ ========== =====================================
``u_axi_regs.cg_force_q`` to ``u_merger_3``      -653.7     The input meets the instance's root
                                                            gates, 360 ps ahead of its registers.
                                                            A core-domain copy at each instance.
``scan_in[9]`` to ``u_merger_4``                 -367.1     Scan pins on the east edge, 500 um
                                                            away. Held low outside scan mode.
``u_merger_5`` to ``scan_out[10]``               -800.4     The chain end leaves a whole tree
                                                            late. Held low outside scan mode.
``u_slot_alloc.gnt_id_q[1]`` to a root gate      -211.4     The gate is clocked with the
                                                            instance. Its enable is registered
                                                            beside it.
================================================ ========== =====================================

Each fix is an RTL change with the path above as its reason, and each passed the top bench and the
four-state simulation. The four-state simulation now also checks the always-on side of every
clamp, since its clamp-bypass mutant had survived once ``scan_out`` was held low.

Balance on top-place-4, SS, placement parasitics::

   cts: column 0 registers at 489.1 ps, target 777.5 ps, 11 delay buffers
   cts: column 1 registers at 596.1 ps, target 777.5 ps, 7 delay buffers
   cts: column 2 registers at 629.1 ps, target 777.5 ps, 6 delay buffers
   cts: column 3 has no registers of its own
   cts: register clock at 233.0 ps, core clock at 783.6 ps, 21 delay buffers

The target is the mean arrival at the instances' clock pins plus the partition's mean insertion
delay, which ``merger_insertion.tcl`` measures on the partition's final database, one corner a
session.

Clock tree on the frozen RTL
----------------------------

top-cts-5 is the first tree on the frozen RTL (top-place-5, +1.4 ps at placement). Its balance::

   cts: column 0 registers at 487.1 ps, target 776.1 ps, 11 delay buffers
   cts: column 1 registers at 603.9 ps, target 776.1 ps, 7 delay buffers
   cts: column 2 registers at 624.1 ps, target 776.1 ps, 6 delay buffers
   cts: column 3 has no registers of its own
   cts: register clock at 229.0 ps, core clock at 783.0 ps, 21 delay buffers

and ``clock_hierarchy.rpt`` after repair::

   ss instance registers mean 774.4 ps (pins + 337.9 ps inside), top registers 782.4 ps,
      skew across the hierarchy 8.0 ps, register clock to core clock -6.3 ps
   ff instance registers mean 458.1 ps (pins + 195.1 ps inside), top registers 427.3 ps,
      skew across the hierarchy -30.8 ps, register clock to core clock -20.1 ps

The insertion delay used was that of the first routed partition (337.9 ps at SS, 195.1 ps at
FF). The partition's closure run that followed measures 322.4 ps and 187.1 ps, so the top's
registers now stand about 15 ps late at SS. The make rule now rebuilds the insertion figures when
the partition's final database changes, which reruns the tree; this run was not repeated.

======================================== ============ ============ ============ ============
Step (placement parasitics)              Setup SS     Hold SS      Setup FF     Hold FF
======================================== ============ ============ ============ ============
tree built, before the budgets            -864.9       -781.5       -357.2       -476.9
budgets at the mean arrival               -187.0       -126.8       +113.6       -83.0
after repair (5,284 hold buffers)         -62.4        +10.1        +134.4       +4.9
======================================== ============ ============ ============ ============

Figures are in ps. The worst setup paths left are ``dec_ready[1]`` into the decoder port's
skid (-62.4 ps) and the isolation register into the collection buffers (-42.3 ps). The 5,284
hold buffers mostly sit on scan paths: the chains follow the floor, not the tree, and a link
from a late subtree to an early one lost up to 127 ps of hold at SS. That is 13% more cells, and
an order of the chains by clock subtree is the better fix. ``scan_mode`` reached its clock gates
and clamps through one net at 6 ns of slew after the tree, so the routing stage frees it for
``repair_design`` as the placement stage does for ``scan_en``.

Global route
------------

top-groute-5's first global route overflowed. The buffers of the packed channel pins had been
spread along the border by the placer, up to 130 um from their pins, and the border has few
horizontal tracks. The routing stage now moves each edge port buffer to its pin first, and then
the route converged with no overflow in 18 of its 30 extra iterations::

   Total          9994214       1624551           16.25%             0 /  0 /  0
   route, global: ss setup -320.9 ps, hold 2.2 ps
   route, global: ff setup -159.1 ps, hold 0.4 ps

Repair on the routed parasitics (``repair_design`` with the test ports freed, then
``repair_timing`` capped at 300 iterations, then hold, each followed by incremental global
routing) ended with no overflow::

   Total          9994214       1631695           16.33%             0 /  0 /  0
   route, global after repair: ss setup -125.0 ps, hold 9.9 ps
   route, global after repair: ff setup -35.3 ps, hold 10.0 ps

============================================== ============ ============
Path on global-route parasitics (SS)           top-groute-3 top-groute-5
============================================== ============ ============
Worst setup slack                              -449.4       -125.0
Channel 15 loop, ``read_ptr`` to ``space_q``   -45.0        +220.5
``dec_ready`` into the decoder port skid       +60.8        -100.0
TNS (ns)                                       -182.2       -8.9
============================================== ============ ============

The request, grant and pop loops, which decided the spine's layout, now meet timing with
220 ps to spare. What is left are port paths: the decoder port registers to ``dec_data``
(-125.0 ps), ``ch_valid`` into the channel entries' load-enable gates (-100.1 ps), whose gates
are clocked early in their subtree, and ``dec_ready`` into the decoder port skid (-100.0 ps).
Each is a register at the spine's centre and a pin 145 um away across an instance row. We took
the next step to be placing those registers at the spine's edges, but the second pass below
found the wire itself at fault. The spine is busiest at its centre, where the arbiters and the
channel registers stand.

With setup 125 ps short, detailed routing was not started, as the flow's rule is. These steps of
this run were started directly from the stage scripts (``openroad ... flow/scripts/top_groute.tcl``
on 8 threads), because the make rule would have rebuilt the tree on the new insertion figures
first. The stage took 38 minutes.

Second pass: tree, routing layers and port buffers
--------------------------------------------------

The second pass (top-place-6 to top-route-6) rebuilt the top from the floorplan on, since the
partition's closure run had rewritten its abstract, and its tree on the closure run's insertion
figures (345.7 ps at SS, 199.7 ps at FF, from ``merger_insertion.tcl``)::

   cts: column 0 registers at 490.2 ps, target 791.8 ps, 12 delay buffers
   ss instance registers mean 790.1 ps (pins + 345.7 ps inside), top registers 789.3 ps,
      skew across the hierarchy -0.8 ps, register clock to core clock -10.8 ps
   ff instance registers mean 467.6 ps (pins + 199.7 ps inside), top registers 430.0 ps,
      skew across the hierarchy -37.6 ps, register clock to core clock -22.5 ps
   cts, after repair: ss setup -86.3 ps, hold 11.5 ps
   cts, after repair: ff setup 133.7 ps, hold 3.5 ps

The tree took 5,615 hold buffers. Its worst paths are ``dec_ready`` into the decoder port
registers, which are ungated and clocked about 180 ps ahead of the registers behind clock gates,
while the port budgets count from the mean of all of them.

Reading top-groute-5's worst path showed why the port paths lost 100 to 320 ps of wire. The
guides of ``dec_data[50]`` run from the north pin down the 12 um channel at the die's centre on
M3 (118 um) and then along the spine in a staircase of M2 and M3, although M7 is free over the
instances (3.7% used). The router's layer assignment keeps nets low. With
``-resistance_aware -critical_nets_percentage 10`` the same nets take M6 and M7 (M7 use 11.5%),
and on top-cts-5's tree the slack before repair went from -320.9 to -221.2 ps.

On the new tree the global route with it gave -145.3 ps before repair, against -414.1 ps
without. The rest of that path was the port itself: repair at the tree stage had taken out the
buffer at ``dec_ready[1]``'s pin, and the package's driver drove the 124 um across the instance
row (150 ps at 290 ps of slew). 258 inputs on the north and south edges had lost their pin
buffer this way. The stage now gives every such input a ``BUFx12f`` at its pin, and the pin
buffers kept from placement are sized up to the same cell, since each drives the wire across a
row.

Two attempts to repair after the route stopped in the router's incremental mode, first in
``repair_design`` (``GRT-0183``, heap underflow on ``net94``, a channel input that crosses the
south row) and then with repair on placement parasitics in the legalizer's callback
(``GlobalRouter::addDirtyNet``, signal 11). The stage now repairs slew on placement parasitics
first and routes once, after every change. It has no timing repair of its own.

===================================================== ============ ============
Global route, SS                                      top-groute-5 top-groute-6
===================================================== ============ ============
Worst setup slack (ps)                                -125.0       -65.9
Total negative slack (ns)                             -8.9         -0.21
Worst hold slack, SS / FF (ps)                        +9.9 / +10.0 -40.0 / -13.0
Channel 15 loop (ps)                                  +220.5       +153.3
Overflow                                              0            0
===================================================== ============ ============

top-groute-5 is after its timing repair, top-groute-6 without one. The setup misses left are
``dec_ready[1]`` into the decoder port's skid (-65.9 and -39.1 ps), ``ch_valid[15]`` into its
channel's load-enable gate (-10.9 ps) and two channel valid paths (-8.5 ps). The stronger pin
buffers made the input paths faster, and hold now misses on them. Detailed routing started
within the limits its stage now sets (100 ps and 1 ns of TNS at SS), and the ECO after it
repairs setup and hold on the extracted parasitics.

.. image:: top_congestion.png

The congestion map is the tool's heat map of top-groute-6. The instances show full use because
their abstract leaves no capacity on M1 to M6.

Detailed routing
----------------

The first detailed route of the top (top-route-6, 8 threads) stopped in its first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net ch_data[70] in worker of routeBox
      ( 207480 0 ) ( 211470 3990 ).

Seven south pins failed alike. Every signal pin of the top stood 16 nm off its routing track:
the floorplan spreads pins on the layer's pitch from the die's edge, and the tracks start 16 nm
in (``ch_data[70]`` on M7 from x = 208.496 to 208.528 um, its track at 208.528 um). The route
stage now moves the 1,287 signal pins onto their nearest tracks before it reads the global route
back, and leaves the bump pins alone. ``place_pin`` crashed in a session with the libraries
loaded, so each pin's box is replaced. The floorplan should place them on the tracks in the next
pass, which makes this step find nothing to do.

The second attempt routed clean in six iterations (75 minutes on 8 threads, 21.6 GB at its
peak), and ``check_antennas`` found no violation::

   [INFO DRT-0199]   Number of violations = 25586.
   [INFO DRT-0199]   Number of violations = 7033.
   [INFO DRT-0199]   Number of violations = 5710.
   [INFO DRT-0199]   Number of violations = 302.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   6_1_route: 0 router markers left

ECO on the routed top
---------------------

The ECO (top-eco-6) read the extracted route and found setup and hold worse than the global
route had estimated::

   eco, routed: ss setup -98.3 ps, hold -78.4 ps
   eco, routed: ff setup 81.8 ps, hold -49.4 ps

Slew repair added 240 buffers on 182 nets, setup repair swapped 707 cells to a faster Vt, sized
up 94 and added 37 buffers, and hold repair added 255 buffers. On the stage's own estimate for the
changed nets this left::

   eco, after repair: ss setup -42.4 ps, hold 14.7 ps
   eco, after repair: ff setup 80.8 ps, hold 5.0 ps
   eco: 1957 nets to route again

The incremental detailed route then stopped in its third iteration::

   [ERROR DRT-1231] Pin u_xbar.g_inst\[6\].u_stage.data_1\[31\]$_DFF_P_/SI does not have access point
   eco: attempt 1, wires of net20570 destroyed (a pin without access)

The stage's retry unrouted that pin's net and called the router again, which started over on
every net that the first call had left open. The second call converged slowly (36,832, 19,198,
14,803, 7,200, 6,706 and 6,556 violations, mostly shorts on M3 and M5 and end-of-line keep-out
on M2 to M5), so the first sign-off run of the top was made on the clean route alone
(``make top-final TOP_FINAL_FROM=route``) while the ECO ran on. Its setup and hold misses are
the ones the ECO was to repair.

Early grid analysis
-------------------

``scripts/grid_early.tcl`` on top-place-5, with the bump feeds, now reads::

   net       bumps   worst_mV  worst_% at_1.25x_peak_%
   VDD          12       3.03     0.48           0.60
   VDD_SW       24       4.26     0.68           0.85
   VSS          36       5.05     0.80           1.00

against 6.37% on ``VDD`` in top-place-3, where channel registers sat in the south border far
from the ``VDD`` bumps. The script loads each instance with 19.8 mW, which is less than the
partition's peak of 47.3 mW at sign-off, so its ``VDD_SW`` figure is low. The top's sign-off IR
run, which takes each instance's own peak, has not been made.

Early sign-off on the placed top
--------------------------------

``signoff run signoff/rrm_top.toml --early build/rrm_top/5_place.odb`` on top-place-5 (ideal
clocks, no parasitics)::

   PASS  placement    2 of 2 items passed, 7 s
           note: only taps were judged, by the rows and by the 39735 of 39735 cells that lie on one
   PASS  constrained  26 of 26 items passed, 85 s
   PASS  exceptions   3 of 3 items passed, 85 s
   PASS  sdc          30 of 30 items passed, 86 s
   SIGNOFF PARTIAL rrm_top (not signed off): 5 passed

So the rows removed beside the instances leave every cell within reach of a tap.

Final, GDS and scan shift on the route alone
--------------------------------------------

``make top-final top-gds top-scan-sim TOP_FINAL_FROM=route`` on top-route-6 (commit f5c476f):

- The GDS merge had stopped on ``LEF Cell 'fakeram_256x64' has no matching GDS/OAS cell``. The
  kit's SRAM has an abstract and no layout, so the partition's GDS carries it as an empty cell.
  The top's merge now allows it as the partition's does (``GDS_ALLOW_EMPTY``), and the GDS is
  written with no other warning.
- The scan tracer stopped at ``scan_in[0]``: the top passes ``scan_in[15:0]`` to the instances
  through AND gates with ``scan_mode`` (``inst_scan_in``). It now passes such a gate when its other
  input goes back through buffers to the ``scan_mode`` port.
- Verilator then rejected the netlist: the trunk repeaters and their output nets shared names
  (``clk_trunk_west_0`` and nine more), and Verilog gives nets and instances of a module one name
  space. The final stage renames such nets with the suffix ``_net``, and the tree no longer
  creates them in the next pass.
- The root clock gates had been sized up to ``ICGx4_ASAP7_75t_L``, which had no simulation model.
  The kit-cell models now give every clock gate size and threshold of the kit the behaviour of
  ``ICGx1_ASAP7_75t_R``.

The shift simulation then passed on all twenty chains (1,612 or 1,613 flops through each
instance, 276 to 2,259 in the top's own four chains, 1,152 clamps held open), and the copy with
one SI pin tied low failed as it must. The whole sign-off run of this final top is top-signoff-6
(runs/top_signoff.rst).

Seventh pass: gate and register branches
----------------------------------------

The seventh pass rebuilds the top from its scan stitching on the partition of merger-closure-5
(same abstract, insertion delay 345.8 ps at SS and 199.9 ps at FF). Its tree gives each column's
tap two branches below the balance buffer: one for the clock gates and one for the ungated
registers, each balanced on its own. The scan chains take one clock subtree after another (73
subtrees), so a chain's links see little skew. The nets of the tree no longer take their
repeaters' names. A first build of this tree (not kept) named the gate branch's net like its
buffer, so the balance step did not find it: 85.9 ps of skew across the hierarchy at SS and
4,086 hold buffers.

Arrival of the core clock at the top's registers, SS and FF, top-cts-7::

   ss all      ungated   1374 pins  min  767.0  max  807.9  mean  776.5  median  775.7 ps
   ss all      gated     5404 pins  min  760.3  max  802.8  mean  786.2  median  786.0 ps
   ss all      gate        68 pins  min  621.2  max  706.3  mean  679.6  median  687.0 ps
   ff all      ungated   1374 pins  min  424.1  max  453.9  mean  428.8  median  428.0 ps
   ff all      gated     5404 pins  min  412.3  max  438.9  mean  427.9  median  427.6 ps

The ungated and the gated registers now arrive within 10 ps of each other at SS, where top-cts-6
had them about 180 ps apart. Skew across the hierarchy is -5.8 ps at SS and -39.6 ps at FF.

=========================================== ============ ============
Clock tree (placement parasitics)           top-cts-6    top-cts-7
=========================================== ============ ============
Setup SS after repair                       -86.3        -19.9
Hold SS / FF after repair                   +3.5 FF      +14.0 / +11.3
Hold buffers                                5,615        1,080
Cells after the tree                        47,129       42,696
=========================================== ============ ============

Global route (top-groute-7) had no overflow and, after its repair on placement parasitics::

   route, global: ss setup -12.0 ps, hold -55.7 ps
   route, global: ff setup 93.4 ps, hold -22.4 ps

The detailed route (top-route-7, 8 threads) took 79 minutes and 21.1 GB at its peak, and ended
clean (26,789, 7,099, 6,088, 311 and 6 violations, then 0; 0 router markers). With the ECO not
converging (top-eco-6b below), the final stage took the route alone
(``make top-final top-gds TOP_FINAL_FROM=route``)::

   final: ss setup -91.0 ps, hold -46.3 ps
   final: ff setup 79.4 ps, hold -5.5 ps

The scan shift simulation passed on all twenty chains of its netlist, and its whole sign-off run
is top-signoff-7 (runs/top_signoff.rst): port skew passes at 35.8 ps, hold at FF misses by 0.6 ps
on 2 endpoints (17.7 ps on 15 in top-signoff-6), and setup is 10 ps worse at SS.

ECO trial with locked cells on top-route-6
------------------------------------------

The ECO stage now repairs slew on the extracted parasitics, gives each load of the one tie cell
its own tie cell, locks every cell that it neither added nor resized while the new ones are
legalised, and routes again the nets of resized cells as well as those of moved and new ones.
It was tried on the route of top-route-6 with 4 threads (top-eco-6b, outside the flow's build
folder)::

   [INFO RSZ-0042] Inserted 2 tie TIELOx1_ASAP7_75t_L instances.
   eco, routed: ss setup -98.3 ps, hold -78.4 ps
   [INFO RSZ-0038] Inserted 726 buffers in 815 nets.
   [INFO RSZ-0032] Inserted 264 hold buffers.
   eco, after repair: ss setup -42.5 ps, hold 16.2 ps
   eco, after repair: ff setup 80.8 ps, hold 5.0 ps
   eco: 2430 nets to route again

A first attempt had called ``repair_tie_fanout`` after ``read_spef``, and ``repair_design`` then
stopped on ``EST-0104 inconsistent parasitics state``; the tie cells are now repaired before any
parasitics are set. The detailed route of the 2,430 nets still reported 28,695 violations at
80% of its first iteration after 29 minutes, as many as the first iteration of the whole top's
route. The trial was stopped there, so that the seventh pass's route had the memory (21 GB
each). Repair on the routed top needs a change set that the incremental detailed route can
finish: fewer slew buffers (the slew repair is the larger part) or repair before detailed
routing.

Not done or not checked
-----------------------

- No ECO on the routed top has converged (top-eco-6, top-eco-6b), so the final database is the
  route alone, with the setup, hold and slew misses that the ECO was to repair. Slew repair on
  global-route parasitics before detailed routing, with a second full global route rather than
  an incremental one, would take most of the slew buffers out of the ECO; it was not tried.
- The pins are moved onto the routing tracks by the route stage, not placed there by the
  floorplan.
- The ``VDD`` drop of 5.33% in the south border rows (top-signoff-6 and -7) has no fix yet.
- Two cells drive nets without loads and were not removed: ``clk_balance_3`` and
  ``place18071`` in top-signoff-6's build, ``clk_tap_3`` and ``place18071`` in top-signoff-7's.
  Why column 3's tap has no load in the seventh pass was not looked into.
