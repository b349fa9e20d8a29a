Top placement and global route
==============================

The top's cells are placed by ``flow/scripts/top_place.tcl`` in the spine, the channels and the
border. The rows under the instances are cut at the floorplan, with a 2 um halo. Ports get
buffers, then timing-driven and routability-driven global placement, ``repair_design``,
``repair_timing`` and detailed placement follow. All timing here is the func mode at the slow
corner with ideal clocks, the locked uncertainties and 5% derates, and the partition timed by its
slow Liberty view.

.. image:: top_placement.png

Placement runs
--------------

================ ================ ========== ========== ========== ============ ==========
Run              RTL              WNS (ps)   TNS (ns)   Failing    Cells        SLVT
================ ================ ========== ========== ========== ============ ==========
1                first landing    -308       -835.9     4,312      36,186       0
2                second landing   -71        -18.4      n/a        37,451       1.4%
3                current          +1.5       0          0          37,465       1.2%
================ ================ ========== ========== ========== ============ ==========

The RTL changed between the runs, so the rows are not a like-for-like comparison of the flow.

- Run 1 repaired with LVT and RVT only. Its worst paths ran from the channel registers through
  arbitration and the 16-to-1 select into the crossbar output registers
  (``u_xbar.g_inst[*].u_stage.data_0``), and ``repair_timing`` stopped at -313 ps with
  ``RSZ-0062 Unable to repair all setup violations``.
- From run 2 on, SLVT is loaded in the OpenROAD stages so that repair can swap the cells of
  critical paths. It took 1.2% to 1.4% of the cells, well inside the 25% limit.
- Run 2's worst path came in on ``slot_req_valid`` (450 ps budget) and crossed about 200 ps of
  wire from the south-west pin to the allocator before eight levels of grant logic into
  ``u_slot_alloc.slot_final``. The RTL changed before run 3, which meets timing.

Run 3 at placement, from ``build/rrm_top/reports/5_place_wns.rpt``::

   worst slack max 1.51
   tns max 0.00
   worst slack min 17.63

Its worst path starts at the isolation register in the AXI domain (``u_power_ctrl.iso_n_q``),
fans out to the clamps and ends at a collection buffer register in the core domain, with 1.5 ps
to spare.

Channel 15 and decoder ready
----------------------------

The request, grant and pop loop of channel 15 is reported from its channel registers through the
arbiters back to the same registers. ``dec_ready`` is reported from both ports into the decoder
port registers.

=============================================== ============== ==============
Path                                            Run 3 (ps)     Global route
=============================================== ============== ==============
Channel 15 loop, ``read_ptr`` to ``space_q``    +212.9         -45.0
``dec_ready[1]`` to ``g_port[1]`` ``space_q``   +41.4          +60.8
=============================================== ============== ==============

The worst path from channel 15's registers back to them is 733 ps long at placement, with the
arbiters at the spine's centre. ``dec_ready`` crosses about 130 ps of wire from the north edge
before four levels into the two-entry skid of its decoder port.

Global route
------------

``flow/scripts/top_groute.tcl`` routes the placed top globally on M2 to M7 with the platform's
0.25 layer adjustment. M8 and M9 carry only power.

======================================== ================ ================
Item                                     Run 2            Run 3
======================================== ================ ================
Overflow (M2 to M7)                      0                0
Use of routing resource                  14.6%            15.3%
WNS on routed parasitics, no repair      -1,132 ps        -2,612 ps
WNS after repair_design                  not run          -740 ps
WNS after repair_timing (capped)         not run          -449 ps
TNS after repair                         not run          -182.2 ns
Cells (SLVT)                             n/a              37,988 (7.0%)
======================================== ================ ================

Run 3's final congestion report (``build/rrm_top/reports/6_groute_congestion_repaired.rpt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1902970        416039           21.86%             0 /  0 /  0
   M6             1158546        191457           16.53%             0 /  0 /  0
   M7             1118832         40367            3.61%             0 /  0 /  0
   Total         10003830       1527550           15.27%             0 /  0 /  0

The first global route of run 2 had no overflow, but timing on the routed parasitics fell to
-1,132 ps. A net that leaves the spine over an instance can use only M7 there, since the
abstract blocks M1 to M6, and nets that stay low in the channels are long and resistive on M2
and M3. One such net, from a channel's slot field into its skid register, took 1,169 ps in a
single ``INVx1`` driving 544 ps of slew. The placement estimate, one average layer for every
wire, saw none of this. The stage therefore repairs against the routed parasitics
(``repair_design``, then ``repair_timing``, each followed by incremental global routing), as
ORFS does after its global route.

The congestion map below is the tool's routing congestion heat map. Over the instances it shows
full use, because the abstract leaves no capacity on M1 to M6 there. In the spine the use rises
towards the centre, where the arbiters and the release path sit.

.. image:: top_congestion.png

Why the routed top misses timing
--------------------------------

The worst routed paths are the request, grant and pop loops. The worst of all (-449 ps) runs from
``g_channel[11]``'s ``read_ptr`` through chains of wire buffers and the arbiter's OR trees to
``g_channel[10]``'s ``space_q``, and more than half of its 1,395 ps is buffered wire. The placer put many channel registers in the south
border next to their pins, more than 110 um below the spine, instead of in the spine above their
pins as the plan has them. The early drop analysis of the same placement points the same way:
every cell below 0.61 V on VDD sits in the south border (see the floorplan and grid record). The
next step is to keep the top's logic out of the border and the channels, so that the channel
registers stand in the spine.

A first try, on a scratch copy of this run, put hard placement blockages over the whole width of
the die below and above the spine. Global placement then ran, but detailed placement stopped with
``DPL-0036 Detailed placement failed`` on 191 cells: the port buffers that ``buffer_ports`` puts
at the south and north pins lie more than 100 um from the nearest free row. A band along those
edges must stay open for the port buffers. That run was not repeated for lack of time, so the
committed flow still places as recorded above.

Constraints
-----------

``make top-early`` runs sign-off's early checks on the synthesized netlist in the three modes
(func, func_off and scan_shift) at both corners::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  26 of 26 items passed, 60 s
           note: timed by set_max_delay alone, with no port budget: axi_aresetn, rst_n
   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  sdc          30 of 30 items passed, 62 s
   SIGNOFF PARTIAL rrm_top (not signed off): 4 passed

Checks seen to fail
-------------------

- The scan check was run on a copy of the grid database with one flop swapped to a
  negative-edge ``DFFLQNx1``, which has no scan twin. It stopped with ``not a scan flop:
  g_channel\[0\].u_channel.u_entries.data_0\[0\]$_DFF_P_ (DFFLQNx1_ASAP7_75t_L)`` and
  ``1 flops are not scan flops``.
- The grid checks stopped twice on real inputs, as the floorplan and grid record shows.

Not done
--------

- No clock tree is built yet, so every figure here has ideal clocks. The port budgets use
  ``at_mean_arrival``, which gives only the clock before the tree.
- Only the func mode at the slow corner is timed in the flow. func_off and scan_shift are checked
  by ``make top-early``.
- Hold is not repaired.
- ``repair_timing`` on routed parasitics is capped at 300 iterations, so the routed figures are
  not the best the flow can reach.
