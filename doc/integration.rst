Integration notes
=================

The rebinner is delivered as one hard macro, ``rebinner``, for the IHP SG13G2
process. This note gives what the chip needs to place, power, clock, reset,
test and time it. Ports and their protocol are in the interface
specification. Every figure below comes from the layout of run
``release_1_0`` and its sign-off.

Views
-----

``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rebinner.gds``
   * - abstract
     - ``rebinner.lef``
   * - timing, slow corner (1.08 V, 125 C)
     - ``rebinner_slow_1p08V_125C.lib``
   * - timing, fast corner (1.32 V, -40 C)
     - ``rebinner_fast_1p32V_m40C.lib``
   * - netlist
     - ``rebinner.v``
   * - parasitics, slow and fast
     - ``rebinner_slow.spef``, ``rebinner_fast.spef``
   * - constraints by mode
     - ``rebinner_func.sdc``, ``rebinner_shift.sdc``

The layout holds the standard cells' and the SRAMs' layouts as well. Each
timing view is written in a session that loads only its own corner, so the
fast view carries the fast clock-to-output delays. The views are written from
the functional constraints without the driving cell on ``clk``, because the
chip drives the clock with its own tree. Their clock tree path arcs give the
insertion delay of the macro's tree, from its earliest to its latest sink. The
netlist holds every cell with a signal pin, the antenna diodes among them.
The parasitics are extracted from the same layout with the sign-off's
extractor and rules. ``make views`` fails where a port of the netlist is
missing from the abstract or a timing view, where the abstract has a shape on
TopMetal2, or where the slow view leaves a port outside its budget.

The views leave out the following, which the chip supplies or checks itself:

- Scan shift. The timing views model the functional mode, in which
  ``scan_en`` is held low and has no arc. Shift is timed on the netlist with
  its parasitics and ``rebinner_shift.sdc``.
- A typical corner. The sign-off also timed 1.20 V, 25 C, but no view is
  written for it.
- On-chip variation. The views hold no derate, so the chip's own derates
  apply to their arcs.
- Power. The timing views carry no power data. The figures are given under
  Power below. Their ``area`` attribute (4,782,528 um2) is not the outline's
  area, which the abstract gives.
- Separate RC corners. The kit's extraction rules are nominal only, so the
  slow and fast parasitics scale every capacitance by 1.12 and 0.88.
- The chip's surroundings. Its TopMetal2 wires over the macro and any metal
  fill are not in the parasitics.

The mode constraints of the views are written from a timing session on the
routed layout, so each port delay names the register whose clock arrival
lies nearest the mean (``-reference_pin``), and they read without the
project's own environment. They hold the macro's internal pin names and serve
flat timing with the netlist and its parasitics. With the timing views, the
chip's own constraints apply at the macro's pins.

Placement
---------

.. list-table:: Abstract, run ``release_1_0``
   :header-rows: 1

   * - item
     - value
   * - outline
     - 2694.80 x 1924.88 um (5.187 mm2), ``CLASS BLOCK``
   * - origin
     - lower left corner of the outline (``ORIGIN 0 0``, ``FOREIGN rebinner
       0 0``). The layout's top cell ``rebinner`` spans exactly the outline.
   * - signal pins
     - 339, on Metal3 at the west and east edges
   * - supply pins
     - ``VDD`` and ``VSS`` on TopMetal1
   * - obstructions
     - Metal1 to Metal5 and TopMetal1 over the whole outline
   * - left to the chip
     - TopMetal2 over the whole outline

Every input-interface port (``clk``, ``rst_n``, ``s_axis_*``, ``scan_en``,
``scan_in``) lies on the west edge, to abut the stream buffer, and every
output-interface port (``m_axis_*``, ``scan_out``) on the east edge, towards
the ramp filter. The macro routes signals on Metal1 to Metal5 only, so the
chip routes over it on TopMetal2 alone.

The macro was laid out, analysed and signed off in R0. Inside it, the SRAMs'
supply pins are vertical Metal4 stripes that the macro's horizontal Metal5
straps cross, and any orientation of the whole macro keeps that crossing. The
supply pins are what limits the orientation. They are vertical TopMetal1
straps, which only the chip's horizontal TopMetal2 straps can cross.

.. list-table:: Orientations
   :header-rows: 1

   * - orientation (DEF)
     - TopMetal1 supply pins
     - input pins
     - use
   * - R0 (N)
     - vertical
     - west
     - the signed-off orientation
   * - MX (FS)
     - vertical
     - west, order along the edge mirrored
     - allowed, not analysed for drop
   * - MY (FN), R180 (S)
     - vertical
     - east
     - allowed by the grid, but puts the inputs away from the stream buffer
   * - R90, R270 and their mirrors
     - horizontal, parallel to the chip's straps
     - north or south
     - not allowed

The abstract declares no ``SYMMETRY``, so the chip sets any orientation
other than R0 by hand. The signal pins are
centred on multiples of 0.42 um (the Metal3 pitch) from the macro's lower
edge. In R0 the chip therefore puts the lower edge on one of its Metal3
tracks. In MX it puts the upper edge on one, because the height is not a
multiple of 0.42 um.

A halo of 10 um free of the chip's standard cells is recommended along the
west and east edges. The pins there stand as close as 0.84 um, on every
second Metal3 track, so each chip wire must arrive on its pin's own track and
change layer outside the macro. The halo leaves the router about 20 Metal2
and Metal4 tracks in which to stagger those vias clear of cell pins. The
north and south edges carry no pin, and the macro's shapes stay at least
6.5 um inside them, so the chip's cells may abut there.

Pins
----

Every signal pin is a Metal3 rectangle of 0.72 x 0.20 um that touches its
edge. The pins were placed beside their logic, so the order along an edge
follows neither the port list nor the bit index, and the chip takes each
position from the abstract. The table gives each group's span as the
distance of the pin centres from the macro's lower edge in R0.

.. list-table:: Signal pins, run ``release_1_0``
   :header-rows: 1

   * - interface
     - pins
     - edge
     - span (um)
     - order along the edge
   * - clock
     - ``clk``
     - west
     - 460.74
     - single pin
   * - reset
     - ``rst_n``
     - west
     - 517.86
     - single pin
   * - input stream
     - ``s_axis_tdata[127:0]``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tready``, ``s_axis_tvalid`` (132)
     - west
     - 623.70 to 816.06
     - data bits mixed. ``tuser`` at 686.70, ``tlast`` at 692.58,
       ``tready`` at 710.22 and ``tvalid`` at 725.34 stand among them.
   * - output stream, lane 0
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser[18:0]``, ``m_axis_tlast[0]``,
       ``m_axis_tready[0]``, ``m_axis_tvalid[0]`` (86)
     - east
     - 391.86 to 817.74
     - data and user bits mixed. ``tlast`` at 538.02, ``tready`` at 547.26
       and ``tvalid`` at 548.10.
   * - output stream, lane 1
     - ``m_axis_tdata[127:64]``, ``m_axis_tuser[37:19]``,
       ``m_axis_tlast[1]``, ``m_axis_tready[1]``, ``m_axis_tvalid[1]`` (86)
     - east
     - 32.34 to 496.86
     - data and user bits mixed. ``tlast`` at 347.34, ``tvalid`` at 364.98
       and ``tready`` at 365.82. The two lanes overlap from 391.86 to 496.86.
   * - scan enable
     - ``scan_en``
     - west
     - 1069.74
     - single pin
   * - scan inputs
     - ``scan_in[15:0]``
     - west
     - 34.02 to 1834.98
     - ``scan_in[0]`` northmost, index rising southwards
   * - scan outputs
     - ``scan_out[15:0]``
     - east
     - 813.54 to 848.82
     - mixed

The west edge holds 151 pins and the east edge 188. Every signal pin of the
abstract carries its antenna areas: the gate area behind each input and the
diffusion area of each output's driver, with the partial metal areas of the
macro's own wiring. Some inputs (``rst_n``, ``s_axis_tvalid`` and part of
``s_axis_tdata``) also carry the diffusion area of a diode placed inside the
macro. The chip's antenna check and repair can therefore count the macro's
side of each net.

Power
-----

The supply pins run the height of the macro on TopMetal1. The macro draws
nothing on TopMetal2, which belongs to the chip.

.. list-table:: Supply pins, run ``release_1_0``
   :header-rows: 1

   * - pin
     - straps, 4 um wide at a pitch of 75.6 um
     - edge stripes, 6 um wide
   * - ``VDD``
     - 35, centred at x = 83.24 to 2653.64 um, from y = 7.46 to 1916.56 um
     - x = 6.44 and 2682.76 um (left edges), y = 7.46 to 1916.56 um
   * - ``VSS``
     - 35, each 37.8 um west of a ``VDD`` strap, from y = 7.46 to 1916.56 um
     - x = 15.44 and 2673.76 um (left edges), y = 16.46 to 1907.56 um

The drop analysis assumed that the chip's TopMetal2 grid runs east to west
over the macro. A ``VDD`` strap lies at y = 100 um from the macro's lower
edge and every 200 um above it (10 straps), and a ``VSS`` strap 100 um north
of each (9 straps). Each crossing with a strap of the same net was taken as
an ideal source on a 4 x 4 um patch of the pin, 350 for ``VDD`` and 315 for
``VSS``. The edge stripes were not fed. The analysis models neither the
straps' width nor the vias, so the chip must join each strap to every pin it
crosses with a via array over the pin's full width. The chip's own drop down
to TopMetal2 must be budgeted separately.

.. list-table:: Power and drop in the workload, run ``release_1_0`` (1.20 V, 25 C)
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 183.0 mW
   * - average supply current
     - 152 mA
   * - clock network
     - 23.4 mW
   * - SRAMs
     - 31.0 mW
   * - leakage
     - 0.03 mW
   * - worst static drop on ``VDD``
     - 2.19 mV (0.18%), limit 3%
   * - worst static rise on ``VSS``
     - 1.12 mV (0.09%), limit 3%
   * - current density of the macro's grid
     - at most 0.15 of the technology's DC limits

The activity comes from the testbench's ``workload`` run (three bands of the
reference geometry, 669 us) at 8.0 ns without
cell delays, so glitch power is left out. The drop is static, from the
average power of that run. Neither peak current nor dynamic drop was
analysed.

Clock
-----

``clk`` is the only clock (``core_clk``), with a period of 8.0 ns in the
functional mode ``func`` and 40 ns in the shift mode ``shift``. The macro
holds its own tree, built from the core's centre. Both modes use the same
tree, and the sign-off found the same arrivals in each.

.. list-table:: Clock arrival after ``clk``, run ``release_1_0``, ns
   :header-rows: 1

   * - sinks
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - every register, mean (the budgets' reference)
     - 2.620
     - 1.678
     - 1.142
   * - port registers, widest gap from that mean (495 registers)
     - 0.184
     - 0.140
     - 0.116
   * - registers outside the bank plan, earliest to latest (22,494)
     - 2.488 to 2.854 (0.367)
     - not reported
     - 1.094 to 1.267 (0.173)
   * - capture registers, bank means (8 x 64)
     - 2.017 to 2.331
     - not reported
     - 0.881 to 1.090
   * - SRAM clock pins (8)
     - 1.367 to 1.663
     - not reported
     - 0.611 to 0.814
   * - timing view, min and max clock tree path
     - 1.371 to 2.858
     - no view
     - 0.633 to 1.288

A register's arrival is the mean of its early and late arrivals under the
constraints' derates of 5%, with the constraints' driver (``sg13g2_buf_4``)
on ``clk``. The arcs of the timing views start at the pin, read at a
transition of 0.1 ns.

Port budgets count from the mean clock arrival at the macro's registers in
the table above. Each input must be valid 3.2 ns after that arrival and may
change from the arrival on. Each output settles in time to leave 3.6 ns for
the chip's path before the next arrival, and does not change before the
arrival itself. The budgets assume a ``sg13g2_buf_4`` driving every input,
20 fF on every output and a clock uncertainty of 0.24 ns for setup and
0.05 ns for hold. A chip that is timed with the timing views sees these paths
from the ``clk`` pin directly, and the budgets state what the macro was
closed against.

For its registers to line up with the macro's, the chip's tree should reach
``clk`` earlier than its own registers by the mean arrival of the corner.
The mid-point of the views' clock tree path arcs is not that figure, because
the earliest sink is an SRAM clock pin that the bank clock plan sets early on
purpose.

Each bank's SRAM clock pin and capture gate hang on a buffer of their own,
tapped from the tree after it was built. The tap is chosen so that the bank's
64 capture registers lead the mean arrival of the other flops by
0.5 +- 0.25 ns at the slow corner, and the SRAM clock leads further
(specification, section Clocking and test). In ``release_1_0`` the capture
registers lead by 0.300 to 0.614 ns and the SRAM clock pins by 0.968 to
1.264 ns at the slow corner, and by 0.056 to 0.265 ns and 0.332 to 0.535 ns
at the fast corner. The plan is internal. No port register is on it, so it
changes no port budget and asks nothing of the chip.

Reset
-----

``rst_n`` is synchronous and active low. It is timed like every other input
against the 3.2 ns budget, so the chip must drive it from the ``core_clk``
domain, and the clock must run while it is low. It is registered once at the
macro's top and once more in each unit, so the internal reset follows
``rst_n`` by two cycles and lasts as long as its low pulse. One cycle of
``rst_n`` low is enough.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - item
     - behaviour
   * - ``s_axis_tready``, every ``m_axis_tvalid``
     - low from the cycle after the first edge that samples ``rst_n`` low
       until two cycles after the last such edge
   * - transfer at the first edge that samples ``rst_n`` low
     - can complete, and is dropped with the rest of the state
   * - first beat after reset
     - a beat presented in the first cycle after reset is accepted in the
       third cycle after ``rst_n`` rises
   * - geometry registers, shadow and active
     - cleared to zero
   * - queues, buffers and committed views
     - emptied, every view marked not committed
   * - SRAM contents
     - kept

A configuration packet must set at least ``fan_views`` and
``parallel_views`` before the first data beat after reset. In
``release_1_0`` the routed netlist, started from an unknown state and reset
for two cycles, held ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` at known values for the 200 cycles that followed.

Test
----

``scan_en`` high shifts 16 scan chains from ``scan_in[i]`` to
``scan_out[i]`` and opens every clock gate. Every flop of the macro, 23,006
in all, is a scan flop on one of the chains, which were stitched by location
after placement. No chain inverts from its input to its output. Shift is
timed in the ``shift`` mode at 40 ns (25 MHz) at all three corners, with the
functional port budgets. A capture cycle, with ``scan_en`` low, is timed as
the functional mode.
``scan_en`` has the same 3.2 ns input budget as the other inputs. Its paths
were timed by the layout flow at the functional period, but not at sign-off,
which holds it constant in each mode.

.. list-table:: Scan chains, run ``release_1_0``
   :header-rows: 1

   * - chain
     - flops
     - chain
     - flops
   * - 0
     - 1,379
     - 8
     - 1,384
   * - 1
     - 1,380
     - 9
     - 1,418
   * - 2
     - 1,380
     - 10
     - 1,952
   * - 3
     - 1,380
     - 11
     - 1,538
   * - 4
     - 1,380
     - 12
     - 1,449
   * - 5
     - 1,384
     - 13
     - 1,389
   * - 6
     - 1,380
     - 14
     - 1,412
   * - 7
     - 1,380
     - 15
     - 1,421

Loading every chain takes 1,952 shift cycles (78.1 us at 25 MHz), set by
chain 10. In ``release_1_0`` a flush of every chain through the routed
netlist returned each bit after exactly its chain's length. A shift leaves
the macro in an arbitrary state, so a reset must follow a scan test before
the functional mode.

The SRAMs are not on the chains. Their BIST ports are tied off inside the
macro and ``A_DLY`` is tied high, so the chip reaches the SRAMs only through
the functional ports.

Not checked
-----------

The sign-off ran the kit's DRC deck (590 rules) without its extra rules, as
the sign-off configuration sets (``[decks] extra_rules = false``), and did
not check density. The SRAMs were taken as the kit's cells and not checked
inside, in DRC or in LVS.

The flow inserts no fill shapes. Filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, no decap cells) close the rows before detailed routing,
but the flow's density fill is off (``USE_FILL`` is not set and defaults to
0), so its fill step copies the routed layout unchanged. The layout holds no
metal, active or poly fill. The chip must fill the macro's area at chip level
and run the density rules and the extra rules over it. That fill adds
coupling capacitance, which the parasitics and the macro's sign-off timing
do not hold.

Neither crosstalk delay nor noise was analysed, and no test patterns or fault
coverage were produced for the macro.
