Partition sign-off, run merger-signoff-6
========================================

``signoff run signoff/rrm_merger.toml -j 6 --out build/signoff/rrm_merger --record`` on the final
database of merger-closure-5 (runs/merger_closure.rst), which replaced the ECO of
merger-closure-4 on the same route. The run was made from a second checkout of the same commit,
where there was no locked copy to compare, so its lock check reads N/A; every other check saw
the same files. Verdict lines::

   PASS  lvs          7 of 7 items passed, 82 s
   OPEN  electrical   11 of 13 items passed, 95 s
           fail slew/func/SS: 1 pins over; worst _27711_/B 0.3233 ns (at most 0.32)
           fail slew/scan_shift/SS: 1 pins over; worst _27711_/B 0.3233 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 96 s
           fail pending/hold/func/FF: nothing fails under the pending row
                rrm_merger:slack:hold/func/FF: remove the row
           fail pending/hold/scan_shift/FF: nothing fails under the pending row
                rrm_merger:slack:hold/scan_shift/FF: remove the row
   PASS  clocks       10 of 10 items passed, 206 s
   PASS  ir           2 of 2 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 322 s
   PASS  drc          3 of 3 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 404 s
   SIGNOFF FAIL rrm_merger (not signed off): 25 passed; failed: slack; open: electrical

Every check not listed passed. Hold now passes at every corner, so the two hold rows of the
pending list failed as stale and were removed. The run was then repeated on the same database
with the rows gone (merger-signoff-7, same command) and ended::

   SIGNOFF OPEN rrm_merger (not signed off): 26 passed; open: electrical

The one slew pin left is the only open item. The figures of merger-signoff-7 are those recorded
in ``signoff.csv``.

============================ ================== ==================
Figure                       merger-signoff-5   merger-signoff-6
============================ ================== ==================
Setup slack, func SS         +7.7 ps            +13.3 ps
Hold slack, func FF          -2.8 ps            +9.6 ps
Signal slew over 320 ps, SS  57 pins, 446.9 ps  1 pin, 323.3 ps
Placed cells                 22,224             22,453
Utilization                  55.6%              55.8%
IR drop                      0.21%              0.21%
Power, peak workload         47.3 mW            47.3 mW
Mutants killed, all          96.7% (29 of 30)   96.7% (29 of 30)
============================ ================== ==================

Partition sign-off, run merger-signoff-5
========================================

``signoff run signoff/rrm_merger.toml -j 6 --out build/signoff/rrm_merger --record`` on the same
final database as merger-closure-4, with the bench of commit 0785199 (the cases added for the
mutant survivors). Its figures are the first rows of ``signoff.csv``. The layout, timing and power
figures equal those of merger-closure-4. Verdict lines of the run::

   PASS  parasitics   3 of 3 items passed, 92 s
   OPEN  electrical   7 of 13 items passed, 92 s
   OPEN  slack        34 of 36 items passed, 92 s
   PASS  ir           2 of 2 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 384 s
   PASS  drc          3 of 3 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 496 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rrm_merger (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that is not listed above passed, as in merger-closure-4. The one failure is the
pending row for the record itself, which the run reports once the record exists ("nothing fails
under the pending row rrm_merger:record: remove the row"). The row was then removed. No run has
been made since, and with the row gone the two remaining misses (hold at FF, slew at SS) are the
only open items on the pending list.

============================ ==================
Figure                       merger-signoff-5
============================ ==================
Setup slack, func SS         +7.7 ps
Hold slack, func FF          -2.8 ps
Mutants killed, all          96.7% (29 of 30)
Mutants killed, control      100% (20 of 20)
Lines, branches              100%, 100%
IR drop                      0.21%
Power, peak workload         47.3 mW
============================ ==================

Partition sign-off, run merger-closure-4
========================================

``signoff run signoff/rrm_merger.toml -j 4 --out build/signoff/rrm_merger`` on the final database of
merger-closure-4, with the pending list of commit 9472634. Verdict lines of the run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  lvs          7 of 7 items passed, 88 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  routing      6 of 6 items passed, 190 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  rtl          6 of 6 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 294 s
   OPEN  electrical   7 of 13 items passed, 295 s
   OPEN  slack        34 of 36 items passed, 295 s
   PASS  corners      11 of 11 items passed, 295 s
   PASS  power        3 of 3 items passed, 305 s
   PASS  ir           2 of 2 items passed, 382 s
   PASS  constrained  19 of 19 items passed, 389 s
   PASS  exceptions   3 of 3 items passed, 389 s
   PASS  clocks       10 of 10 items passed, 390 s
   PASS  sdc          20 of 20 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 422 s
   PASS  macros       7 of 7 items passed, 422 s
   PASS  bench        15 of 15 items passed, 428 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  drc          3 of 3 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 624 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN rrm_merger (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The two hold endpoints left at FF are one scan path inside the posted-write register of pair 2,
from the signoff timing report (``timing/func/FF/hold.rpt``)::

   Startpoint: u_rmw_pipe.g_pair[2].post_value[122]$_DFFE_PP_
   Endpoint: u_rmw_pipe.g_pair[2].post_value[118]$_DFFE_PP_
                                           0.2898   data arrival time
                                           0.2926   data required time
                                           0.2926   data required time
                                          -0.2898   data arrival time
                                          -0.0028   slack (VIOLATED)

