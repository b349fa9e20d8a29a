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

Isolation
---------

Every instance output passes one ``rrm_iso_clamp`` bit, an ``AND2x2_ASAP7_75t_R`` in the top at
the instance pin, 144 per instance and 1,152 in all. The clamps hold their outputs at 0 while
isolation is on.

=================== ========================================================================
Signal              Function
=================== ========================================================================
``iso_n``           from the power controller, low while the instances are isolated. High
                    only in ``ON`` and ``DRAIN``. It falls at the edge where the register
                    domain enters reset, the same edge that drops ``pwr_sw_req``.
``clamp_iso_n``     ``iso_n`` or ``scan_mode``, the enable of every clamp (active low)
``pwr_sw_req``      the controller's request or ``scan_mode``
``pwr_sw_ack``      from the switch, high while ``VDD_SW`` is good, sampled by the controller
                    through a two-flop synchronizer on ``axi_aclk``
=================== ========================================================================

Registers
---------

Offsets and reset values are those of the interface specification. Times count ``axi_aclk``
cycles.

=========== ==================== ==========================================================
Offset      Register             Use here
=========== ==================== ==========================================================
0x004       ``STATUS``           [17] grant hold, [16] instances on, [15:0] busy slots
0x008       ``PWR_CTRL``         [0] ``on``. Any write clears the sticky bits of
                                 ``PWR_STATUS``
0x00C       ``PWR_STATUS``       [2:0] state, [8] acknowledge time-out, [9] power-down
                                 time-out, [10] acknowledge lost
0x010       ``PWR_SETTLE``       cycles from the acknowledge to the clocks (reset 0x10)
0x014       ``PWR_ACK_TIMEOUT``  cycles allowed for the acknowledge to rise (reset 0x400)
0x018       ``PWR_DOWN_TIMEOUT`` cycles allowed for the slots to free (reset 0x10000)
0x024       ``LOST_COUNT``       codewords lost by an abort (``clk`` domain, reset by
                                 ``rst_n`` only)
0x02C       ``RESUME``           [0] write 1 to release the grant hold
=========== ==================== ==========================================================

Power-up
--------

Software sets the settle and time-out values if the reset values do not suit the switch, then
writes ``PWR_CTRL`` = 0x1 in ``OFF``. It polls ``PWR_STATUS[2:0]`` until it reads 4. Slots are not
granted yet, because the grant hold is set (below). Once the flash sequencer has no passes left
from before, software writes ``RESUME`` = 0x1 and requests are granted from then on.

The request goes out only after the controller has sampled the acknowledge low. An acknowledge
that is still high from the last power-up (after an AXI reset, or an abort whose rail has not yet
fallen) keeps the controller in ``OFF`` with the request low, with no time-out, until it falls.
Without this rule the old acknowledge would be taken as the answer and the clamps would open on a
falling rail.

===== ============ ======================================================== ====================
State Name         What happens                                             Software reads
===== ============ ======================================================== ====================
0     ``OFF``      request low, clamps on, instances in reset, gates closed ``STATUS[16]`` = 0
1     ``WAIT_ACK`` ``pwr_sw_req`` rises on the edge after the write, or     ``PWR_STATUS`` = 0x1
                   three edges after a stale acknowledge falls
2     ``SETTLE``   acknowledge seen, ``PWR_SETTLE`` cycles counted, a fall  ``PWR_STATUS`` = 0x2
                   of the acknowledge aborts
3     ``RESET``    root clock gates open, instance reset held for 4 cycles, ``PWR_STATUS`` = 0x3
                   then released for 2 more with the clamps still on
4     ``ON``       clamps off, slot requests granted once the hold is off   ``PWR_STATUS`` = 0x4,
                                                                            ``STATUS[16]`` = 1
===== ============ ======================================================== ====================

From the write to ``ON`` takes the switch's own delay, plus two cycles in the acknowledge
synchronizer, plus ``PWR_SETTLE`` cycles, plus 6 cycles in ``RESET``, plus a cycle or two of
register latency. The instances reset synchronously, so the gates stay open for the whole of
``RESET``, which gives them far more than the two clock edges they need.

If the acknowledge does not rise within ``PWR_ACK_TIMEOUT`` cycles, the controller drops the
request and returns to ``OFF`` with ``PWR_STATUS[8]`` set. It does not start again while a sticky
bit is set, even though ``PWR_CTRL[0]`` still reads 1. To retry, software writes ``PWR_CTRL`` =
0x1 again, which clears the bits and starts a new power-up.

Power-down
----------

Software should stop issuing slot requests, let the open codewords finish, then write
``PWR_CTRL`` = 0x0 in ``ON``.

===== ============ ======================================================== ====================
State Name         What happens                                             Software reads
===== ============ ======================================================== ====================
5     ``DRAIN``    no new grants, wait for every slot to be freed, up to    ``PWR_STATUS`` = 0x5,
                   ``PWR_DOWN_TIMEOUT`` cycles                              ``STATUS[15:0]`` busy
6     ``WAIT_LOW`` clamps on, instances in reset, gates closed, request low ``PWR_STATUS`` = 0x6
0     ``OFF``      acknowledge has fallen                                   ``PWR_STATUS`` = 0x0,
                                                                            ``STATUS[16]`` = 0
===== ============ ======================================================== ====================

A power-down that runs past ``PWR_DOWN_TIMEOUT`` goes on as an abort and sets ``PWR_STATUS[9]``.
Software then reads ``LOST_COUNT`` for the codewords that were lost.

Abort
-----

Three events take the instances down without waiting for the slots:

- the acknowledge falls in ``SETTLE``, ``RESET``, ``ON`` or ``DRAIN`` (``PWR_STATUS[10]``). A fall
  in ``SETTLE`` or ``RESET`` is a failed power-up and is handled in the same way.
- the power-down time-out (``PWR_STATUS[9]``).
- ``axi_aresetn`` with the instances on. The controller and the registers reset to ``OFF``, so the
  sticky bits and ``PWR_CTRL`` read 0 afterwards. ``LOST_COUNT`` survives, because it is in the
  core domain.

Isolation goes on at the first ``axi_aclk`` edge, and for an AXI reset as soon as the raw reset
falls, before the rail can drop. The core then frees every accumulating or draining slot and counts
it in ``LOST_COUNT``, empties the crossbar output and collection buffers, and ends a codeword that
holds a decoder port with one word that has ``dec_last`` and ``dec_abort`` set, zero data and the
next word index. The controller passes through ``WAIT_LOW`` to ``OFF``. Beats that arrive while
the instances are off are dropped and counted in ``DROP_COUNT``, and slot requests wait.

Every abort sets the grant hold. After an abort, software reads ``PWR_STATUS`` and ``LOST_COUNT``,
writes ``PWR_CTRL`` = 0x0 to clear the sticky bits, and powers up again as above when the switch is
healthy. It stops the sequencer's passes for every codeword that did not end at a decoder port
before it writes ``RESUME``.

Grant hold
----------

A slot freed by an abort or by ``rst_n`` can still have passes on their way from a sequencer that
was never told. The quiet time is far too short to outlast them, so the slot allocator keeps a
grant hold in the ``clk`` domain and grants no slot while it is set.

- It is set by every abort, at the edge where the instances are taken down, and by the internal
  core reset. The core reset includes power-on, so the hold is always set at first power-up.
- A clean power-down through ``DRAIN`` leaves it as it was.
- A write of 1 to ``RESUME[0]`` clears it within four ``clk`` cycles of the write response. An
  abort in the same cycle wins over the write, and a write while the core is in reset is lost.
- ``STATUS[17]`` shows it two to three ``axi_aclk`` cycles late, so a read right after the
  ``RESUME`` response can still return 1.
- Beats for the freed ids are dropped and counted as for any free slot. The quiet time still runs
  after the hold is released.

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
2     ``PWR_CTRL``           0x0        only after an abort, to clear the sticky bits
3     ``PWR_CTRL``           0x1        then poll ``PWR_STATUS[2:0]`` until it reads 4
4     ``RESUME``             0x1        once the sequencer has no passes from before
===== ====================== ========== ======================================================

Scan
----

In ``scan_mode`` the clamps are transparent and ``pwr_sw_req`` is held high by a gate after its
register, so shifting the power controller's flops never moves the switch. The tester holds
``pwr_sw_ack`` high before ``scan_mode`` rises. The controller itself does not react to an
acknowledge that rises in ``OFF``.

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
  ``clamp_iso_n``. ``tests/check_clamps_test.sh`` runs it on a good netlist and on two broken
  copies.
