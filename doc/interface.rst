Rebinner interface
==================

The rebinner has one clock, one synchronous reset, one 128-bit input stream,
one 64-bit output stream for each lane and the scan ports. The tables below
give widths for any ``LANES``. Every output is driven from a register or from
an AND of registers, and no path runs from an input port to an output port.

Two macros are built from the same RTL, and they differ only in the lane
count and the widths and bank numbers that follow from it.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - ``LANES``
     - SRAMs (banks)
     - ring views
     - ``m_axis_tdata``
     - ``m_axis_tuser``
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
   * - ``rebinner``
     - 2
     - 8 (0 to 7)
     - 32
     - 128
     - 38
     - 2
   * - ``rebinner3``
     - 3
     - 12 (0 to 11)
     - 48
     - 192
     - 57
     - 3

``rebinner3`` holds ``rebinner`` as ``u_core`` with ``LANES = 3``, so its
register names carry ``u_core.`` in front, and its third lane and banks 8 to
11 stand one level further down, in ``u_core.lane_2``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - west
     - core clock, 125 MHz (``core_clk``)
   * - ``rst_n``
     - 1
     - in
     - west
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - west
     - data beat (two channels) or configuration beat
   * - ``s_axis_tvalid``
     - 1
     - in
     - west
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - 1
     - in
     - west
     - last data beat of a fan view, ignored on configuration beats
   * - ``s_axis_tuser``
     - 1
     - in
     - west
     - high for a configuration beat
   * - ``m_axis_tdata``
     - 64 x LANES
     - out
     - east
     - lane ``l`` in bits ``64l+63`` to ``64l``, rows 0 to 3 from the low bits
   * - ``m_axis_tuser``
     - 19 x LANES
     - out
     - east
     - lane ``l`` in bits ``19l+18`` to ``19l``: parallel view index (bits
       18:7) and ray index (bits 6:0)
   * - ``m_axis_tvalid``
     - LANES
     - out
     - east
     - beat valid, one bit per lane
   * - ``m_axis_tready``
     - LANES
     - in
     - east
     - beat taken, one bit per lane
   * - ``m_axis_tlast``
     - LANES
     - out
     - east
     - high on ray 127 of a parallel view; valid only with ``m_axis_tvalid``
       (it can stay high in the two cycles after the first edge that samples
       ``rst_n`` low)
   * - ``scan_en``
     - 1
     - in
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - 16
     - in
     - west
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - east
     - scan chain outputs, low in the RTL

Input stream
------------

A beat with ``s_axis_tuser`` low is a data beat. Sixty-four data beats make a
fan view, the last with ``s_axis_tlast`` high, and ``fan_views`` views make a
band. A beat with ``s_axis_tuser`` high is a configuration beat. It writes one
geometry register and carries no samples.

.. list-table:: Configuration beat
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - value, right-aligned, upper bits ignored
   * - 55:48
     - register address
   * - 63:56
     - unit select (``rebinner3`` from release 1.5), ignored otherwise
   * - 127:64
     - ignored

Up to release 1.4, and in ``rebinner`` at every release, bits 127:56 are
ignored. From release 1.5 (ECO 1), ``rebinner3`` reads bits 63:56 as a unit
select, so that the configuration of several units can share one stream. The
rebinner takes only select 0x00. A configuration beat whose select is not
0x00 is a foreign beat. It is accepted like any configuration beat, in the
same window and with the same ``s_axis_tready``, takes its input cycle, does
not count as a data beat, and writes no register. A beat with select 0x00
behaves as before, and data beats are unchanged.

.. list-table:: Geometry register map
   :header-rows: 1

   * - address
     - register
     - value bits
   * - 0x00
     - ``fan_views``
     - 11:0
   * - 0x01
     - ``parallel_views``
     - 11:0
   * - 0x02
     - ``start``
     - 24:0
   * - 0x03
     - ``step``
     - 15:0
   * - 0x04
     - ``ratio``
     - 15:0
   * - 0x05
     - ``centre``
     - 18:0
   * - 0x20 + k (k = 0 to 31)
     - ``value[k]`` in bits 19:0, ``slope[k]`` in bits 35:20
     - 35:0
   * - 0x40
     - ``value[32]``
     - 19:0

A write to any other address is ignored. Formats are given in the
specification's Geometry section. The registers cannot be read back.

Configuration beats write the shadow registers. They are accepted at any time
until the first data beat of the next band arrives, and then held until the
lanes switch to that band. The active registers take the shadow contents at
that switch, so a band uses exactly the configuration written before its first
data beat. A configuration beat in the middle of a view is allowed and does
not count as a data beat.

Output streams
--------------

Each lane sends the rays of its parallel views in order, ray 0 to 127, and
raises ``m_axis_tlast`` on ray 127. Lane ``l`` sends views
``2 x LANES x b + 2l`` and ``2 x LANES x b + 2l + 1`` for b = 0, 1, 2 and so
on, as long as they are below ``parallel_views``. The lanes are independent:
a lane whose TREADY is low stops only its own stream, and the others go on
until the offset generator can no longer fill their queues (at most 16 rays
ahead of the stopped lane, fewer while another lane's queue is full).

Shared resources and order
--------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two or three lanes at one bank in one cycle
     - lanes are taken in a rotating order, and a lane gets every bank it
       asked for unless a lane granted before it in that order holds one of
       them. A lane that is not granted retries in the next cycle. Results do
       not depend on the order.
   * - a lane and the writer at one bank
     - the lane wins unless the writer's buffer for that parity is at its
       high-water mark. A lane never reads a view before it is committed, so
       results do not depend on the order.
   * - a configuration beat and the band switch
     - a configuration beat that arrives before the next band's first data
       beat is used by that band. One that arrives after it is taken into the
       input stage, which takes at most one more beat and then holds
       ``s_axis_tready`` low until the lanes have switched; it is used by
       the band after. A foreign beat of ``rebinner3`` from release 1.5 is
       held in the same way and then writes nothing.
   * - TREADY low and a full pipeline
     - every ray past the grant has a reserved queue entry, so no beat is
       lost or repeated and the order is kept.
   * - credit return and a grant in one cycle
     - the returned credit is counted from the next cycle.
   * - ``rst_n`` low and any transfer
     - no transfer takes place from the cycle after the first edge that
       samples ``rst_n`` low until two cycles after the last such edge. A beat
       transferred at the first such edge, and every beat accepted before it,
       is dropped with the rest of the state.
