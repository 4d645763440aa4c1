Top, placement on partition views
=================================

The top placed again with Liberty and LEF views written from the partitions after their
clock trees, one corner a session, in place of the budget stand-ins of top-place-1. It
judged the top's placed timing at SS and found one path over the goal.

Placed timing at SS, ideal clocks, 31.3 ps uncertainty and 5% OCV: WNS -76.9 ps, TNS
-76.9 ps, one failing endpoint, against the goal of no worse than -52 ps. Hold at FF
before repair: -174.3 ps.

.. code-block:: text

   Startpoint: u_merge.u_lane2_buffer.u_fifo.read_select[1]$_SDFFE_PP0P_
   Endpoint: u_merge.u_lane0_buffer.u_fifo.not_empty$_SDFF_PP0_
     1   23.0   28.5   32.5  887.7 v place4403/Y (BUFx6f_ASAP7_75t_L)
     1   21.1   24.8  106.5  994.2 v wire5602/Y (BUFx16f_ASAP7_75t_R)
                               987.5   data required time
                             -1064.4   data arrival time
                               -76.9   slack (VIOLATED)

The path runs from the read pointer of lane 2's record FIFO through the shared record
bus's selection to the state of lane 0's FIFO, and two long-wire buffers (wire5603 and wire5602) take 169 ps of it
between the two FIFOs. It is a path of the merge's RTL: the grant of the shared bus
reaches back into both FIFOs in one cycle. The next step is to register that decision
in the merge, or to place the two FIFOs side by side at the crossing, and to place the
top again. Not checked in this run: the clock tree and routing of the top.
