The sixteenth pass of the top
=============================

The sixteenth pass builds the top from synthesis on the repaired RTL (f2a87a6: the abort word
owed by a full decoder port, the quiet time of ids freed by ``rst_n``) and on the partition as
rebuilt on this host (merger-signoff-12 state, ``merger_rebuild.rst``), with the flow of the
fifteenth pass (``top_pass15.rst``). Its figures come from the stage logs in
``build/rrm_top/logs`` and the reports in ``build/rrm_top/reports``.

Placement and clock tree
------------------------

::

   top-place-16: 43,164 placed cells, -16.5 ps, TNS -0.21 ns        (top-place-15: 43,206, +2.4 ps)
   cts: register clock at 312.0 ps, core clock at 757.8 ps, 17 delay buffers
   cts, after repair: ss setup -60.2 ps, hold 18.2 ps                (top-cts-15: -54.5 ps, 15.5 ps)
   cts, after repair: ff setup 125.3 ps, hold 5.6 ps                 (124.4 ps, 7.4 ps)
   cts, after repair: gate enables, ss setup -45.1 ps, 27 of 332 below zero
   [INFO RSZ-0032] Inserted 2666 hold buffers.                        (2,976)

The tree stage ended with 47,222 cells; ``split_clock_leaves`` gave the register clock's clone
seven leaves.

Global route (top-groute-16)
----------------------------

The stage ran on the database of top-cts-16, with the RTL and global route stage of f2a87a6,
which are unchanged at 24c0149, where it ran. It failed at its end on the overflow check::

   route, global: ss setup -142.3 ps, hold -9.7 ps                   (first route; top-groute-15: -138.4 ps, -4.5 ps)
   route, global: ff setup 131.3 ps, hold -16.1 ps                   (141.4 ps, -9.9 ps)
   first route: 19 overflows, 1,078,033 um                           (15)
   edge inputs: 936 nets in the border kept from timing repair
   [INFO RSZ-0094] Found 2707 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 142 buffers, 5 to split loads.
   [INFO RSZ-0046] Found 1193 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1021 hold buffers.                        (2)
   route, global, repaired on the first route: ss setup -58.0 ps, hold 15.0 ps   (-28.8 ps)
   route, global, repaired on the first route: ff setup 171.6 ps, hold 15.0 ps
   route, global, second route: ss setup -286.3 ps, hold -4.7 ps     (-14.8 ps, 13.7 ps)
   route, global, second route: ff setup 21.8 ps, hold -16.9 ps      (105.4 ps, -0.4 ps)
   tns max -101454.21                                                 (-230.84)
   global route overflow 5                                            (0)
   Total wirelength: 1177835 um                                       (1,101,309 um)
   [ERROR GUI-0070] global route leaves 5 overflows

The stage took 2 hours 8 minutes, about 1 hour 45 of it in the repair on the first route and 19
minutes in the second route.

What was read:

- The first route reads hold worse than the fifteenth pass's (-16.1 against -9.9 ps at FF), and
  the repair put in 1,021 hold buffers where the fifteenth pass put in 2. Of the design's 3,687
  hold buffers after the stage, 421 drive into the release arbiter (the partitions' outputs into
  the collection buffers), 190 into the crossbar and about 100 to 130 into each channel's
  entries (the edge inputs). The partition's final views are those of the rebuilt partition,
  whose outputs differ from the earlier host's; which of their arcs moved was not read.
- The second route, with those buffers in the spine, took 30 congestion iterations, ended with
  5 overflows and 99,802 um more wire than the first route (76,526 um more than the fifteenth
  pass's second route). Two of the overflows are on ``ch_data[168]``, whose port at x = 263.2 um
  on the south edge drives a hold buffer just above the south row at (262.5, 124.2 um): its route
  runs horizontally at x = 304 um inside ``u_merger_1``'s outline, where the capacity is 0,
  instead of straight up on M7. Two are on ``net17332``, whose pins all stand in the spine
  between x = 259.8 and 313.3 um, routed at y = 191.5 um inside ``u_merger_5``'s outline, also
  at a capacity of 0; one is in the spine at x = 299 um (19 nets on 18 tracks).
- The worst path after the second route, -286.3 ps at SS, runs from ``u_power_ctrl.iso_n_q``
  through a clamp of instance 6 (``g_inst[6].u_clamp.g_bit[141].u_and``, an AND2x2 that drives
  37.9 fF at 319 ps of slew, 116.4 ps, then 205.7 ps in the next buffer) into the error counter.
  It did not stand among the worst paths of the first route (-81.0 ps, ``u_slot_alloc`` into
  ``iso_n_q``), so its wire came with the second route.
- Next come the edge inputs again: ``ch_valid[4]``'s port drives 47.6 fF at 388.5 ps of slew
  (218.8 ps) to its first buffer, -183.8 ps into a channel clock gate's enable. The border nets
  are kept from timing repair, but the port still drives the wire across the row, as in the
  fifteenth pass (``top_pass15.rst``, last paragraph).

Where the hold buffers went. A session of its own (outside the repository) ran the stage's
steps up to the first route on the database of top-cts-16 and listed every endpoint with less
than the repair's 15 ps of hold slack::

   FF: 1,101 endpoints under 15 ps, 258 under 0, worst -16.2 ps (ch_data[71] to
       g_channel[2].u_channel.u_entries.data_1[7])
       from the channel input ports: ch_data 483 (196 under 0), ch_beat 129 (46), ch_slot 66 (3),
       ch_pass 43 (8), ch_last 12 (2)
       from registers: g_channel entries 116, crossbar 105 (3), collection buffers 74, port
       buffers 14, other registers and ports 59
   SS: 283 under 15 ps, 96 under 0, worst -9.7 ps, 262 of them from the channel input ports

Two thirds of the hold repair's work is therefore on the edge inputs, whose border nets are kept
from repair, so their buffers went onto the spine nets in front of the channel entries, in the
spine's crowded middle. A second session of the same steps listed setup at SS and hold at FF
for every endpoint that a channel input reaches (1,946): each of the 733 endpoints under the
hold margin has at least 212.6 ps of setup slack at SS at the first route (the least,
``ch_slot[37]`` into ``g_channel[9]``'s entries), so their hold delay can stand anywhere on
their path; the setup misses of the channel inputs (``ch_valid[4]`` above) are on endpoints
outside those 733, the worst of them the channel clock gates' enables.

The clock tree again on the signed-off partition (top-cts-17)
--------------------------------------------------------------

The partition's hold stage (merger-signoff-17) changed its timing views but not its abstract, so
``make top-cts`` on a1bc1cc reran the tree alone, on the stitched database of this pass; the
partition's insertion figures stayed at 342.1 ps (SS) and 197.2 ps (FF)::

   cts: register clock at 312.0 ps, core clock at 757.8 ps, 17 delay buffers
   [INFO RSZ-0032] Inserted 2665 hold buffers.
   cts, after repair: ss setup -60.2 ps, hold 18.2 ps
   cts, after repair: ff setup 125.3 ps, hold 5.1 ps
   cts, after repair: gate enables, ss setup -45.1 ps, 27 of 332 below zero

It took about 15 minutes and ended with 47,221 cells. Its first route reads as top-cts-16's did
(-142.6 ps at SS, FF hold -16.1 ps).

Hold delays at the spine edge (trials)
--------------------------------------

Two sessions on top-cts-17's database (outside the repository, 4 threads each) ran the global
route stage's steps to the first route, routed it again with 5 congestion iterations and then
ran the stage's hold repair alone (15 ps margin, border nets kept), one as it is and one after
putting BUFx2 stages, up to four, at the spine-edge buffer of each channel input whose hold slack
behind that buffer was under the margin (one stage for each 10 ps short)::

                                   as it is        with the delays
   delay buffers at the edge       0               586 at 354 ports
   before repair, SS setup         -142.0 ps       -147.4 ps
   before repair, SS hold          -8.8 ps         +0.7 ps
   before repair, FF hold          -15.4 ps        -4.5 ps
   endpoints for the hold repair   1,143           437
   hold buffers from the repair    972             420
   after repair, hold SS / FF      +15.1 / +15.0   +15.3 / +15.0 ps
   after repair, SS setup          -142.0 ps       -147.4 ps

A third session with a guard that keeps 50 ps of setup beyond the delay at each buffer left no
port out, and its figures before repair were the same. The delays cost 5.4 ps of setup at SS
before the setup repair; which path that is was not read. The global route stage puts these delays
in after its first route from 4ab2eed on; its steps to that point, run on top-cts-17's database,
gave the same 586 buffers and slacks. A whole run of the stage with them has not been made.

Not carried further: the global route stage failed, so the route, the final, the GDS and the
whole sign-off run of the repaired top have not been made. The next global route starts from
top-cts-17's database.
