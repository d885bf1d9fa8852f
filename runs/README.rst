====
Runs
====

Each row is one run of the flow or of a check that decided something. The records below the table give the tool's own
lines, the diagnosis and what followed. Figures at the slow corner (SS, 0.63 V, 100 C) with the SDC of the ``func`` mode.
The SRAM views are typical only, so every timing figure that passes through a macro is an estimate.

Runs ``route-12`` to ``route-15`` were built from working revisions whose content landed later in fewer commits. The
RTL of ``bcbfca1`` is that of ``faf78d0``, and ``fd3594e`` was its earlier form with one bypass register for each
macro. The flow of ``b0b7823`` is that of ``5d37663``, which also holds ``eff1578``, ``3d861ad`` and ``8a9046e``, its
steps on the way. ``72fef72`` was the revision of a CI run that did not land.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 10 10 8 8 8 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth-1``
     - ``a35e1f9``, two finished areas
     - placement
     - -86.5
     - not kept
     - not run
     - not run
     - not run
     - 113,348 cells, 53.23%
   * - ``place-2``
     - ``9ef2f3b``, three finished areas
     - placement
     - -54.6
     - -1,890
     - not run
     - not run
     - not run
     - 116,796 cells, 53.97%
   * - ``place-3``
     - ``4fb4757``, last flags reset
     - placement (CI run)
     - -115.4
     - -13,016
     - not run
     - not run
     - not run
     - 116,787 cells, 53.93%
   * - ``route-trial``
     - ``9ef2f3b``, copy of ``place-2``
     - global route
     - -97.8
     - -176
     - met (+18.1 slow, +12.1 fast)
     - 0
     - not run
     - 116,796 cells before the tree
   * - ``place-4``
     - ``7bc7e3c``, 128-byte window
     - placement
     - -80.4
     - -9,884
     - not run
     - not run
     - not run
     - 114,234 cells
   * - ``route-5``
     - ``0840045``, 96-byte window
     - detailed routing, stopped in the second pass
     - -0.9 at global route
     - -0.9
     - -2.8 fast, +26.6 slow
     - 0
     - 45,871 after the first pass
     - 28,009 um2, 57%
   * - ``place-6``
     - ``de8370c``, collar compare registered
     - placement (CI run), then global route
     - +20.5 placed, -79.8 at global route
     - 0 placed, -127.1 at global route
     - +14.1 fast, +23.6 slow
     - 0
     - not run
     - 102,039 cells placed, 53.04%
   * - ``place-7``
     - ``da61a57``, frozen, two-entry output queue
     - global route
     - -1.6 placed, -12.7 after the tree, -41.0 at global route
     - -4.6 placed, -32.5 after the tree, -837.1 at global route
     - +13.9 fast, +21.7 slow
     - 0
     - not run
     - 102,377 cells placed, 53.12%
   * - ``route-6``
     - ``02dacdf``, collar compare, from the global route of ``place-6``
     - detailed routing, stopped in the second pass
     - -79.8 at global route
     - -127.1 at global route
     - +14.1 fast, +23.6 slow
     - 0
     - 46,660 after the first pass
     - 102,039 cells placed, 53.04%
   * - ``place-8``
     - ``087afd0``, header out from flip-flops
     - clock tree
     - -29.8 placed, -37.6 after the tree
     - -29.8 placed, -187.4 after the tree
     - -16.2 fast, +7.3 slow
     - not run
     - not run
     - 102,402 cells placed, 53.13%
   * - ``route-7``
     - ``da61a57``, frozen, from the global route of ``place-7``
     - detailed routing, stopped in the second pass
     - -41.0 at global route
     - -837.1 at global route
     - +13.9 fast, +21.7 slow
     - 0
     - 45,972 after the first pass
     - 102,377 cells placed, 53.12%
   * - ``route-8``
     - ``087afd0``, from the clock tree of ``place-8``
     - GDS after one detailed routing pass, full sign-off
     - +0.2 at global route, -53.1 signed off
     - 0 at global route
     - +14.9 fast, +26.2 slow at global route; -62.4 signed off (shift)
     - 0
     - 47,056 after the first pass
     - 113,837 cells routed, 58.12%
   * - ``place-9``
     - ``087afd0``, register names kept through synthesis (flow ``5b26f40``)
     - clock tree
     - +21.7 placed, -15.4 after the tree
     - -85.8 after the tree
     - -27.9 fast, -6.0 slow
     - not run
     - not run
     - 104,664 cells placed, 53.51%

   * - ``route-10``
     - ``087afd0``, synthesis of ``place-9``, M8 straps, test modes repaired
     - global route; detailed routing stopped by a machine shutdown
     - +0.8 at global route
     - 0 at global route
     - +12.3 fast, +22.1 slow at global route
     - 0
     - not reached
     - 104,664 cells placed

   * - ``route-11``
     - ``087afd0``, clean build, strip cap, scan mode nets buffered
     - GDS after one detailed routing pass, full sign-off
     - +0.5 at global route, -35.0 signed off
     - 0 at global route
     - +14.0 fast, +23.4 slow at global route; met in every mode signed off
     - 0
     - 44,795 after the first pass
     - 116,993 cells routed, 58.66%
   * - ``route-12``
     - ``fd3594e``, registered scan bypass; flow ``eff1578``
     - detailed routing, stopped 61 min into the second pass
     - -6.0 after the tree, -39.5 at global route
     - -126.2 at global route
     - -17.1 fast at global route, one endpoint; 277 hold cells
     - 0
     - 36,674 after the first pass, 26,873 at 30% of the second
     - 106,665 cells placed, 58.1% with padding
   * - ``route-13``
     - ``fd3594e``; flow ``8a9046e`` (area script, sparse rail cuts)
     - clock tree, stopped for the shared bypass registers
     - -241.3 after placement
     - not kept
     - not run
     - not run
     - not run
     - 108,353 cells placed, 54.03% (target 53 +-1)
   * - ``route-14``
     - ``bcbfca1``, shared bypass registers; flow ``b0b7823``
     - detailed routing, third pass (stopped with the machine)
     - +0.1 after the tree, -9.0 at global route
     - -13.6 at global route
     - -5.3 fast after the tree, met at global route; 159 hold cells
     - 0
     - 7,266 after the second pass
     - 105,796 cells placed, 53.23%
   * - ``route-15``
     - ``bcbfca1``; flow ``b0b7823``, repeat of ``route-14``
     - detailed routing converged; routed repair stopped in its detailed route
     - -9.0 at global route, -31.7 routed (extracted), +0.6 after repair (estimate)
     - -13.6 at global route
     - met at global route
     - 0
     - 1 (M4 spacing at a class way's pin) after 61 iterations, 2 h 9 min
     - 105,796 cells placed, 53.23%
   * - ``route-16``
     - ``faf78d0``; flow ``e1d01c9``, class ways 2.16 um apart; repair and GDS with ``ab4a4ab``
     - GDS and the whole sign-off; routing, LVS and IR pass
     - sign-off: met in func, bist, jtag; -87.8 capture (SS)
     - -87.8 capture
     - -36.0 shift and capture (FF); 145 hold cells
     - 0
     - 0 router markers; 180 deck markers in 3 supply-stack rules
     - 112,199 cells final, 53.26% placed
   * - ``route-17``
     - ``faf78d0``; flow ``1313b40``, scan mode timing, slew margin, leaf cap 7, split M7 pads, M8 bridges; release run
     - GDS; sign-off groups run on it except clocks and the audits; routing, LVS, IR, electrical pass
     - sign-off: -4.5 in func, capture, bist, jtag (SS, one port path); shift met
     - -4.5
     - +0.7 shift and capture (FF); met everywhere
     - 0
     - 0 router markers; 12 deck markers of M8.S.4
     - 114,728 cells final, 53.25% placed
   * - ``route-18``
     - ``35cbe30``; flow ``1c45da3``, BIST drain on stop, macros idle in reset, M8 cut ends 0.12 um, routed repair to 10 ps
     - GDS and views; sign-off groups run on it except clocks and the audits; all pass, own checks pass
     - sign-off: +10.2 (SS, func, capture, bist, jtag)
     - 0
     - +3.2 func (FF); met everywhere
     - 0
     - 0 router markers; 0 deck markers beyond stock rules
     - 105,688 cells placed, 53.23%
   * - ``route-19``
     - ``35cbe30``; flow ``549aaf2``, ``route-18``'s route with the clock balance in the routed repair
     - GDS and views; every sign-off group run on it passes but clocks (clock slew at TT on 8 pins); own checks pass
     - sign-off: +11.8 (SS, func, capture, bist, jtag)
     - 0
     - +1.5 shift (FF); met everywhere
     - 0
     - 0 router markers; 0 deck markers beyond stock rules
     - 105,688 cells placed, 53.23%
   * - ``route-20``
     - ``797bc7b``; functional ECO of ``cd9f84e`` on ``route-19``'s route
     - GDS and views; one sign-off run of every check fails equiv (hold register in unreachable states), slack and
       routing (7 rule breaks on two rerouted clock nets); clocks passes; own checks pass
     - sign-off: -6.3 (SS, func, capture, bist, jtag)
     - -6.3
     - +1.5 shift and capture (FF); met everywhere
     - 0
     - 1,618 router markers, 7 of them rule breaks; 0 deck markers beyond stock rules
     - 114,097 cells, 58.03% routed
   * - ``route-21``
     - ``35cbe30`` with ``eco/rtl.patch`` of ``2ffbf3c``; functional ECO on ``route-19``'s route, router run with the
       tree's non-default rules cleared
     - GDS and views; SIGNOFF OPEN, every check passing but size; own checks and their fault cases pass
     - sign-off: +11.9 (SS, func, capture, bist, jtag)
     - 0
     - +1.5 shift and capture (FF); met everywhere
     - 0
     - 0 router markers; 0 deck markers beyond stock rules
     - 114,097 cells, 58.03% routed
   * - ``route-22``
     - ``8b7cd22`` from a fresh clone and an empty build folder; base flow, functional ECO and views rebuilt
     - GDS and views; release sign-off SIGNOFF FAIL on size alone, 17 of 17 recorded figures equal to ``route-21``'s;
       7 own steps passed, 10 not seen to finish
     - sign-off: +11.9 (SS, func, capture, bist, jtag)
     - 0
     - +1.5 shift and capture (FF); met everywhere
     - 0
     - 0 router markers; 0 deck markers beyond stock rules
     - 114,097 cells, 58.03% routed
   * - ``route-23``
     - ``acdc77a`` from a fresh clone, ``make signoff`` as one command; the bench's four reset and write fault cases
     - base detailed route, 0 violations, pass for pass as ``route-18``; not finished in the session; bench fault
       cases pass
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - not measured

Records
=======

- `First synthesis and cell count <synth-1.rst>`_
- `Throughput fix <throughput.rst>`_
- `Second placement <place-2.rst>`_
- `Reset check of the netlist <xcheck.rst>`_
- `CI run through placement <place-3.rst>`_
- `Clock tree and global route trial <route-trial.rst>`_
- `Option window depth and size <depth.rst>`_
- `First pass to GDS, 96-byte RTL <route-5.rst>`_
- `Placement with the collar compare <place-6.rst>`_
- `Placement and clock tree, frozen RTL <place-7.rst>`_
- `First routing of the collar change <route-6.rst>`_
- `Header out from flip-flops, after freeze <place-8.rst>`_
- `Frozen RTL, one detailed routing pass <route-7.rst>`_
- `Current RTL to a first GDS <route-8.rst>`_
- `Register names kept through synthesis <place-9.rst>`_
- `IR drop of route-8 and the M8 straps <ir-grid.rst>`_
- `Router violations under the macro band <strip-density.rst>`_
- `Current synthesis to GDS with the test modes' paths <route-10.rst>`_
- `Current synthesis to GDS with the strip cap <route-11.rst>`_
- `Detailed router: where and how much <router-probe.rst>`_
- `Registered scan bypass, padded cells, thinned stacks <route-12.rst>`_
- `Area mapping, sparse rail cuts, saved iterations <route-13.rst>`_
- `Shared bypass registers to a route <route-14.rst>`_
- `A converged detailed route <route-15.rst>`_
- `Class way gap, swap-only repair and the first full sign-off of a clean route <route-16.rst>`_
- `Scan mode timing, slew margin, tree and grid fixes <route-17.rst>`_
- `BIST drain, macros idle in reset, M8 cut ends <route-18.rst>`_
- `Clock balance in the routed repair <route-19.rst>`_
- `Functional ECO: BIST restart hold and two clock leaf drivers <route-20.rst>`_
- `Functional ECO: BIST input hold in idle and a converged route <route-21.rst>`_
- `A clean rebuild and the release sign-off of the ECO <route-22.rst>`_
- `make signoff as one command, and the bench faults <route-23.rst>`_
