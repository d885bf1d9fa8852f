=============================
First synthesis and placement
=============================

The first synthesis of the whole RTL (commit ``a35e1f9``) with the flow's settings for the 0.943 ns clock gave:

.. code-block:: text

   63341 -> 113348 cells      (synth_stat.txt: "113348 2.54E+04 cells")
   Chip area for module '\tenon_ogw': 25381 um2, macros 10768 um2 of it
   11895 -> 19643 flip-flops before scan replacement

The plan estimated about 50,000 cells and 12,000 flip-flops. The difference lies in the units, not in the window depth:
the output stage's merge and five beat slots come to about 24,000 cells, the configuration store to about 8,000, and the
option engine to about 42,000, of which the four windows and three finished areas are 7,168 flip-flops. The option window
depth is fixed at 128 bytes in the option engine's load segments, rotator groups and sum tree, so the sizing parameter
cannot yet be moved to 96 bytes to bring the count down. That is open.

The core was widened from the plan's 244 um to 279 um so that the measured area sits at 53% over the core less the
keep-out. The placed run reached 53.23% and a slow-corner WNS of -86.5 ps before any setup repair.
