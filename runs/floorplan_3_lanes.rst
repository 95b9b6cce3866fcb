Floorplan and first layouts of rebinner3
========================================

The derivative ``rebinner3`` was synthesized, placed and routed from commit
1884ab4 with the flow of ``rebinner`` and the outline that the specification
derives for it (die 3072.60 x 2194.72 um). The runs below were made at 8
threads in the build folder of the working tree; each changed one thing. The
stage figures are the worst slack of each stage from
``scripts/stage_slack.tcl`` at the slow corner, on placement estimates or on
the sign-off's extraction of the routed layout.

Regions
-------

.. list-table:: Placed slack by stage (ns) and region shares
   :header-rows: 1

   * - run
     - regions
     - 3
     - 5
     - 6
     - 7
     - writer share in its region
   * - ``place-r3-free``
     - none
     - 1.287
     - 0.262
     - -0.120
     - -0.422
     - not measured; the writer spread over the north
   * - ``place-r3-fenced``
     - every unit, output queues in the east strip, placement not timing-driven
     - -0.715
     - -1.435
     - -1.376
     - -2.398
     - fenced
   * - ``place-r3-buffers``
     - write buffers only, timing-driven placement
     - 0.970
     - -0.334
     - -0.082
     - -0.171
     - 98.7% west, 99.3% east

The placer keeps every cell of a region inside its boxes and every other cell
outside them, so a region is a fence. In ``place-r3-fenced`` every cell took a
region by the unit map of the synthesized netlist. The output queues' unit
holds the gates whose only loads are queue registers, which is the whole of
stage 7's interpolation (243,770 um2, of which 76,129 are registers), so the
last multiply of each lane moved to the east strip and stage 7 lost 2 ns.
Timing-driven placement had to be off, because the buffers that it inserts
belong to no region and would have been pushed out of every fence.

``place-r3-buffers`` keeps regions for the even and odd write buffers and the
input stream only, and takes them away after the second global placement, so
that repair, the clock tree and the register copies place freely. The lanes,
the output queues and the rest place where timing puts them. The regions'
boxes are in the specification's section on ``rebinner3``.

The floorplan check was seen to fail on a unit map with the two parities
swapped (west 4.3%, east 0.0%) and on ``rebinner3``'s layout checked against
``rebinner``'s outline.

Crossbar
--------

``scripts/crossbar_wires.tcl`` measures the half-perimeter of each capture
register's net to its loads, through buffers, on the placed layout.

.. list-table:: Crossbar nets on the placed layouts (um)
   :header-rows: 1

   * - macro
     - registers
     - mean
     - longest
   * - ``rebinner`` (release 1.0 flow)
     - 512
     - 978
     - 1,864
   * - ``rebinner3`` (``place-r3-buffers``)
     - 768
     - 1,241
     - 2,271

The longest nets come from the southern banks 8 to 11 (mean 1,576 to 1,721
um), because the lanes sit in the northern half of the centre band.

Routing
-------

``route-r3-a`` routed with 0 violations, setup +0.193 ns and hold +0.016 ns,
but the floorplan check found chain 13 forked: a register copy took the
buffer of ``scan_out[13]`` with its loads, while the chain ran on through the
other copies into the register. ``flow/clone.tcl`` now keeps a port's buffer
with the register, as it keeps a port. ``rebinner``'s placement is unchanged
by this (its placed database is equal to the byte).

``route-r3-b`` (the copy fix) missed setup by 0.218 ns on 25 endpoints, 20 of
them in stage 5 from the capture registers of banks 7 to 11::

    1.902 ^ u_core.lane_2.u_bank_10.stage4_word[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    2.793 v u_core.lane_2.u_bank_10.stage4_word[1]$_DFF_P_/Q   146 fF, slew 0.758 ns
    ...
    9.848 v u_core.u_lane_1.stage5_upper_channel_step.difference[0][15]$_DFF_P_/D
   -0.218   slack (VIOLATED)

The capture register, fixed beside its SRAM pin, drove the crossbar's first
wire at one strength. The eco stage aimed at +0.2 ns and reached only
-0.304 ns on its estimates. ``CAPTURE_REGISTER_CELL`` now gives
``rebinner3``'s capture registers ``sg13g2_sdfrbpq_2``; ``rebinner`` keeps its
cells.

.. list-table:: Routed layouts at the slow corner (func) and hold at the fast corner
   :header-rows: 1

   * - run
     - setup (ns)
     - failing endpoints
     - hold (ns)
     - router violations
   * - ``route-r3-a``
     - +0.193
     - 0
     - +0.016
     - 0
   * - ``route-r3-b``
     - -0.218
     - 25
     - +0.021
     - 0
   * - ``route-r3-c``
     - +0.206
     - 0
     - +0.020
     - 0

``route-r3-c`` is the layout of the derivative: stage slacks of 0.463,
0.805, 0.206, 1.242, 0.247, 0.393 and 0.484 ns for stages 1 to 7, every stage
within 2.0 ns of full, the flops' spread 0.463 ns at the slow corner and every
bank within its planned lead.

Not fixed: global routing ended with an overflow of 67 tracks on 63 edges
(``rebinner``: 8 on 8), the tightest at (1411, 1555) um among the lanes in the
north of the centre band, 2.4% of the die above full. Detailed routing
cleared it with no violation.
