Parser, second route and whole sign-off
=======================================

The parser from its committed RTL to GDS after the hold work on the header inputs, and the
sign-off command's whole run on that database in both modes. The verdict is SIGNOFF PASS,
so the parser is the first level signed off. Its row in ``runs/signoff.csv`` comes from this
run (``signoff run signoff/gtpu_parser.toml --record``). The whole run was repeated on
commit bae4f54, after the top's RTL had changed around the parser, and passed again with
every recorded figure unchanged (record check 19 of 19).

.. image:: img/parser-route-2.png
   :width: 360

What changed since parser-route-1: the header inputs' minimum delay is derived from the top
(11 ps), the ingress registers stand in a band along the west edge (``flow/parser/ingress.tcl``),
the tree's clock gates are ICGx4 in LVT, hold repair may use the HB delay cells after the
tree, and the hold margin is 15 ps.

.. list-table:: Sign-off figures (slack in ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func
     - +176.8
     - +283.8
     - +342.4
   * - Setup WNS, shift
     - +4510.1
     - +4568.3
     - +4600.9
   * - Hold WNS, func and shift
     - +35.2
     - +19.0
     - +7.9
   * - Clock arrival at the registers (mean)
     - 214.5
     - 160.2
     - 131.0

Clock skew 40.1 ps, port skew 9.8 ps, clock slew at TT 24.1 ps. The flow's final report
(``make parser-final-report``) gives an insertion delay of 203.3 to 226.2 ps at SS and
124.0 to 143.2 ps at FF, inside the partition budget of 250 ps. Placed cells 21,381 (16,692
logic cells at synthesis), cell area 3,615 um2, utilization 59.5%, wire length 120,414 um,
no router or DRC violation, IR drop 0.13% (0.88 mV) with the supply at the block's M6 pins,
5.51 mW over the workload run. Coverage 100% of lines and branches; mutants 100% caught (85%
of the control mutants).

The sign-off notes that matter for later levels:

.. code-block:: text

   structure  latches that are listed: 11; constant outputs that are listed: 2
   equiv      compared only with scan_en = 0; outputs not compared: scan_out[0], scan_out[1]
   drc        the deck ran on 36 of the die's 81 windows
   ir         static, with ideal supplies: VSS over its 15 pin shapes on M6

The eleven latches are the scan lockup latches and the two constant outputs are the payload
offset's low bits, both allowed with their reasons in ``signoff/gtpu_parser.toml``. The IR
figure has the block's own drop only; the top's grid comes on top of it.
