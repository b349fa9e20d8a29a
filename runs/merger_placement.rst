Merger placement: outline, port buffers and repair margin
=========================================================

The partition is placed by our own stages (``make -f flow/merger.mk merger-place``): floorplan,
power grid, scan flop swap and placement, each on the database of the one before. All timing
below is at SS (0.63 V, 100 C) with ideal clocks, 5% derates on cells and nets, 10% on the
SRAMs, 30 ps of setup uncertainty, and ``scan_en`` left free so that its paths are timed too.

Outline
-------

The floorplan sizes the core from the synthesized cell area, the area the scan twins add, a
growth factor for taps and repair, and the SRAMs, at 54% utilization with ``W = H + 30 um``.
A 0.54 um margin round the core gives the die. At the current RTL (``BUF_DEPTH`` 7)::

   outline: cells 2452.9 um2, scan twins 235.1 um2, SRAMs 5617.9 um2, core 140.724 x 110.700 um

The die is 141.804 by 111.780 um. The SRAMs fill the southern 84 um in two rows of four, each
pair's SRAMs (MY west, R0 east) facing a 36.9 um logic column, and the band of 26.7 um along the
north edge holds the FIFOs, the scheduler and all 206 signal pins on M5.

The first growth factor, 1.10, gave 52.7% once placed. The cells grew by 2.7% from synthesis to
placement (taps, endcaps, port and repair buffers), so the factor is now 1.04, which gives
53.7%.

Runs
----

====== ========== ================================== ======== ========= ====== ===============
Run    BUF_DEPTH  Change                             Util     WNS (ps)  TNS    Placed cells
====== ========== ================================== ======== ========= ====== ===============
1      8          first run, growth 1.10             52.7%    +14.2     0      not kept
2      8          port buffers, fanout limit 24,     53.6%    +130.7    0      20,379
                  growth 1.04
3      7          RTL revision                       53.7%    +12.8     0      19,344
4      7          repair to 40 ps of margin          53.7%    +64.0     0      19,344
====== ========== ================================== ======== ========= ====== ===============

Placed cells exclude the 8 SRAMs and about 2,000 taps and endcaps. Run 4 has 1,717 buffers,
3,225 scan flops and 1,517 SLVT cells (7.8%). A rebuild of run 4 from synthesis on
gave the same slack and area, and a make right after it ran nothing.

The pins, placed after the first pass, came out with the ingress pins (``in_*``) between 12.7
and 49.4 um from the west corner, the release pins (``rel_*``) between 20.4 and 122.1 um, and
``clk`` at 121.2 um.

Run 1: the scan enable
~~~~~~~~~~~~~~~~~~~~~~

Before timing repair the worst endpoints were the scan flops' SE pins::

   0* | ... | -855.006 | -1605.0 | -998432.5 | 2379 | u_rmw_pipe.g_pair\[0\].read_value\[53\]$_DFFE_PP_/SE

``scan_en`` drives 3,400 SE pins straight from its port. The port net got no repair, and timing
repair then grew it into a chain of 15 buffers (580 ps from the port to the last SE pin), which
left 14 ps. We now run ``buffer_ports`` before placement, which also gives every switching port
its own buffer as sign-off asks, and set a fanout limit of 24 in the flow only, so that repair
builds a tree. Run 2 met timing with 131 ps to spare and no setup repair at all.

Runs 3 and 4: the ingress FIFO write enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL revision with ``BUF_DEPTH`` 7 moved the worst path to the ingress FIFO (run 3, 12.8 ps).
Repairing to a 40 ps margin, which the clock tree's skew will take back, cost three resized
cells and gave 64 ps. The worst path of run 4, 16 cells::

   0.0   u_bank_sched.add_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
 112.3   u_bank_sched.add_valid$_SDFF_PN0_/QN   fanout 14
 296.1   _19444_/Y (NAND2x2_ASAP7_75t_R)        fanout 15
 510.6   _19879_/Y (OA31x2_ASAP7_75t_SL)        fanout 19
 638.1   _20947_/Y (OR4x2_ASAP7_75t_SL)         fanout 17
 736.2   fanout3393/Y (BUFx2_ASAP7_75t_L)       fanout 18
 811.2   fanout3392/Y (BUFx2_ASAP7_75t_SL)      fanout 24
 882.9   u_ingress_fifo.store[2][39]$_DFFE_PP_/D
 946.8   data required time
  64.0   slack (MET)

The scheduler's issue decision (``head_pop``) decides ``head_from_input``, and through
``store_push`` the load enable of every store entry (318 flops), so the last 250 ps are the
enable's fanout tree. Writing ``store[write_ptr]`` on every push, with only the pointer and the
count depending on ``head_from_input``, would take the tree off this path. Other path groups of
run 4:

=================================================== ===================================== =========
Start                                               End                                   Slack
=================================================== ===================================== =========
``u_sram_1_lo.u_macro`` (read, 240 ps clock to Q)    ``u_drain.capture_reg[46]``           +459.7 ps
``rel_ready`` (250 ps input budget)                  ``u_release_fifo.store[0][81]``       +127.4 ps
``u_release_fifo.head_word[47]``                     ``rel_data[47]`` (250 ps budget)      +514.2 ps
=================================================== ===================================== =========

Run 5: the store write enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL now writes the store entry at ``write_ptr`` on every push, and only the pointer and the
count follow ``head_from_input``. The beat that goes straight to the head writes an entry that is
empty and stays unclaimed, so nothing changes at the ports (all twelve bench runs pass). The issue
decision left the 318 load enables, and the worst path moved to the release buffer, from the
``rel_ready`` budget::

   250.0   rel_ready (in), input external delay
   559.6   place2031/Y (BUFx2_ASAP7_75t_L)      fanout 16
   805.2   u_release_fifo.store[3][22]$_DFFE_PP_/SI
   970.0   data required time
   worst slack max 137.8

====== ========================= ========= ============== =============
Run    Worst path                WNS (ps)  Placed cells   SLVT
====== ========================= ========= ============== =============
4      issue -> store enables    +64.0     19,344         1,517 (7.8%)
5      rel_ready -> store SI     +137.8    19,227         1,070 (5.6%)
====== ========================= ========= ============== =============

The path ends on the SI pin, which the scan swap ties to the flop's own D until the chains are
stitched, so it is the D path seen twice.

Flow checks
-----------

The flow stops on the faults it must catch, each seen once:

- Unconnected supply. The first power grid put the bottom rail on the die's edge, and pdngen
  dropped its vias (PDN-0195). ``check_power_grid`` then stopped the stage::

     [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2_1629/VSS at location (43.740um, 0.000um).
     [ERROR PSM-0069] Check connectivity failed on VSS.

  The 0.54 um margin between core and die keeps the edge rails' vias.
- A constraint that matches nothing. A copy of the SDC with a bogus port stopped the SDC read::

     [WARNING STA-0366] port 'in_bogus' not found.
     constraint matches nothing: [WARNING STA-0366] port 'in_bogus' not found.

- An unconstrained endpoint. A copy without the ``rel_ready`` and ``in_ready`` delays stopped the
  check ahead of placement::

     Warning: There is 1 input port missing set_input_delay.
     Warning: There is 1 output port missing set_output_delay.
     Warning: There is 1 unconstrained endpoint.
     timing setup is not clean

- An illegal macro. The floorplan checks every macro for core, grid, status and overlap, and
  ``check_placement`` checks all cells after legalization. One SRAM moved 5 um into its
  neighbour on the floorplan database gave::

     illegal macro: u_sram_0_hi.u_macro overlaps u_sram_1_lo.u_macro
     Error: 1 macro placement faults

``signoff run signoff/rrm_merger.toml --early build/rrm_merger/5_place.odb`` on run 4 passed
lock, placement (taps), constrained, exceptions and sdc (SIGNOFF PARTIAL, 14,394 timed endpoints).

Estimates and what was not checked
----------------------------------

- No clock tree, hold, routing or extraction yet. The slacks above are with ideal clocks and
  placement parasitics, and the SRAM has only a typical view, so they are estimates.
- Shift mode: with ``scan_mode`` and ``scan_en`` held at 1, OpenSTA passes no edge through the
  clock gates, so 651 endpoints behind them are unclocked there (hold was +34.8 ps on the rest).
  The flow times shift paths from the functional SDC with ``scan_en`` free, and sign-off times the
  gated registers.
- Static drop of the grid (M5 and M6 straps at 2.7 um, half the kit's pitch), from the run 4
  database at an activity of 0.2 with 1.5 mW for each SRAM, fed at the M6 pins: 0.85% on VDD
  and 0.73% on VSS. The worst node is the release FIFO's clock gate, which drives 973 clock
  pins with no tree yet, and only 23 cells around it see more than 0.3%. Of the other cells,
  21,141 see under 0.05%, and the SRAMs 0.13%. The limit of 0.3% is judged after the clock
  tree.
- The views in ``build/rrm_merger/views`` come from this placed database with ideal clocks, for
  the top to start with.
