Merger closure: floorplan to a clean routed database and sign-off
=================================================================

The whole sign-off run of the partition (run ``merger-final-1``) failed on routing, hold at FF,
clock pin slew at TT, signal slew at SS and static drop, and had no record row. We mended each at
its cause and ran the chain again from the floorplan (``make merger-place``, then every stage to
GDS, the final views and ``make merger-signoff``). The RTL is that of the last run, since the
read-add-write hazard reported against ``rrm_rmw_pipe`` needed no change. The back end now runs on
6 threads.

Routing: the stacked SRAM rows
------------------------------

The four markers sat where the two SRAM rows met::

   violation type: Metal Spacing
        srcs: inst:u_sram_2_lo.u_macro net:u_sram_0_lo.rdata\[0\]
        bbox = (17.2360, 42.5400) - (17.2600, 42.5880) on Layer M4

The lowest pin of the SRAM (``rd_out[0]``) is 48 nm above its edge, and the SRAM's M4 obstruction
is a wide shape, which the spacing table holds 72 nm away from any other M4. With the upper row
standing on the lower one, the pin was 48 nm from the obstruction below, and no route could
mend that. The floorplan now puts the upper row one M4 pitch (48 nm) higher, which gives 96 nm
and keeps the SRAM pins on the moved M4 tracks.

``scripts/check_floorplan.tcl`` now also checks that the rows stand at least one M4 pitch
apart, and allows the gap on top of the 84 um band. On the old placed database it failed as it
must::

   FAIL SRAM rows stand 0.000 um apart, less than 0.048 um
   Error: check_floorplan.tcl, 190 check_floorplan: 1 failures

The known-bad case still fails with its three faults, and the new placement passes.

Detailed routing now ends by itself. The 12-pass cap is gone, and the stage stops with an error
if the router's report holds any marker (seen to fail on the old report with its 4 markers).

Clock pin slew and the drop at the row ends
-------------------------------------------

Both misses came from the tree builder's handling of the SRAMs between the two logic columns.
Its gated trees (13 clock gates) are H-trees whose branch points fell on the SRAMs, and the
tree builder moved each such buffer to the nearest row end, next to the SRAM halo. In the last
run the leaf buffer of ``u_rmw_pipe.g_pair[2].post_clk`` stood at (52, 53) with its six registers
at x = 97 to 101, which gave the 240 ps::

   Net clknet_4_9__leaf_u_rmw_pipe.g_pair[2].post_clk
    Wire capacitance: 35.9-35.9
    clkbuf_4_9__f_u_rmw_pipe.g_pair[2].post_clk/Y output (BUFx12_ASAP7_75t_L) (52, 53)

Of 380 clock buffers that drive registers, 34 stood more than 30 um from the middle of their
registers. Two such ``BUFx12`` shared the VSS rail at y = 52.92 um at the east end of the west
column, and that rail ran 2.5 um past its last M5 strap. That was the 4.09 mV (0.58%) on VSS. Without those buffers the worst point was still an SRAM
clock buffer at a row end (2.32 mV), so the grid needed mending too.

We made three changes:

- The clock tree stage puts every leaf buffer that stands more than 10 um from the middle of its
  registers back there, with the tree's dummy loads (44 buffers moved).
- Sink clusters are held to 20 um across (``-sink_clustering_max_diameter 20``), where the tree
  builder chose 50 um. It still formed a few clusters with registers on both sides of the SRAMs
  (8 pins up to 178 ps in run ``merger-closure-2``), so the ECO stage gives registers more than
  30 um from their clock driver a ``BUFx4`` of their own (12 buffers, 19 registers).
- The M5 straps move 0.2 um west (offset 0.1 um), which puts a VSS strap at the east end of both
  logic columns, and a VDD strap is added beside it in each column. The rails now end within
  0.3 um of a strap of their net at every column end.

Signal slew
-----------

The 27 pins over 320 ps at SS lay on long nets whose extracted slew was up to 9% above the
global-route estimate. The route stage now repairs slew with a 15% margin, and the ECO stage
repairs it again after routing. There, ``repair_design`` on the extracted parasitics alone falls
back to wire load models (``EST-0027``), and on placement parasitics it found nothing, while two
nets that cross the SRAMs (a ``BUFx10`` with 20 loads spread over 70 um, a ``BUFx5`` over 107 um)
stood at 345 ps. Cutting every net at 60 um in the ECO (``-max_wire_length 60``, run
``merger-closure-3``) put 459 buffers on 454 nets, many of them pushed off the SRAMs far from
their nets, and setup fell to -502.6 ps at SS. That setting was taken out again.

Hold and the ECO stage
----------------------

The ECO stage had read the routed database, extracted it and then repaired and routed in the
same session. Extraction changes the wires it has read (the router's patches are dropped), and
the router then reported degenerate segments (``Error2: bp.y() >= ep.y()``) and 789,215 markers
with 3,405 nets broken. The guides were all there (220,263 read). The stage now reads the SPEF
that ``merger_extract.tcl`` writes in a session of its own, repairs hold with 10 ps to spare
(flat timing at the top reads hold inside the block 4 to 6 ps worse), and routes the changed
nets with no pass cap. The route stage repairs hold with 15 ps to spare.

Runs
----

All runs below are at ``BUF_DEPTH`` 7 on the RTL of the last run, on 6 threads.

================= =============================================== ========= ========= =======
Run               Change                                          Setup SS  Hold FF   Time
================= =============================================== ========= ========= =======
merger-closure-1  row gap, grid, leaf buffers moved; to route     +15.8     -5.7      39 min
merger-closure-2  20 um sink clusters; ECO, final, sign-off       +10.9     +10.7     59 min
merger-closure-3  ECO with clock sink buffers and 60 um nets      -502.6    -244.5    32 min
merger-closure-4  ECO with clock sink buffers only; sign-off      +7.7      -2.8      26 min
merger-closure-5  ECO on extracted parasitics, band buffers; s-o  +13.3     +9.6      29 min
================= =============================================== ========= ========= =======

Slack is in ps on extracted parasitics. Run 1 was judged by our own timing of the extracted
route, and runs 2 and 4 by sign-off. The times are for the stages that each run repeated
(placement to route, clock tree to GDS, ECO to GDS, ECO to sign-off). Sign-off itself took
7 minutes 40 seconds on 6 jobs.

Sign-off
--------

``make merger-signoff`` after run 4 ended ``SIGNOFF FAIL``. Against run ``merger-final-1``:

================== ============================================ ==========================================
Check              merger-final-1                               merger-closure-4
================== ============================================ ==========================================
routing            4 M4 spacing markers                         0 markers
hold at FF         -2.9 ps, 1 endpoint                          -2.8 ps, 2 endpoints
clock pin slew TT  240 ps, 62 of 3,225 pins                     38.6 ps (run 2: 177.7 ps, 8 pins)
signal slew SS     27 pins, worst 348.5 ps                      57 pins, worst 446.9 ps (run 2: 12, 345.1)
IR drop            VDD 0.43%, VSS 0.58%                         VDD 0.18%, VSS 0.21%                    
setup at SS        +22.6 ps                                     +7.7 ps
================== ============================================ ==========================================

Figures in parentheses come from the sign-off run after run 2. The drop
points are now the clock buffers at the west ends of the east column::

   drop/VDD pass 0.17714 % (at most 0.3), 1.24 mV at clkbuf_3_3_0_u_drain.capture_clk (90.018, 36.99)
   drop/VSS pass 0.21157 % (at most 0.3), 1.48 mV at clkbuf_3_2_0_u_rmw_pipe.g_pair[1].capture_clk (90.018, 34.56)

The hold miss of run 4 is a shift path into a register that the ECO moved onto its own clock
buffer. Its clock now arrives 140 ps after that of the register before it on the chain, and the
ECO's hold repair saw the new clock net only by estimate::

   156.8  156.8   clock network delay (propagated)   (u_rmw_pipe.g_pair[2].post_value[122])
   297.3  297.3   clock network delay (propagated)   (u_rmw_pipe.g_pair[2].post_value[118])
                   -2.8   slack (VIOLATED)

The signal slew misses of run 4 are again nets from placement buffers on one side of the SRAMs
to loads on the other, such as ``place2914`` (``BUFx3`` at x = 51 um) with 16 loads at x = 96 to
100 um. The ECO's rerouting made them longer than in run 2.

Run 5: the ECO on extracted parasitics
--------------------------------------

Run 5 repeats the ECO on the route of run 4 with four changes, each from a miss of run 4:

- Each clock sink buffer stands where the routed net reached the register nearest to it, and in a
  copy of the extracted parasitics (``5_4_eco_input.spef``) its input takes over that register's
  node. In run 4 the buffers' inputs had no wire at all, and hold repair saw the far registers'
  clock up to 73 ps early at FF.
- Nets over the slew limit whose far loads lie beyond the SRAMs get a ``BUFx12f`` in the band
  above the SRAMs, halfway across, for those loads (eight nets, 61 loads).
- ``repair_design`` runs on the extracted parasitics, with placement estimates only for the nets
  that it changes, and hold is repaired with 15 ps to spare (10 before).
- Cells that the ECO neither added nor resized are locked while the new ones are legalised, so
  that only the nets of changed cells are routed again (551 in run 5).

From the stage's log::

   eco, routed: ss setup 8.7 ps, hold -38.4 ps
   eco, routed: ff setup 346.6 ps, hold -8.0 ps
   [INFO RSZ-0038] Inserted 23 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 235 hold buffers.
   eco, after repair: ss setup 9.8 ps, hold 15.4 ps
   eco, after repair: ff setup 346.7 ps, hold 15.0 ps
   eco: 551 nets to route again
   route: no router markers
   final: ss setup 13.3 ps, hold 13.7 ps
   final: ff setup 348.5 ps, hold 9.6 ps

The whole sign-off run on it is merger-signoff-6 (runs/merger_signoff.rst): hold passes at every
corner, and one pin is left over the slew limit, at 323.3 ps. The partition's insertion delay
is 345.8 ps at SS and 199.9 ps at FF, against 345.7 and 199.7 ps in run 4, and its abstract is
unchanged, so the top reads the new views from its clock tree on.

Not done or not checked
-----------------------

- One pin misses the slew limit by 3.3 ps (merger-signoff-6). The band buffers were placed only
  for nets already over the limit.
- The clock sink split still belongs in the clock tree stage, ahead of its timing repair, and the
  long nets need buffering at the column edges during placement; both are done by the ECO on the
  routed database instead.
- The route stage takes 932 hold buffers at global route, after 876 at the clock tree (751 and
  438 in ``merger-final-1``). Register insertion delay at SS spreads from 294 to 456 ps, against
  277 to 365 ps before.
