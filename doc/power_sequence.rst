Power sequencing
================

The eight ``rrm_merger`` instances sit on ``VDD_SW``, which a package switch outside the block
turns on and off for all of them at once. The top stays on ``VDD``. Both rails are at the same
voltage, so the only cells needed at the boundary are the isolation clamps. The power controller
(``rrm_power_ctrl``) runs in the ``axi_aclk`` domain and drives the switch request, the clamps,
the instances' reset and their root clock gates. Software drives it through ``PWR_CTRL`` and
watches it through ``PWR_STATUS``.

The power intent is in ``upf/rrm_top.upf``: ``PD_TOP`` on ``VDD``, ``PD_MERGER`` on ``VDD_SW``,
``VDD_SW`` as a supply port with ``ON`` and ``OFF`` states, a power state table with the rows
``ALL_ON`` and ``MERGER_OFF``, and one isolation strategy on the parent side that names the
instantiated clamps.

Every time below counts rising edges of ``axi_aclk``, and the first edge after an event on a pin
is edge 1.

Isolation
---------

Every instance output passes one ``rrm_iso_clamp`` bit, an ``AND2x2_ASAP7_75t_R`` in the top at
the instance pin, 144 per instance and 1,152 in all. The clamps hold their outputs at 0 while
isolation is on.

=================== ========================================================================
Signal              Function
=================== ========================================================================
``iso_n``           register of the power controller, low while the instances are isolated.
                    High only in ``ON`` and ``DRAIN``. It falls at the edge that leaves
                    ``ON`` or ``DRAIN``, and on an AXI reset at the edge where the
                    controller's flops take the reset. The request falls at the same edge
                    in every case.
``clamp_iso_n``     ``iso_n`` or ``scan_mode``, the enable of every clamp (active low)
``pwr_sw_req``      the controller's request register or ``scan_mode``
``pwr_sw_ack``      from the switch, high while ``VDD_SW`` is good, sampled by the controller
                    through a two-flop synchronizer on ``axi_aclk``
=================== ========================================================================

In the core domain, the release and crossbar buffers empty and every busy slot is freed at the
first ``clk`` edge after ``iso_n`` falls, which is one ``clk`` cycle later. The instance reset
and the root clock gate enables are registers on ``clk`` too, so they follow ``iso_n`` by the same
cycle.

Registers
---------

Offsets and reset values are those of the interface specification.

=========== ==================== ==========================================================
Offset      Register             Use here
=========== ==================== ==========================================================
0x004       ``STATUS``           [17] grant hold, [16] instances on (``iso_n``), [15:0] busy
                                 slots
0x008       ``PWR_CTRL``         [0] ``on``. Any write clears the sticky bits of
                                 ``PWR_STATUS``
0x00C       ``PWR_STATUS``       [2:0] state, [8] acknowledge time-out, [9] power-down
                                 time-out, [10] acknowledge lost
0x010       ``PWR_SETTLE``       cycles from the acknowledge to the clocks (reset 0x10)
0x014       ``PWR_ACK_TIMEOUT``  cycles allowed for the acknowledge to rise (reset 0x400)
0x018       ``PWR_DOWN_TIMEOUT`` cycles allowed for the slots to free (reset 0x10000)
0x024       ``LOST_COUNT``       codewords lost by an abort (``clk`` domain, reset by
                                 ``rst_n`` only)
0x02C       ``RESUME``           [0] write 1, with ``axi_wstrb[0]`` set, to release the grant
                                 hold. Reads 0
=========== ==================== ==========================================================

Switch acknowledge
------------------

``pwr_sw_ack`` is asynchronous to the block. It passes a two-flop synchronizer (``u_ack_sync``, an
``rrm_reset_sync``) before any state logic, so the controller sees a change of the pin at edge 2
and acts on it at edge 3. Four rules follow from the RTL:

- The request rises only after the acknowledge has been seen low. In ``OFF`` the controller
  waits, with the request low and no time-out, while the synchronized acknowledge is high. An
  acknowledge left high by an earlier power-up is therefore never taken as the answer to a new
  request. It happens after an AXI reset with the instances on, which puts the controller in
  ``OFF`` at once, and after an acknowledge time-out whose acknowledge came late.
- An acknowledge that falls in ``ON`` or ``DRAIN`` is an abort.
- An acknowledge that falls in ``SETTLE`` or ``RESET`` is a failed power-up. It is handled as an
  abort: ``PWR_STATUS[10]`` is set, the grant hold is set and the controller goes to
  ``WAIT_LOW``.
- Isolation follows a falling acknowledge at edge 3, that is two to three ``axi_aclk`` cycles
  (4 to 6 ns) after the pin falls. The request falls at the same edge.

An acknowledge that rises in ``OFF`` is ignored. In ``WAIT_LOW`` the controller waits, with no
time-out, for the acknowledge to be seen low and then enters ``OFF``.

Power-up
--------

Software sets the settle and time-out values if the reset values do not suit the switch, then
writes ``PWR_CTRL`` = 0x1 in ``OFF``. It polls ``PWR_STATUS[2:0]`` until it reads 4. After a core
reset or an abort the grant hold is set (below), so no slot is granted until software writes
``RESUME`` = 0x1, once the flash sequencer has no passes left from before.

===== ============ ======================================================== ====================
State Name         What happens                                             Software reads
===== ============ ======================================================== ====================
0     ``OFF``      request low, clamps on, instances in reset, gates closed ``STATUS[16]`` = 0
1     ``WAIT_ACK`` ``pwr_sw_req`` rises at the edge after the write, or at  ``PWR_STATUS`` = 0x1
                   edge 3 after a stale acknowledge falls
2     ``SETTLE``   acknowledge seen, ``PWR_SETTLE`` cycles counted, a fall  ``PWR_STATUS`` = 0x2
                   of the acknowledge is a failed power-up
3     ``RESET``    root clock gates open, instance reset held for 4 cycles, ``PWR_STATUS`` = 0x3
                   then released for 2 more with the clamps still on
4     ``ON``       clamps off, slot requests granted once the hold is off   ``PWR_STATUS`` = 0x4,
                                                                            ``STATUS[16]`` = 1
===== ============ ======================================================== ====================

Counting from the acknowledge, with edge 1 the first edge after the pin rises, ``SETTLE`` starts at
edge 3, ``RESET`` at edge 3 + S and ``ON`` at edge 9 + S, where S is ``PWR_SETTLE`` or 1 if
``PWR_SETTLE`` is 0. At the reset value that is edge 25, about 50 ns after the acknowledge. The
switch's own delay comes on top, and the request itself rises one edge after the write is taken. The
instance reset and the gate enables are registers on ``clk``, so the instances leave reset one
``clk`` cycle after the controller releases it. The gates stay open for the whole of ``RESET``,
which gives the synchronously reset instances far more than the two clock edges they need.

If the synchronized acknowledge has not risen within ``PWR_ACK_TIMEOUT`` cycles of entering
``WAIT_ACK``, the controller drops the request and returns to ``OFF`` with ``PWR_STATUS[8]`` set.
It is no abort, since nothing was on, and the grant hold is left as it was. The controller does not
start again while a sticky bit is set, even though ``PWR_CTRL[0]`` still reads 1. To retry,
software writes ``PWR_CTRL`` = 0x1 again, which clears the bits and starts a new power-up.

``PWR_CTRL[0]`` is read in ``OFF`` and ``ON`` only. A write of 0 during a power-up lets it finish,
after which the controller goes on to ``DRAIN`` at the next edge. A write of 1 during a power-down
lets it finish, after which a new power-up starts from ``OFF`` as soon as the acknowledge is seen
low. A power-down that ends in a time-out leaves its sticky bit set, which holds the controller in
``OFF``.

Power-down
----------

Software should stop issuing slot requests, let the open codewords finish, then write
``PWR_CTRL`` = 0x0 in ``ON``.

===== ============ ======================================================== ====================
State Name         What happens                                             Software reads
===== ============ ======================================================== ====================
5     ``DRAIN``    no new grants, wait for every slot to be freed, up to    ``PWR_STATUS`` = 0x5,
                   ``PWR_DOWN_TIMEOUT`` cycles                              ``STATUS[15:0]`` busy
6     ``WAIT_LOW`` clamps on, instances in reset, gates closed, request     ``PWR_STATUS`` = 0x6,
                   low, waiting for the acknowledge to fall                 0x206 or 0x406 after
                                                                            an abort
0     ``OFF``      acknowledge seen low                                     ``PWR_STATUS`` = 0x0,
                                                                            ``STATUS[16]`` = 0
===== ============ ======================================================== ====================

Isolation and the request fall together at the edge that enters ``WAIT_LOW``, so the clamps are
on before the switch can act on the request. The instance reset and the closing of the root gates
follow one ``clk`` cycle later.

A power-down that runs past ``PWR_DOWN_TIMEOUT`` goes on as an abort and sets ``PWR_STATUS[9]``.
Software then reads ``LOST_COUNT`` for the codewords that were lost.

Abort
-----

Three events take the instances down without waiting for the slots:

- the acknowledge falls in ``SETTLE``, ``RESET``, ``ON`` or ``DRAIN`` (``PWR_STATUS[10]``).
- the power-down time-out (``PWR_STATUS[9]``).
- ``axi_aresetn`` with the instances on (``ON`` or ``DRAIN``). The controller and the registers
  reset to ``OFF``, so the sticky bits and ``PWR_CTRL`` read 0 afterwards. ``LOST_COUNT`` survives,
  because it is in the core domain.

Isolation comes on at the first edge after the abort is seen. For the acknowledge that is edge 3
after the pin falls, and for the time-out the edge that leaves ``DRAIN``. ``axi_aresetn`` passes
its own two-flop synchronizer: its output falls at edge 2 after the pin, which closes the AXI
ports, and the controller's flops take the reset at edge 3, where isolation comes on and the
request falls. In each case isolation is on before the rail can fall.

An AXI reset in ``WAIT_ACK``, ``SETTLE`` or ``RESET`` drops the request and returns to ``OFF``
without an abort. No slot can be busy then, and the grant hold is left as it was.

One ``clk`` cycle after isolation comes on, the core frees every accumulating or draining slot and
counts it in ``LOST_COUNT``, empties the crossbar output and collection buffers, and ends a
codeword that holds a decoder port with an abort word (interface specification, Modes and
resets). The controller passes through ``WAIT_LOW`` to ``OFF``, except
after an AXI reset, which goes to ``OFF`` directly. Beats that arrive while the instances are off
are dropped and counted in ``DROP_COUNT``, and slot requests wait.

After an abort, software reads ``PWR_STATUS`` and ``LOST_COUNT`` and powers up again when the
switch is healthy. A write of ``PWR_CTRL`` = 0x0 clears the sticky bits and keeps the instances
off, and a write of 0x1 clears them and starts the power-up. Software stops the sequencer's passes
for every codeword that did not end at a decoder port before it writes ``RESUME``.

Grant hold
----------

A slot freed by an abort or by ``rst_n`` can still have passes on their way from a sequencer that
was never told. The quiet time is far too short to outlast them, so the slot allocator keeps a
grant hold in the ``clk`` domain and grants no slot while it is set. Only a ``RESUME`` write
releases it.

- It is set by every abort and by the internal core reset. The controller's abort pulse lasts one
  ``axi_aclk`` cycle from the edge where isolation comes on, and the hold is set at the next
  ``clk`` edge. The core reset includes the one at power-on, so the hold stays set from power-on
  until the first ``RESUME``.
- A clean power-down through ``DRAIN``, an acknowledge time-out and an AXI reset with the
  instances off leave it as it was.
- A write of 1 to ``RESUME[0]`` (``axi_wstrb[0]`` set) clears it at the first ``clk`` edge after
  the write response rises, well inside the four ``clk`` cycles that the interface specification
  allows. ``slot_req_ready`` can rise at that same edge. An abort in the same cycle wins over the
  write, and a write while the core is in reset is lost.
- ``STATUS[17]`` shows it two to three ``axi_aclk`` cycles late, through two sampling flops, so a
  read right after the ``RESUME`` response can still return 1.
- Beats for the freed ids are dropped and counted as for any free slot. The quiet time of a freed
  id runs from its free as usual, so an id freed less than ``QUIET`` cycles before the release
  waits out the rest.

After ``rst_n`` alone the power state is kept, so software only stops or resets the sequencer and
writes ``RESUME`` = 0x1.

Register writes
---------------

A power-up from reset, or after an abort, is this sequence of writes. Writes marked optional are
needed only when the reset value does not suit the switch or the workload.

===== ====================== ========== ======================================================
Step  Register               Value      Condition
===== ====================== ========== ======================================================
1     ``PWR_SETTLE``,        as needed  optional
      ``PWR_ACK_TIMEOUT``,
      ``PWR_DOWN_TIMEOUT``,
      ``QUIET``, ``INC[p]``,
      ``CTRL``
2     ``PWR_CTRL``           0x1        clears any sticky bit and starts, then poll
                                        ``PWR_STATUS[2:0]`` until it reads 4
3     ``RESUME``             0x1        once the sequencer has no passes from before
===== ====================== ========== ======================================================

Scan
----

In ``scan_mode`` the clamps are transparent, the root clock gates are open through their test
enable, and ``pwr_sw_req`` is held high by a gate after its register, so shifting the power
controller's flops never moves the switch. The tester holds ``pwr_sw_ack`` high before
``scan_mode`` rises.

Checks
------

- ``tests/fourstate/run.sh`` simulates the top in four states with Icarus. The instance outputs
  are forced unknown while the acknowledge is low, and the bench checks the top's outputs against
  a second top whose instance outputs are held at 0, AXI4-Lite access while off, the state order
  at power-up, one merged codeword, power-down and ``scan_mode`` entered from ``OFF``. A second
  run checks that no handshake output, ``dec_last``, ``dec_abort`` or ``pwr_sw_req`` is unknown
  after reset. Each check is also run once on a copy of the RTL broken so that it must fail.
- ``scripts/check_clamps.py`` reads a gate-level netlist of the top and fails on any instance
  output that reaches always-on logic other than through a clamp whose other input is
  ``clamp_iso_n``. ``tests/check_clamps_test.sh`` runs it on a good netlist and on three broken
  copies.
- The top's bench covers the acknowledge faults, the abort word and the grant hold
  (``+test=ack_fault`` with ``+then=abort_full_port``, ``+test=axi_reset``, ``+test=core_reset``
  with ``+then=reset_quiet``, ``+test=power_cycle``). In ``+test=ack_fault`` and
  ``+test=power_cycle`` an AXI reset in ``OFF`` finds each sticky bit set and must clear it.
