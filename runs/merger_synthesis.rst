Merger synthesis: first cell counts
===================================

The partition is synthesized flat by ORFS at the slow corner (``CORNER = WC``) with LVT, RVT and
SLVT libraries, an empty adder map and ``SYNTH_ARGS = -noabc``, so that the single timing-driven
ABC pass maps the whole netlist at 1000 ps. ``DFFHQx4`` is added to ``DONT_USE_CELLS`` on make's
command line, because it is the one flop without a scan twin. Every flop came out as
``DFFHQNx1_ASAP7_75t_L``, and the 13 clock gates and 8 SRAMs of the wrappers were kept as
instantiated.

Tool lines (``make -f flow/merger.mk merger-synth``, default ``BUF_DEPTH``)::

   19311  7956.62 cells
    3225   940.41   DFFHQNx1_ASAP7_75t_L
      13    3.412   ICGx1_ASAP7_75t_R
   Chip area for module '\rrm_merger': 7956.619720

Buffer depth
------------

We synthesized the same RTL with ``BUF_DEPTH`` set by ``chparam`` in separate build folders
(``make -f flow/merger.mk merger-synth BUF_DEPTH=N MERGER_BUILD=...``). The RTL default was 8 at
the first synthesis and is 7 now. Counts include the 8 SRAMs and 13 clock gates.

=========== ======== =========== ========== ======= ======= =======
BUF_DEPTH   Cells    Area (um2)  Flops      LVT     RVT     SLVT
=========== ======== =========== ========== ======= ======= =======
4           16,368   7,553       2,649      2,913   11,559  1,888
7           19,311   7,957       3,225      3,474   13,391  2,438
8           20,501   8,099       3,417      3,687   13,934  2,872
12          24,264   8,611       4,185      4,530   16,061  3,665
=========== ======== =========== ========== ======= ======= =======

Each step of depth costs about 1,000 cells and 190 flops, one ingress entry (53 bits) and one
release entry (139 bits) with their muxes. The count at depth 8 was 20,501, so the plan's estimate of 19,000 per
instance is met at depth 7, and the units alone came to more than the plan's count of 12,000.
SLVT is 12.6% of the cells at depth 7, inside the 25% limit.

Not checked
-----------

The counts are Yosys cells before placement. Placement adds port buffers and repair buffers (see
the placement record).
