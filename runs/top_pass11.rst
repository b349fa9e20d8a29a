Eleventh to thirteenth passes
=============================

The tenth pass's clock tree ended at -110.8 ps at SS (top-cts-10), with 145 of 368 clock gate
enables below zero. These passes take the causes that its paths and its clock tree showed, one
class at a time, and judge each at the clock tree. The partition is merger-signoff-10 throughout
(SIGNOFF PASS); only the top changes. Each pass ran in a build folder of its own.

Causes found on top-cts-10
--------------------------

- Gate enables from ``u_power_ctrl.iso_n_q`` to the collection buffers, -105.9 ps: the
  consumer's pop opened the collection buffers' and crossbar output registers' gates, and a
  gate's clock pin arrives about 40 ps before its registers', with 55 ps of setup. Fix: the gates
  open on a push or a waiting word, and the pop selects the head entry's next word (1e7ea4a).
- ``scan_in[16]`` to ``u_inc_table.table_q[59]``, -110.8 ps, and ``axi_awvalid`` to the table,
  -41.5 ps: the tree builder cloned the register clock's root for the 128 increment table
  registers and hung the clone in front of the chain that brings ``axi_aclk`` to the core clock,
  so those registers clocked at 232 ps against 762 ps. Fix: each clone gets its own chain and
  hangs behind the root's (1e7ea4a, 2dc393c).
- ``u_slot_alloc.gnt_id_q[0]`` to ``iso_n_q``, -57.1 ps: the power controller's drain check took
  the OR of the taken word through the grant decode. Fix: ``slots_free`` is written as no slot
  busy and no grant valid, which is the same function (1e7ea4a).
- Decoder outputs behind the read pointer's select (-59.3 ps in top-signoff-7): the port buffer
  was pointer-addressed, with a select and an AND with valid behind its registers. Fix: a head
  register drives the word pins and reads zero while empty (1e7ea4a).

The RTL changes of 1e7ea4a give the same outputs in every cycle as the modules they replace;
``make equivalence`` compares them with copies of the earlier modules over random cycles and
catches planted errors. The README's RTL freeze section lists them.

Eleventh pass
-------------

The eleventh pass (commit 1e7ea4a) synthesized 34,031 cells (top-synth-11; 32,160 in
top-synth-9), the hold multiplexers of the 1,536 head entry bits and the decoder port buffers'
head registers. Placement (top-place-11) ended at -40.9 ps on ``dec_ready[1]`` to the decoder
port's head register, with -5.64 ns in total: the pop decoded three load terms before its buffer
tree to 286 data inputs.

Its clock tree stopped twice on its own check for root clones: the tree builder had put
repeaters in front of the clone, so the clone was no direct load of the root's input. The check
now follows each branch from the root's input to its clones (2dc393c). The tree then ran to its
end (top-cts-11a) and timing repair made it worse than its own first phase::

   cts: clone_1_axi_clk_root, a clone of the register clock root, drives 128 registers at 286.3 ps, 0 delay buffers
       2000* |       0 |     780 |      140 |      0 |     0 |    +0.0% | -128.835 | ...
       final |       0 |    1618 |      140 |      0 |     0 |    +0.0% | -172.123 | ...
   [INFO RSZ-0051] Resized 1618 instances: 327 up, 0 up match, 0 down, 1291 VT
   cts, after repair: ss setup -161.9 ps, hold 16.1 ps

Repair had swapped 1,291 cells to SLVT, the clock trunk's buffers among them
(``clk_trunk_west_0`` became ``BUFx16f_ASAP7_75t_SL``). The registers left the balance that the
stage had built: the decoder port's head registers clocked at 590.8 ps against the mean arrival
of 730 ps that the port budgets count from. The flow now keeps every buffer and inverter of both
clocks from repair once the tree is built (``protect_clock_network``, 2dc393c and c0af845; clock
gates stay open to repair, since kept they stopped the global route stage's slew repair with
RSZ-3006). The same stitched database through the corrected stage (top-cts-11b, scripts of
2dc393c on the RTL of 1e7ea4a) ends at -118.7 ps, the worst paths still ``dec_ready[1]`` into
the head registers, with 50 of 351 gate enables below zero (worst -77.4 ps).

Twelfth pass
------------

The twelfth pass (70b5c23) computes each head register's next word with and without the pop and
lets the pop select last. It synthesized 33,394 cells (top-synth-12). Its placement was worse
than the eleventh's on the crossbar (top-place-12: -124.6 ps, -72.97 ns in total, from channel
15's entry valid to ``u_xbar.g_inst[0].grant_data``, and ``slot_gnt_valid`` behind the core
reset synchronizer at -113.1 ps), with the same scripts: the placer's result moves with small
changes of the netlist, and the crossbar paths that the eleventh pass placed at +200 ps
(``5_place_channel_15.rpt``) fell to +67 ps.

Its clock tree, with the clock network kept from repair (top-cts-12)::

   clock network: 1194 buffers, inverters and gates kept from repair
   cts, after repair: ss setup -109.3 ps, hold 21.3 ps
   cts, after repair: ff setup 78.9 ps, hold 7.4 ps
   cts, after repair: gate enables, ss setup -28.0 ps, 12 of 307 below zero
   ss instance registers mean 759.2 ps (pins + 346.1 ps inside), top registers 760.6 ps, skew across the hierarchy 1.4 ps, register clock to core clock 12.3 ps

================================== ============ ============ ============ ============
Figure                             top-cts-10   top-cts-11a  top-cts-11b  top-cts-12
================================== ============ ============ ============ ============
Setup after repair, SS             -110.8 ps    -161.9 ps    -118.7 ps    -109.3 ps
Gate enables below zero (stage)    145 of 368   74 of 351    50 of 351    12 of 307
Worst gate enable                  -105.9 ps    -117.0 ps    -77.4 ps     -28.0 ps
Hold after repair, SS / FF         +13.3 / +2.8 +16.1 / +7.1 +5.6 / +5.5  +21.3 / +7.4
Hold buffers                       4,577        2,151        2,894        2,918
Register clock to core clock, SS   -224.4 ps    (not read)   24.5 ps      12.3 ps
================================== ============ ============ ============ ============

The gate enables are no longer the class that limits the tree. Its worst paths at SS:

- ``g_channel[15].u_channel.u_entries.valid_1`` to ``u_xbar.g_inst[0].grant_data``, -109.3 ps:
  the twelfth pass's placement (above).
- ``u_power_ctrl.iso_n_q`` to ``u_release_arb.g_collect[1].u_collect.data_0``, -103.0 ps, about
  30 endpoints below -77 ps: ``inst_on`` enters the arbiter's take terms, and the takes are the
  collection buffers' pops, which now select the head entries' next word. The path crosses from
  ``axi_aclk`` to ``clk``, whose trees share nothing behind their own pins, so the 5% derates
  take their whole effect: the capturing register's clock arrives at 757.5 ps late and 660.0 ps
  early at SS (a separate timing session on the stage's database), against 796.7 ps late at the
  launching register.
- ``scan_in[16]`` to ``u_axi_regs.bresp_q[1]/SI``, -73.2 ps: 450 um of wire from the pin to the
  first flop of the register clock's chain. In functional mode ``scan_en`` is held low, so the
  scan data pin captures nothing; the functional modes no longer check setup from the top's scan
  inputs (5872be4, with its reason in the constraints).

Thirteenth pass
---------------

The thirteenth pass (a102133) takes the collection buffers' pops without ``inst_on``: the buffers
clear while the instances are off, so a pop in that cycle changes nothing that is kept, and
``inst_on`` now reaches only the port state. ``make equivalence`` compares the arbiter with its
copy at 70b5c23 over 100,000 random cycles with the instances switched at random (557 abort words
delivered, no difference) and catches two planted errors.

It synthesized 33,914 cells (top-synth-13) and placed at -10.2 ps, -38.5 ps in total
(top-place-13), the best placement of the top so far. Its clock tree stopped once more on the
root clone check: the tree builder had hung the clone on a repeater of the port's wire, in front
of the root's input net. The register clock's chain now goes in at the first net that the root
and all its clones share (11f2716)::

   cts: register clock at 321.0 ps, core clock at 760.2 ps, 17 delay buffers
   cts: clone_1_axi_clk_root, a clone of the register clock root, drives 149 registers at 158.6 ps, 6 delay buffers
   cts: the register clock's chain goes in at net21176, in front of 2 loads
   cts, after repair: ss setup -72.9 ps, hold 9.6 ps
   cts, after repair: ff setup 132.5 ps, hold 4.9 ps
   cts, after repair: gate enables, ss setup -33.0 ps, 48 of 346 below zero

The collection buffers' paths from ``iso_n_q`` are gone from the worst list. The worst paths of
top-cts-13 at SS:

- ``g_inst[0].inst_reset_n`` to ``u_merger_3/rst_n``, -72.9 ps, and to the other instances:
  synthesis merged the eight equal instance reset registers into one, which drove all eight
  resets (77 fF, 1.08 ns of slew at the pin), as it had merged the ``cg_force`` registers before
  e86c374. The fourteenth pass keeps one for each instance (the commit after 11f2716).
- ``dec_ready[1]`` to the decoder port's head register, -56.0 ps, and ``dec_ready[0]``,
  -48.4 ps: the input's 120 um from the north pins and the buffer tree to 143 selects.
- ``g_channel[11]`` entry data to the crossbar, -50.6 ps, and ``axi_araddr[5]`` to
  ``u_axi_regs.rdata_q``, -35.4 ps.

The thirteenth pass's global route was started on top-cts-13. The twelfth pass's was stopped in
its setup repair after about 100 minutes (first route: 39 overflows, -168.5 ps before repair),
once the thirteenth pass's tree had done better.

Not done or not checked
-----------------------

- No detailed route, final database, GDS, whole sign-off run or own check of the top was made in
  these passes. The top's last whole run stays top-signoff-7.
- The decoder port's ``dec_valid`` keeps its AND with the core reset behind the head register, so
  that the port closes on the same edge as before; it is not a register output.
- A crossing between the two clocks pays the early and late derates on both trees in full, about
  70 ps at SS; no path credit is taken back, because the trees part at the pins.
