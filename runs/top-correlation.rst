Top, parasitic correlation: global route against extraction
==========================================================

On top-route-1 the flow read setup -18.0 ps at global route and the extracted design
-99.1 ps, and 216 slew misses repaired at global route came back as 236 after routing.
Repair at global route can only be as good as the estimate it works on, so we compared
the estimate with the extraction net by net on the latest routed top (top-route-2, the
same flow with the new M7 straps) and fitted the top's own layer RC from the result.

Method
------

``flow/top/correlation.tcl`` loads the global-routed database (``5_1_grt.odb``) with the
flow's layer RC (``LAYER_PARASITICS_FILE``, read by the flow's own ``load_design``) and
estimates every net from the router's wires. It then reads the extraction onto the same
netlist. It takes the 50 longest signal nets by routed length in ``6_final.odb`` and
reports for each the routed length by layer, the global-route length, total R (sum of
resistors), total C (ground and coupling, coupling counted as grounded) and the wire
delay from the driver to the worst load at SS (arrival at the load less arrival at the
driver). A least-squares fit of R and C on the length of each layer over the 200 longest
nets gives the per-um values that each source implies.

The extraction is the sign-off command's own (``signoff-top/parasitics/SS.spef``, written
during the sign-off run on top-route-2). It is the flow's ``6_final.spef`` apart from the
date line, since both are OpenRCX with the platform's rules and the same via resistances.
The run takes about three minutes at one thread, and names its report after
``CORRELATION_STEM``:

.. code-block:: text

   make top-correlation CORRELATION_RC=$PWD/flow/common/parasitics.tcl CORRELATION_STEM=5_9_correlation_before
   make top-correlation CORRELATION_STEM=5_9_correlation_after

Before: the platform's layer RC
-------------------------------

Lengths in um, R in ohm, C in fF, wire delay in ps (est: global-route estimate with
``flow/common/parasitics.tcl``, ext: extraction):

.. code-block:: text

   net          driver      fo    M2    M3    M4    M5    M6    M7 total  R_est R_ext  C_est C_ext  d_est d_ext
   li_data[4]   INVx6_R      4   166    93    36   120   155    73   642  17520 14561  110.8 124.0  264.9 250.7
   net4302      BUFx6f_L     4     0    35   180   152   174    96   638  11444 10861  110.9 114.2  194.5 219.2
   net4325      BUFx6f_L     4     0    37   176   148   174   103   637  11397 10810  110.2 133.3  190.1 295.0
   li_data[8]   INVx6_R      4     1    74   339   127     9    74   624  13458 12291  110.4 110.9  211.5 237.0
   li_data[27]  INVx5_R      4     0     1   169   183   165    75   592  10201  9741  103.8 118.6  171.0 216.3
   net4320      BUFx3_L      2     0     1   181   200     1    15   398   7970  7607   71.6  61.7  258.1 246.8
   net4114      BUFx3_L      2     1    46   169    85    12    86   398   7814  8128   66.8  81.8  268.9 356.3
   net4297      BUFx3_L      2     2     1     4    46   178   166   396   5590  5454   65.1  86.8  172.1 274.2
   net4112      BUFx3_L      2     0    80   178   137     0     0   396   9401  8527   69.8  71.1  257.3 272.1
   net4097      BUFx3_L      2     2    47   177   169     0     0   395   8867  8244   70.3  78.6  302.8 354.3
   net4072      BUFx3_L      2     5     5     3    41   166   174   395   5734  5572   64.3  91.7  163.6 285.0
   net4294      BUFx3_L      2     0    63    22    51   157   102   395   7068  6758   65.4  68.5  180.8 213.1
   net4110      BUFx3_L      2     6    45   166   158     4    16   394   8328  8343   67.9  58.1  277.0 259.0
   net4322      BUFx3_L      2     0    78   177   139     0     0   394   9274  8505   69.5  68.9  255.2 282.0
   net4118      BUFx3_L      2   157    87    11     0    10   129   394  12522  9651   65.0  65.4  409.0 382.0
   net4106      BUFx3_L      2   163    96    12   106     2    14   392  13863 10816   67.9  71.2  443.4 403.1
   net4312      BUFx3_L      2     0     0   167   169     9    47   392   7563  7094   69.4  72.2  243.8 289.9
   net4089      BUFx3_L      2     0     1    23   212   156     0   392   6587  6630   68.6  91.2  199.6 313.3
   net4314      BUFx3_L      2     5    44   164    42     5   131   392   7926  7265   66.2  60.8  265.5 260.2
   net4308      BUFx3_L      2     7     6   169   210     0     0   391   8346  7741   70.0  74.4  250.1 290.3
   net4123      BUFx3_R      2     0     1     9    49   166   166   391   5404  5397   64.2  83.0  170.9 274.9
   net4316      BUFx3_R      2     6     1     3    45   166   169   391   5647  5451   63.8  78.6  166.4 244.0
   net4070      BUFx3_L      2     0    43   167    82     7    91   390   7960  7349   67.2  84.1  275.1 367.7
   net4305      BUFx3_L      2     4   100   171   115     0     0   390   9728  8964   68.3  61.7  311.4 304.5
   net4336      BUFx3_L      2   165    75     2    82    12    55   390  13023  9852   66.6  74.9  428.0 436.6
   net4156      BUFx3_L      2     7     2     2    31   166   181   389   5552  5355   63.3  92.4  156.0 283.1
   net4108      BUFx3_L      2     0    38   166    37     8   139   388   7497  6896   65.6  67.8  253.0 296.5
   net4068      BUFx3_L      2     4     2     8   214   160     0   388   6694  6476   67.8  67.9  195.6 224.8
   net4102      BUFx3_L      2   156    64    10     0     9   148   387  11892  9011   64.0  72.9  386.8 418.8
   net4116      BUFx3_L      2     1    44   170   172     0     0   387   8578  7950   69.0  84.0  292.3 394.7
   net4120      BUFx3_L      2     0     0   171   215     0     0   387   7783  7471   69.5  78.6  246.7 320.6
   net4291      BUFx3_L      2   163    69     4    65     3    82   386  12690  9657   65.2  75.2  411.5 427.3
   net4095      BUFx3_L      2   166    88     6   126     0     0   386  13631 10500   67.1  70.2  438.7 409.2
   net4310      BUFx3_L      2     1    41   168   176     0     0   385   8557  7851   68.6  80.4  284.2 366.0
   net4318      BUFx3_L      2     0     0   166   124     3    90   384   7161  6717   67.0  92.3  228.3 372.6
   net4087      BUFx3_L      2     0    46   166    46     3   123   384   7664  7042   65.0  71.3  259.0 327.8
   net4074      BUFx3_L      2     1    10     3    48   166   155   383   5666  5619   62.7  71.5  162.7 218.3
   net4104      BUFx3_L      2   166    70     1     0     1   145   383  12285  9147   63.3  67.1  390.2 385.7
   net4324      BUFx3_L      2     1     0     2   124   164    86   379   5851  5733   64.0  58.4  174.1 181.9
   net4304      BUFx3_L      2   166    74     1     0     1   136   378  12296  9147   62.5  63.6  385.3 377.3
   net4124      BUFx3_R      2     0     4    10    18   189   148   369   5286  5333   61.1  75.3  159.7 225.6
   net4094      BUFx3_R      2   156    31    30    84    14    52   368  11835  9352   64.0  70.9  334.1 320.4
   net4261      BUFx3_R      2   158    36    27    57    18    69   366  12126  9589   63.3  59.5  363.9 310.4
   net4091      BUFx3_R      2   155    22    11     3    31   137   359  10702  8991   60.1  58.1  309.9 264.7
   net4127      BUFx3_R      2     1    14   187   139     7     5   353   7618  7606   63.3  66.0  229.0 254.5
   net4128      BUFx3_R      2     0     5     7    39   188   109   348   5006  5088   58.1  79.1  129.5 214.2
   net4296      BUFx3_L      2   162    60     4     0    12   108   346  11506  8545   58.1  48.5  245.6 165.0
   net5183      BUFx24_SL    1     0     0     1    69   277     0   346   4894  4789   61.0  62.0  106.0 134.7
   net4067      BUFx3_R      2     2    24    11    13   175   121   345   5415  5287   57.1  59.3  166.9 186.7
   net4133      BUFx3_R      2     0     0     1    28   189   121   339   4597  4542   56.2  57.6  125.1 137.3

Global route put every net within 1% of its routed length and on the same layers (the
200 longest nets have 15.4% of their global-route wire on M2 and 15.2% of their routed
wire). The difference is therefore in the per-um values, not in the wires:

.. list-table:: Per-um values implied by the 200 longest nets (ohm/um, fF/um)
   :header-rows: 1

   * - Layer
     - Share of wire
     - R, platform
     - R, extracted
     - C, platform
     - C, extracted
     - R, top file
     - C, top file
   * - M2
     - 15.2%
     - 46.8
     - 30.4
     - 0.185
     - 0.160
     - 30.4
     - 0.160
   * - M3
     - 11.0%
     - 38.2
     - 35.0
     - 0.154
     - 0.219
     - 35.0
     - 0.219
   * - M4
     - 22.6%
     - 21.1
     - 19.5
     - 0.189
     - 0.160
     - 19.5
     - 0.176
   * - M5
     - 16.6%
     - 19.3
     - 19.0
     - 0.172
     - 0.214
     - 19.0
     - 0.235
   * - M6
     - 22.7%
     - 13.1
     - 13.2
     - 0.176
     - 0.201
     - 13.2
     - 0.221
   * - M7
     - 11.8%
     - 13.0
     - 12.9
     - 0.147
     - 0.183
     - 12.9
     - 0.201

The platform's values put M2 resistance 54% high and the capacitance of M3, M5, M6 and
M7 12 to 30% low. On net5183, for example, R and C agree within 2% and the estimate
still reads 21% less delay: extraction places the coupling capacitance of the 277 um M6
segment (18 fF of 62 fF) at its far end.

After: the top's own layer RC
-----------------------------

``flow/top/parasitics.tcl`` takes the fitted values, with 10% more capacitance on M4 to
M7 to cover the coupling placed at segment ends, and estimates unrouted signal wires on
M4 to M7. The same run on the same ``5_1_grt.odb``, against the same extraction:

.. list-table:: Estimate against extraction over the 50 nets
   :header-rows: 1

   * - Figure
     - Platform RC
     - Fitted RC
     - Top file (fit, +10% C on M4 to M7)
   * - R, mean error
     - +10.9%, 36 of 50 within 10%
     - +3.9%, 50 of 50
     - +3.9%, 50 of 50
   * - C, mean error
     - -7.7%, 24 of 50
     - +2.0%, 29 of 50
     - +10.0%, 26 of 50
   * - Wire delay, mean error
     - -12.4%, 18 of 50
     - -9.1%, 18 of 50
     - -1.9%, 25 of 50
   * - Wire delay, mean absolute error
     - 17.8%
     - 14.1%
     - 12.0%
   * - Setup WNS and TNS, whole design
     - -145.0 ps, -850.9 ps
     - -62.3 ps, -327.2 ps
     - -85.5 ps, -922.3 ps

Extraction on the same netlist reads -31.4 ps (TNS -123.9 ps), the WNS of the flow's
final report on ``6_final.odb``. R and the mean of C and delay now agree within 10%. Each
net's C and delay still spread by 30% or more either way, since extraction sees the
neighbours of each wire: net4811 (163 um of M2 and 34 um of M3 along the south edge,
alone in its tracks) extracts at 0.06 fF/um on M2. No per-layer value can follow that.

What it means
-------------

The 50 longest nets of top-route-2 are 339 to 642 um, and 44 of them are driven by a
BUFx3. The flow's ``repair_design`` runs without a wire length limit, so it placed
repeaters about 390 um apart and trusted an estimate that reads their wire delay 12%
short on average and up to 45% short on M6 and M7. A quarter of the wire of the 200
longest nets is on M2 and M3. The next run of the top uses the top's RC file, splits
wires longer than 150 um with a slew margin (``flow/top/long_nets.tcl``) and routes
timing-critical nets with the router's resistance-aware layer assignment.

That step was tried on the same ``5_1_grt.odb`` with the top's RC file, in a session
whose result was not kept. ``repair_design -max_wire_length 150 -slew_margin 20
-cap_margin 10`` found 321 long wires and 270 slew misses and inserted 701 buffers in 391
nets (+0.3% area). After the incremental global route, 76 signal nets stay over 150 um
(338 before) and 2 over 300 um (76 before), and the estimate reads -81.2 ps and
-431.0 ps (-85.5 and -922.3 before). The worst slew, 862 ps at ``_17356_/A1`` on the
constant net of the ``test_mode`` inverter, is left as it was. On the placed design
(``3_3_place_gp.odb``) the same step inserted 730 buffers in 402 nets.

The whole-design WNS does not follow the long nets, and there the estimate errs the
other way. Its worst path (``u_command.request_valid`` to ``u_lane3_gate_control.open``,
-145.0 ps) reads +24.7 ps with extraction, which puts that endpoint at -9.3 ps and its
worst at ``u_exception.u_fifo.not_empty`` (-31.4 ps). Of the 170 ps between them, 97 ps
are the one stage into net4811 above (171.9 ps estimated with 37.1 fF, 75.3 ps extracted
with 18.2 fF) and 25 ps the launch clock, estimated at 544 ps and extracted at 520 ps.
The clock nets were not correlated here. Global route also takes ten short nets (about
40 um routed, none of them timed) to twice their routed length.

Only the 415 clock-tree load cells and two dangling parser pins have no extracted
parasitics on the global-routed netlist, once the nets are renamed as for the final
netlist.

After: top-route-3
------------------

top-route-3 ran with the top's RC file, the long-wire split after placement (738 buffers
in 354 nets) and after global route (89 buffers in 81 nets), and resistance-aware global
route. The same script on its ``5_1_grt.odb`` against its ``6_final.spef``
(``make top-correlation CORRELATION_STEM=5_9_correlation_after``):

.. list-table:: The 50 longest nets, estimate against extraction
   :header-rows: 1

   * - Figure
     - top-route-2, platform RC
     - top-route-3, top RC
   * - Longest signal net
     - 642 um
     - 407 um
   * - R, mean error (nets within 10%)
     - +10.9% (36 of 50)
     - -0.8% (49 of 50)
   * - C, mean error (nets within 10%)
     - -7.7% (24)
     - +13.7% (24)
   * - Wire delay, mean error (nets within 10%)
     - -12.4% (18)
     - -5.6% (18 of 47)
   * - Sum of wire delay, estimate against extraction
     -
     - 2,083.7 against 2,268.0 ps

Resistance now agrees within 10% on all but one net. Capacitance reads high on M2, M3 and
M5 (0.160 against 0.129, 0.219 against 0.183, 0.235 against 0.179 fF/um on the 200
longest nets), where top-route-3's long nets have fewer neighbours than top-route-2's, and
the estimate stays on the safe side there. The wire delay of single nets still differs by
up to 49%, since extraction puts coupling at segment ends. The three longest nets are
constant (``test_mode`` and two nets behind it), which repair leaves alone. On the whole
design the flow read setup +3.5 ps after its repair at global route, and the extracted
design reads -64.9 ps, on paths that the estimate could not mend (see top-route-3).
