Runs
====

Each row is one flow run that decided something. Slack is setup at SS (0.63 V, 100 C) with 5%
derates, 10% on the SRAM, the locked uncertainties and ideal clocks, so every figure before the
clock tree is an estimate. Cells are placed standard cells without SRAMs, partitions, taps and end
caps. Hold, overflow and DRC stay empty until the stage that measures them has run.

================= ========== ========== ========== ========== ====== ======== ===== ======= =====================
Run               Level      Commit     Stage      WNS (ps)   TNS    Hold     Ovfl  DRC     Cells / utilization
================= ========== ========== ========== ========== ====== ======== ===== ======= =====================
merger-synth-4    rrm_merger 1497874    synthesis                                           16,368 (BUF_DEPTH 4)
merger-synth-6    rrm_merger 1497874    synthesis                                           18,246 (BUF_DEPTH 6)
merger-synth-7    rrm_merger 1497874    synthesis                                           19,311 (BUF_DEPTH 7)
merger-synth-8    rrm_merger 1497874*   synthesis                                           20,501 (BUF_DEPTH 8)
merger-synth-12   rrm_merger 1497874    synthesis                                           24,264 (BUF_DEPTH 12)
merger-place-1    rrm_merger 1497874*   placement  +14.2      0                             not kept, 52.7%
merger-place-2    rrm_merger 1497874*   placement  +130.7     0                             20,379, 53.6%
merger-place-3    rrm_merger 1497874*   placement  +12.8      0                             19,344, 53.7%
merger-place-4    rrm_merger 9ff1dfc    placement  +64.0      0                             19,344, 53.7%
merger-place-5    rrm_merger dbe5f11    placement  +137.8     0                             19,227, 53.7%
merger-final-1    rrm_merger 2664b4a    sign-off   +22.6      0      -2.9 FF  0     4       21,288, 55.3%
merger-closure-1  rrm_merger efe66a6*   route      +15.8             -5.7 FF  0     0       not kept
merger-closure-2  rrm_merger efe66a6*   sign-off   +10.9      0      +10.7 FF 0     0       22,214, 55.6%
merger-closure-3  rrm_merger efe66a6*   ECO        -502.6            -244.5   0     0       not kept
merger-closure-4  rrm_merger efe66a6*   sign-off   +7.7       0      -2.8 FF  0     0       22,224, 55.6%
merger-signoff-5  rrm_merger efe66a6*   sign-off   +7.7       0      -2.8 FF  0     0       22,224, 55.6%
merger-closure-5  rrm_merger efe66a6*   ECO        +13.3      0      +9.6 FF  0     0       22,453, 55.8%
merger-signoff-6  rrm_merger efe66a6*   sign-off   +13.3      0      +9.6 FF  0     0       22,453, 55.8%
merger-signoff-7  rrm_merger efe66a6*   sign-off   +13.3      0      +9.6 FF  0     0       22,453, 55.8%, OPEN
merger-closure-6  rrm_merger efe66a6*   ECO        +6.2       0      +3.2 FF  0     0       22,505, 55.8%
merger-signoff-8  rrm_merger efe66a6*   sign-off   +6.2       0      +3.2 FF  0     0       22,505, 55.8%, PASS
merger-closure-7  rrm_merger efe66a6*   ECO        -0.8       0      +11.8 FF 0     0       hold margin 25, not kept
top-synth         rrm_top    4e8f65b    synthesis                                           31,908 + 8 partitions
top-place-1       rrm_top    33a7e2b    placement  -308       -835.9                        36,186
top-place-2       rrm_top    dbe5f11    placement  -71        -18.4                         37,451
top-place-3       rrm_top    0aa2375    placement  +1.5       0                             37,465, 72% of core
top-groute-3      rrm_top    0aa2375    glob. rte  -449       -182.2          0             37,465 + repair
top-place-4       rrm_top    8db397b    placement  +0.4       0      +43.4          0       39,136
top-place-5       rrm_top    959c6c6    placement  +1.4       0      +35.2          0       39,734, 73% of core
top-cts-5         rrm_top    959c6c6    clock tree -62.4      -29.3  +4.9 FF        0       46,668
top-groute-5      rrm_top    959c6c6    glob. rte  -125.0     -8.9   +9.9     0             46,668 + repair
top-place-6       rrm_top    959c6c6    placement  +1.1       0      +45.9          0       39,826, 72% of core
top-cts-6         rrm_top    959c6c6    clock tree -86.3      -0.2   +3.5 FF        0       47,129
top-groute-6      rrm_top    959c6c6    glob. rte  -65.9      -0.2   -40.0    0             47,534
top-route-6       rrm_top    959c6c6    route      -98.3      -15.6  -78.4    0     0       47,534, route alone
top-eco-6         rrm_top    959c6c6    ECO        -42.4 est.        +5.0 FF        2,244   stalled, not kept
top-signoff-6     rrm_top    959c6c6    sign-off   -81.0      -4.8   -62.9    0     0       47,535, route alone
top-eco-6b        rrm_top    959c6c6    ECO        -42.5 est.        +5.0 FF                stopped, not kept
top-cts-7         rrm_top    959c6c6    clock tree -19.9             +11.3 FF       0       42,696
top-groute-7      rrm_top    959c6c6    glob. rte  -12.0             -55.7    0             43,159
top-route-7       rrm_top    959c6c6    route      -91.0             -46.3    0     0       43,159, route alone
top-signoff-7     rrm_top    959c6c6    sign-off   -91.0      -6.1   -36.7    0     0       43,159, route alone
top-corr-7        rrm_top    959c6c6    study      -91.0                                    -12.0 at global route, extracted
top-place-8       rrm_top    959c6c6    placement  +0.5       0      +45.5          0       41,456
top-cts-8         rrm_top    959c6c6    clock tree -79.3             -3.1 FF        0       4,759 hold buffers
top-groute-8a     rrm_top    959c6c6    glob. rte                             >0            M8 at no capacity, stopped
top-groute-8      rrm_top    959c6c6    glob. rte  -4536.6           -220.0   24991         first route, stopped
merger-signoff-9  rrm_merger efe66a6*   sign-off   +6.2       0      +3.2 FF  0     0       22,505, 55.8%, PASS, rebuilt
merger-closure-8  rrm_merger efe66a6*   sign-off   -1.5       0      +12.7 FF 0     0       hold margin 25, 5 slew pins, not kept
top-synth-9       rrm_top    e86c374    synthesis                                           32,160 + 8 partitions
top-place-9       rrm_top    e86c374    placement  -64.7      -430.5 +43.6                  42,009
top-grdiag-9a     rrm_top    e86c374    glob. rte                             106k          M2-M7, placed views, 5 iter.
top-grdiag-9c     rrm_top    e86c374    glob. rte                             29            M2-M8, placed views, 5 iter.
top-grdiag-9e     rrm_top    e86c374    glob. rte                             21            M2-M8, placed views, 30 iter.
top-grdiag-9f     rrm_top    e86c374    glob. rte                             0             M2-M8, adjustment 0.2, 30 iter.
merger-closure-9  rrm_merger efe66a6*   sign-off   +5.1       0      +12.3 FF 0     0       record fails (area), next pass
top-cts-9         rrm_top    e86c374    clock tree -152.6            +5.0 FF        0       4,534 hold buffers
top-groute-9a     rrm_top    e86c374    glob. rte                             5363          first route, stopped
merger-run-10a    rrm_merger efe66a6*   sign-off   +5.1       0      +12.3 FF 0     fail    stale GDS, DRC and LVS fail
merger-signoff-10 rrm_merger efe66a6*   sign-off   +5.1       0      +12.3 FF 0     0       57.0%, PASS
top-groute-9b     rrm_top    e86c374    glob. rte  -86.2      -7750  -16.4    0             second route, not routed
top-place-10      rrm_top    e86c374    placement  -36.7      -313.8 +43.6                  42,004
top-cts-10        rrm_top    e86c374    clock tree -110.8            +2.8 FF        0       4,577 hold buffers
top-groute-10     rrm_top    e86c374    glob. rte  -178.4            -12.9    37            first route, before repair
top-synth-11      rrm_top    1e7ea4a    synthesis                                           34,031 + 8 partitions
top-place-11      rrm_top    1e7ea4a    placement  -40.9      -5644  +42.2                  43,943
top-cts-11a       rrm_top    1e7ea4a    clock tree -161.9            +7.1 FF                trunk swapped to SLVT
top-synth-12      rrm_top    70b5c23    synthesis                                           33,394 + 8 partitions
top-place-12      rrm_top    70b5c23    placement  -124.6     -73.0  +37.5                  42,867
top-cts-11b       rrm_top    2dc393c    clock tree -118.7            +5.5 FF                2,894 hold buffers
top-cts-12        rrm_top    2dc393c    clock tree -109.3            +7.4 FF                2,918 hold buffers
top-groute-12     rrm_top    5872be4    glob. rte  -168.5            -15.8 FF 39            first route, before repair
top-synth-13      rrm_top    a102133    synthesis                                           33,914 + 8 partitions
top-place-13      rrm_top    a102133    placement  -10.2      -0.04  +44.9                  43,180
top-cts-13        rrm_top    11f2716    clock tree -72.9             +4.9 FF                2,597 hold buffers
top-synth-14      rrm_top    89d1d1c    synthesis                                           33,978 + 8 partitions
top-place-14      rrm_top    89d1d1c    placement  -8.8       -0.03  +53.6                  43,506
top-cts-14        rrm_top    89d1d1c    clock tree -90.8             +7.6 FF                2,699 hold buffers
top-groute-13     rrm_top    11f2716    glob. rte  -36.2      -2.57  -1.5 FF  0             second route after repair; first 213
top-route-13      rrm_top    7f934c7    route      -80.4      -4.39  -37.9    0     0       49,449, route alone, extracted
top-eco-13a       rrm_top    7e8815d    ECO        -273.5     -13.6  -27.4 FF 0     0       0 markers; hold buffer at a pin, not kept
top-eco-13b       rrm_top    75bccb7    ECO        -687.1     -55.9  -21.1    0     0       0 markers; chain split, not kept
top-signoff-13    rrm_top    7f934c7    sign-off   -102.9     -5.80  -23.0 FF 0     0       49,449, route alone, FAIL
top-eco-13c       rrm_top    923ad0f    ECO        -251.3     -18.2  -12.7 FF 0     0       chains to spine; port drives wire, not kept
top-eco-13d       rrm_top    fb5126c    ECO        -301.9     -44.2  +0.1 FF  0     2       BUFx8 at pins; low-layer detours, not kept
top-place-15      rrm_top    8f2bfb8    placement  +2.4       0.00                          43,206
top-cts-15        rrm_top    8f2bfb8    clock tree -54.5             +7.4 FF                2,976 hold buffers
top-groute-15     rrm_top    8f2bfb8    glob. rte  -14.8      -0.23  -0.4 FF  0             second route after repair; first 15
top-crossings-13  rrm_top    fb5126c    sign-off                                            constrained group only; crossings pass
top-eco-13e       rrm_top    21f555c    ECO                                         30,865  resistance-aware reroute; stopped, diverging
merger-place-6    rrm_merger 35a9630    placement  +128.6     0                             19,252, 54%; rebuilt
merger-signoff-11 rrm_merger 35a9630    sign-off   +18.9      0      +13.2 FF 0     0       rebuilt; 5 slew pins; FAIL
merger-signoff-12 rrm_merger 00ce45d    sign-off   +18.7      0      -2.3 FF  0     0       leg buffers; hold open
merger-signoff-13 rrm_merger 00ce45d*   sign-off   -13.4      0      +28.1 FF 0     0       hold margin 40; FAIL
merger-signoff-14 rrm_merger 00ce45d    sign-off   +18.7      0      -2.3 FF  0     0       57%, OPEN (hold), record
merger-signoff-15 rrm_merger 00ce45d    sign-off   +18.7      0      -2.3 FF  0     0       same, --record; OPEN (hold)
top-place-16      rrm_top    f2a87a6    placement  -16.5      -0.21                         43,164; repaired RTL
top-cts-16        rrm_top    f2a87a6    clock tree -60.2             +5.6 FF                2,666 hold buffers; 47,222 cells
top-groute-16     rrm_top    f2a87a6    glob. rte  -286.3     -101.5 -16.9 FF 5             1,021 hold buffers; stage failed
merger-signoff-16 rrm_merger a25eeb3    sign-off   +19.2      0      +9.0 FF  0     0       hold stage, own folder; pending row
merger-signoff-17 rrm_merger a25eeb3    sign-off   +19.2      0      +9.0 FF  0     0       hold stage; PASS, --record
top-cts-17        rrm_top    f2a87a6    clock tree -60.2             +5.1 FF                2,665 hold buffers; merger-signoff-17 views
top-synth-17      rrm_top    b098d18    synthesis                                           33,695 + 8 partitions; three RTL repairs
top-place-17      rrm_top    b098d18    placement  -131.8     -60.65 +50.0                  44,179; same inputs gave this again
top-cts-17b       rrm_top    b098d18    clock tree -135.7            +7.0 FF                3,282 hold buffers
top-groute-17     rrm_top    b098d18    glob. rte  -292.3     -64.3  -19.8 FF 1             447 hold buffers; stage failed
top-place-18a     rrm_top    b098d18    placement  -133.0     -123.9          16            density 0.45, 5-iteration route; not kept
top-place-18b     rrm_top    b098d18    placement  -260.5     -250.8          24            density 0.40, 5-iteration route; not kept
top-place-18c     rrm_top    b098d18    placement  -140.8     -117.6 +53.8                  reset synchronizer centred; not kept
top-cts-18        rrm_top    b098d18    clock tree -125.1     -51.7  +9.9 FF                3,396 hold buffers; register trunk
top-grtrial-17    rrm_top    b098d18    glob. rte  -86.4      -18.1  -0.6 FF  0             top-groute-17 routed again, crossings critical
top-grepair-18    rrm_top    b098d18    glob. rte  -67.4             +12.9 FF 24            first route's overflow; 16 hold buffers
top-groute-18     rrm_top    b098d18    glob. rte  -352.5     -132.3 -59.2 FF 4             crossings critical; stage failed
top-groute-18b    rrm_top    b098d18    glob. rte  -42.6      -5.09  -1.8 FF  0             plain second route; 1,136,183 um
top-grincr-18     rrm_top    b098d18    glob. rte  -43.5      -4.25  +6.1 FF  0             top-groute-18b repaired, changed nets rerouted; not kept
top-route-18      rrm_top    b098d18    route      -136.2     -14.61 -13.0 FF 0     0       52,428, route alone, extracted
top-signoff-18    rrm_top    b098d18    sign-off   -136.2     -14.61 -12.7 FF 0     0       route alone; output -44.7 ps; FAIL
top-closure-18    rrm_top    b098d18    route      -114.5     -15.40 +2.5 FF  0     0       52,634; 106 slew, 56 hold buffers
top-signoff-18b   rrm_top    b098d18    sign-off   -114.5     -15.63 +2.5 FF  0     0       52,634; closure final; FAIL
merger-signoff-18 rrm_merger a25eeb3    sign-off   -19.0      -0.04  +12.9 FF 0     0       rebuilt from an empty folder; FAIL
top-synth-19      rrm_top    b098d18    synthesis                                           33,695 + 8 partitions; rebuilt
top-place-19      rrm_top    b098d18    placement  -131.0     -79.84 +35.2                  43,885; merger-signoff-18 views
top-cts-19        rrm_top    b098d18    clock tree -105.6     -69.57 +10.6 FF               3,169 hold buffers; read back
================= ========== ========== ========== ========== ====== ======== ===== ======= =====================

Runs of ``BUF_DEPTH`` other than the RTL's default were made with ``chparam`` in separate build
folders. A commit marked * is the RTL of that commit (with its default of 8 for the runs at depth 8)
and earlier drafts of the flow scripts that were committed in 9ff1dfc. The top's runs name the
commit of their RTL; their flow scripts are the drafts committed in 4e8f65b and b059050.

RTL freeze. The RTL is frozen at 959c6c6. top-place-4 is on the RTL of 8db397b with the scan
input gating of its child, and differs from the frozen RTL only in the registered root gate
enable. From top-cts-5 on, slack counts the port budgets from the mean clock arrival, and the
top's hold column is the worse of SS and FF. top-groute-5's figures are after its repair
(-320.9 ps before it). The sixth pass rebuilt the top on the partition's closure run, and its
global route has no timing repair (``top_backend.rst``). top-route-6's figures are the final stage's
on its extracted route (TNS in ns); top-eco-6's DRC figure is the router's count
when the record was written, and its slack is the stage's estimate before rerouting.
top-signoff-6 is the whole sign-off run on the route-only final of top-route-6, with the
partition's Liberty views; its TNS is the run's total over register endpoints in func at SS
(ns), and its slack includes the outputs.

From merger-place-6 on, the runs are on a new host, from an empty build folder. merger-signoff-12
ran the ECO script of 00ce45d before it was committed, and merger-signoff-13 the same script with
a hold margin of 40 ps.

Records:

- ``merger_synthesis.rst``: first cell counts and the choice of ``BUF_DEPTH``.
- ``merger_placement.rst``: the partition's outline, scan enable, repair margin and store enable.
- ``merger_check_floorplan.rst``: the floorplan and scan check, with its known-bad case.
- ``merger_backend.rst``: scan chains, clock tree, routing, GDS and the whole sign-off run.
- ``merger_closure.rst``: the closure of routing, clock slew and IR drop, and the ECO stage.
- ``merger_signoff.rst``: the verdict lines of the partition's last whole sign-off run.
- ``top_signoff.rst``: the verdict lines of the top's first whole sign-off run, its failures by
  class and its figures.
- ``top_synthesis.rst``: threshold voltages and the top's cell count.
- ``top_floorplan_grid.rst``: the top's outline, pins, grids, bumps and the early drop analysis.
- ``top_placement.rst``: placement, channel 15's loop, ``dec_ready`` and global route.
- ``top_backend.rst``: the top's placement fixes, scan chains, clock tree, routing and sign-off.
- ``own_checks.rst``: flat timing, idle power and the SLVT share.
- ``top_correlation.rst``: the seventh pass's global route against its extraction, and the
  channel detours (top-corr-7).
- ``top_pass8.rst``: the eighth pass of the top, its fixes by class and how far it ran.
- ``top_pass9.rst``: the ninth pass: both levels rebuilt, the partition's hold trials, the
  global route diagnosis and the top's stages.
- ``top_pass11.rst``: the eleventh to thirteenth passes: the clock gate enables, the register
  clock's root clone, the clock network kept from repair, and the decoder port registers.
- ``top_pass13.rst``: the thirteenth pass from its global route to the final database and its
  sign-off run, and the fourteenth pass that was reverted.
- ``top_pass15.rst``: the port budgets' reference register, the ECOs top-eco-13c to 13e on the
  thirteenth route, and the fifteenth pass to its global route.
- ``top_pass16.rst``: the sixteenth pass, on the repaired RTL, to its failed global route.
- ``top_pass17.rst``: the seventeenth pass, on the RTL with the held-word repair as well, to its
  failed global route, with two placements of the same inputs.
- ``top_pass18.rst``: the eighteenth pass, on the seventeenth's placement with the register
  trunk, through its global route, detailed route and closure stage to its two sign-off runs,
  with the trials not kept.
- ``top_pass19.rst``: setup swaps on the extraction in the closure stage, their checks on the
  partition, and the nineteenth pass, rebuilt from an empty build folder.
- ``release_1_0.rst``: release 1.0, its verdicts, figures and what was not done.
- ``top_abort_quiet.rst``: the top's abort word behind a full decoder port and the quiet time
  after ``rst_n``, with the bench runs before and after the repair.
- ``top_held_word.rst``: a last word held in a decoder port across an abort, with the bench runs
  before and after the repair.
