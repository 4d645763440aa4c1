Ammonite-GTPU interface
=======================

Ammonite-GTPU takes one header segment per packet from the header splitter, checks the
outer IP, UDP and GTP-U headers, looks the tunnel up in one of four session lanes and
returns one descriptor per packet to the QoS scheduler, in sequence order per session.
Everything the fast path does not handle leaves on the exception stream. Software
installs and removes sessions and reads counters over AXI4-Lite.

This document gives what is seen at the ports and registers of ``gtpu_top``. Record
layouts are also written out as packed structures in ``rtl/gtpu_pkg.sv`` (the package
``gtpu_pkg``), which the RTL and the testbench both use. Bit 127 is the most
significant bit of a 128-bit record, and the first field of each table is the top one.

Ports
-----

All ports but ``core_rst_n`` and ``reg_rst_n`` are sampled and driven on the rising
edge of ``core_clk``. The AXI4-Lite ports belong to ``reg_clk``, which is generated
inside the block (see Clocks), and ``reg_clk_phase`` tells the master which
``core_clk`` edges are ``reg_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0417 ns (0.96 GHz), 1.000 ns after the timing ECO
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``reg_rst_n``
     - in
     - 1
     - Register file reset, asynchronous, active low
   * - ``hdr_tdata``
     - in
     - 512
     - Header segment beat; byte *n* of the beat is ``hdr_tdata[8n+7:8n]``
   * - ``hdr_tuser``
     - in
     - 32
     - ``[15:0]`` packet handle, ``[31:16]`` packet length in bytes from the first byte
       of the outer IP header; sampled on the first beat
   * - ``hdr_tlast``
     - in
     - 1
     - High on the second beat of a packet
   * - ``hdr_tvalid``, ``hdr_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``desc_tdata``
     - out
     - 128
     - Egress record (see Egress records)
   * - ``desc_tvalid``, ``desc_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``exc_tdata``
     - out
     - 128
     - Exception or miss record
   * - ``exc_tvalid``, ``exc_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``
     - in, in, out
     - 12, 1, 1
     - Write address
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - Write data
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
     - Write response (OKAY 0, SLVERR 2)
   * - ``axil_araddr``, ``axil_arvalid``, ``axil_arready``
     - in, in, out
     - 12, 1, 1
     - Read address
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - Read data and response
   * - ``reg_clk_phase``
     - out
     - 1
     - High in the ``core_clk`` cycle that ends on a ``reg_clk`` rising edge
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers so that both resets come straight from their
       ports; low in functional use
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable; low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - Twelve scan chains: 0 and 1 in the parser, 2 to 9 in lanes 0 to 3 (two each),
       10 and 11 in the top

Header stream
-------------

Every packet is exactly two beats: the first carries bytes 0 to 63 of the header
segment and the second bytes 64 to 127, with ``hdr_tlast`` high. Byte 0 is the first
byte of the outer IP header, and multi-byte fields are in network order, so the IPv4
version is ``hdr_tdata[7:4]`` of the first beat. The segment holds the first
``min(128, length)`` bytes of the packet, where ``length`` is ``hdr_tuser[31:16]``;
bytes beyond it are ignored. The block accepts one beat per cycle, so a steady stream
of one packet every two cycles passes at full rate.

A beat with ``hdr_tlast`` high where a first beat is expected is the tail of a packet
that a core reset cut in two. It is accepted and discarded without a record, and the
next beat starts a packet. A second beat with ``hdr_tlast`` low still ends the packet,
which then fails ``FRAMING`` unless an earlier check fails.

``hdr_tready`` is low while the core is in reset, while the lanes clear their tables
after a core reset, while the parser is asleep, and when the block has no room for the
records of the packets already inside it. It is driven from a register. The parser's
clock is stopped once it has been idle for a few cycles, and it wakes when
``hdr_tvalid`` rises: ``hdr_tready`` is high again at most two cycles later.

Packet checks
-------------

The parser checks each packet in the order below, and the first check that fails
decides the exception reason. The payload offset is the byte offset of the inner
packet from byte 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reason
     - Condition
   * - ``BAD_IP`` (7)
     - IPv4: version 4, IHL of at least 5, a correct header checksum (the
       ones'-complement sum of the header's 16-bit words is 0xFFFF, RFC 1071), total
       length at least ``4*IHL + 16`` and at most the packet length, MF clear and
       fragment offset zero, protocol 17. IPv6: version 6, next header 17,
       ``40 + payload length`` at most the packet length. Any other version fails. The
       UDP length must be at least 16 and at most the IP payload length.
   * - ``IP_OPTIONS`` (12), release 1.1 only, not built
     - IPv4 header with options (IHL above 5)
   * - ``NOT_GTPU`` (8)
     - UDP destination port is not 2152
   * - ``BAD_GTPU`` (9)
     - GTP-U version is not 1, or PT is 0, or ``8 + GTP-U length`` exceeds the UDP
       payload length
   * - ``BAD_EXT_CHAIN`` (10)
     - An extension header has length 0, the chain has more than four headers, or a
       header ends beyond the segment or beyond the GTP-U length
   * - ``UNKNOWN_EXT`` (6)
     - An extension type with bit 7 set is not one of 0x81, 0x82, 0x83, 0x84, 0x85 or
       0xC0 (comprehension required and not known)
   * - ``ECHO_REQUEST`` (1), ``ECHO_RESPONSE`` (2), ``ERROR_IND`` (3), ``END_MARKER`` (4), ``OTHER_MESSAGE`` (5)
     - Message types 1, 2, 26 and 254, and any type other than 255 (G-PDU)
   * - ``FRAMING`` (11)
     - The second beat had ``hdr_tlast`` low

Releases 1.0 to 1.0.2 make no ``IP_OPTIONS`` check. They handle IPv4 headers with IHL 6
to 15 on the fast path, and their UDP and GTP-U checks go on behind the options. The UDP length
check reads the UDP header behind the options for every IHL. In release 1.1, which is
not built, a header with options that passes ``BAD_IP`` gives ``IP_OPTIONS``.

The optional GTP-U fields (sequence number, N-PDU number, next extension type) are
present when any of E, S or PN is set, and a GTP-U length below 4 then fails
``BAD_EXT_CHAIN``. The sequence number is valid only when S is set, and the extension
chain is walked only when E is set (the next-type byte is ignored otherwise). Each
extension header is ``4*L`` bytes long, where L is its first byte, and its last byte is
the next extension type. The walk stops at next type 0. It goes on past an unknown type
with bit 7 set, so that a later chain fault still decides the reason, and types with
bit 7 clear are walked without a check. In a PDU Session Container (type 0x85) the QFI
is the low six bits of the header's third byte, and with several containers the first
one counts. The payload offset is the IP header length plus 16, plus 4 when E, S or PN
is set, plus the length of each extension header. It never exceeds 128, because a
header that ends beyond the segment fails ``BAD_EXT_CHAIN`` first.

The fault offset in an exception record depends on the reason:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reason
     - ``fault_offset`` and ``next_type``
   * - ``BAD_IP``
     - 0, UDP length faults included; next type 0
   * - ``IP_OPTIONS`` (release 1.1 only, not built)
     - 20, where the options start; next type 0
   * - ``NOT_GTPU``
     - Offset of the UDP header; next type 0
   * - ``BAD_GTPU``
     - Offset of the GTP-U header; next type 0
   * - ``BAD_EXT_CHAIN``
     - Start of the failing extension header (the fifth one for a chain that is too
       long) and its type as next type; for a short GTP-U length, the offset of the
       optional word and next type 0
   * - ``UNKNOWN_EXT``
     - Start of the first unknown header; its type as next type
   * - Message types, ``FRAMING``
     - Payload offset; next type 0

The GTP-U header counts as reached once a packet has passed the ``BAD_IP`` and
``NOT_GTPU`` checks (and in release 1.1 ``IP_OPTIONS``), so from ``BAD_GTPU`` on the record carries the
message type, TEID, GTP-U length, S flag and sequence number. Before that they are zero.

Every packet gives exactly one record. A G-PDU that passes every check becomes a
descriptor for the lane that the TEID hash picks; anything else becomes an exception
record.

TEID hash
---------

The hash folds the TEID into ten bits. Bits 1 and 0 pick the lane and bits 9 to 2 the
set inside the lane. Software uses the same hash (also readable in the ``HASH``
register) to pick TEIDs that spread over the sets.

.. code-block:: text

   h[9:0] = teid[9:0] ^ teid[19:10] ^ teid[29:20] ^ {8'b0, teid[31:30]}

For example TEID 0x0000_0401 gives ``h = 0x001 ^ 0x001 = 0``, so lane 0 and set 0.

Sessions
--------

Each lane holds 512 sessions, two ways of 256 sets. Session number *s* is
``{way, set}``. An install writes the way that already holds the TEID, else the first
free way (way 0 before way 1), and fails with ``SET_FULL`` when both ways hold other
TEIDs. A session's context is one 64-bit word, which a context read returns in
``RESULT_HI`` and ``RESULT_LO``:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 63:48
     - count
     - Packet count, wraps
   * - 47:35
     - hold_time
     - Hold time (see Sequence rules)
   * - 34:29
     - qfi
     - Default QFI given at install
   * - 28:25
     - qos
     - QoS class given at install
   * - 24
     - started
     - A packet with a sequence number has arrived since install
   * - 23:16
     - held
     - Held slots, bit 16 + *k* for slot *k*
   * - 15:0
     - expected
     - Expected sequence number

Sequence rules
~~~~~~~~~~~~~~

A lane puts the G-PDUs of each session back in sequence order with a window of eight
slots (``REORDER_SLOTS``): the expected number and the seven after it. Slot *k* holds
the packet whose sequence number is *k* mod 8. For a packet with sequence number *s*
on a session expecting *e*, with ``d = (s - e) mod 65536``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - No sequence number (S clear)
     - ``FORWARD``; the window is left as it is
   * - First packet since install
     - ``FORWARD``; expected becomes ``s + 1``
   * - ``d = 0``
     - ``FORWARD``, then one ``RELEASE`` record with the consecutive held packets after
       it, if any; expected moves past the last one released
   * - ``1 <= d <= 7``, slot free
     - ``HOLD``; the handle is parked in slot ``s mod 8``
   * - ``1 <= d <= 7``, slot taken
     - ``DUPLICATE``; the held packet stays
   * - ``8 <= d <= 32767`` (far ahead)
     - ``RELEASE`` of everything held, in sequence order, if anything is held; then
       ``FORWARD``; expected becomes ``s + 1`` and the window is empty
   * - ``d >= 32768`` (behind)
     - ``LATE``

The hold time is the lane's 13-bit tick count (one tick is 1,024 cycles, the phase of
the count is free) taken when a packet is held while nothing else is, and again
whenever a release leaves packets still held. When aging is enabled, the lane's sweep
visits every session in turn while any packet is held in the lane, and releases all
held packets of a session, in sequence order and in one ``RELEASE`` record with the
aged flag set, once ``(tick - hold time) mod 8192`` is at least ``TIMEOUT``. Expected
then moves past the last one released. A due session stays due for ``8192 - TIMEOUT``
ticks, at least 4,097 (about 4.2 ms at 1.0 GHz).

The lane admits at most one token per cycle, either a request (a packet or a command)
or a sweep visit. The sweep takes every slot that no request wants. Once a request has
waited for release-queue room since the last sweep visit, the sweep also takes the slot
after three more admitted requests. Each wait for room thus gives the sweep one visit
within the next four admitted tokens. That is one token in four while every request
waits, but one visit per burst when the egress comes in bursts, and a full sweep of the
lane's 512 sessions can then take 512 bursts. A lane that catches up after egress
back-pressure gives the sweep at most one slot, so it still takes one descriptor per
cycle. While the egress keeps up, the sweep runs in the slots that the requests leave
free. A sweep and an arrival of the same session can come in either order, and each
order gives a valid record sequence.

Late and duplicate packets are reported and not held: the scheduler drops them.
A G-PDU whose TEID is not installed gives a ``MISS`` record.

Egress records
--------------

Each record is 128 bits. Forward, hold, late, duplicate and miss records describe one
packet:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 127:125
     - kind
     - 0 ``FORWARD``, 1 ``HOLD``, 4 ``LATE``, 5 ``DUPLICATE``, 6 ``MISS``
   * - 124:116
     - session
     - ``{way, set}``; for a miss, ``{0, set}``
   * - 115:114
     - lane
     - Lane number
   * - 113
     - qfi_valid
     - The packet carried a PDU Session Container
   * - 112
     - seq_valid
     - The packet carried a sequence number
   * - 111:96
     - handle
     - Packet handle from ``hdr_tuser``
   * - 95:64
     - teid
     - TEID
   * - 63:48
     - seq
     - Sequence number, zero when not valid
   * - 47:42
     - qfi
     - The packet's QFI if it carried one, else the session's default QFI (zero for
       a miss without one)
   * - 41:38
     - qos
     - The session's QoS class (zero for a miss)
   * - 37:30
     - offset
     - Payload offset
   * - 29:14
     - count
     - The session's packet count including this packet (zero for a miss)
   * - 13:0
     - zero
     -

Release and drop records carry the handles of up to seven held packets, oldest
sequence number first:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 127:125
     - kind
     - 2 ``RELEASE``, 3 ``DROP``
   * - 124:116
     - session
     - ``{way, set}``
   * - 115:113
     - count
     - Number of handles, 1 to 7
   * - 112
     - aged
     - Released by the aging sweep
   * - 111:0
     - handles
     - Handle *k* in bits ``111-16k`` to ``96-16k``; unused slots are zero

Exception records (kind 7) come from the parser:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 127:125
     - kind
     - 7
   * - 124:121
     - reason
     - Exception reason code (see Packet checks)
   * - 120:113
     - msg_type
     - GTP-U message type, zero if the GTP-U header was not reached
   * - 112
     - seq_valid
     - As above
   * - 111:96
     - handle
     - Packet handle
   * - 95:64
     - teid
     - TEID, zero if the GTP-U header was not reached
   * - 63:48
     - seq
     - Sequence number, zero when not valid, and free when its bytes lie beyond the
       packet length
   * - 47:40
     - next_type
     - Next extension type where the walk stopped, else zero
   * - 39:32
     - fault_offset
     - Byte offset of the header that failed; the payload offset for message types
   * - 31:16
     - packet_length
     - ``hdr_tuser[31:16]``
   * - 15:0
     - gtp_length
     - GTP-U length field, zero if the GTP-U header was not reached

Streams and order
~~~~~~~~~~~~~~~~~

The descriptor stream carries forward, hold, release, drop, late and duplicate records.
The exception stream carries exception records and miss records, and it holds two
records, the one on ``exc_tdata`` and one behind it. A miss that finds both taken
leaves on the descriptor stream instead and is counted in ``MISS_DIVERTED``, so that a
full control-plane path never stops a lane.

Records of one lane leave in the lane's order on each stream, and between the two
streams the order is free. The records of one session all take the descriptor stream,
so they leave in the order the lane made them. Records of different lanes interleave
in an order that is free.

Counting the cycle in which a request is at a lane's input as cycle 0, an in-order
packet's ``FORWARD`` record is valid at the lane's output in cycle 8 and the
``RELEASE`` record for the packets it frees in cycle 9. A lane accepts one request per
cycle. Without back-pressure, a record that is valid at the lane's output reaches
``desc_tdata`` or ``exc_tdata`` two cycles later from lanes 1 and 3 and five cycles
later from lanes 0 and 2, whose records cross the block to the east edge through a
register at the crossing and a queue.

Registers
---------

Addresses are byte offsets; accesses are 32 bits wide. Writes honour ``axil_wstrb``
for the read-write registers. A read of an unmapped address returns zero with SLVERR;
a write to an unmapped or read-only address is ignored and answered with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4754_5055
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` aging enable
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0xFFF
     - ``[11:0]`` aging timeout in ticks of 1,024 cycles
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - ``[0]`` command outstanding, ``[1]`` lanes clearing after a core reset,
       ``[2]`` waiting for the response of a command cut off by a reg reset
   * - 0x010
     - ``CMD_TEID``
     - RW
     - 0
     - TEID of the next command
   * - 0x014
     - ``CMD_ARG``
     - RW
     - 0
     - ``[3:0]`` QoS class and ``[9:4]`` default QFI for an install; ``[12:10]``
       counter pair and ``[14:13]`` lane for a counter read
   * - 0x018
     - ``CMD``
     - WO
     - 
     - ``[1:0]`` operation (1 install, 2 remove, 3 read), ``[2]`` counters rather than
       a context for a read, ignored for install and remove. The strobes are ignored. A
       write starts the command. A write of operation 0 (whatever bit 2) starts none and
       is answered with OKAY, and the command completes at once with ``REJECTED``. While
       a command is outstanding a write is ignored and answered with SLVERR
   * - 0x01C
     - ``CMD_STATUS``
     - RO
     - 0
     - ``[3:0]`` status, ``[4]`` way, ``[12:5]`` set, ``[14:13]`` lane, ``[31]`` done.
       Done is cleared when a command starts and set when it completes
   * - 0x020
     - ``RESULT_LO``
     - RO
     - 0
     - Context word bits 31:0, or the even counter of the pair
   * - 0x024
     - ``RESULT_HI``
     - RO
     - 0
     - Context word bits 63:32, or the odd counter of the pair
   * - 0x028
     - ``HASH``
     - RO
     -
     - ``[1:0]`` lane and ``[9:2]`` set of ``CMD_TEID``
   * - 0x030
     - ``PARSED``
     - RO
     - 0
     - Descriptors sent to the lanes (32 bits, wraps)
   * - 0x034
     - ``EXCEPTIONS``
     - RO
     - 0
     - Exception records from the parser
   * - 0x038
     - ``MISS_DIVERTED``
     - RO
     - 0
     - Miss records sent on the descriptor stream

Command status codes are 0 ``INSTALLED``, 1 ``REPLACED`` (the TEID was already
installed, so its held packets were dropped and its context restarted), 2
``SET_FULL``, 3 ``NOT_FOUND``, 4 ``REMOVED``, 5 ``READ``, 6 ``ABORTED`` (cut off by a
core reset) and 7 ``REJECTED`` (a ``CMD`` write of operation 0). A context read of a
TEID that is not installed gives ``NOT_FOUND``. Way is the session's way for
``INSTALLED``, ``REPLACED``, ``REMOVED`` and a context ``READ``, else 0. Set and lane
are those that the hash gives for ``CMD_TEID``, except that for a counter read the lane
is the one in ``CMD_ARG`` and the set is free. ``ABORTED`` and ``REJECTED`` leave way,
set and lane zero. ``RESULT_LO`` and ``RESULT_HI`` are zero except after ``READ``.

``EXCEPTIONS`` counts a record when it is pushed into the exception FIFO.
``MISS_DIVERTED`` counts a miss when it enters the descriptor stream's output stage,
which holds the record on ``desc_tdata`` and one behind it. Both count beside the
register file, so a read shows an event two core cycles after it.

The counter pairs of a lane are 0 (``FORWARD`` records, ``HOLD`` records), 1 (handles
released, handles dropped), 2 (``MISS`` records, ``LATE`` records), 3 (``DUPLICATE``
records, handles released by aging). Handles released by aging count in both the
released and the aged counter. Pairs 4 to 7 read zero with status ``READ``. Counters are 32 bits, wrap, and are cleared by a
core reset.

Commands
~~~~~~~~

Software writes ``CMD_TEID`` and ``CMD_ARG`` and then ``CMD``, and polls
``CMD_STATUS`` until done is set. Only one command is outstanding at a time. An install
or remove goes to the lane that the hash picks and waits there until every packet that
entered the lane before it has passed the session update, and no later packet passes
until it is done. A remove of a session that holds packets, or an install of a TEID
that is already installed, gives one ``DROP`` record with the held handles on the
descriptor stream. A context or counter read passes the lane like a packet.

A command can pass packets still inside the block. A packet whose record has left
before the ``CMD`` write sees the old session, one taken on the header stream after the
command completes sees the new one, and for the rest the order is free. In the same way,
the result of a read includes every packet whose record has left before the ``CMD``
write and none taken after the command completes.

Configuration in ``CONTROL`` and ``TIMEOUT`` is kept in the core domain: a reg reset
alone leaves it as programmed, and a core reset restores the reset values.

Clocks
------

``reg_clk`` is ``core_clk`` with every other pulse removed: it rises on every second
rising edge of ``core_clk`` and is high for half a core period. ``reg_clk_phase`` is
high in the core cycle that ends on a ``reg_clk`` rising edge, so a master on
``core_clk`` drives and samples the AXI4-Lite ports on those edges only. All other
ports are on ``core_clk``. There are no asynchronous clocks.

Resets
------

Both resets are asynchronous at the pins and pass two synchronizer stages on
``core_clk`` (``test_mode`` bypasses them). After a pin falls, the stream handshakes
(``hdr_tready``, ``desc_tvalid``, ``exc_tvalid``) are low from the third ``core_clk``
rising edge, and the AXI4-Lite handshakes from the first ``reg_clk`` edge after that, at
the latest the fourth ``core_clk`` edge. The logic behind each port enters reset one
edge after its port has closed, so a transfer on the closing edge completes on both
sides. Each reset can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - Core reset (``core_rst_n``)
     - Reg reset (``reg_rst_n``)
   * - Resets
     - Parser, lanes, distribution, merge, FIFOs, counters, ``CONTROL``, ``TIMEOUT``
     - ``CMD_TEID``, ``CMD_ARG``, ``CMD_STATUS``, ``RESULT_LO``, ``RESULT_HI`` and the
       AXI4-Lite state
   * - Ports closed
     - ``hdr_tready``, ``desc_tvalid`` and ``exc_tvalid`` fall one cycle before the
       logic behind them is reset. ``hdr_tready`` and ``axil_*ready`` stay low until
       every lane has cleared its tables, and rise at most 268 ``core_clk`` cycles
       after ``core_rst_n`` rises
     - ``axil_*ready`` and ``axil_*valid`` are low during the reset, and stay low
       after it until the response of a command cut off by it has arrived and been
       discarded
   * - Sessions and packets
     - Every session and every held packet is dropped without a record. Packets
       inside the block are lost; a packet cut between its beats is handled as in
       Header stream
     - Traffic goes on as programmed
   * - Outstanding command
     - Completes with status ``ABORTED``
     - Its response is discarded

After a core reset each lane clears both TEID ways and every context word, 256 cycles,
before it accepts anything. The clock gates of every partition are held open while the
core reset is asserted and until that clear has finished, so a lane that was idle is
reset and cleared too. Records already presented on ``desc_tdata`` or ``exc_tdata``
when a core reset asserts are withdrawn: the valid falls without a handshake.

``reg_clk`` keeps running through either reset. While both resets are asserted it
follows every ``core_clk`` pulse and ``reg_clk_phase`` is high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two packets of one session in consecutive cycles, or up to four apart
     - Each sees the context that the earlier one left; no stall
   * - Install or remove against packets of that TEID
     - A command can pass packets still inside the block. A packet whose record has
       left before the ``CMD`` write sees the old session, one taken after the command
       completes sees the new one, and for the rest the order is free
   * - Install into a set whose two ways are taken
     - ``SET_FULL``; nothing changes
   * - Context or counter read during traffic
     - The result includes every packet of that session or lane whose record has left
       before the ``CMD`` write and none taken after the command completes. For the
       rest the order is free
   * - Aging sweep against an arrival of the same session
     - Either order; records stay in sequence order
   * - Aging sweep against an install, remove or read of that session
     - Either order
   * - Held-handle write and read of one session in one cycle
     - Cannot happen: the session update orders them
   * - Core reset during a register command
     - ``ABORTED``
   * - Reg reset during a register command
     - Response discarded; ports stay closed until it arrives
   * - ``CMD`` written while a command is outstanding
     - SLVERR; ignored
