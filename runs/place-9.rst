=========================================
Register names kept through synthesis
=========================================

Run ``place-9`` took the current RTL (``087afd0``) through synthesis, placement and the clock tree with the flow of
commit ``5b26f40``, in a build folder of its own while ``route-8`` routed ``place-8``. The one change is in synthesis:
``flow/synth_names.tcl`` maps every register array to flip-flops word by word before the memory passes run.

Why the names matter
====================

The sign-off's ``rtl`` check pairs each flip-flop of the netlist with an RTL register by name, and starts its random
runs from matching states only for the pairs. On ``place-8`` it reported 4,762 registers as differing. Its list of
points showed the cause: the memory passes had merged the 24 write ports of the rewriter's coarse rotation and widened
the array to three words of 256 bits. The netlist's ``coarse[1][0]`` was then word 8, bit 0, while the RTL's is word 1,
bit 0, so the check proved 64 such pairs different, and everything that the rotation feeds differed in the random runs.

.. code-block:: text

   place-8, before:   differs registers u_option_engine.u_rewriter.coarse[1][0]   (64 of these, proved)
                      unmatched registers ...                                    (4,682, random runs)
                      only in the RTL: 169, only in the netlist: 139

Synthesis
=========

.. code-block:: text

   synth_stat: 101211 cells, chip area 24308.04 um2        (place-8: 98975 cells, 24140.67 um2)
   flip-flops: 18909 DFFHQNx1 and 139 DFFASRHQNx1           (place-8: 18955 and 139)
   flip-flops without an RTL name: 0                        (place-8: 46)

Mapping the arrays first costs 2,236 cells and 168 um2 (0.7%), in the write-port logic that the memory passes had
shared. Every flip-flop now carries its RTL name, ``coarse[16][30]`` for word 16, bit 30.

The sign-off's ``rtl`` check on the synthesized netlist (``signoff run --only rtl -D database=1_synth``) then left 47
registers in the random runs and 14 RTL registers without a partner. Each of the 14 only ever loads a 1, and synthesis
ties it off: bit 1 of the option start (50, 54, 70 or 74 bytes) in the parser's token queue, bit 1 of the option area's
end, which counts from it, and the high bit of the header count (2 or 3). Listed under ``[[retimed]]`` with that reason,
they leave no difference:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1174 s
           fail pending/*: nothing fails under the pending row tenon_ogw:rtl: remove the row
           note: not a full proof: 49 of 59780 compare points rest on 20000 random cycles (u_output.candidate[0], ...)

The one failing item is the pending row, which stays as long as a routed database from the earlier synthesis is in
use (``route-8``).

Placement and clock tree
========================

.. code-block:: text

   floorplan: synthesized area 25905 um2 (macros and 1378 um2 of scan flops included)
   floorplan: the synthesized area fills 53.4% of the core less the keep-out
   scan stitch: 18773 flops in 16 chains of 1173 to 1174, 0 lockup latches, 1 first stages kept off chain ends
   flow checks: 104664 standard cells, LVT 32.7%, RVT 59.9%, SLVT 7.4%
   worst slack max 21.7
   [INFO RSZ-0032] Inserted 11812 hold buffers.
   clock tree: slow corner after repair, setup WNS -15.4 ps TNS -85.8 ps, hold WNS -6.0 ps TNS -6.0 ps
   clock tree: fast corner after repair, setup WNS 212.5 ps TNS 0.0 ps, hold WNS -27.9 ps TNS -428.6 ps
   u_punt.buffer_word[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)           1307.37 1322.79  -15.42 (VIOLATED)
   u_output.prepare_select_0[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)    1277.16 1291.70  -14.53 (VIOLATED)

   check_floorplan: PASS utilization                  53.51% of the core less the keep-out (cells 15177 um2, macros 10768 um2; target 53 +-1)
   check_floorplan: PASS scan_chain_lengths           1173 to 1174 flops (within 2%)
   check_floorplan: PASS slvt_share                   SLVT 7797 (8.0%), LVT 27315, RVT 62679 of 97791 standard cells (limit 35%), 6873 fill and tap cells left out
   check_floorplan: PASSED, 36 items

The frozen outline holds the larger netlist at 53.51%, inside the target. Placement met setup with 21.7 ps to spare,
where ``place-8`` had missed by 29.8 ps at a template copy's chip enable, and the tree missed by 15.4 ps against 37.6.
As between ``place-7`` and ``place-8``, this is within the spread between placements and is not put down to the change.

Checks on the clock tree database
=================================

The sign-off's logic checks ran on the clock tree database (``signoff run -D database=4_cts``) in two runs. The first
was stopped during its ``rtl`` check, because detailed routing of ``route-8`` beside it was nearing the machine's
memory, and the second ran once the router had ended.

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    15 of 15 items passed, 298 s
   PASS  gatesim      22 of 22 items passed, 748 s
   FAIL  rtl          7 of 8 items passed, 1450 s
           fail pending/*: nothing fails under the pending row tenon_ogw:rtl: remove the row

With scan swapped in, stitched and the tree built, the netlist matches the RTL: the only failing item is again the
pending row, which ``route-8`` still needs. The project's netlist checks pass on this synthesis too:

.. code-block:: text

   XCHECK PASS 6 outputs known after reset (39.6 s)                      make xcheck, synthesized netlist
   SCAN SHIFT PASS 16 chains of 1173 to 1174 flops (594.9 s)             make scan-sim, clock tree database
