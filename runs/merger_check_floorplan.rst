Merger floorplan check
======================

``scripts/check_floorplan.tcl`` holds the placed partition to its floorplan and scan targets:
utilization of 54% within a point, the outline, the SRAMs in two rows of four in the southern
84 um with each pair's pin edges facing its logic column, no cell within 2 um of an SRAM, every
signal pin on the north edge on M4 to M6, supply pins on M6, nothing routed or strapped above M6,
and every flop a scan flop. ``make -f flow/merger.mk merger-check`` runs it on
``build/rrm_merger/5_place.odb``.

On the placed database (``BUF_DEPTH`` 7)::

   utilization 53.7% (target 54.0%)
   die 141.804 x 111.780 um
   scan flops 3225
   check_floorplan: pass

Known-bad case
--------------

``tests/cases/merger_bad_floorplan.tcl`` turns one SRAM so that its pins face away from its
column, and moves one scan flop against an SRAM's pin edge. Run on the same database with
``MERGER_CHECK_CASE=tests/cases/merger_bad_floorplan.tcl``, the check fails with exit status 1::

   FAIL pair u_sram_0.u_macro is R0 and R0, so its pin edges do not face each other
   FAIL u_bank_sched.add_first$_DFFE_PP_ lies within 2.0 um of u_sram_0_lo.u_macro
   FAIL u_bank_sched.add_first$_DFFE_PP_ lies within 2.0 um of u_sram_2_lo.u_macro
   scan flops 3225
   Error: check_floorplan.tcl, 181 check_floorplan: 3 failures

Not checked
-----------

Scan chains are not stitched yet, so the check counts scan flops but does not trace chains.
The SLVT share is printed by the placement stage (7.8%), not held here.
