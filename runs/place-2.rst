================
Second placement
================

Synthesis, floorplan, power grid, scan swap, global placement with chain stitching, resizing and detailed placement on the
RTL of commit ``9ef2f3b`` with 8 threads. No setup repair runs at the placement stage.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells
     - 112,964 synthesized, 116,796 placed, plus 12 macros
   * - Core and die
     - 278.64 x 185.76 um and 282.96 x 190.08 um, aspect 1.500
   * - Utilization over the core less the keep-out
     - 53.97% (cells 16,682 um2, macros 10,768 um2)
   * - Threshold voltages
     - 31.8% LVT, 61.7% RVT, 6.5% SLVT
   * - Scan
     - 20,411 scan flip-flops in 16 chains of 1,275 to 1,276, no lockup latch
   * - Slow-corner setup
     - WNS -54.6 ps, TNS -1,890 ps, 86 endpoints
   * - Run time
     - synthesis 7 min, floorplan and grid 3 min, global placement 15 min, resizing and detailed placement 5 min

The worst endpoints are ``u_punt.punt_data[48]``, whose 520 ps output budget leaves 393 ps from the register, and
``u_config.entry_valid[5]``. WNS is 5.8% of the period, a little over the 5% aimed at for the trial netlist. The floorplan
check passed all 34 items, and ``signoff run --early`` on this database passed lock, placement (taps), constrained,
exceptions and sdc in all five modes.

The picture (``tenon_ogw_place.png``) shows the tunnel ways in the north-west band as mirrored pairs, the class pair just
east of the keep-out, the template pair east of it, and the header buffer banks in the south band. Logic fills the south
band and the middle of the north band. The north-east corner beyond the templates is nearly empty, and the channels
between the tunnel ways hold cells.
