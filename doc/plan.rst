Ammonite-GTPU implementation plan
=================================

Ammonite-GTPU terminates GTP-U tunnels for one 400G port of the user-plane gateway, and
the chip carries four of these engines. Header segments come in on the west edge as two
512-bit beats per packet. The parser checks the outer IP and UDP headers, walks the
GTP-U extension chain and hashes the TEID to one of four session lanes. The lane looks
the session up, puts its packets back in sequence order and writes a record for each
packet, or one record for a group of released packets. Records leave on the east edge as
the descriptor stream to the QoS scheduler, and exceptions and misses leave beside them
on the exception stream. Software installs sessions and reads counters over AXI4-Lite on
the south edge. The ports, records and registers are specified in *Ammonite-GTPU
interface*, and this plan describes how the block is built.

The block is closed at 0.96 GHz (``core_clk`` 1.0417 ns) in ASAP7 and then brought to
1.0 GHz by a timing ECO on the routed database. It takes one packet every two cycles,
which is 480 Mpps at the base clock and 500 Mpps after the ECO. It is built as three
hardened levels.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 30 22

   * - Level
     - Instances
     - Planned cells
     - Macros
     - Outline
   * - ``gtpu_parser``
     - ``u_parser``
     - 20,000
     - none
     - 81 x 81 um, 52%
   * - ``gtpu_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,000 each
     - 2 ``fakeram_256x64`` and 12 ``fakeregfile_128x64`` in each
     - 150 x 100 um, 54%
   * - ``gtpu_top``
     - top
     - 11,000 of its own
     - the five partitions
     - 440 x 220 um

Utilization is standard-cell plus macro area over core area, measured on the placed
database after scan insertion and before the clock tree. The outlines are derived under
Floorplan from the planned cell counts. They were set again from the figures of the
first synthesis (see Cell counts) and have been goals since RTL freeze (see RTL freeze).

Parser
------

The parser (``gtpu_parser``) is a fixed pipeline of nine stages with a register after
each and no multicycle paths. It never stalls. A packet enters as two beats and leaves P8
as one descriptor on ``pd_*`` or one exception record on ``pe_*``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - P0
     - Collects the two beats into the 1,024-bit header and takes ``hdr_tuser`` with the
       first beat. A beat with ``hdr_tlast`` high in the first-beat position is the tail
       of a packet cut by a core reset and is dropped without a record.
   * - P1
     - Checks the outer IPv4 header (version, IHL, total length, checksum, fragment
       bits, protocol 17) or IPv6 header (next header 17) and computes the UDP offset.
   * - P2
     - Realigns the header once by one of twelve IP header lengths (IHL 5 to 15, or 40
       bytes for IPv6) so that UDP starts at byte 0. It keeps only the 108 bytes that
       later stages can reach, since a payload offset beyond 128 fails.
   * - P3
     - Checks the UDP length, which completes ``BAD_IP``. Checks UDP port 2152 and the GTP-U
       header (version, PT, message type, length, E, S and PN) and takes the TEID and
       sequence number.
   * - P4 to P7
     - Each walks one extension header. It picks the 32-bit word at the current
       offset, adds the length byte in 4-octet units and reads the next type from the
       header's last byte. A PDU Session Container gives the QFI.
   * - P8
     - Hashes the TEID into a lane and a set and sends a descriptor, or an exception
       record with its reason code.

The extension walk is the parser's hard part, because each header's offset depends on
the length of the one before it. Walking one header per stage keeps a stage to a select
among at most 27 words and an 8-bit add, and the single wide shift is P2's. The checks,
their order and the reason codes are given in the interface document (Packet checks).
P8 uses the same hash module as the top's ``HASH`` register. An exception record leaves
as two 64-bit halves in consecutive cycles, which keeps up because packets come at most
every other cycle.

Releases 1.0 to 1.0.2 pass IPv4 headers with options through the fast path. Release
1.1, which is not built, makes them exceptions with ``IP_OPTIONS`` (12). P2 still realigns every IHL, because
P3's UDP length check reads the UDP header behind the options, and this keeps the
change small. The options flag travels from P1 to P3 in registers of its own. P3 cannot
derive it from the aligned word count, since IHL 10 and IPv6 both have ten words of IP
header. For a packet with options P3 reports fault offset 20 and treats the GTP-U
header as not reached.

Session lane
------------

A lane (``gtpu_lane``) holds 512 sessions, and session *s* is ``{way, set}``. Each way
of the TEID table is one ``fakeram_256x64`` (single port) addressed by set and holding a
valid bit and the TEID. The context is one 64-bit word per session (``context_t``) in
four ``fakeregfile_128x64`` macros, where macro ``{way, set[7]}`` holds word
``set[6:0]``. L1 reads both ways' context words in the same cycle as the TEID table,
before the hit way is known.

Held packet handles are 16 bits and sit in eight more ``fakeregfile_128x64``, one per
reorder slot (slot = sequence number mod 8). Session *s* uses word ``s[8:2]`` and the
16-bit field ``s[1:0]`` chosen by the write mask. One read of the eight macros then
returns all handles that the session holds. The window covers the expected sequence
number and the seven after it, which lets a session hold up to seven packets.

``REORDER_SLOTS`` is 8. Four to eight slots are allowed once trial synthesis gives the
area, but only 4 and 8 divide 65536 and keep the slot mapping right across the 16-bit
sequence wrap. Going down to 4 would also remove four handle macros per lane, and we
would rather keep 8 and correct the planned size if synthesis comes out large.

The two ways share one set index and an install never moves an entry, which makes random
TEIDs fill sets early (the first full set comes at about 200 of 2,048 sessions). The
control plane allocates the TEIDs it receives, and it picks them through the published
hash and gets ``SET_FULL`` when both ways are taken.

The cycles below count from the cycle in which a request is on the lane's ``li_*``
pins as cycle 0. An in-order packet's ``FORWARD`` record is on ``le_*`` with
``le_valid`` high in cycle 8 and the ``RELEASE`` record for the packets it frees in
cycle 9, against the limit of 10.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - input
     - The request is taken into the input register, in front of the 8-entry input FIFO
   * - 1
     - L0
     - Picks the head of the input FIFO (the input register when the FIFO is empty) or an
       aging sweep token
   * - 2
     - L1
     - Reads both TEID ways and both context candidates
   * - 3
     - L2
     - Compares the TEIDs, selects the hit way's context and merges in newer context
   * - 4
     - L3
     - Session update, the one-cycle loop
   * - 5
     - L4
     - Writes the context word, and writes a held handle or reads the session's handles
   * - 6
     - L5
     - Writes one release-queue entry with the token's own record and up to seven
       released handles
   * - 7
     - egress
     - Reads the entry into the output register
   * - 8
     - output
     - ``le_valid`` with the token's own record
   * - 9
     - output
     - ``le_valid`` with the ``RELEASE`` record, if the token freed any packets

L3 holds the loop that sets the lane's clock: sequence compare, window test, bitmap set,
advance past consecutive held slots and the forwarding mux, in one cycle, beside the
context macros. The next token of the same session needs the result in the following
cycle. The context is read at L1 and written at L4, and a read and a write of one address
on the same edge return the old word. A token at L3 must therefore see the results of
the three tokens ahead of it. L2 merges the older two into the context register with
registered session matches. These are the token at L4 and the write that landed on the
token's own read edge, which is captured with its address at L1. The token just ahead
comes through a 2:1 mux between that register and L3's last result. A write and a read
of one session's handles cannot meet in one cycle, because both happen at L4 and the
session update orders them.

The pipeline never stalls after L0. L0 admits a token only when the release queue has a
free entry for each token in flight, and a token makes at most one entry. Egress
empties the queue at one record per cycle while ``le_ready`` is high, and an entry gives
one or two records.

Maintenance requests arrive through the input FIFO in order with the descriptors.
Context and counter reads pass through the pipeline like descriptors and are ordered with
them. Install and remove wait at L0 until the pipeline is empty and hold L0 until they
leave L4. An install reads both ways and writes the way that holds the TEID, else a free
way, or reports ``SET_FULL``. A remove, or an install over a live context, writes one
``DROP`` record with the session's held handles and lowers the lane's held count.

The lane counts ticks of 1,024 cycles in a 13-bit count. While aging is enabled and any
packet is held in the lane, L0 gives a sweep token in every admitted slot that no
request wants. The sweep visits the sessions in turn. Its share while the egress limits
the lane comes from a turn. A flag is set when a request waits at L0 for release-queue
room, and from then on taken requests count towards the turn. The slot after the third
goes to the sweep, which clears the flag and the count. Each wait therefore gives the
sweep one visit within the next four admitted tokens. That is one token in four while
every request waits, and one visit per burst when the egress comes in bursts. A lane
that catches up after back-pressure loses one slot at most, which its release queue
hides, so it keeps one descriptor per cycle. Only taken requests count towards the turn,
so that an install waiting at L0 for the pipeline to drain is not held off by sweep
tokens. In the bench, a quiet session held at ``TIMEOUT`` 1 behind an egress ready half
the time is released 472 to 5,193 cycles after its hold (``aging_backpressure``, seeds 1
to 9).

A sweep token releases a session's held packets in sequence order once
``(tick - hold time) mod 8192`` is at least ``TIMEOUT``. The hold time in the context
word is 13 bits like the tick count, one bit wider than ``TIMEOUT``, so a session that
is due stays due for ``8192 - TIMEOUT`` ticks, at least 4,097 (about 4.2 ms at
1.0 GHz). That is far longer than a full sweep while the egress keeps up, so the sweep
reaches every due session before its age wraps. With the egress in bursts, a full sweep
can take 512 bursts. A session whose window passes before the sweep reaches it is due
again 8,192 ticks after it first became due.

One ``RELEASE`` or ``DROP`` record carries up to seven handles in sequence order, so a
burst of released packets costs one extra record. The scheduler keeps each held packet's
metadata by handle from its ``HOLD`` record. Each lane keeps its eight 32-bit counters
(``counter_t``) in flops, and a session's 16-bit packet count lives in its context word.

The sequence rules and the lane pipeline with its bypasses are model-checked. What the
two models cover and leave out, and what was decided in writing them, is described in
*Ammonite-GTPU lane models*.

Top
---

The top (``gtpu_top``) holds the logic between the block's ports and the partitions. At
every level, clock gates, SRAMs and synchronizers are instantiated only through the
wrappers in ``rtl/common``.

Clock and reset wrappers
~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``reg_rst_n`` each pass through a reset synchronizer on ``core_clk``
that synchronizes both edges (see Resets). The synchronized core reset is distributed
through one register stage per partition as ``core_rst``.

reg_clk divider
~~~~~~~~~~~~~~~

``reg_clk`` is the output of a clock gate on ``core_clk`` whose enable register toggles
every cycle. Its edges are ``core_clk`` edges and no clock mux is needed. While both
resets are asserted, judged from the two synchronizers on ``core_clk``, the enable is
held high and ``reg_clk`` follows every ``core_clk`` pulse. The ``reg_clk_phase``
register sits beside it.

Partition clock gates and idle detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has one clock gate in the top, placed beside its clock pin on the clock
trunk, with ``scan_en`` as its test enable. A partition reports ``busy`` while anything
in it is not empty, its input register and registered output valids included. The top
keeps a gate open while the partition is busy, while a request for it waits in the
distribution or has been sent and is not yet reflected in ``busy``, and for two cycles
after. The distribution keeps a wake register per lane for this, high while a descriptor
or register command for that lane waits. A request leaves at the earliest in the cycle
after it arrived, so its lane's wake register is already high in the cycle it is sent.

During a core reset and until all four lanes have cleared, the gates are held open. The
hold comes from the reset control in the south-west and lands in a register in each gate
control, so it opens the gates on the second edge after the synchronizer asserts. A
partition that was asleep is then reset and cleared too (see Core reset). The parser
sleeps with ``hdr_tready`` low and wakes within two cycles of ``hdr_tvalid``, which
reaches its gate control straight from the port. Each gate enable is a register behind a
single OR of its inputs, so it can be placed beside its gate on the clock trunk.

Distribution
~~~~~~~~~~~~

Parser descriptors wait in the distribution's FIFO and leave in order on one request bus
(``li_op``, ``li_data``) to all four lanes, with a valid for each. A credit counter per
lane starts at the lane's eight input FIFO entries, counts down for each request and up
for each ``li_pop``. A head descriptor whose lane has no credit holds up those behind
it. A pending register command goes ahead of the descriptors when its lane has a credit.

The parser never stalls, and either stream can receive a packet's record. Each packet
therefore claims a place in both the distribution FIFO and the exception FIFO (eight
entries each) when its last beat is taken. When its record is pushed into one FIFO, the
claim on the other is freed, and the claim that became an entry is freed when the entry
leaves. ``hdr_tready`` (the parser's ``hdr_accept``) is high only while one more packet
can claim both. An exception packet thus holds its exception place from its last beat
until its pop is seen in the west, whatever the timing of its push.

Egress merge
~~~~~~~~~~~~

Each lane's records go into a small record FIFO in the top. ``le_ready`` is registered,
and the FIFO keeps room for the two records already on their way. The FIFOs of lanes 1
and 3 sit in the east strip. Those of lanes 0 and 2 sit at the central crossing, and a
wire from there to the east strip is about 200 um long and needs a chain of repeaters.
Every signal between the crossing and the east strip therefore runs from a register to a
register, with no logic at either end of the wire beyond the register's own load enable.

At the crossing, a round-robin choice between the heads of the lane 0 and lane 2 FIFOs
loads the crossing register, which drives the shared record bus east along the mid
channel into the shared queue in the east strip. The crossing sends a record only while
it holds a credit for a queue entry. It also keeps the queue's write pointer and sends
one write strobe per entry, so each strobe lands directly on its entry's load enable. The
queue returns one credit for each record it passes on, through a register in the east
strip and another at the crossing. An entry becomes the queue's head two cycles after it
is written, once its registered valid has been counted, so that the lane of the next head
is always known from stored bits a cycle ahead. A credit can then be spent again five
cycles after it was spent (crossing register, queue entry, count, and the two return
registers), so the queue has five entries and passes one record per cycle.

Each queue entry keeps a bit that names its lane, and the queue's head asks for the turn
of that lane. One round-robin arbiter in the east strip then serves the four lanes, one
record per cycle for ``desc_*``, from the shared queue and the FIFOs of lanes 1 and 3.
Its grant is a register, set from the heads that each source will have after the edge,
and it moves on after a record leaves or when its lane has no head. Every backlogged
lane gets an equal share (lanes 0, 1 and 3 a third each, for example), and records of
one lane keep their order.

Without back-pressure, a record is on ``desc_tdata`` two cycles after the lane's
``le_valid`` for lanes 1 and 3, and five cycles after it for lanes 0 and 2, since the
crossing register adds a cycle and the shared queue two.

Exception arbiter and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Parser exception records cross the die as two 64-bit halves and land in two registers in
the east strip that ``pe_valid`` alone loads. Once both halves have landed, the record
is pushed into the exception FIFO, where its claim has kept a place for it. The FIFO's
push and pop go back to the claim count in the west through a register at each end, so
they arrive two cycles late. A late push frees the packet's descriptor place late, and a
late pop its exception place, so both only overstate the claims.

The output stage of each stream is a register with a spare entry behind it. The
exception stream's stage takes either the head of that FIFO or a miss from the merge,
and the two take turns when both are waiting. A miss that finds both entries full
leaves on the descriptor stream instead and ``MISS_DIVERTED`` counts it as it enters
that stream's stage. A full control-plane path then cannot stop a lane. This matters
because the install that ends a run of misses waits behind them in the same lane.

Register file
~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``reg_clk`` and holds the registers listed in the interface
document. A write to ``CMD`` sends one maintenance request through the distribution, to
the lane that the hash picks or, for a counter read, the lane that ``CMD_ARG`` names.
Only one command is outstanding, and the lane's three-beat response on ``lr_*`` fills
``CMD_STATUS``, ``RESULT_LO`` and ``RESULT_HI``. Since ``lr_data`` is zero while
``lr_valid`` is low, the four responses are merged by OR gates, and those of lanes 1 and
3 are merged first at the central crossing. ``EXCEPTIONS`` and ``MISS_DIVERTED`` count
beside the register file, from one-bit events that leave the east strip from a register
and are registered again on arrival. The outstanding-command flag, ``CONTROL``,
``TIMEOUT`` and the counters ``PARSED``, ``EXCEPTIONS`` and ``MISS_DIVERTED`` are kept
in the core domain (see Resets).

Partition ports
---------------

Every partition input and output is registered inside the partition, except where a
row says otherwise, so top paths run flop to flop. Each partition takes its clock from
a clock gate in the top and a registered synchronous reset ``core_rst`` (active high)
from the top. Scan ports stand in the RTL with ``scan_out`` tied low until the flow
stitches the chains.

gtpu_parser
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     - Gated clock, synchronous reset
   * - ``hdr_tdata``, ``hdr_tuser``, ``hdr_tlast``, ``hdr_tvalid``
     - in
     - 512, 32, 1, 1
     - Header stream, straight from the top's ports
   * - ``hdr_accept``
     - in
     - 1
     - The top's ``hdr_tready`` register; a beat is taken when ``hdr_tvalid`` and
       ``hdr_accept`` are both high
   * - ``pd_valid``, ``pd_data``
     - out
     - 1, 90
     - Descriptor (``gtpu_pkg::parsed_t``), one cycle per packet
   * - ``pe_valid``, ``pe_data``
     - out
     - 1, 64
     - Exception record (``exception_record_t``) in two consecutive cycles, bits
       127:64 first
   * - ``busy``
     - out
     - 1
     - Any stage holds a beat or a packet
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan

The parser never stalls. The top keeps ``hdr_accept`` low unless it has room for the
records of every packet that can be inside the parser.

gtpu_lane
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     - Gated clock, synchronous reset
   * - ``lane_id``
     - in
     - 2
     - Lane number, tied in the top
   * - ``cfg_aging_en``, ``cfg_timeout``
     - in
     - 1, 12
     - Core-domain configuration from the top, static between writes
   * - ``li_valid``, ``li_op``, ``li_data``
     - in
     - 1, 2, 88
     - Request (``request_t``, ``op_t``). The top sends one only when the lane's input
       FIFO has room, counted by credits
   * - ``li_pop``
     - out
     - 1
     - One pulse for each request that leaves the input FIFO; returns a credit
   * - ``le_valid``, ``le_data``
     - out
     - 1, 128
     - Egress record, one per cycle
   * - ``le_ready``
     - in
     - 1
     - Registered in the top; while it is high the lane may send a record in the next
       cycle. The top's FIFO keeps room for two records already on their way
   * - ``lr_valid``, ``lr_data``
     - out
     - 1, 32
     - Maintenance response, three beats in consecutive cycles (status, result low,
       result high); ``lr_data`` is zero while ``lr_valid`` is low
   * - ``busy``
     - out
     - 1
     - Anything in the lane is not empty, a packet is held, or the clear is running
   * - ``ready``
     - out
     - 1
     - The clear after reset has finished
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan

The status beat of a maintenance response is ``[3:0]`` status, ``[4]`` way,
``[12:5]`` set, ``[14:13]`` lane, other bits zero.

Clocks
------

``core_clk`` is the only clock that enters the block, 1.0417 ns (0.96 GHz) in the base
and 1.000 ns after the ECO. ``reg_clk`` is ``core_clk`` with every other pulse removed by
the divider gate. It rises on every second rising edge of ``core_clk`` and is high for
half a core period, which is not a 50% divide by two, so the SDC defines it as a
generated clock on the gate output with ``-edges {1 2 5}``.

.. code-block:: text

   edge            1     2     3     4     5     6     7     8     9
   core_clk        /-----\_____/-----\_____/-----\_____/-----\_____/
   reg_clk         /-----\_________________/-----\_________________/
   reg_clk_phase   \___________/-----------\___________/-----------\

``reg_clk_phase`` is a ``core_clk`` register that is high in the core cycle ending on a
``reg_clk`` rising edge. An AXI4-Lite master on ``core_clk`` uses it as its enable, and
so drives and samples the bus on ``reg_clk`` edges. Each ``reg_clk`` edge is also a
``core_clk`` edge, and paths between the two clocks are ordinary synchronous paths of
one core period with no synchronizer and no exception. There are no asynchronous clocks.

Setup uncertainty is 3% of each period (31.3 ps on ``core_clk`` and 62.5 ps on
``reg_clk`` in the base, 30 ps and 60 ps after the ECO), and hold uncertainty is 8 ps.
Derates are 5% early and late on cells and nets, and 10% on the SRAM macros, whose views
are typical only. Setup is checked at SS (0.63 V, 100 C), and hold at SS and at FF
(0.77 V, 0 C). Figures that rest on the SRAM views are estimates.

Resets
------

Each domain can be reset alone, and the interface document (Resets) gives what is seen at
the ports in each case. Both resets are asynchronous at the pins. Each passes through a
synchronizer on ``core_clk`` that synchronizes its assertion as well as its release, so
all logic enters and leaves reset on clock edges and the ports can be closed before
anything behind them is reset. ``test_mode`` bypasses the synchronizers and makes both
resets come straight from their ports for scan. Flops have a synchronous reset or none,
which lets all functional flops become scan flops.

Core reset
~~~~~~~~~~

The synchronized core reset clears the registers that drive ``hdr_tready``,
``desc_tvalid`` and ``exc_tvalid`` on the next edge, and the AXI4-Lite ready signals
fall at the next ``reg_clk`` edge. The partitions and the top's core logic get the reset
one edge later through the ``core_rst`` register stage, so the stream ports are closed
for one cycle before the logic behind them is reset. Ready and valid signals at
the ports come only from registers. A record that was on ``desc_tdata`` or
``exc_tdata`` is withdrawn without a handshake.

All partition clock gates are held open from the second edge after the synchronizer
asserts until the lanes have cleared, so a lane that was idle is reset as well. Its first
clock edge is then the third, so each partition's ``core_rst`` stays asserted one cycle
longer than the synchronizer output. A reset that spans a single edge would otherwise be
over before a sleeping lane sees it. After reset each lane clears the valid bits of both
TEID ways and all context words before it accepts anything. This takes 256 cycles,
with the two ways and the four context macros cleared in parallel. The handle store is
not cleared, because a handle is read only where the context's bitmap marks it held. A
lane reports ``busy`` and keeps ``ready`` low during the clear, and ``hdr_tready`` and
the AXI4-Lite ready signals open when all four lanes are ready. A core reset therefore
drops all sessions and held packets, and restores the counters, ``CONTROL`` and
``TIMEOUT`` to their reset values.

If the reset cut a packet between its beats, the tail beat reaches P0 in the first-beat
position with ``hdr_tlast`` high and is dropped without a record. A register command
that the reset cut off completes with ``ABORTED``.

Reg reset
~~~~~~~~~

A reg reset alone resets the register file and the AXI4-Lite state. Traffic goes on as
programmed, because ``CONTROL`` and ``TIMEOUT`` live in the core domain. The AXI4-Lite
ready and valid signals are low during the reset. The outstanding-command flag is kept in
the core domain and survives the reg reset. While it is still set after the reset, the
ready signals stay low until the lane's response to the old command has arrived and has
been discarded, since it would otherwise complete the next command.

Both resets
~~~~~~~~~~~

The plan stopped the ``reg_clk`` divider while both resets were asserted. We keep it
running instead and hold its enable high, so ``reg_clk`` follows ``core_clk`` for that
time. A stopped ``reg_clk`` would leave the register file's ready and valid registers
unknown from power-on until a reset was released, while the interface requires them
low during reset. Both resets are judged from the ``core_clk`` synchronizers, and the
reg-domain reset is held asserted while both are, so the register file leaves reset on
a ``reg_clk`` edge in whichever order the pins are released.

Modes and scan
--------------

The block has two modes, each with an SDC for each level.

- ``func``: ``test_mode`` and ``scan_en`` low, clocks as above.
- ``shift``: scan shift at 100 MHz with both clocks at 10 ns, ``scan_en`` and
  ``test_mode`` high. The test enable of the divider gate passes all pulses, which makes
  ``reg_clk`` equal to ``core_clk``, and the partition gates pass them too.

``scan_en`` is the test enable of the clock gates and the select of the scan flops.
Each partition has two chains and the top has two, twelve in all, on ``scan_in[11:0]``
and ``scan_out[11:0]`` as listed in the interface document (Ports). The flow stitches
each level's chains inside that level after placement.

Floorplan
---------

The floorplan follows the data flow from west to east. The parser sits on the west edge
at mid-height, 14 um in from the die edge to leave tapped rows for the ingress port
buffers. Its ingress pins run along its whole west edge, and its outputs and clock pin
sit at the middle of its east edge. The register file and reset logic sit below the
parser, under the AXI4-Lite pins. The lanes form a 2 x 2 array east of the parser with
12 um channels. Lanes 0 and 1 form the north row in R0 and lanes 2 and 3 the south row
in MX, so that the clock pins of all four face the horizontal mid channel. A lane takes
requests and sends maintenance responses on its west edge and sends records on its east
edge. The merge, the FIFOs of lanes 1 and 3, the exception FIFO and the east port buffers
fill the east strip.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Edge
   * - ``hdr_*``
     - west
   * - ``desc_*``, ``exc_*``
     - east
   * - ``axil_*``, ``reg_clk_phase``, ``scan_*``, ``test_mode``
     - south
   * - ``core_clk``, ``core_rst_n``, ``reg_rst_n``
     - south, middle

Sizes
~~~~~

We size the outlines from the planned cell counts at 0.17 um2 per cell, an ASAP7 mix of
about a quarter scan flops (0.36 um2 for ``SDFHx1``) and simple gates near 0.1 um2. A
lane's macros take 2 x 16.72 x 42.0 um plus 12 x 8.36 x 33.6 um, which is 1,404 plus
3,371, or 4,775 um2.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Level
     - Cell area
     - Macro area
     - Utilization
     - Core area
     - Outline
   * - ``gtpu_lane``
     - 3,400 um2
     - 4,775 um2
     - 54%
     - 15,140 um2
     - about 150 x 100 um (3:2)
   * - ``gtpu_parser``
     - 3,400 um2
     - none
     - 52%
     - 6,540 um2
     - about 81 x 81 um
   * - ``gtpu_top``
     - 1,870 um2
     - partitions
     -
     - 96,800 um2
     - 440 x 220 um (2:1)

The top is set by the partitions. Across the die, the 14 um inset, the parser (81 um), a
12 um channel and two lanes (150 um each) with a 12 um channel between them make 419 um,
and the east strip takes the other 21 um of 440 um. Down the die, two lanes (100 um
each) and the 12 um mid channel make 212 um, which leaves 4 um at the north and south
edges of 220 um. The partitions cover 66,600 um2, and the top's own cells (about
1,870 um2) fit in the remaining 30,200 um2, mostly below the parser and in the east
strip. The parser's west edge carries 546 ingress inputs in 81 um, a pitch of about
0.15 um, spread over M4 and M6.

Inside a lane the fourteen macros stand in two rows along the north and south edges in
data-flow order, with the TEID table at the input end, the context in the middle beside
the update logic and the handle store toward the output end. A row of seven macros (one
TEID way, two context macros and four handle macros) is 66.9 um wide, which leaves about
83 um of each row for pin channels and logic. The rows are 42.0 um deep at the TEID end
and 33.6 um elsewhere, leaving 16 to 33 um between them for the pipeline. Macro pins are
on one edge on M4 and face shared channels wide enough for about five hold buffers per
input. The parser has no macros and is limited by wiring, which is why it is planned at
52%.

Mid channel
~~~~~~~~~~~

Horizontal top routing can use only the channels, because the partitions own M1 to M6
and M7 is vertical. The mid channel is the top's only horizontal path east of the
parser. Its 12 um hold 250 tracks on M4 (48 nm pitch) and 187 on M6 (64 nm pitch), and
after the power grid and the router's reserve we count on about 300 long-haul tracks. The
west half carries the request bus (about 92 signals), the merged response of lanes 1 and
3 (33), the exception halves (about 65) and three event lines from the east strip, about
195 in all. The east half carries the shared record bus of lanes 0 and 2 (135 with its
valid, lane bit, four write strobes and the credit return), the exception halves and the
event lines, about 205 in all. The first global route of the top must confirm this. If it does
not hold, the next step is routing strips along the north and south die edges.

Budgets
-------

Clock tree
~~~~~~~~~~

The top's trunk runs along the mid channel with the root near the central crossing, and
the partition clock pins lie on that line. Insertion delay from the ``core_clk`` port is
budgeted at 300 ps to a partition clock pin, the partition's clock gate included, and
250 ps inside a partition, 550 ps in all. With the 5% late derate this is 578 ps against
the limit of 595 ps. Skew is at most 100 ps over all registers of the flat design, so
the top balances each partition's branch using that partition's latency and places
its registers at the same depth. We keep the registers on port paths within 30 ps of
their clock's mean arrival at each corner, since the port budgets count from that mean.

At least 90% of flops sit behind clock gates at each level, and standard-cell power with
no traffic and the clocks running stays at most 15% of the workload's.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route and strap up to M6 and the top up to M7. M8 and M9 belong to the chip.
The static IR-drop limit of 3% per rail is shared as 2% in the top and 1% inside each
partition, because a partition's drop adds to the top's. The top's analysis takes its
sources at the chip's M8 straps, every 20 um, where they cross our M7 straps. It counts
3 mW for each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_128x64``, which is
30 mW per lane and 120 mW for the block.

SLVT cells make up at most 35% of the cells at every level, before and after the ECO.
The base targets about 25% to leave the ECO room.

Ports and partitions
~~~~~~~~~~~~~~~~~~~~

The top's port budgets are shares of the period taken outside the block, per interface
and the same in both directions. They count from the mean clock arrival at the block's
port registers, which the constraints set at each corner, and *Ammonite-GTPU
integration notes* (Port timing) publishes the shares and those latencies. The partition
budgets below follow from the top's. A partition's port budget counts from the mean
clock arrival at the partition's port registers. The top takes what its longest path to
a partition pin needs, and the partition gets the rest of the period. A partition input
is launched by a register in the top (50 ps clock-to-output for ``SDFHx1`` at SS) and
crosses up to about 330 ps of buffered wire, which with the 5% derate arrives 400 ps
after the clock. A partition output crosses the same wire to a register in the top with
30 ps of setup, and it must leave the partition pin 380 ps before the edge. These are times rather than
shares, since the wires stay the same when the clock moves, and the partition's part
shrinks by 41.7 ps in the ECO.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Budget
     - Top
     - Each partition
   * - ``core_clk`` insertion delay
     - 300 ps, port to partition clock pin
     - 250 ps, clock pin to registers
   * - Skew
     - 100 ps over all registers, flat
     - balanced around the partition's mean latency, which the top matches
   * - Partition inputs
     - 400 ps, register in the top to partition pin
     - 642 ps in the base, 600 ps after the ECO
   * - Partition outputs
     - 380 ps, partition pin to register in the top
     - 662 ps in the base, 620 ps after the ECO
   * - Ingress ``hdr_*`` at the parser
     - 500 ps, the 469 ps outside the block plus about 30 ps for the port buffer and the
       14 um to the parser
     - 542 ps in the base, 500 ps after the ECO
   * - Static IR drop per rail
     - 2%
     - 1%
   * - Routing layers
     - M1 to M7
     - M1 to M6
   * - SLVT share of cells
     - at most 35%, about 25% in the base
     - at most 35%, about 25% in the base

Wire reach
~~~~~~~~~~

A link in the top from one register to another gets for its wire what a cycle leaves
after the clock and the two registers. We measured repeated wires on the routed and
extracted top of top-route-2 at SS, with the 5% late derate. A stage runs from the input
of one buffer to the input of the next, so it includes the buffer. The 21 stages driven
by ``BUFx12f`` or ``BUFx16f`` over 90 to 175 um of route, at least 70% of it on M4 and
M5, take 53 to 96 ps per 100 um of route, 67 ps at the median. Smaller drivers and runs
left long on M2 fall at the slow end (one stage of 156 um on M2 in the mid channel took
163 ps). We count 70 ps per 100 um, and 96 ps for the slowest stage.

.. list-table:: One cycle of a register-to-register link at SS, ps
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Base
     - ECO
   * - Period
     - 1,041.7
     - 1,000.0
   * - Setup uncertainty
     - 31.3
     - 30.0
   * - Clock skew against the link, derate included
     - 165
     - 165
   * - Clock-to-output of ``SDFHx1`` into a wire
     - 90
     - 90
   * - Setup of ``SDFHx1``
     - 25
     - 25
   * - Left for the wire
     - 730
     - 690
   * - Reach at 70 ps per 100 um
     - 1,040 um
     - 990 um
   * - Reach at 96 ps per 100 um
     - 760 um
     - 720 um

The skew is the worst found on the failing links of top-route-2. There the launching
register was late in the tree and the capturing one early, and the derate widens the gap
(``lanes_ready`` at 567.5 ps, lane 3's gate enable register at 396.8 ps, less 5.3 ps of
shared path). The top's registers get the clock between 450 and 586 ps in that run.
Clock-to-output and setup are those of the same paths (77 to 92 ps into 3 to 6 fF, setup
9 to 25 ps). A register that also drives a 128-bit multiplexer is slower, such as the
read pointer of lane 1's record FIFO at 161 ps. A clock gate's enable has a setup of 50
to 60 ps, which takes another 50 um or so.

The links of the top, measured between the areas that the floorplan gives them on a die
of 440 x 220 um, are listed below. The longest is 560 um, about 390 ps of wire, so a wire
alone fits in a cycle everywhere, even at the slowest stage.

.. list-table:: Register-to-register links of the top
   :header-rows: 1
   :widths: 56 30 14

   * - Link
     - From, to
     - Length, um
   * - ``east_rst`` and ``core_closing`` to the merge and the exception FIFO
     - south-west, far end of the east strip
     - 560
   * - Gate hold to the registers beside the gates of lanes 1 and 3
     - south-west, mid channel
     - 370
   * - Lane ``ready`` to the reset control, configuration to the lanes
     - west edge of lanes 1 and 3, south-west
     - 350
   * - East-strip events to the counters and the header admission
     - east strip, south-west
     - 380
   * - Parser exception halves
     - parser's east edge, east strip
     - 340
   * - Lane requests, wake registers and ``li_pop`` of lanes 1 and 3
     - parser's east edge, lanes 1 and 3 and their gates
     - 250
   * - Shared record bus and its credit return
     - central crossing, east strip
     - 170 to 270
   * - Responses of lanes 1 and 3 after the crossing register
     - central crossing, south-west
     - 290
   * - Merge routing to the exception FIFO
     - within the east strip
     - 210

What failed in top-route-1 and top-route-2 was logic on these links rather than wire.
``lanes_ready`` reached lane 3's gate enable register through the distribution's send
logic, along about 650 um of route through seven gates and nine buffers, for a link of
370 um. Every link above now starts and ends in a register with a few gates at most at
either end. The merge's routing into the exception FIFO keeps more logic, but stays
inside the east strip. This holds for the placement that the floorplan intends, and the
next top run must show that the placer keeps each link's logic at its ends.

Cell counts
-----------

The planned counts were the estimates that the first outlines rested on. The first
synthesis of each level (ORFS synthesis with clock gates, before scan and placement)
gave the counts below, each from the run named beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - level
     - instances
     - planned cells
     - first synthesis (run)
   * - ``gtpu_parser``
     - 1
     - 20,000
     - 17,939 (parser-place-1)
   * - ``gtpu_lane``
     - 4
     - 20,000 each
     - 18,683 each (lane-place-1)
   * - ``gtpu_top``, own logic
     - 1
     - 11,000
     - 10,307 (top-place-1); 12,165 with the crossing stage (top-place-4)
   * - Unique cells
     -
     - 51,000
     - 46,929; 48,787
   * - All instances
     -
     - 111,000
     - 102,978; 104,836

``REORDER_SLOTS`` stays at 8. It brings the lane nearest its planned size, and 4 would
remove four handle macros and narrow the window logic, taking the lane further
from it. Every level came in under its plan, the parser by 10%, because clock gates took
the place of the load-enable multiplexers that the estimate had counted. We pad nothing
and correct the plan instead: the planned sizes are now 18,000 cells for the parser,
18,700 for each lane and 10,300 for the top's own logic, 103,000 in all, and the
outlines are derived from the placed cell area of these runs (the growth from synthesis
to placement is measured in ``flow/common/outline.tcl``). The register stage between the
central crossing and the east strip (see Egress merge) then added about 1,860 cells to
the top, whose planned size is now 12,200, 105,000 in all. The top's outline follows
from the partitions and channels, not from its own cells, so it is unchanged.

Each lane instance holds 14 SRAM macros, 56 in all.

RTL freeze
----------

The RTL is frozen at commit 2d4a16d (the registered four-lane merge). Every level was
taken to GDS on it: the parser in parser-route-2, the lane in lane-route-3 and the top in
top-route-1 and top-route-2. The two top runs missed setup at SS on links that carried
logic across the die, which called for one change to the top's RTL after the freeze: a
register at each end of those links (see Wire reach and the design review). The parser
and the lane are unchanged. The outlines under Floorplan and the sizes under Cell counts are
goals from here on. A later change to ``rtl/`` needs a reason from a report, a review row
or a failing test, named in its commit message, and the levels it touches are routed and
signed off again.

Timing ECO
----------

After netlist freeze ``core_clk`` rises to 1.0 GHz (``reg_clk`` 0.5 GHz) for the B0
stepping, and A0 ships the base. The ECO works on the routed base databases, with RTL,
floorplan, pins, macros, clock tree and power grid frozen. Each round is a script that
sizes, buffers and swaps threshold voltage, is proved equivalent and is signed off at
1.000 ns with every other target unchanged. Over all rounds at most 4% of a level's
instances are added, resized or moved. The base keeps placement room and SLVT headroom
for this.

Release 1.1
-----------

Release 1.1 takes IPv4 headers with options off the fast path (see Parser) and adds
spare cells to every level. It is built by ECO on the routed 1.0 GHz databases rather
than by a new run of the flow, and the result is the B1 database. The RTL and the
testbench of release 1.0 stay as they are, so that A0 and B0 can still be rebuilt. The
new RTL, reference model and testbench are patches that the build applies to a copy,
and B1 is judged from that copy. Only the parser changes its function, and the lanes
and the top differ from B0 by their spare cells alone.

These patches and steps rest on release 1.0's RTL and databases, and they run at commit
b9ddf2e. Releases 1.0.1 and 1.0.2 mend four faults in the lane and the register file by
new runs of the lane and the top, so their B0 is not the database that B1 was built on.
The Makefile no longer includes the B1 steps, and B1 stays unbuilt until its patches are
carried onto release 1.0.2.
