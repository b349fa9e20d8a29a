Torugart-RRM design plan
========================

The merger turns repeated reads of a NAND page into soft information for the LDPC decoder. When a
hard decode fails, the flash sequencer asks for a codeword slot and re-reads the page several times
at shifted read voltages. Each pass comes back on the page's channel as a burst of 32-bit beats. We
keep a 4-bit saturating LLR for each bit of the codeword. The first pass of a slot writes the
increment for its pass index and bit value, later passes add it, and when the slot has seen its
threshold number of passes the codeword is drained to a decoder port at 32 LLRs per cycle.

The design has two levels, hardened separately. The merger is hardened once and placed eight times.

============= ============== ====== ========== =====================================================
Level         Module         Copies Supply     Contents
============= ============== ====== ========== =====================================================
top           ``rrm_top``    1      ``VDD``    register file, increment table, slot allocator,
                                               ingress crossbar, release arbiter, power controller,
                                               clamps, root clock gates
partition     ``rrm_merger`` 8      ``VDD_SW`` two slots, eight SRAMs, the read-add-write
                                               pipeline, drain and release buffer
============= ============== ====== ========== =====================================================

``VDD`` is always on. ``VDD_SW`` is at the same voltage and is switched by a package switch for all
eight instances at once. ``VSS`` is shared. Ports, registers, transfer rules and the outcome of
colliding requests are given in the interface specification and are not repeated here.

Top units
---------

- ``rrm_channel_port`` (16 copies) is a two-entry skid register per channel, so ``ch_ready`` comes
  from a flop.
- ``rrm_ingress_xbar`` holds one ``rrm_rr_arbiter`` per instance, round-robin over the 16 channels.
  A channel requests the instance named by bits [3:1] of its head beat's slot id. All eight
  arbiters sit at the spine's centre, so the request, grant and pop loop of each channel closes in
  one cycle over about 2 x 270 um of wire. Only the data after the grant is pipelined. The granted
  beat is registered beside its arbiter, the increment lookup and the drop decision work on that
  register, and the beat then lands in a crossbar output register at each instance's pins.
- ``rrm_slot_alloc`` keeps the state, threshold and completed-pass count of each of the 16 slots.
  It reads and updates the pass count in the same stage that sets ``first`` and ``final`` on a beat,
  so a beat right behind a pass-ending beat sees the new count.
- ``rrm_inc_table`` holds the 16 x 2 x 4-bit increment table. The pair ``{inc0, inc1}`` is looked up
  after the crossbar and travels with the beat, so the instances keep no copy and lose nothing when
  they are switched off.
- ``rrm_release_arb`` takes the eight release buses, each through its clamps into a two-entry
  collection buffer at the instance's edge, and serves both decoder ports in one round-robin order
  over the instances. Each decoder port register is a two-entry buffer whose head register drives
  the port's word pins with no logic behind it and reads zero while it is empty, so ``dec_ready``
  ends there and ``rel_ready`` leaves the top from a flop; only ``dec_valid`` takes the core
  reset's gate.
- ``rrm_axi_regs`` is the AXI4-Lite slave and register file.
- ``rrm_power_ctrl`` runs the switch handshake and drives isolation, the instances' reset and their
  root clock gates.
- Wrappers: ``rrm_iso_clamp`` (a standard AND gate per instance output bit, placed at the instance
  pin), ``rrm_clock_gate`` (ICG with a test enable), ``rrm_reset_sync`` (two-stage synchronizer) and
  ``rrm_sram`` (the PDK's ``fakeram_256x64``).

Counters of core events (``rrm_event_counter``) are kept in the ``clk`` domain and read from the AXI
domain as synchronous data.

Merger instance
---------------

Units: ``rrm_ingress_fifo``, ``rrm_bank_sched``, ``rrm_rmw_pipe`` with ``rrm_llr_add`` (32 lanes),
``rrm_drain``, ``rrm_release_fifo``, ``rrm_slot_state`` and eight ``rrm_sram``.

Each slot holds up to 512 words of 32 LLRs (16,384 bits). ``rrm_slot_state`` keeps, per slot, the
length ``N`` taken from the first pass's last beat, and whether the slot is accumulating, draining or
waiting to drain.

Banking
~~~~~~~

The eight SRAMs form four bank pairs. Word ``w`` (beat ``w``) is stored in pair ``w[1:0]``. The low
SRAM of a pair holds LLRs 0 to 15 and the high SRAM LLRs 16 to 31, at row ``{slot, w[8:2]}``. The 256
rows of each SRAM are therefore two slots of 128 rows. Consecutive beats fall in different pairs, so
a pair sees one beat in four. Each pair does one access per cycle.

Slot lifecycle
~~~~~~~~~~~~~~

1. The allocator grants a free slot whose quiet time has run out, by the rule in the interface
   specification, which spreads codewords over idle instances first.
2. Beats of the first pass carry ``first``. The instance writes the increments without reading, and
   the last beat of the first pass sets ``N``.
3. A ``ch_last`` beat completes a pass. The beat that completes the threshold carries ``final``
   and the slot turns draining at the allocator, which drops later beats to it.
4. When the final beat reaches the head of the ingress FIFO, the instance starts the drain. If the
   other slot is draining, this one waits for that drain to end. The ingress is not held meanwhile.
5. The slot is freed when its last word is accepted at a decoder port. It then stays quiet for the
   time that ``QUIET`` sets (interface specification, Slot allocation), so that stray beats of its
   last owner are dropped rather than merged into the next codeword.

Read-add-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~

Counted in clock edges from issue:

============ =========== =====================================================================
Edge         Stage       Work
============ =========== =====================================================================
I            issue       the head beat's read command is loaded into pair ``p``'s command
                         register, and its row is compared with every write not yet in the SRAM
I+1          SRAM read   skipped for a first-pass beat, and when the compare found the row in
                         flight
I+2          capture     the pair's output is captured in the read register
I+3          add         increment select, bypass mux and saturating add into the add register
I+4 or later SRAM write  at the first cycle that pair ``p`` has no read, from the pair's
                         posted-write register if the write had to wait
============ =========== =====================================================================

The row compares are made while the beat waits at the FIFO head and are registered at issue. The
loop that closes in one cycle is therefore the add register, the bypass mux and a 4-bit saturating
adder. SRAM access has a cycle of its own, because the SRAM's clock-to-output is about 240 ps with
derate.

Bypass and posted writes
~~~~~~~~~~~~~~~~~~~~~~~~

A beat's old value is the youngest write to its row that is not yet in the SRAM, or else the SRAM's
data. The add register holds a sum for one cycle and two registers behind it keep the sums of the
two cycles before. The source by distance is:

======================= ===================================================================
Issued before this beat Old value taken from
======================= ===================================================================
1 cycle                 add register
2 cycles                first sum register behind it
3 cycles                second sum register behind it
4 or more cycles        the pair's posted-write register if it holds the row, else the SRAM
======================= ===================================================================

Beats to one row issued one to three cycles apart read nothing, so a 1-beat codeword with passes
back to back still runs at one beat per cycle.

A beat that finds its row in the posted-write register skips its SRAM read and copies the register
into the pair's read register at capture, two cycles after issue. The posted write may enter the
SRAM in between, which does not clear the register, and only a new sum to the pair replaces it.
The scheduler therefore takes this path only when no sum to that pair lands in the two cycles
after issue. Otherwise the beat reads the SRAM, or waits a cycle while its row's write is still
pending. A drain read uses the same rule with its own capture register. Without the copy, short
passes back to back beside a drain would add to a value that has already left the pipeline.

Reads go first on a pair, the head read before the drain read. A write-back that meets a read on
its pair waits in that pair's one-entry posted-write register and goes at the pair's next free
cycle. It takes the port ahead of a read only if a second write for the same pair arrives while it
waits. With posted writes, in-order passes of any length keep one beat per cycle, including the pass
break of ``N`` of 3 modulo 4, where the beat issued three cycles earlier used the same pair.

Drain and release
~~~~~~~~~~~~~~~~~

The drain reads words 0 to ``N-1`` in order, one per cycle, and takes each word through the same
bypass. It therefore never waits for a write to land and needs no interlock with the ingress. The
drain starts when its final beat reaches the FIFO head, and its first read issues together with that
beat unless the beat holds pair 0.

The drain issues a read only against a free release-buffer entry, counting the reads in flight
(command, SRAM and capture). A word that leaves the buffer in the same cycle counts as free, so
``rel_ready``, which comes from a top flop 20 um away, returns its credit at once and the smallest
depth still drains one word per cycle.

Latency
-------

From the last beat of the final pass, accepted at ``ch_valid`` and ``ch_ready``, to ``dec_valid``
of the codeword's first word, without contention:

==== ========= =========================================================
Edge Level     Register loaded
==== ========= =========================================================
0    top       channel skid register takes the last beat of the final pass
1    top       granted beat register beside the instance's arbiter
2    top       crossbar output register, with the increment lookup and ``final``
3    instance  ingress FIFO entry
4    instance  final beat issues, with the drain's read command for word 0
5    instance  SRAM read
6    instance  drain capture register, bypass applied
7    instance  release buffer head, ``rel_*`` driven from it
8    top       collection buffer after the clamps
9    top       decoder port register, ``dec_valid`` high
==== ========= =========================================================

The count depends on ``N`` through pair 0, which word 0 needs in the drain's first read cycle:

==================================== ========== ======================================================
Case                                 Cycles     Reason
==================================== ========== ======================================================
``N`` of 2 or 3 modulo 4             9          pair 0 is free
``N`` of 1 modulo 4, 5 or more       at most 10 the final beat's own read holds pair 0 for a cycle
``N`` of 0 modulo 4                  at most 10 the write-back of beat ``N-4`` meets the drain's
                                                first read on pair 0 (the read goes first and the
                                                write is posted, so 9 is expected)
``N`` = 1                            at most 11 pair 0 is held by the final beat, and the only word
                                                then waits for the final beat's own sum
==================================== ========== ======================================================

The limit is 12. The granted beat register is the one extra stage that the spine's wire lengths
needed, and it is counted above, so the worst case is 11 and the release path takes no further
stage.

Throughput
----------

Each instance takes one beat per cycle while its other slot drains, which is 1,000 beats per kilocycle.
At the top, eight instances at one beat per cycle with a threshold of ``T`` passes produce ``8/T``
release words per cycle against two decoder ports, so full ingress rate on all eight needs ``T`` of 4
or more. At ``T`` = 3 the top reaches 750 beats per kilocycle per instance. The top's workload uses
``T`` of at least 5 to leave room for port arbitration.

Buffer depth
------------

``BUF_DEPTH`` sets the ingress FIFO and the release buffer together (planned 8, range 4 to 12). An
ingress entry is 53 bits (``in_data``, ``in_slot``, ``in_beat``, the three flags and both increments)
and a release entry 139 bits (``rel_data``, ``rel_slot``, ``rel_word``, ``rel_last``), so each step
of ``BUF_DEPTH`` adds 192 flops with their muxes. It is the parameter that moves the instance's size
most.

Sizing rule:

- At the first synthesis, placed cells per instance are counted and ``BUF_DEPTH`` is set, within 4
  to 12, to the value whose count is nearest 19,000.
- If the count stays off, the planned size is corrected to the measured figure. Nothing is added to
  reach it.
- The cell ceilings of the specification's limits (38,000 per instance, 34,000 for the top, twice
  the estimates) are not changed.

The units alone came to about 11,500 to 12,000 cells at depth 8 by our count, but the first
synthesis of the partition (ORFS, SS libraries, flops without DFFHQx4) gave more, because each
32-lane bypass and each posted write is a wide mux:

========= =====================
BUF_DEPTH Cells at synthesis
========= =====================
4         16,368
6         18,246
7         19,311
8         20,501
12        24,264
========= =====================

At depth 7 the placed partition holds 19,227 standard cells besides its SRAMs, taps and end caps
(run ``merger-place-5`` in the run table), and depth 6 would come to about 18,300, so ``BUF_DEPTH``
is 7. The planned 19,000 cells per instance therefore stands, within 2%.

Top size. The requirement estimates 17,000 cells for the top and about 169,000 placed cells in
all (8 x 19,000 + 17,000). The top's units come to far more, and its planned size is corrected to
about 32,200 cells at synthesis and 39,800 placed. We count the synthesized netlist of the frozen
RTL (32,193 cells, ``synth_cells`` of run ``top-signoff-7``, with 7,056 flops) by unit. Flops,
clock gates and clamps keep their instance names. Each logic cell is counted with the registers,
clamps, instance pins or output ports that it feeds, the nearest first, so the channels' head
selects count in the crossbar that reads them. This split is a count of our own over the
netlist's connections.

================================ ================================================ ====== =======
Unit                             From the RTL widths                               Flops   Cells
================================ ================================================ ====== =======
channel buffers                  16 x two entries of 58 bits (data 32, slot 4,     1,840   2,690
                                 pass 4, beat 9, last, target 8), pointers
crossbar                         8 x (16-channel arbiter, granted beat of 47       1,376  12,947
                                 bits, two-entry output register of 53 bits),
                                 with the 16-to-1 selects and the increment
                                 lookup
release buffers and skids        8 collection buffers of 2 x 139 bits, 2 decoder   2,889   8,935
                                 port skids of 2 x 143 bits, port state, the
                                 8-to-1 word selects
clamps                           8 x 144 AND gates                                     0   1,156
register file                    AXI handshake and read data, ``CTRL`` to            114     975
                                 ``QUIET``, clears, ``RESUME``, hold samples
slot allocator                   16 x (state 2, threshold 4, count 4, quiet 12,      515   3,341
                                 first and final 2), 120 age bits, grant
                                 registers
increment table                  16 x 8 bits                                         128     753
event counters                   3 x 32 bits with their event and sum registers      144     732
power controller and resets      state, timer, flags, outputs, three                  38     541
                                 synchronizers
root gates and instance controls 8 root gates, reset, enable and force registers      12     123
total at synthesis                                                                 7,056  32,193
placed (``top-place-6``)         port buffers and repair buffers added                    39,826
================================ ================================================ ====== =======

Synthesis removes flops that are never read or always equal another, such as the upper three
slot bits of each channel entry, which the target decode leaves unread, so the flop column is a
little under the RTL's widths. The instances' force registers are equal for all eight and were
merged into one until a keep held one for each instance (run top-synth-9, 32,160 cells). The later
buffer changes (the head entries' hold multiplexers on 1,536 bits, the decoder port buffers'
head registers, and the collection buffers' pops without ``inst_on``) bring the top to 33,914
cells at synthesis and 43,180 placed (runs top-synth-13 and top-place-13); the table above is
the frozen RTL's. Placement adds 7,633 cells, the port buffers and the buffers of slew and
timing repair. The seventh pass places 39,887 after stitching, with its chain-end buffers.

The earlier 17,000 was an estimate without a split by unit. Against this count it fell short
mostly in the crossbar and the release path, 21,882 cells between them, which is more than the
whole estimate. The top's two-entry buffers (channel skids, crossbar output registers, and the
collection buffers and decoder port skids of review case R13) hold 5,500 data bits by the RTL's
widths, and each of the 376 bits that the crossbar's eight granted beat registers load is a
16-to-1 select. The 1,152 clamps, one gate per instance output bit, add to that. Nothing was
padded or cut to meet either figure.

Our own figure for the whole design is 8 x 19,227 + 39,826 = 193,642 placed cells (runs
``merger-place-5`` and ``top-place-6``), beside the requirement's estimate of about 169,000. The
ceiling is not moved. Sign-off's size check counts 29,254 of the top's synthesized cells, buffers
and ties aside, against 1.5 times the 34,000 of the limits, and passes (run ``top-signoff-7``).

Burst tolerance follows from the depth:

- Ingress. At full rate one FIFO entry always holds the beat written at the last edge, which is the
  skid that the registered ``in_ready`` needs. A FIFO head that stops therefore leaves
  ``BUF_DEPTH - 1`` entries, and ``in_ready`` falls with the last of them.
- Release. Three reads are in flight at full rate and are counted against the buffer, so the buffer
  has room for ``BUF_DEPTH - 3`` words of decoder stall before the drain pauses.

========= ============================ =====================================
BUF_DEPTH Ingress beats after the head Release words of stall before the
          stops                        drain pauses
========= ============================ =====================================
4         3                            1
7         6                            4
8         7                            5
12        11                           9
========= ============================ =====================================

At the top, each channel adds its two-entry skid register and each instance its crossbar output
register.

Clocks and modes
----------------

=============== ====== ===================== ============== ============
Clock           Source Period                Setup          Hold
                                             uncertainty    uncertainty
=============== ====== ===================== ============== ============
``clk``         port   1.0 ns (10 ns shift)  30 ps          8 ps
``axi_aclk``    port   2.0 ns (10 ns shift)  60 ps          8 ps
=============== ====== ===================== ============== ============

``axi_aclk`` is ``clk`` divided by two outside the block, with its rising edges on every second
rising edge of ``clk``. Both reach the block as ports and are timed as synchronous clocks. Paths
between them are timed at 1.0 ns with no exception, and crossings need no synchronizer. The AXI and
power handshake ports are timed on ``axi_aclk``. The two trees are balanced to one insertion delay,
with a delay at the root of ``axi_aclk``, so the AXI to core paths need no hold padding.

=============== ======= ====================================================== ================
Mode            Level   Case analysis                                          Clocks
=============== ======= ====================================================== ================
``func``        both    ``scan_mode`` 0, ``scan_en`` 0                         1.0 ns, 2.0 ns
``func_off``    top     as ``func``, with isolation enabled and the            1.0 ns, 2.0 ns
                        instances' root clock gates closed
``scan_shift``  both    ``scan_mode`` 1, ``scan_en`` 1                         10 ns, 10 ns
=============== ======= ====================================================== ================

In ``func_off`` the clamps hold every instance output at 0, so the top is timed without the instances.
Timing is at SS (0.63 V, 100 C) and FF, with 5% derates on cells and nets and 10% on the SRAM, which
has only a typical view. Figures on SRAM paths are estimates for that reason.

Port budgets of the top, from the specification's limits (each port driven by
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF):

============================ =============================== ================
Ports                        ``func`` and ``func_off``       ``scan_shift``
                             (input, output)                 (input, output)
============================ =============================== ================
``ch_*``                     400 ps, 400 ps                  4.0 ns, 4.0 ns
``slot_*``                   450 ps, 450 ps                  4.0 ns, 4.0 ns
``dec_*``                    500 ps, 500 ps                  4.0 ns, 4.0 ns
``axi_*``, ``pwr_*``         800 ps, 800 ps                  4.0 ns, 4.0 ns
``scan_*``                   400 ps, 400 ps                  4.0 ns, 4.0 ns
============================ =============================== ================

``ch_ready`` and ``dec_ready`` have no budget of their own and are held to their interface's
figure.

Resets
------

Each reset passes a ``rrm_reset_sync`` in its own domain, and the flops behind it reset
synchronously.

- ``rst_n`` alone resets the core domain. Every slot is freed without a count, the channel skid,
  crossbar, collection and decoder registers are emptied, the event counters clear and the instances
  are reset. The registers, the increment table and the power state are kept. The root clock gates
  are held open while the instances' reset is asserted and for two ``clk`` edges after, because the
  instance flops only reset on a clock edge. Without this, a closed gate would keep stale beats that
  later merge into a re-granted slot.
- ``axi_aresetn`` alone resets the AXI domain, which holds the registers, the increment table and the
  power controller. Its reset state has the instances off, so an AXI reset with the instances on is
  an abort (below). The core domain runs on and drops beats until the instances are powered up again.

Slot ids freed by ``rst_n`` or by an abort may still have passes on their way from a sequencer that
was never told, and no quiet time outlasts them (a codeword with ``T`` = 4 and ``N`` = 512 owes up to
2,048 beats plus the page re-reads). The allocator therefore sets a grant hold at every core reset
and every abort and grants nothing until firmware, having stopped the old passes, writes
``RESUME``. The quiet time still follows.

The power controller samples ``pwr_sw_ack`` through a two-flop synchronizer and raises
``pwr_sw_req`` only after it has seen the acknowledge low. An acknowledge left high by an earlier
power-up, for example across a short AXI reset, is then never taken as the answer to a new request,
and the clamps cannot open on a rail that is still falling.

The ports that are held while each reset acts, and the first cycle that accepts a transfer again,
are given in the interface specification.

Power sequencing
----------------

The states and their codes are listed in the interface specification. The sequences are:

Power-up, after ``PWR_CTRL.on`` is written to 1 in ``OFF``:

1. ``pwr_sw_req`` rises and the controller waits for ``pwr_sw_ack`` (``WAIT_ACK``).
2. After the acknowledge, it counts ``PWR_SETTLE`` cycles of ``axi_aclk`` (``SETTLE``).
3. The root clock gates open with the instances in reset. Reset is released after four
   ``axi_aclk`` cycles and isolation stays on for two more (``RESET``). The gates are thus open
   through the reset and well past the two edges that the instance flops need.
4. Isolation is released and slots are granted (``ON``).

If the acknowledge has not risen within ``PWR_ACK_TIMEOUT`` cycles, the request is dropped, the state
returns to ``OFF`` and the acknowledge time-out bit is set.

Power-down, after ``PWR_CTRL.on`` is written to 0 in ``ON``:

1. No new slot is granted, and the controller waits for all slots to be freed (``DRAIN``).
2. Isolation is asserted and the request is dropped at the same ``axi_aclk`` edge, the one that
   enters ``WAIT_LOW``. The instances' reset and their root gate enables are registered again on
   ``clk``, so the instances are reset and their gates closed one ``clk`` cycle later.
3. The controller waits for the acknowledge to fall and enters ``OFF``.

Abort. An acknowledge that falls while on, a power-down that runs past ``PWR_DOWN_TIMEOUT`` and an
AXI reset each take the instances down without waiting. Isolation is asserted at the first
``axi_aclk`` edge after the abort is seen, before the rail can fall. One ``clk`` cycle later the
core frees each accumulating or draining slot and counts it in ``LOST_COUNT``, empties the crossbar
output and collection buffers, and ends a codeword that holds a decoder port with an abort word
(interface specification, Modes and resets). The controller drops the request and passes through
``WAIT_LOW`` to ``OFF``. An AXI reset goes to
``OFF`` directly. Beats that arrive while the instances are off are dropped and counted, and slot
requests wait.

Scan
----

Full scan with synchronous resets only, since no ASAP7 scan flop has an asynchronous reset. The flops
of the two reset synchronizers and the clock gate latches are the only cells outside the chains.
The acknowledge synchronizer is on a chain. Its first stage never ends a chain, and neither does
any flop whose data comes straight from an input port or from a flop of the other clock. Each
chain stays within one supply and one clock.

================ ====== ======================= ==========================================
Level            Chains Ports                   Clock
================ ====== ======================= ==========================================
``u_merger_i``   2      ``scan_in[2i+1:2i]``    ``clk`` (gated by the instance's root gate)
top              1      ``scan_in[16]``         ``axi_aclk``
top              3      ``scan_in[19:17]``      ``clk``
================ ====== ======================= ==========================================

``scan_out`` is numbered as ``scan_in``. The top's ``clk`` flops are shared over three chains of
about equal length. Chain lengths are taken from the stitched netlist.

The ASAP7 scan flop (``SDFH``) has only a ``QN`` output, and the chains are stitched from ``QN``.
Each stage inverts, so a chain of ``L`` flops returns its input ``L`` cycles later, inverted when
``L`` is odd. The scan shift simulation checks each chain against that rule. Scan flops are swapped
and stitched by our own database script, because ``scan_replace`` fails on ASAP7.

In scan mode:

- all clock gates are open. Every ``rrm_clock_gate`` in the top, the instances' root gates
  included, has its test enable on ``scan_mode``, so the gates stay open through capture as well
  as shift. The root gates need this because the power state that normally closes them is itself
  on a chain. Inside the instances the test enable is ``scan_mode`` or ``scan_en``.
- isolation is forced off, so the instance chains reach their ports.
- ``pwr_sw_req`` is forced high by an always-on gate after its register, so shifting never moves the
  package switch. Scan test starts with ``pwr_sw_ack`` high.

Floorplan
---------

The die is a 2:1 rectangle of 588 um by 294 um, first cut. Instances 0 to 3 form the south row, west
to east, with their spine edge north. Instances 4 to 7 form the north row as mirrored (``MX``) copies.
The top's logic sits in a central spine.

=========== ====================================================== ============
Region      x (um)                                                 y (um)
=========== ====================================================== ============
south row   instance ``k`` at 10 + 145k, 133 wide, 12 um channels  10 to 113
spine       10 to 578                                              113 to 181
north row   as the south row, mirrored                             181 to 284
border      10 um on each side
=========== ====================================================== ============

Instance outline. We count standard cells, taps and SRAMs against the instance core area as OpenROAD
reports it, and aim for 54% utilization. The eight SRAMs take 5,618 um2 (16.72 um by 42.0 um each).
The die stays 2:1, so with the 12 um channels, the 68 um spine and the 10 um border the instance
width ``w`` and height ``h`` obey ``w = h + 30 um``. The first cut of 133 um by 103 um (13,700 um2)
holds the SRAMs and about 1,780 um2 of cells at 54%. The outline is set again from the first placed
cell area with the same rule, ``w * h = (5,618 um2 + cell area) / 0.54``, and the die follows.
At ``BUF_DEPTH`` 7 the rule gives a partition of 141.6 um by 111.8 um (run ``merger-place-5``)
and a die of 622.4 um by 311.6 um with 11.96 um channels (run ``top-place-3``).

Inside the instance, the SRAMs stand in two rows of four in the outer 84 um, with their pins (one
42 um edge, M4) facing the pair's logic column. The two SRAMs of a pair are mirrored about a logic column that holds
that pair's capture and write registers. The FIFOs, the adder, the scheduler and all signal pins sit
in the 19 um band along the spine edge.

Spine width. The spine is sized by its horizontal wiring. Its busiest cut, at the centre, carries the
16 broadcast channels (816 wires), four release buses (about 580), the increment table (128) and about
110 grant, state, scan and control wires, about 1,640 in all. M2, M4 and M6 give about 24 usable
tracks per micron there, so the spine is 68 um wide. The channel pins are packed about the centre of
the south edge, 18 um a channel, and the channel skid registers stand in the spine above them, next to
the arbiters, so that each request, grant and pop loop stays within about 150 um of the centre. The
crossbar output registers stand at each instance's pins, and the release arbiter and the decoder port
registers at the spine's centre. The top has rows only in the spine and the borders, and the border
rows on the south and north edges hold only the buffers of the ports there.

Pins:

========= ============================================================= =====
Edge      Ports                                                          Pins
========= ============================================================= =====
south     ``slot_*``, then ``ch_*`` in channel order, about the centre     843
north     ``dec_*``, port 0 west of the centre and port 1 east           290
west      ``axi_*``, ``pwr_*``, clocks and resets                        112
east      ``scan_*``                                                     42
instance  all ports, on the spine edge (M5)                              206
========= ============================================================= =====

Routing layers. Instances route up to M6 and the top up to M7, so channel inputs reach the spine over
the south row on M7 and decoder outputs leave over the north row on M7. M8 and M9 carry power only.
The channels between instances are at most 12 um wide.

Clock tree. The clock enters on the west edge and runs through repeaters about 100 um apart to a
root buffer at the spine's centre, then to two half-trunk buffers and four taps, one per column of
instances. Each tap feeds the two root clock gates of its column directly (``ICGx4``, since an
``ICGx1`` gave 220 ps of slew into the instance's 14 fF clock pin) and, through a balance buffer, the
top registers nearest to it, whose subtree the tree builder makes. The instances' registers sit the
partition's mean insertion delay behind their clock pin (338 ps at SS with the first routed
partition). A chain of ``BUFx4`` behind each balance buffer brings the top's registers to that
arrival, so top and instance registers form one skew group, and the port budgets count from their
mean. ``axi_aclk`` has a tree of its own from its west pin, with a chain that brings it to the core
clock's mean arrival. The flow reports arrivals across the hierarchy in ``clock_hierarchy.rpt``. The top's own register groups
(channel skid, crossbar output, collection and decoder buffers) have clock gates too, since idle
power counts the top. Each of their entries has its own gate. A channel entry's gate opens only
when the entry is loaded. The collection buffers', the crossbar output registers' and the decoder
port buffers' gates open on what can load them, a push or a word behind the head, and not on the
consumer's pop, so that the pop reaches the head entry's hold multiplexer rather than a gate
enable, whose clock arrives about 40 ps before its registers' (run ``top-cts-10``: the pop made the
collection buffers' gate enables miss by up to 105.9 ps at SS). ``cg_force`` (``CTRL[0]``) holds the
instances' root gates open while their clocks are on, and every gate inside the instances, but it
does not reach the top's entry gates, because an entry clocked without a load would lose what it
holds.

Power grid and IR drop
----------------------

Bumps are on a 50 um array. Those over instances alternate ``VDD_SW`` and ``VSS``, and those over the
spine and border alternate ``VDD`` and ``VSS``, so each ``VDD_SW`` bump feeds about 5,000 um2 of
instance. Each bump feeds the M9 mesh across its whole pad, not at one point. The ``VDD`` and
``VDD_SW`` straps on M7 to M9 are cut at region boundaries, while ``VSS`` runs through in one piece.
Short M7 straps over each instance land on its M6 power pins. The border has no bump of its own, so
its ``VDD`` is a ring joined to the spine's mesh at both ends.

The limit is 3% static drop on each rail at 1.25 times peak power. Static drop is linear in current,
so this is 2.4% at the peak workload. The drops of the two levels add, and we split them as follows:

========= ======= ==================================================
Level     Share   Path
========= ======= ==================================================
partition 0.3%    the instance's M6 power pins to its cells and SRAMs
top       2.1%    the bumps to the instance pins and the top's cells
total     2.4%    at peak, 3.0% at 1.25 times peak
========= ======= ==================================================

The top's share is the harder one, because the ``VDD_SW`` bumps are spread over a large area each,
so the top's grid is analysed with the bump sources at the floorplan stage. The peak workload is the
partition's own, with one slot accumulating at one beat per cycle while the other drains and
``cg_force`` holding the clock gates open. Each SRAM counts 1.5 mW.

Partition port budgets
----------------------

Each instance port meets a flop within 20 um on both sides of the boundary, and each instance
output passes one clamp gate in the top. The outside share of a boundary path is then a flop's
clock-to-output or setup, at most one clamp gate and at most 20 um of wire, which is well inside a
quarter of the period at SS. We give the partition:

========== ========= ==================================================
Direction  Budget    Left for the partition's side at 1.0 ns
========== ========= ==================================================
input      250 ps    720 ps after 30 ps of setup uncertainty
output     250 ps    720 ps after 30 ps of setup uncertainty
========== ========= ==================================================

In scan shift the ports have 4.0 ns. These budgets are the project's own and are not among the
locked limits. Since the top is timed through the partition's timing view, a flat timing run across
both levels checks that the two shares together fit the period.

Verification
------------

The reference model and both self-checking testbenches are written from the interface specification
and this plan. Each level's workload run gives the activity for power, and a run reports its figure
on a ``FIGURE`` line.

Partition bench runs:

======================== ================================================================
Run                      Checks
======================== ================================================================
``+test=workload``       the peak IR case, 512-beat codewords in both slots in turn, one
                         accumulating while the other drains, with ``cg_force`` set, and
                         ``FIGURE beats_per_kcycle``
``+test=throughput``     ``N`` of 1, 2, 3, 7, 511 and 512 with passes back to back, each
                         at the throughput target
``+test=short_drain``    one slot drains 512 words while the other runs 2-beat passes,
                         then the roles swap, with a word on ``rel_*`` in each cycle
``+test=saturation``     the saturating add at +7 and -8, each lane through all 256 pairs
                         of old value and increment
``+test=reset``          ``rst_n`` in mid-pass, then the same slot again at once
``+test=length_errors``  beats at and past ``N`` and on aliasing rows, each dropped beat
                         with one ``st_error`` pulse
``+test=random``         mixed lengths and thresholds, ``rel_ready`` and ``cg_force`` in
                         phases, stray beats, ``in_ready`` high while ``rel_ready`` is
                         held high
======================== ================================================================

Top bench runs:

========================== ================================================================
Run                        Checks
========================== ================================================================
``+test=workload``         eight instances, each fed at full rate by its own channel, ``T``
                           of 5 to 8 and ``dec_ready`` high, with
                           ``FIGURE beats_per_kcycle`` per instance
``+test=latency``          uncontended, ``N`` of 1 (once more with two idle cycles between
                           passes), 2, 3, 4, 5 and 512, with
                           ``FIGURE release_latency_cycles`` the largest of them
``+test=spread``           four codewords on four channels land on four instances, each at
                           one beat per cycle
``+test=dec_toggle``       ``dec_ready`` toggled every cycle and then at random, a word taken
                           in each cycle that it is high, none lost
``+test=channel15``        channel 15 alone at full rate, to instance 0 and then to all
                           instances
``+test=core_reset``       ``rst_n`` alone in mid-traffic, then a beat and a slot request in
                           the first cycle after, and a checked merge
``+then=reset_quiet``      after ``+test=core_reset`` in the same run: ``QUIET`` at 400,
                           ``rst_n`` for four cycles and a request held from the ``RESUME``
                           write, taken no earlier than ``QUIET`` + 1 cycles after the
                           internal reset, then the same after an abort
``+test=axi_reset``        ``axi_aresetn`` alone in mid-traffic, with the abort,
                           ``LOST_COUNT`` and ``dec_abort`` checked, an AXI access in the
                           first cycle after, then power-up and a checked merge
``+test=ack_fault``        an acknowledge lost while on, then one that never rises, each
                           followed by a clean power-up and merge, with an AXI reset in
                           ``OFF`` that clears the sticky bit of the loss and of a first
                           acknowledge time-out
``+then=abort_full_port``  after ``+test=ack_fault`` in the same run: a codeword with words 4
                           and 5 in its decoder port register when an acknowledge loss, an
                           AXI reset and a power-down time-out abort it, ``dec_ready`` low
                           until the instances are on again, then both words, the abort
                           word, and the instance's next codeword from word 0 on a free port
``+test=power_cycle``      power-down that waits for a drain, then one that runs past
                           ``PWR_DOWN_TIMEOUT``, whose sticky bit an AXI reset in ``OFF``
                           clears
``+test=overrun``          a pass beyond the threshold, stray beats in the quiet time and
                           length errors, dropped and counted, with the next owner of the
                           slot id merging correctly
``+test=registers``        reset value, access and response of each register
========================== ================================================================

Our own scripts cover what the sign-off command does not measure:

- the clamp check on the final netlist, which finds each instance output that reaches always-on
  logic and requires a clamp on its path.
- a four-state simulation (Icarus) with the instances off and their outputs unknown. The top's
  outputs stay known and AXI4-Lite keeps serving. It then powers the instances up, resets them,
  merges a codeword correctly and enters scan mode once.
- the scan shift simulation through each chain, with ``pwr_sw_req`` high throughout.
- flat timing across both levels.
- the floorplan rules on the placed design and the flow settings: utilization, channel widths,
  keep-outs, pin sides, SRAM orientation, chains and routing layers.
- idle power and the SLVT share.

Targets:

========================= ========================================== ==========================
Target                    Bound                                      Measured by
========================= ========================================== ==========================
throughput                1,000 beats per kilocycle per instance     workload runs, both levels
latency                   at most 12 cycles                          top latency run
cells                     38,000 per instance and 34,000 for the     synthesis, placement
                          top, as a ceiling
instance utilization      54%                                        own script, routed instance
channels                  at most 12 um                              own script, top floorplan
static IR drop            0.3% partition, 2.1% top                   sign-off, each level
port register skew        within 30 ps of the mean                   sign-off, top
idle power                standard-cell power with instances on and  own script, two activity
                          no traffic at most 15% of full load        files
SLVT                      at most 25% of cells, per level and total  own script
========================= ========================================== ==========================

Every flow run that decided something is listed, with its slack, cells and utilization, in the
run table (Runs). A figure in this plan that comes from a run names that run.

The pipeline reads and writes slot state out of the order of arrival, so its ordering rules are
model-checked in Murphi before its RTL is written. One model covers the slot and pass messages, the
other the read-add-write pipeline cycle by cycle with its bypass, posted writes and drain.

.. include:: model_check.rst
