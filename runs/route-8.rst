=========================================
Current RTL to a first GDS
=========================================

Run ``route-8`` took ``place-8`` (RTL ``087afd0``, synthesis before ``5b26f40``) from its clock tree through global
routing, one detailed routing pass, filler cells, the final stage and the GDS, and then ran the whole sign-off on it.
It is the first GDS of the current RTL. The route is not clean, so this run gives the figures of every check that does
not depend on a clean route, and a measure of what the router leaves.

Global routing
==============

``make grt ROUTE_CORES=4`` ran with the layer adjustments of ``flow/route.tcl`` (M2 0.4, M3 0.3, M4 0.25, M5 to M7
0.2). A second global route with 0.65 on M2, 0.5 on M3, 0.3 on M4 and 0.15 above ran beside it in a folder of its own,
to see whether more free M2 and M3 would reach the detailed router.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              764201        348741           45.63%             0 /  0 /  0
   M3             1235153        489922           39.66%             0 /  0 /  0
   M4             1052488        434228           41.26%             0 /  0 /  0
   M5             1140617        203306           17.82%             0 /  0 /  0
   M6             1052732        297952           28.30%             0 /  0 /  0
   M7              953626         33130            3.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1271888 um
   [INFO RSZ-0032] Inserted 674 hold buffers.
   global route: slow corner, setup WNS 0.2 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps
   global route: fast corner, setup WNS 188.3 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps
   Elapsed time: 55:20.94, peak memory 4.2 GB (25 minutes of it the router's pin access, at 4 threads)

This is the first global route of the block that meets setup and hold at both corners, with the macros' typical-only
views, so the setup figure is an estimate. The tree's misses of ``place-8`` (-37.6 ps at the header buffer read
addresses) were repaired here.

The second global route had 31% of M2's tracks left after the adjustment. It still had overflow after 20 of its 30
extra iterations (255 congested cells at the tenth, 10 at the fifteenth, 3 at the twentieth), and it was stopped there
so that detailed routing could have the machine. Whether it would have converged, and what it would give the detailed
router, is not known.

Detailed routing
================

The ORFS targets from detailed routing to the GDS were called directly with ``DETAILED_ROUTE_END_ITERATION=0``, which
stops the router after its first pass. The routed repair (``flow/eco.tcl``) did not run, since it would route again.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47056.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    636      0    394      0     56      0     49      0
   EOL                  0      0   2190      0    396      0    384      0     95      0     11      0     45
   Metal Spacing      443      0    945      0   1371      0   1026      0    831      0   1420      0    139
   Recheck             25      0   6775      0   4543      0   1377      0    261      0     50      0      3
   Short                0      2   3005    118   2609     21    802     63    237     10    172      4     50
   eolKeepOut           0      0  12717      0   1415      0   1887      0    356      0    107      0     15
   [INFO DRT-0267] cpu time = 14:05:52, elapsed time = 01:53:15, memory = 38450.74 (MB), peak = 41402.02 (MB)
   Total wire length = 1043548 um, total number of vias = 1444411
   5_2_route: 2:11:34 with pin access, peak 42.4 GB at 8 threads

Filler cells took 31 s, the final report (with extraction) 10 min and the GDS 40 s.

The first pass matches those of ``route-5``, ``route-6`` and ``route-7`` in count and time, so neither the RTL changes
nor the met timing moved it. The router's report (37,525 entries) shows where the violations lie:

- 44% lie between 60 and 100 um from the south edge, 22% of the core's height. That is the strip under the north
  macro band, which starts at 99.6 um, where the macros' pins and their hold buffers meet the logic.
- Most are between signal nets on M2 (18,834) and M3 (6,096). About 5,100 involve a supply net, most of them on M3
  (2,454) and M6 (1,406), at the supply stacks.

The next run should therefore give the strip under the macro band more room (a partial placement blockage or a lower
density there) rather than derate M2 everywhere.

Checks on the routed design
===========================

``make check-route``, ``make xcheck-final`` and ``make scan-sim-final`` ran on the final database and netlist.

.. code-block:: text

   check_route: PASS utilization                  58.12% of the core less the keep-out (cells 17411 um2, macros 10768 um2; ceiling 68.9%, where cells fill 60% of the rest)
   check_route: PASS scan_wiring                  2.80% of 1043339 um routed signal wire (limit 5%)
   check_route: PASS port_register_clocks         1016 port registers, insertion 411.8 to 451.7 ps slow late (skew 39.8 ps), 201.3 to 222.6 ps fast early (skew 21.3 ps); parasitics extracted
   check_route: FAIL keepout_free_of_routing      5 wire or via shapes on M1 to M4 inside, nets net32041
   check_route: FAILED, 1 of 40 items
   XCHECK PASS 6 outputs known after reset (65.6 s)
   SCAN SHIFT PASS 16 chains of 1176 to 1177 flops (545.4 s)

The routing blockage over the keep-out is in the database, and the check confirms it. The one pass of the router still
left five shapes of one net inside it, among its other violations. The four-state reset check and the scan shift
simulation pass on the final netlist.

Hand-off views
==============

``make views VIEWS_JOBS=2`` built all 21 views from the final database and GDS: the LEF (276.480 x 185.760 um, 765
pins), the netlists, both SPEF files, Liberty for each mode and corner, the SDC of each mode, the scan chains and the
BIST description. They describe this one-pass route, so their timing carries its shorts.

Sign-off
========

The whole ``signoff run`` ran on the final database and GDS, in four groups side by side, each with its own output
folder and ``--record``, while the project's checks above ran beside them.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants
   PASS  size, structure, equiv, crossings, gatesim
   OPEN  rtl          3 of 6 items passed, 1665 s      (pending: the synthesis before 5b26f40)
   PASS  placement    4 of 4 items passed, 118 s
   PASS  macros       15 of 15 items passed, 200 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  power        4 of 4 items passed, 1199 s
   FAIL  ir           0 of 2 items passed, 1660 s
           fail drop/VDD: 19.588 % (at most 2.4), 137 mV at u_tunnel_lookup.u_way_0.u_macro (10.52, 141.504)
           fail drop/VSS: 12.467 % (at most 2.4), 87.3 mV at u_header_buffer.u_bank_3.u_macro (160.9, 50.832)
   FAIL  routing      4 of 44 items passed, 3278 s
   FAIL  drc          3 of 26 items passed, 3493 s      (107 of 532 windows)
   FAIL  lvs          6 of 7 items passed, 560 s
           fail shorts: 1970 shorts: VDD to VSS to _000015_ to _000037_, hout_data[227] to hout_data[228], ...
   PASS  corners      20 of 20 items passed, 2272 s
   PASS  parasitics   3 of 3 items passed, 2258 s
   FAIL  slack        109 of 120 items passed, 2274 s
           fail setup/func/SS: -0.053068 ns, u_option_engine.u_window.release_pointer[1] to u_option_engine.u_rewriter.coarse[2][86]; 155 of 39334 endpoints miss
           fail hold/shift/SS: -0.062412 ns, scan_in[7] to u_punt.punt_data[47]/SI; 56 of 58341 endpoints miss
           fail setup/capture/SS: -0.25852 ns, u_config.head_slot[1] to u_option_engine.u_rewriter.u_copy_0.u_collar.mismatch; 308 endpoints miss
           fail setup/jtag/SS: -0.11396 ns, u_bist_controller.bist_command[12] to u_tunnel_lookup.u_way_0.u_macro/wd_in[124]; 286 endpoints miss
   FAIL  electrical   15 of 31 items passed, 2259 s
           fail slew/func/SS: 171 pins over; worst place15885/A 0.3803 ns (at most 0.32)
   PASS  goals        4 of 4 items passed
   PASS  constrained  40 of 40 items passed, 6656 s
   PASS  exceptions   3 of 3 items passed, 6657 s
   PASS  sdc          48 of 48 items passed, 6660 s
   FAIL  clocks       35 of 40 items passed, 6657 s
           fail slew/func/TT: 133.22 ps (at most 60), u_output.vni_next[18]$_DFF_P_/CLK; 82 of 19094 pins over
   N/A   frozen, rebuilt, levels, faults, antenna

The timing group took 1 h 51 min, most of it in the audits behind ``sdc``, ``constrained`` and ``exceptions``, about
25 minutes a mode. The clock slew misses only at the typical corner, on 82 of 19,094 clock pins, and has not been traced
to its net; like the slew of ``electrical`` it is read on a route with shorts.

Routing, DRC and LVS fail on what the one routing pass left, and so the timing and slew figures rest on a route with
shorts; the global route had met setup. Two misses are not the route's. The flow times only ``constraints/func.sdc``,
which holds scan mode, scan enable and the BIST select at 0, so a path that only a test mode times is never repaired.
In ``capture`` the configuration's head slot reaches a template copy's collar compare through a tree of OR gates
(-258.5 ps, with ordinary stage delays), and in ``jtag`` the BIST select reaches the macros' write data through a
chain of twelve buffers that repair built for fanout (-114.0 ps). The ``rtl`` check fails as on ``place-8``, because this netlist comes from the
synthesis before the names were kept, and passes on ``place-9``.

IR drop fails on its own. The power check puts the block at 132.3 mW on the workload, half again the plan's 85 mW, with
the macros' power taken from the specification. From the sign-off's voltage map, the cells' drop on VDD has a median of
10.9 mV, a 90th percentile of 24.5 mV and a worst of 75.2 mV, and 68,645 supply pins see more than the 16.8 mV budget.
Away from the macros the cells stay near the budget (south-east corner, below 30 um and east of 200 um: median 7.9 mV,
worst 16.9 mV). The drop grows toward the macros: 75 mV at the rows just under the macro band on the west edge, and
137 mV at the macro ``u_tunnel_lookup.u_way_0`` itself, which draws 4.4 mA. On VSS the worst are the header buffer
banks (87 mV) and the rows beside them. This points away from the mesh that ``flow/pdn.tcl`` sized and toward the
macros' supply connection (their M4 pins, joined to M9 by stacks) and the rails that the macros cut short. It has not
been traced further, and both belong to the floorplan stage.

The ``--record`` runs wrote the run's main figures to ``runs/signoff.csv``: synthesized cells 98,963, cell area
17,210.2 um2, die area 51,358.9 um2, power 132.253 mW, wire length 1,043,550 um.
