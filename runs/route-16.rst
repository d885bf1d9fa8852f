=====================================
Class way gap and swap-only repair
=====================================

Run ``route-16`` takes the RTL of ``faf78d0`` through the flow of ``e1d01c9`` from synthesis on. Its one change
against ``route-15`` is in the floorplan: class way 1 stands 2.16 um below class way 0, where the two abutted, so that
way 0's lowest read data pin can be reached on M4. That pin carried the last marker of ``route-15``. The routed repair
(``flow/eco.tcl``, ``96ba302``) now swaps threshold voltage flavours only, so that it needs no new wiring.

This machine is about half as fast as ``route-15``'s. The router's first pass took 10 h 7 min of CPU against 5 h 18 min
there, on the same 14 threads. Compare times only within one run.

Synthesis to global route
=========================

.. code-block:: text

   macros: u_option_engine.u_class_lookup.u_way_0.u_macro   fakeram_256x64    R0 at (163.248, 141.600)
   macros: u_option_engine.u_class_lookup.u_way_1.u_macro   fakeram_256x64    R0 at (163.248, 97.440)
   flow checks: 105948 standard cells, LVT 33.2%, RVT 56.5%, SLVT 10.3%
   check_floorplan: PASS utilization   53.26% of the core less the keep-out (cells 15055 um2, macros 10768 um2; target 53 +-1)
   check_floorplan: PASS macro u_option_engine.u_class_lookup.u_way_1 fakeram_256x64 R0 at (163.248, 97.440)
   check_floorplan: PASSED, 36 items
   [INFO RSZ-0032] Inserted 133 hold buffers.
   clock tree: slow corner after repair, setup WNS -4.5 ps TNS -48.5 ps, hold WNS 23.5 ps TNS 0.0 ps
   clock tree: fast corner after repair, setup WNS 198.9 ps TNS 0.0 ps, hold WNS -8.3 ps TNS -21.5 ps
   [INFO GRT-0018] Total wirelength: 1355178 um
   [INFO RSZ-0032] Inserted 12 hold buffers.
   Layer    Resource     Demand    Usage    Max H    Max V  Overflow
   M2         477453     267318   55.99%        0        0         0
   M3         936508     446937   47.72%        0        0         0
   M4         943929     481024   50.96%        0        0         0
   M5        1252310     309897   24.75%        0        0         0
   M6        1057156     406293   38.43%        0        0         0
   M7         944158      44104    4.67%        0        0         0
   global route: slow corner, setup WNS -3.3 ps TNS -3.3 ps, hold WNS 15.6 ps TNS 0.0 ps
   global route: fast corner, setup WNS 189.7 ps TNS 0.0 ps, hold WNS -0.8 ps TNS -0.8 ps

The floorplan check at first failed on class way 1, "not in the north band". The plan's band is 84 um, exactly two
class ways tall, so the gap has to lie below it. The plan now says that class way 1 alone reaches 2.16 um below the
band, and the check allows that (``c069b4d``). The placement, the tree and the global route come out close to
``route-14``'s (53.23%, 159 hold cells after the tree, 1,347,245 um and overflow 0).

Stage times on this machine: synthesis 2 min 45 s, the grid 2 min 8 s, global placement 11 min 46 s, the clock tree
19 min 58 s and global routing 26 min 34 s. Global routing shared the machine with two test runs of the routed repair
on the tree's database.

The routed repair, tried on the tree
====================================

Before the route, ``flow/eco.tcl`` ran on the tree's database with placement parasitics in place of the extraction, to
try the swap-only repair on a design that misses setup:

.. code-block:: text

   eco: routed, slow corner, setup WNS -59.0 ps TNS -451.0 ps, hold WNS -8.4 ps TNS -10.7 ps
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
   [INFO RSZ-0051] Resized 27 instances: 6 up, 0 up match, 0 down, 21 VT
   eco: 20 threshold voltage swaps kept, 6 other changes put back
   eco: after repair, slow corner, setup WNS -8.0 ps TNS -28.3 ps, hold WNS -8.4 ps TNS -10.7 ps

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0051] Resized 25 instances: 1 up, 0 up match, 0 down, 24 VT
   eco: 24 threshold voltage swaps kept, 1 other changes put back
   eco: after repair, slow corner, setup WNS 0.4 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -10.7 ps

With the swap as its only move (``-sequence vt_swap``), the repair reached +0.4 ps with 24 swaps. The stage now runs
that way. The hold figures of these tries are those of placement parasitics on the tree's database and say nothing
about the route.

Detailed routing
================

.. code-block:: text

   iteration                violations   elapsed    CPU        memory (peak)
   0  full reroute          43,881       0:48:34    10:06:44   29.7 GB (32.9)
   1  full reroute           7,639       1:14:22    15:23:26   31.9 GB (36.4)
   2  full reroute           5,961       1:00:47    12:33:53   31.4 GB (36.4)
   3  repair                   290       0:30:54     6:09:35   30.8 GB
   4  repair                    20       0:08:59     0:47:31   30.7 GB
   5                             3       0:00:58     0:01:30   30.3 GB
   6 to 8                        3, 2, 2 under 21 s each
   9 to 28                       1       4 to 21 s each (one M5 short)
   29                            0
   total                         0       3:57:09    45:32:28   peak 37.3 GB

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    457      0    535      0     76      0    140      0
   EOL                  0   2212      0    113      0    224      0    168      0    143      0    194
   Metal Spacing      297    644      0    595      0    658      0   1451      0   1719      0    424
   Recheck             26   5449      0   3647      0   1181      0    320      0     43      0      2
   Short                0   1644     51   1047     11    386     52    463      7    275     64    205
   eolKeepOut           0  16503      0    432      0    963      0    324      0    643      0     93

The first pass left 43,881 violations, against 43,069 on ``route-15``, with the same mix: M2 end-of-line keep-outs
and rechecks make up half. The passes that followed fell faster than on ``route-15`` from the third on (290 after
the first repair pass against 454, 20 against 40), and from iteration 9 one M5 short remained until iteration 29 cleared it. The route ends with no violation and no
antenna violation, the first clean detailed route of the block, in 3 h 57 min on 14 threads with a 37.3 GB peak, and
``route-15``'s M4 spacing marker at class way 0's pin is gone. Fill followed, and ``5_route_unrepaired.odb`` was written
at the end of the session.

The routed repair
=================

The next session ran ``make eco`` on that database. The stage extracted the route and read it at both corners:

.. code-block:: text

   eco: routed, slow corner, setup WNS -13.2 ps TNS -44.7 ps, hold WNS 20.2 ps TNS 0.0 ps
   eco: routed, fast corner, setup WNS 187.0 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   [INFO RSZ-0099] Repairing 11 out of 11 (100.00%) violating endpoints...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

``repair_timing`` crashed on its first swap, inside the global router's callback, which it had not hit on the tree's
database. The stage now swaps by a loop of its own (``flow/eco.tcl``): each round takes every endpoint that misses
setup at SS, moves up to four data cells of its path one flavour faster (R to L, L to SL), R cells first, and times
again. Any swapped cell on a path that then misses hold at either corner goes back.

.. code-block:: text

   eco: round 1, 11 failing endpoints, 44 swaps, setup WNS now -0.5 ps
   eco: round 2, 1 failing endpoints, 4 swaps, setup WNS now 3.1 ps
   eco: 44 threshold voltage swaps kept
   eco: after repair, slow corner, setup WNS 3.1 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps
   eco: after repair, fast corner, setup WNS 187.0 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps

Forty-eight swaps on 44 cells took the ``func`` mode from -13.2 to +3.1 ps at SS, with no wire changed and hold as it
was. These are the flow's figures, with the flow's SDC of the ``func`` mode and the one set of extraction rules at both
corners.

The router's patches
====================

The first final database of the stage above went through the sign-off's ``routing`` and ``drc`` checks with markers
that the router had not reported:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 5986 ... _000000_ and _006512_ at 69.003 21.930 um ...
   fail rules/Corner_Spacing/M4: 2838, M2: 1151, M5: 1428, M6: 20, M7: 1
   fail rule/V1.M2.EN.2: 29936 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/M3.S.6: 1507 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The repair had written its database after ``extract_parasitics``, which drops the detailed router's patches, the small
rectangles that give via ends their enclosure and fill notches. The final DEF held 795 ``RECT`` entries. The repair now
chooses its swaps on the extracted route, writes them to a list, and applies them in a second session to the routed
database, which it never extracts (``flow/eco_apply.tcl``). The final DEF of the rebuilt stage holds 218,943 patch
rectangles, and the same 44 swaps.

The same loss probably explains ``route-15``'s incremental route, which restarted a pass over the whole die (1.6 million
violations at 30%) after a repair of 48 nets: that repair also ran ``extract_parasitics`` before its edits and its
detailed route, so the router met a database without its patches. This is read from the scripts, not measured.

The GDS merge
=============

The sign-off's ``lvs`` and ``drc`` also found 21 wires of the database missing from the GDS, all on M2, each 3 to
6 nm long. The merge log had exactly 21 warnings of this kind:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0),
     first point 612036,16812) (line=582537, cell=, file=6_final.def)

   NEW M3 ( 153369 2781 ) ( * 4095 ) VIA23 ( 153009 * ) VIA23 ( * 4203 ) VIA23 ( 152760 * ) ( 152757 * 0 ) ;

Each path ends in a stub of 3 nm whose end has no extension. The database draws the segment before the stub with its
default extension of 9 nm, which covers the stub, while KLayout joins the two and ends the joined path at the stub's end
without extension, 6 nm short of the database. The final stage now folds such a stub into the point before it
(``flow/def_wire_ends.py``), which draws the database's shape, and fails when KLayout still joins a path; that test
finds the 21 warnings in the first merge log. A merge of the folded DEF drew each of the five reported wires to the
database's end (152.751 um where the GDS had 152.757 um). With the patches kept, the rebuilt final DEF has no such
stub and the merge no join warning.

The final stage
===============

``make final`` ran the fill, the final report with extraction and the GDS merge in 12 minutes. The sign-off then ran
on ``6_final.odb`` and ``6_final.gds`` of the rebuilt stage in seven groups side by side, each with its own output
folder, 15 threads in all:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 210 s
   PASS  macros       15 of 15 items passed, 237 s
   PASS  grid         7 of 7 items passed, 165 s
   FAIL  lvs          7 of 8 items passed, 336 s        (0 shorts, 0 of 112922 nets open)
           fail pending/*: nothing fails under the pending row tenon_ogw:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1131 s       (router_violations 0, wire 1,117,123 um, 1,301,645 vias)
           fail pending/*: nothing fails under the pending row tenon_ogw:routing: remove the row
   PASS  power        4 of 4 items passed, 730 s        (133.3 mW, 91.3 mW of it the macros)
   FAIL  ir           2 of 3 items passed, 951 s
           fail pending/*: nothing fails under the pending row tenon_ogw:ir: remove the row
           drop/VDD: 1.5267 % (at most 2.4), 10.7 mV at u_header_buffer.u_bank_0.u_macro (115.732, 50.832)
           drop/VSS: 2.1241 % (at most 2.4), 14.9 mV at u_header_buffer.u_bank_1.u_macro (134.116, 50.832)
   PASS  size, structure, equiv, crossings, gatesim (22 of 22), rtl (7 of 7, 1522 s)
   PASS  corners      20 of 20 items passed, 2638 s
   PASS  parasitics   3 of 3 items passed, 2624 s
   OPEN  slack        115 of 120 items passed, 2638 s
           fail hold/shift/FF: -0.036035 ns, u_option_engine.u_rewriter.u_copy_bypass.bypass_data[120]$_DFF_P_/QN
                to u_option_engine.u_rewriter.copy0_data[120]$_DFF_P_/D; 24 of 59931 endpoints miss
           fail setup/capture/SS: -0.087773 ns, u_option_engine.u_rewriter.u_copy_bypass.bypass_data[16]$_DFF_P_/QN
                to u_option_engine.u_rewriter.u_copy_1.u_collar.mismatch$_DFF_P_/D; 1 of 40406 endpoints miss
           (hold/shift/TT, hold/capture/TT and hold/capture/FF fail on the same path)
   OPEN  electrical   16 of 31 items passed, 2624 s
           fail slew/func/SS: 221 pins over; worst _145482_/B 0.4921 ns (at most 0.32)
           fail slew/func/TT: 19 pins over; fail slew/func/FF: 27 pins over (the same in every mode)
   OPEN  drc          3 of 6 items, 1666 s (107 of 532 windows)
           fail rule/M7.W.2: 119 of 'Max. horizontal width of M7 : 640nm' at (165.16, 97.49) ...
           fail rule/M8.L.1: 23 of 'Minimum feature length of M8 : 40nm' at (206.82, 101.94) ...
           fail rule/M8.S.1: 38 of 'Min. spacing between two M8' edges ... : 40nm' at (156.99, 45.48) ...
           note: 54312 markers lie in 24 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 10087 s
   PASS  constrained  40 of 40 items passed, 10088 s
   PASS  sdc          48 of 48 items passed, 10092 s
   PASS  goals        5 of 5 items passed            (a run of its own with placement and the bench)
   N/A   frozen, antenna, rebuilt, levels, faults
   OPEN  clocks       35 of 40 items passed, 11794 s
           fail slew/func/TT: 77.321 ps (at most 60), u_output.s0[15]$_SDFF_PP0_/CLK; 16 of 19624 pins over
           (the same in shift, capture, bist and jtag)

The timing and clock groups each ran the per-mode constraint audit, about 25 minutes a mode on one thread, so the two
took 2 h 48 min and 3 h 17 min. The next full run should put ``clocks`` in the timing group, so that the audit runs
once.

Each of ``routing``, ``lvs`` and ``ir`` failed only its pending item, since nothing failed under its row, so those
rows are removed from ``signoff/pending``.

Diagnosis of what is open
=========================

Timing in ``func``, ``bist`` and ``jtag`` is met at every corner. What misses runs through the template copies'
shared scan bypass register, which only the scan modes select. The hold path at FF:

.. code-block:: text

   0.1549 ^ u_option_engine.u_rewriter.u_copy_bypass.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   0.2115 ^ u_option_engine.u_rewriter.u_copy_bypass.bypass_data[120]$_DFF_P_/CLK
   0.3114 v u_option_engine.u_rewriter.copy0_data[120]$_DFF_P_/D      data arrival
   0.2358 ^ clkbuf_7_117__f_clk_regs/Y
   0.3327 ^ clkbuf_leaf_442_clk_regs/Y (BUFx12_ASAP7_75t_L), 96.9 ps
   0.3339 ^ u_option_engine.u_rewriter.copy0_data[120]$_DFF_P_/CLK  -0.0360 slack

The gated branch reaches the bypass register 122 ps before the capturing leaf, against a 100 ps data path. The capture
setup miss is a wiring problem on the same register: its bit 16 crosses to copy 1 through a NOR2x1 that drives 29.6 fF
(0.472 ns slew, 200 ps) and an AOI21x1 that drives 15.6 fF (255 ps). Both fixes need new cells or larger ones, and the
slew misses need buffers, all of which need an incremental route; the repair of this run swaps flavours only.

Why the flow never repaired these paths: the bypass register's clock gate (``ogw_clock_gate`` in
``rtl/ogw_scan_bypass.sv``) takes ``scan_mode | write`` on its ENA pin, which the scan modes hold at 1. OpenSTA then
passes no rising edge through the ICG, so in the flow's own analysis with scan mode at 1 the bypass registers are
unclocked and their paths untimed, while the sign-off times them. A probe on the routed database with the capture
constraints and the extracted parasitics of this run confirms it. It reads setup -54.4 ps at SS (TNS -3,613.6 ps) and
hold +5.6 ps at the fast corner, with none of the bypass paths among its misses, and swapping every data cell of its
102 failing paths one flavour faster (194 swaps in two rounds) takes its setup to +3.1 ps:

.. code-block:: text

   probe: capture, routed, slow, setup WNS -54.4 ps TNS -3613.6 ps, hold WNS 20.2 ps
   probe: capture, routed, fast, setup WNS 135.0 ps TNS 0.0 ps, hold WNS 5.6 ps
   probe: round 1, 100 failing, 190 swaps
   probe: round 2, 2 failing, 4 swaps
   probe: capture, after 194 swaps, slow, setup WNS 3.1 ps TNS 0.0 ps, hold WNS 20.2 ps

The sign-off, which times the bypass, sees only one capture setup miss, so the flow's -54.4 ps comes from its own
corner and extraction and not from paths that the sign-off finds. For the next run, the flow's repair with scan mode at
1 must time the bypass registers: set the case analysis on the wrappers' read data selects rather than on the scan
mode buffer, or leave the gate's enable free, so that hold cells and buffers go in before the route.

The three DRC rules lie at supply stacks. At (165.16, 97.49) the via arrays ``via6_7_2000_96_1_18`` and
``via7_8_2000_96_1_18`` of the M4-to-M9 stack on class way 1's supply pin draw M7 1.97 um wide, against 0.64 um, and
the 1.4 um arrays on the other macros do the same. At (156.99, 45.48) the M8 pad of a header buffer stack
(``via7_8_344_96_1_3``, 45.436 to 45.476 um) lies 39 nm below the M8 strap of the next rail (45.515 um). Both are drawn
by the floorplan's grid (``flow/pdn.tcl``, ``flow/pdn_mesh.tcl``), so their fix needs a run from the floorplan: macro
stacks split into arrays no wider than 0.64 um on M7, and header buffer stacks kept 40 nm from the neighbouring strap.

Own checks on the final design
==============================

.. code-block:: text

   check_route: PASSED, 40 items                                       make check-route
   check-route-fault: PASS, the check rejected the wire of _000000_ in the keep-out
   XCHECK PASS 6 outputs known after reset (87.3 s)                    make xcheck-final
   SCAN SHIFT PASS 16 chains of 1209 to 1210 flops (630.4 s)           make scan-sim-final
   BIST FINAL PASS faults 0, 12 macros, done within 3004 cycles        make bist-sim, clean
   BIST FINAL PASS faults 1, 12 macros, done within 3004 cycles        make bist-sim, one stuck-at bit a macro
   bist-sim-fault: PASS, the check rejected the unexpected fault in macro 5 alone
   scan-sim-fault: PASS, chain_elements_swapped rejected on chain 5 alone
   scan-sim-fault: PASS, scan_input_cut rejected on chain 9 alone
   xcheck-fault: PASS, the check rejected the unknown hout_valid      on the synthesized netlist

With one stuck-at bit in each macro, the BIST register read each macro's fail bit and its own fault's address as
the first failing address: 35, 147, 202, 41 (tunnel ways 0 to 3), 203, 141 (class ways), 95, 145 (template copies),
51, 32, 4, 34 (header buffer banks 0 to 3). The bench polls the register every 327 ``clk`` cycles, so the cycle count
is good to one poll.

The reset check's fault case could not plant its fault in the final netlist (``fault: no input of
HB4xp67_ASAP7_75t_R hold18659 comes from the core reset``), since a hold buffer now sits between the reset and the gate
that it removes. It passes on the synthesized netlist, as ``make signoff`` runs it.

Hand-off views
==============

``make views VIEWS_RUN=route-16`` built all 28 views from the final database and GDS in about an hour on three
sessions of two threads: the GDS, the LEF abstract, both netlists, SPEF at both corners,
Liberty and SDC for each of the five modes at both corners, the scan chain and BIST definitions and the manifest.
``make views-check`` then read each in a session of its own, and ``make views-check-fault`` broke each once:

.. code-block:: text

   VIEWS CHECK TIMING PASS, tenon_ogw.lef and tenon_ogw_MODE_CORNER.lib      all ten models
   VIEWS CHECK CORNERS PASS, 5 modes
   VIEWS CHECK SPEF PASS, every net of tenon_ogw.v annotated from tenon_ogw_slow.spef (and _fast.spef)
   VIEWS CHECK GDS PASS
   views-check-lef-fault: PASS, the check rejected the broken view and named hin_valid
   views-check-liberty-fault: PASS, the check rejected the broken view and named hin_valid
   views-check-corners-fault: PASS, the check rejected the broken view and named first hout_valid
   views-check-spef-fault: PASS, the net without parasitics is the dropped _001000_
   views-check-gds-fault: PASS, the check rejected the broken view and named label hin_valid

The views carry this run's timing, so the scan-mode misses above are in their models too.
