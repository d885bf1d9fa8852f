============================
Option window depth and size
============================

The option window depth became a working parameter at commit ``0840045``. Each depth was synthesized alone with the
flow's settings (``make synth WINDOW_BYTES=N``, one build folder per depth) and counted from ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, 12 macros included
     - Area (um2)
     - Flip-flops
     - Clock gates
   * - 96 bytes
     - 97,972
     - 24,018
     - 19,062
     - 164
   * - 128 bytes
     - 109,965
     - 25,664
     - 21,188
     - 208
   * - 160 bytes
     - 124,826
     - 27,596
     - 23,332
     - 252

Each 32 bytes of window cost about 2,100 flip-flops (1,024 in the four windows, 768 in the three finished areas and
about 320 in the rewriter), 44 clock gates and 12,000 to 15,000 cells. The header buffer, the tables, the configuration
store and the output stage do not depend on the depth, so even 96 bytes stays at about twice the 50,000-cell estimate.
The design takes 96 bytes, the depth nearest the estimate. All eleven bench runs pass at each depth, with 4.000 cycles a
header and a latency of 20 cycles at every depth; the ``long`` run's slot ratio is 0.8766 at 96 bytes, since its stream
is sized from the window.

Placement at 128 bytes
======================

A run of commit ``7bc7e3c`` (128 bytes) was taken through placement before the change (run ``place-4``):

.. code-block:: text

   flow checks: 114234 standard cells, LVT 32.9%, RVT 60.4%, SLVT 6.7%
   worst slack max -80.4
   tns max -9883.9
   flow checks: 296 setup endpoints violated

The output stage and the punt port, the worst paths of ``place-3``, had left the top of the list. Every one of the 30
worst endpoints was a configuration store slot:

.. code-block:: text

   u_input.beat[251]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)      102.7
   _158891_/Y (AND4x1_ASAP7_75t_SL)                         151.5   opcode compare
   ...
   place16899/Y (BUFx10_ASAP7_75t_L)      fanout 56          835.7   slot enable
   u_config.slot_data[0][27]$_DFFE_PP_/D                    964.2   slack -80.4

The previous commit had moved a read's data field into its read slot, which put the opcode compare ahead of the slot
decode and its fan-out to 128 flip-flops. The store now writes every command beat into both the next write slot and
the next read slot, which depend on registered counts only. The slot that does not belong to the command is free, and
a later beat overwrites it or it is never read. The run was stopped in the clock tree stage, and the 96-byte design was
started in its place.
