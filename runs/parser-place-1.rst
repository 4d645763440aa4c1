Parser, first placement
=======================

The first full-size run of ``gtpu_parser`` through placement, from the committed parser
RTL. It set the parser's outline and showed that the wire-bound parser meets the clock
before the clock tree.

.. image:: img/parser-place-1.png
   :width: 400

Cells fill the square outline except its north-east and south-east corners. The ingress
pins run along the whole west edge, and the outputs and clock pin sit in the middle of
the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (plan 20,000)
     - 17,939
   * - Placed cells (logic and taps)
     - 18,804 (17,786 and 1,018)
   * - Flops, clock gates, flops behind gates
     - 5,147, 11, 99.7%
   * - Die
     - 82.62 x 82.62 um
   * - Utilization (target 52%)
     - 51.92%
   * - Setup WNS, TNS at SS, functional mode
     - +255.7 ps, 0
   * - Hold WNS at FF, ideal clock
     - +20.0 ps
   * - SLVT share
     - 11.1%
   * - Global route estimate
     - 19.9% of tracks, M2 39%, no overflow
   * - Run time, synthesis to placement
     - 5 min 42 s

The worst paths run from the extension walk's word select to its fault flags
(``step[n].u_walk.select_q`` to ``out_fault_type``, +256 to +281 ps) and from the
checksum pair select to the checksum sums (+268 ps).

The clock tree step of the same database failed. Hold repair stopped at the buffer limit
(RSZ-0060) after 3,887 buffers, at +3.9 ps against a 15 ps margin. The worst endpoints
are the ingress registers ``u_collect.first_data[*]``, which the header ports reach with
a 20 ps minimum input delay. That figure is being checked against the top's port
buffering before the next run.
