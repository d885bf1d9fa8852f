=============================
First pass to GDS, 96-byte RTL
=============================

Run ``route-5`` took commit ``0840045`` (the 96-byte window and the configuration store's slot enables) through every
stage of the flow with 8 threads, from an empty build folder. It is the first run that reached detailed routing.

Synthesis and placement
=======================

.. code-block:: text

   flow checks: 97760 standard cells, LVT 21.4%, RVT 65.4%, SLVT 13.2%
   floorplan: synthesized area 25597 um2 (macros and 1379 um2 of scan flops included)
   floorplan: core 272.160 x 181.440 um, die 276.480 x 185.760 um
   scan swap: 18787 flip-flops swapped, 136 left off the chains by SCAN_EXCLUDE
   flow checks: 101715 standard cells, LVT 33.2%, RVT 60.4%, SLVT 6.4%
   worst slack max -135.2
   tns max -1407.4
   flow checks: 18 setup endpoints violated

The configuration store, whose slots made up the 30 worst endpoints of the 128-byte run ``place-4``, has left the list,
and TNS fell from -9,884 ps to -1,407 ps. The worst endpoints are now the first failing address registers of the BIST
collars, behind the 128-bit compare of a tunnel way's read data. The floorplan check passed all 36 items, with 52.95% of
the core less the keep-out and chains of 1,174 to 1,175 flip-flops.

The collars' path runs from the macro's read data through the 128-bit compare to the enables of the fail flag and the
nine address flip-flops. Setup repair after the tree closed it, but it is the placed design's worst path, 14% of the
period. Commit ``a4e5feb`` registers the compare result first and takes the flag and the address a cycle later; the
BIST cycle counts stay 5,483 and 5,737, since the table clear after a run leaves the status settled long before done.
That change is not in this run.

Clock tree
==========

The tree has BUFx12 in LVT at every level, and each macro's clock pin hangs on a buffer of its own beside the nearest
register leaf buffer. Before repair the registers' mean clock arrival was 402 ps at the slow corner and 229 ps at the
fast one, and every macro was clocked 29 to 65 ps after that mean at the slow corner:

.. code-block:: text

   Clock clk
     331.2   467.2 latency           (slow, rise)
             136.0 skew
     185.2   277.0 latency           (fast, rise)
              91.8 skew

Setup repair reached +0.3 ps. Hold repair, with the scan enable free so that the shift paths were repaired too, found
11,691 endpoints, nearly all scan inputs, and inserted about 10,000 delay cells (+3.8% area). It then left two setup
misses:

.. code-block:: text

   clock tree: slow corner after repair, setup WNS -103.4 ps TNS -133.6 ps, hold WNS 26.5 ps TNS 0.0 ps
   clock tree: fast corner after repair, setup WNS 173.3 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
   u_output.u_hout_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1075.03 1178.45 -103.42 (VIOLATED)
   u_output.hout_last$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1261.84 1291.97  -30.13 (VIOLATED)

The path shows the cause. Hold repair put a delay cell (``hold22783``, HB4xp67, 133 ps at the slow corner) on the
``hout_ready`` net, which the output register's clock gate enable shares with the skid register. The skid register is
clocked 63 ps after the mean at the fast corner and needs the delay, the clock gate is clocked early and cannot afford
it. Removing that one cell in a scratch session on the clock tree database gave the enable +40.6 ps. The routed repair
stage (``flow/eco.tcl``) now removes such delay cells from failing clock gate enable paths before it repairs setup and
then hold.

Global route
============

Global routing with the flow's repair took 28 min 29 s (4.1 GB) and left no overflow:

.. code-block:: text

   Layer    Resource     Demand    Usage    Max H    Max V  Overflow
   M2         764175     327004   42.79%        0        0         0
   M3        1235153     446140   36.12%        0        0         0
   M4        1052488     407428   38.71%        0        0         0
   M5        1140617     183799   16.11%        0        0         0
   M6        1052732     323420   30.72%        0        0         0
   M7         953626      31286    3.28%        0        0         0
   Total overflow 0
   [INFO GRT-0018] Total wirelength: 1203091 um
   global route: slow corner, setup WNS -0.9 ps TNS -0.9 ps, hold WNS 26.6 ps TNS 0.0 ps
   global route: fast corner, setup WNS 181.7 ps TNS 0.0 ps, hold WNS -2.8 ps TNS -2.8 ps

With timing this close, detailed routing started.

Detailed routing
================

Pin access took 13 min 46 s. The first pass of the router then grew to 38.6 GB, the most that this run used, and ran
far slower than the earlier stages:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:06, memory = 13329.76 (MB).
       Completing 60% with 19930 violations.
       elapsed time = 00:37:13, memory = 33551.95 (MB).
       Completing 90% with 26984 violations.
       elapsed time = 01:20:57, memory = 38639.02 (MB).

The first pass ended after 1 h 39 min (peak 41.7 GB) and left 45,871 violations for the second, which ran at about
5.5 minutes per tenth of the die:

.. code-block:: text

   [INFO DRT-0267] cpu time = 12:40:49, elapsed time = 01:39:29, memory = 39072.29 (MB), peak = 41665.62 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 45871 violations.

At that rate the remaining passes, the routed repair and the final stage could not end within the working session,
and the RTL had moved on (the collar compare), so the run was stopped 10 minutes into the second pass. The
databases up to global route are kept in the build folder.

The slow part lies in the dense centre and south of the core, where the global route's usage map is darkest, between
the header buffer banks and the output stage. The router's memory is close to the machine's 47 GB, so nothing else ran
beside it.

Two causes can be acted on before the next run. About 10,000 of the cells are hold delay cells on scan inputs: the
chains are stitched in placement order before the tree exists, so neighbours on a chain often hang on different leaf
buffers, and the fast corner's skew between them needs a delay cell. Stitching the chains again after the tree, in
the order of their leaf buffers, would remove most of them. The global route also leaves 58% of M2 and 64% of M3 free
on average while the centre is full, so larger layer adjustments on M2 and M3 in the congested region would spread the
wires before detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Peak memory
   * - Synthesis
     - 5 min 39 s
     - 0.7 GB
   * - Floorplan, macros, taps and grid
     - 3 min 7 s
     - 1.3 GB
   * - Global placement
     - 14 min 56 s
     - 2.2 GB
   * - Resize and detailed placement
     - 4 min 49 s
     - 1.5 GB
   * - Clock tree and repair
     - 20 min 27 s
     - 2.4 GB
   * - Global route and repair
     - 28 min 29 s
     - 4.1 GB
