==========================================
Clock tree and global route trial
==========================================

A first clock tree and global route ran on a copy of the placed database of run ``place-2`` (commit ``9ef2f3b``) with the
new ``cts`` and ``grt`` stages and 6 threads. It is a trial: the RTL has changed since, so none of its figures stands for
the current design.

The tree uses BUFx12 in LVT at every level with clock wires estimated on M5, and the macros' clock pins join the register
tree after it is built. Timing repair ran after the tree with the SDC sourced again, at the slow and fast corners.

.. code-block:: text

   global route: overflow by layer
   Layer    Resource     Demand    Usage    Max H    Max V  Overflow
   M2         809146     355990   44.00%        0        0         0
   M3        1317954     496716   37.69%        0        0         0
   M4        1119420     426939   38.14%        0        0         0
   M5        1209804     202278   16.72%        0        0         0
   M6        1101913     341819   31.02%        0        0         0
   M7        1004059      26919    2.68%        0        0         0
   Total overflow 0
   [INFO GRT-0018] Total wirelength: 1300517 um
   global route: slow corner, setup WNS -97.8 ps TNS -176.2 ps, hold WNS 18.1 ps TNS 0.0 ps
   global route: fast corner, setup WNS 134.5 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Peak memory
   * - Clock tree and repair
     - 27 min 45 s
     - 2.6 GB
   * - Global route and repair
     - 51 min 58 s
     - 4.4 GB

Global routing has no overflow and leaves M7 nearly empty, and hold is met at both corners. Setup is 98 ps short at the
slow corner on few endpoints (TNS -176 ps), so by the team's rule detailed routing waits for the RTL change that
shortens the output merge and the punt flit select (``place-3.rst``). The tree's latency report shows the tunnel way
macros clocked about 90 ps after the registers that feed them, which is to be checked against their 50 ps hold once
parasitics are extracted. Detailed routing, fill, GDS and the sign-off of this stage were not run in this session.
