Top synthesis: threshold voltages and cell count
================================================

The top is synthesized flat by ORFS at the slow corner (``CORNER = WC``) with an empty adder map
and ``SYNTH_ARGS = -noabc``, so that one timing-driven ABC pass maps the netlist at 1000 ps.
``rrm_merger`` is a black box, read from the partition's abstract and slow Liberty view.
``DFFHQx4`` is added to ``DONT_USE_CELLS`` on make's command line, because it has no scan twin.
The 76 clock gates and the 1,152 clamp gates (144 a instance) of the wrappers are kept as
instantiated.

First run
---------

The first synthesis used LVT, RVT and SLVT, as the partition does. It gave 40,475 cells, 29% of
them SLVT, which is over the 25% limit. The top is mostly registers, wide muxes and wires, so
the extra speed of SLVT bought little at the cost of many small cells.

=========================== ======== ========= ======= ======= =======
Libraries and ABC script    Cells    Buffers   LVT     RVT     SLVT
=========================== ======== ========= ======= ======= =======
LVT, RVT, SLVT, speed       40,475   4,215     7,446   21,307  11,714
LVT, RVT, SLVT, area        34,677   2,678     7,073   19,263  8,333
LVT, RVT, speed             30,037   2,538     9,823   20,206  0
=========================== ======== ========= ======= ======= =======

These three runs were made on the same RTL with a stand-in abstract of the partition, so the
counts cover the top's cells alone. We kept LVT and RVT with the speed script in
``flow/rrm_top/config.mk``. SLVT is still loaded in the OpenROAD stages, so that timing repair can
swap the cells of critical paths (see the placement record).

Cell count
----------

Tool lines from the current RTL and the partition's views (``make top-synth``)::

   31916 6.99E+04 cells
       8 6.54E+04   rrm_merger

=================================== ===========
Item                                Value
=================================== ===========
Standard cells                      31,908
Merger instances                    8
Flops                               7,040
Buffers from synthesis              2,943
LVT / RVT / SLVT                    11,314 / 20,594 / 0
Standard cell area                  4,488 um2
=================================== ===========

The count is nearly twice the plan's estimate of 17,000 cells for the top and under the limit of
34,000. The estimate should be corrected with this figure.

Not checked
-----------

The counts are Yosys cells before placement. Port buffers, repair buffers and the scan swap are
in the placement record.
