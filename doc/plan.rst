Ammonite-GTPU implementation plan
=================================

.. This file is being written. The partition ports below are fixed.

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
