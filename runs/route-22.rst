===================================================
A clean rebuild and the release sign-off of the ECO
===================================================

Run ``route-22`` rebuilt the whole design from a fresh clone of ``8b7cd22`` with an empty build folder: the frozen RTL
through the base flow to its routed repair and GDS, the functional ECO on that detailed route, and the hand-off views.
It then ran the release sign-off of ``make signoff-full`` on the ECO's final design and, beside it, the own steps of
``make signoff`` one at a time. The flow scripts, the frozen RTL and the ECO's patches are those of ``route-21``.

Steps and times
===============

Each step ran as its own make command, in the order that ``make signoff`` runs them. The views and the base run's
routed repair ran beside the sign-off, so that the whole took less than the five hours that ``make signoff`` takes as
one command.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Command
     - Time
     - Result
   * - ``make functional-eco``, from synthesis
     - 3 h 52 min
     - base route 0 violations, ECO route 0 violations
   * - ``make signoff-full SIGNOFF_CORES=8``
     - 50 min
     - SIGNOFF FAIL, ``size`` alone failing
   * - ``make views VIEWS_RUN=clean-8b7cd22``, then ``make final``
     - 17 and 17 min
     - every view written; base run's final GDS
   * - The 17 own steps of ``make signoff``
     - see below
     - see below

The base flow took 2 min for synthesis, 13 for the floorplan and placement, 14 for the tree, 26 for the global route
and 2 h 7 min for the detailed route on 14 threads. The detailed router repeated ``route-18``'s passes violation for
violation::

   [INFO DRT-0199]   Number of violations = 45090.
   [INFO DRT-0199]   Number of violations = 8171.
   [INFO DRT-0199]   Number of violations = 6454.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 25:49:28, elapsed time = 02:05:07, memory = 30095.14 (MB), peak = 36525.57 (MB)

The functional ECO found every base net and cell that its script names, made the same five additions, three removals
and two moves as ``route-21``, and its router reached 0 violations in 22 minutes.

Release sign-off
================

``signoff run signoff/tenon_ogw_eco.toml -j 8 --release`` on the ECO's final database and GDS::

   FAIL  size         1 of 2 items passed, 77 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tenon_ogw (not signed off): 29 passed; failed: size; not applicable: antenna, rebuilt, levels, faults
   signoff summary: tenon_ogw FAIL under the release bars, 34 checks run
   signoff summary: size fail
   signoff summary:   cells fail: 91897 cells (at most 75000), buffers and ties aside; 50000 planned (on the open list)

Under the release bars an item on the open list fails, so ``size`` fails here where ``route-21``'s run without them
gave SIGNOFF OPEN. Every other check passed. The ``record`` check found each of the 17 recorded figures equal to
``runs/signoff.csv``, which ``route-21`` wrote: setup +11.9 ps at SS, hold +1.5 ps at FF, 134.18 mW, 1,122,975 um of
wire, 224,245 timed endpoints and 100,361 resynthesized cells among them. ``equiv`` proved all 19,625 registers,
``frozen`` found 5 cells added, 3 removed, 2 moved and no other change, and ``clocks`` passed 40 of 40 items with a
clock slew of 54.5 ps at worst. The timing figures through a macro rest on its typical view and are estimates.

Own steps
=========


The own steps ran one at a time beside the release sign-off. The first seven finished and passed, the fault cases
among them by reporting FAIL on their bad inputs as each expects.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``functional-eco-check-fault``
     - passed, the check rejected its bad ECO
   * - ``eco-bench-before``
     - passed, the bench rejected the design before the ECO
   * - ``check-route``
     - passed
   * - ``check-route-fault``
     - passed, the check rejected its bad route
   * - ``scan-mode-fault``
     - passed, the check rejected its bad scan mode
   * - ``xcheck-final``
     - passed
   * - ``xcheck-fault``
     - passed, the check rejected its bad design
   * - ``scan-sim-final`` and the nine steps after it
     - not seen to finish

The machine was shut down while ``scan-sim-final`` ran, and its logs went with it. The ten steps from
``scan-sim-final`` to ``bench-core-reset-fault`` therefore have no result from this build.
