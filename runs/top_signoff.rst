Top sign-off, run top-signoff-7
===============================

``signoff run signoff/rrm_top.toml -j 8 --out build/signoff/rrm_top --record`` on the route-only
final top of top-route-7 (the seventh pass, runs/top_backend.rst), with the partition's final
views and GDS of merger-closure-5 and the pending list of top-signoff-6. The run was made from a
second checkout of the same commit, where there was no locked copy to compare, so its lock
check reads N/A. It took 52 minutes. Verdict lines::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  rtl          7 of 7 items passed, 473 s
   PASS  grid         9 of 9 items passed, 533 s
   PASS  power        4 of 4 items passed, 626 s
   PASS  macros       7 of 7 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 1135 s
   PASS  parasitics   3 of 3 items passed, 1246 s
   OPEN  electrical   1 of 19 items passed, 1247 s
   OPEN  slack        32 of 45 items passed, 1248 s
   PASS  corners      14 of 14 items passed, 1248 s
   OPEN  ir           2 of 3 items passed, 1292 s
   FAIL  clocks       24 of 25 items passed, 2677 s
   PASS  constrained  26 of 26 items passed, 2677 s
   PASS  exceptions   3 of 3 items passed, 2677 s
   PASS  sdc          30 of 30 items passed, 2682 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  routing      5 of 5 items passed, 3117 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rrm_top (not signed off): 23 passed; failed: clocks; open: ir, slack, electrical,
   levels

The one failure is the pending row for port skew, which no longer fails: the top's gated and
ungated registers are now on branches of their own, and port skew is 35.8 ps against 50 (90.2
ps in top-signoff-6). The row was removed and the other rows rewritten with this run's figures;
the run was not repeated, so no verdict with the new list exists yet. Structure and crossings
pass with the configuration's new entries.

=============================== ================== ==================
Figure                          top-signoff-6      top-signoff-7
=============================== ================== ==================
Setup slack, worst (SS)         -81.0 ps           -91.0 ps
Setup, failing endpoints (SS)   235                273
Hold slack, SS / FF             -59.9 / -17.7 ps   -36.7 / -0.6 ps
Clock skew                      150.0 ps           62.5 ps
Port skew                       90.2 ps            35.8 ps
Slew pins over 320 ps (SS)      1,283              1,280
IR drop, VDD                    5.33%              5.33%
Placed cells (top)              47,535             43,159
Wire length                     946,632 um         964,718 um
Power, peak workload            395.2 mW           395.5 mW
=============================== ================== ==================

The worst setup path is unchanged (``u_xbar.g_inst[3].grant_slot`` to the crossbar stage's clock
gate enable). The worst output path is now ``u_release_arb.g_port[1].u_port.read_ptr`` to
``dec_data[212]`` (-59.3 ps). Hold misses are left on 8 channel data input paths at SS and 2 paths
at FF (-0.6 ps). The ``runs/signoff.csv`` rows of the top are this run's figures; they were
written by ``--record``, lost with a checkout of the file, and put back from the run's
``report.json``.

``top_layout.png`` is now the layout of this final top (``make top-picture``).

Top sign-off, run top-signoff-6
===============================

``signoff run signoff/rrm_top.toml -j 8 --out build/signoff/rrm_top --record`` on the route-only
final top of top-route-6 (``make top-final top-gds TOP_FINAL_FROM=route``, commit f5c476f), with
the partition's final views and GDS of merger-closure-4. It is the first whole run of the top in
func, func_off and scan_shift at SS, TT and FF. It took 52 minutes. Verdict lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 45 s
   FAIL  structure    4 of 6 items passed, 62 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 116 s
   FAIL  crossings    3 of 5 items passed, 137 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 820 s
   PASS  grid         9 of 9 items passed, 1224 s
   PASS  macros       7 of 7 items passed, 1318 s
   PASS  power        4 of 4 items passed, 1331 s
   PASS  parasitics   3 of 3 items passed, 1339 s
   FAIL  electrical   1 of 19 items passed, 1340 s
   FAIL  slack        32 of 45 items passed, 1340 s
   PASS  corners      14 of 14 items passed, 1340 s
   FAIL  ir           2 of 3 items passed, 2342 s
   FAIL  clocks       18 of 24 items passed, 2712 s
   PASS  exceptions   3 of 3 items passed, 2712 s
   PASS  constrained  26 of 26 items passed, 2712 s
   PASS  sdc          30 of 30 items passed, 2713 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  routing      5 of 5 items passed, 3136 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rrm_top (not signed off): 22 passed; failed: structure, crossings, ir, slack,
   clocks, electrical, levels

The LVS check traced the GDS's metal and vias to the cells' pins and did not look inside the
partition (the kit has no LVS deck). The DRC deck ran on 404 of the die's 2,016 windows. Timing
reads the partition through its Liberty views, not flat.

Failures by class
-----------------

=============== ============================================================================
Class           Worst item (run top-signoff-6)
=============== ============================================================================
structure       ``axi_bresp[0]`` and ``axi_rresp[0]`` constant; 17 unread inputs
                (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_wdata[31:20]``,
                ``axi_wstrb[3]``), none listed under ``[[allow]]``
crossings       ``rst_n`` and ``axi_aresetn`` into their reset synchronisers, with no
                ``[[crossing]]`` entry
slack, setup    -74.8 ps at SS, 235 of 14,640 endpoints, 4.83 ns in all;
                ``u_xbar.g_inst[3].grant_slot`` to the stage's clock gate enable
slack, output   -81.0 ps at SS, 45 of 354 outputs; ``u_core_reset_sync.stage_2`` to
                ``dec_valid[1]``, where ``wire1277`` (BUFx16f) drives 51.7 fF of routed wire
                to the pin (189 ps, 571 ps of slew)
slack, hold     -59.9 ps SS, -32.1 ps TT, -17.7 ps FF; ``ch_data[0]`` to
                ``g_channel[0].u_channel.u_entries.data_1[0]``, up to 24 endpoints
clocks          port skew 90.2 ps at SS against 50 (46 of 2,423 port registers); the
                ``u_release_arb`` port registers at 627 ps against a mean of 717 ps
electrical      slew: 1,283 pins over 320 ps at SS; worst 1.48 ns at the buffers of
                ``axi_bresp[0]`` and ``axi_rresp[0]``, which one tie cell drives across the
                die, then up to 0.89 ns on channel data nets. Capacitance: 3 drivers, worst
                26.4 fF against 23.04
ir              ``VDD`` 5.33% (37.3 mV) against 2.1% at ``input676`` (212.1, 5.7 um), in the
                channel pin buffers packed in the south border rows
levels          the partition's last whole run (merger-signoff-5) ended FAIL on its stale
                record row
=============== ============================================================================

Figures of the run (``signoff.csv``):

============================== ==================
Figure                         top-signoff-6
============================== ==================
Setup slack, worst (SS)        -81.0 ps
Hold slack, worst (SS)         -62.9 ps
Clock skew                     150.0 ps
Port skew                      90.2 ps
IR drop, VDD                   5.33%
Power, peak workload           395.2 mW (378.5 mW in the eight partitions)
Placed cells (top)             47,535
Wire length                    946,632 um
Lines, branches                99.6%, 98.7%
Mutants, all and control       100%, 100%
============================== ==================

The layout of this final top (``make top-picture``, cells and every routing layer, the eight
instances shown as their abstracts) was the first ``top_layout.png``. The signal routing fills the spine and
the 12 um channels between the instance columns, and the channel buses reach the south and
north borders through them.

After the run
-------------

The structure and crossing failures were matters of the configuration, not of the design, and
``signoff/rrm_top.toml`` now lists them with their reasons: the register map is word-addressed,
its widest register holds 20 bits, the response is OKAY or SLVERR only, and each reset enters
through its own two-flop ``rrm_reset_sync``. A run of those two checks alone
(``--only structure,crossings``) then passed both (7 of 7 each). The other failures are rows of
``signoff/pending`` with their causes.

The slack, slew and hold misses are those that the ECO on the routed database was to repair
(runs/top_backend.rst, ECO on the routed top). The port skew is the split of the top's registers
into ungated and gated ones on one subtree, which the next pass of the tree separates. The IR
drop sits in the border rows, where the port buffers of the packed channel pins stand.
