rrm_top integration notes
=========================

``rrm_top`` is a hard block of 622.352 um by 311.560 um in ASAP7. It holds the merger's top-level
logic on the always-on rail ``VDD`` and eight copies of the hardened partition ``rrm_merger`` on
the switched rail ``VDD_SW``, which a package switch outside the block drives. The core runs on
``clk`` at 1.0 GHz, the register file and the switch handshake on ``axi_aclk`` at 500 MHz. Ports,
registers and transfer rules are given in the interface specification, and the power controller's
sequences in the power sequencing note. These notes give what chip integration needs around them.

The block is not signed off. Every figure below names the run of the run table that gave it.
The release database is the route-only final of the thirteenth pass (``top-route-13``, signed in
``top-signoff-13``) on the partition of ``merger-signoff-10``; figures from the seventh pass
(``top-signoff-7``) are named as such where they were not measured again.
The top with the RTL repairs since that release has its own layout and whole sign-off run, the
closure stage's final of the eighteenth pass (``top-signoff-18b``, SIGNOFF FAIL: setup -114.5 ps
at SS and 365 slew pins, hold and outputs met), which is not a release; the README's status and
the pending list give its figures. The partition, built again from the same inputs for the
nineteenth pass, misses setup by 19.0 ps at 3 endpoints at SS (``merger-signoff-18``, SIGNOFF
FAIL). The tables below are those of the release.

Outline and pins
----------------

The outline follows from the partition's abstract (141.588 um by 111.78 um): four instances a row
with 12 um channels and a 10 um border, and a 68 um spine between the rows.

============================ ==================================================================
Item                         Value
============================ ==================================================================
die                          622.352 x 311.560 um, 193,900 um2 (limit 195,000 um2)
south row                    ``u_merger_0`` to ``u_merger_3``, west to east, orientation R0
spine                        y = 121.78 to 189.78 um, the top's logic
north row                    ``u_merger_4`` to ``u_merger_7``, west to east, orientation MX
channels                     11.964 um between the instances of a row (``top-place-5``)
signal routing               M2 to M7 (instances to M6)
power                        M8 and M9 meshes over the whole outline, bump pads on M9
============================ ==================================================================

All 1,287 signal pins sit on the die edge, each 0.032 um by 0.192 um on a routing track of its
layer. Positions are those of the final database of ``top-route-7``.

=========== ====== ================================================ ===== ====================
Edge        Layer  Ports                                            Pins  Position (um)
=========== ====== ================================================ ===== ====================
south       M7     ``slot_*``                                       11    x 158.5 to 165.8
south       M7     ``ch_*``, 52 a channel, channel 0 at the west    832   channel ``c`` at x
                                                                          167.4 + 18c to
                                                                          185.0 + 18c
north       M7     ``dec_*`` of port 0                              145   x 194.6 to 309.8
north       M7     ``dec_*`` of port 1                              145   x 312.6 to 427.8
west        M6     ``axi_*``, ``clk``, ``axi_aclk``, ``rst_n``,     112   y 124.6 to 187.5
                   ``axi_aresetn``, ``pwr_sw_req``, ``pwr_sw_ack``
east        M6     ``scan_*``                                       42    y 132.4 to 179.2
=========== ====== ================================================ ===== ====================

On the west edge ``clk`` is at y = 164.5 um, ``axi_aclk`` at 165.1, ``rst_n`` at 165.6,
``axi_aresetn`` at 166.2, ``pwr_sw_ack`` at 166.7 and ``pwr_sw_req`` at 167.3. Chip routing
should not cross the block, because its power mesh takes M8 and M9 over the whole outline and the
abstract blocks every layer that the layout uses.

Supply bumps and rails
----------------------

Three supply nets enter through a 50 um bump array, 12 columns by 6 rows, centred on the die.
Bump centres are at x = 36.18 + 50i um (i = 0 to 11) and y = 30.78 + 50j um (j = 0 to 5), each a
16 um pad on M9 that feeds the straps of its net under the whole pad. Rows 0, 1, 4 and 5 lie over
the instances and alternate ``VDD_SW`` and ``VSS``. Rows 2 and 3 lie over the spine and alternate
``VDD`` and ``VSS``. The border has no bump, and its ``VDD`` is a ring joined to the spine's mesh.
``VDD`` and ``VDD_SW`` are cut at the region boundaries, apart from ten single ``VDD_SW`` tracks
that join the eight instance grids, and ``VSS`` is in one piece. The feed points that the drop
analysis uses are in ``signoff/rrm_top_sources.toml``.

Both rails are at the same voltage, 0.63, 0.70 and 0.77 V at SS, TT and FF. The currents below
are the sign-off power of run ``top-signoff-7`` (TT, mode func, the top's workload) at 0.70 V,
with each partition counted at its own peak workload of 47.3 mW (``merger-signoff-7``).

=========== ===== =================== ========= ========= ========= ===========================
Rail        Bumps Load                Power     Current   Per bump  Static drop, 2.1% allowed
=========== ===== =================== ========= ========= ========= ===========================
``VDD_SW``  24    eight partitions    378.7 mW  541 mA    22.5 mA   1.82% (12.7 mV), passes
``VDD``     12    the top's cells     16.8 mW   24.0 mA   2.0 mA    1.23% (8.6 mV), passes
``VSS``     36    all                 395.5 mW  565 mA    15.7 mA   1.39% (9.8 mV), passes
=========== ===== =================== ========= ========= ========= ===========================

At 1.25 times these loads, the margin of the IR limit, ``VDD_SW`` carries 676 mA and ``VDD``
30 mA. The top's own full-load window in the idle-power check draws 21.5 mW on ``VDD`` (30.7 mA),
more than the sign-off workload, so ``VDD`` should be planned for that.

IR split. The limit is 3% static drop on each rail at 1.25 times peak power, which is 2.4% at the
peak. The drops of the two levels add, so the partition has 0.3% from its M6 pins to its cells and
SRAMs, and the top 2.1% from the bumps to the instance pins and its own cells. The partition
measures 0.21% at its peak (``merger-signoff-7``), so ``VDD_SW`` comes to 2.02% at the peak. The
analysis takes the bump feed points as ideal sources, so the package and the bumps themselves are
outside this budget. The drops in the table are those of ``top-signoff-13`` (399.0 mW in all
there); ``VDD`` fell from 5.33% in ``top-signoff-7`` once the edge inputs' buffers left the south
border rows.

Switched rail and power handshake
---------------------------------

``VDD_SW`` feeds all eight partitions through one package switch. The UPF (``upf/rrm_top.upf``)
gives ``PD_TOP`` on ``VDD`` and ``PD_MERGER`` on ``VDD_SW``, the switch as the supply port
``VDD_SW`` with ``ON`` and ``OFF`` states, the power states ``ALL_ON`` and ``MERGER_OFF``, and the
isolation strategy ``ISO_MERGER`` on the parent side, clamp value 0, enable ``clamp_iso_n`` active
low. The strategy names the 1,152 ``AND2x2_ASAP7_75t_R`` clamps of the RTL, 144 a partition, one
for each instance output bit. No level shifter is needed.

The switch sees two pins, both on ``axi_aclk``:

============== === ==========================================================================
Port           Dir What the switch must do
============== === ==========================================================================
``pwr_sw_req`` out Turn ``VDD_SW`` on while high and off while low. It is a register of the
                   power controller behind an OR gate with ``scan_mode``, so it is high for the
                   whole of scan test.
``pwr_sw_ack`` in  Rise only once ``VDD_SW`` is good and fall as soon as it is not. It is
                   asynchronous to the block and passes a two-flop synchronizer.
============== === ==========================================================================

The handshake rules, each from the power controller's RTL:

- The request rises only after the acknowledge has been seen low, so an acknowledge left high
  from an earlier power-up is never taken as an answer.
- The acknowledge must rise within ``PWR_ACK_TIMEOUT`` cycles of ``axi_aclk`` (reset value 1,024,
  2.05 us, at most 2^20 - 1). Otherwise the request is dropped and the attempt fails.
- After it rises, the controller waits ``PWR_SETTLE`` cycles (reset value 16, 32 ns) and then
  opens the instances' clocks with their reset held. The switch must hold the rail good from the
  rising acknowledge on.
- The request falls at the same edge as isolation comes on, so the clamps hold before the rail
  can fall. The controller then waits, with no time-out, for the acknowledge to fall before it
  accepts a new power-up.
- An acknowledge that falls while the instances are on, or during power-up after it was seen
  high, is an abort.
  Isolation comes on at the third ``axi_aclk`` edge after the pin falls, 4 to 6 ns later, so the
  switch should lower the acknowledge at least 6 ns before ``VDD_SW`` leaves its good range.

The state sequence, its times and the grant hold that follows an abort are in the power
sequencing note. The UPF is not judged by the sign-off command. We check isolation ourselves with
the clamp check on the final netlist and the four-state simulation with the instances' outputs
unknown while the acknowledge is low.

Clocks
------

Both clocks enter on the west edge and are timed as one synchronous family.

============== ============ ============= ============== ======================================
Clock          Period       Uncertainty   Scan shift     Mean arrival at the registers,
                            setup, hold                  SS / TT / FF (``top-signoff-7``)
============== ============ ============= ============== ======================================
``clk``        1.0 ns       30 ps, 8 ps   10 ns          711 / 540 / 441 ps
``axi_aclk``   2.0 ns       60 ps, 8 ps   10 ns          702 / 520 / 412 ps
============== ============ ============= ============== ======================================

``axi_aclk`` is ``clk`` divided by two outside the block. At the pins its rising edges must fall on
every second rising edge of ``clk``: the SDC gives both clocks their first rising edge at 0 ns at
their ports, and the paths between the two domains are timed at 1.0 ns with no exception and no
synchronizer. The block's own trees bring ``axi_aclk`` to the core clock's insertion delay, to
within 9 ps at SS, 20 ps at TT and 29 ps at FF, early. The SDC holds no allowance for skew
between the two pins, so any skew that the chip delivers there comes out of its own clock budget.
The falling edge of ``axi_aclk`` is not used. ``clk`` is timed at 50% duty cycle, since the clock
gates use its low phase.

In scan shift both clocks run at 10 ns with their rising edges aligned. Clock skew at the
registers is 62.5 ps and skew at the port registers 35.8 ps (``top-signoff-7``).

Port budgets
------------

The budgets are the locked limits of the top and stand in the SDC of each mode
(``constraints/rrm_top_func.sdc``, ``rrm_top_func_off.sdc``, ``rrm_top_scan_shift.sdc``). Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF. The delays are the
chip's share of each path, counted from the mean clock arrival at the block's registers (table
above), not from the clock pin. The minimum delay is 0 for every port, so the chip may deliver an
input as early as that arrival.

=============== ======================================== ============== ======== ======= =======
Interface       Ports                                    Clock          Input    Output  Shift
=============== ======================================== ============== ======== ======= =======
channel ingress ``ch_valid``, ``ch_data``, ``ch_slot``,  ``clk``        400 ps   400 ps  4.0 ns
                ``ch_pass``, ``ch_beat``, ``ch_last``
                in, ``ch_ready`` out
slot requests   ``slot_req_valid``, ``slot_req_passes``  ``clk``        450 ps   450 ps  4.0 ns
                in, ``slot_req_ready``,
                ``slot_gnt_valid``, ``slot_gnt_id`` out
decoder ports   ``dec_ready`` in, ``dec_valid``,         ``clk``        500 ps   500 ps  4.0 ns
                ``dec_data``, ``dec_slot``,
                ``dec_word``, ``dec_last``,
                ``dec_abort`` out
test            ``scan_en``, ``scan_mode``, ``scan_in``  ``clk``        400 ps   400 ps  4.0 ns
                in, ``scan_out`` out
AXI4-Lite and   ``axi_*``, ``pwr_sw_ack`` in,            ``axi_aclk``   800 ps   800 ps  4.0 ns
power           ``axi_*``, ``pwr_sw_req`` out
=============== ======================================== ============== ======== ======= =======

``rst_n`` and ``axi_aresetn`` are asynchronous. Each is held to 1.0 ns and 2.0 ns of wire from
its pin to the first stage of its synchronizer (4.0 ns in shift), with no hold check.
``pwr_sw_ack`` is timed on ``axi_aclk`` like the AXI inputs, but the switch may drive it at any
time, since it passes a synchronizer. The block does not yet meet these budgets everywhere (open
items).

Scan and test modes
-------------------

The block has full scan with synchronous resets. ``scan_mode`` is held high for the whole of scan
test and ``scan_en`` selects shift. With ``scan_mode`` high the clamps are transparent, every
root clock gate and every activity gate of the top is open, ``pwr_sw_req`` is high, and
``scan_in[15:0]`` reach the instances. Outside scan mode ``scan_in[15:0]`` are cut off and
``scan_out[15:0]`` are held low. ``scan_out[19:16]`` follow the last flop of each top chain in
every mode. The tester must hold ``pwr_sw_ack`` high before ``scan_mode`` rises.

============== ==================== ============ ============ ========= =============
Chain          Ports                Level        Clock        Flops     Output
============== ==================== ============ ============ ========= =============
``2i``         ``scan_*[2i]``       ``u_merger`` ``clk``,     1,613     inverted
                                    ``_i``       root gate
``2i + 1``     ``scan_*[2i+1]``     ``u_merger`` ``clk``,     1,612     true
                                    ``_i``       root gate
16             ``scan_*[16]``       top          ``axi_aclk`` 276       true
17             ``scan_*[17]``       top          ``clk``      2,258     true
18             ``scan_*[18]``       top          ``clk``      2,259     inverted
19             ``scan_*[19]``       top          ``clk``      2,259     inverted
============== ==================== ============ ============ ========= =============

Each chain stays within one supply and one clock. The scan flop (``SDFH``) has only ``QN``, so a
chain of ``L`` flops returns its input ``L`` edges later, inverted when ``L`` is odd. The counts
are those of the seventh pass's stitching and the partition's, and the shift simulation of the
final netlists passed through all twenty chains. The four flops of the two reset synchronizers and
the clock gate latches are the only storage outside the chains.

Three modes are constrained: ``func`` (``scan_mode`` and ``scan_en`` low), ``func_off`` (as func,
with isolation on and the root gates closed, timing the top without the instances) and
``scan_shift`` (both high, 10 ns). Capture with ``scan_mode`` high and ``scan_en`` low has no SDC
of its own, and no test patterns are part of the hand-off.

Resets
------

Both resets are active low and asynchronous to the block. Each passes a two-flop
``rrm_reset_sync`` in its own domain, and every flop behind it resets synchronously, so the clock
must run while a reset is held. The domains reset apart, as the interface specification gives in
full.

================= ============ =========================================== ===================
Reset             Domain       Resets                                      Kept
================= ============ =========================================== ===================
``rst_n``         ``clk``      slots (freed without a count), channel,     registers,
                               crossbar, collection and decoder buffers,   increment table,
                               event counters, the instances; sets the     power state
                               grant hold
``axi_aresetn``   ``axi_aclk`` registers, increment table, power           core state and
                               controller (to ``OFF``, with isolation on   event counters
                               and ``pwr_sw_req`` low); an abort if the
                               instances were on
================= ============ =========================================== ===================

The internal reset starts at the second rising edge of the domain's clock after the pin falls and
ends at the second after it rises. Meanwhile ``ch_ready``, ``slot_req_ready``, ``slot_gnt_valid``
and ``dec_valid`` are low for ``rst_n``, and the AXI ready and valid outputs for ``axi_aresetn``.
The first cycle after the internal reset ends accepts transfers again.

Two rules bind the chip:

- The block sends no abort word on ``rst_n``, so the LDPC decoder must be reset with ``rst_n``,
  and the flash sequencer reset or stopped with it.
- After ``rst_n`` or an abort no slot is granted until firmware writes ``RESUME``, having stopped
  the sequencer's old passes. This includes the first power-up after power-on.

Hand-off
--------

``make handoff`` collects the views of both levels from the final databases, with a manifest that
names the run and the commit of each.

=================== =========================================== ============================
View                ``rrm_top``                                 ``rrm_merger``
=================== =========================================== ============================
GDS                 the top with the eight partitions merged    the partition
LEF abstract        yes                                         yes
Liberty             SS, TT and FF                               SS, TT and FF
netlist             final                                       final
SPEF                SS, TT and FF                               SS, TT and FF
SDC                 ``func``, ``func_off``, ``scan_shift``      ``func``, ``scan_shift``
UPF                 ``upf/rrm_top.upf``                         (covered by the top's)
manifest            run and commit of every view
=================== =========================================== ============================

Points to note in these views:

- The SRAM (``fakeram_256x64``) is the kit's abstract with no layout, so its cell is empty in both
  GDS files and must be replaced with the foundry macro. Its timing view is typical only, so
  figures on SRAM paths are estimates, with a 10% derate.
- ASAP7 has one extraction set, so the three SPEF files of a level carry the same parasitics
  (182.2 pF of wire in the top at every corner, ``top-signoff-7``).
- Each Liberty view is written in a session of its own corner, from the functional SDC without
  its driving cell. The top's view is a model of the route-only final database, so its arcs carry
  the misses listed below.
- The partition's budgets at its own ports are the project's, not locked limits.

Known limitations and open items
--------------------------------

The partition is signed off (``merger-signoff-10``). The top is not: its last whole run,
``top-signoff-13``, is SIGNOFF FAIL, and its final database is the route alone, since both ECOs
on it came out worse (``runs/top_pass13.rst``).

=============================== ======================================================= ===================
Item                            Figure                                                  Run
=============================== ======================================================= ===================
setup                           -100.5 ps at 299 of 14,920 endpoints at SS in func      ``top-signoff-13``
                                (``ch_valid[15]`` to its channel's clock gate enable),
                                -102.9 ps in func_off; outputs met
hold                            -19.7 ps at SS on 2 channel data inputs, -23.0 ps at FF ``top-signoff-13``
                                on 218 edge input paths
slew                            477 pins over 320 ps at SS, worst 728.4 ps at a hold    ``top-signoff-13``
                                buffer on an edge input chain
clock slew                      168.0 ps against 60 ps at TT on 150 clock pins          ``top-signoff-13``
clock crossing                  no bound on clk to axi_aclk into the scan input of      ``top-signoff-13``
                                ``u_power_ctrl.iso_n_q`` in func and func_off; the
                                hand-off's SDC bounds the top's scan inputs, and the
                                constraint checks alone then pass (top-crossings-13)
flat timing across the levels   setup -68.9 ps and hold -54.6 ps at SS in func, hold    ``top-signoff-13``
                                -36.7 ps at FF
idle power of the top alone     28.27% of its full load against 15% (the design's total ``top-signoff-13``
                                5.31% passes)
=============================== ======================================================= ===================

Open items of the integration itself:

- No allowance has been derived for skew between the ``clk`` and ``axi_aclk`` pins.
- Capture in scan is not constrained, and no test patterns exist.
- The UPF is checked by no tool, only by the clamp check and the four-state simulation.
- The package and bump resistance are not in the drop figures.
- The SRAM is the kit's abstract, with an empty layout and a typical-only timing view.

The cell count (196,996 placed against the requirement's estimate of about 169,000) is no fault
of the design. The plan gives the count by unit.
