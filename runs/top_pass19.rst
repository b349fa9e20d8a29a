The nineteenth pass of the top
==============================

The eighteenth pass's sign-off run (top-signoff-18b) read setup at SS at -114.5 ps, worse than
the -100.5 ps (func) and -102.9 ps (func_off) of top-signoff-13, the last whole run on the RTL
before the three repairs of the release path and the allocator, and flat setup at -114.5 ps
against -68.9 ps. The worst path, from instance 5's collection buffer through the release
arbiter into port 0's head register, read -16.3 ps at the eighteenth pass's global route and
-136.2 ps on the extraction of its detailed route (``top_pass18.rst``), so the loss lies between
the estimate and the wires.

Cause
-----

The failing classes of the eighteenth pass, at global route (top-groute-18b) and on the extraction
of its detailed route (top-route-18):

=============================================================== ========== ==========
Start to end                                                    Global     Extracted
                                                                route
=============================================================== ========== ==========
collection buffer ``valid_0`` to its own ``data_0``              -21.6 ps   -93.8 ps
collection buffer ``valid_0`` to the port heads ``head_q``       -16.3 ps   -136.2 ps
collection buffer ``valid_0`` to the port tails ``tail_q``       met        -105.6 ps
channel read pointers to the crossbar grant data                 -0.7 ps    -68.6 ps
``ch_slot`` and ``ch_data`` into the channel entries             -7.4 ps    -43.0 ps
``dec_ready`` to the port heads ``head_q``                       -44.2 ps   -22.9 ps
=============================================================== ========== ==========

Five of the six classes read 36 to 120 ps worse on the extraction than on the global route's
estimate; only the decoder ready inputs, whose wires cross the instance rows on M7, read better.
Every setup repair of the flow runs on estimates (placement, then global route), and none on the
extraction: in the closure stage of the eighteenth pass, repair_timing on the extracted route
went from -93.8 ps and 675 failing endpoints to -164.3 ps and 1,525 in 1,800 iterations. That
stage sets placement estimates as its parasitics source before it reads the extraction, so that
repair can estimate the nets it changes, and repair_timing estimates every net that a move
touches from the placement again, with the placement's wire model (``set_wire_rc -signal``, about
M3) in place of the extracted wires. That is the likely reason that it lost ground; the run was
not traced move by move. So the classes that the estimates read short are repaired nowhere, and
the closure stage gave back 20.7 ps of its slew repair's gain in the detailed route that follows
it (-93.8 to -114.5 ps).

Mend: setup swaps on the extraction
-----------------------------------

The closure stage (``flow/scripts/top_closure.tcl``) now repairs setup on the extraction with
moves whose timing it can read exactly: a cell replaced in the timer (``replace_cell``) keeps the
extracted parasitics of its nets. ``eco_setup_swaps`` (``flow/scripts/top_eco_procs.tcl``) walks
the paths under 5 ps of setup slack, worst first, and for each cell on them tries the same drive
at SLVT and, where the stage routes again, the next larger drive at SLVT.
A move stays only if the worst setup slack through the cell's outputs and through the drivers of
its inputs improves by 0.5 ps or more, the hold slack through its outputs stays at 10 ps or more
(or no lower, if it was under that), and no input of the cell goes over the libraries' 320 ps
slew limit. Registers, clock gates, the clock network, the instances and, when sizing, any cell
on a net kept from repair (the edge inputs' border nets) are left alone. The stage runs it twice:

- before slew repair and hold repair, with sizing, at most 1,200 trials in three passes;
  the detailed route after it routes the changed cells' nets again from the incremental global
  route, as before;
- after that detailed route and its fill, on a new extraction of it, with threshold swaps only,
  at most 800 trials: a threshold swap keeps the cell's layout and pins, so no wire changes and
  the final stage's extraction reads the same wires. Extraction drops the router's patches from
  the database that it reads (``merger_closure.rst``), so the stage writes its database before
  it, lists the swaps in ``6_2_closure_swaps.txt``, and the final stage makes them
  (``apply_swaps``), which stops on a line whose cell or master the database does not hold, or
  whose master is not the same cell at another threshold.

Checks of the mechanism, on the partition's databases of this pass's rebuild (below), at 2
threads:

- The placed database with a SPEF of its own placement estimate, every capacitance tripled, so
  that a net estimated again would read differently: SS setup -534.0 ps and -309.7 ns. Three
  threshold swaps and one new drive (``NAND2x1_ASAP7_75t_R`` to ``NAND2x2_ASAP7_75t_SL``) on
  the worst path read the same slack at each of its six cells before and after the SPEF was read
  again. ``eco_setup_swaps`` with sizing, 1,500 trials in 147 s: 274 cells changed, 152 of them to
  a new drive, -348.1 ps and -252.0 ns; read again, -348.1 ps and -252.0 ns.
- The routed database (``5_3_route.odb``) with its extraction: SS setup +8.7 ps. Threshold swaps
  with a target of 60 ps (171 endpoints under it): 40 cells in 75 trials, 42 s, +60.3 ps at SS
  and FF hold +0.5 ps (+0.3 ps before). The swapped database, extracted again in a session of its
  own, read the same: +60.3 ps at SS, +346.2 ps setup and +0.5 ps hold at FF. So did the
  unswapped routed database after ``apply_swaps`` of the list that ``write_swaps`` wrote (40
  lines), extracted in a session of its own. ``apply_swaps`` stopped on a list naming a cell that
  the database does not hold, and on one giving an ``OA22x2`` cell a ``NAND2x2`` master.
- The timer's running worst slack does not follow a threshold swap: after 300 trials on the first
  database, ``sta::worst_slack_scene`` read -703.1 ps at SS where a full update read -377.3 ps,
  and the 400 worst endpoints' slacks were the same before and after that update. The procedure
  reads only endpoint and pin slacks, and starts each pass and ends with a full update.

- On the top's clock tree database of this pass (top-cts-19), its placement estimate written as
  a SPEF and read back as the closure stage reads its extraction: 150 trials with sizing took
  269 s (1.8 s a trial, most of it the timer's update), changed 54 cells (10 to a new drive) and
  took SS setup from -105.6 to -97.3 ps and the total from -69.62 to -66.98 ns, with FF hold
  unchanged at +10.6 ps. The same trials on the estimates themselves, not read from a SPEF, read
  -86.7 ps and broke FF hold (-0.5 ps, a clamp's path whose buffer read 10.1 ps in place of
  52.5 ps): a cell replaced in the timer leaves an estimated net without parasitics. On the
  partition's routed database, swaps on its extraction kept its 98 unannotated drivers at 98,
  and swaps on placement estimates made them 253. The procedure now stops when the count grows
  (it did so on the partition's estimates: 250 after, 98 before), each candidate is the fastest
  threshold voltage only, and the closure stage runs the swaps before slew repair, while every
  net's parasitics are the extraction's.

Not checked: the procedure has not run on the top's extracted route. On the eighteenth pass's route it would have
met the classes above with the cells as they were; how much of the miss the swaps and drives
recover on the top is not known until the closure stage has run on this pass's route.

Partition rebuild
-----------------

The build folder was empty at the start of this pass, so the partition was built again from its
committed inputs (``make merger-gds merger-final-views``, flow of a25eeb3) on this host.

=============================== ======================= =======================
Stage                           merger-signoff-17       this rebuild
=============================== ======================= =======================
Placement, cells and setup      19,252, +128.6 ps       19,252, +128.6 ps
ECO's route, extracted (hold    setup not read, FF hold SS setup -16.1 ps, FF
stage's first line)             -2.3 ps                 hold +13.0 ps
Hold stage's repair             6 hold buffers          none (no violation)
Final stage                     SS +19.2 ps, FF hold    SS -19.0 ps, FF hold
                                +9.0 ps                 +12.9 ps
=============================== ======================= =======================

The placement repeated merger-place-6 (same cell count and slack); the later stages did not.
The whole sign-off run of the rebuilt partition (``signoff run signoff/rrm_merger.toml -j 6``,
without ``--record``, merger-signoff-18, 15 minutes)::

   FAIL  slack        35 of 36 items passed, 151 s
           fail setup/func/SS: -0.019038 ns (at least 0), u_bank_sched.add_sel[0]$_DFFE_PP_/QN to u_rmw_pipe.g_pair[3].post_value[56]$_DFFE_PP_/D; 3 of 7055 endpoints miss, by 0.03736 ns in all
   FAIL  record       23 of 25 items passed, 0 s
           fail setup_slack_ns: -0.019038, recorded as 0.01918 (within 0.02)
           fail wire_length_um: 1.9601e+05, recorded as 1.8926e+05 (within 3.79e+03)
   SIGNOFF FAIL rrm_merger (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, DRC, LVS, gatesim and the IR drop among them; hold is +12.9 ps at FF.
The worst path runs from the bank scheduler's ``add_sel[0]`` through a buffer tree and the rmw
pipeline's add to ``post_value[56]`` of pair 3, through RVT cells (``OA22x2``, ``NOR2x1``,
``INVx1``, ``AND2x2``, ``OA21x2``) and a hold buffer (``hold4579``, BUFx2 RVT). The partition's
flow is unchanged, and the top of this pass is built on this partition's final views and GDS.

Top rebuild
-----------

The top's stages then ran in the same build folder, at the flow's thread counts, on the flow of
this pass (its stages up to the detailed route are those of the eighteenth pass):

=========================== ======================== ========================
Stage                       eighteenth pass          nineteenth pass
=========================== ======================== ========================
Synthesis                   33,695 cells             33,695 cells
                            (top-synth-17)           (top-synth-19)
Placement                   44,179 cells, -131.8 ps, 43,885 cells, -131.0 ps,
                            -60.65 ns, hold +50.0 ps -79.84 ns, hold +35.2 ps
                            (top-place-17)           (top-place-19)
Clock tree, read back       -125.1 ps, -51.7 ns,     -105.6 ps, -69.57 ns,
(SS setup, TNS, failing     1,281, +9.9 ps           1,640, +10.6 ps
endpoints; FF hold)         (top-cts-18)             (top-cts-19)
Clock tree's hold buffers   3,396                    3,169
=========================== ======================== ========================

The placement differs from top-place-17 with the same RTL and scripts; its inputs differ in the
partition's views, which come from the rebuilt partition.

Each clock tree was read back in a session of its own with the SDC read after the placement
parasitics. The global route stage's first part (top-grepair-19), which took 2 hours 12 minutes
on the eighteenth pass, was still running when this record was committed. The global route,
detailed route, closure stage, final stage and sign-off run of this pass are still to come.
