==============
Throughput fix
==============

The first complete bench run (commit ``a35e1f9``) printed:

.. code-block:: text

   workload       PASS     0.1 s  packet_cycles 6.933,latency_cycles 20
   long           PASS     0.1 s  slot_ratio 1.0806

A monitor on the input stage showed that the only thing holding back packet starts was the option engine's
``window_available``, low in 544 of 2,000 cycles of ``workload``. The cause was the finished areas: a Geneve tunnel hit held
its area for 14 cycles, from the rewriter's start to the output's release after the packet's last beat, and two areas can
then carry one header every 7 cycles. In ``long`` the rewriter waited 290 cycles for a free area.

The fix (commit ``9ef2f3b``) adds a third area in rotation, releases an area in the cycle of the last beat that reads it,
and lets the rewriter start on an area in its release cycle, since its first write comes three cycles later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Goal
   * - ``packet_cycles``
     - 6.933
     - 4.000
     - at most 4.0
   * - ``slot_ratio``
     - 1.0806
     - 0.9026
     - at most 1.0
   * - ``latency_cycles``
     - 20
     - 20
     - at most 24
   * - option engine flip-flops
     - 8,994
     - 10,027
     -

The figure has no margin: releasing one cycle later measured 4.247.
