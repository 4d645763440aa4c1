Protocol models
===============

The session lane holds packets back and releases them in sequence order, and its
context update is a loop through memories that are read three stages before they are
written. Both are checked by Murphi models in ``model/``, run with rumur:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Contents
   * - ``sequence.m``
     - The sequence rules of one session, one request at a time, with the records
       checked by a model of the scheduler
   * - ``pipeline.m``
     - Stages L0 to L5 of one lane, cycle by cycle, with the TEID table, context
       words, handle store and release queue, checked against a sequential lane

``make model`` (the ``model`` target of ``model/Makefile``) builds both with four
threads, runs each with a limit of five minutes, and then runs the known-bad variants
listed below, each of which must fail on its own check. Scratch files go to
``build/model``. The models are not run in CI.

Message model
-------------

The lane holds one way of one set, with its TEID table entry (TEID A, TEID B or
free), its context word (started, expected, held-slot bitmap, timeout passed), its
eight handle slots and the lane's held count. Any of these requests can come next:
a packet of either TEID with any sequence number or none, an install or remove of
either TEID, the aging sweep, the hold time reaching the timeout, and the end of
traffic. The lane handles each request whole, as the session update does, and sends
its records to the scheduler. The scheduler keeps the state of every handle (idle, in
the lane, held), and a record that the state does not expect is an error.

The 16-bit sequence number is cut to 5 bits. The lane looks at a sequence number only
through its distance ``d`` from the expected one, which falls in one of four ranges
(0, 1 to 7, 8 to 32767, 32768 and up), and through its slot, the number mod 8. With 32
numbers the ranges become 0, 1 to 7, 8 to 15 and 16 to 31, so every outcome of the
sequence rules is still reached, all eight slots and every window offset stay whole,
and because 8 divides 32 the slot mapping is the same on both sides of the wrap. The
expected number takes all 32 values, so the wrap falls at every place in the window.

The lane never reads a handle, so each arriving packet gets the handle numbered after
its slot when that one is idle, else the first idle one. This keeps handle
permutations out of the state space. The timeout is a flag that can be set at any time
after the hold time is taken, which covers every ``TIMEOUT`` value and tick phase.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - How
   * - Order
     - Each packet sent on (a ``FORWARD`` with a sequence number, or a handle of a
       ``RELEASE``) is 1 to 16 numbers, at most half the space, after the previous
       one since the session was installed
   * - Exactly once
     - Every packet leaves the lane with one record, and every held packet with one
       release or drop. The scheduler refuses a second record for a handle.
   * - Window
     - Each held packet sits in its own slot, 1 to 7 after the expected number. The
       expected number's slot is never held, and the held count equals the bitmap.
   * - Drops
     - After a remove, or an install over a live session, nothing is held
   * - No deadlock
     - Once traffic stops, every state can still reach one with nothing held
       (a liveness property, checked by rumur as reachability from every state)

The model explores 32,646 states and finds no error in about 5 seconds.

Pipeline model
--------------

The pipeline model holds one set of one lane with both ways, so two sessions whose
words share every address bit but the way. Each cycle L0 takes one request or none,
every token moves one stage, and ``le_ready`` is high or low.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work in the model
   * - L0
     - Takes the request if a credit is free and no install or remove is in L1 to L4.
       An install or remove is taken only when L1 to L5 are empty. The token takes a
       credit, and the sequential lane processes it at once.
   * - L1
     - Reads the TEID table and both context words. A word that L4 writes on the same
       edge reads as the old one. The word that L4 writes is captured with its way.
   * - L2
     - Selects the hit way and merges into the context register the token at L4, else
       the captured write, else the word read. Registers whether the token at L3 has
       the same session.
   * - L3
     - Takes its own last result (the token now at L4) when the registered match says
       so, else the context register, and runs the session update
   * - L4
     - Writes the context word, writes a held handle or reads the handles to release,
       and writes the TEID table for an install or remove
   * - L5
     - Writes one release-queue entry, or hands the credit back if the token makes none

An entry leaves the queue in a cycle with ``le_ready`` high and then returns its
credit. An entry with two records needs two such cycles in the lane, which the free
choice of ``le_ready`` already covers, so the model drains one entry per ready cycle.
Requests are packets of either TEID in order or one ahead (forward, hold, duplicate
and release), a context read, an aging sweep of either session, and an install or
remove of either TEID. Every sweep finds its session aged. The sequential lane gives
each token the session and the context word that it must see at L3.

The model is cut to two slots, a 2-bit sequence number and five queue entries. The
bypass paths carry whole words, so the window size does not matter to them. Two slots
give hold, duplicate and release, and a 2-bit expected number still shows a missed
update. Five entries are the fewest that let five tokens follow each other from an
empty queue, which gives every same-session spacing up to four. The credit rule does
not depend on the depth.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - How
   * - Context
     - Each token at L3 sees the session and the context word that the sequential
       lane gave it
   * - Handles
     - Each released handle read at L4 is the one held for that slot
   * - TEID table
     - The single-port table is never read at L1 and written at L4 in one cycle
   * - Release queue
     - No entry is written into a full queue
   * - No deadlock
     - An empty lane with an empty queue always has a free credit. No stage after L0
       stalls, and the queue gives up an entry in every cycle with ``le_ready`` high,
       so this is the only way the lane can hang.
   * - Idle lane
     - With nothing in flight, the memories equal the sequential lane, held handles
       sit in their own slots, and the held count equals the bitmaps

The model explores 4,814,281 states and finds no error in about 90 seconds.

Known-bad variants
------------------

Each model has a constant ``MUTATION``, and the Makefile builds every variant and
requires it to fail with the message below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Model
     - Variant
     - Failing check
   * - sequence 1
     - Remove and install clear the context without a drop record
     - ``install over a live session drops its held packets``
   * - sequence 2
     - The sweep and a far-ahead packet release in slot order
     - ``packets leave in sequence order``
   * - sequence 3
     - The sweep runs only while two or more packets are held
     - liveness ``held packets leave``
   * - pipeline 1
     - L1 does not capture the write that lands on its own read edge
     - ``context seen at L3``
   * - pipeline 2
     - A token returns its credit when it writes its entry, not when the entry leaves
     - ``release queue overflow``
   * - pipeline 3
     - L0 holds only while an install or remove is in L1 or L2
     - ``TEID table read and written in one cycle``
   * - pipeline 4
     - The L3 loop ignores its own last result
     - ``context seen at L3``
   * - pipeline 5
     - A token that makes no entry keeps its credit
     - ``an empty lane takes a request``
   * - pipeline 6
     - L2 does not merge the token at L4
     - ``context seen at L3``

Counterexample without the write-edge capture
---------------------------------------------

With pipeline variant 1 the checker stops at ``context seen at L3``. The trace
installs a TEID (session S, way 0), and then, counting from the first packet:

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 22 14 14

   * - Cycle
     - L0
     - L1
     - L2
     - L3
     - L4
   * - 0
     - A (S, seq *n*)
     -
     -
     -
     -
   * - 1
     -
     - A
     -
     -
     -
   * - 2
     -
     -
     - A
     -
     -
   * - 3
     - D (S, seq *n* + 1)
     -
     -
     - A
     -
   * - 4
     -
     - D reads S, old word
     -
     -
     - A writes S
   * - 5
     -
     -
     - D merges nothing
     -
     -
   * - 6
     -
     -
     -
     - D sees S before A
     -

Cycles 1 and 2 carry no request in the trace, and packets of other sessions there give
the same result. A is the first packet since the install, so D finds the session not
started and takes itself for the first packet. On a running session D finds expected
*n* and holds *n* + 1, which is the failing case of the design review's context bypass
finding. Without the loop mux (variant 4) or the L4 merge (variant 6) the same check
fails at spacings 1 and 2.

Findings and decisions
----------------------

The models find no error in the sequence rules of the interface document or in the
bypasses, credit rule and command hold of the implementation plan. They do fix these
points:

- The plan gives no release-queue depth. A token holds its credit from L0 until its
  entry leaves the queue, seven cycles when ``le_ready`` is high, so one request per
  cycle needs at least seven entries, and more when entries carry two records.
- L0 must hold while an install or remove is anywhere in L1 to L4. A token admitted
  while the command is at L3 reads the single-port TEID table in the cycle that the
  command writes it. L0 may take the next request while the command is at L5.
- A read takes a credit although it makes no entry, because the rule counts every
  token in flight. A token without an entry hands its credit back at L5, and a lost
  credit of this kind shows as a lane that refuses requests while empty.
- The far-ahead range ends at ``d = 32767``, so a forwarded packet can be 32,768
  numbers past the last one sent. The order check accepts up to half the space, but a
  scheduler that compares sequence numbers by serial arithmetic cannot order that pair.
- The sweep must run while even one packet is held (sequence variant 3).

The writer of the models decided these points, which the documents leave open:

- The first packet since an install is the first one with a sequence number. Packets
  without one are forwarded and do not start the session.
- A remove writes a cleared context word (not started, nothing held), so a later
  sweep of that session finds nothing. An install into a free way does not look at
  the old word.
- The hold time is taken again only when a packet is held while nothing else is, and
  when a release leaves packets held. An in-order packet that releases nothing leaves
  it as it was.
- Order is checked per installed session, with serial arithmetic over the sequence
  space (a packet is in order when it is 1 to half the space after the last one sent).
- In the pipeline model the TEIDs are compared as they are read at L1. This gives what
  L2 gets, because no table write meets a token in flight.

Bench cases
-----------

The lane testbench (``tb/lane/gtpu_lane_tb.sv``, module ``gtpu_lane_tb``) replays the
cases below on ``gtpu_lane`` alone. It runs lane 2 with three sessions, sends their
first packets, and waits until the lane is idle before every case, so that requests
in consecutive cycles at ``li_valid`` reach L0 in consecutive cycles. Aging is off
except in the ``aging`` run, ``le_ready`` is high except in the ``backpressure`` run,
and every record is compared in full with a reference lane in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Session
     - Set, way
     - TEID
     - Use
   * - S
     - 5, 0
     - 0x0000_0016
     - The session under test, expecting 100 after its first packet
   * - O1
     - 5, 1
     - 0x0000_0417
     - Other session of the same set, fills gaps
   * - O2
     - 9, 0
     - 0x0000_0026
     - Other set, fills gaps
   * - F
     - 7, 0
     - 0x0000_0C1D
     - Installed at the start of each spacing run

Runs ``spacing1`` to ``spacing4`` take the spacing *k* between two packets of one
session (one request per cycle, *k* - 1 cycles between them). Case 1 is the model's
trace. Cases 2 to 6 run twice, first with empty cycles in the gaps and then with
packets of O1 and O2 in turn, and *n* is what S expects at the start of each case.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Case
     - Requests, *k* apart
     - Records expected
   * - 1
     - Install F, then F 40, F 41
     - ``FORWARD`` 40 (count 1), ``FORWARD`` 41 (count 2)
   * - 2
     - S *n*, S *n* + 1
     - ``FORWARD`` *n*, ``FORWARD`` *n* + 1
   * - 3
     - S *n* + 1, S *n*
     - ``HOLD`` *n* + 1, ``FORWARD`` *n*, ``RELEASE`` (*n* + 1)
   * - 4
     - S *n*, S *n* + 1, S *n* + 2
     - Three ``FORWARD`` records
   * - 5
     - S *n* + 1, S *n* + 1 (new handle), S *n*
     - ``HOLD``, ``DUPLICATE``, ``FORWARD`` *n*, ``RELEASE`` (first handle)
   * - 6
     - S *n* + 2, S *n* + 3, S *n* + 20
     - ``HOLD``, ``HOLD``, ``RELEASE`` (*n* + 2, *n* + 3), ``FORWARD`` *n* + 20

Without the write-edge capture, case 1 at spacing 3 gives count 1 twice and case 2
gives ``HOLD`` for *n* + 1. Spacings 1 and 2 catch a missing loop mux and L4 merge,
and spacing 4 checks that the write has reached the memory.

The other runs replay the rest of what the models found:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Requests
     - Records expected
   * - ``latency``
     - S 30000, 60000 and 65529 (far ahead), then 65531 to 65535 and 0 to 1 back to
       back, then on an idle lane 65530
     - Seven ``HOLD``, then ``FORWARD`` 65530 and one ``RELEASE`` of the seven
       handles in order. Prints ``FIGURE lane_forward_latency`` and ``FIGURE
       lane_release_latency`` (cycles from the one with ``li_valid`` high to the one with
       ``le_valid`` high) and fails
       above 10.
   * - ``backpressure``
     - ``le_ready`` low for 40 cycles and then high two cycles in three, while four
       rounds of S *n* + 1, O1, S *n*, O2, S *n* + 3, S *n* + 2 are offered
     - Every record in order. A record may follow only a cycle with ``le_ready`` high.
   * - ``remove``
     - S holds *n* + 1 and *n* + 3, remove S, S *n*, install S, S 500, 502, 503,
       install S again, S 9, 10
     - ``DROP`` (*n* + 1, *n* + 3) and ``REMOVED``, ``MISS``, ``INSTALLED``,
       ``FORWARD`` 500, two ``HOLD``, ``DROP`` (502, 503) and ``REPLACED``,
       ``FORWARD`` 9 (count 1), ``FORWARD`` 10
   * - ``aging``
     - Timeout 2 ticks. S 100, 101, then 103, 104, 106 (slots 7, 0, 2), wait, 105,
       107, then 109 alone, wait, 110
     - Aged ``RELEASE`` (103, 104, 106), ``LATE`` 105, ``FORWARD`` 107, aged
       ``RELEASE`` (109), ``FORWARD`` 110

Every run ends by checking that ``busy`` is low once nothing is held or in flight.

What the models leave out
-------------------------

- Record fields other than kind, session and handles (packet count, QFI, QoS, offset),
  the result of a context read, and counter reads.
- ``SET_FULL`` and the other 255 sets. The message model holds one way, the pipeline
  model one set.
- Far-ahead and late packets in the pipeline model, and the hold time there (every
  sweep finds its session aged).
- The input FIFO, ``li_pop`` credits, the egress register and the maintenance
  response beats.
- The core reset and the clear after it. Both models start from a cleared lane.
- The choice at L0 between the input FIFO and the sweep. The models take any order,
  so they say nothing about starvation of one by the other.
- Aging switched off, and the 13-bit wrap of the hold-time difference.
