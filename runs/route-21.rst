=============================================================
Functional ECO: BIST input hold in idle and a converged route
=============================================================

Run ``route-21`` is the functional ECO of ``2ffbf3c`` on the detailed route of ``route-18`` and ``route-19`` (RTL
``35cbe30``, flow ``549aaf2``). ``make functional-eco`` applied ``eco/rtl.patch`` to a copy of the RTL, resynthesized
it, built the BIST controller's new input hold beside its register, moved the two template bypass leaf drivers to their
registers, routed the touched nets, ran the routed repair anew and wrote the final database and GDS of the flow variant
``eco``. The stage took 50 minutes, 21 of them in the detailed router, which reached 0 violations. It ran in the
working checkout's build folder, whose base stages carried the stage keys of a clean build of the frozen RTL.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``STATE_IDLE`` lowers ``bist_hold_input`` whenever the request is low (``eco/rtl.patch``)
     - A new start pending at the end of a stopped run's table clear kept the hold high into idle. When a TAP reset
       stopped that start before its request reached idle, the controller sat in idle with the input closed until a
       core reset
   * - The RTL and bench changes after the frozen design are patches in ``eco/``, applied by ``make eco-source`` to a
       copy in ``build/eco/source``; the ECO has its own sign-off configuration, ``signoff/tenon_ogw_eco.toml``
       (``fb93a27``)
     - With the change of ``797bc7b`` in ``rtl/``, the base flow of a clean checkout synthesized the new RTL, and make
       could not rebuild the route that the ECO edits
   * - The ECO clears the non-default rule of the 360 clock nets before its detailed route (``2ffbf3c``)
     - On the loaded base route the router counted about 1,600 spacing markers against the tree's double spacing on
       M1 and M2, so each of its passes swept the whole die for about 40 minutes, and ``route-20`` stopped after two
       passes with 7 rule breaks on the rerouted parent clock nets. The sign-off's routing check holds these nets to
       the LEF spacing

Checks of the change
====================

Bench run ``bist_stop`` follows its seven stop trials and six restart trials with a calibration trial and 16 stop
window trials. Each writes a start, stops it by ``trst_n`` while about nine headers wait behind a stalled
``hout_ready``, writes a new start while they still wait, raises forwarding and offers one more header. The
calibration trial finds the edge T on which that header is taken without a new start (298 cycles after forwarding
rises). The other trials stop the new start by ``trst_n`` between edges T-8 and T+2, and by five ``tms`` cycles between
T-6 and T-2, one cycle apart. Each checks that the header is taken within 287 cycles of the stop (synchronizer, drain,
one table clear and the reopening) and every header against the reference model, and each sweep must see the input
reopen after one clear and after two. On the controller of ``797bc7b`` the run fails in the two trials whose stop falls
between T-4 and T-3:

.. code-block:: text

   ERROR 181323.812 ns: trial 18: header at hin not taken within 287 cycles of the TAP reset after edge T-4, hin_ready 0
   ERROR 245648.671 ns: trial 27: header at hin not taken within 287 cycles of the TAP reset after edge T-4, hin_ready 0

With the patch, every bench run passes (``make eco-bench``, 6.4 s for all thirteen runs), and in those two trials the
header is taken on edge T+1, 5 cycles after the stop. A stop from T-3 on lets the new start drain, stop and clear the
tables again, and the header comes 263 to 264 cycles after the stop. ``make eco-bench-before`` runs the patched bench
on the frozen RTL of ``35cbe30``, where both the restart trials and four of the window trials fail:

.. code-block:: text

   [bist_restart] trial 7: 5 errors
   [bist_stop] trial 19: 2048 errors
   eco-bench-before: PASS, bist_stop on the frozen RTL ends with BENCH FAIL 8222 errors

The hold register's new next state, from the resynthesized patch, is built from the base route's nets with five cells:

.. code-block:: text

   functional eco: added eco_stop_request_nor (NOR2x1_ASAP7_75t_R) at 41.364 56.16 um
   functional eco: added eco_open_state_and (AND3x1_ASAP7_75t_R) at 41.364 56.16 um
   functional eco: added eco_busy_inv (INVx1_ASAP7_75t_R) at 41.364 56.16 um
   functional eco: added eco_hold_keep_ao (AO211x2_ASAP7_75t_R) at 41.364 56.16 um
   functional eco: added eco_bist_hold_next_ao (AO32x1_ASAP7_75t_R) at 41.364 56.16 um
   functional eco: removed _163969_ (OA21x2_ASAP7_75t_R), whose output _023701_ nothing reads
   functional eco: removed _163968_ (AO21x1_ASAP7_75t_R), whose output _030349_ nothing reads
   functional eco: removed _163967_ (OAI21x1_ASAP7_75t_R), whose output _030348_ nothing reads
   functional eco: 19 nets to route again
   register cone: PASS, all 256 register values give the same next state

``make functional-eco-check-fault`` shows the comparison rejecting the base run's logic (13 of 256 values differ).

Routing and repair
==================

With the non-default rules cleared, the router's first pass over the die took 10 minutes and left 46 violations, and
the later passes worked only around them:

.. code-block:: text

   functional eco: cleared the non-default rule of 360 nets
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The routed repair started from setup WNS -32.8 ps at SS, as the base run's had, swapped 42 clock cells to balance the
port registers and kept 298 swaps for timing:

.. code-block:: text

   eco: after repair, scan mode at 0, slow corner, setup WNS 11.9 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, fast corner, setup WNS 192.1 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps
   eco apply: 340 threshold voltage swaps applied to the routed database

Sign-off
========

One run of every check on the final database and GDS of ``route-21``, with the ECO's configuration and ``--record``
(``signoff run signoff/tenon_ogw_eco.toml -j 8 --record``), took 59 minutes on 8 threads, beside the views and the own
checks for most of it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 72 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  design       14 of 14 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  frozen       6 of 6 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 565 s
   PASS  crossings    15 of 15 items passed, 777 s
   PASS  macros       15 of 15 items passed, 959 s
   PASS  gatesim      24 of 24 items passed, 1097 s
   PASS  power        4 of 4 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  rtl          7 of 7 items passed, 1637 s
   PASS  parasitics   3 of 3 items passed, 1663 s
   PASS  electrical   31 of 31 items passed, 1664 s
   PASS  slack        120 of 120 items passed, 1676 s
   PASS  corners      20 of 20 items passed, 1676 s
   PASS  routing      6 of 6 items passed, 2795 s
   PASS  constrained  40 of 40 items passed, 3521 s
   PASS  exceptions   3 of 3 items passed, 3522 s
   PASS  clocks       40 of 40 items passed, 3522 s
   PASS  sdc          48 of 48 items passed, 3525 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tenon_ogw (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but ``size``, which stays open with 91,897 cells of the resynthesized RTL, buffers and ties aside,
against 75,000. Setup is met by 11.9 ps at SS in ``func``, ``capture``, ``bist`` and ``jtag``, on a path of the
rewriter's template sums, and hold by 1.5 ps at FF in ``shift`` and ``capture``. The path that missed by 6.3 ps on
``route-20`` into the moved leaf's register passes now that the repair ran on the edited route. The equivalence check
proves all 19,625 registers' next states equal to the resynthesized netlist. The routing check finds no rule broken,
clock slew at TT reads 54.5 ps at worst (``u_output.patch_meta[32]``) against 60 ps, and port skew 32.7, 37.5 and
41.2 ps at SS, TT and FF against 47.15 ps. The rerouted parts of the clock nets carry the LEF's spacing, not the
tree's double spacing, and the clock checks read them with the final extraction. Power reads 134.2 mW and IR drop
1.67% on VDD and 2.12% on VSS, both estimates since the macros' views are typical only. ``frozen`` holds the ports,
pins, pin order, outline and placement of the base route, with the two moved drivers and the three removed gates
listed, and counts 5 cells added, 3 removed, 340 resized, 2 moved and 383 nets rerouted. Coverage reads 99.7% of
lines and 98.4% of branches, and the mutants check catches 29 of 30 and 19 of 20, with the two survivors of earlier
runs. The run recorded its figures in ``runs/signoff.csv``.

The run was made without ``--release``, since ``size`` is open, and ``make signoff`` from a clean checkout was not run.

Bench after the sign-off run
============================

After this run the ECO's bench gained two changes (``eco/bench.patch`` of the commit that follows ``b33b27e``). Every
core reset now allows no macro access on the two ``clk`` edges from the rise of ``rst_n`` to the release, and no macro
read until the table clear's last write, which every run sees on edge 259. The stop trials by five ``tms`` cycles are
timed from the edge that enters Test-Logic-Reset. A class way read planted on edge 259 fails the new check:

.. code-block:: text

   ERROR 266.869 ns: macro 5 read 1 times on clk edge 259 (cycle 282) after the rise of rst_n, in the table clear after reset
   BENCH FAIL 2 errors

The bench checks of the sign-off ran again on the patched RTL with that bench
(``signoff run signoff/tenon_ogw_eco.toml -j 8 --only lock,design,bench,coverage,mutants,gatesim``) and passed, with
the same coverage and mutant figures:

.. code-block:: text

   PASS  design       14 of 14 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 430 s
   PASS  gatesim      24 of 24 items passed, 438 s

Own checks
==========

The project's own checks on the final design of ``route-21`` all pass, and each fault case fails its check:

.. code-block:: text

   check_route: PASS slvt_share SLVT 11525 (10.1%), LVT 33123, RVT 69449 of 114097 standard cells (limit 35%)
   check_route: PASS port_register_clocks 1016 port registers, insertion 458.7 to 507.9 ps slow late (skew 49.2 ps), 226.5 to 271.1 ps fast early (skew 44.6 ps); parasitics extracted
   check_route: PASSED, 40 items
   XCHECK PASS 6 outputs known after reset (41.3 s)
   SCAN SHIFT PASS 16 chains of 1209 to 1210 flops (414.4 s)
   BIST FINAL PASS faults 0, 12 macros, done within 3004 cycles (99.1 s)
   BIST FINAL PASS faults 1, 12 macros, done within 3004 cycles (106.1 s)
   views-check: every check passed on /work/main/build/views
   check-route-fault: PASS, the check rejected the wire of _000000_ in the keep-out
   scan-mode-fault: PASS, the check rejected scan mode held on its buffer
   xcheck-fault: PASS, the check rejected the unknown hout_valid
   scan-sim-fault: PASS, scan_input_cut rejected on chain 9 alone
   bist-sim-fault: PASS, the check rejected the unexpected fault in macro 5 alone
   views-check-lef-fault: PASS, the check rejected the broken view and named hin_valid
   views-check-spef-fault: PASS, the net without parasitics is the dropped _001000_
   views-check-gds-fault: PASS, the check rejected the broken view and named label hin_valid

The bench's reset and write fault cases (``make bench-reset-fault`` and the three like it) were not run again. They
build the frozen bench on the frozen RTL, neither of which changed since they last passed.
