Torugart-RRM interfaces
=======================

The merger has two levels. ``rrm_top`` is on the always-on rail ``VDD`` and holds the register
file, the increment table, the slot allocator, the ingress crossbar, the release arbiter and the
power controller. Eight copies of the hardened ``rrm_merger`` (``u_merger_0`` to ``u_merger_7``)
are on the switched rail ``VDD_SW``. This note gives every port and register at both levels, the
transfer rules on each interface, and the outcome wherever two requests can meet on one address or
resource. Every number that a testbench needs is here, once.

Conventions
-----------

- Every stream is valid/ready. A transfer happens on a rising edge of its clock where valid and
  ready are both high. Valid never waits for ready, and once valid is high the payload is held
  until the transfer.
- Every ready that leaves a level comes from a flop.
- A codeword has ``N`` beats, 1 to 512. Beat ``b`` carries hard bits ``32b`` to ``32b+31``, with
  bit ``32b+i`` on data bit ``i``.
- A decoder or release word ``w`` carries the LLRs of bits ``32w`` to ``32w+31``, with the LLR of
  bit ``32w+i`` on data bits ``[4i+3:4i]``.
- LLRs and increments are 4-bit two's complement. A sum saturates at +7 and -8.
- A slot id is 4 bits. Bits ``[3:1]`` name the instance and bit 0 the slot within it.
- A pass index is 4 bits. The release threshold ``T`` is 1 to 16 passes and is carried as ``T-1``.

Top-level ports
---------------

All ports are on ``VDD``. Port edges follow the floorplan in the plan.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ============================================================
Port              Dir Width Function
================= === ===== ============================================================
``clk``           in  1     core clock, 1.0 ns (10 ns in scan shift)
``axi_aclk``      in  1     register clock, ``clk`` divided by two outside the block,
                            rising edges aligned with every second rising edge of ``clk``
``rst_n``         in  1     core reset, active low, asynchronous to the block
``axi_aresetn``   in  1     register reset, active low, asynchronous to the block
``scan_en``       in  1     scan shift enable
``scan_mode``     in  1     test mode, held high for the whole of scan test
``scan_in``       in  20    chain inputs, ``[2i]`` and ``[2i+1]`` for ``u_merger_i``,
                            ``[19:16]`` for the top
``scan_out``      out 20    chain outputs, same numbering, ``[15:0]`` low while ``scan_mode`` is
                            low
================= === ===== ============================================================

Channel ingress (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen channels, indexed ``c`` = 0 to 15. Field ``f`` of channel ``c`` sits at bits
``[c*W+W-1:c*W]`` of its bus, where ``W`` is the field width.

============== === ===== ===========================================================
Port           Dir Width Function
============== === ===== ===========================================================
``ch_valid``   in  16    beat valid
``ch_ready``   out 16    beat accepted, from a flop
``ch_data``    in  512   32 hard bits per channel
``ch_slot``    in  64    4-bit slot id per channel
``ch_pass``    in  64    4-bit pass index per channel
``ch_beat``    in  144   9-bit beat number per channel
``ch_last``    in  16    last beat of the pass
============== === ===== ===========================================================

Slot requests (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== ====================================================
Port                  Dir Width Function
===================== === ===== ====================================================
``slot_req_valid``    in  1     request for a codeword slot
``slot_req_ready``    out 1     request accepted, from a flop
``slot_req_passes``   in  4     release threshold less one
``slot_gnt_valid``    out 1     one-cycle grant, in the cycle after the request is accepted
``slot_gnt_id``       out 4     granted slot id, valid with ``slot_gnt_valid``
===================== === ===== ====================================================

Decoder ports (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

Two ports, ``k`` = 0 and 1, laid out per port as the channel buses are.

============== === ===== ===========================================================
Port           Dir Width Function
============== === ===== ===========================================================
``dec_valid``  out 2     word valid
``dec_ready``  in  2     word accepted
``dec_data``   out 256   32 LLRs per port
``dec_slot``   out 8     4-bit slot id per port
``dec_word``   out 18    9-bit word index per port
``dec_last``   out 2     last word of the codeword
``dec_abort``  out 2     the codeword was lost, set only with ``dec_last``
============== === ===== ===========================================================

AXI4-Lite slave (``axi_aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

12-bit byte addresses, 32-bit data, no ``PROT``. Signals ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.

- ``axi_awready`` and ``axi_wready`` rise together for one cycle, the cycle after address and
  data are both seen valid with no response waiting. The write is taken in that cycle, and
  ``axi_bvalid`` follows in the next cycle.
- ``axi_arready`` is high while no read data is waiting. A read is taken when it meets
  ``axi_arvalid``, and ``axi_rvalid`` follows in the next cycle.
- Both rules hold from the first cycle after the register domain's reset.
- Address bits ``[1:0]`` are ignored. Byte strobes apply to every RW register.
- Bits outside a register's fields read 0 and ignore writes. Reads of mapped registers, ``RESUME``
  included, answer ``OKAY``.
- An unmapped address reads 0 and answers ``SLVERR`` (2'b10). A write to it, or to a read-only
  register, changes nothing and answers ``SLVERR``, except the write-to-clear counters below,
  which answer ``OKAY``.

Power handshake (``axi_aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ===========================================================
Port           Dir Width Function
============== === ===== ===========================================================
``pwr_sw_req`` out 1     request for ``VDD_SW`` to the package switch, forced high in
                         ``scan_mode``
``pwr_sw_ack`` in  1     switch acknowledge, high while ``VDD_SW`` is good
============== === ===== ===========================================================

Register map
------------

All registers are in the ``axi_aclk`` domain and reset by ``axi_aresetn`` alone, except the three
event counters, which count in the ``clk`` domain and are reset by ``rst_n``. Times are in cycles of
the clock named.

=========== ==================== ====== ========== ==================================================
Offset      Name                 Access Reset      Fields
=========== ==================== ====== ========== ==================================================
0x000       ``CTRL``             RW     0x0        [0] ``cg_force``: holds every activity gate open
0x004       ``STATUS``           RO     0x0        [15:0] slot busy, from the grant until the slot is
                                                   freed, one bit per slot id;
                                                   [16] instances on; [17] grant hold
0x008       ``PWR_CTRL``         RW     0x0        [0] ``on``: 1 asks for power-up, 0 for power-down.
                                                   A write also clears the sticky bits of ``PWR_STATUS``
0x00C       ``PWR_STATUS``       RO     0x0        [2:0] state (table below); [8] acknowledge time-out;
                                                   [9] power-down time-out; [10] acknowledge lost
0x010       ``PWR_SETTLE``       RW     0x10       [15:0] ``axi_aclk`` cycles from acknowledge to clocks on
0x014       ``PWR_ACK_TIMEOUT``  RW     0x400      [19:0] ``axi_aclk`` cycles allowed for the acknowledge
                                                   to rise
0x018       ``PWR_DOWN_TIMEOUT`` RW     0x10000    [19:0] ``axi_aclk`` cycles allowed for slots to free
                                                   at power-down
0x01C       ``QUIET``            RW     0x40       [11:0] ``clk`` cycles before a freed slot id is granted
                                                   again
0x020       ``DROP_COUNT``       RO/W2C 0x0        [31:0] beats accepted and dropped; a write clears it
0x024       ``LOST_COUNT``       RO/W2C 0x0        [31:0] codewords lost by an abort; a write clears it
0x028       ``ERROR_COUNT``      RO/W2C 0x0        [31:0] beats that an instance dropped (``st_error``); a
                                                   write clears it
0x02C       ``RESUME``           WO     0x0        [0] write 1 to release the grant hold; reads 0
0x100+4p    ``INC[p]``           RW     0xF1       [3:0] ``inc0``, added for hard bit 0 on pass ``p``;
                                                   [7:4] ``inc1``, added for hard bit 1 on pass ``p``
=========== ==================== ====== ========== ==================================================

``p`` runs from 0 to 15. The reset value gives +1 for a 0 and -1 for a 1 on every pass.

Power states in ``PWR_STATUS[2:0]``:

===== =========== ==========================================================================
Code  State       Meaning
===== =========== ==========================================================================
0     OFF         request low, isolation on, instances in reset, root clock gates closed
1     WAIT_ACK    request high, waiting for the acknowledge. The request falls exactly
                  ``PWR_ACK_TIMEOUT`` cycles after entry
2     SETTLE      acknowledge seen, counting ``PWR_SETTLE``, the acknowledge watched
3     RESET       root clock gates open, instances in reset for 4 ``axi_aclk`` cycles, then
                  reset released for 2 more with isolation still on
4     ON          isolation off, slots granted
5     DRAIN       power-down asked, no new grants, waiting for every slot to be free. Ends by
                  time-out exactly ``PWR_DOWN_TIMEOUT`` cycles after entry
6     WAIT_LOW    isolation on, instances in reset, gates closed, request low, waiting for
                  the acknowledge to fall
===== =========== ==========================================================================

A time-out value of 0 acts as 1. A slot reads free in ``STATUS[15:0]`` from the second ``clk`` edge
after its last word is taken, and DRAIN ends at the first ``axi_aclk`` edge from then on.

``cg_force`` opens the instances' root clock gates while their clocks are on, and every gate inside
the instances. The gates of the top's buffer entries are load enables, which clock an entry only when
it is written, so they follow their writes whatever ``cg_force`` says.

Event counters wrap at 2^32. A counter read and an event in the same cycle give the old value. A
write to a counter and an event in the same ``clk`` cycle leave 0.

Ingress rules
-------------

A channel carries beats of any slot. The top takes the slot id from each beat and sends the beat to
that slot's instance. For every accepted beat the top decides, in order:

1. If the instances are not on (``STATUS[16]`` low), the beat is dropped and counted in
   ``DROP_COUNT``.
2. If the slot is not accumulating (free, in its quiet time, or draining), the beat is dropped and
   counted in ``DROP_COUNT``.
3. Otherwise the beat goes to the instance with ``inc0`` and ``inc1`` from ``INC[pass]``,
   ``first`` set while no pass of the slot has completed, and ``final`` set on the ``ch_last`` beat
   that completes the slot's threshold. A ``ch_last`` beat completes a pass. The slot's count is
   read and updated in one stage, so a beat right behind a pass-ending beat sees the new count.

The sequencer must send the passes of one slot on one channel, one pass after another, with beats
0 to ``N-1`` in order, and must send no beat for a slot after its final pass. A beat that breaks
this is dropped where the design can see it (rule 2, or ``st_error`` at the instance), and is
otherwise merged as it comes.

The length ``N`` is taken from the ``ch_last`` beat of the first pass (``N = beat + 1``). A later
pass's beat with a beat number of ``N`` or more is dropped by the instance, which pulses ``st_error``.
The last beat of a later pass completes the pass whatever its beat number.

Burst tolerance. ``ch_ready`` falls only when the channel's two-entry skid register is full. A
channel whose instance is blocked can send two more beats after the last one accepted, and an
instance absorbs ``BUF_DEPTH`` beats of a blocked release path before its ``in_ready`` falls.

Slot allocation
---------------

A slot is free, quiet, accumulating or draining. A request is accepted only while the power state
is ON (not in DRAIN), ``rst_n`` is released, the grant hold is off, and a free slot exists whose
quiet time has run out. The grant names:

1. a free slot of an instance with no accumulating or draining slot, the lowest such instance
   first, and within it local slot 0 first;
2. otherwise the free slot that was freed longest ago. The order among slots freed in the same
   cycle is free.

A granted slot accumulates with threshold ``slot_req_passes + 1``. Its final beat starts the drain
(draining). It is freed when its last word is accepted at a decoder port, or by an abort or
``rst_n``. It then stays quiet: a request can take it from ``QUIET`` + 1 cycles after the free. A
last word frees its slot one cycle after its transfer, and an abort one ``clk`` cycle after isolation
comes on. ``rst_n`` frees every slot at the end of the internal reset.

Grant hold. A slot freed by an abort or by ``rst_n`` may still have passes on their way from a
sequencer that was never told, and the quiet time is far too short to outlast them (a codeword
with ``T`` = 4 and ``N`` = 512 owes up to 2,048 beats plus the page re-reads). So every abort and
every core reset set the grant hold, and no slot id is granted while it is set. Beats for the freed
ids are dropped and counted as for any free slot. Firmware stops the old passes and then writes 1
to ``RESUME[0]``, which clears the hold. The hold is in the ``clk`` domain, set by the internal
core reset, so it is also set after power-on. ``STATUS[17]`` shows it, two to three ``axi_aclk``
cycles late. A ``RESUME`` write reaches the allocator within four ``clk`` cycles of its write
response. Quiet time still applies after the hold is released. A ``RESUME`` write while the core
is in reset is lost.

Release and decoder ports
-------------------------

A draining slot sends words 0 to ``N-1`` in order. Both decoder ports share one round-robin order
over the instances, and a port picks its next codeword once it has taken the last word of the
current one into its two-entry register. A port stays with one codeword from word 0 to its last word, so the words of one
codeword never split over the two ports and never interleave with another codeword's on one port.
Two instances that want the same free port in the same cycle are served in round-robin order. The
two ports may carry words of two codewords in the same cycle.

Without contention, the first word of a codeword reaches ``dec_valid`` at most 12 ``clk`` cycles
after the last beat of its final pass is accepted at ``ch_valid``/``ch_ready``. Without contention
means that no beat is queued ahead of the final beat between ``ch_ready`` and the instance's
pipeline, and a decoder port is free. A queue that earlier contention left in the channel's skid
register, the crossbar or the ingress FIFO lasts while the channel sends at full rate, and adds a
cycle per queued beat.

Modes and resets
----------------

``rst_n`` alone. The core domain resets: every slot is freed without a count, the channel skid,
crossbar, collection and decoder registers are emptied, and the instances are reset. The registers,
the increment table and the power state are kept. ``rst_n`` passes a two-flop synchronizer, so the
core enters reset at the second rising edge of ``clk`` after ``rst_n`` falls and leaves it at the
second rising edge after ``rst_n`` rises. While the core is in reset, ``ch_ready``,
``slot_req_ready``, ``slot_gnt_valid`` and ``dec_valid`` are low. A transfer taken in the two cycles
before the internal reset is lost with it. The first cycle after the internal reset ends accepts
beats again. Slot ids freed by the reset are granted only after the grant hold is released by a
``RESUME`` write.

``axi_aresetn`` alone. The register domain resets: every register and the increment table return to
their reset values and the power state goes to OFF. An AXI reset with the instances on is an abort.
It passes its own two-flop synchronizer on ``axi_aclk``, as ``rst_n`` does on ``clk``, and while the
register domain is in reset ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low. The register domain enters reset at the second rising edge of
``axi_aclk`` after ``axi_aresetn`` falls, and the power controller's flops take the reset at the
third. At that edge ``iso_n`` and ``pwr_sw_req`` fall together, so isolation is on before the rail
can fall.

Abort. An acknowledge that falls while on, a power-down time-out and an AXI reset each take the
instances down at once. ``iso_n`` falls at the first ``axi_aclk`` edge after the abort is seen,
which for an acknowledge is the third edge after the pin falls (two to three cycles later). The
clamps are AND gates on ``iso_n`` with no register of their own, so they hold every instance
output at 0 from that same edge. One ``clk`` cycle later, in the core, every accumulating or
draining slot is freed and counted in ``LOST_COUNT``, the crossbar and collection
buffers are emptied, and a decoder port that holds a codeword ends it with one word that has
``dec_last`` and ``dec_abort`` set, zero data, and the next word index. Beats that arrive while the
instances are off are dropped and counted. So is a beat accepted before the abort that has not yet
passed the drop decision beside its arbiter. A beat already past it is lost without a count. Slot
requests wait.

The words already in a decoder port's two-entry register when an abort comes are delivered. If the
last of them is not its codeword's last word, the abort word follows it with the next index. A
codeword whose last word is already in that register is delivered whole and still counted in
``LOST_COUNT``. Taking a word after an abort
frees nothing, so an id that has been granted again is not freed by its old owner's word.

After an abort, firmware must stop the sequencer's passes for every codeword that did not end at a
decoder port before it writes ``RESUME``. The top sends no abort word on ``rst_n``, so the decoder
must be reset together with ``rst_n``, and the grant hold keeps the freed ids until firmware has
stopped the sequencer's old passes.

Switch handshake. The controller raises ``pwr_sw_req`` only after it has sampled ``pwr_sw_ack``
low, so an acknowledge left high from an earlier power-up, for example after an AXI reset or an
abort, is never taken as the answer to a new request. A power-up asked for while the acknowledge is
still high waits in OFF, without a time-out, until the acknowledge falls. An acknowledge that falls
in SETTLE or RESET is a failed power-up: it is handled as an abort, sets ``PWR_STATUS[10]`` and
goes to WAIT_LOW. The acknowledge is sampled through a two-flop synchronizer on ``axi_aclk``.

Scan. In ``scan_mode`` isolation is off, every clock gate is open, and ``pwr_sw_req`` is forced high
by an always-on gate after its register. Scan test starts with ``pwr_sw_ack`` high.

Merger instance ports
---------------------

Every port is on the spine edge and meets a flop within 20 um. Every output is registered. The
parameter ``BUF_DEPTH`` (default 7, range 4 to 12) sets the ingress and release buffer depths.

============== === ===== ===========================================================
Port           Dir Width Function
============== === ===== ===========================================================
``clk``        in  1     gated core clock from the top's root clock gate
``rst_n``      in  1     synchronous reset, active low
``cg_force``   in  1     holds the instance's clock gates open
``scan_en``    in  1     scan shift enable, opens every clock gate
``scan_mode``  in  1     test mode, opens every clock gate
``scan_in``    in  2     chain inputs
``scan_out``   out 2     chain outputs, not specified outside scan shift
``in_valid``   in  1     beat valid
``in_ready``   out 1     beat accepted, from a flop
``in_data``    in  32    hard bits
``in_slot``    in  1     local slot
``in_beat``    in  9     beat number
``in_last``    in  1     last beat of its pass
``in_first``   in  1     the beat belongs to the slot's first pass: write, do not add
``in_final``   in  1     the beat completes the threshold: drain after it
``in_inc0``    in  4     increment for a hard 0
``in_inc1``    in  4     increment for a hard 1
``rel_valid``  out 1     release word valid
``rel_ready``  in  1     release word accepted
``rel_data``   out 128   32 LLRs
``rel_slot``   out 1     local slot of the word
``rel_word``   out 9     word index
``rel_last``   out 1     last word of the drain
``st_error``   out 1     one-cycle pulse for each beat the instance dropped
============== === ===== ===========================================================

Instance behaviour seen at its ports:

- A ``in_first`` beat sets each LLR of its row to ``in_inc0`` or ``in_inc1`` by the bit. A beat
  without ``in_first`` adds them with saturation. Every beat sees all earlier beats to its row.
- The ``in_first`` beat with ``in_last`` sets the slot's length ``N = in_beat + 1``. A later beat
  of that slot with ``in_beat`` of ``N`` or more is dropped with ``st_error``. A beat of a slot
  that is draining is dropped with ``st_error``.
- After the ``in_final`` beat, the slot is drained as words 0 to ``N-1`` on ``rel_*``, with
  ``rel_last`` on word ``N-1``. A second slot that reaches its final beat during a drain is drained
  when the first drain ends. Beats of the other slot are taken at one per cycle throughout.
- ``in_ready`` stays high while fewer than ``BUF_DEPTH`` beats are held. With ``rel_ready`` held
  high and at most one slot accumulating, ``in_ready`` never falls. While both slots accumulate, a
  head beat can wait a cycle for a bank pair whose posted write is displaced by a second write, so
  the held count can grow and ``in_ready`` can fall.
- After reset both slots are empty, nothing drains, and ``in_ready`` rises in the first cycle after
  ``rst_n`` is seen high.

Where requests meet
-------------------

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
Two beats on one row (any two passes, any   The later beat adds to the result of the earlier
spacing)                                    one. No beat is held for it.
Two passes of one slot                      Cannot overlap: they come on one channel in order.
                                            The second pass's first beat sees the first pass's
                                            count (``first`` clear).
Two channels at one instance in one cycle   The instance's arbiter takes one, round-robin over
                                            the 16 channels. The other waits in its skid
                                            register.
Two instances at one decoder port           Round-robin over instances. The other waits in its
                                            collection buffer.
Drain read and beat read on one bank pair   The beat goes first. The drain reads in the next
                                            free cycle.
Write-back and read on one bank pair        The read goes first. The write waits in the pair's
                                            posted-write register.
AXI read and write of one register in one   The read returns the old value. The write takes
cycle                                       effect at that edge.
Slot request while the last slot is freed   The request waits for the quiet time.
``rst_n`` in mid-traffic                    As under resets. Beats in flight are lost without a
                                            count. Accesses in the first cycle after are served.
``axi_aresetn`` in mid-traffic              Abort, as under resets.
Power-down with codewords in flight         The power controller waits for every slot to be
                                            freed, up to ``PWR_DOWN_TIMEOUT``, then aborts.
Acknowledge falls while on                  Abort, with ``PWR_STATUS[10]`` set.
Acknowledge falls in SETTLE or RESET        Failed power-up: abort, ``PWR_STATUS[10]`` set,
                                            then WAIT_LOW.
Power-up asked with the acknowledge still   The request stays low in OFF until the acknowledge
high (after an AXI reset or an abort)       is sampled low.
Slot request after an abort or ``rst_n``    Waits until the grant hold is released by a
                                            ``RESUME`` write, then for the quiet time.
Acknowledge never rises                     After ``PWR_ACK_TIMEOUT`` the request is dropped, the
                                            state returns to OFF and ``PWR_STATUS[8]`` is set.
``QUIET`` written while ids are quiet       Ids already quiet keep the value of their free.
``PWR_SETTLE``, ``PWR_ACK_TIMEOUT`` or      The count in progress is compared with the new value
``PWR_DOWN_TIMEOUT`` written while it       from the edge after the write.
counts
``INC[p]`` written while beats of pass      The beats take the new pair from one beat on, in
``p`` flow                                  order. Earlier beats keep the old pair.
=========================================== ====================================================
