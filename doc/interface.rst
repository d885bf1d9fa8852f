==========================
Tenon-OGW interface
==========================

Tenon-OGW terminates and re-originates VXLAN-GPE and Geneve tunnels for one pipeline of the switch. You give it packet
headers on the header-in port, it rewrites them and returns them on the header-out port, and it sends the headers that it
cannot process, and the replies to configuration reads, on the punt port. This document specifies everything that you can
see at the ports and in the test registers, fully enough to verify the block from it.

Ports
=====

Every port is synchronous to ``clk`` except the TAP pins, which are synchronous to ``tck``, and ``rst_n`` and ``trst_n``,
which are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.06 GHz (0.943 ns); 125 MHz during scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously and released synchronously inside the block. A low pulse of any
       length, even with no ``clk`` edge while it is low, resets the core.
   * - ``hin_valid``
     - in
     - 1
     - A header beat is offered.
   * - ``hin_ready``
     - out
     - 1
     - The block takes the beat in this cycle when ``hin_valid`` is also high.
   * - ``hin_data``
     - in
     - 256
     - Header beat. Byte 0 of the beat is ``hin_data[255:248]``, so the header reads in wire order.
   * - ``hin_last``
     - in
     - 1
     - Last beat of a packet.
   * - ``hin_empty``
     - in
     - 5
     - Number of unused bytes at the end of the last beat. Read only with ``hin_last``.
   * - ``hin_meta``
     - in
     - 64
     - Packet metadata, read with the first beat. Bit 63 marks a configuration packet.
   * - ``hout_valid``
     - out
     - 1
     - A header beat is offered to forwarding.
   * - ``hout_ready``
     - in
     - 1
     - Forwarding takes the beat.
   * - ``hout_data``
     - out
     - 256
     - Header beat, byte 0 in bits 255 to 248.
   * - ``hout_last``
     - out
     - 1
     - Last beat of a packet.
   * - ``hout_empty``
     - out
     - 5
     - Unused bytes of the last beat, zero on other beats.
   * - ``hout_meta``
     - out
     - 64
     - Metadata, the same on every beat of a packet (see `Output metadata`_).
   * - ``punt_valid``
     - out
     - 1
     - A punt flit is sent in this cycle. There is no ready: the consumer takes every flit.
   * - ``punt_data``
     - out
     - 64
     - Punt flit.
   * - ``punt_last``
     - out
     - 1
     - Last flit of a punt message.
   * - ``punt_credit``
     - in
     - 1
     - One pulse returns one flit of credit.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold it low outside scan test.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - IEEE 1149.1 test access port, ``tck`` at up to 50 MHz, asynchronous to ``clk``. ``tck`` may stop.
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``. It is driven low outside Shift-IR and Shift-DR, because the
       block has no three-state pins; the chip's pad gives the inactive state.

Header in
=========

A packet is one to eight beats, the last marked by ``hin_last``. A beat is taken in every cycle in which ``hin_valid`` and
``hin_ready`` are both high. Once ``hin_valid`` is high, hold it and the beat unchanged until the beat is taken.
``hin_meta`` is read with the first beat and ``hin_empty`` with the last, so the packet's length in bytes is 32 times its
beats less ``hin_empty``. If you send more than eight beats, the block takes and discards the beats after the eighth up
to ``hin_last`` and handles the packet as its first eight beats with an ``hin_empty`` of zero.

``hin_ready`` can fall at any time, also inside a packet. It is low while the core is in reset, during the table clear that
follows a reset or a BIST run, while BIST is running, and while the block's buffers are full. A packet occupies the input for
at least four cycles, so the first beat of the next packet is taken no earlier than four cycles after the first beat of this
one.

Header out
==========

Forwarded packets leave in the order in which they arrived. The data, ``hout_last``, ``hout_empty`` and ``hout_meta`` are
held while ``hout_valid`` is high and ``hout_ready`` is low. The block never offers a partial packet: once the first beat has
been offered, the following beats are offered in the next cycles in which forwarding is ready. The unused bytes of the last
beat are undefined.

Output metadata
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 63
     - Tunnel miss: a VXLAN-GPE or Geneve packet whose key is not in the tunnel table.
   * - 62
     - Tunnel hit.
   * - 61
     - Options changed: at least one option was stripped, rewritten or inserted.
   * - 60
     - VNI rewritten.
   * - 59:58
     - Packet kind: 0 other, 1 VXLAN-GPE, 2 Geneve.
   * - 57:56
     - Zero.
   * - 55:0
     - ``hin_meta[55:0]`` of the packet, unchanged.

Packet processing
=================

Parsing
-------

The block reads the header in wire order. Offsets below are in bytes from the start of the packet.

1. The Ethernet type is at 12. If it is 0x8100, one VLAN tag is present, the type is at 16 and the IP header starts at 18;
   otherwise the IP header starts at 14. A second tag is not parsed.
2. IPv4 (type 0x0800) is taken when its first byte is 0x45 (version 4 without options), its protocol is 17, and it is not a
   fragment (the MF flag and the fragment offset are both zero). UDP then starts 20 bytes after the IP header.
3. IPv6 (type 0x86DD) is taken when its version is 6 and its next header is 17. UDP then starts 40 bytes after the IP header.
4. A UDP destination port of 4790 marks VXLAN-GPE and 6081 marks Geneve. The tunnel header follows the 8-byte UDP header.
5. A Geneve header whose version field is not zero is not taken.
6. The packet must hold the whole 8-byte tunnel header, so its length must be at least the tunnel header's offset plus 8.

A packet that fails any step is of kind *other* and leaves unchanged, with ``hout_meta[63:56]`` zero. The Geneve option area
starts right after the tunnel header, at byte 50, 54, 70 or 74, and is ``opt_len`` times 4 bytes long.

Tunnel lookup
-------------

The tunnel key is 26 bits: ``{type, ipv6, vni}`` with type 1 for Geneve and 0 for VXLAN-GPE, ``ipv6`` 1 for IPv6, and the
24-bit VNI. The table has four ways of 256 entries. Way *w* is read at index ``hash_w(key)``, and the entry hits when it is valid
and its key equals the packet's. When several ways hit, the lowest way wins. Write an entry into way *w* at ``hash_w`` of its
key. With ``k`` the key, ``rol(x, n)`` an 8-bit left rotation, and ``k[25:24]`` zero-extended:

.. code-block:: text

   hash_0 = k[7:0]         ^ k[15:8]         ^ k[23:16]         ^ {6'd0, k[25:24]}
   hash_1 = rol(k[7:0], 1) ^ rol(k[15:8], 3) ^ rol(k[23:16], 5) ^ {k[25:24], 6'd0}
   hash_2 = rol(k[7:0], 2) ^ rol(k[15:8], 5) ^ rol(k[23:16], 1) ^ {3'd0, k[25:24], 3'd0}
   hash_3 = rol(k[7:0], 3) ^ rol(k[15:8], 7) ^ rol(k[23:16], 6) ^ {1'd0, k[25:24], 5'd0}

.. list-table:: Tunnel entry (128 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127
     - Valid.
   * - 126
     - Key type (1 Geneve).
   * - 125
     - Key IPv6.
   * - 119:96
     - Key VNI.
   * - 95
     - Rewrite the VNI.
   * - 87:64
     - New VNI.
   * - 63
     - Insert template 0.
   * - 55:48
     - Template index of insert 0.
   * - 47
     - Insert template 1.
   * - 39:32
     - Template index of insert 1.
   * - others
     - Reserved, write zero.

Option processing
-----------------

Each Geneve option starts with a 4-byte header: class (16 bits), type (8 bits), three reserved bits and a 5-bit length that
counts the option's data in 4-byte words. The option is therefore ``1 + length`` words long. The high bit of the type marks a
critical option. The block walks the options from the start of the option area, one option per cycle.

On a tunnel hit, each option's ``{class, type}`` is looked up in the class table. The class table has two ways of 256
entries, read at these indices, with ``k = {class, type}``; the lowest hitting way wins:

.. code-block:: text

   class_hash_0 = k[7:0]         ^ k[15:8]         ^ k[23:16]
   class_hash_1 = rol(k[7:0], 1) ^ rol(k[15:8], 4) ^ rol(k[23:16], 6)

.. list-table:: Class entry (64 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63
     - Valid.
   * - 55:40
     - Key class.
   * - 39:32
     - Key type.
   * - 25:24
     - Action: 0 keep, 1 strip, 2 rewrite, 3 keep.
   * - 23:16
     - Template index for a rewrite.
   * - others
     - Reserved, write zero.

A kept option is copied unchanged, a stripped option is removed, and a rewritten option is replaced by its template. An
option whose class lookup misses is kept, unless it is critical, in which case the packet is punted. After the last option,
the tunnel entry's insert 0 and then insert 1 templates are appended when enabled.

A template is 16 bytes in wire order (byte 0 in bits 127 to 120): an option header and up to 12 data bytes. Only the low two
bits of its length field count, so a template option is ``1 + length[1:0]`` words long, and the block sends the length field
with its upper three bits cleared. The reserved bits of a template's fourth byte are sent as written. Template data bytes
beyond the option's length are not sent.

A macro's chip enable is asserted only in a cycle in which the macro is read for a lookup, a configuration read or a
header beat that leaves, is written, or is accessed by BIST. Every VXLAN-GPE or Geneve packet reads each tunnel way once.
Every option that the block walks reads both class ways once, whether the tunnel hits or not, so a Geneve packet reads
them once for each option up to the one that reaches the end of its option area, and not at all when it is punted with
code 1 or 2. A configuration read or write enables only the way or copy that it names, except that a template write
enables both copies. In every other cycle the macros stay disabled, so an idle block draws no macro read power.

The one exception is the first ``clk`` edge with ``rst_n`` low. The registers that drive the macro requests have a
synchronous reset, so at that edge each macro sees its request register's power-up value, and may be read or written
once at an arbitrary address. The table clear that follows every reset overwrites each table, so such an access
changes nothing that you can observe.

Header rewrite
--------------

On a Geneve tunnel hit that is not punted, with ``N`` the new option area length in words and ``D = 4 * (N - opt_len)``:

1. The option area is replaced by the new one and every byte after it moves by ``D``.
2. ``opt_len`` becomes ``N``. The C bit is set when any option sent is critical and cleared otherwise. The O bit, the
   reserved bits and the protocol type are unchanged. The VNI is replaced when the entry says so.
3. The IPv4 total length, or the IPv6 payload length, and the UDP length grow by ``D``.
4. The IPv4 header checksum is recomputed over the 20-byte header as the complement of the end-around-carry sum of its other
   nine 16-bit words.
5. A UDP checksum of zero stays zero. Otherwise it is updated as ``~(~C + sum of -w_old + sum of w_new)`` in one's-complement
   arithmetic, over the UDP length (twice, once for the pseudo-header), Geneve bytes 0-1, 4-5 and 6-7, and every 16-bit
   word of the old and the new option areas. A result of 0x0000 is sent as 0xFFFF. Because options keep 4-byte alignment,
   this equals a full recomputation.
6. The packet's new length is its old length plus ``D``, and ``hout_empty`` follows from it. Length fields are not checked
   against the packet and wrap modulo 65,536.

On a VXLAN-GPE tunnel hit, only the VNI is rewritten (when the entry says so), with steps 4 and 5 applied over the same
bytes of its 8-byte header. Templates are not used. Every tunnel hit that is not punted gets a freshly computed IPv4 header
checksum, even when nothing else changes, so a wrong checksum in the input is corrected. On a tunnel miss of either kind the
packet leaves unchanged with the miss flag set.

``hout_meta`` bit 60 is set whenever the entry asks for a VNI rewrite, even if the new VNI equals the old one, and bit 61 for
any strip, rewrite or insert, even when the bytes come out the same.

Punt rules
----------

A Geneve packet is punted unchanged, whether its tunnel hits or misses, when:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Reason
   * - 1
     - The option area is longer than the 96-byte option window.
   * - 2
     - The option area runs past the last byte of the packet.
   * - 3
     - An option runs past the end of the option area.

On a tunnel hit, it is also punted when:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Reason
   * - 4
     - An option whose class lookup misses is critical.
   * - 5
     - The new option area would be longer than the 96-byte option window.
   * - 6
     - The new packet would be longer than eight beats.

When several reasons apply, the smallest code is reported. A tunnel miss never overrides codes 1 to 3, and on a tunnel miss
codes 4 to 6 are not checked. VXLAN-GPE packets and packets of kind other are never punted.

Punt port
=========

The punt port sends 64-bit flits. The block sends a flit only when it holds a credit. It starts with 16 credits after a
core reset, spends one per flit, gains one for every cycle in which ``punt_credit`` is high, and never counts above 16.
A flit can spend a pulse's credit from the second cycle after the pulse. Messages are never interleaved and leave in the
order in which their packets arrived. The order between punt messages and forwarded packets is free.

A punt message starts with a reason word:

.. list-table:: Reason word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:56
     - Message kind: 0x01 punted header, 0x02 configuration reply.
   * - 55:48
     - Punt reason code (zero in a configuration reply).
   * - 43:40
     - Punted header: its beats, 1 to 8. Configuration reply: its reads, 1 to 8.
   * - 36:32
     - Punted header: its ``hin_empty``.
   * - others
     - Zero.

A punted header's message is the reason word, then ``hin_meta``, then every beat of the header as four flits, byte 0 first
(flit 0 of a beat is bits 255 to 192). The beats are sent as they were received, unused bytes of the last beat included.
It is 6 to 34 flits long.

A configuration reply is the reason word and then, for each read in beat order, a tag word and the two halves of the
128-bit entry, bits 127 to 64 first. A class entry is returned in bits 63 to 0. It is 4 to 25 flits long.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - The command's tag.
   * - 47:40
     - Table.
   * - 39:32
     - Way or copy.
   * - 31:24
     - Index.
   * - others
     - Zero.

Configuration
=============

You configure the block with packets on the header-in port whose ``hin_meta[63]`` is set. They are consumed and never
forwarded. Each beat holds one command; ``hin_empty`` is ignored.

.. list-table:: Command beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 255:248
     - Opcode: 0x01 write, 0x02 read. Any other value is a no-operation.
   * - 247:240
     - Table: 0 tunnel, 1 class, 2 template.
   * - 239:232
     - Way (tunnel 0 to 3, class 0 or 1) or template copy (0 or 1, reads only).
   * - 231:224
     - Index.
   * - 223:208
     - Tag, returned with a read.
   * - 127:0
     - Entry to write. A class entry is in bits 63 to 0. A read in scan mode returns this field of its own beat.
   * - others
     - Reserved, write zero.

A template write goes to both copies, whatever its way field. A class write ignores bits 127 to 64, and a class read
returns them as zero. Entries keep every bit written, reserved bits included. A command with an unknown table or a way out
of range is ignored and returns no reply. As for any packet, only the first eight beats count, so a configuration packet
runs at most eight commands. A packet with at least one read returns one configuration reply on the punt port. The tables hold zeros after a core
reset and after every BIST run, so you must write them again then.

Ordering
========

Where two requests can meet on one entry or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Configuration write and a lookup of the same tunnel, class or template entry
     - Every packet that arrived before the configuration packet sees the old entry, every packet after it sees the new one.
   * - Configuration read and write of one entry
     - In arrival order, and in beat order within one packet: a read after a write returns the new entry.
   * - Punted header and forwarded header
     - Each stream keeps arrival order. Which port moves first is free.
   * - BIST start and traffic
     - A start closes the input and waits until every packet in flight has left. Traffic resumes after the table clear.
   * - Core reset and transfers in flight
     - Every packet in flight is dropped. No beat is taken or offered from the moment ``rst_n`` falls.
   * - ``punt_credit`` during core reset
     - Ignored. The count is 16 when the reset ends.

Throughput and latency
======================

A header costs ``max(4, beats in, beats out, options)`` cycles of the block's throughput, where options counts the options
of the header as it arrived. Back-to-back headers of four beats and four options therefore move at one header every four
cycles. For such a header, with the header's beats taken in consecutive cycles and without backpressure, the first beat
leaves at most 24 cycles after the first beat was taken.

A configuration packet starts only once every earlier configuration packet has executed its commands and taken its turn
on the punt port, where it sends its reply if it has reads. Until then the block holds its first beat and takes no
further beat.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` (core)
     - ``hin_ready``, ``hout_valid`` and ``punt_valid`` fall at once. Every packet in flight is dropped, the punt credits
       return to 16, and a running BIST ends with an aborted status, which reads done and aborted once the table clear
       that follows the reset has ended. A core reset in the three ``tck`` cycles after the input reopens at the end of a
       run may also report the run aborted. A core reset within a ``tck`` cycle of a start's Update-DR either aborts that
       run or lets it run after the reset's table clear. The reset is released on the second ``clk`` edge after
       ``rst_n`` rises. The tables are then cleared in 256 cycles, after which ``hin_ready`` rises, so that the first beat is taken on the 260th
       ``clk`` edge after ``rst_n`` rises. The TAP is not affected.
   * - ``trst_n`` or Test-Logic-Reset
     - The IR selects IDCODE, the SCAN and BIST registers clear, and a running BIST stops. If a run was stopped, the core
       clears its tables as after any BIST run, once every packet taken before the start has left. A stop during the run's
       own table clear lets that clear finish. Traffic is not otherwise affected.

Your integration resets the ingress parser, forwarding and the punt consumer together with the block.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0101. Data registers shift least significant bit
first: ``tdi`` enters at the most significant bit and ``tdo`` shows bit 0.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Name
     - Register
   * - 0x1
     - IDCODE
     - 32 bits, 0x10A7E001. Selected after a TAP reset.
   * - 0x2
     - SCAN
     - 1 bit: bit 0 is scan mode.
   * - 0x3
     - BIST
     - 128 bits, below.
   * - 0xF
     - BYPASS
     - 1 bit. Every other code selects it too.

.. list-table:: BIST register
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Captured / updated
   * - 0
     - Captured: done. Updated: start, when written 1 and no run is in progress.
   * - 1
     - Captured: running.
   * - 2
     - Captured: aborted, a run ended by a core reset.
   * - 15:4
     - Captured: fail of macro 0 to 11 (bit 4 + m).
   * - 111:16
     - Captured: first failing address of macro m in bits 16 + 8m to 23 + 8m, zero for a passing macro.
   * - 123:112
     - Captured: mask of the last start. Updated: mask of the macros to test.
   * - others
     - Zero.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 15 85

   * - Macro
     - Memory
   * - 0 to 3
     - Tunnel table ways 0 to 3 (256 x 128).
   * - 4, 5
     - Class table ways 0 and 1 (256 x 64).
   * - 6, 7
     - Template table copies 0 and 1 (256 x 128).
   * - 8 to 11
     - Header buffer banks 0 to 3 (64 x 64), bank k holding beat bits 255 - 64k down to 192 - 64k.

BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on the selected macros in parallel. A start
first closes the header input and waits until every packet has left. done rises after the run and the table clear that
follows it, and the status holds until the next start or a TAP reset, which clears it. A start with no macro selected
completes at once with no failure, leaves the header input open and the tables unchanged. Read the status only after
done.

Scan test
=========

Writing 1 to the SCAN register puts the block in scan mode, in which the SRAM wrappers return their write data in place of
the macro output, one cycle after the request, as the macro would. Lookups and configuration reads then return no stored
entry, and each configuration read returns bits 127 to 0 of its own command beat (bits 63 to 0, upper half zero, for a
class read). Configuration writes still store their entries. The outcome of a VXLAN-GPE or Geneve packet that is not
punted with code 1 to 3 is free, since its lookups can hit on the write data. Forwarded packets of kind other keep their
framing and metadata, and each beat's data is that of a beat offered at ``hin`` before it, though not in the stream's
order, because the header buffer also returns its write data. With ``scan_en`` high, each of the sixteen chains shifts
from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of ``clk`` at up to 125 MHz. The chain lengths, their order
and their inversions are given in the scan chain view (``tenon_ogw_scan_chains.txt``) that comes with the layout. The
TAP, the reset synchronizer and the scan mode synchronizer are not on the chains.
