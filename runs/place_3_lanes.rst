Placement with 3 lanes
======================

The RTL of commit b673eca with ``LANES = 3`` was synthesized and placed on the
designed floorplan at the 8.0 ns clock (die 3086.48 x 2204.60 um, 62%
starting utilization). Timing was read at the slow corner in ``func``, with
scan flops, clock gates, 5% OCV and 0.24 ns setup uncertainty, ideal clocks
and estimated wires.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``rst_n``
     - ``s_axis_tready``
     - -1.807
   * - ``rst_n``
     - ``m_axis_tvalid[2]``
     - -1.172
   * - ``u_lane_1.stage5_channel_weight[4]``
     - ``u_lane_1.stage6_view_step.difference[0][15]``
     - -0.506
   * - ``m_axis_tready[2]``
     - ``lane_2.u_lane_2.u_output.stage7_entry_data[2][24]``
     - -0.473

WNS was -1.807 ns and TNS -37.4 ns. The worst paths ran from ``rst_n``
through the port gating to the output ports: a path from an input port to an
output port has only 8.0 - 3.2 - 3.6 - 0.24 = 0.96 ns, and this one crosses
the macro. The specification was changed so that the ports are closed by a
register, and the RTL followed. ``m_axis_tready`` reached the 64-bit data
registers of the shifting output queue, so the queue now steps a pointer and
loads a registered head. The view difference moved from stage 6 into stage 7.

The capture registers had been pulled up to 600 um away from their SRAMs by
timing-driven placement. The placement step now puts each one beside its
SRAM output pin and fixes it (all 768 within 17.5 um), which took stage 4 from
-0.69 to +0.67 ns.

The same run counted 138,670 cells, and ``LANES`` was then set to 2
(see the record of the first synthesis).
