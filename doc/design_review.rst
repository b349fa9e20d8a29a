Torugart-RRM design review
==========================

The plan was reviewed before design work started, by working concrete cases through it and
recomputing its budgets. Each row is a fault that was shown with a failing case. The fix is the one
now in the plan, and the last column names the bench run, script or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Latency of short codewords. With ``N`` = 1 the drain's first read waited for the final beat's
       write, giving 12 to 13 cycles, and 14 with the spare stages. ``N`` = 512 gave 9, because a
       write-back took pair 0.
     - high
     - The drain takes each word through the ingress bypass, so it never waits on a write. The
       latency was recounted at 8, at most 9 for ``N`` of 0 or 1 modulo 4 and at most 10 for
       ``N`` = 1, which leaves room for one extra stage only.
     - top ``+test=latency`` for ``N`` of 1, 2, 3, 4, 5 and 512, each at most 12
   * - R2
     - Write-backs took ingress cycles. A later-pass beat reads its pair at I+1 and writes at I+4, so
       at a pass break with ``N`` of 3 modulo 4 the head met the write-back of the beat three earlier
       and was held. ``N`` = 3 gave 762 beats per kilocycle, ``N`` = 511 gave 998.5 and ``N`` = 1
       gave 516.
     - high
     - A bypass over every write not yet in the SRAM, with the read skipped when the row is in
       flight, and a one-entry posted-write register per pair so that reads go first.
     - partition ``+test=throughput`` (``N`` of 1, 2, 3, 7, 511 and 512, passes back to back, each at
       1,000 beats per kilocycle), and the pipeline model (``make model``)
   * - R3
     - Lowest-free-slot grants doubled codewords up. Grants 0, 8, 1, 9 put two codewords on each of
       two instances, which then shared one beat per cycle while six instances idled.
     - medium
     - A free slot of an instance with no active slot is granted first, otherwise the slot freed
       longest ago.
     - top ``+test=spread``
   * - R4
     - Short codewords starved the other slot's drain. With ``N`` = 2, reads and write-backs took
       pairs 0 and 1 in every cycle and the drain of the other slot stopped.
     - medium
     - The read skip of R2, and reads ahead of posted writes.
     - partition ``+test=short_drain``
   * - R5
     - Two decoder ports cap the top's rate. Eight instances at one beat per cycle need ``8/T`` words
       per cycle against 2, so at ``T`` = 3 the top reached 750 beats per kilocycle per instance.
     - medium
     - None to the design, since the rate follows from the two ports that the decoder offers. The
       bound of ``T`` of 4 or more is stated, and the top's workload uses ``T`` of at least 5.
     - top ``+test=workload``
   * - R6
     - An AXI reset or a lost acknowledge left the core holding dead slots. The power controller fell
       straight to off and the clamps held ``rel_valid`` low, so a decoder port locked to a codeword
       waited for a last word that never came, and a later power-down waited for free slots that
       never came either.
     - high
     - An abort path. Isolation comes first, every slot is freed and counted as lost, the crossbar
       and collection buffers are emptied, and a locked port ends its codeword with ``dec_last`` and
       ``dec_abort``. The power-down wait and the acknowledge have time-outs.
     - top ``+test=axi_reset``, ``+test=ack_fault`` and ``+test=power_cycle``, the first two followed
       by a clean power-up and a checked merge
   * - R7
     - Scan shift moved the package switch. The register that drives ``pwr_sw_req`` is on a chain,
       so shifting toggled the switch and dropped ``VDD_SW`` while isolation was forced off.
     - high
     - An always-on gate forces ``pwr_sw_req`` high in ``scan_mode``, held constant by the
       ``scan_shift`` case analysis. Scan starts with the acknowledge high.
     - the scan shift simulation, which checks that ``pwr_sw_req`` stays high, and the four-state
       simulation, which enters scan mode once
   * - R8
     - A core reset never reached the gated instances. Their flops reset synchronously, but the
       reset cleared every activity term, so the root clock gates closed and the instances kept stale
       beats that later merged into a re-granted slot.
     - high
     - The root gate is open while the instances' reset is asserted and for two edges after.
     - top ``+test=core_reset``, with a beat in the first cycle after the reset and a checked merge
   * - R9
     - ``N`` = 1 missed the latency with a pass three cycles ahead. The final beat was held a cycle
       and ``dec_valid`` came at 13.
     - high
     - As R1.
     - As R1, with ``N`` = 1 run again with two idle cycles between passes
   * - R10
     - Stray beats merged into a re-granted slot. A pass beyond the threshold, or beats sent after
       ``rst_n`` freed the slot, were dropped while it drained but taken as the first pass of the next
       owner once the id was granted again.
     - medium
     - Grants of the slot freed longest ago, and a programmed quiet time (``QUIET``) before a freed
       id is granted again. The interface specification states that the sequencer sends no beat
       after the final pass, and the design plan (Resets) that it is reset with ``rst_n``.
     - top ``+test=overrun``
   * - R11
     - The 60 um spine could not carry its wires. The centre cut carries about 1,640 wires, which
       need 68 um at 24 tracks per micron, and eight SRAMs did not fit in one row of a 133 um
       instance.
     - high
     - A 68 um spine and instances of 133 um by 103 um with the SRAMs in two rows of four. The die
       stays at 588 um by 294 um.
     - global route of the top with no overflow, and its congestion map in the top's run record
   * - R12
     - The crossbar's request, grant and pop loop missed 1 ns. From channel 15 to an arbiter at
       instance 0 is about 480 um each way, about 1,040 ps with derates, and a pipeline stage in the
       loop would halve a channel's rate.
     - high
     - All eight arbiters at the spine's centre, so the loop is about 2 x 270 um, and only the data
       after the grant is pipelined.
     - routed timing of the loop at SS in the top's run record, and top ``+test=channel15``
   * - R13
     - ``dec_ready`` rippled back to the collection registers. The path from the pin to instance 0's
       collection register came to about 1,067 ps.
     - high
     - A two-entry skid at each decoder port register, ``rel_ready`` from a flop, and two-entry
       collection buffers.
     - top ``+test=dec_toggle``, and those paths in the top's timing report
   * - R14
     - The IR split gave the top too little. Each ``VDD_SW`` bump feeds about 5,000 um2 of instance at
       about 1.25 W/mm2, which comes to about 2.0% with pad-wide feeds and about 4% with point feeds,
       against a 2.0% share. A partition's own drop came to about 0.2%.
     - medium
     - 0.3% for the partition and 2.1% for the top, pad-wide bump feeds, and the top's grid analysed
       at the floorplan stage.
     - sign-off ``ir`` at both levels, and the early grid analysis with bump sources in the top's run
       record
   * - R15
     - The cell limits and the instance size did not agree with the units. The units come to about
       11,500 to 12,000 cells per instance against the 19,000 estimate, and utilization would be 51%
       on the first outline.
     - medium
     - None to the limits, which stay at twice the estimates as a ceiling, because synthesis settings
       alone move the count by half. The outline is set from the first placed area at 54%,
       ``BUF_DEPTH`` is set nearest 19,000 cells, and the planned size is corrected to the figures if
       it stays off.
     - cell count and utilization in the run record of the first synthesis and placement
   * - R16
     - A posted write could retire between the row compare and the add. With one slot draining and
       the other taking 5-beat passes back to back, a beat found its row in the posted-write
       register, skipped its read, and the write entered the SRAM and was replaced before the add.
       The plan named the register as a source without saying when it is read.
     - high
     - None to the design, which copies the posted value into the pair's read register at capture
       and takes that path only when no sum to the pair lands first. The plan now says so.
     - partition ``+test=short_drain`` (drains under passes of 1 to 8 beats on every phase), which
       fails on a copy without the capture rule
   * - R17
     - Slot ids freed by an abort or ``rst_n`` were granted again while the old owner still sent
       passes. No quiet time covers the up to 2,048 beats and re-reads that a codeword can still owe,
       so a decoder could get two pages mixed.
     - high
     - A grant hold, set by every abort and core reset and released only by a ``RESUME`` write once
       firmware has stopped the old passes.
     - top ``+test=core_reset``, ``+test=axi_reset`` and ``+test=ack_fault``
   * - R18
     - A power-up right after a short AXI reset took the switch's old acknowledge, so isolation and
       reset were released while the rail was still falling.
     - high
     - The acknowledge is synchronized, ``pwr_sw_req`` rises only after it has been seen low, and an
       acknowledge that falls in SETTLE or RESET is a failed power-up.
     - top ``+test=axi_reset`` (a switch that answers 200 cycles late) and ``+test=ack_fault``
   * - R19
     - The top's IR run did not carry the instances' peak current. The plan set ``cg_force`` only in
       the partition's workload, and nothing named the partition's peak power at the top.
     - medium
     - The top's workload run sets ``cg_force``, and the top's IR run loads each instance with the
       power of the partition's own peak run, which sign-off adds for a hardened block.
     - top ``+test=workload`` (``cg_force`` set), and sign-off ``power`` and ``ir`` of the top,
       which have not run yet because the top is not routed

Design notes
------------

Suspicions that no failing case showed yet, kept so that later work watches them:

- Idle power may sit near 13 to 14% of full load with the top's flops ungated, so the top's register
  groups are gated by activity. The idle power script covers it.
- ``VSS`` must stay in one piece. Only the ``VDD`` and ``VDD_SW`` straps are cut.
- The border gets ``VDD`` only through its ring from the spine.
- The release credit loop must still drain one word per cycle at a ``BUF_DEPTH`` of 4.
- The core event counters live in the ``clk`` domain.
- The threshold is sent as passes less one.
- The ``axi_aclk`` tree is balanced to the core clock's insertion delay.
- A beat right behind a pass-ending beat must see the new pass count, wherever the crossbar stages
  fall.
