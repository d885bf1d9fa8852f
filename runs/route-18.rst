======================================================
BIST drain, macros idle in reset, M8 cut ends
======================================================

Run ``route-18`` takes the RTL of ``35cbe30`` through the flow of ``1c45da3``. It is the first run of the RTL that
lets a stopped BIST start drain before its table clear and keeps the macros idle through a core reset, and the first
with the wider ends of the M8 strap cut and the 10 ps setup margin of the routed repair. It runs in the working
checkout's build folder with ``make final``, stage by stage, so its figures are the flow's own. The release run from a
clean checkout is still to come.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - A dropped BIST request in the drain waits for an empty pipeline and an idle table clear before the clear
       starts (``253e939``, ``ogw_bist_controller``)
     - A TAP reset in the drain cleared the tables under the headers still held behind a stalled ``hout_ready``
   * - The table clear's active flag reaches the tables gated by the core reset (``7ce28ce``)
     - The class ways and template copies took their enables from it and were written at index 0 on every edge of a
       core reset
   * - The header buffer banks' write ports are gated by the core reset (``35cbe30``)
     - A bank's read and write request registers could both act on their power-up values at the first edge of reset
   * - The cut in an M8 strap around the other net's shapes keeps 0.12 um at its ends, with its reach left at
       0.05 um, and the floorplan's supply-shape check tests M8.S.4 and M8.S.5 (``fd32005``, ``1c45da3``)
     - ``route-17``'s 12 markers of M8.S.4: bridge sides of 67 and 73 nm stood 54 nm from strap ends
   * - The routed repair swaps until setup is met by 10 ps in its own reading (``df809d1``)
     - The sign-off read one port path of ``route-17`` 4.5 ps short where the repair read it met

Checks of the changes
=====================

Bench run ``bist_stop`` fails on the controller before ``253e939`` with 1,682 errors in all seven trials, the first of
them a lost rewrite (IPv6 payload length 0x03C6 where the model gives 0x03D6) and a header wrongly punted with code 5.
It passes on ``35cbe30``. The power-up check of the bench, which counts every macro read and write, rejects the table
clear before ``7ce28ce`` with 23 writes to each of macros 4 to 7 in reset (``make bench-reset-clear-fault``). Before
``35cbe30`` it failed from 29 of 300 random power-up states on a header buffer bank read and written at the first edge.
After it, the workload run passes from 40 random power-up states.

The supply-shape check stops the floorplan with the cut of ``route-17`` (0.05 um everywhere), on the synthesis of
``253e939`` in a folder of its own:

.. code-block:: text

   supply shapes: M8.S.4 gap of 0.054 um between edges 113.110,39.305,39.535 and 113.164,39.265,39.332 (position, from, to)
   supply shapes: 710 M8 gaps under 0.060 um beside an edge of the M8.S.4 length
   supply shapes: 0 M8 gaps under 0.080 um beside an edge of the M8.S.5 length
   supply shapes: 4375 M8 gaps under 0.120 um beside an edge of the M8.S.6 length, counted only
   [ERROR FLW-0926] 710 supply shape faults on M7 and M8

The first fix (``fd32005``) set one clearance of 0.12 um for both the cut's reach and its ends. The check then passed,
but the other net's stack pads on the next rail, 0.115 um from the strap, also cut it, and each net's M8 had 28,222
horizontal merged edges against 5,998. The reach went back to 0.05 um with only the ends at 0.12 um (``1c45da3``).
The floorplan of ``route-18`` then has the 3,189 strap pieces and 12,782 M8-M9 via arrays of ``route-17``'s grid:

.. code-block:: text

   power grid: 3189 M8 strap pieces, 12782 M8-M9 via arrays
   supply shapes: VDD 39828 M8 shapes, 5998 horizontal and 5998 vertical merged edges, 0 shorter than 0.040 um
   supply shapes: 0 M8 gaps under 0.040 um
   supply shapes: 0 M8 gaps under 0.060 um beside an edge of the M8.S.4 length
   supply shapes: 0 M8 gaps under 0.080 um beside an edge of the M8.S.5 length
   supply shapes: 44 M8 gaps under 0.120 um beside an edge of the M8.S.6 length, counted only
   supply shapes: M7 and M8 pass

M8.S.6 is one of the rules that stock blocks break, which the sign-off does not judge. The five gaps that the check
prints lie between a full-length strap and the 0.282 um edge of a shape 0.063 to 0.117 um from it.

Synthesis and placement
=======================

.. code-block:: text

   flow checks: 100118 standard cells, LVT 21.5%, RVT 62.5%, SLVT 16.1%
   flow checks: 105688 standard cells, LVT 33.1%, RVT 56.7%, SLVT 10.2%
   worst slack max -3.2
   tns max -5.8
   check_floorplan: PASS utilization 53.23% of the core less the keep-out (cells 15039 um2, macros 10768 um2; target 53 +-1)
   check_floorplan: PASS scan_chain_lengths 1209 to 1210 flops (within 2%)
   check_floorplan: PASSED, 36 items
   check-bumps: PASS, tenon_ogw.bumps.toml holds the floorplan's feed points

The sign-off's size check reads 91,657 cells without buffers and ties against its bar of 75,000 (open). The early
sign-off on the placed database passes lock, placement, sdc (48 items), constrained (40) and exceptions (3). The
function checks pass on the same RTL with the bench of ``1d99443``: coverage 99.7% of lines and 98.4% of branches, mutants 29 of 30 and 19
of 20, with the two survivors of earlier runs.

The clock tree
==============

.. code-block:: text

   [INFO RSZ-0032] Inserted 55 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   clock tree: slow corner after repair, setup WNS -21.1 ps TNS -38.5 ps, hold WNS 18.0 ps TNS 0.0 ps
   clock tree: fast corner after repair, setup WNS 202.3 ps TNS 0.0 ps, hold WNS -0.0 ps TNS -0.0 ps
   clock tree: slow corner with scan mode at 1, setup WNS -21.1 ps, hold WNS 18.0 ps
   clock tree: fast corner with scan mode at 1, setup WNS 202.3 ps, hold WNS -0.0 ps

The tree stage took 21 minutes. Setup after the tree is 16 ps worse than ``route-17``'s -4.9 ps, within what the
routed repair took back on ``route-17`` (-14.3 ps to +0.7 ps).

Global route
============

.. code-block:: text

   [INFO RSZ-0034] Found 271 slew violations.
   [INFO RSZ-0038] Inserted 448 buffers in 240 nets.
   global route: hold repair with scan mode at 1
   [INFO RSZ-0032] Inserted 13 hold buffers.
   M2         477540     267403   56.00%        0        0         0
   M4         943929     491303   52.05%        0        0         0
   M7         947433      50797    5.36%        0        0         0
   Total overflow 0
   global route: slow corner, setup WNS -12.0 ps TNS -12.0 ps, hold WNS 26.4 ps TNS 0.0 ps
   global route: fast corner, setup WNS 187.2 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps
   global route: slow corner with scan mode at 1, setup WNS -29.3 ps, hold WNS 26.4 ps
   global route: fast corner with scan mode at 1, setup WNS 187.2 ps, hold WNS 15.0 ps
   global route: 0 pins over their slew limit with scan mode at 0

The global route took 28 minutes and ended with no overflow, hold met at both corners in both scan mode values and no
pin over its slew limit. Setup misses by 12.0 ps in the functional mode and by 29.3 ps with scan mode at 1, against
-21.6 and -28.6 ps on ``route-17`` at the same point, so the detailed route was let run. It started at 05:26 on 14
threads. The congestion map of this stage is ``runs/tenon_ogw_congestion.png``, and ``runs/tenon_ogw_place.png`` is
this run's placement.

The detailed route
==================

.. code-block:: text

   iteration                violations   elapsed
   0  full reroute          45,090       0:37:34   (peak 33.1 GB)
   1  full reroute           8,171       0:59:12   (peak 37.1 GB)
   2  full reroute           6,454       0:38:48
   3  repair                   328       0:26:18
   4  repair                    18
   5  guides tiles               0       0:00:06
   total                         0       2:49:43   peak 37.1 GB

   [INFO DRT-0198] Complete detail routing.

The route ended clean on 14 threads in 2 h 50 min, 55 minutes faster than ``route-17``'s, with a first pass of 45,090
violations against 45,814 and the same 37.1 GB peak.

The routed repair
=================

.. code-block:: text

   eco: routed, scan mode at 0, slow corner, setup WNS -32.8 ps TNS -176.4 ps, hold WNS 29.3 ps TNS 0.0 ps
   eco: routed, scan mode at 0, fast corner, setup WNS 192.1 ps TNS 0.0 ps, hold WNS -4.8 ps TNS -9.3 ps
   eco: routed, scan mode at 1, slow corner, setup WNS -50.3 ps TNS -271.2 ps, hold WNS 29.3 ps TNS 0.0 ps
   eco: 0 pins over their slew limit at the slow corner
   eco: setup, scan mode at 0, round 1, 60 endpoints under 10.0 ps, 197 swaps, WNS now -11.1 ps
   eco: setup, scan mode at 0, round 5, 1 endpoints under 10.0 ps, 4 swaps, WNS now 10.2 ps
   eco: setup, scan mode at 1, round 4, 1 endpoints under 10.0 ps, 4 swaps, WNS now 10.1 ps
   eco: hold, scan mode at 0, round 1, 2 endpoints under 0.0 ps, 3 swaps, WNS now 3.2 ps
   eco: 207 threshold voltage swaps kept
   eco: after repair, scan mode at 0, slow corner, setup WNS 10.2 ps TNS 0.0 ps, hold WNS 29.3 ps TNS 0.0 ps
   eco: after repair, scan mode at 0, fast corner, setup WNS 192.1 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, slow corner, setup WNS 10.1 ps TNS 0.0 ps, hold WNS 29.3 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, fast corner, setup WNS 192.1 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps

The extracted route read 21 ps worse in setup than the global route in the functional mode and 21 ps worse with scan
mode at 1, and missed hold by 4.8 ps at the fast corner. The repair's swaps, 207 in all, brought setup to the 10 ps
margin in both scan mode values and hold to +3.2 ps, with no pin over its slew limit. These are the flow's figures;
the sign-off's follow once it has run.

The swaps were chosen as above, but their first application stopped at once:

.. code-block:: text

   [ERROR FLW-0923] eco apply: u_bist_controller.bist_command\[12\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL names no instance or master of the database

``flow/eco_apply.tcl`` read each line of the swap list as a Tcl list, which drops the backslashes that the database
keeps in bus-like instance names. None of ``route-17``'s 41 swaps had such a name. The script now splits each line at
its last space, and the second application took all 207 swaps:

.. code-block:: text

   eco apply: 207 threshold voltage swaps applied to the routed database

The final stage
===============

``make final`` ran the fill, the final report with extraction and the GDS merge in 4 minutes, with no path joined by
KLayout. The views, the project's own checks on the final design and the sign-off have not yet run on it.

The sign-off on the final database
==================================

Two group runs of the sign-off ran side by side on the final database and GDS (``signoff run --only drc,lvs,routing``
on 4 threads and ``--only slack,electrical,corners,parasitics`` on 6), about 18 minutes each:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 212 s
   PASS  routing      6 of 6 items passed, 558 s
   FAIL  drc          3 of 4 items passed, 1055 s
           fail pending/*: nothing fails under the pending row tenon_ogw:drc: remove the row
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 54173 markers lie in 25 rules that stock blocks break too, and are not judged
   figures: wire_length_um=1.1231e+06

   PASS  parasitics   3 of 3 items passed, 1081 s
   PASS  electrical   31 of 31 items passed, 1082 s
   FAIL  slack        120 of 121 items passed, 1086 s
           fail pending/*: nothing fails under the pending row tenon_ogw:slack: remove the row
   PASS  corners      20 of 20 items passed, 1086 s
   figures: period_ns=0.943 setup_slack_ns=0.010199 hold_slack_ns=0.003205

The deck finds no marker in a rule that stock blocks do not break, so the M8.S.4 markers of ``route-17`` are gone, and
every mode meets setup and hold at every corner. The only failures are the pending rows of ``drc`` and ``slack``, under
which nothing fails now; both rows are removed. The deck ran on a fifth of the die's windows, while the floorplan's
supply-shape check covers M8.S.4 and M8.S.5 over the whole die.

Setup is worst at SS in ``func``, ``capture``, ``bist`` and ``jtag``, +10.2 ps from ``u_reset_synchronizer.reset_n``
to ``u_option_engine.u_rewriter.u_copy_bypass.bypass_data[9]``: the core reset now gates the table clear, which selects
the template write data that the bypass register loads. ``shift`` meets setup by 632.1 ps. Hold is worst at FF in
``func``, +3.2 ps into the write data of tunnel way 0. The port path of ``route-17``, from ``hout_ready`` into
``u_output.hout_data[251]``, no longer limits. ``runs/tenon_ogw_route.png`` is drawn from this run's final GDS.

A third group run (``--only placement,macros,grid,power,ir`` on 6 threads) passed every item:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 36 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  macros       15 of 15 items passed, 52 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  ir           2 of 2 items passed, 355 s
   ir drop/VDD 1.6794 % (at most 2.4), 11.8 mV at clkbuf_7_118_0_clk_regs (156.222, 142.83)
   ir drop/VSS 2.1229 % (at most 2.4), 14.9 mV at clkbuf_7_92_0_clk_regs (205.038, 110.16)
   figures: die_area_um2=51359 core_area_um2=49381 cell_area_um2=17167 power_mw=134.03

Power is 134.0 mW on the workload, 91.3 mW of it in the macros, and the drop is 1.68% on VDD and 2.12% on VSS. Both
rest on the typical-only SRAM views and the specification's macro power, so they are estimates.

Logic checks, views and the project's own checks
=================================================

A fourth group run (``--only gatesim,equiv,rtl,structure,crossings`` on 5 threads) passed: structure 7 items, equiv 6,
crossings 15, gatesim 24 and rtl 7. ``make views`` built every view from the final database. Each timing model's
session read its mode at its corner alone, without ``set_driving_cell``:

.. code-block:: text

   views liberty func slow: setup WNS 11.8 ps, hold WNS 31.0 ps
   views liberty func fast: setup WNS 216.3 ps, hold WNS 3.2 ps
   views liberty shift slow: setup WNS 632.1 ps, hold WNS 28.7 ps
   views liberty shift fast: setup WNS 782.7 ps, hold WNS 3.2 ps

The project's own checks on the final design all passed:

.. code-block:: text

   check_route: PASS slvt_share SLVT 11468 (10.1%), LVT 33098, RVT 69529 of 114095 standard cells (limit 35%)
   check_route: PASS scan_wiring 3.54% of 1122906 um routed signal wire (limit 5%)
   check_route: PASS port_register_clocks 1016 port registers, insertion 458.7 to 532.0 ps slow late (skew 73.3 ps)
   check_route: PASSED, 40 items
   XCHECK PASS 6 outputs known after reset (34.5 s)
   BIST FINAL PASS faults 1, 12 macros, done within 3004 cycles (86.4 s)
   SCAN SHIFT PASS 16 chains of 1209 to 1210 flops (298.6 s)
   views-check: every check passed on /work/main/build/views

Each fault case then failed its check as it should:

.. code-block:: text

   check-route-fault: PASS, the check rejected the wire of _000000_ in the keep-out
   xcheck-fault: PASS, the check rejected the unknown hout_valid
   scan-mode-fault: PASS, the check rejected scan mode held on its buffer
   bist-sim-fault: PASS, the check rejected the unexpected fault in macro 5 alone
   views-check-gds-fault: PASS, the check rejected the broken view and named label hin_valid
   scan-sim-fault: PASS, scan_input_cut rejected on chain 9 alone

The ``clocks`` group ran on 6 threads from 09:10 to 10:06 and left 17 of its 40 items open:

.. code-block:: text

   fail slew/func/TT: 68.365 ps (at most 60), u_option_engine.u_rewriter.u_copy_bypass.bypass_data[35]$_DFF_P_/CLK; 8 of 19625 pins over
   fail port_skew/func/SS/clk: 0.054403 ns (at most 0.04715), u_output.hout_data[213]$_DFFE_PP_/CLK at 0.499, mean 0.4446; 112 of 1023 port registers over
   fail port_skew/func/TT/clk: 0.051507 ns (at most 0.04715), u_output.hout_data[192]$_DFFE_PP_/CLK at 0.3765, mean 0.325; 59 of 1023 port registers over
   fail port_skew/func/FF/clk: 0.049429 ns (at most 0.04715), u_output.hout_data[192]$_DFFE_PP_/CLK at 0.3077, mean 0.2583; 50 of 1023 port registers over

The same items fail in ``capture``, ``bist`` and ``jtag``, and the slew item in ``shift``. The 7-sink cap took clock
slew from 16 pins at 77.3 ps on ``route-16`` to 8 pins at 68.4 ps, on a leaf of the template bypass register's gated
tree. The port skew items hold each port register's clock arrival to the mean of all of them, and those of
``u_output`` arrive up to 54.4 ps late at SS; the cause in the tree has not yet been traced. The
``clocks`` pending row now gives both. The constraint audits did not run on the final database.
