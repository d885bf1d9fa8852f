=====================================================
``make signoff`` as one command, and the bench faults
=====================================================

Run ``route-23`` started ``make signoff`` as one command from a fresh clone of ``acdc77a`` with an empty build folder,
as a user of the block runs it. Beside it, the four reset and write fault cases of the bench ran in another checkout of
the same commit. The flow scripts, the frozen RTL and the ECO's patches are those of ``route-21`` and ``route-22``.

One command
===========

The run started at 02:29 and reached the end of the base run's detailed route at 07:38, 5 h 9 min later. It had not
finished when this record was written, so it gave no sign-off and no result for the own steps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ``route-23``
     - ``route-22``
   * - Synthesis
     - 3 min
     - 2 min
   * - Floorplan and placement
     - 15 min
     - 13 min
   * - Clock tree
     - 18 min
     - 14 min
   * - Global route
     - 32 min
     - 26 min
   * - Detailed route, 14 threads
     - 4 h 1 min
     - 2 h 7 min

The detailed router again repeated ``route-18``'s passes violation for violation, so the ECO's net checks rest on the
same route. It took 46 h 30 min of processor time against 25 h 49 min in ``route-22`` for the same passes, on a
machine whose cores ran the same work more slowly, and from 06:58 to 07:16 it shared them with the bench builds below::

   [INFO DRT-0199]   Number of violations = 45090.
   [INFO DRT-0199]   Number of violations = 8171.
   [INFO DRT-0199]   Number of violations = 6454.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 46:29:41, elapsed time = 03:58:26, memory = 31306.89 (MB), peak = 37592.11 (MB)

At these times the steps after the route, which took about two hours in ``route-22``, would end past the session.
By ``route-22``'s times, ``make signoff`` as one command takes about five and a half hours.

Bench fault cases
=================

The four fault cases that ``route-22`` did not reach ran one at a time with ``make`` in a checkout of ``acdc77a``. Each
builds the bench on the frozen RTL with one fault and passes when the bench rejects it as its check expects. All four
passed, each in about four and a half minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``bench-reset-fault``
     - passed, macro 0 read 23 times in reset after the first clk edge, from each of the five starts
   * - ``bench-reset-clear-fault``
     - passed, macro 4 written 23 times in reset after the first clk edge, from each of the five starts
   * - ``bench-write-fault``
     - passed, 18 error lines, the first for macro 4 written with no table clear, configuration write, BIST run or
       header beat
   * - ``bench-core-reset-fault``
     - passed, 8 error lines, the first for macro 0 accessed 3 times in core reset 1 after the first clk edge

The six own steps that check the final design, from ``scan-sim-final`` to ``views-check-fault``, still have no result
on a clean rebuild. They passed on ``route-21``'s build.
