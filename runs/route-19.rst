==========================================
Clock balance in the routed repair
==========================================

Run ``route-19`` takes the detailed route of ``route-18`` (RTL ``35cbe30``, flow ``1c45da3``) through the routed
repair and final stage of ``549aaf2``. Only the repair stage changed, so the stage keys kept the synthesis, placement,
clock tree and detailed route of ``route-18``, and ``make final`` redid the repair and the final stage. It ran in the
working checkout's build folder, not from a clean checkout.

Diagnosis of route-18's clocks group
====================================

The ``clocks`` group of ``route-18`` failed port skew at every corner and clock slew at TT. A session on the final
database with the sign-off's SS parasitics traced the clock path of the latest port register,
``u_output.hout_data[213]``:

.. code-block:: text

   clkbuf_3_5_0_clk_regs    in 316.9 out 349.2  sink 361.9  slew 46.1  at (165.0, 91.5)
   clkbuf_4_10_0_clk_regs   in 361.9 out 400.9  sink 416.2  slew 57.9  at (205.5, 88.6) fanout 9
   clkbuf_7_85_0_clk_regs   in 416.2 out 457.3  sink 484.9  slew 89.6  at (216.8, 61.6) fanout 7
   clkbuf_leaf_554_clk_regs in 484.9 out 531.1  sink 532.0  slew 21.4  at (266.8, 22.4) fanout 11

The tree builder left levels 5 and 6 without buffers and put the level 7 buffers of this branch beside their level 4
parent, so each drives 50 to 90 um of wire to leaves in the die's lower right corner, where the output registers sit
next to the east pins. The leaves' inputs see up to 90 ps of slew and the output registers are clocked up to 73 ps
after the input registers, which hang on the west side's short branches. Measured as the port budgets measure it
(midway between early and late arrival, against the mean of all registers), the flow's reading equalled the sign-off's:
+54.4 ps at SS and +49.4 ps at FF.

The 8 slew pins sit on two leaves of the template bypass register's gated tree. Each leaf has four registers spread
over 42 to 44 um (``clkbuf_5_11__f`` and ``clkbuf_5_13__f`` of ``u_copy_bypass.bypass_clock``), which is the
even split of the 7-sink cap that flow/clock_tree.tcl describes.

Change
======

``flow/clock_balance.tcl`` (``549aaf2``) runs at the start of the routed repair, on the extracted route. It swaps the
driver of each register, clock gate or macro clock pin over 58 ps of slew at SS one flavour faster, then, round by
round, swaps the nearest of the three clock cells above each port register that is more than 35 ps from the mean one
flavour faster (late) or slower (early). The swaps keep outlines and pins, so the routed wires stay, and they join the
data swaps in the list that the second session applies.

.. code-block:: text

   clock balance: routed, slow corner, 1024 port registers against a mean of 444.6 ps, from -13.7 to +54.4 ps, 326 beyond 35 ps
   clock balance: routed, fast corner, 1024 port registers against a mean of 258.3 ps, from -10.9 to +49.4 ps, 288 beyond 35 ps
   clock balance: 4 clock drivers swapped for slew
   clock balance: round 1, 326 registers late and 0 early, 32 swaps
   clock balance: round 2, 303 registers late and 0 early, 6 swaps
   clock balance: round 3, 159 registers late and 0 early, 2 swaps
   clock balance: round 4, 97 registers late and 0 early, 0 swaps
   clock balance: balanced, slow corner, 1024 port registers against a mean of 444.0 ps, from -13.2 to +32.7 ps, 0 beyond 35 ps
   clock balance: balanced, fast corner, 1024 port registers against a mean of 258.1 ps, from -10.7 to +41.1 ps, 97 beyond 35 ps
   clock balance: 44 clock cells swapped

At FF, 97 registers stay beyond the stage's own 35 ps target, since the three cells above each are already SLVT, but
within the limit of 47.15 ps. The earlier capture at the output registers took setup TNS from -176.4 to -277.3 ps with
the worst path unchanged, and the data repair then kept 294 swaps (207 on ``route-18``):

.. code-block:: text

   eco: after repair, scan mode at 0, slow corner, setup WNS 11.8 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   eco: after repair, scan mode at 0, fast corner, setup WNS 192.1 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, slow corner, setup WNS 10.1 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   eco: after repair, scan mode at 1, fast corner, setup WNS 192.1 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps

Sign-off
========

The sign-off ran on the final database and GDS in group runs (``signoff run --only ...``), each with its own output
folder:

.. code-block:: text

   OPEN  clocks       35 of 40 items passed, 4789 s
   PASS  slack        120 of 120 items passed, 1272 s
   PASS  corners      20 of 20 items passed, 1272 s
   PASS  parasitics   3 of 3 items passed, 1267 s
   PASS  electrical   31 of 31 items passed, 1268 s
   PASS  constrained  40 of 40 items passed, 4791 s
   PASS  exceptions   3 of 3 items passed, 4791 s
   PASS  sdc          48 of 48 items passed, 4793 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 215 s
   PASS  macros       15 of 15 items passed, 481 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    15 of 15 items passed, 197 s
   figures: period_ns=0.943 setup_slack_ns=0.011837 hold_slack_ns=0.001516

Every port skew item now passes: worst 32.7 ps at SS, 37.5 ps at TT and 41.1 ps at FF, in ``func``, ``capture``,
``bist`` and ``jtag``. The clock slew items still fail:

.. code-block:: text

   fail slew/func/TT: 67.015 ps (at most 60), u_option_engine.u_rewriter.u_copy_bypass.bypass_data[35]$_DFF_P_/CLK; 8 of 19625 pins over

Moving the two leaf drivers to SLVT took the worst pin from 68.4 to 67.0 ps, so the wire of those leaves sets their
slew, and only a tree that splits them by location, with a new route, can meet the limit. The ``clocks`` pending row
says so. The constraint audits ran on the final database this time, and pass. The first layout group run lost its
``routing`` check to the machine's memory (openroad killed with signal 9 while the views and three other group runs
shared the machine), and ``routing`` ran again alone.

Views and own checks
====================

``make views`` rebuilt the hand-off views from the final database, each timing model in a session with its own corner
alone, without ``set_driving_cell``:

.. code-block:: text

   views liberty func slow: setup WNS 11.8 ps, hold WNS 15.2 ps
   views liberty func fast: setup WNS 179.4 ps, hold WNS 3.2 ps
   views liberty shift slow: setup WNS 632.1 ps, hold WNS 15.2 ps
   views liberty shift fast: setup WNS 782.7 ps, hold WNS -6.2 ps

The ``shift`` session at the fast corner read output hold at ``scan_out[7]`` missed by 6.2 ps (from
``u_punt.g_beat[3].beat_data[110]``), where the sign-off's ``slack`` reads the same port met by 25.9 ps at FF in
``shift``. The path's required time came from ``u_output.hout_empty[2]``, the reference register that
``at_mean_arrival`` had picked when the session read the constraints, before the SPEF. Picked without wires, it was
not the register nearest the extracted mean. The session now reads the SPEF ahead of the constraints as well as after
them, and ``make views`` then read hold met by 3.2 ps at the fast corner in every mode:

.. code-block:: text

   views liberty func fast: setup WNS 217.1 ps, hold WNS 3.2 ps
   views liberty shift fast: setup WNS 782.7 ps, hold WNS 3.2 ps

The project's own checks on the final design:

.. code-block:: text

   check_route: PASS slvt_share SLVT 11527 (10.1%), LVT 33117, RVT 69451 of 114095 standard cells (limit 35%)
   check_route: PASS port_register_clocks 1016 port registers, insertion 458.7 to 507.8 ps slow late (skew 49.1 ps), 226.4 to 271.0 ps fast early (skew 44.5 ps)
   check_route: PASSED, 40 items
   XCHECK PASS 6 outputs known after reset (40.6 s)
   SCAN SHIFT PASS 16 chains of 1209 to 1210 flops (408.6 s)
   BIST FINAL PASS faults 0, 12 macros, done within 3004 cycles (105.2 s)
   BIST FINAL PASS faults 1, 12 macros, done within 3004 cycles (106.8 s)
   views-check: every check passed on /work/main/build/views

Each fault case then failed its check as it should:

.. code-block:: text

   check-route-fault: PASS, the check rejected the wire of _000000_ in the keep-out
   xcheck-fault: PASS, the check rejected the unknown hout_valid
   scan-mode-fault: PASS, the check rejected scan mode held on its buffer
   bist-sim-fault: PASS, the check rejected the unexpected fault in macro 5 alone
   scan-sim-fault: PASS, chain_elements_swapped rejected on chain 5 alone
   scan-sim-fault: PASS, scan_input_cut rejected on chain 9 alone
   views-check-fault: the LEF, Liberty, corner, SPEF and GDS checks each rejected their broken view
