===========================
Tenon-OGW integration notes
===========================

Tenon-OGW is the overlay gateway of one switch pipeline, delivered as one flat hard block, ``tenon_ogw``, in ASAP7 at
1.06 GHz. Its die is 276.48 x 185.76 um around a 272.16 x 181.44 um core. You place one instance per pipeline, in its
own orientation, between the ingress parser on its west edge and forwarding on its east edge, with the punt consumer,
the clock, the scan pins and the TAP on its south edge. The behaviour at the ports is specified in *Tenon-OGW
interface*, and the design behind it is described in *Tenon-OGW plan*. These notes cover what you need to take the
block into the chip as a hard macro.

What you receive
================

``make views`` writes the hand-off views into ``build/views/`` from the final database. Each view that reads the
database runs in an OpenROAD session of its own, and each view is written again only when the content of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tenon_ogw.gds``
     - Full layout, a copy of the flow's final GDS.
   * - ``tenon_ogw.lef``
     - Abstract with the outline, the signal pins and the supply pins ``VDD`` (``USE POWER``) and ``VSS``
       (``USE GROUND``), which are the block's M9 straps. Every layer that the block uses is blocked over the whole
       outline, the keep-out included.
   * - ``tenon_ogw.v``
     - Final netlist without supply pins or physical-only cells, for timing and simulation.
   * - ``tenon_ogw_pg.v``
     - Final netlist with supply pins and every cell, for LVS.
   * - ``tenon_ogw_slow.spef``, ``tenon_ogw_fast.spef``
     - Extracted parasitics of the routed block. The kit has one set of extraction rules, so both files carry the same
       parasitics.
   * - ``tenon_ogw_MODE_CORNER.lib``
     - Timing model for each mode (``func``, ``shift``, ``capture``, ``bist``, ``jtag``) and corner (``slow``: SS,
       0.63 V, 100 C; ``fast``: FF, 0.77 V, 0 C), in ps and fF. Each model is written in a session that loads its own
       corner alone, from constraints without port drivers. The models carry no derates, so you apply your own. They
       list ``VDD`` and ``VSS`` as supply pins, with a voltage map at the corner's nominal voltage.
   * - ``tenon_ogw_MODE_CORNER.sdc``
     - The mode's constraints at that corner, as the timer holds them. Every port delay is a plain number that already
       contains the corner's clock arrival at the block's registers, so the file needs no helper procedures. The
       sources are in ``constraints/``.
   * - ``tenon_ogw_scan_chains.txt``
     - The scan set-up sequence, and for each chain its ports, length, inversions and lockup latches and its flip-flops
       in shift order, traced in the database and held against the flow's chain definition.
   * - ``tenon_ogw_bist.json``
     - TAP instruction codes, IDCODE, the BIST register's fields, the start and poll sequence with the word that a clean
       run reads, the March and table clear cycle counts, and for each macro its number, instance, size, place and
       orientation and its select, fail and address bits.
   * - ``tenon_ogw_manifest.json``
     - The run's name (``VIEWS_RUN``), the commit and any tracked file that differs from it, the time of writing, the
       digests of the database and the chain definition, the tool versions, and every view above with its size and
       SHA-256 digest. Views that were expected but not found are listed under ``missing``.

Check the digests of what you received against the manifest. A manifest whose run is ``unnamed``, or which lists
changed tracked files or missing views, does not describe a clean hand-off.

``make views-check`` holds the views to each other, each check in a session of its own:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What it does
   * - Timing, per mode and corner
     - Reads the abstract with the kit's LEF, checks the ``VDD`` and ``VSS`` pins and the keep-out's obstructions on M1
       to M4, and checks that the abstract and the model name the same signal ports. It then builds a small top level
       with a register on every port, clocked as the port's arcs require, and times it through the model at the clock
       periods of the mode's SDC view. It fails on any port that it cannot time, unless the mode holds it constant or
       the netlist ties it.
   * - Corners
     - Checks that each mode's fast model is faster than its slow model at every output and on the clock tree.
   * - Parasitics
     - Annotates the netlist with each corner's SPEF in OpenSTA, fails on any net without parasitics, and times it with
       that corner's ``func`` SDC view.
   * - Layout
     - Reads the GDS in KLayout and checks the cell name, the outline, and every pin's shapes and labels against the
       abstract.

``make views-check-fault`` shows each check failing once on a broken view. It removes ``hin_valid`` from the abstract
and from the ``func`` slow model, copies the slow arcs of ``hout_valid`` into the fast model, drops one net from the
slow SPEF, and moves the label of ``hin_valid`` in the GDS. Each fault case passes only when its check fails and names
what was broken. ``make signoff`` runs both targets after the views.

The flow also leaves the bump list ``bumps.csv`` (net, layer, centre and size of every pad), the IR analysis's feed
points ``bumps.toml`` and the chain definition ``scan_chains.json`` in ``build/flow/``.

Pins and port budgets
=====================

The table gives every port, with the centre of its pin in um from the die's lower-left corner, read from the floorplan
database. Pins on the west and east edges are 0.24 x 0.024 um on M4, and pins on the south edge 0.024 x 0.24 um on M5.
A bus is given from its first to its last bit. Its pins sit on routing tracks, so neighbouring bits are 0.288 or
0.336 um apart on the side edges and 0.432 or 0.480 um apart in the punt bus. The abstract holds the exact shapes.

Each budget is the delay that your side of the port may use, as a maximum input or output delay against the named clock.
The minimum is zero in every case. The modes ``func``, ``capture``, ``bist`` and ``jtag`` give every port the same
budget, so they share one column.

.. list-table::
   :header-rows: 1
   :widths: 17 6 8 6 35 14 14

   * - Port
     - Dir
     - Side
     - Layer
     - Position (um)
     - Budget in ``func``, ``capture``, ``bist`` and ``jtag``
     - Budget in ``shift``
   * - ``clk``
     - in
     - south
     - M5
     - x = 138.252
     - clock ``clk``, 943 ps
     - clock ``clk``, 8 ns
   * - ``rst_n``
     - in
     - south
     - M5
     - x = 140.652
     - at most 943 ps from the pin
     - at most 943 ps from the pin
   * - ``hin_valid``
     - in
     - west
     - M4
     - y = 2.796
     - 380 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hin_ready``
     - out
     - west
     - M4
     - y = 3.084
     - 380 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hin_data[255:0]``
     - in
     - west
     - M4
     - y = 23.868 ([255]) to 98.460 ([0]), about every 0.293
     - 380 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hin_last``
     - in
     - west
     - M4
     - y = 3.372
     - 380 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hin_empty[4:0]``
     - in
     - west
     - M4
     - y = 3.708 ([4]) to 4.860 ([0]), every 0.288
     - 380 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hin_meta[63:0]``
     - in
     - west
     - M4
     - y = 5.148 ([63]) to 23.580 ([0]), about every 0.293
     - 380 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hout_valid``
     - out
     - east
     - M4
     - y = 2.796
     - 450 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hout_ready``
     - in
     - east
     - M4
     - y = 3.084
     - 450 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hout_data[255:0]``
     - out
     - east
     - M4
     - y = 23.868 ([255]) to 98.460 ([0]), about every 0.293
     - 450 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hout_last``
     - out
     - east
     - M4
     - y = 3.372
     - 450 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hout_empty[4:0]``
     - out
     - east
     - M4
     - y = 3.708 ([4]) to 4.860 ([0]), every 0.288
     - 450 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``hout_meta[63:0]``
     - out
     - east
     - M4
     - y = 5.148 ([63]) to 23.580 ([0]), about every 0.293
     - 450 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``punt_valid``
     - out
     - south
     - M5
     - x = 143.484
     - 520 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``punt_data[63:0]``
     - out
     - south
     - M5
     - x = 144.828 ([63]) to 173.004 ([0]), about every 0.447
     - 520 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``punt_last``
     - out
     - south
     - M5
     - x = 143.916
     - 520 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``punt_credit``
     - in
     - south
     - M5
     - x = 144.348
     - 520 ps, ``clk``
     - 3.5 ns, ``clk``
   * - ``scan_en``
     - in
     - south
     - M5
     - x = 135.852
     - held at 0
     - 3.5 ns, ``clk``
   * - ``scan_in[15:0]``
     - in
     - south
     - M5
     - x = 264.876 ([15]) to 9.708 ([0]), about every 17.011
     - held at 0
     - 3.5 ns, ``clk``
   * - ``scan_out[15:0]``
     - out
     - south
     - M5
     - x = 266.796 ([15]) to 11.628 ([0]), about every 17.011
     - untimed
     - 3.5 ns, ``clk``
   * - ``tck``
     - in
     - south
     - M5
     - x = 108.732
     - clock ``tck``, 20 ns
     - clock ``tck``, 20 ns
   * - ``tms``
     - in
     - south
     - M5
     - x = 109.740
     - 9 ns, ``tck``
     - 9 ns, ``tck``
   * - ``tdi``
     - in
     - south
     - M5
     - x = 110.748
     - 9 ns, ``tck``
     - 9 ns, ``tck``
   * - ``tdo``
     - out
     - south
     - M5
     - x = 111.804
     - 9 ns, ``tck``
     - 9 ns, ``tck``
   * - ``trst_n``
     - in
     - south
     - M5
     - x = 112.764
     - 9 ns, ``tck``
     - 9 ns, ``tck``
   * - ``VDD``
     - supply
     - over the block
     - M9
     - 45 straps 2.00 wide, x = 6.160 to 270.160, every 6.000
     - supply
     - supply
   * - ``VSS``
     - supply
     - over the block
     - M9
     - 46 straps 2.00 wide, x = 3.160 to 273.160, every 6.000
     - supply
     - supply

``scan_en`` and ``scan_in`` are held at 0 outside ``shift``, and ``scan_out`` is untimed there, because the tester
drives and samples them only while shifting. ``rst_n`` is asynchronous and has no outside budget. Inside the
block every path from its pin is bounded to 943 ps, which keeps the two stages of the reset synchronizer within a cycle
of each other.

Each budget counts from the mean arrival of ``clk`` or ``tck`` at the block's registers, not from the clock pin.
The block keeps the rest of the period, less the 30 ps of setup uncertainty, for its own logic (see *Tenon-OGW plan*,
section Budgets). ``tdo`` leaves on the falling edge of ``tck``, so the block keeps only 0.97 ns of the cycle for it.
The constraints drive every input from a ``BUFx2`` and load every output with 4 fF, and the punt outputs with 10 fF
because their consumer is distant. Drive the inputs at least as strongly, and keep the loads on the outputs within
these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Inside the block
     - Load on the outputs
   * - Header in (``hin_*``)
     - 533 ps
     - 4 fF
   * - Header out (``hout_*``)
     - 463 ps
     - 4 fF
   * - Punt (``punt_*``)
     - 393 ps
     - 10 fF
   * - Every core pin in ``shift``
     - 4.47 ns
     - 4 fF, punt 10 fF
   * - ``tms``, ``tdi``, ``trst_n``
     - 10.97 ns
     -
   * - ``tdo``
     - 0.97 ns
     - 4 fF

Clocks and modes
================

Drive ``clk`` at 0.943 ns in operation and during at-speed capture and BIST, and at 8 ns or slower during scan shift.
Drive ``tck`` at 20 ns, asynchronous to ``clk``. Neither clock is divided or generated inside the block. The block's
constraints use 30 ps of setup and 8 ps of hold uncertainty on both clocks, 5% early and late derates, and a 10% derate
on the SRAM macros, whose views are typical only.

The Liberty models carry the block's clock insertion delay in their arcs, so you balance the neighbours' clocks against
it. In run ``route-19`` the clock reached the 1,016 port registers in 458.7 to 507.8 ps at the slow corner (late, 49.1
ps of skew) and in 226.4 to 271.0 ps at the fast corner (early, 44.5 ps of skew), on the extracted parasitics of its
final route (*Runs*, route-19).

The ``clk`` tree is built of ``BUFx12`` buffers in LVT at every level. Each leaf of a tree below a clock gate is
capped at 7 sinks, and each macro's clock pin joins the register tree through a buffer of its own beside the macro
(see *Tenon-OGW plan*, section Clock tree). The cap of 7 takes the trees below some clock gates one level deeper than
the cap of 10 of run ``route-16`` did, and leaves the register tree as it is. The routed repair then moves the clock
cells above late port registers, and the drivers of clock pins with the most slew, to SLVT, 44 cells in run
``route-19``.

Each mode has its own constraints, and you time the block in each mode that the chip uses.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Mode
     - ``clk``
     - Use
   * - ``func``
     - 0.943 ns
     - Normal operation, scan mode 0, ``scan_en`` 0, BIST idle.
   * - ``shift``
     - 8 ns
     - Scan shift, scan mode 1, with ``scan_en`` and the BIST selection left free.
   * - ``capture``
     - 0.943 ns
     - At-speed scan capture, scan mode 1, ``scan_en`` 0.
   * - ``bist``
     - 0.943 ns
     - Memory BIST, with every collar driving its macro.
   * - ``jtag``
     - 0.943 ns
     - TAP access, with the crossings between ``tck`` and ``clk`` timed for a BIST run that starts and ends.

Punt credit loop
================

``punt_valid`` has no ready. The block sends a flit only while it holds a credit, starts with 16 credits after a core
reset and spends one per flit. Your consumer must take every flit offered, buffer at least 16 flits, and return one
``punt_credit`` pulse, one cycle high, for each flit that it frees. Pulses during a core reset are ignored.

The block sends a message's flits in consecutive cycles while it holds credits. When the next message is waiting, the
port idles between two messages for up to the next punted header's beats plus three cycles, or for one cycle before a
configuration reply. Within a message, the round trip from a flit leaving the block to its credit being counted must
stay within 15 cycles to avoid a stall, so return each flit's pulse at most 14 cycles after the flit. A punted header's
message is at most 34 flits long, a configuration reply at most 25.

Resets
======

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and released inside the block on the second ``clk``
edge after it rises, through a two-flop reset synchronizer, so you may release it at any time. ``trst_n`` resets the
TAP. It acts at once and is not synchronized to ``tck``, so release it with ``tms`` high or with ``tck`` stopped, which
keeps the TAP in Test-Logic-Reset on the first edge after the release. Holding ``tms`` high for five ``tck`` cycles has
the same effect as ``trst_n``.

At power-up, hold ``rst_n`` and ``trst_n`` low together while ``clk`` runs. The scan mode reaches the core through a
two-flop synchronizer without a reset, so ``clk`` must run for at least two cycles with the TAP in reset before the
core's scan mode is known. The four-state reset check of the final netlist applies this sequence.

Each reset acts alone as follows (see *Tenon-OGW interface*, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Affects
     - ``rst_n`` alone
     - ``trst_n`` or Test-Logic-Reset alone
   * - Traffic
     - ``hin_ready``, ``hout_valid`` and ``punt_valid`` fall at once. Every packet in flight is dropped and the punt
       credits return to 16. The first beat is taken on the 260th ``clk`` edge after ``rst_n`` rises.
     - Not affected. A stopped BIST run reopens the header input after its table clear, or, if you wrote a new start
       before that clear ended, after the new run's own clear. If you stop that new start too, the input reopens at
       once or after one more table clear.
   * - Tables
     - Cleared in 256 cycles after the release, with ``hin_ready`` low. Write them again afterwards.
     - Cleared only when a BIST run was in progress, once every packet taken before its start has left.
   * - TAP
     - Not affected.
     - The instruction register selects IDCODE, and the SCAN and BIST registers clear.
   * - BIST
     - A running BIST ends, and its status reads done and aborted.
     - A running BIST stops, and the tables are cleared as after any run.
   * - Scan mode
     - Not affected, since the TAP holds it.
     - Cleared, and 0 in the core two ``clk`` cycles later.

Reset the ingress parser, forwarding and the punt consumer with the same core reset as the block. A neighbour that kept
its state would send the rest of a cut packet as a new one, or count credits that the block no longer expects.

Power
=====

Supply pins
-----------

The block's supply pins are its M9 straps, which run north to south over the whole core height, 2.0 um wide, VDD and
VSS alternating 3.0 um apart, every 6.0 um for each net (see the pin table). Neighbouring straps are 1.0 um apart, the
M9 spacing for wide metal. Below them, an M8 strap 0.23 um wide runs east to west over every cell rail, of the rail's
own net, and is cut around the other net's stack pads and bridges. Where the M8 pad of a supply stack lies near a
strap of its own net, an M8 bridge over the pad's width joins the two. Via stacks join the M2 rails and the macros' M4
supply pins to the M9 straps, and in the header buffer macros also join the M8 straps to the M4 pins. Every supply via
whose M7 pad would be wider than the kit's 0.64 um is split into groups of at most six cuts, each with an M7 pad of its
own, and every cut is kept. The floorplan stage stops on an M7 run wider than 0.64 um, an M8 edge shorter than
0.04 um, or two facing M8 edges of either net closer than 0.04 um. The block uses M8 and M9 for its supply only. Runs
up to ``route-12`` built 1.2 um straps at the same centres, and run ``route-16`` was built before the split M7 pads
and the M8 bridges. The whole grid is described in *Tenon-OGW plan*, section Power grid.

Bumps
-----

Place the bumps over the block at the positions below, on a 50 um checkerboard of 25 um pads, so bumps of one rail are
71 um apart. There are twenty, ten of each rail. Two rows lie over the north macro band, and the column at the core's
centre has a VDD bump just north of the header buffer macros and a VSS bump just south of them. Each pad lands on four
or five M9 straps of its own net. The coordinates are the pad centres in um from the die's lower-left corner, and
``bumps.csv`` lists the same pads.

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 17 17 17

   * - y \\ x
     - 38.24
     - 88.24
     - 138.24
     - 188.24
     - 238.24
   * - 166.60
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 116.60
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 66.60
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 16.60
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Run ``route-12`` and earlier runs had fifteen bumps on the same checkerboard half a pitch further south, in rows at
y = 41.60, 91.60 and 141.60 um. That placement put a VDD bump over header buffer banks 1 and 2 and left their VSS
pins 41 to 55 um from the nearest VSS bump.

Power and IR drop
-----------------

The block's power was measured by the sign-off on run ``route-17`` (*Runs*, route-17), on the workload of back-to-back
four-option headers with every table read each cycle, at the typical corner (0.7 V). The macro power in that analysis
is the specification's (5, 3 and 2 mW per 256x128, 256x64 and 64x64 macro) added to the typical-only models' own power,
so these figures are estimates and set the macros above the stated condition.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run ``route-17``, estimate
   * - Power on the workload
     - 134.3 mW, of which 91.3 mW in the macros and 43.0 mW in the cells
   * - Current per rail at 0.7 V
     - about 190 mA
   * - Mean current per pad
     - about 19 mA on each rail's ten pads

Each rail may drop 3% at 1.25 times the workload's power, which is 2.4% at the workload's power, or 16.8 mV at 0.7 V.
The block is analysed with each rail fed over the footprint of its bump pads, so its figure covers the drop from the
pads to its cells. The drop of your side, from the supply through the package and the bumps to the pads, adds to the
block's, and the two together must stay within 16.8 mV.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Rail
     - Budget, both levels
     - Run ``route-17``, sign-off, estimate
   * - VDD
     - 16.8 mV (2.4%)
     - 11.3 mV (1.62%) at ``delaybuf_56_clk``, in the clock tree's root delay buffers
   * - VSS
     - 16.8 mV (2.4%)
     - 14.8 mV (2.11%) at ``u_header_buffer.u_bank_1.u_macro``

The block therefore leaves about 5.5 mV of the budget to your side on VDD and about 2.0 mV on VSS. The plan gave the
block's grid about 4.5 mV (see *Tenon-OGW plan*, section Budgets), from a derivation that leaves out the header buffer
macros, where both rails drop most. Agree the split of VSS with the block's owner before you commit your bump and
package plan, since 2.0 mV is a small share.

These drops were measured on the current grid, with the split M7 pads and the M8 bridges. On the grid of run
``route-16``, without them, the sign-off read 10.7 mV on VDD and 14.9 mV on VSS (*Runs*, route-16).

Routing over the block
======================

The block uses every routing layer from M1 to M9 over its whole outline, and the abstract blocks them all. Route no
signal of the top level over the block. Your bump pads land on its M9 straps from above.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Layer
     - Use inside the block
     - Top level over the block
   * - M1
     - Cell pins, supply rails
     - none
   * - M2, M3
     - Signals, the clock tree's leaf nets, supply rails on M2, supply via stacks
     - none
   * - M4
     - Signals and clock, the header pins, the macros' pins, supply via stacks
     - none
   * - M5
     - Signals and clock, the south pins, supply via stacks
     - none
   * - M6, M7
     - Signals and clock, supply via stacks (M7 pads of at most six cuts)
     - none
   * - M8
     - Supply straps over every rail, bridges from the stack pads to the straps
     - none
   * - M9
     - Supply straps, the block's supply pins
     - bump connections only

Signals route on M2 to M7, with the cells' own pins on M1. The inner nets of the clock tree route on M4 to M7, and
its leaf nets route on M2 to M4 like signal nets. M3 to M7 carry nothing of the supply but via stacks.

Process monitor keep-out
========================

The chip's process monitor sits in a 30 x 30 um keep-out from (123.24, 108.12) to (153.24, 138.12) um, on the core's
vertical centre line with its centre a third of the core height below the core's north edge. It lies in the north macro
band, between the tunnel ways in the west and the class ways in the east.

Inside the keep-out the block has no cells, macros, rows or rails, and no wire or via on M1 to M4. The routed target
check of run ``route-17`` found no wire or via on M1 to M4 inside it (*Runs*, route-17). Above M4 the square is the
block's. The block routes its own signals across it on M5 to M7, and its M8 and M9 straps and the vias between them run
over it. You may therefore use M1 to M4 inside the square, and nothing above, for the monitor and its wiring.

The block brings no supply rail, strap connection or signal into the square, and M1 to M4 are the block's everywhere
around it. The abstract blocks the square on every layer like the rest of the outline, so that a router keeps out of
it. To place the monitor, open M1 to M4 over the square, and nothing else, in your copy of the abstract.

Test access
===========

TAP
---

The block has one IEEE 1149.1 TAP with a 4-bit instruction register that captures 0101. Data registers shift least
significant bit first, with ``tdi`` entering at the most significant bit and ``tdo`` showing bit 0. Chain the TAP
serially with the chip's other TAPs on ``tdi`` and ``tdo``, and share ``tck``, ``tms`` and ``trst_n``. ``tdo`` changes
on the falling edge of ``tck`` and is driven low outside Shift-IR and Shift-DR. It has no output enable, so it can feed
the next TAP's ``tdi`` but not a shared bus.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Code
     - Instruction
     - Length
     - Register
   * - 0x1
     - IDCODE
     - 32
     - 0x10A7E001. Selected after a TAP reset.
   * - 0x2
     - SCAN
     - 1
     - Bit 0 is the scan mode. Capture returns the current scan mode.
   * - 0x3
     - BIST
     - 128
     - Start, macro mask and results, below.
   * - 0xF
     - BYPASS
     - 1
     - Every other code selects it too.

Scan test
---------

Every ``clk`` flip-flop but those of the reset synchronizer and the scan mode synchronizer is on one of sixteen chains,
from ``scan_in[k]`` to ``scan_out[k]``, with one ``scan_en``. The TAP's flip-flops, on ``tck``, are on none. The chains
shift on the rising edge of ``clk`` at up to 125 MHz, and every stage inverts. The chains are stitched in placement
order after global placement and reordered by clock leaf after the clock tree, which keeps each chain's members and
length. The chain definition of the current RTL holds 19,349 flip-flops in chains of 1,209 or 1,210, with no lockup
latch, and all sixteen shift in the simulation of the final netlist of run ``route-17`` (*Runs*, route-17).
``tenon_ogw_scan_chains.txt`` gives the order, lengths and inversions of the layout that you receive.

To enter scan mode and shift:

1. Reset the TAP with ``trst_n``, or with ``tms`` high for five ``tck`` cycles, and go to Run-Test/Idle.
2. Load the instruction 0x2 (SCAN), shift a 1 into the SCAN register, and pass Update-DR.
3. Let ``clk`` run for at least two cycles, because the scan mode crosses into the ``clk`` domain through a two-flop
   synchronizer.
4. Hold ``scan_en`` high and give one rising ``clk`` edge per bit, at 8 ns or slower. Drop ``scan_en`` for the capture
   cycles, which may run at 0.943 ns.
5. Leave scan mode by writing 0 to the SCAN register or by resetting the TAP.

In scan mode the SRAM wrappers return their write data in place of the macro output, one cycle after the request, so
that no unknown value is captured (see *Tenon-OGW interface*, section Scan test). Keep ``scan_en`` low outside scan
test.

Memory BIST
-----------

BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on the selected macros in parallel. It
takes 2,560 cycles for the 256-word macros, and the 64-word header buffer banks skip the addresses above 63 within the
same sequence. Every run, finished or stopped, ends with a clear of every table in 256 cycles, so you write the tables
again afterwards.

To run it:

1. Load the instruction 0x3 (BIST).
2. Shift 128 bits with bit 0 at 1 and the macro mask in bits 123:112 (0xFFF for all twelve macros), and pass Update-DR.
   The run starts unless one is in progress.
3. The block closes the header input and waits until every packet has left, so forwarding must keep taking beats and the
   punt consumer must keep returning credits.
4. Poll the register by shifting 128 bits with bit 0 at 0 until the captured bit 0 (done) reads 1. A poll with bit 0 at
   1 after done would start another run.
5. Read the result from the same captured word. It holds until the next start or a TAP reset, which clears it.

.. list-table:: BIST register
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - Captured: the run and its table clear are done. Updated: a 1 starts a run.
   * - 1
     - running
     - Captured: a run is in progress.
   * - 2
     - aborted
     - Captured: a core reset ended the run.
   * - 15:4
     - fail
     - Captured: macro m failed, in bit 4 + m.
   * - 111:16
     - first failing address
     - Captured: macro m's first failing address, in bits 16 + 8m to 23 + 8m, zero for a passing macro.
   * - 123:112
     - mask
     - Captured: the mask of the last start. Updated: the macros to test, macro m in bit 112 + m.
   * - 3, 127:124
     - reserved
     - Zero.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 14 86

   * - Macro
     - Memory
   * - 0 to 3
     - Tunnel table ways 0 to 3 (256 x 128)
   * - 4, 5
     - Class table ways 0 and 1 (256 x 64)
   * - 6, 7
     - Template table copies 0 and 1 (256 x 128)
   * - 8 to 11
     - Header buffer banks 0 to 3 (64 x 64)

A clean run reads done 1, running 0, aborted 0, every fail bit and address 0, and the mask that you wrote. A failing
macro sets its fail bit and gives the first address at which its read data differed. The benches measure the cycles of
``clk`` from the Update-DR of the start to the capture of done through the TAP, on all twelve macros:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bench run
     - ``clk`` cycles
     - Result
   * - ``bist``, clean macros, started after traffic
     - 5,483
     - Done, no failure, tables read back as zero
   * - ``bist_fault``, one stuck-at bit in each macro
     - 5,737
     - Every macro failed at the address of its fault
   * - ``make bist-sim`` on the final netlist of run ``route-17``, clean macros
     - 3,004
     - Done, no failure
   * - ``make bist-sim`` on the final netlist of run ``route-17``, one stuck-at bit in each macro
     - 3,004
     - Every macro failed at the address of its fault

The specification's limit is 50,000 cycles. Of these figures, the drain, the 2,560 cycles of the March and the 256
cycles of the table clear are the block's. Most of the rest is the interval between the bench's polls. One 128-bit
poll takes about 2.7 us, which is about 2,850 ``clk`` cycles in the RTL bench and 327 cycles in the netlist bench,
whose ``clk`` runs at 8 ns.

Estimates
=========

The SRAM macros have typical-only views, with one timing and power model used at every corner. The figures below rest
on them and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - Every timing figure of a path through a macro, in the sign-off, the run records and the Liberty models
     - The macros' timing is the typical view at both corners. The constraints derate it by 10%, but the models carry
       no derates.
   * - The block's power, 134.3 mW in run ``route-17``, and the current per rail and per pad
     - The macro power is the specification's per-macro figure added to the typical models' own power.
   * - The block's IR drop, 11.3 mV (1.62%) on VDD and 14.8 mV (2.11%) on VSS in the sign-off of run ``route-17``
     - It rests on that power.
