The port budgets' reference, two more ECOs on the thirteenth route, and the fifteenth pass
==========================================================================================

This record follows ``top_pass13.rst``. It finds why the flow read the routed top about 20 ps
better at SS than the sign-off run, makes two more ECOs on the route of top-route-13
(top-eco-13c and top-eco-13d), and starts the fifteenth pass of the top with the fixes that the
thirteenth pass's sign-off run called for. The commit messages of 8f2bfb8, f92de23, 923ad0f and
fb5126c call these the fourteenth pass and top-eco-14; the runs are named here top-eco-13c,
top-eco-13d and the fifteenth pass, since top-place-14 already names the reverted pass of
``top_pass13.rst``.

Which register the port budgets count from
------------------------------------------

Port budgets count from the register nearest the mean clock arrival, which the SDC's
``at_mean_arrival`` picks when the SDC is read, from the latencies that the parasitics of that
moment give. Every stage of the top's flow after the tree read the SDC before its parasitics.
``flow/scripts/top_budget_reference.tcl`` reads the route-only final of top-route-13 both ways
(two sessions, SS and FF loaded as in the flow)::

   budgets read before the parasitics: ss setup -80.4 ps, hold -37.9 ps
   budgets read before the parasitics: ff setup 104.3 ps, hold -37.2 ps
   clk: ss u_release_arb.g_collect[3].u_collect.data_0[101]$_DFFE_PP_/CLK latency 690.3 ps, mean 709.4 ps, -19.2 ps
   clk: ff u_release_arb.g_collect[3].u_collect.data_0[101]$_DFFE_PP_/CLK latency 431.6 ps, mean 445.9 ps, -14.3 ps

   budgets read after the parasitics: ss setup -100.7 ps, hold -18.6 ps
   budgets read after the parasitics: ff setup 117.7 ps, hold -24.6 ps
   clk: ss g_channel[7].u_channel.u_entries.data_0[0]$_DFF_P_/CLK latency 710.1 ps, mean 709.4 ps, +0.6 ps
   clk: ff g_channel[7].u_channel.u_entries.data_0[0]$_DFF_P_/CLK latency 444.6 ps, mean 445.9 ps, -1.3 ps

The sign-off run on the same database (top-signoff-13, one corner a session, parasitics before
the SDC) read -100.5 ps setup at SS, -19.7 ps hold at SS and -23.0 ps at FF. Read after the
parasitics, the flow now agrees with it within 2 ps. Read before them, the reference register
stood 19.2 ps early at SS, so every input path read 19 ps better in the flow, and 14.3 ps early
at FF, so every input's hold read 14 ps worse: the flow under-repaired setup and over-repaired
hold on the input ports by about 33 ps between them. This is part of the 44 ps that
``top_pass13.rst`` counted as lost from global route to extraction.

Fixed in the ECO and the final stage (f92de23), and in the clock tree, global route and route
stages (8f2bfb8): each reads its parasitics first, then the SDC. The ECO also makes all its net
changes before it reads the parasitics, since repair_design stops on EST-0104 (inconsistent
parasitics state) after read_spef once nets have changed, and it reads a copy of the SPEF
without the nets that it changed (``flow/scripts/spef_drop_nets.py``), which are then estimated
from their placement.

The clock slew at TT
--------------------

top-signoff-13 failed the clock pins' 60 ps slew limit at TT on 150 pins. They are the loads of
``clonenet_1_axi_clk_registers``: the tree builder gave the register clock's root and its clone
no leaf buffers (top-cts-13: axi_clk_registers, 129 sinks, path depth 2), so
``clone_1_axi_clk_root``, a BUFx12f, drove 149 register clock pins across 35 um of the spine.
``split_clock_leaves`` (``flow/scripts/top_corners.tcl``) splits any tree net with more than 32
register clock pins into clusters of at most 24 behind a BUFx8. The first complete ECO routed
clean and then stopped in fill's supply check: global_connect passes over dont-touch cells, so
the seven new buffers had no supply (923ad0f connects them first).

The scan crossing
-----------------

top-signoff-13 failed ``crossings`` in func and func_off on ``u_power_ctrl.iso_n_q/SI``. That
flop is the first of the register clock's chain (chain 16), which starts at ``scan_in[16]``; the
top's scan inputs are timed to the core clock, and the functional modes had a setup false path
on them, so the path from the port crossed from ``clk`` to ``axi_aclk`` with no bound. The false
path is now a bound of 2 ns (8f2bfb8, reason in the SDC). One core period would not do: the
port's arrival counts the reference register's latency, and the four ports reached their chains'
first flops at up to 1,521 ps at SS on top-route-13; top-eco-13c's final met the bound with
475.7 ps to spare. The thirteenth pass's databases were built with the false path; the bound
changes no repair there (the paths meet it). A run of the ``constrained`` group alone on the
route-only final of top-route-13 with the new SDC (top-crossings-13, ``signoff run
signoff/rrm_top.toml --only constrained -j 2`` on fb5126c, 3,858 s) found every crossing timed or bounded
in all three modes::

   FAIL  constrained  26 of 27 items passed, 3858 s
           fail pending/crossings/*: nothing fails under the pending row rrm_top:constrained:crossings/*: remove the row

The one failing item is the pending row itself, which has been removed; the crossing has not yet
been judged in a whole run.

ECOs on top-route-13
--------------------

Both ECOs of ``top_pass13.rst`` were lost to hold buffers at the edge input pins, left there by
the global route stage's hold repair, driving the 116 to 125 um wire across the instance row.
The ECO now moves each edge input chain to the spine's edge as a whole, from its first hold
buffer or weak buffer in the border, before any repair (361 chains, 482 cells), keeps the nets
in the border from timing repair, and splits the register clock's clone (above).

top-eco-13c (f92de23 and 923ad0f; the first attempt also moved the repeaters that slew repair had
put at the pins, and was stopped; the second stopped at fill for the clock leaves' supply)::

   eco, clock leaves and edge input chains: ss setup -100.7 ps, hold -59.6 ps
   eco, clock leaves and edge input chains: ff setup 117.7 ps, hold -50.9 ps
   eco, slew repaired: ss setup -66.0 ps, hold -18.6 ps
   eco, after timing repair: ss setup -7.5 ps, hold 32.7 ps
   eco, after timing repair: ff setup 117.7 ps, hold 15.0 ps
   eco: 3086 nets to route again
   6_2_eco: 0 router markers left
   final: ss setup -251.3 ps, hold 4.5 ps
   final: ff setup 40.8 ps, hold -12.7 ps
   tns max -18203.6

235 repeaters for slew, 788 hold buffers; the detailed route took 52 minutes at 28.7 GB peak and
left no marker. Extracted, it is worse than the route alone: with the chains in the spine the
port itself drives the wire across the row, and the limits' port driver, a BUFx2, is too weak
for it. ``ch_data[367]``'s routed port net carries 68.6 fF on 125 um of M7 among its
neighbours: 561.6 ps of slew at the port, 415.3 ps of delay to the hold buffer at the spine's
edge (1,021.7 ps of slew there), and -251.3 ps at SS into ``g_channel[11]``'s entries; 526 pins
break the slew limit. The ECO had estimated these nets from their placement at about a third of
that load, so neither its slew repair nor its timing repair saw them. Not kept.

top-eco-13d (fb5126c) adds a BUFx8 at the pin of each edge input whose port would drive the wire
(730 inputs), in the border's outer row, so that a strong cell takes the wire::

   eco: 730 edge inputs given a BUFx8 at the pin
   eco: 1214 routed nets changed before repair
   eco, clock leaves and edge input chains: ss setup -68.9 ps, hold -45.5 ps
   eco, slew repaired: ss setup -71.7 ps, hold 12.1 ps
   eco, after timing repair: ss setup -31.8 ps, hold 29.7 ps
   eco, after timing repair: ff setup 117.7 ps, hold 15.0 ps
   eco: 3428 nets to route again

The route took 3,428 nets and left 2 markers (shorts on M6 between ``port_pin_buffer_361``'s net,
``u_merger_2`` and ``VDD_SW``). Extracted::

   final: ss setup -301.9 ps, hold 16.8 ps
   final: ff setup -100.4 ps, hold 0.1 ps
   tns max -44185.9

Worse again, and not for the driver: ``port_pin_buffer_173``, the BUFx8 at ``ch_data[143]``'s
pin, drives 74.5 fF with 31.4 ps of slew at its output, and the far end, ``hold24108/A`` in the
spine, sees 1,294 ps of slew after 630.6 ps of wire. About 25 kilo-ohms for 125 um is a wire on
the lower layers: the incremental global route sent the wires that the ECO destroyed down the
12 um channels on M2 to M5, as the global route stage did before it assigned layers by
resistance (``top_pass8.rst``: dec_data[50], 118 um of M3). In top-eco-13c the same routes
explain the 68.6 fF: the placement estimate that the ECO's repair read had no such detour. 452
pins broke the slew limit. Not kept.

top-eco-13e (21f555c) routes the changed nets again with resistance-aware layer assignment for
the worst 30% by slack, as the global route stage does for its critical nets::

   eco: 730 edge inputs given a BUFx8 at the pin
   eco, after timing repair: ss setup -31.8 ps, hold 29.7 ps
   eco, after timing repair: ff setup 117.7 ps, hold 15.0 ps
   eco: 3428 nets to route again

Its repair is that of top-eco-13d; only the route differs. Its detailed route did not converge:
11,721, 1,354 and then 30,865 violations after its first three iterations (about an hour), and
it was stopped there. No extraction of it exists. The incremental global route had not routed
without overflow: its congestion report, which OpenROAD wrote under the stray name ``}`` in the
checkout's root rather than under ``reports/``, listed overflows such as a horizontal one on
``ch_data[166]`` at a capacity of 0. The file was deleted before its entries were counted, and the
stage does not check the incremental route's overflow; it should, before the detailed route
starts. How the resistance-aware assignment filled the upper layers was not read.

The fifteenth pass
------------------

The fifteenth pass rebuilds the top from synthesis on 8f2bfb8 (the SDC changed, so every stage
reruns), in a build folder of its own. Its global route stage reads the SDC after the placement
parasitics and keeps the edge inputs' border nets from timing repair; the tree splits wide
nets (none was wider than 32 registers this time: the register clock's tree got 30 leaf buffers
for its 303 sinks). Against the thirteenth pass::

   top-place-15: 43,206 placed cells (43,180)
   cts: register clock at 337.0 ps, core clock at 759.0 ps, 16 delay buffers
   cts, after repair: ss setup -54.5 ps, hold 15.5 ps            (top-cts-13: -72.9 ps, 9.6 ps)
   cts, after repair: ff setup 124.4 ps, hold 7.4 ps             (132.5 ps, 4.9 ps)
   cts, after repair: gate enables, ss setup -36.3 ps, 21 of 328 below zero   (-33.0 ps, 48 of 346)
   route, global: ss setup -138.4 ps, hold -4.5 ps               (first route; top-groute-13: -128.0 ps)
   route, global: ff setup 141.4 ps, hold -9.9 ps
   first route: 15 overflows                                      (213)

The repair on the first route and the second route (top-groute-15)::

   route, global, repaired on the first route: ss setup -28.8 ps, hold 25.2 ps
   route, global, repaired on the first route: ff setup 141.4 ps, hold 12.7 ps
   route, global, second route: ss setup -14.8 ps, hold 13.7 ps
   route, global, second route: ff setup 105.4 ps, hold -0.4 ps
   worst slack max -14.84
   tns max -230.84
   global route overflow 0

against -36.2 ps, -2.57 ns and hold +3.8 ps SS / -1.5 ps FF in top-groute-13. Repair inserted
772 buffers for slew and capacitance, 222 for setup and resized 2,889 cells (2,169 threshold
swaps); 944 nets in the border were kept from timing repair, and hold repair put in 2 buffers
(top-groute-13: 1,041, most of them at the pins). The second route has no overflow and
1,101,309 um of wire. The stage took 2 hours 43 minutes. The detailed route has not run: the
ECOs above held the memory until the session's end. The stages ran from a build folder of their
own on 8f2bfb8. Since then ``top_corners.tcl`` has changed only in ``split_clock_leaves`` (923ad0f,
the clock leaves' supplies), which split nothing in top-cts-15 and which the global route stage
does not call, so the clock tree and global route stamps were rewritten for 49658df and their
databases kept, rather than rerun for the same result. The detailed route and its extraction
(``make build/rrm_top/6_1_route.spef`` in that folder, on 49658df) were started as the session
ended; their result is not in this record.

Its global route stage still leaves each edge input's port driving the wire across the row, which
top-eco-13c showed to be too weak; the pin buffers of top-eco-13d belong in that stage.
