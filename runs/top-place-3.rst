Top, placement after the merge pop change
=========================================

The top placed again on the same partition views as top-place-2, after the merge's RTL
was changed to decide each record FIFO's pop from its own head (equal to the old logic,
since the grant is one-hot). It checked whether removing that path closes the top's
placed timing. It does not.

Placed timing at SS, ideal clocks: WNS -71.7 ps, TNS -760.5 ps; hold at FF before repair
-195.2 ps. The worst path now starts at the merge's grant and ends at the exception
output register, through the shared record bus:

.. code-block:: text

   Startpoint: u_merge.grant[2]$_SDFFE_PP0P_
   Endpoint: u_merge.u_exc_register.tdata[91]$_DFFE_PP_
    11   24.4   44.9  121.2  667.6 v place4584/Y (BUFx6f_ASAP7_75t_L)
     4    2.6   18.4   82.5  750.1 v place4583/Y (BUFx3_ASAP7_75t_L)

So the limit is the record path itself: the grant selects a record at the crossing and
the same cycle carries it along the mid channel to the east strip, which takes a chain
of repeaters. The shared bus needs a register stage at the crossing (one more cycle of
merge latency, which the lane's 10-cycle limit does not count), and the top must then
be placed again. This run used the flow settings of the top as they stood in the work
tree at the time, which differ from top-place-2's, so its TNS is not comparable with
that run's.
