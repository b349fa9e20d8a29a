Ninth pass
==========

The ninth pass rebuilds both levels from an empty build folder. The partition's stages repeat
exactly at their fixed thread counts, and the top takes three changes: one ``cg_force`` register
for each instance, M7 opened over the instances to the global router, and a global route that
is judged on its congestion map before the stage runs.

Partition, rebuilt
------------------

The partition ran from synthesis to sign-off with the scripts of merger-closure-6. The whole
sign-off run (merger-signoff-9, from the project's checkout, lock check passing) gives the same
figures as merger-signoff-8::

   figures: ... setup_slack_ns=0.006244 hold_slack_ns=0.003163 timed_endpoints=14398 ...
   SIGNOFF PASS rrm_merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing reads hold 4 to 6 ps worse inside an instance than the partition alone, so +3.2 ps at
FF leaves -4.7 ps there (own checks on top-signoff-7). Two ECO trials on the same routed database
aimed at more hold margin:

================= ================================================ ========= ========= ==========
Run               ECO repair                                       SS setup  FF hold   Slew
================= ================================================ ========= ========= ==========
merger-signoff-9  hold margin 15, setup margin 0                   +6.2 ps   +3.2 ps   pass
merger-closure-8  hold margin 25, hold repair keeps 10 ps of setup -1.5 ps   +12.7 ps  5 pins over
merger-closure-9  as 8, setup repaired to 10 ps, slew after hold   +5.1 ps   +12.3 ps  pass
================= ================================================ ========= ========= ==========

In merger-closure-8 the ECO's own estimate after repair was SS setup +9.9 ps and FF hold
+25.0 ps, and sign-off read the setup miss on one path
(``u_bank_sched.add_sel[4]`` to ``u_rmw_pipe.g_pair[1].post_value[52]``) and five pins up to
328.5 ps of slew (``place2402/A``), loaded by the new hold buffers after slew repair had run.
merger-closure-9 takes both causes: setup repair keeps 10 ps of margin (the ECO then estimates
+31.6 ps at SS), and slew is repaired once more after hold repair. Its whole sign-off run, in a
separate build folder, passes every check but the record, which holds merger-signoff-8's cell
area (3,008 um2, now 3,185.5) and wire length (191,690 um, now 196,020)::

   figures: ... cell_area_um2=3185.5 wire_length_um=1.9602e+05 power_mw=47.533 period_ns=1
            setup_slack_ns=0.005076 hold_slack_ns=0.012283 ...
   SIGNOFF FAIL rrm_merger (not signed off): 27 passed; failed: record

The top of the ninth pass had already been built on the views of merger-signoff-9, and a new
partition reruns the top from its clock tree, so the ninth pass keeps merger-signoff-9 and the
tenth takes merger-closure-9's ECO. Its first whole run in the project's checkout
(merger-run-10a) failed on DRC and LVS because the GDS was that of merger-signoff-9: the
DEF's make rule has no recipe, so make did not see the new DEF and kept the old GDS. The GDS
rules of both levels now also depend on the database. With the GDS streamed again, the whole
run passes and its figures are recorded::

   figures: ... cell_area_um2=3185.5 wire_length_um=1.9602e+05 power_mw=47.533 period_ns=1
            setup_slack_ns=0.005076 hold_slack_ns=0.012283 timed_endpoints=14398 ...
   SIGNOFF PASS rrm_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is unchanged at 0.18% on `VDD` and 0.21% on `VSS`, and the ECO takes the
partition from 53.7% utilization at placement to 57.0%.

Top: one force register for each instance
-----------------------------------------

The worst path of top-cts-8 (-79.3 ps) ran from ``inst_cg_force[0]``, one register that
synthesis kept for all eight instances, to ``u_merger_7/cg_force`` over about 300 um. A keep on
the register's process in ``rrm_top`` holds one register for each instance. ``make function``
and the four-state simulation pass on the changed RTL. Synthesis gives 32,160 cells
(top-synth-9).

Top: global route diagnosis
---------------------------

The global route of top-groute-8 (M2 to M7) ended with 24,991 overflows. Short routes on a
stitched top (placed with the partition's placed views, so its timing is not the pass's) show the
cause. Each edge input's buffer stands at the spine's edge right above its pin, so the net from
the pin to the buffer is a straight line across an instance row. With M7 the top of the range,
the router gives M7 no capacity over the instances, and the net's box holds no channel to detour
through, so the router runs it straight over the instance on M3 and M5 with no capacity there::

   violation type: Vertical congestion
     srcs: net:ch_data[122] net:ch_valid[3]
     comment: capacity:0 usage:2 overflow:2
     bbox = (239.9700, 58.7100) - (240.5400, 59.2800) on Layer -

=============== ================================================ ======== ========== ============
Run             Setting                                          Iter.    Overflow   Wire (um)
=============== ================================================ ======== ========== ============
top-grdiag-9a   M2 to M7, resistance-aware layer assignment      5        106,459    1,074,135
top-grdiag-9b   M2 to M7, without it                             5        106,459    1,072,700
top-grdiag-9c   M2 to M8, M8 at no capacity                      5        29         1,056,134
top-grdiag-9d   as 9c, input buffers at their loads' centre      5        605        1,058,996
top-grdiag-9e   as 9c                                            30       21         1,168,204
top-grdiag-9f   as 9c, adjustment 0.2 on M2 to M7                30       0          1,054,137
=============== ================================================ ======== ========== ============

With M8 in the range at no capacity, M7 is open over the instances and the crossings take it.
Moving the input buffers from the pin's column to their loads made it worse, since every
crossing then needs a jog at the spine's edge. After 30 iterations (38 minutes) 21 GCells at the
spine's centre (x 283 to 336 um, y 144 to 193 um), where the arbiters stand, keep one track too
many in 16 to 22. With an adjustment of 0.2 on M2 to M7 the same route has no overflow after
16 minutes (top-grdiag-9f). The stage now takes M2 to M8 with M8 at no capacity, an adjustment
of 0.2 on M2 to M7, and five iterations on its first route, which only feeds repair.

Top: placement and clock tree
-----------------------------

Placement (top-place-9) ends at -64.7 ps on placement estimates, against +0.5 ps in top-place-8
on the same scripts and partition. The new synthesis netlist placed differently, and the worst
paths are outputs: ``dec_valid[0]`` from the core reset synchronizer through one AND gate, and
``dec_data[15]`` from the read pointer through a select per bit, each driving about 120 um of
wire to its pin (review item T3, which needs the decoder ports driven from registers)::

   u_core_reset_sync.stage_2$_DFF_P_/CLK    0.0
   place3715/Y (BUFx6f)                   449.9
   dec_valid[0] (out)                     534.7   slew 258.5 ps
   slack                                  -64.7

The clock tree (top-cts-9) balances the core clock to 761 ps at SS, with skew across the
hierarchy 3.9 ps at SS and -23.0 ps at FF. Its repair inserted 4,534 hold buffers and left
setup at -152.6 ps, all on clock gate enables (179 of 368 gates below zero). The worst path
starts at ``u_power_ctrl.iso_n_q``, crosses from ``axi_aclk`` to ``clk`` and runs through the
isolation tree (about 200 ps of buffers to the far clamps) and the clamped ``rel_valid`` into a
collection buffer's gate enable::

   u_power_ctrl.iso_n_q$_SDFF_PN0_/CLK                           781.3
   u_release_arb.g_collect[0].u_collect.u_gate_0.u_icg_1/ENA    1702.1
   required                                                     1549.5
   slack                                                        -152.6

The one-register ``cg_force`` path of top-cts-8 is gone.

Top: global route
-----------------

Hold repair at the clock tree put its buffers at the driver, which for an edge input is its pin:
542 buffers of the input chains stood in the south and north borders. The stage moved only the
first buffer of each chain to the spine, so the rest of the chain crossed the instance row twice
more. The first route of top-groute-9a left 5,363 overflows, all but 106 of them vertical over
the south row at x 200 to 440 um, on nets such as::

   net24387: hold24393/A (217, 124) hold24387/Y (217, 7)

It was stopped. The stage now moves every buffer of the chain that stands in a border to the
spine's edge above its pin. In top-groute-9b the first route (five iterations) leaves 233
overflows, 196 of them one M7 track over capacity in a column over the south row at x 240 to
280 um, where the channel pins stand closest::

   route: 813 edge input buffers and 542 buffers behind them moved to the spine, 10 added there
   Total         11489584       1687116           14.68%             1 /  2 / 233
   [INFO GRT-0018] Total wirelength: 1088601 um
   route, global: ss setup -159.1 ps, hold -60.4 ps
   route, global: ff setup 81.4 ps, hold -30.3 ps

The stage's setup repair on these parasitics (margin 80 ps, 3,440 endpoints at the start) took
about 100 minutes and ended with the worst setup at -128.2 ps on global-route parasitics
(2,821 cells resized, 291 buffers), and hold at +13.6 ps at SS and +4.8 ps at FF::

   route, global, repaired on the first route: ss setup -128.2 ps, hold 13.6 ps
   route, global, repaired on the first route: ff setup 109.5 ps, hold 4.8 ps

The second full global route then ends with no overflow, the first of the eighth pass's fixes
to do so, with setup at -86.2 ps on its parasitics and a total of -7.75 ns::

   Total         11489804       1697273           14.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1093446 um
   route, global, second route: ss setup -86.2 ps, hold -16.4 ps
   route, global, second route: ff setup 147.9 ps, hold -11.5 ps

The worst paths on this route, from the stage's report::

   -86.2   scan_in[16]              u_inc_table.table_q[59] (scan input pin)
   -28.4   axi_awvalid              u_inc_table.table_q[68]
   -47.5   u_power_ctrl.iso_n_q     u_release_arb.g_collect[0].u_collect.u_gate_0.u_icg_12
   -44.2   u_power_ctrl.iso_n_q     u_release_arb.g_collect[1].u_collect.data_0[39]

The repair took the gate enables behind the isolation register from -152.6 ps to -47.5 ps, but
that register's paths into the collection and decoder port buffers are still among the worst;
how the total of -7.75 ns splits by startpoint was not counted. The route stage starts detailed routing only with the worst setup within 100 ps and
the total within 1 ns at SS, so the ninth pass stops there. ``top_groute_9b.png`` shows its cells after
this route: the spine's centre, where the crossbar and release arbiters stand, is the dense
part, and the borders hold only the port buffers.

Tenth pass: the isolation register
----------------------------------

The worst setup of both the clock tree and the global route are clock gate enables. On the
clock tree of top-cts-9, 177 of the 376 gate enable pins miss (a separate timing session on the
stage's database), in two groups by startpoint:

========================= ====== ==========
Startpoint                Gates  Worst
========================= ====== ==========
``u_power_ctrl.iso_n_q``  121    -152.6 ps
``ch_valid[*]`` inputs    56     -81.0 ps
========================= ====== ==========

``u_power_ctrl.iso_n_q`` is the register behind ``iso_n`` and ``inst_on``. Besides the clamps,
``inst_on`` feeds the release arbiter's take and clear logic and so the collection buffers'
gate enables at the spine's centre, within one core clock from an ``axi_aclk`` edge. The placer
left the register at x = 89.7 um, next to the power controller, 220 um from the arbiter. The
placement stage now moves the register and the 12 buffers and inverters that synthesis put
behind it to the centre of the 66 cells that they drive (x = 202.0 um). The tenth pass takes
this and the partition of merger-signoff-10:

================================== ============ ============
Figure                             top-cts-9    top-cts-10
================================== ============ ============
Placement setup (estimate)         -64.7 ps     -36.7 ps
Setup after repair, SS             -152.6 ps    -110.8 ps
Gate enables below zero (stage)    179 of 368   145 of 368
Worst from ``iso_n_q``             -152.6 ps    -105.9 ps
Worst from ``ch_valid``            -81.0 ps     -48.0 ps
Hold after repair, SS / FF         +11.4 / +5.0 +13.3 / +2.8 ps
Hold buffers                       4,534        4,577
Skew across hierarchy, SS / FF     3.9 / -23.0  3.8 / -23.2 ps
================================== ============ ============

The first global route of the tenth pass (top-groute-10, five iterations) leaves 37 overflows
against 233 in top-groute-9b, with setup at -178.4 ps on its parasitics before repair::

   route: 813 edge input buffers and 545 buffers behind them moved to the spine, 10 added there
   Total         11489587       1689467           14.70%             1 /  1 / 37
   route, global: ss setup -178.4 ps, hold -6.6 ps

The placement's worst paths are outputs, as before (``dec_valid[0]`` behind the core reset
synchronizer, ``dec_data`` behind the read pointer's select). The register's move gains 47 ps on
the gate enables, and they still miss by up to 105.9 ps. The rest of the gap is in the logic: the
arbiter's take, free and clear terms all take ``inst_on`` combinationally, so an ``axi_aclk``
register reaches every collection buffer's gate enable within one core clock across the spine.
A copy of ``inst_on`` registered on ``clk`` beside the arbiter would remove the wire from these
paths, but it moves the arbiter's reaction to an abort by one cycle, which is a change of the
RTL's behaviour that needs its own review case and test. It is not made here.

Not done or not checked
-----------------------

- No detailed route, final database, GDS, whole sign-off run or own check of the top was made
  in either pass. The top's last whole run stays top-signoff-7, whose databases were not kept.
- The tenth pass's repair on its first global route had not ended when this record was written.
- Setup repair on global-route parasitics with an 80 ps margin took about 100 minutes
  (top-groute-9b). The stage needs a cheaper repair, or the tree stage must leave
  much less to repair.
- The diagnosis routes (top-grdiag-9a to 9e) ran on a top placed with the partition's placed
  views; their timing is not the pass's.
