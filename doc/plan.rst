==============
Tenon-OGW plan
==============

Tenon-OGW terminates and re-originates VXLAN-GPE and Geneve tunnels for one of the eight pipelines of the switch. It
takes packet headers from the ingress parser on the west edge, looks up the tunnel, walks the Geneve options and keeps,
strips, rewrites or inserts them, fixes the outer lengths and checksums, and hands the header to forwarding on the east
edge. Headers that it cannot process, and the replies to configuration reads, leave on the punt port on the south edge.
Everything that you can see at the ports and in the test registers is specified in *Tenon-OGW interface*. This document
describes how the block is built: its units and data flow, its timing in cycles, its clocks and test logic, its
floorplan and the budgets behind them.

The block is one flat level, ``tenon_ogw``, in ASAP7 at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C. Under the top level
there is one module per unit. The option engine (``ogw_option_engine``) groups the four units that work on the option
area: the windows, the walker, the class lookup and the rewriter. Every SRAM, clock gate and synchronizer sits behind a
wrapper.

Units and memories
==================

The flip-flop counts below come from the synthesized netlist of the current RTL, counted by instance path, so each unit
includes its FIFOs and the BIST collars of its macros. The netlist of the 96-byte window has 19,062 flip-flops, 164 clock gates and 12 macros.
46 flip-flops carry no instance path and are not assigned to a unit.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 18

   * - Module
     - Job
     - Flip-flops
     - Macros
   * - ``tenon_ogw``
     - Top level. Gates ``hin_ready``, ``hout_valid`` and ``punt_valid`` with the synchronized reset and holds the two
       buffers that the mode constraints set by case analysis.
     -
     -
   * - ``ogw_input``
     - Takes beats, enforces the four-cycle slot, holds a first beat that cannot start in a skid register, counts the
       packets in flight and allocates header buffer beats.
     - 625
     -
   * - ``ogw_header_buffer``
     - Ring of 64 beats of 256 bits, written in arrival order and released in order.
     - 38
     - 4 x ``fakeregfile_64x64`` (macros 8 to 11)
   * - ``ogw_parser``
     - Parses each packet from the beat stream and queues one token per packet for three readers.
     - 1,169
     -
   * - ``ogw_command_decode``
     - Decodes the opcode, table and way of a configuration beat.
     -
     -
   * - ``ogw_token_fifo``
     - FIFO of eight tokens with independent readers, used by the parser and the tunnel lookup.
     -
     -
   * - ``ogw_tunnel_lookup``
     - Hashes the key for each way, reads the four ways, registers the data, compares, and executes tunnel commands.
     - 1,177
     - 4 x ``fakeram_256x128`` (macros 0 to 3)
   * - ``ogw_option_engine``
     - Groups the window, walker, class lookup and rewriter.
     -
     -
   * - ``ogw_window``
     - Four option windows of 96 bytes in rotation, loaded through a byte rotator.
     - 3,089
     -
   * - ``ogw_walker``
     - Walks one option a cycle and passes a packet token to the rewriter.
     - 166
     -
   * - ``ogw_class_lookup``
     - Hashes each option's class and type, reads both ways, compares, and executes class commands.
     - 388
     - 2 x ``fakeram_256x64`` (macros 4 and 5)
   * - ``ogw_option_queue``
     - Small FIFO between the option engine's units.
     -
     -
   * - ``ogw_rewriter``
     - Places one option a cycle into the new option area, reads templates, holds the three finished-area registers, forms
       the option sums and executes template commands.
     - 4,298
     - 2 x ``fakeram_256x128`` (macros 6 and 7)
   * - ``ogw_carry_save_reduce``
     - End-around-carry adder trees for the one's-complement sums.
     -
     -
   * - ``ogw_output``
     - Fetches beats from the header buffer, realigns the tail, merges the new option area, patches lengths and
       checksums, drives ``hout_*`` and moves punted headers into the punt buffer.
     - 3,928
     -
   * - ``ogw_punt``
     - Punt buffer of eight beats, message queue, serialiser and credit counter.
     - 2,357
     -
   * - ``ogw_config``
     - Stores the commands of the one configuration packet in flight, hands them to the table owners and assembles the
       reply.
     - 1,446
     -
   * - ``ogw_table_init``
     - Clears every table index after a core reset and after each BIST run.
     - 9
     -
   * - ``ogw_bist_controller``
     - March C- sequencer and the run handshake with the TAP.
     - 51
     -
   * - ``ogw_bist_collar``
     - One per macro: pin multiplexers, comparator, fail flag and first failing address.
     -
     -
   * - ``ogw_tap``
     - IEEE 1149.1 TAP with the IDCODE, BYPASS, SCAN and BIST registers.
     - 271
     -
   * - ``ogw_sram_256x128``, ``ogw_sram_256x64``, ``ogw_regfile_64x64``
     - Macro wrappers with the collar. In scan mode they return the registered write data in place of the macro output.
     -
     -
   * - ``ogw_clock_gate``
     - ``ICGx1`` with its test enable on ``scan_en``.
     -
     -
   * - ``ogw_synchronizer``
     - Two-flop synchronizer (scan mode and BIST request on ``clk``, BIST done on ``tck``).
     - 2 each
     -
   * - ``ogw_reset_synchronizer``
     - Asserts the core reset at once and releases it on the second ``clk`` edge.
     - 2
     -

Most of the storage is in four places: the four option windows (4 x 768 bits), the three finished-area registers (3 x
768 bits), the punt buffer (8 x 256 bits) and the output stage's five beat slots (5 x 256 bits).

Data flow
=========

Tokens in arrival order
-----------------------

Every unit handles packets in arrival order and passes one token per packet to the unit behind it, so no unit ever
reorders or searches.

``ogw_input`` takes a first beat only when every unit behind can take a new packet: at least four cycles after the
previous first beat, with an option window free, with fewer than eight packets in flight, outside a table clear and, for
a configuration packet, with no other configuration packet in flight. A first beat that cannot start waits in the skid
register, so ``hin_ready`` depends on registers only. Eight packets of at most eight beats fill the 64-beat ring
exactly, so the ring never overflows. The registered beat stream writes each beat into the header buffer and feeds the
parser, the windows and the configuration store.

The parser writes one token per packet at its last beat into a FIFO of eight with three independent readers: the tunnel
lookup, the walker and the output stage. The tunnel lookup queues one result per packet for two readers, the rewriter
and the output stage. The walker sends the rewriter one packet token and sends the class lookup one item per option of a
walked Geneve header, or a single item for any other packet. The class lookup passes each item on with its action, and
the rewriter passes one option result per packet to the output stage. The output stage releases a packet's header buffer
beats once its last beat has left.

Option windows
--------------

There are four option windows of 96 bytes (``OPTION_WINDOW_BYTES``, see Size), each organised as 24 words of 4 bytes. Every
packet takes the next window in rotation with its first beat, and the rewriter releases the oldest window when the
packet's last slot passes its plan stage. The option area starts at byte 50, 54, 70 or 74, which beat 0 tells. Each
later beat is rotated so that window byte j lands at beat byte j mod 32, and is written into the window through five
clock-gated segments per 32-byte group (60 clock gates in all at 96 bytes). The walker reads the length fields of its window, and
the rewriter reads the oldest window.

The walker steps one option a cycle. It selects the 5-bit length field at the current word offset, adds one plus the
length to the offset, and compares the remaining words with the option end. Each option becomes an item with its key,
offset, size and end. The class lookup hashes the key for each way, reads both ways in the cycle in which it takes the
item, registers the read data next to the macros and compares in the next cycle.

Option placement
----------------

The rewriter builds the new option area one option per cycle at a running write pointer. A kept option is rotated from
its window offset to the write pointer, by whole groups of eight words in the plan stage and by zero to seven words in
the write stage, and written into the area from the pointer upward. A rewritten option is replaced by its template of
one to four words. A stripped option writes nothing. The two insert templates are placed after the last option. Words
that an option writes beyond its own end are overwritten by the next option, and only the first ``N`` words of the area
are sent.

The first plan moved the kept words with a five-stage compaction network that shifted by 1, 2, 4, 8 and 16 words,
smallest first. That network loses a kept word behind a lengthening rewrite. With options of 4, 1, 1 and 2 words, where
A is stripped, B kept, C rewritten to two words and D kept, B moves by 4 and D by 3, and D lands on B at the shift-by-2
stage (case S1 of the *Plan review record*). Placement at a running pointer handles keeps, strips and rewrites of any
length in any order.

A packet that the rewriter builds (a Geneve tunnel hit whose option area fits the window and the packet) takes at least
four slots, one per option and bubbles up to four, so that both insert sums reach the template sum before the new area's
sum is formed. Rewrite templates are read from copy 0 in the option's own slot, and insert templates from copy 1 in the
second and third slots. The two identical copies therefore give two template reads a cycle.

The rewriter also forms the one's-complement sums that the UDP checksum update needs: the sum of the old option area in
the packet's first slot, and the sum of the new area from the kept words and the templates. Both pass through one
carry-save tree over the window. The output stage adds the header words.

Finished areas
--------------

The rewriter writes the new area into one of three finished-area registers as wide as the window (768 bits at 96 bytes), taken in turn by each Geneve
tunnel hit, with each word behind its own clock gate. The output stage reads the area while it merges the packet's beats
and releases it in the cycle of the last beat that reads it. The rewriter may take an area again in its release cycle,
because its first write to the area comes three cycles after it starts. A Geneve tunnel hit waits at the rewriter while
the next area is still held.

An area is held for about 12 cycles, from the rewriter's start to the output's last read. Two areas would carry one
header every 6 to 7 cycles (the first build measured 6.93 in ``workload``), so three are needed for one header every 4
cycles. The figure has no margin: one more cycle of area life measured 4.25.

Output realignment
------------------

The output stage fetches one beat a cycle from the header buffer into five beat slots. For a Geneve header the head
beats but the last are read as soon as its token arrives, and the rest once the tunnel result is known. Other packets
are read at once. On a Geneve hit the beats that hold nothing but old options are left out, so the tail beats follow the
head beats. A sequencer then issues one outgoing beat a cycle through three stages:

1. The command stage picks the slots and the area chunks that the beat needs.
2. The merge stage takes the head bytes (at most 22 bytes of a beat, since the option area starts at byte 50 to 74), the
   new option bytes from two neighbouring 32-byte chunks of the finished area, and the tail bytes, shifted by the option
   delta in steps of 4 bytes across two neighbouring slots.
3. The patch stage writes the IP length, the IPv4 header checksum, the UDP length and checksum, the Geneve word with
   ``opt_len`` and the C bit, and the VNI.

The output register has a skid register beside it. The output register takes its enable in the data path, so
``hout_ready`` reaches no clock gate and the header-out ports come straight from flip-flops. The skid register loads
every forwarded beat that arrives while the output register is full, before ``hout_ready`` tells whether it is needed,
so its clock gate enable depends on registers and the patch stage's valid only. Both keep the port's input budget away
from the early clock of the gates.

Punt buffer
-----------

A punted header is not forwarded, so the header buffer's read port is free during its own slot. The output stage claims
the punt buffer, reads the beats that it had left out straight into it, and passes the head beats into it through the
beat pipeline without a patch. The punt buffer holds eight beats of 256 bits, each behind its own clock gate. The
serialiser sends the reason word, the metadata and then the beats, one 64-bit flit a cycle while it holds a credit. A
message queue of two entries keeps punted headers and configuration replies in arrival order. The output stage waits at
a second punted header until the first has been sent from the punt buffer.

Configuration
-------------

A configuration packet takes a slot like a header and is consumed. The configuration store keeps the commands of the one
configuration packet in flight and hands them to the table owners in beat order, the tunnel table first. Each owner
executes the commands for its own table when the configuration packet is its current token.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Table
     - Owner
     - Executes its commands when
   * - Tunnel
     - ``ogw_tunnel_lookup``
     - the packet's parse token is current, one command a cycle, after which the token passes.
   * - Class
     - ``ogw_class_lookup``
     - the packet's item is current. Items behind it wait.
   * - Template
     - ``ogw_rewriter``
     - the slots of every packet ahead have left the template, plan and write stages. A write goes to both copies.

Packets ahead of a configuration packet have therefore made every read of an entry before it is written, packets behind
it read the new entry, and a write never meets a read on a single-port macro. Reads return two or three cycles after
their command into the store, which offers the reply to the punt port after the last command.

Throughput and latency
======================

Cycle table
-----------

The table follows the header that the testbench uses for its latency figure: four beats, IPv6 with a VLAN tag, four
options that are all rewritten, and a tunnel entry with two inserts. Cycle 0 is the cycle in which the first beat is
taken. An IPv4 header takes the same cycles. Only the number of head beats fetched before the tunnel result differs.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Unit
     - Event
   * - 0 to 3
     - input
     - Beats 0 to 3 are taken at the port.
   * - 1 to 4
     - input, header buffer
     - Each beat is on the registered beat stream and written into the header buffer.
   * - 1
     - window
     - Beat 0 takes the next window and gives the option start.
   * - 2 to 4
     - window
     - Beats 1 to 3 are rotated into the window.
   * - 4
     - parser
     - The last beat is parsed and the token is written.
   * - 5
     - parser, walker, tunnel lookup
     - The token reaches its three readers and the window is complete. The walker starts with option 0 and the tunnel
       lookup takes the key.
   * - 5 to 8
     - walker
     - One option a cycle. The items reach the class lookup in cycles 6 to 9.
   * - 6
     - tunnel lookup
     - The four ways are read from addresses registered next to the macros.
   * - 6 and 7
     - output
     - Beats 0 and 1 are fetched from the header buffer, the head beats that need no tunnel result.
   * - 6 to 9
     - class lookup
     - Both ways are read for options 0 to 3.
   * - 7
     - tunnel lookup
     - The way data is registered.
   * - 8
     - tunnel lookup
     - The ways are compared and the result is queued.
   * - 9 to 12
     - class lookup
     - The actions of options 0 to 3 reach the rewriter.
   * - 9 to 12
     - rewriter
     - One slot a cycle. The rewrite templates are read from copy 0 in each slot, the insert templates from copy 1 in
       cycles 10 and 11.
   * - 10
     - output
     - The fetch plan is made from the tunnel result and the remaining beats are read.
   * - 11 to 14
     - rewriter
     - The plan stage sets the write pointer and rotates by groups of eight words. The old area's sum starts in
       cycle 11.
   * - 12 to 15
     - rewriter
     - The write stage rotates by single words and writes the area. The inserts are placed in cycle 15.
   * - 14
     - rewriter
     - The window is released.
   * - 16
     - output
     - The option result arrives and the output stage takes it.
   * - 17
     - output
     - Command stage of beat 0. The length and checksum values are stepped alongside.
   * - 18
     - output
     - Merge stage of beat 0.
   * - 19
     - output
     - Patch stage of beat 0, into the output register.
   * - 20
     - port
     - ``hout_valid`` rises with beat 0. Beats 1 to 3 follow in cycles 21 to 23.

The specification allows 24 cycles, and the testbench measures 20.

Throughput
----------

A header costs ``max(4, beats in, beats out, options)`` cycles. A configuration packet starts only once every earlier
configuration packet has executed its commands and taken its turn on the punt port, so back-to-back configuration
packets run far slower. The input takes one beat a cycle in a slot of at least
four cycles, the walker and the class lookup take one option a cycle, the rewriter issues one slot a cycle with at least
four slots for a built packet, and the output stage sends one beat a cycle. The sign-off function checks
(``make signoff-function``) on the current RTL measure:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Figure
     - Run
     - Specification
     - Measured
   * - ``packet_cycles``
     - ``workload``, back-to-back four-beat, four-option headers
     - at most 4.0
     - 4.000
   * - ``slot_ratio``
     - ``long``, five to eight beats or up to as many options as the window holds (23 at 96 bytes)
     - at most 1.0
     - 0.8766
   * - ``latency_cycles``
     - ``workload``, lone header
     - at most 24
     - 20

The throughput meets the specification with no margin in ``workload``. The three finished-area registers set the rate
(see Finished areas). The option windows do not limit it. Each is held from cycle 1 to cycle 14 and can take a new first
beat in cycle 15, so four of them carry one header every 3.75 cycles.

Clocks, resets and modes
========================

Clocks
------

There are two clocks and no generated or divided clocks. ``clk`` runs everything but the TAP, at 0.943 ns in every mode
except scan shift, where the tester drives it at 8 ns. ``tck`` runs the TAP at 20 ns and is asynchronous to ``clk``.
Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in every mode. Cells and nets are derated by 5%
early and late, and the SRAM macros by 10% because their views are typical only. The 174 clock gates are ``ICGx1`` cells
with the test enable on ``scan_en``, so every gated register shifts.

Clock tree
----------

The ``clk`` tree uses ``BUFx12`` in LVT, the flip-flops' own flavour, at every level, so that the delay per level
stays even. The tree builder estimates the tree's wires on M5, where the tree mostly runs, because the platform's clock
estimate of 51 ohm/um is near M2's and M5 has 19 ohm/um. The inner nets of the tree route on M4 to M7. The leaf nets
route on M2 to M4 like signal nets.

Each leaf of a gated tree is capped at 7 sinks. Below a clock gate with 200 sinks or fewer the builder splits the net
by count alone, down to 15 sinks a leaf, and such leaves spread over 20 to 50 um. Runs ``route-11`` and ``route-12``
saw clock slews of up to 122 ps at the typical corner on them, where the sign-off's clock check allows 60 ps. With a
cap the builder splits each level exactly in half, so a leaf of a gate whose sinks sit in separate groups can take
sinks from two groups 40 um apart. A cap of 10 left the command gate and the template bypass gate with leaves of 7 and
8 sinks that routed 95 to 113 um and reached 77 ps in run ``route-16``. A cap of 7 takes those gates one level deeper,
to 3 or 4 sinks a leaf, and leaves the register tree as it is. The cap is lifted once the tree is built, so that
repair sees no fanout limit.

The macros' clock pins are taken off their nets while the tree is built, so that the macros get no tree of their own.
Each macro then joins the register tree through a buffer of its own beside its clock pin, driven by the net that
drives the nearest register leaf buffer. The macro is thus as deep in the tree as the registers around it, and its
25 fF clock pin stays off the registers' leaf nets. After the tree the scan chains are reordered by clock leaf (see
Scan).

Modes
-----

Each mode has its own constraint file. The case-analysis points are the output of the buffer after the scan mode
synchronizer (``u_scan_mode_buffer``), the ``scan_en`` port and the output of the buffer that carries the BIST selection
to every collar (``u_bist_active_buffer``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 14 12 14 28

   * - Mode
     - ``clk``
     - ``tck``
     - Scan mode
     - ``scan_en``
     - BIST active
     - Port delays
   * - ``func``
     - 0.943 ns
     - 20 ns
     - 0
     - 0
     - 0
     - Interface budgets. ``scan_in`` held at 0, ``scan_out`` untimed.
   * - ``shift``
     - 8 ns
     - 20 ns
     - 1
     - free
     - free
     - 3.5 ns on every core pin.
   * - ``capture``
     - 0.943 ns
     - 20 ns
     - 1
     - 0
     - free
     - As in ``func``.
   * - ``bist``
     - 0.943 ns
     - 20 ns
     - 0
     - 0
     - 1
     - As in ``func``.
   * - ``jtag``
     - 0.943 ns
     - 20 ns
     - 0
     - 0
     - free
     - As in ``func``.

In ``shift`` only the scan mode is set. Held at 1, ``scan_en`` would leave its own tree to every scan enable pin
untimed, and an ``ICGx1`` whose test enable is held at 1 passes no rising edge in the timer, so every gated register
would go untimed too. In ``capture`` and ``jtag`` the BIST selection stays free, because a capture pattern can load any
state into the BIST controller and the TAP's crossings are timed with a run both starting and ending.

Timing repair
-------------

The flow repairs timing after the clock tree, at global route and on the routed design, and the sign-off then times
each mode from its own constraint file. The flow's own analysis holds scan mode at 0 on ``u_scan_mode_buffer``, or at
1 on the inputs that scan mode selects. It never holds scan mode at 1 on the buffer. Each bypass register's clock gate
(see Scan) takes scan mode or the write strobe on its enable, and OpenSTA passes no clock edge through an ICG whose
enable is held at 1, so the bypass registers and every path from them would go untimed in the flow while the sign-off
times them. With scan mode at 1 the enables of the four bypass clock gates are therefore left free, and the write
strobe toggles them. The flow stops if any clock gate then passes no clock edge.

After the tree the flow frees ``scan_en``, ``scan_in`` and the BIST selection for every later repair, so that it also
sees the paths that only the test modes time. Scan mode is freed for one design repair, because held constant its two
nets of 784 and 1,520 pins would never be buffered. Setup is then repaired in the functional mode and with scan mode
at 1, and hold in the same two settings with the HB delay cells.

At global route the flow repairs slew with scan mode free and aims 25% under the limit. A held scan mode keeps the
repair off the SRAM wrappers' bypass terms, and the detailed route of run ``route-16`` raised their slew by up to 38%
over the global route's estimate (*Runs*, route-17). Hold is then repaired with scan mode at 1 and at 0. Each repair is
followed by an incremental global route that starts after it, as the stage's own script does.

The routed repair chooses its changes on the extracted route and only swaps a cell to another threshold voltage flavour
(R, L or SL) of the same outline and pins, so that no wire moves. It first balances the clock. The driver of each
register, clock gate or macro clock pin over 58 ps of slew at the slow corner moves one flavour faster. Then, round by
round, the nearest of the three clock cells above each port register that is clocked more than 35 ps after or before
the mean clock arrival moves one flavour faster or slower. It measures arrivals as the port budgets do, midway between
early and late. The sign-off holds port registers to 47.15 ps of the mean, and the tree builder left the output
registers of run ``route-18`` 54.4 ps late (*Runs*, route-19). The repair then swaps the cells of failing paths one flavour faster
for setup, the driver of each pin over its slew limit one flavour faster, and the cells of failing paths one flavour
slower for hold, with setup and hold repaired in both scan mode values. A swap is put back when it leaves a path
failing the other way, or when it slows the driver of a pin over its slew limit. The swaps are applied in a session of
their own to the routed database, which is never extracted, so that the detailed router's patches stay (*Runs*,
route-16). The final stage then runs the final report with extraction and writes the GDS.

A change to the RTL after layout is brought in by a functional ECO, so that the frozen design's RTL, bench and flow
scripts stay as they are and the base flow still rebuilds its routed database. The ECO's RTL and bench changes are
patches in ``eco/``, which ``make eco-source`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/source``.
``make functional-eco`` resynthesizes the copy's RTL for the sign-off's equivalence check, edits the base run's
detailed route by ``eco/functional_eco.tcl``, reroutes the nets that it touched, and runs the routed repair and the
final stage into the flow variant ``eco``. The new logic must equal the resynthesized netlist's for every value of the
registers that it reads, not only for the states that the design reaches, since the equivalence check compares it so,
and the stage compares it before the route. The router runs on the edited database with the tree's non-default
spacing rules cleared, so that its passes after the first work only where a rule is broken (*Runs*, route-21). The ECO
has a sign-off configuration of its own, ``signoff/tenon_ogw_eco.toml``, with the same limits, the patched sources,
the cells that the ECO may change against the base route, and the ECO's size as goals.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Signal
     - Direction
     - Scheme
     - Bound
   * - BIST run request
     - ``tck`` to ``clk``
     - Two-flop synchronizer in the BIST controller.
     - 0.943 ns maximum delay, hold cut
   * - Macro mask
     - ``tck`` to ``clk``
     - Set with the request and held by the TAP until done. The controller samples it after the synchronized request.
     - 0.943 ns, hold cut
   * - Scan mode
     - ``tck`` to ``clk``
     - Two-flop synchronizer ahead of the case-analysis buffer. Static during test.
     - 0.943 ns, hold cut
   * - BIST done
     - ``clk`` to ``tck``
     - Two-flop synchronizer in the TAP.
     - 0.943 ns, hold cut
   * - BIST status
     - ``clk`` to ``tck``
     - Aborted, fail and first failing addresses are stable from before done rises until the TAP drops the request.
       The TAP takes them once done has crossed.
     - 0.943 ns, hold cut
   * - ``rst_n``
     - pin to ``clk``
     - Reset synchronizer, asserted at once and released on the second ``clk`` edge.
     - 0.943 ns from the pin, hold cut

The bound of one core period keeps the two stages of each synchronizer within a cycle of each other, and leaves the
sampled mask and status settled at least a cycle before they are used.

Resets
------

The effect of each reset at the ports is given in *Tenon-OGW interface*, section Resets. Inside the block they act as
follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Inside the block
   * - ``rst_n`` alone
     - The synchronizer's output falls at once and gates ``hin_ready``, ``hout_valid`` and ``punt_valid`` low directly.
       Every control register of the ``clk`` domain takes its reset value on the next ``clk`` edge, so every pointer,
       queue and valid bit is cleared and every packet in flight is dropped. Data registers keep stale values that no
       valid bit points to. The credit counter returns to 16. The release comes on the second ``clk`` edge after
       ``rst_n`` rises. ``ogw_table_init`` then clears every table index in 256 cycles while the input stays closed.
       A BIST controller that still sees the TAP's request reports the run as aborted after the clear. The TAP keeps
       its state.
   * - ``trst_n`` alone
     - The TAP goes to Test-Logic-Reset asynchronously. The IR selects IDCODE, scan mode falls and reaches the core
       through its synchronizer, and the BIST request and status clear. A BIST controller that was running then starts a
       table clear, opens the input when it ends and returns to idle. One that was still draining first waits until
       every packet taken before the start has left, then clears the tables in the same way. If a new start has reached
       the controller by the end of that clear, the input stays closed and the new run follows. If that start is
       stopped in turn, the input opens on the next edge when the stop reaches the controller before the new run's
       drain begins, and after one more table clear otherwise. The ``clk`` pipeline is not otherwise affected.

In the ``bist`` run of the testbench, after a core reset during BIST, ``hin_ready`` rises on the 260th ``clk`` edge
after the release.

Test
====

Scan
----

Synthesis maps every register to a plain flip-flop. At the end of the floorplan stage each ``DFFHQN`` or ``DFFLQN``
flip-flop is rebuilt, under its own name, as the ``SDFH`` or ``SDFL`` of the same drive with its scan enable on
``scan_en``. In the frozen RTL's netlist 18,821 flip-flops are swapped.

After global placement the scan flip-flops are stitched in placement order into sixteen chains. The core is cut west to
east into sixteen columns of equal flip-flop count, one per chain, and each column is walked up and down in an even
number of lanes about 3 um wide, so that every chain starts and ends near its own pins on the south edge. Each chain has
a buffer at ``scan_in`` and at ``scan_out``. ``SDFH`` has only an inverting output, so every stage of a chain inverts.
A ``DLLx1`` lockup latch (``DHLx1`` after a falling-edge flip-flop) goes wherever a chain changes clock root or edge.
Every chain flip-flop is on the rising edge of ``clk``, through buffers and clock gates only, so none is needed. The
placement of the frozen RTL (run ``place-7``) gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Placement run
   * - Flip-flops on the chains
     -
     - 18,821
   * - Chain length
     - within 2%
     - 1,176 to 1,177
   * - Lockup latches
     -
     - 0
   * - Scan wiring, flip-flop to flip-flop
     -
     - 28,241 um
   * - Scan wiring against the half-perimeter wirelength after detailed placement (736,461 um)
     - under 5% of routed wirelength
     - 3.8%, an estimate

After the clock tree each chain is reordered by clock leaf, so that the flip-flops of one leaf net follow each other.
In placement order neighbours often sat on different leaves, and the skew between leaves took about 5,400 hold delay
cells on the scan inputs in run ``route-11`` (*Runs*, route-12). The reorder keeps each chain's members, its first and
last flip-flop and its ports, so the chain lengths stay as stitched. It walks from the first flip-flop to the nearest
one left, and counts a change of leaf as 5 um of scan wire. It handles no lockup latch and stops the flow on a chain
that holds one.

The TAP (271 flip-flops), the reset synchronizer (2) and the scan mode synchronizer (2) stay off the chains. The TAP
and the scan mode synchronizer hold the scan mode during test, so they must not shift. The reset synchronizer has an
asynchronous reset, like 137 of the TAP's flip-flops, and the kit has no scan flip-flop with one.

In scan mode the SRAM wrappers return their write data in place of the macro output, so that no unknown value is
captured. A bypass register holds the write data of the cycle before, so the wrapper answers one cycle after a request
like the macro. The register keeps the logic ahead of the write data out of the read paths, which the capture mode
times at speed. Macros on the same write data share one register, since in scan mode they all return the same value:
one for the four tunnel ways, one for the two class ways, one for the two template copies and one for the header
buffer's four banks, 576 flip-flops in all. Its clock gate opens in scan mode and on writes, so that the register stays
clocked, and timed, in the functional mode too. You enter scan mode through the TAP's SCAN register. The scan mode passes a two-flop synchronizer on ``clk``,
so ``clk`` must run for at least two cycles after the update before you shift.

The specification's limit on scan wiring counts the routed signal wirelength, so the figure above is only an estimate.
The reorder by clock leaf lengthens the scan wiring, in run ``route-14`` from 28,801 to 41,202 um flop to flop
(*Runs*, route-14). The routed figure is given in Cell mix and scan wiring.

BIST
----

``ogw_bist_controller`` runs March C- on the selected macros in parallel. The elements are up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0 and up r0, which is 10 operations per address and 2,560 cycles for 256 addresses. The 64-word
header buffer banks skip addresses 64 and up within the same sequence. The controller registers each operation and
broadcasts it through the BIST buffer to the twelve collars. A selected collar drives its macro's pins, registers
whether the read data differs from all ones or all zeros in the next cycle, and keeps a fail flag and the first failing
address, a cycle after that, until the next start.

The run handshake with the TAP is a four-phase exchange across the two crossings:

1. The TAP raises the request with the macro mask when bit 0 of the BIST register is updated to 1 and no run is in
   progress.
2. The controller, once the request has crossed, takes the mask, closes the input, waits until the pipeline is empty,
   runs the March and clears the tables (256 cycles).
3. The controller raises done. The TAP takes the status once done has crossed and drops the request.
4. The controller drops done and returns to idle.

A request that falls early, after a TAP reset, stops the run and starts the table clear. A core reset during a run ends
it as aborted. In the ``bist`` and ``bist_fault`` runs the testbench measures 5,483 and 5,737 ``clk`` cycles from the
start to done as read through the TAP, against a limit of 50,000.

TAP
---

``ogw_tap`` follows IEEE 1149.1 with a 4-bit instruction register that captures 0101. One 128-bit shift register serves
every data register, and ``tdo`` changes on the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. The
instructions, the IDCODE value and the layout of the BIST register are given in *Tenon-OGW interface*, section Test
access port.

Floorplan
=========

Size
----

The option window depth is the sizing parameter. ``OPTION_WINDOW_BYTES`` sets the depth of the four option windows and
the three finished areas to 96, 128 or 160 bytes (24, 32 or 40 words), and you choose it with ``WINDOW_BYTES`` on the make
command line, which passes it to the testbench and to synthesis as the define ``OGW_OPTION_WINDOW_BYTES``. Any other value
stops elaboration. The depth sets the two punt limits that compare with the window, the width of the walker's length
field select, the number of eight-word groups in the rewriter's coarse rotation, the number of partial sums after the
first three adder levels, and the number of 32-byte chunks that the output stage selects from an area. Throughput and
latency do not depend on it.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, macros included
     - Area (um2)
     - Flip-flops
   * - 96 bytes
     - 97,972
     - 24,018
     - 19,062
   * - 128 bytes
     - 109,965
     - 25,664
     - 21,188
   * - 160 bytes
     - 124,826
     - 27,596
     - 23,332

Each 32 bytes of window add about 2,100 flip-flops and 12,000 to 15,000 cells. The header buffer, the tables, the
configuration store and the output stage do not change with the depth, so no depth brings the block near the estimate
of about 50,000 cells. The design uses 96 bytes, the depth nearest the estimate.

``make synth`` on the frozen RTL gives 98,573 cells (12 of them macros) and 24,086 um2, of which 5,581 um2 are
sequential in 19,096 flip-flops. The size check bars 1.5 times the specification's estimate, 75,000 cells without
buffers and ties, so it stays open. The current RTL maps to 91,657 such cells.

The floorplan stage counts 25,687 um2 with the macros and with the 1,382 um2 that the scan flip-flops add. The macros
take 10,768 um2 (six 16.72 x 84 um, two 16.72 x 42 um and four 8.36 x 28 um). The outline follows from 53% utilization
over the core less the 900 um2 keep-out, at 1.5:1:

.. code-block:: text

   core area  = 25,687 / 0.53 + 900        = 49,366 um2
   core width = sqrt(1.5 x 49,366)         = 272.1 um

The height is rounded to a multiple of 2.16 um, which is both a multiple of the 0.27 um row and of the 0.048 um M4
pitch, so that macros flush with the north edge have their pins on track. The width is then rounded to the 0.054 um
site.

RTL freeze
----------

The RTL is frozen at the commit that introduced the two-entry output queue. The outline is fixed with it, and
``FLOORPLAN_CORE_WIDTH`` in the flow settings holds the width. A later RTL change needs a reason from a report, a review
or a failing test, and you then measure the area again before you change the outline.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Frozen
   * - Cells after placement, macros apart
     - about 50,000
     - 102,377
   * - Cell area after placement
     - about 20,600 um2
     - 25,751 um2 (14,983 um2 of standard cells and 10,768 um2 of macros)
   * - Core
     - 244 x 163 um
     - 272.16 x 181.44 um (49,381 um2), 1.5:1
   * - Die, with a 2.16 um margin
     -
     - 276.48 x 185.76 um
   * - die_area_um2
     -
     - 51,360
   * - Utilization, core less keep-out
     - 53%
     - 53.12% after placement

The placement figures come from run ``place-7``. The 53% covers the placed cells with their scan flip-flops. The clock
tree and timing repair come on top of it.

Two changes have been made since the freeze. The first, for a setup miss of 41.0 ps on the header outputs at the
global route of ``place-7``, is commit ``087afd0``, which drives header out from flip-flops again. It adds 402
synthesized cells and fits the frozen outline, with 102,402 placed cells, 25,760 um2 of cells and macros and 53.13% of
the core less the keep-out (run ``place-8``). The second, for a ``capture`` setup miss of 211.3 ps through the SRAM
wrappers' combinational scan bypass in run ``route-11``, is commit ``faf78d0``, which registers the bypass with one
register for each shared write data bus (see Scan). It also fits the frozen outline, at 53.26% of the core less the
keep-out after placement (run ``route-16``).

Keep-out
--------

The 30 x 30 um keep-out for the process monitor is centred on the core's vertical centre line and a third down from the
north edge of the core, from (123.24, 108.12) to (153.24, 138.12) um. It carries a placement blockage and M1 to M4
routing obstructions, and the 112 rows that cross it are cut into a west and an east part, so that no cell or rail lies
in it.

Macros
------

The macros fill an 84 um band along the north edge, from y = 99.60 um up, and the keep-out lies inside that band
between the west and east groups. Only class way 1 reaches 2.16 um below the band, for the reason given below. Every macro has a 1 um halo. In R0 a macro's pins are on its west side.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 22 20

   * - Macro
     - Instance
     - Orient
     - Lower left (um)
     - Pins face
   * - 0
     - ``u_tunnel_lookup.u_way_0.u_macro``
     - MY
     - (2.160, 99.600)
     - east, way 1
   * - 1
     - ``u_tunnel_lookup.u_way_1.u_macro``
     - R0
     - (28.896, 99.600)
     - west, way 0
   * - 2
     - ``u_tunnel_lookup.u_way_2.u_macro``
     - MY
     - (45.648, 99.600)
     - east, way 3
   * - 3
     - ``u_tunnel_lookup.u_way_3.u_macro``
     - R0
     - (72.384, 99.600)
     - west, way 2
   * - 4
     - ``u_option_engine.u_class_lookup.u_way_0.u_macro``
     - R0
     - (163.248, 141.600)
     - west, keep-out
   * - 5
     - ``u_option_engine.u_class_lookup.u_way_1.u_macro``
     - R0
     - (163.248, 97.440)
     - west, keep-out
   * - 6
     - ``u_option_engine.u_rewriter.u_copy_0.u_macro``
     - MY
     - (180.000, 99.600)
     - east, copy 1
   * - 7
     - ``u_option_engine.u_rewriter.u_copy_1.u_macro``
     - R0
     - (206.736, 99.600)
     - west, copy 0
   * - 8
     - ``u_header_buffer.u_bank_0.u_macro``
     - MY
     - (111.552, 36.912)
     - east, bank 1
   * - 9
     - ``u_header_buffer.u_bank_1.u_macro``
     - R0
     - (129.936, 36.912)
     - west, bank 0
   * - 10
     - ``u_header_buffer.u_bank_2.u_macro``
     - MY
     - (138.336, 36.912)
     - east, bank 3
   * - 11
     - ``u_header_buffer.u_bank_3.u_macro``
     - R0
     - (156.720, 36.912)
     - west, bank 2

The placement follows the data flow:

- The tunnel ways sit at the west end of the band, near the parser and the input, as two mirrored pairs. The pins of
  each pair face a shared 10 um channel, so that the 4 x 128 bits of read data reach their registers and the way
  compare over a short distance.
- The class ways are stacked just east of the keep-out, with their pins facing it across a 10 um channel, above the
  walker and the windows. Way 1 stands 2.16 um below way 0, so that way 0's lowest read data pin, 0.048 um above its
  bottom edge, can be reached on M4. With the two abutting, that pin left the last spacing marker of run ``route-15``.
- The template copies sit east of the class ways as a mirrored pair around a 10 um channel, above the rewriter.
- The header buffer banks sit in the middle of the south band, between the input stage in the west and the output stage
  in the east, as two mirrored pairs around 10 um channels.

The main header path runs west to east through the south band, 101.76 um tall, below the macros and the keep-out. The
band keeps 37 um free between the tunnel ways and the keep-out and 54 um east of the template copies.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - Interface
     - Edge
     - Layer
     - Placement
   * - Header in, 328 pins
     - west
     - M4
     - Spread evenly from y = 2.66 to 98.60 um, over the south band.
   * - Header out, 328 pins
     - east
     - M4
     - As header in.
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - M5
     - At the centre (x = 138.24 um), ``rst_n`` 2.4 um east and ``scan_en`` 2.4 um west of ``clk``.
   * - Scan chains
     - south
     - M5
     - ``scan_in[k]`` and ``scan_out[k]`` 1.92 um apart at the centre of chain k's column, on a 17.01 um pitch.
   * - TAP
     - south
     - M5
     - From 30 to 25 um west of the centre.
   * - Punt, 67 pins
     - south
     - M5
     - From 5 to 35 um east of the centre.

Routing layers
--------------

Signals route on M2 to M7, with the cells' own pins on M1. The inner nets of the clock tree route on M4 to M7, and its
leaf nets route like signal nets (see Clock tree). The supply uses the M1 and M2 rails and the M8 and M9 mesh. M3 to M7
carry nothing of the supply but via stacks.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Layer
     - Direction
     - Shapes
   * - M1, M2
     - horizontal
     - Rails on every row, 0.018 um wide, joined by one V1 cut every 1.08 um.
   * - M8
     - horizontal
     - Straps 0.23 um wide over every rail, each of its rail's net, so every 0.54 um for each net. Bridges join the
       stack pads near a strap to the strap of their own net.
   * - M9
     - vertical
     - Straps 2.0 um wide, every 6.0 um for each net, VDD and VSS alternating 3.0 um apart. They are the block's supply
       pins.
   * - Stacks
     -
     - From the M2 rails to every second M9 strap of the same net, alternating rail by rail (two columns of cuts). From
       the M8 straps to M9 (2 x 10 cuts where no rail stack is centred). From the macros' M4 supply pins to M9, and in
       the header buffer macros also from the M8 straps to the M4 supply pins. No M7 pad holds more than six cuts.

An M8 strap that covered a rail of the other net would cut that rail off from its M9 stacks, so each M8 strap follows a
rail of its own net. At 0.23 um it keeps the 0.04 um M8 spacing to the next strap and clears the other net's stack pads
on the next rail by 0.115 um, so it runs unbroken from one M9 strap of its net to the next. The first grid drew 0.4 um
straps every 2.7 um, which the other net's stacks cut into pieces of about 5 um. M9 straps were then joined only
through the rails, and run ``route-8`` measured 19.6% on VDD (*Runs*, route-8). With the M8 straps, run ``route-11``
measured 2.55% on VDD and 3.84% on VSS, worst at the header buffer macros (*Runs*, route-11). Both figures are
estimates, since the macros' power is the specification's.

The M9 straps are 2.0 um wide, the widest that their centres allow. M9 of 1.0 um or wider needs 1.0 um to a neighbour
that runs beside it for 1.8 um or more, and the straps of the two nets are 3.0 um apart from centre to centre. At
2.0 um the M9 sheet resistance is 1.2 ohm/sq, against 2.0 ohm/sq at the earlier 1.2 um. The widths and pitches are
derived in the IR budget below.

Each rail has a stack under every second M9 strap of its net, and the next rail of the net takes the other straps, so
every strap still feeds every second rail of its net. With a stack under every strap of every rail, the stack columns of
run ``route-11`` carried a quarter of the router's violations inside its workers (*Detailed router: where and how
much*). Each piece of a rail between macros or beside the keep-out also keeps its first and last stack, since its end
would otherwise hang up to 12 um from the nearest stack, and a piece that would keep no stack keeps all of them. About
60% of the rail stacks remain.

The M1 and M2 rails of a row are joined by one V1 cut every 1.08 um (20 sites). The kit's default fills their whole
overlap with cuts at the minimum pitch, over 4 million cuts in this core, and the detailed router keeps every fixed
shape near the area that a worker routes. On the global route of run ``route-12``, the first pass held 30.1 GB at 30%
of the die with those cuts and 18.9 GB without them, at the same speed and with the same faults (*Runs*, route-13).
With a cut every 1.08 um, a rail's M1 reaches its M2 within 0.54 um, which adds about 0.01 mV to the rail drop.

Each header buffer macro is 8.36 um wide, so one or two M9 straps of each net cross it. Its M4 supply pins, 8.2 um
long, would take the macro's current through the stacks under those straps alone. The grid therefore drops a stack
from the M8 strap of the pin's own net wherever one runs over the pin, every 1.3 um between the stacks from M9. The
four macros get 217 such stacks on 56 of their supply pins.

The via arrays of a macro stack fill the whole overlap of the M4 pin and the M9 strap, so on a 2.0 um strap their V6
and V7 arrays draw M7 pads 1.97 um wide. M7 is a vertical layer, and the kit allows it at most 0.64 um across. The
grid therefore splits every supply via whose M7 pad is wider than that into groups of at most six cuts, as even as the
count allows, each with an M7 pad of its own. Six cuts at the 0.114 um pitch make a 0.602 um pad, and the pads of two
groups stay 0.082 um apart. Every cut is kept, and the V6 and V7 groups over the same cuts join through their pads.
Each group is a via of its own, centred on its cuts, because the grid's connectivity check joins a via's layers only
at the via's origin. The eleven V6 and V7 cuts of a header buffer stack share two M7 pads, of six and five cuts.

A macro stack's M8 pad lies at its M4 pin, on a 1.536 um pitch that does not follow the 0.54 um pitch of the M8
straps. A pad that stands 0.025 um out of a strap of its own net leaves edges shorter than the kit's 0.04 um minimum
length of M8, and one that lies 0.021 um off the strap leaves a gap under the 0.04 um M8 spacing. An M8 bridge over the
pad's width therefore joins each stack pad near a strap of its own net to that strap, from inside the strap to 0.04 um
out of it or to the pad's far side. The other net's strap is cut around the bridge with 0.12 um to spare on each
side, where any of the other net's M8 shapes within 0.05 um of the strap's edges cuts it. The bridge's sides are 60 to 80 nm long where it reaches into the cut, and the strap's end is 0.23 um long, so
the kit asks 60 nm (M8.S.4) and 120 nm (M8.S.6) between them. Run ``route-17`` cut with 0.05 um and broke M8.S.4.

The floorplan stage checks the supply shapes of both nets after the grid is built. It stops on an M7 run wider than
0.64 um, an M8 edge shorter than 0.04 um, two facing M8 edges, of either net, closer than 0.04 um, or two facing M8
edges closer than the kit's M8.S.4, M8.S.5 or M8.S.6 spacing for the length of either edge. The sign-off's DRC of run
``route-16`` found the first three faults at the supply stacks (*Runs*, route-16).

Runs up to ``route-12`` used the earlier grid, with 1.2 um M9 straps, no extra stacks in the header buffer macros and
the earlier bumps below. Run ``route-11`` had a rail stack under every strap, and ``route-12`` kept every second one
without the end stacks. Run ``route-16`` was the first run of the 2.0 um M9 grid to reach GDS and the sign-off, whose
drop is given in IR drop under Budgets. Run ``route-17`` is the first with the split M7 pads and the M8 bridges, and its
figures are not yet in.

Bumps
-----

The bumps are on a 50 um checkerboard of 25 um pads, VDD and VSS alternating, so bumps of one rail are 71 um apart. The
grid is anchored with a VDD bump at the centre of the core's width, half a pitch north of the middle of the macro band.
Twenty bumps fit the die, ten of each rail, in rows at y = 16.60, 66.60, 116.60 and 166.60 um and columns at x = 38.24
to 238.24 um. Two rows lie over the macro band. In the column at the core's centre, a VDD bump sits just north of the
header buffer macros and a VSS bump just south of them. Each pad has four or five M9 straps of its own net under it. The
IR analysis feeds each rail over each pad's footprint, at points every 2.5 um along every strap under the pad, never at
a single point.

Runs up to ``route-12`` anchored the checkerboard at the middle of the macro band, with fifteen bumps in rows at
y = 41.60, 91.60 and 141.60 um. That put a VDD bump over header buffer banks 1 and 2 and left their VSS pins 41 to
55 um from the nearest VSS bump, which made the header buffer macros the worst points of VSS in run ``route-11``.

Budgets
=======

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. The budget inside the block is the clock period
less the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 18 18

   * - Interface
     - Clock
     - Period
     - Outside
     - Inside
   * - Header in (``hin_*``)
     - ``clk``
     - 943 ps
     - 380 ps
     - 533 ps
   * - Header out (``hout_*``)
     - ``clk``
     - 943 ps
     - 450 ps
     - 463 ps
   * - Punt (``punt_*``)
     - ``clk``
     - 943 ps
     - 520 ps
     - 393 ps
   * - Scan and every core pin, ``shift``
     - ``clk``
     - 8 ns
     - 3.5 ns
     - 4.47 ns
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``
     - 20 ns
     - 9 ns
     - 10.97 ns
   * - ``tdo``, from the falling edge
     - ``tck``
     - 10 ns
     - 9 ns
     - 0.97 ns

Every output port drives 4 fF, and the punt outputs 10 fF because their consumer is distant. Every input is driven by a
``BUFx2``. The port handshakes are built for these budgets. ``hin_ready`` comes from registers through a few gates and
the reset gate, ``hout_valid`` and ``punt_valid`` from a register through the reset gate, and ``punt_credit`` reaches
only the credit counter, never the send decision.

Walker recurrence
-----------------

The walker's recurrence closes in one cycle. From the offset register it selects a 5-bit length field out of 32 words in
each of the four windows at once, picks the walker's window with a 4-to-1 select driven by a register, compares the
length with the remaining words and adds one plus the length to the offset. The path is a 32-to-1 and a 4-to-1 select of
5 bits, a 5-bit compare and a 5-bit add, against 913 ps less the 5% derate, about 870 ps. The sign-off of run
``route-16`` met setup in the ``func`` mode at every corner, this path included (*Runs*, route-16).

SRAM read paths
---------------

These figures rest on the typical-only macro views and are estimates. The macros read in 218 ps, 240 ps with the 10%
derate, and need 50 ps of setup. Every macro's read data is registered next to the macro before any compare: the tunnel
way data, the class way data, the template data, the output stage's beat slots and each BIST collar's compare result. That leaves 943 - 30 - 240 = 673 ps
for the wrapper's scan-mode selection, the wire and the register's setup. Toward the macro the tunnel addresses are
registered next to the macros. The class and template addresses come from a registered item through a hash or a queue
and a selection, within 943 - 30 - 50 = 863 ps.

Hold at macro inputs
--------------------

The macros need 50 ps of hold, to which the 8 ps hold uncertainty adds. The registers next to the macros have short
paths, so hold repair must add delay there at the fast corner. The flow repairs hold with a 15 ps margin after the
clock tree and at global route, and by flavour swaps on the routed design (see Timing repair). The macros' clock pins join the register tree rather than a tree
of their own, each through a buffer beside the macro (see Clock tree), so that the skew between a register and its
macro stays small.

IR drop
-------

Static drop scales with the current, so the specification's 3% at 1.25 times the workload's power is 3 / 1.25 = 2.4% at
the workload's power. The IR check uses the typical corner, 0.7 V, so the budget is 16.8 mV per rail. The grid was
derived against the plan's figure of about 85 mW: 44 mW of macros (5, 3 and 2 mW per 256x128, 256x64 and 64x64 macro)
and about 40 mW of clock and logic. The derivation takes 40 mW of the macros in the north band, where the per-macro
figures give 36 mW. These figures are estimates, and the clock and logic share will grow with the cell count.

.. code-block:: text

   current          85 mW / 0.7 V                         = 121 mA
   density          121 mA over 243 x 162 um              = 3.1e-6 A/um2
   per bump         one bump of a rail per 5,000 um2      = 15.4 mA
   mesh drop        I Rs / 2 pi (ln(40 / 12.5) - 1/2)      = 1.7e-3 Rs volts
   north band       about 1.5 times the mean density

The density was taken over the plan's outline, so it is conservative for the larger core at the same power. The budget
is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - Part
     - Budget
     - Design
     - Estimate
   * - M8 and M9 mesh
     - 10 mV
     - Needs at most 3.8 ohm/sq in each direction in the north band. M9 gives 1.2 ohm/sq, M8 0.94 ohm/sq.
     - 2.0 mV mean, 3.1 mV in the north band
   * - Via stacks
     - 6.8 mV
     - About 17 uA through V2 to V8 per stack, with about 60% of the rail stacks kept, two columns of cuts, about
       40 ohm.
     - 0.7 mV
   * - M1 and M2 rails
     - with the stacks
     - About 28 ohm/um in parallel, fed by a stack every 12.0 um.
     - 0.7 mV
   * - Total
     - 16.8 mV
     -
     - about 4.5 mV

The stacks block only about 0.15 um of M3, M5 and M7 under each strap, about 5% of those layers. The drop of the top
level adds to the block's, so the margin between the block's measured drop and 16.8 mV is what the top level may use
(see *Tenon-OGW integration notes*).

The derivation leaves out two things that decide the measured drop. The workload draws 132.6 mW, 91.3 mW of it in the
macros, and each header buffer macro takes its current through the few stacks on its M4 supply pins. Run ``route-11``
measured 17.8 mV on VDD and 26.9 mV on VSS on its grid and bumps, both worst at the header buffer macros
(*Runs*, route-11). Run ``route-16`` was the first run of the 2.0 um M9 grid to reach the sign-off, which measured
10.7 mV on VDD and 14.9 mV on VSS (*Runs*, route-16). The estimate rows below are the project's own analysis, not
sign-off results. The estimate runs OpenROAD's ``analyze_power_grid`` on a copy of ``route-11``'s
routed database whose supply wiring is replaced by the 2.0 um M9 grid, with the instance powers of ``route-11``'s sign-off
(132.6 mW in all) and each rail fed over the current pads. It therefore keeps ``route-11``'s cells and placement. On
``route-11``'s own grid it reads within 0.2 mV of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid
     - VDD, worst
     - VSS, worst
     - Worst cell, VDD and VSS
   * - Grid of ``route-11``, sign-off
     - 17.8 mV (2.55%), header buffer bank 3
     - 26.9 mV (3.84%), header buffer bank 2
     - 11.0 and 18.1 mV
   * - Grid of ``route-11``, estimate
     - 18.0 mV (2.57%), header buffer bank 3
     - 27.0 mV (3.85%), header buffer bank 2
     - 11.3 and 18.3 mV
   * - 2.0 um M9 grid, estimate
     - 10.9 mV (1.56%), header buffer bank 0
     - 15.1 mV (2.15%), header buffer bank 1
     - 8.5 and 12.6 mV
   * - 2.0 um M9 grid, sign-off of ``route-16``
     - 10.7 mV (1.53%), header buffer bank 0
     - 14.9 mV (2.12%), header buffer bank 1
     - not given by the check

The sign-off agrees with the estimate within 0.2 mV. Both rails meet 16.8 mV, with about 6.1 mV left on VDD and about
1.9 mV on VSS for the top level. The VSS margin is small. All these figures rest on the specification's macro power
and are estimates. The current grid adds the split M7 pads and the M8 bridges (see Power grid) to the grid of
``route-16`` and keeps every cut. No drop has been measured on it yet.

Cell mix and scan wiring
------------------------

SLVT cells may make up at most 35% of the cells. The synthesized netlist has 13.4% SLVT (15,224 cells), 19.3% LVT and
67.3% RVT, before timing repair. Scan-only wiring must stay under 5% of the routed signal wirelength. The placement of
run ``place-7`` estimates it at 3.8% in placement order (see Scan). Run ``route-16``, whose chains are reordered by
clock leaf, measured 3.51% of 1,116,935 um of routed signal wire with the routed target check (``make check-route``).

Figures against the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Plan or specification
     - Current
     - From
   * - Cells
     - about 50,000
     - 98,573
     - synthesis, frozen RTL
   * - Flip-flops
     - about 12,000
     - 19,096
     - synthesis, frozen RTL
   * - Standard-cell area
     - about 9,800 um2
     - 14,983 um2, before clock tree and repair
     - run ``place-7``
   * - Core
     - 244 x 163 um
     - 272.16 x 181.44 um
     - floorplan stage
   * - Scan chain length
     - about 750
     - 1,176 to 1,177
     - run ``place-7``
   * - ``packet_cycles``
     - at most 4.0
     - 4.000
     - ``make signoff-function``
   * - ``slot_ratio``
     - at most 1.0
     - 0.8766
     - ``make signoff-function``
   * - ``latency_cycles``
     - at most 24
     - 20
     - ``make signoff-function``
   * - BIST cycles
     - at most 50,000
     - 5,737
     - ``make signoff-function``
   * - SLVT share
     - at most 35%
     - 7.1% after placement
     - run ``place-7``

Timing, IR drop and routed scan wiring of the frozen RTL are in the run records, since they come from the runs after
placement.
