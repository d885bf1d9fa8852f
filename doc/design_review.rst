==================
Plan review record
==================

The plan was reviewed before design work by reading it against the requirements and the locked limits, working concrete
cases through it step by step. A second reading later added the cases S1 to S6. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Run names are the testbench runs of
``tb/tenon_ogw_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back four-beat, four-option headers at cycles 0, 4 and 8. With two option windows, each held for about 11
       cycles from fill to compaction, the third header finds no window until cycle 14, about one header every 6 cycles.
     - high
     - Four windows in rotation. As built, two finished-area registers still gave 6.9 cycles a header, because a Geneve hit
       holds its area for about 12 cycles. Three finished-area registers in rotation, released after the last beat that
       reads them, give 4.0.
     - ``workload`` (FIGURE packet_cycles), ``long`` (FIGURE slot_ratio)
   * - R2
     - Four rewritten options on a tunnel that names two inserts need six template reads. One 32-byte template read a cycle
       takes six cycles for a four-cycle header.
     - high
     - The two template macros hold identical copies, so two 16-byte templates are read a cycle.
     - ``workload`` (every option rewritten, two inserts), ``long``
   * - R3
     - A punted header waits at the head of the in-order header buffer while a one-beat serialiser drains it, and the ring
       fills behind it, so input stops for 12 to 31 cycles.
     - medium
     - An eight-beat punt buffer filled during the punted header's own slot. Input stalls only when a second punt reaches
       the head while the first still waits for credits.
     - ``punt`` (forwarding rate with punts mixed in, withheld credits)
   * - R4
     - IPv4 Geneve, UDP checksum 0xB1C2, VNI 0x000064 rewritten to 0x0000C8: updating only option words and lengths sends
       0xB1C2 where 0x4DC2 is correct. An inserted critical option left the C bit clear.
     - high
     - The update covers every changed 16-bit word, including the Geneve base header and the VNI. 0x0000 is sent as
       0xFFFF. The C bit is the OR of the critical bits of the options sent.
     - model self-check, ``mixed`` (checksums on IPv4 and IPv6, VNI-only rewrite, critical insert)
   * - R5
     - A class write behind a 31-option header lands before that header's 20th class read, and can meet a read on the
       single-port macro. Eight reads in one configuration packet had no buffer.
     - medium
     - Every unit processes packets in arrival order and executes a configuration packet's commands for its own table
       when that packet is its current one. Replies of up to 25 flits leave through the punt buffer.
     - ``config``
   * - R6
     - ``rst_n`` falls after beat 1 of a four-beat header with ``hin_valid`` high. With a synchronous reset ``hin_ready`` is
       still high at that edge and a beat is taken while the logic behind it is reset.
     - high
     - The reset synchroniser's asynchronously asserted output gates ``hin_ready``, ``hout_valid`` and ``punt_valid``
       directly. The whole ``clk`` domain is reset together. A core reset ends BIST as aborted.
     - ``reset``, ``bist``, ``tap``
   * - R7
     - A three-beat, 96-byte IPv4 Geneve header with ``opt_len`` 20 has an option area running to byte 129. No punt rule
       applied, and the window waited for bytes of the next header.
     - medium
     - Punt with reason 2 when the option area runs past the end of the packet. The window completes at ``hin_last``.
     - ``punt`` (malformed cases)
   * - R8
     - Strip, keep, strip, keep over words 0 to 3: with largest-first compaction word 3 meets word 1 at the shift-by-2
       stage and one word is lost.
     - high
     - Superseded by S1: the new option area is assembled option by option in arrival order, so no two kept words can meet.
     - ``mixed`` (every strip mask of eight options), option assembly unit check
   * - R9
     - About 2.2 W/mm2 fed at one point per bump, bumps of one rail 71 um apart and no strap widths: the 2.4% budget could
       not be shown.
     - high
     - Each rail is fed over each bump pad's footprint on the M9 straps, with a dense M8/M9 mesh whose width and pitch
       are derived from the budget before the grid is built.
     - ``signoff`` ir check on the workload, own early estimate
   * - R10
     - ``cells = 100000`` with the size ratio of 1.5 would let a 150,000-cell netlist pass the size check.
     - medium
     - The locked limits hold the specification's 50,000 cells, so the size check bars 75,000. It is open while the
       synthesized netlist has 91,657 cells without buffers and ties.
     - ``signoff`` size check, ``make unit-cells``
   * - S1
     - Options of 4, 1, 1 and 2 words: strip A, keep B, rewrite C to two words, keep D. B moves by 4 and D by 3, so the
       smallest-first network puts D on B at the shift-by-2 stage. A lengthening rewrite makes displacement fall along the
       window, which that network cannot handle.
     - high
     - The rewriter places one option a cycle at a running write pointer through a word rotator, for keeps, strips and
       rewrites of any length.
     - ``mixed`` (the case itself), option assembly unit check
   * - S2
     - A Geneve datagram in two IPv4 fragments: the first is rewritten as a whole tunnel packet and overlaps the second,
       and a later fragment's payload can be parsed as UDP.
     - medium
     - An IPv4 packet with MF set or a nonzero fragment offset is of kind other and passes unchanged.
     - ``mixed`` (fragments)
   * - S3
     - A six-beat, 31-option header, then a configuration packet writing template T, then a header whose tunnel inserts T.
       Reading inserts as soon as the tunnel result arrives fetches the old T.
     - medium
     - Insert and rewrite templates are both read in the rewriter in arrival order, after the configuration packet's
       template writes.
     - ``config``
   * - S4
     - A punted header's message had no room for its 64-bit metadata or for ``hin_empty``.
     - medium
     - The reason word carries ``hin_empty`` and the beat count, and ``hin_meta`` follows it. The longest message is 34
       flits.
     - ``punt``
   * - S5
     - Case analysis on ``scan_en`` in every mode left the scan-enable tree untimed for setup and hold.
     - medium
     - In ``shift`` only scan mode is set by case analysis. ``scan_en`` is free with input delays of 0 and 3.5 ns, so every
       scan-enable and clock-gate test-enable pin is timed.
     - ``shift`` mode timing
   * - S6
     - An unknown VNI with a 140-byte option area: the miss rule forwards it, the overrun rule punts it.
     - medium
     - Codes 1 to 3 punt whatever the tunnel result. On a miss, class results are ignored and codes 4 to 6 are not checked.
     - ``punt`` (each reason with a tunnel miss)
