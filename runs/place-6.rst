=================================
Placement with the collar compare
=================================

Run ``place-6`` is the CI run of commit ``de8370c`` (``.ci/run`` from a fresh clone with an empty HOME), which holds the
registered BIST collar compare of commit ``a4e5feb``. It took the 96-byte RTL through placement with 8 threads while the
sign-off function checks ran beside it on 6.

.. code-block:: text

   flow checks: 98414 standard cells, LVT 21.8%, RVT 62.3%, SLVT 15.9%
   floorplan: synthesized area 25682 um2 (macros and 1382 um2 of scan flops included)
   floorplan: core 272.160 x 181.440 um, die 276.480 x 185.760 um
   flow checks: 102039 standard cells, LVT 33.4%, RVT 57.6%, SLVT 9.0%
   worst slack max 20.5
   tns max 0.0
   flow checks: 0 setup endpoints violated

   u_option_engine.u_rewriter.u_copy_0.u_macro/ce_in (fakeram_256x128)  863.00  842.50   20.50 (MET)
   u_input.beat[142]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  876.58  842.00   34.58 (MET)

The placed design meets setup at the slow corner in ``func`` with 20.5 ps to spare, against -135.2 ps in ``route-5``
before the change. The collars have left the list, and the worst endpoint is now the chip enable of a template copy,
whose 50 ps setup at the macro's typical-only view makes the figure an estimate. The synthesized netlist grew by 654
cells, with the flip-flops of the registered compares (10 in each 256-word collar, 8 in each 64-word one).

.. code-block:: text

   check_floorplan: PASS utilization                  53.04% of the core less the keep-out (cells 14948 um2, macros 10768 um2; target 53 +-1)
   check_floorplan: PASS scan_chain_lengths           1176 to 1177 flops (within 2%)
   check_floorplan: PASS slvt_share                   SLVT 9194 (9.7%), LVT 27161, RVT 58811 of 95166 standard cells (limit 35%), 6873 fill and tap cells left out
   check_floorplan: PASSED, 36 items

Clock tree and global route
===========================

The same build was then taken through the clock tree and global route (``make grt``, 8 threads). Global routing left no
overflow (1,218,581 um of wire) and hold is met at both corners, but two clock gate enables of the output stage miss
setup:

.. code-block:: text

   global route: slow corner, setup WNS -79.8 ps TNS -127.1 ps, hold WNS 23.6 ps TNS 0.0 ps
   global route: fast corner, setup WNS 127.7 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps
   u_output.u_skid_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1041.53 1121.33  -79.79 (VIOLATED)
   u_output.u_hout_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1087.84 1128.51  -40.66 (VIOLATED)

Both enables follow ``hout_ready``, which arrives 450 ps after the mean clock, and both gates are clocked earlier than
the registers behind them. This is the path that ``route-5`` showed after its tree. The routed repair stage removes hold
delay cells from such paths, but the margin is thin whatever the repair does, so the next RTL change should take
``hout_ready`` off the clock gate enables (enable the output and skid registers in their data path instead). Detailed
routing was not started.
