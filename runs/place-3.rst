========================
CI run through placement
========================

``make ci`` ran from a fresh clone of commit ``4fb4757`` with an empty build folder and an empty HOME, as CI does. It took
77 minutes, of which the flow through placement took 28, the early sign-off 11 and the scan shift simulation 10.

.. code-block:: text

   === ci: signoff-function FAILED        (mutants: run long failed on the RTL as Yosys reads it)
   flow checks: 116787 standard cells, LVT 31.9%, RVT 61.7%, SLVT 6.4%
   worst slack max -115.4
   tns max -13015.8
   flow checks: 306 setup endpoints violated
   check_floorplan: PASSED, 34 items
   check-floorplan-fault: PASS, the check rejected the macro in the keep-out
   SIGNOFF PARTIAL ... lock, placement, exceptions, constrained, sdc passed (early, five modes)
   XCHECK PASS 6 outputs known after reset
   SCAN SHIFT PASS 16 chains of 1275 to 1276 flops (628.6 s)
   ci: 9 passed, 1 failed

The mutant failure was fixed in commit ``16323a3``. The placed slack is worse than in ``place-2`` (-54.6 ps)
on nearly the same netlist. The worst endpoints are the output stage's merge register (``u_output.s1_data``, -115.4 ps)
and the punt data register (``u_punt.punt_data``, -114.6 ps), both behind wide selects in one stage. They are the next RTL
change: split the merge stage in two and register the punt flit select a stage earlier.
