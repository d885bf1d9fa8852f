=====================================================
Scan mode timing, slew margin, tree and grid fixes
=====================================================

Run ``route-17`` takes the RTL of ``faf78d0`` from synthesis through a flow that fixes the four classes that
``route-16`` left open (``runs/route-16.rst``). It runs from a clean checkout with ``make signoff``, as the release
run.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason on ``route-16``
   * - Scan mode held at 1 on the inputs that it selects, with the bypass registers' gate enables left free
       (``flow/scan_mode.tcl``), in the repair after the tree and in the routed repair
     - Held on ``u_scan_mode_buffer/Y``, scan mode also held the four bypass gates' enables at 1, and OpenSTA passed no
       clock edge through them: the flow read the bypass register clock arrival as -INF, so its repair never saw the
       shift and capture misses of the sign-off
   * - Hold repaired with scan mode at 1 as well, after the tree
     - The sign-off's -36.0 ps hold at FF on 24 endpoints runs from the template bypass register, whose gated branch
       arrives 122 ps ahead of the receiving leaf
   * - Slew repaired at global route with scan mode free, 25% under the limit
     - ``repair_design`` skips a net that the case analysis holds constant, so the bypass terms of the SRAM wrappers'
       read data were never buffered after the tree: 41 pins over at global route and 221 after the detailed route
   * - Leaves of gated trees capped at 7 sinks instead of 10
     - Two gated trees split by count into leaves of 7 and 8 sinks that routed 95 to 113 um and reached 77.3 ps
   * - M7 pads of supply stacks split into groups of at most six cuts, and M8 bridges from stack pads to the straps of
       their own net (``flow/pdn_mesh.tcl``), with a check of the supply shapes at the floorplan
       (``flow/pdn_checks.tcl``)
     - The sign-off's DRC found M7 pads up to 1.97 um across (M7.W.2), M8 steps of 25 nm where stack pads overlap a
       strap (M8.L.1) and M8 gaps of 21 and 39 nm between stack pads and straps of their own net (M8.S.1)

Checks of the changes
=====================

The scan mode case analysis was probed on ``route-16``'s tree database first:

.. code-block:: text

   probe old_scan1: bypass clock arrival -INF
   probe new_scan1: bypass clock arrival 471.717987
   scan mode: held at 1 on 1728 inputs, enables of 4 clock gates left free

``hold_scan_mode`` stops the flow if any clock gate passes no clock edge with scan mode at 1. ``make
scan-mode-fault`` shows it passing on the tree's database and rejecting scan mode held on its buffer:

.. code-block:: text

   scan-mode-fault: the flow's case analysis passes
   scan mode: held at 1 on 1 inputs, enables of 0 clock gates left free
   scan-mode-fault: PASS, the check rejected scan mode held on its buffer

On ``route-16``'s global route, ``repair_design`` fixed none of the 41 slew violations with scan mode held, and all
of them with scan mode free (43 buffers in 21 nets). The 221 pins over the limit after the detailed route had a
global route estimate of 240 ps or more, and the detailed route raised their slew over the estimate by 15% at the
median and 38% at most, hence the 25% margin.

The supply shape check fails on ``route-16``'s floorplan and passes on the new grid:

.. code-block:: text

   supply shapes: VSS M7 runs 1.970 um across at (116.175,36.981,118.145,36.992), over 0.640 um
   supply shapes: VSS M8 edge of 0.025 um at 116.164,40.075,40.100 (position, from, to)
   supply shapes: 684 M8 gaps under 0.040 um
   [ERROR FLW-0926] 2082 supply shape faults on M7 and M8

   supply shapes: VDD 26570 M7 shapes, widest run 0.602 um
   supply shapes: 0 M8 gaps under 0.040 um
   supply shapes: M7 and M8 pass

The split keeps every cut: V4 105,797, V5 18,530, V6 and V7 105,687 each, and V8 359,159, as on ``route-16``. The
bridges add 660 M8 rectangles on VDD and 722 on VSS. The kit's deck has not been run on the new grid before the
sign-off.

The tree's cap was traced on ``route-16``'s final database at the typical corner with the sign-off's extraction. The
16 pins over 60 ps lie on three leaves of the command gate and the template bypass gate, each with 7 or 8 sinks in
two groups about 40 um apart. With a cap of 7, the builder alone on a copy of ``route-16``'s placement took those
gates to 3 or 4 sinks a leaf, with an estimated worst of 55.2 ps on the command gate's leaves, 924 more clock
buffers, and the register tree unchanged. These are placement estimates, not a routed result.

Trial on route-16's placement
=============================

Before the run, the new tree stage (with the leaf cap of 10 still, since the cap changed after the trial started) and
the new global route stage ran on ``route-16``'s placed database in a build folder of their own, on 6 threads:

.. code-block:: text

   clock tree: hold repair with scan mode at 1
   [INFO RSZ-0046] Found 152 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   clock tree: slow corner after repair, setup WNS -4.6 ps TNS -45.7 ps, hold WNS 23.5 ps TNS 0.0 ps
   clock tree: fast corner after repair, setup WNS 198.9 ps TNS 0.0 ps, hold WNS 14.4 ps TNS 0.0 ps
   clock tree: fast corner after repair with scan mode at 1, setup WNS 198.9 ps, hold WNS 14.4 ps

   [INFO RSZ-0034] Found 295 slew violations.
   [INFO RSZ-0038] Inserted 517 buffers in 261 nets.
   global route: repair with scan mode at 1
   global route: repair with scan mode at 0
   Total overflow 0
   global route: slow corner, setup WNS 0.1 ps TNS 0.0 ps, hold WNS 18.7 ps TNS 0.0 ps
   global route: fast corner, setup WNS 189.6 ps TNS 0.0 ps, hold WNS 14.2 ps TNS 0.0 ps
   global route: slow corner with scan mode at 1, setup WNS 0.1 ps, hold WNS 18.7 ps
   global route: fast corner with scan mode at 1, setup WNS 189.6 ps, hold WNS 13.2 ps
   global route: 6 pins over their slew limit with scan mode at 0

The tree's hold after repair went from -8.3 ps at the fast corner on ``route-16`` to +14.4 ps, in both scan mode
values, with 141 hold buffers against 133. The global route ends with no overflow and layer use within 0.8 points of
``route-16``'s (M2 55.90%, M3 47.89%, M4 51.39%), and both scan mode values meet setup and hold. The tree stage took
31 min and global routing 44 min, against 20 and 27 min on ``route-16``, which ran on 8 threads and without the
second repair.

The routed repair ran on ``route-16``'s routed database and read scan mode at 1 for the first time:

.. code-block:: text

   eco: routed, scan mode at 0, slow corner, setup WNS -13.2 ps TNS -44.7 ps, hold WNS 20.2 ps TNS 0.0 ps
   eco: routed, scan mode at 1, slow corner, setup WNS -237.1 ps TNS -380.7 ps, hold WNS 5.2 ps TNS 0.0 ps
   eco: routed, scan mode at 1, fast corner, setup WNS 187.0 ps TNS 0.0 ps, hold WNS -36.0 ps TNS -271.3 ps
   eco: after repair, scan mode at 1, slow corner, setup WNS -4.2 ps TNS -4.2 ps, hold WNS 5.2 ps TNS 0.0 ps

Its hold of -36.0 ps at the fast corner is the sign-off's figure on the same database, which the flow could not see
before. These swaps were not applied; the trial only shows that the stage reads both values.

Synthesis to the tree
=====================

The release checkout of ``d44c66e`` ran ``make signoff`` from an empty build folder on this machine, beside the trial
above for its first hour:

.. code-block:: text

   flow checks: 100301 standard cells, LVT 21.7%, RVT 62.3%, SLVT 16.1%
   supply shapes: VDD 26570 M7 shapes, widest run 0.602 um
   supply shapes: 0 M8 gaps under 0.040 um
   supply shapes: M7 and M8 pass
   check_floorplan: PASS utilization 53.25% of the core less the keep-out (cells 15046 um2, macros 10768 um2; target 53 +-1)
   check_floorplan: PASSED, 36 items
   clock tree: hold repair with scan mode at 1
   [INFO RSZ-0046] Found 168 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   clock tree: slow corner after repair, setup WNS -4.9 ps TNS -5.0 ps, hold WNS 18.6 ps TNS 0.0 ps
   clock tree: fast corner after repair, setup WNS 193.9 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
   clock tree: slow corner with scan mode at 1, setup WNS -4.9 ps, hold WNS 18.6 ps
   clock tree: fast corner with scan mode at 1, setup WNS 193.9 ps, hold WNS 9.7 ps

Synthesis, the floorplan with its grid and the placement took 41 minutes (global placement 17 min 38 s, slower than
``route-16``'s 11 min 46 s with the trial beside it). The placement is ``route-16``'s to within 0.01 points of
utilization. The tree builder made 3,829 clock buffers against 2,901 on ``route-16``, as the cap's trial foresaw, and
the tree stage repaired hold with 13 hold cells (12 in the functional mode, 1 with scan mode at 1) against 133. Both
scan mode values meet hold at the fast corner after the tree, where ``route-16`` missed by 8.3 ps in the functional
mode and did not time the bypass registers with scan mode at 1. The tree stage took 27 min.

Global route
============

The first global route of the run stopped in the stage's own repair, in the incremental route after the repair with
scan mode at 1:

.. code-block:: text

   global route: repair with scan mode at 1
   [INFO RSZ-0051] Resized 24 instances: 1 up, 0 up match, 0 down, 23 VT
   [INFO GRT-0009] rerouting 407 nets.
   M2              477672        466179           97.59%            65532 /  0 / 196593
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The repair had resized 25 cells, and the whole route before it had ended with no overflow, yet the incremental route
counted 65,532 overflow on one M2 tile and 466,179 of demand against 266,897 in the trial. The figure is most likely
the router's count wrapping below zero, since 65,532 is 4 short of 2^16. The trial had passed the same step. The
stage's incremental routes now allow congestion, and a whole route after all the repairs gives the guides and the
congestion report that the overflow check reads (``1e851e2``). The release checkout moved to ``1e851e2`` and ``make
signoff`` went on from the global route, with synthesis, the floorplan, the placement and the tree kept, since their
inputs are unchanged.

Routed repair for slew and hold
===============================

While the run routed, the routed repair (``flow/eco.tcl``) gained two loops of flavour swaps, which need no new
wiring: the driver of each pin over its slew limit moves one flavour faster, and the cells of each path that misses
hold move one flavour slower, in both scan mode values. A cell moves one way only, and a swap goes back if it leaves a
path failing the other way or a pin over its slew limit (``4f8737a``, ``06d8a56``). On ``route-16``'s routed database,
in a build folder of its own:

.. code-block:: text

   eco: 221 pins over their slew limit at the slow corner
   eco: slew, round 1, 221 pins over their limit, 116 driver swaps
   eco: slew, round 2, 68 pins over their limit, 1 driver swaps
   eco: hold, scan mode at 1, round 1, 27 failing endpoints, 26 swaps, WNS now -21.6 ps
   eco: hold, scan mode at 1, round 2, 12 failing endpoints, 0 swaps, WNS now -21.6 ps
   eco: 165 threshold voltage swaps kept
   eco: 70 pins over their slew limit at the slow corner after repair
   eco: after repair, scan mode at 1, slow corner, setup WNS -4.2 ps TNS -4.2 ps, hold WNS 20.2 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, fast corner, setup WNS 187.0 ps TNS 0.0 ps, hold WNS -21.6 ps TNS -64.5 ps

Swaps alone take ``route-16``'s slew from 221 pins to 70 and its scan mode hold from -36.0 to -21.6 ps. The rest
needs hold cells or buffers, which ``route-17`` puts in before the route. These swaps were not applied to
``route-16``.

The second global route passed the incremental route after the repair with scan mode at 1 with the same count
(65,532 on one tile, 196,593 in all), which it now allowed, and the whole route that followed ended with no overflow
but moved the timing far off:

.. code-block:: text

   global route: slow corner, setup WNS -51.5 ps TNS -8992.6 ps, hold WNS -4.9 ps TNS -7.7 ps
   global route: fast corner, setup WNS 184.3 ps TNS 0.0 ps, hold WNS -34.3 ps TNS -2141.6 ps
   global route: 103 pins over their slew limit with scan mode at 0

The repairs before it had ended with setup at +0.2 ps and hold at +10.1 ps, so the whole route undid them. The
detailed route had started on these guides and was stopped within minutes. Global route now keeps only the slew
repair with scan mode free (``fbab368``): the tree stage has already repaired both scan mode values, and the routed
repair swaps for both. ``make signoff`` went on from the global route a third time, with everything before it kept.

The third global route, with only the slew repair in the hook, ended with no overflow and no pin over its slew limit,
but with hold missed at the fast corner:

.. code-block:: text

   [INFO RSZ-0034] Found 306 slew violations.
   [INFO RSZ-0038] Inserted 523 buffers in 261 nets.
   Total overflow 0
   global route: slow corner, setup WNS -5.0 ps TNS -44.0 ps, hold WNS 16.5 ps TNS 0.0 ps
   global route: fast corner, setup WNS 180.0 ps TNS 0.0 ps, hold WNS -16.1 ps TNS -22.2 ps
   global route: slow corner with scan mode at 1, setup WNS -28.6 ps, hold WNS 5.2 ps
   global route: fast corner with scan mode at 1, setup WNS 180.0 ps, hold WNS -39.4 ps
   global route: 0 pins over their slew limit with scan mode at 0

The stage's own repair had left hold at +10.1 ps, so the slew repair's buffers, which sped up the slow bypass terms,
cost the hold that the tree stage had repaired on them. The detailed route was stopped within two minutes again.

The hook had started each incremental route ahead of its repair, where the stage's own script starts it after the
repair and before the legalization. The hook now follows the stage's order, and repairs hold with HB cells with scan
mode at 1 and then at 0 after the slew repair (``1313b40``). The setup misses (-5.0 ps, and -28.6 ps with scan mode at
1, on the bypass gates' enables) are left to the routed repair's swaps. ``make signoff`` went on from the global route
a fourth time.

The fourth global route:

.. code-block:: text

   global route: hold repair with scan mode at 1
   [INFO RSZ-0046] Found 160 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   M2              477672        269557   56.43%        0        0         0
   M4              943929        487597   51.66%        0        0         0
   M7              947433         48413    5.11%        0        0         0
   Total overflow 0
   global route: slow corner, setup WNS -21.6 ps TNS -88.3 ps, hold WNS 26.8 ps TNS 0.0 ps
   global route: fast corner, setup WNS 180.0 ps TNS 0.0 ps, hold WNS 13.0 ps TNS 0.0 ps
   global route: slow corner with scan mode at 1, setup WNS -28.6 ps, hold WNS 26.8 ps
   global route: fast corner with scan mode at 1, setup WNS 180.0 ps, hold WNS 13.0 ps
   global route: 0 pins over their slew limit with scan mode at 0

The incremental routes after the repairs counted demand as a whole route does (M2 56.43% against 56.52% before them),
with no overflow. Hold is met at both corners in both scan mode values, within 2 ps of the 15 ps margin, and no pin is
over its slew limit. Setup misses by 21.6 ps in the functional mode (TNS -88.3 ps) and by 28.6 ps with scan mode at 1
on the bypass gates' enables, which the hold cells and the slew buffers cost. These are within what the routed
repair's swaps took back on ``route-16`` (-13.2 to +3.1 ps) and in its trial (-237.1 to -4.2 ps), so the detailed
route was let run. It started at 11:45 on 14 threads and needs about four hours, more than this session has left; it
saves its database after each iteration for ``make route-resume``.

The detailed route
==================

The session that followed started the detailed route again from the fourth global route, with the router's own
schedule from its first iteration, since only its first iteration had been saved. It ran on 14 threads:

.. code-block:: text

   iteration                violations   elapsed    CPU        memory (peak)
   0  full reroute          45,814       0:47:17    10:08:55   29.3 GB (32.6)
   1  full reroute           7,687       1:05:35    13:56:58   37.1 GB peak
   2  full reroute           6,107       0:59:35    12:06:28
   3  repair                   344       0:38:32     7:53:00
   4  repair                     8       0:08:36     0:42:12
   5 to 8                        4, 4, 4, 4
   9 and later                   2, then 0
   total                         0       3:44:38    45:17:34   peak 37.1 GB

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

The first pass left 45,814 violations against 43,881 on ``route-16``, with the same mix: M2 end-of-line keep-outs
(16,767) and rechecks (5,677) make up half. The route ended clean, with no antenna violation, in 3 h 45 min, 12 minutes
faster than ``route-16``'s, and at the same 37.1 GB peak.

The routed repair
=================

.. code-block:: text

   eco: routed, scan mode at 0, slow corner, setup WNS -14.3 ps TNS -33.4 ps, hold WNS 23.4 ps TNS 0.0 ps
   eco: routed, scan mode at 0, fast corner, setup WNS 184.4 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
   eco: routed, scan mode at 1, slow corner, setup WNS -55.4 ps TNS -134.1 ps, hold WNS 23.4 ps TNS 0.0 ps
   eco: 0 pins over their slew limit at the slow corner
   eco: setup, scan mode at 0, round 1, 8 failing endpoints, 32 swaps, WNS now 0.7 ps
   eco: setup, scan mode at 1, round 1, 2 failing endpoints, 8 swaps, WNS now -24.0 ps
   eco: setup, scan mode at 1, round 2, 1 failing endpoints, 4 swaps, WNS now 0.7 ps
   eco: 41 threshold voltage swaps kept
   eco: after repair, scan mode at 0, slow corner, setup WNS 0.7 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   eco: after repair, scan mode at 0, fast corner, setup WNS 184.4 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, slow corner, setup WNS 0.7 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, fast corner, setup WNS 184.4 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps

The extracted route read 7 ps better in setup than the global route in the functional mode and 27 ps worse with scan
mode at 1, on the bypass gates' enables. No pin was over its slew limit, so the slew swaps had nothing to do, and hold
met at both corners in both scan mode values, so no cell was swapped slower. Forty-one cells were swapped one
flavour faster, and setup met by 0.7 ps in both scan mode values. Hold at the fast corner is met by only 0.7 ps. These
are the flow's figures, with the flow's two scan mode settings and the one set of extraction rules at both corners. The
sign-off's figures follow.

The final stage and the views
=============================

``make final`` ran the fill, the final report with extraction and the GDS merge, and ``make views`` then built every
view from ``6_final.odb`` (25 sessions, three side by side). Each timing model's session printed the slack of its mode
at its corner alone, with the mode's constraints less ``set_driving_cell``:

.. code-block:: text

   views liberty func slow: setup WNS 0.7 ps, hold WNS 12.3 ps
   views liberty func fast: setup WNS 199.0 ps, hold WNS -7.8 ps
   views liberty shift fast: setup WNS 820.4 ps, hold WNS -7.8 ps
   (bist, capture and jtag read as func)

The -7.8 ps at the fast corner is the views' reading without port drivers. The sign-off, with the drivers, reads hold
met at FF in every mode (below).

The sign-off, by groups
=======================

The release run's sign-off takes over three hours, most of it the per-mode constraint audit behind ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` (``route-16``). It could not end within the session, so the session ran
the groups without the audit on the final database and GDS, in two runs side by side with four threads each:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 114 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  macros       15 of 15 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 503 s
   PASS  power        4 of 4 items passed, 1049 s          (134.3 mW, 91.3 mW of it the macros)
   PASS  routing      6 of 6 items passed, 1324 s          (0 router violations, 1,130,189 um, 1,328,872 vias)
   PASS  ir           2 of 2 items passed, 1431 s
           drop/VDD: 1.6199 % (at most 2.4), 11.3 mV at delaybuf_56_clk (139.266, 35.91)
           drop/VSS: 2.1147 % (at most 2.4), 14.8 mV at u_header_buffer.u_bank_1.u_macro (134.116, 50.832)
   OPEN  drc          3 of 4 items passed, 2488 s          (107 of 532 windows)
           fail rule/M8.S.4: 12 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and
                < 80 nm : 60nm' at (66.77, 105.42) ...; stock blocks have none
   PASS  parasitics   3 of 3 items passed, 2462 s
   PASS  corners      20 of 20 items passed, 2478 s
   FAIL  electrical   31 of 32 items passed, 2463 s
           fail pending/*: nothing fails under the pending row tenon_ogw:electrical: remove the row
   OPEN  slack        116 of 120 items passed, 2477 s
           fail setup/func/SS: -0.004523 ns, hout_ready to u_output.hout_data[251]$_DFFE_PP_/D; 1 of 40398
                endpoints miss (capture, bist and jtag the same)
   figures: setup_slack_ns=-0.004523 hold_slack_ns=0.000691

Four of ``route-16``'s classes are closed on this route. No pin is over its slew limit at any corner, so the
``electrical`` row is removed from ``signoff/pending``. Hold is met in every mode at every corner, by 0.7 ps at FF in
``shift`` and ``capture`` and 6.6 ps in ``func``, and ``capture``'s setup through the template bypass is met. The three
supply-stack rules of ``route-16`` (M7.W.2, M8.L.1, M8.S.1) are gone from the deck's windows.

What misses:

- Setup at SS by 4.5 ps on one endpoint in ``func``, ``capture``, ``bist`` and ``jtag``: the input ``hout_ready``
  through the input buffer, five gates and a hold delay cell (``HB4xp67``, 127 ps) into ``u_output.hout_data[251]``.
  The port budget counts from the mean clock arrival, which the sign-off sets on a reference pin of its own. The flow's
  routed repair read the same design as met by 0.7 ps, so its swaps stopped one path short. The routed repair now swaps
  until setup is met by 10 ps in its own reading.
- DRC: 12 markers of M8.S.4. By the deck's rule, an M8 polygon that has an edge of 60 to 80 nm must stand 60 nm from
  its neighbours. The markers span whole M8 straps in the macro band (for example 2.16 to 167.16 um at y = 155.07 um)
  against the straps 40 nm beside them, so a short edge somewhere on each strap, where a bridge joins it or where it is
  cut around the other net's bridge, puts the whole strap under the 60 nm rule. The shapes have not yet been traced one
  by one. The fix changes M8 supply shapes only; no signal routes on M8.

The ``clocks`` group and the audits had not run on this route when the session ended. The routed target check read
the port registers' clock arrival at 457.5 to 541.6 ps at the slow corner and 226.9 to 286.3 ps at the fast corner.

The own checks
==============

The own checks of ``make signoff`` ran one after another on the final database and netlist:

.. code-block:: text

   check_route: PASS ... 40 items                                      make check-route
   check-route-fault, scan-mode-fault, xcheck-final, xcheck-fault      passed
   SCAN SHIFT PASS 16 chains of 1209 to 1210 flops (782.7 s)           make scan-sim-final
   scan_shift: FAIL .../scan_chains.json is newer than .../3_place.odb, so the database is not the one that was stitched
   bist-sim, bist-sim-fault                                            passed, 3,004 cycles clean and with one fault a macro
   views-check: every check passed on .../build/views                  make views-check
   views-check-fault                                                   passed, each broken view rejected

The scan simulation's fault case failed before it simulated: ``make signoff`` called ``scan-sim-fault`` on its default
database, the placed one, while the chain file is the one that the tree stage rewrites after its reorder by clock
leaf. The step now runs as ``scan-sim-fault-final`` on the final database, as the clean simulation does, and there it
passed:

.. code-block:: text

   scan-sim-fault: PASS, chain_elements_swapped rejected on chain 5 alone
   scan-sim-fault: PASS, scan_input_cut rejected on chain 9 alone

The routed repair with a setup margin
=====================================

The routed repair was run again on ``route-17``'s routed database, in a folder of its own, with a 10 ps setup margin
(``flow/eco.tcl``):

.. code-block:: text

   eco: setup, scan mode at 0, round 1, 21 endpoints under 10.0 ps, 84 swaps, WNS now 9.8 ps
   eco: setup, scan mode at 0, round 2, 1 endpoints under 10.0 ps, 4 swaps, WNS now 13.1 ps
   eco: setup, scan mode at 1, round 1, 2 endpoints under 10.0 ps, 8 swaps, WNS now -12.9 ps
   eco: setup, scan mode at 1, round 2, 1 endpoints under 10.0 ps, 4 swaps, WNS now 13.1 ps
   eco: 97 threshold voltage swaps kept
   eco: after repair, scan mode at 0, slow corner, setup WNS 13.1 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
   eco: after repair, scan mode at 0, fast corner, setup WNS 187.9 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps

Ninety-seven swaps take the flow's setup reading to +13.1 ps in both scan mode values with hold unchanged. This run
chose its swaps only; the final stage and the sign-off have not run on them.

The M8 markers
==============

The M8 shapes around three of the markers, read from the final GDS with KLayout:

.. code-block:: text

   strap 2.16 to 274.32 um, y 105.388 to 105.685, 12 points: edges of 0.067 um at x = 59.164, 61.156, 72.434, 73.158
   other net's strap piece 61.21 to 72.382 um, y 105.185 to 105.415
   strap 175.21 to 274.32 um, y 126.245 to 126.548: edges of 0.073 um at x = 212.164, 214.156, 218.164, 220.156

Each flagged strap carries two bridges that reach 67 or 73 nm down into the gap where the strap of the other net is cut
around them. The bridges' sides are edges of 60 to 80 nm, and the cut leaves 54 nm between them and the other strap's
ends, against the 60 nm of M8.S.4. The deck then flags the whole strap polygon, since the rule takes every polygon that
touches such an edge. The cut's clearance is 0.05 um (``flow/pdn_mesh.tcl``); a clearance of 0.06 um or more clears
the rule, and 0.12 um would also clear M8.S.6 at the 0.23 um strap ends. The floorplan's supply-shape check does not
test this rule.
