Top floorplan and power grid
============================

The top's outline is computed from the partition's abstract. With the merger at W by H, the die
is (4W + 3 x 12 + 2 x 10) by (2H + 68 + 2 x 10) um: four instances a row with 12 um channels, a
10 um border and a 68 um spine. ``flow/scripts/top_floorplan.tcl`` places the instances by
number, south row 0 to 3 west to east facing north, north row 4 to 7 mirrored (MX).
``place_macro`` puts the instance pins on their tracks and can move an instance east by part of
a pitch, so each column is placed from the actual edge of the one west of it and stepped back
until its channel is no wider than 12 um.

============================ ========================= ==========================
Item                         First cut (plan)          Current views
============================ ========================= ==========================
Merger abstract              133 x 103 um              141.588 x 111.78 um
Die                          588 x 294 um              622.352 x 311.56 um
Aspect ratio                 2.00                      1.998
Channels                     12 um                     11.964 um
Spine                        68 um                     68 um (y 121.78 to 189.78)
West and east border         10 um                     9.984 and 10.124 um
Core (rows)                  die less 5.4 um           die less 5.4 um
============================ ========================= ==========================

The first cut was built with a stand-in abstract of 133 x 103 um in the scratch area, which gave
588 x 294 um exactly.

Pins
----

Channel ports are on the south edge on M7, one stretch a channel with channel 0 at the west end,
and the slot ports west of channel 0. Decoder port 0 is west of the centre of the north edge and
port 1 east of it, on M7. AXI4-Lite, the power handshake, clocks and resets are on the west edge
and scan on the east edge, on M6 within the spine's height. Every field of a channel or decoder
port is grouped by lane from the port's bit index, so the script holds no list of names.

Power grid
----------

The grid has three nets. ``VDD`` feeds the top's cells in the spine, channels and border, and
``VDD_SW`` the instances, through the M6 straps of their abstracts. ``VSS`` is shared.

- Always-on grid: M1 and M2 rails, M5 straps at 4.32 um, M6 at 8.64 um, and pairs of VDD and VSS
  straps on M7 (0.544 um), M8 and M9 (1.6 um) on a 10 um pitch. A ring of VDD and VSS on M8 and
  M9 in the border joins the spine's mesh at both ends.
- Switched grid: each instance gets its own pairs of VDD_SW and VSS straps on M7 to M9 over its
  outline, on the same die-wide tracks. The M7 straps land on the instance's M6 supply pins.
- Cut pitches follow the kit's notes: 0.078 um between M6 and M7, 0.114 um between M8 and M9.
- pdngen ends every grid's straps at its own edge, so VSS came out in pieces. The pieces of each
  VSS track on M7 to M9 are joined across the gap on their own layer (624 joins), which leaves
  VSS in one piece. VDD and VDD_SW stay cut at the region boundaries.

Bumps stand on a 50 um array centred on the die (12 by 6 on the current die). Over an instance
they alternate VDD_SW and VSS, over the spine VDD and VSS. Each bump feeds the M9 straps of its
net under its 16 um pad, and those pieces of strap are the net's pins. The map is written to
``build/rrm_top/3_bumps.csv`` for the drop analysis and for sign-off's power sources.

=========== ====== ==================================================
Net         Bumps  Where
=========== ====== ==================================================
VDD         12     spine
VDD_SW      24     three over each instance
VSS         36     everywhere, alternating with the other two
=========== ====== ==================================================

What failed on the way
----------------------

- With the array sized to fit the die less one pad, a 13th column put a bump at x = 611.2 um over
  the east edge of instance 3, where no VDD_SW strap lies under the pad. The stage stopped with
  ``bump at (611.1759999999999, 30.78) lands on no VDD_SW strap``. The array now takes as many
  50 um steps as fit in the die, which keeps every pad clear of the channels and edges.
- With every VDD_SW grid cut at its instance, VDD_SW was eight islands fed only through the
  package. ``check_power_grid`` stopped with ``PSM-0069 Check connectivity failed on VDD_SW``,
  and sign-off's grid check wants each supply net in one piece. The islands are now joined by
  single tracks: on M8 across each channel between neighbours of a row (6) and on M9 across the
  spine between the two instances of a column (4). On each such track the always-on strap gives
  way to VDD_SW. The track is the one farthest from any bump centre, so every bump keeps straps
  of its own net. All three nets then passed: ``PSM-0040 All shapes on net VDD_SW are connected``.

Early drop analysis
-------------------

``scripts/grid_early.tcl`` (``make top-grid``) runs a static analysis of each net with one source
a bump, spread over the bump's whole pad. Each instance is loaded at 1.25 W/mm2 over its outline
(19.8 mW, which covers its eight SRAMs at 1.5 mW), and the top's cells take their Liberty power
at the slow corner with every clock running and an input toggle rate of 0.2. Drop is counted
against 0.63 V. M8 and M9 take 0.4 ohm a square, as sign-off's drop check does.

On the placed top of run 3 (``build/rrm_top/reports/grid_early.rpt``):

=========== ====== =========== ========= ====================
Net         Bumps  Worst (mV)  Worst (%) At 1.25 x peak (%)
=========== ====== =========== ========= ====================
VDD         12     40.10       6.37      7.96
VDD_SW      24     4.26        0.68      0.85
VSS         36     5.06        0.80      1.00
=========== ====== =========== ========= ====================

VDD_SW and VSS are well inside the top's share. VDD is not: it misses 2.1% by a factor of three,
although the top's cells draw only 12.7 mW. All 4,074 cell pins below 0.61 V are in the south
border, where the placer put channel registers next to their pins (``g_channel[4]`` at 0.590 V,
y = 6.2 um). The border has no bump, and its VDD comes from the spine over the ring and the few
straps of the channels. Keeping the top's logic in the spine, as the plan intends, is the fix in
view (see the placement record). It has not been run through yet.

The limit for the top is 2.1% at the peak workload, the top's share of the 3% at 1.25 times
peak. These figures rest on an estimated instance power and the abstract's M6 pins, not on the
routed partition, so they are estimates.

Not checked
-----------

- The bump array fits the current outline. On the first cut of 588 um the same rule puts a
  column of bumps over a channel, so the array must be looked at again whenever the outline
  changes.
- Each VDD_SW bridge takes one always-on strap out of a channel or the spine. Its effect on VDD
  is inside the figures above, but no run without the bridges was analysed.
- Grid spacing and via rules are left to the deck at sign-off. No DRC was run on the grid.
