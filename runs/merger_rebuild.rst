The partition rebuilt from an empty build folder
================================================

The build folder was lost with its host, so the partition was built again from its committed
inputs, whose content is that of merger-signoff-10. On this host the runs did not repeat it.
Synthesis gave the same 19,235 cells, but placement differs (19,252 cells at +128.6 ps against
19,227 at +137.8 ps in merger-place-5), and every stage after it differs with it.

merger-signoff-11
-----------------

The whole sign-off run on the rebuilt final database (``make merger-signoff``) failed::

   FAIL  electrical   11 of 13 items passed, 116 s
           fail slew/func/SS: 5 pins over; worst wirebuf_eco_5854/A 0.3833 ns (at most 0.32), wirebuf_eco_5852/A 0.3625 ns (at most 0.32)
   FAIL  record       24 of 25 items passed, 0 s
           fail wire_length_um: 1.8884e+05, recorded as 1.9602e+05 (within 3.92e+03)
   SIGNOFF FAIL rrm_merger (not signed off): 27 passed; failed: electrical, record; ...

Both slow pins are inputs of the ECO's band buffers, the BUFx12f that it puts above the middle
SRAMs on a net that crosses them. The nets that feed them are the input legs, about 60 um from
the driver, and their drivers were weak: a NAND2x1 (``_10626_``, 22.4 fF) and a flop's ``QN``
output that also drives two near loads (``_01144_``, 25.4 fF, whose near loads are the other three
pins over). The ECO's slew repair saw these legs on placement estimates and left them under its
288 ps aim. The record check fails because the route is 3.7% shorter than the recorded one.

Fix: each band buffer's input leg gets a BUFx4f beside the driver (``merger_eco.tcl``).

merger-signoff-12
-----------------

The same run on the ECO with the leg buffers (made from a separate output folder)::

   FAIL  slack        34 of 36 items passed, 105 s
           fail hold/func/FF: -0.002283 ns (at least 0), u_rmw_pipe.sum_2[33]$_DFFE_PP_/QN to u_rmw_pipe.sum_1[34]$_DFFE_PP_/SI; 2 of 7055 endpoints miss, by 0.002647 ns in all
   FAIL  record       24 of 25 items passed, 0 s
           fail wire_length_um: 1.8926e+05, recorded as 1.9602e+05 (within 3.92e+03)

The electrical check passes. The hold miss is on a path whose launch and capture leaves hang
from the rmw pipeline's gated clock on wires that cross the SRAMs, 189.2 and 269.0 ps at FF. The
ECO had repaired it to +25.0 ps on the route's parasitics, and the routed ECO read 27.3 ps less.
The margin was 25 ps because earlier passes lost about 12 ps this way (merger-signoff-9 and 10).

merger-signoff-13
-----------------

With hold repaired to 40 ps, the ECO took 1,550 hold buffers against 39, touched 11,503 nets
against 5,372, and its route cost 26.8 ps of setup (+13.4 ps before it, -13.4 ps after)::

   FAIL  slack        35 of 36 items passed, 58 s
           fail setup/func/SS: -0.013433 ns (at least 0), u_bank_sched.add_sel[0]$_DFFE_PP_/QN to u_rmw_pipe.g_pair[3].post_value[56]$_DFFE_PP_/D; 2 of 7055 endpoints miss, by 0.01783 ns in all
   FAIL  record       24 of 25 items passed, 0 s
           fail cell_area_um2: 3506.8, recorded as 3185.5 (within 63.7)

The worst path now carries a hold buffer, and its last wire, from a BUFx6f over 25.2 fF, takes
129.5 ps. A wider hold margin moves the loss from hold to setup, since every net that the ECO
touches is routed again with about the same error. The margin went back to 25 ps, so the
partition's final database is that of merger-signoff-12 again (merger-signoff-14 repeats its
figures exactly, and merger-signoff-15 recorded them), and its two hold endpoints at FF remain a
miss.

Hold repair on the routed ECO
-----------------------------

A trial stage between the ECO and the final stage, in a build folder of its own, extracted the
ECO's route in a session of its own, repaired hold on it with 10 ps to spare and routed only the
nets of the new cells::

   hold, routed: ff setup 351.1 ps, hold -2.3 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   hold, after repair: ff setup 351.1 ps, hold 10.9 ps
   hold: 12 nets to route again
   [ERROR DRT-1231] Pin u_ingress_fifo.store\[5\]\[14\]$_DFFE_PP_/SE does not have access point

The detailed route stopped in its first pass on a flop far from the six buffers (at 14.7, 92.9
um, against 31 to 37, 45 to 49 um for the buffers), whose pin the ECO's own route had reached.
The stop came the same with a site of padding on each side of the new cells and with the gaps
filled before the route, and a detailed route of the unchanged ECO database in a session of its
own stops on the same pin, so the cause lies in the saved route and not in the change. It was
not found. The trial stage is not in the flow.

Two further trials on the same ECO database (outside the repository, 8 threads). A route of the
unchanged database with the fill removed stops on the same pin, so the fill is not the cause.
The hold stage was then run with the route before the fill, and with each net named by DRT-1231
unrouted and routed again after a stop:

.. code-block:: text

   hold: try 1 stopped on DRT-1231 at u_ingress_fifo.store\[5\]\[14\]$_DFFE_PP_/SE, net net3223 is routed again
   [INFO DRT-0199]   Number of violations = 7861.      (first iteration of the second try)
   [INFO DRT-0199]   Number of violations = 29.        (sixth iteration to the last)
   Error: merger_hold.tcl, 106 29 router markers are left

The second try ran to the end but left 29 markers: 28 spacing markers between clock nets and
the rails on M1 and M2 at clock gates (``u_drain.u_cg_capture``, ``u_rmw_pipe.g_pair[3].u_cg_post``
and the roots of the rmw pipeline's gated clocks) and one short. The first iteration's count shows
that the router routes every net again from its guides, as the ECO's own route does (5,366 in
its first iteration), so a hold stage after the ECO costs a whole detailed route. The cause of
the clock nets' markers is in the next section.

The hold stage (merger-signoff-16 and 17)
-----------------------------------------

A route of the unchanged ECO database with that net destroyed from the start, in a fresh
session, routed clean (0 markers), so the markers of the second try
came from routing again in the session that had stopped. The hold stage in the flow
(``flow/scripts/merger_hold.tcl``, a25eeb3) therefore runs as sessions of their own: extraction
of the ECO database, hold repair on it (10 ps to spare, only the new cells legalised, their nets'
wires destroyed), and the route, which ``merger_hold_route.sh`` runs again in a fresh session
after a DRT-1231 stop with the named pin's net destroyed as well. From ``make merger-gds
merger-final-views`` on a25eeb3 in the build folder of merger-signoff-12:

.. code-block:: text

   hold, routed: ff setup 351.1 ps, hold -2.3 ps
   hold, after repair: ff setup 351.1 ps, hold 10.9 ps
   hold: 6 cells added or resized: hold8561 hold8560 hold8559 hold8558 hold8557 hold8556
   hold route: try 1 stopped on DRT-1231 at u_ingress_fifo.store\[5\]\[14\]$_DFFE_PP_/SE
   hold route: try 2 routed
   final: ss setup 19.2 ps, hold 26.5 ps
   final: ff setup 351.1 ps, hold 9.0 ps

The whole sign-off run on it (``signoff run signoff/rrm_merger.toml --record``, merger-signoff-17)::

   PASS  slack        36 of 36 items passed, 56 s
   SIGNOFF PASS rrm_merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

merger-signoff-16 is the same stage run first from a separate build folder with the scripts of
a25eeb3 (its extraction by an earlier draft of the same commands); its hold stage database is
byte for byte the one of merger-signoff-17, and its run gave the same figures, with SIGNOFF FAIL
only because the pending hold row still stood with nothing failing under it. The scan shift
simulation of the new final netlist passes and its broken copy fails (``make merger-scan-sim``);
idle power of the partition alone is 6.14% of full load (``idle_power.sh merger``: 0.8458 of
13.7839 mW).

=============================== ============ ============ ============ ============ ============
Figure                          signoff-10   signoff-11   signoff-12   signoff-13   signoff-17
=============================== ============ ============ ============ ============ ============
Setup slack, func SS            +5.1 ps      +18.9 ps     +18.7 ps     -13.4 ps     +19.2 ps
Hold slack, func FF             +12.3 ps     +13.2 ps     -2.3 ps      +28.1 ps     +9.0 ps
Signal slew over 320 ps, SS     none         5 pins       none         none         none
Cell area                       3,185.5 um2  3,182.8 um2  3,184.7 um2  3,506.8 um2  3,185.1 um2
Wire length                     196,022 um   188,840 um   189,260 um   194,860 um   189,261 um
Power, peak workload            47.5 mW      47.3 mW      47.3 mW      47.6 mW      47.3 mW
Verdict                         PASS         FAIL         FAIL         FAIL         PASS
=============================== ============ ============ ============ ============ ============

The runs are merger-signoff-10 to 13 and 17. merger-signoff-10 is on the earlier host.
