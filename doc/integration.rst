Integration notes
=================

The rebinner is delivered as two hard macros for the IHP SG13G2 process.
``rebinner`` has two lanes and eight SRAMs. ``rebinner3`` is its derivative
with three lanes and twelve SRAMs: the same RTL with ``LANES = 3`` under a top
module of its own, whose single instance ``u_core`` holds the whole design.
The two have different cell names, so both can stand in one chip library.
This note gives what the chip needs to place, power, clock, reset, test and
time them, and the spare cells that a metal-only change can use. Ports and
their protocol are in the interface specification.

Release 1.4 gives both macros new, smaller outlines, solved again at 62%
starting utilization, and spare cells for metal-only changes. Function,
ports, pin edges, workload, clock plan and port budgets are those of release
1.3. The pins stand at new places along their edges, so the chip must take
the new abstracts. The supply pins keep the widths, pitch and offsets from
the lower left corner of release 1.3, but there are fewer of them and they
are shorter, so the chip's supply straps over each macro must be laid out
again against the new pins. The outlines, pin positions, power, clock
arrivals, throughput, scan chains and spare cells below come from run
``release_1_4``.

Release 1.5 is ``rebinner`` of release 1.4 and ``rebinner3`` with ECO 1, a
metal-only change on release 1.4's routed layout that adds a unit select to
configuration beats (below). Release 1.4 stays buildable from its own
commit.

Configuration unit select (release 1.5)
---------------------------------------

From release 1.5, ``rebinner3`` reads bits 63:56 of a configuration beat as a
unit select and takes only select 0x00. The chip must send the rebinner's own
configuration beats with bits 63:56 at 0x00, as release 1.4 accepted them
with any value there. Beats for other units on the same stream may carry any
other select. ``rebinner`` ignores bits 127:56 at every release.

A foreign beat is accepted like any configuration beat. It takes one input
cycle, does not count as a data beat, and writes no register. It is held in
the same window as the rebinner's own configuration beats: one that arrives
after the next band's first data beat is held until the lanes have switched
bands (interface specification, Shared resources and order), so a shared
stream stalls for foreign beats as it does for the rebinner's own. The stream's sender should therefore place
other units' configuration ahead of a band's first data beat, or accept that
stall.

ECO 1 changes no cell, place, pin, port or supply connection. The abstract
holds the same pins and shapes as release 1.4's (its supply pins are written
in another order), the clock tree and scan chains are those of release 1.4,
and the grid is unchanged. Only metal and vias of 24 nets changed, on Metal1
to Metal5. The workload power is 163.85 mW against release 1.4's 163.82 mW,
and the static drop reads 0.126% on VDD and 0.068% on VSS, as in release 1.4
(run ``release_1_5``). The timing views, parasitics and mode constraints are written
again from the changed layout. ``make eco1-views`` writes its views into
``build/rebinner3_eco1/views/`` under the name ``rebinner3_eco1`` (for
example ``rebinner3_eco1.lef``), and the cell in them is still ``rebinner3``.
The abstract, timing views, mode constraints and spare list are committed
under ``views/``. In the spare list, the nine spares that ECO 1 took are
marked ``taken`` with the nets that their pins now reach.

Views
-----

``make views`` writes the hand-off views of ``rebinner`` into
``build/views/``, and ``make views MACRO=rebinner3`` those of ``rebinner3``
into ``build/rebinner3/views/``. Each file takes the macro's name (``MACRO``
below).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``MACRO.gds``
   * - abstract
     - ``MACRO.lef``
   * - timing, slow corner (1.08 V, 125 C)
     - ``MACRO_slow_1p08V_125C.lib``
   * - timing, fast corner (1.32 V, -40 C)
     - ``MACRO_fast_1p32V_m40C.lib``
   * - netlist
     - ``MACRO.v``
   * - parasitics, slow and fast
     - ``MACRO_slow.spef``, ``MACRO_fast.spef``
   * - constraints by mode
     - ``MACRO_func.sdc``, ``MACRO_shift.sdc``
   * - spare cells
     - ``MACRO_spares.txt``

The abstracts, timing views, mode constraints and spare lists of both
macros are committed under ``views/``, and the sign-off holds them equal to
the ones that ``make views`` rebuilds. The GDS, netlist and parasitics are
not committed and are built by ``make views`` from the release layout.
``make spare-list`` writes the spare list alone, and ``make views`` writes it
with the other views. The ``area`` attribute of the timing views gives the
outline's area, 4,913,609.723 um2 for ``rebinner`` and 6,445,039.104 um2 for
``rebinner3``.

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
TopMetal2, or where the slow view leaves a port outside its budget. In
``release_1_4`` it passed for both macros, with all 339 ports of
``rebinner`` and all 425 of ``rebinner3`` present and within their budgets.

The views leave out the following, which the chip supplies or checks itself:

- Scan shift. The timing views model the functional mode, in which
  ``scan_en`` is held low and has no arc. Shift is timed on the netlist with
  its parasitics and the shift constraints.
- A typical corner. The sign-off also timed 1.20 V, 25 C, but no view is
  written for it.
- On-chip variation. The views hold no derate, so the chip's own derates
  apply to their arcs.
- Power. The timing views carry no power data. The figures are given under
  Power below.
- Separate RC corners. The kit's extraction rules are nominal only, so the
  slow and fast parasitics scale every capacitance by 1.12 and 0.88.
- The chip's surroundings. Its TopMetal2 wires over the macro and any metal
  fill are not in the parasitics.

The mode constraints of the views are written from a timing session on the
routed layout, so each port delay names the register whose clock arrival
lies nearest the mean (``-reference_pin``), and they read without the
project's own environment. They hold the macro's internal pin names (under
``u_core.`` in ``rebinner3``) and serve flat timing with the netlist and its
parasitics. With the timing views, the chip's own constraints apply at the
macro's pins.

Placement
---------

.. list-table:: Abstracts, run ``release_1_4``
   :header-rows: 1

   * - item
     - ``rebinner``
     - ``rebinner3``
   * - outline
     - 2622.795 x 1873.425 um (4,913,610 um2)
     - 3003.840 x 2145.600 um (6,445,039 um2)
   * - outline of release 1.3
     - 2694.80 x 1924.88 um (5,187,167 um2)
     - 3072.60 x 2194.72 um (6,743,497 um2)
   * - signal pins, on Metal3
     - 339
     - 425
   * - supply pin shapes on TopMetal1, ``VDD`` and ``VSS`` each
     - 36
     - 41

Both abstracts are ``CLASS BLOCK`` with ``ORIGIN 0 0``, and each names its
layout cell with ``FOREIGN`` at 0 0. The layout's top cell of that name spans
exactly the outline. Each abstract obstructs Metal1 to Metal5 and TopMetal1
over the whole outline and leaves TopMetal2 over the whole outline to the
chip.

Every input-interface port (``clk``, ``rst_n``, ``s_axis_*``, ``scan_en``,
``scan_in``) lies on the west edge, to abut the stream buffer, and every
output-interface port (``m_axis_*``, ``scan_out``) on the east edge, towards
the ramp filter. The macros route signals on Metal1 to Metal5 only, so the
chip routes over them on TopMetal2 alone.

Both macros were laid out, analysed and signed off in R0. Inside them, the
SRAMs' supply pins are vertical Metal4 stripes that the macro's horizontal
Metal5 straps cross, and any orientation of the whole macro keeps that
crossing. The supply pins are what limits the orientation. They are vertical
TopMetal1 straps, which only the chip's horizontal TopMetal2 straps can
cross.

.. list-table:: Orientations
   :header-rows: 1

   * - orientation (DEF)
     - TopMetal1 supply pins
     - input pins
     - use
   * - R0 (N)
     - vertical
     - west
     - the orientation of the layouts and their analysis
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

The abstracts declare no ``SYMMETRY``, so the chip sets any orientation other
than R0 by hand. The signal pins are centred on multiples of 0.42 um (the
Metal3 pitch) from the macro's lower edge. In R0 the chip therefore puts the
lower edge on one of its Metal3 tracks. In MX it puts the upper edge on one,
because neither height is a multiple of 0.42 um.

A halo of 10 um free of the chip's standard cells is recommended along the
west and east edges of both macros. The pins there stand as close as 0.84 um,
on every second Metal3 track, so each chip wire must arrive on its pin's own
track and change layer outside the macro. The halo leaves the router about 20
Metal2 and Metal4 tracks in which to stagger those vias clear of cell pins.

The north and south edges carry no pin, and the chip's cells may abut there.
In both macros the supply shapes on Metal5 and TopMetal1 come within 7.46 um
of the south edge and 6.0 um of the north edge. In ``rebinner`` every other
shape stays at least 24.0 um inside these edges. In ``rebinner3`` Metal1,
Metal2 and the device layers stay at least 22.9 um inside, but signal wires
on Metal3 to Metal5 run in the margin below and above the core, as close as
4.9 um to the south edge and 2.2 um to the north edge. The abstract's
obstructions cover them, so the chip's wires on those layers must keep their
spacing from the outline there. These distances were measured on the GDS of
``release_1_4``.

Pins
----

Every signal pin is a Metal3 rectangle of 0.72 x 0.20 um that touches its
edge. The output streams have the widths of the interface specification for
the macro's lane count: ``m_axis_tdata`` has 128 bits in ``rebinner`` and 192
in ``rebinner3``, and ``m_axis_tuser`` 38 and 57. Lane ``l`` owns
``m_axis_tdata[64l+63:64l]``, ``m_axis_tuser[19l+18:19l]`` and bit ``l`` of
``m_axis_tlast``, ``m_axis_tready`` and ``m_axis_tvalid``, 86 pins in all.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - edge
     - pins
     - ``rebinner``
     - ``rebinner3``
   * - west
     - ``clk``, ``rst_n``, ``s_axis_*`` (132), ``scan_en``, ``scan_in[15:0]``
     - 151
     - 151
   * - east
     - ``m_axis_*`` (86 a lane), ``scan_out[15:0]``
     - 188
     - 274

The pins were placed beside their logic, so the order along an edge follows
neither the port list nor the bit index, and the chip takes each position
from the abstract. In both macros ``scan_in[0]`` is the northmost scan input
and the index rises southwards, while the data and user bits of a stream and
the scan outputs are mixed. The table gives each group's span as the
distance of the pin centres from the macro's lower edge in R0.

.. list-table:: Pin positions from the lower edge, um, run ``release_1_4``
   :header-rows: 1

   * - pins
     - ``rebinner``
     - ``rebinner3``
   * - ``clk``
     - 1323.42
     - 1073.94
   * - ``rst_n``
     - 1503.18
     - 729.54
   * - input stream, all 132 pins
     - 823.62 to 1127.70
     - 972.30 to 1210.86
   * - ``s_axis_tuser``, ``tlast``, ``tready``, ``tvalid``
     - 959.70, 915.18, 1127.70, 1094.94
     - 1089.90, 1091.58, 1098.30, 1092.42
   * - output stream, lane 0
     - 1508.22 to 1843.38
     - 1426.74 to 2087.82
   * - lane 0 ``tlast``, ``tready``, ``tvalid``
     - 1687.98, 1632.54, 1633.38
     - 1909.74, 1830.78, 1831.62
   * - output stream, lane 1
     - 1252.02 to 1643.46
     - 39.90 to 1012.62
   * - lane 1 ``tlast``, ``tready``, ``tvalid``
     - 1519.14, 1526.70, 1525.86
     - 868.14, 879.90, 881.58
   * - output stream, lane 2
     - no lane 2
     - 28.98 to 721.98
   * - lane 2 ``tlast``, ``tready``, ``tvalid``
     - no lane 2
     - 191.94, 721.14, 721.98
   * - ``scan_en``
     - 811.86
     - 1167.18
   * - ``scan_in[15:0]``
     - 31.50 to 1770.30
     - 80.22 to 2070.18
   * - ``scan_out[15:0]``
     - 1230.18 to 1258.74
     - 1037.82 to 1082.34

The positions moved with the outlines of release 1.4, on the same edges as
before. In ``rebinner`` lanes 0 and 1 overlap from 1508.22 to 1643.46 um, and
in ``rebinner3`` lanes 1 and 2 from 39.90 to 721.98 um.

Every signal pin of the abstract carries its antenna areas: the gate area
behind each input and the diffusion area of each output's driver, with the
partial metal areas of the macro's own wiring. Some inputs also carry the
diffusion area of a diode placed inside the macro: in ``rebinner`` 52 of
them (``rst_n`` and 51 bits of ``s_axis_tdata``), in ``rebinner3`` 31
(``rst_n``, ``s_axis_tvalid``, ``m_axis_tready[2]``, ``scan_in[13]``,
``scan_in[14]`` and 26 bits of ``s_axis_tdata``). The chip's antenna check
and repair can therefore count the macro's side of each net.

Power
-----

The supply pins run the height of the macro on TopMetal1, as straps 4 um wide
at a pitch of 75.6 um and one edge stripe 6 um wide near each side. Each
``VSS`` strap lies 37.8 um west of a ``VDD`` strap. The macros draw nothing on
TopMetal2, which belongs to the chip.

.. list-table:: Supply pins, um, run ``release_1_4``
   :header-rows: 1

   * - item
     - ``rebinner``
     - ``rebinner3``
   * - ``VDD`` straps
     - 34, centred at x = 83.24 to 2578.04
     - 39, centred at x = 83.24 to 2956.04
   * - ``VSS`` straps
     - 34, centred at x = 45.44 to 2540.24
     - 39, centred at x = 45.44 to 2918.24
   * - extent of the straps
     - y = 7.46 to 1867.42
     - y = 7.46 to 2139.58
   * - ``VDD`` edge stripes (left edges)
     - x = 6.44 and 2610.76, y = 7.46 to 1867.42
     - x = 6.44 and 2991.40, y = 7.46 to 2139.58
   * - ``VSS`` edge stripes (left edges)
     - x = 15.44 and 2601.76, y = 16.46 to 1858.42
     - x = 15.44 and 2982.40, y = 16.46 to 2130.58

The drop analysis assumed that the chip's TopMetal2 grid runs east to west
over the macro. A ``VDD`` strap lies at y = 100 um from the macro's lower
edge and every 200 um above it, and a ``VSS`` strap 100 um north of each.
Each crossing with a pin strap of the same net was taken as an ideal source
on a 4 x 4 um patch of the pin. The edge stripes were not fed.

.. list-table:: Assumed TopMetal2 straps and feed points
   :header-rows: 1

   * - item
     - ``rebinner``
     - ``rebinner3``
   * - ``VDD`` straps, y
     - 9, at 100 to 1700 um
     - 11, at 100 to 2100 um
   * - ``VSS`` straps, y
     - 9, at 200 to 1800 um
     - 10, at 200 to 2000 um
   * - feed points, ``VDD`` and ``VSS``
     - 306 and 306
     - 429 and 390

The analysis models neither the straps' width nor the vias, so the chip must
join each strap to every pin it crosses with a via array over the pin's full
width. The chip's own drop down to TopMetal2 must be budgeted separately.

.. list-table:: Power and drop in the workload (1.20 V, 25 C), run ``release_1_4``
   :header-rows: 1

   * - figure
     - ``rebinner``
     - ``rebinner3``
   * - workload run
     - 669 us
     - 563 us
   * - total power (release 1.3)
     - 128.0 mW (128.9 mW)
     - 163.8 mW (162.6 mW)
   * - average supply current
     - 107 mA
     - 137 mA
   * - clock network
     - 14.1 mW
     - 20.8 mW
   * - SRAMs
     - 31.0 mW
     - 33.6 mW
   * - leakage
     - 0.03 mW
     - 0.04 mW
   * - worst static drop on ``VDD``
     - 1.03 mV (0.09%)
     - 1.52 mV (0.13%)
   * - worst static rise on ``VSS``
     - 3.27 mV (0.27%)
     - 0.81 mV (0.07%)
   * - current density of the macro's grid
     - at most 0.22 of the technology's DC limits
     - at most 0.16 of the technology's DC limits

Both macros stay within the power targets of release 1.4, which allow 2%
above release 1.3 (at most 131.4 mW for ``rebinner`` and 165.9 mW for
``rebinner3``). The spare cells draw 0.41 mW in ``rebinner`` and 0.51 mW in
``rebinner3``, nearly all of it at the spare flops' clock pins.

``make power-breakdown`` splits the power of each macro by unit and by class,
and its total lies within 0.1% of the sign-off's figure for both. Its main
rows, in mW, are:

.. list-table:: Power by unit in the workload, run ``release_1_4``
   :header-rows: 1

   * - unit
     - ``rebinner``
     - ``rebinner3``
     - ``rebinner3``, release 1.3
   * - SRAMs
     - 31.0
     - 33.6
     - 33.6
   * - write buffers
     - 19.6
     - 24.0
     - 23.5
   * - clock tree
     - 13.5
     - 20.2
     - 19.7
   * - lanes' stages 1 to 6 with their ray queues
     - 30.0
     - 39.0
     - 38.4
   * - output queues
     - 10.2
     - 13.4
     - 14.0
   * - writer's control
     - 7.2
     - 12.5
     - 12.8

The run record ``power_recovery`` gives every unit and class of release 1.3,
for which no breakdown of ``rebinner`` was made.

The drop limit is 3% on each rail. The activity comes from the testbench's
``workload`` run (three bands of the reference geometry) at 8.0 ns without
cell delays, so glitch power is left out. The drop is static, from the
average power of that run. The current density was measured by the
project's own check on the drop analysis of ``release_1_4``. Its worst
segments are Metal1 rails, of ``VSS`` in ``rebinner`` and of ``VDD`` in
``rebinner3``. Neither peak current nor dynamic drop was analysed for either
macro.

Clock
-----

``clk`` is the only clock (``core_clk``), with a period of 8.0 ns in the
functional mode ``func`` and 40 ns in the shift mode ``shift``. Each macro
holds its own tree, built from the core's centre. Both modes use the same
tree, and the sign-off found the same arrivals in each.

.. list-table:: Clock arrival after ``clk``, ns, run ``release_1_4``
   :header-rows: 1

   * - sinks, corner
     - ``rebinner``
     - ``rebinner3``
   * - every register, mean (the budgets' reference), slow
     - 2.102
     - 2.655
   * - the same, typical
     - 1.354
     - 1.736
   * - the same, fast
     - 0.929
     - 1.209
   * - port registers, widest gap from that mean, slow
     - 0.225 (496 registers)
     - 0.113 (585 registers)
   * - the same, typical
     - 0.112
     - 0.083
   * - the same, fast
     - 0.073
     - 0.068
   * - registers outside the bank plan, earliest to latest, slow
     - 1.917 to 2.358 (0.442), 22,100 registers
     - 2.494 to 2.856 (0.361), 24,428 registers
   * - the same, fast
     - 0.841 to 1.054 (0.212)
     - 1.128 to 1.331 (0.203)
   * - capture registers, bank means, slow
     - 1.456 to 1.826 (8 banks of 64)
     - 2.098 to 2.334 (12 banks of 64)
   * - the same, fast
     - 0.644 to 0.753
     - 0.941 to 1.043
   * - SRAM clock pins, slow
     - 0.897 to 1.223 (8)
     - 1.541 to 1.748 (12)
   * - the same, fast
     - 0.423 to 0.537
     - 0.716 to 0.809
   * - timing view, min and max clock tree path, slow
     - 0.885 to 2.346
     - 1.450 to 2.765
   * - the same, fast
     - 0.430 to 1.061
     - 0.697 to 1.311

The typical corner was reported only for the mean and the port registers,
and no timing view is written for it. The figures outside the bank plan, of
the banks and of the SRAMs come from the clock plan check on the routed
layouts of ``release_1_4``, extracted with the sign-off's extractor and
rules, and the clock tree paths from the timing views of those layouts. The
registers outside the bank plan include the spare flops. A register's
arrival is the mean of its early and late arrivals under the constraints'
derates of 5%, with the constraints' driver (``sg13g2_buf_4``) on ``clk``.
The arcs of the timing views start at the pin, read at a transition of
0.1 ns.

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
purpose. The mean arrival of ``rebinner3`` is 0.55 ns later than that of
``rebinner`` at the slow corner, so a chip that holds both macros balances
each against its own figure. The timing views count an output from the
earliest sink, and repair after routing held every output to that stricter
budget in both layouts.

Each bank's SRAM clock pin and capture gate hang on a buffer of their own,
tapped from the tree after it was built, with eight such branches in
``rebinner`` and twelve (``bank_clock_0`` to ``bank_clock_11``) in
``rebinner3``. The tap is chosen so that the bank's 64 capture registers lead
the mean arrival of the other flops by 0.5 +- 0.25 ns at the slow corner, and
the SRAM clock leads further (specification, section Clocking and test).

.. list-table:: Bank clock leads over the other flops' mean arrival, ns, run ``release_1_4``
   :header-rows: 1

   * - sinks, corner
     - ``rebinner``
     - ``rebinner3``
   * - capture registers, slow
     - 0.287 to 0.657
     - 0.337 to 0.573
   * - SRAM clock pins, slow
     - 0.890 to 1.216
     - 0.923 to 1.130
   * - capture registers, fast
     - 0.182 to 0.291
     - 0.173 to 0.275
   * - SRAM clock pins, fast
     - 0.398 to 0.512
     - 0.407 to 0.500

Every bank of both macros is within its planned lead. The plan is internal.
No port register is on it, so it changes no port budget and asks nothing of
the chip.

Throughput
----------

The rate is measured on the reference workload: three bands of the reference
geometry (360 fan views and 360 parallel views of 128 rays), each after its
configuration packet, with an input beat offered in every cycle and every
``m_axis_tready`` high. The span runs from the last beat of parallel view 180
of band 1 to that of band 2. The cycles in which the macro takes a beat of the
next band's configuration packet are the source's own time and are left out,
and the rest is divided by 360. Held input cycles are those of the whole
workload with ``s_axis_tvalid`` high and ``s_axis_tready`` low.

.. list-table:: Reference workload, sign-off bench of run ``release_1_4``
   :header-rows: 1

   * - macro
     - cycles per parallel view
     - with the configuration beats
     - input cycles held
     - goal
   * - ``rebinner``
     - 76.58
     - 76.68
     - 12,835
     - at most 96 cycles per view
   * - ``rebinner3``
     - 64.00
     - 64.11
     - 0
     - at most 64 cycles per view and no input cycle held

``rebinner3`` keeps up with a source that sends one fan view every 64 cycles.
``rebinner`` holds such a source back, and the chip must buffer or slow it.

Reset
-----

``rst_n`` is synchronous and active low. It is timed like every other input
against the 3.2 ns budget, so the chip must drive it from the ``core_clk``
domain, and the clock must run while it is low. It is registered once at the
core's top and once more in each unit, so the internal reset follows
``rst_n`` by two cycles and lasts as long as its low pulse. One cycle of
``rst_n`` low is enough. The top module of ``rebinner3`` adds no register.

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
``parallel_views`` before the first data beat after reset. The routed
netlists of ``rebinner``, ``rebinner3`` and ECO 1 (run ``checks_1_5``),
started from an unknown state with ``rst_n`` low for one cycle, held
``s_axis_tready`` and every ``m_axis_tvalid`` at known values for the 200
cycles that followed, and every ``m_axis_tlast`` from the second of them. In
the first cycle every lane's ``m_axis_tlast`` was still unknown while its
``m_axis_tvalid`` was low, which the interface specification's Ports table
allows.

Test
----

``scan_en`` high shifts 16 scan chains from ``scan_in[i]`` to
``scan_out[i]`` and opens every clock gate. Every flop of the macro is a scan
flop on one of the chains, which were stitched by location after placement,
and the spare flops are among them. No chain inverts from its input to its
output. Shift is timed in the ``shift`` mode at 40 ns (25 MHz) at all three
corners, with the functional port budgets. A capture cycle, with ``scan_en``
low, is timed as the functional mode. ``scan_en`` has the same 3.2 ns input
budget as the other inputs. Its paths were timed by the layout flow at the
functional period, but not at sign-off, which holds it constant in each mode.

.. list-table:: Scan chains, flops, run ``release_1_4``
   :header-rows: 1

   * - chain
     - ``rebinner``
     - ``rebinner3``
   * - 0
     - 1,404
     - 1,539
   * - 1
     - 1,446
     - 1,539
   * - 2
     - 1,394
     - 1,599
   * - 3
     - 1,467
     - 1,541
   * - 4
     - 1,474
     - 1,579
   * - 5
     - 1,532
     - 1,557
   * - 6
     - 1,408
     - 1,604
   * - 7
     - 1,387
     - 1,603
   * - 8
     - 1,387
     - 1,642
   * - 9
     - 1,388
     - 1,609
   * - 10
     - 1,387
     - 1,674
   * - 11
     - 1,388
     - 1,545
   * - 12
     - 1,387
     - 1,544
   * - 13
     - 1,388
     - 1,542
   * - 14
     - 1,387
     - 1,539
   * - 15
     - 1,388
     - 1,540
   * - all chains
     - 22,612
     - 25,196
   * - shift cycles to load every chain
     - 1,532 (61.3 us at 25 MHz), set by chain 5
     - 1,674 (67.0 us at 25 MHz), set by chain 10

For each macro, a flush of every chain through the routed netlist of
``release_1_4`` returned each bit after exactly its chain's length. A shift
leaves the macro in an arbitrary state, so a reset must follow a scan test
before the functional mode.

The SRAMs are not on the chains. Their BIST ports are tied off inside the
macro and ``A_DLY`` is tied high, so the chip reaches the SRAMs only through
the functional ports.

Spare cells
-----------

Both macros carry spare cells, so that a logic fix after the base layers are
made needs new metal masks only. The spares stand in clusters of 21 cells,
one per 200 x 200 um of the free rows (the rows outside the SRAMs, their
halos and the channels). The clusters were placed after the first global
placement, closer together where the placed logic is denser, and then fixed.
Every cluster holds the same cells:

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - function
     - cell
     - count
   * - NAND2, NOR2, inverter
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
   * - AND2, OR2, XOR2, MUX2, AOI21
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``
     - 1 each
   * - buffer, 8x
     - ``sg13g2_buf_8``
     - 1
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 2
   * - clock gate, of the design's kind
     - ``sg13g2_slgcp_1``
     - 1
   * - scan flop with reset, of the design's family
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - tie-low and tie-high cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1

.. list-table:: Spare cells, run ``release_1_4``
   :header-rows: 1

   * - item
     - ``rebinner``
     - ``rebinner3``
   * - clusters
     - 73
     - 89
   * - cells
     - 1,533
     - 1,869
   * - cell area
     - 20,927 um2
     - 25,514 um2
   * - free rows
     - 2,932,089 um2
     - 3,558,230 um2
   * - mean pitch, from each cluster to its nearest neighbour
     - 144 um
     - 151 um
   * - spare flops on each scan chain
     - 1 to 11
     - 1 to 9

Every input of a combinational spare and of the spare clock gate, its clock
included, is tied low through the cluster's own tie cells, at most eight
inputs to a tie cell. The outputs are left open. The combinational spares
and their tie nets are dont_touch, so repair in the flow left them alone.

The spare flop of each cluster is clocked and on a scan chain. Its clock pin
hangs on the macro's clock tree like every other sink, its shift enable is on
``scan_en``, and it stands on the scan chain of its place, with D tied low and
``RESET_B`` tied high. A fix that takes a spare flop therefore finds it
clocked and already on a chain, and the chain lengths under Test count the
spare flops. On the placed layouts of ``release_1_4`` the floorplan check
found every cluster complete and fixed, none over an SRAM, its halo or a
channel, every spare input tied within its cluster, every output open and
every spare flop on the clock, the shift enable and a chain.

The spare list (``MACRO_spares.txt``) gives one line per spare, cluster by
cluster, after a header that counts the clusters and the cells by type. Each
line holds the cell, the instance (``spare_N_`` and the cell's role), the
lower left corner in um in R0, the orientation, for a flop its chain and its
position counted from the chain's scan input (with the chain's length), and
the tie net on each input. For example, from ``rebinner``::

    sg13g2_sdfrbpq_1       spare_0_flop                 87.36    147.42 N   13     45/1388     RESET_B=spare_0_high_0,D=spare_0_low_3

A metal-only change uses the spares as follows:

1. Choose spares near the fix from the list, from its nearest cluster or
   the clusters around it.
2. Disconnect each taken spare's inputs from their tie nets and connect them
   and its output to the fixed logic, in metal and vias only. The tie cells
   stay in place.
3. For a taken flop, D and ``RESET_B`` also come off their ties. Its clock,
   shift enable and scan connections stay as they are, so the chains keep
   their order and length.
4. A rewired path can need hold repair, because the worst hold slack of the
   routed layouts is only +0.055 ns in ``rebinner`` and +0.068 ns in
   ``rebinner3``. The cluster's two delay cells serve for that.
5. The changed layout is extracted again and timed in every mode and corner,
   every chain is flushed, and the sign-off is run on it.

ECO 1 of release 1.5 followed this procedure on ``rebinner3`` with nine
combinational spares of three clusters and needed no hold repair (run record
``eco1``). It is the only change made so far. No spare flop, clock gate or
delay cell has been taken, and the procedure has not been tried on
``rebinner``.

Not checked
-----------

The sign-off runs of both macros ran the kit's DRC deck (590 rules) without
its extra rules, as the sign-off configurations set
(``[decks] extra_rules = false``), and did not check density. The SRAMs were
taken as the kit's cells and not checked inside, in DRC or in LVS.

The flow inserts no fill shapes. Filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``) close the rows before detailed routing, and ``rebinner``
also holds two ``sg13g2_decap_4`` cells among the fillers placed with the
router's antenna diodes (``FILLER_ANT_*``). The flow's density fill is off
(``USE_FILL`` is not set and defaults to 0), so its fill step copies the
routed layout unchanged. The layouts hold no metal, active or poly fill. The
chip must fill the macros' area at chip level and run the density rules and
the extra rules over it. That fill adds coupling capacitance, which the
parasitics and the macros' sign-off timing do not hold.

ECO 1 is the only metal-only change made with the spare cells, on
``rebinner3``, with combinational spares only. The procedure has not been
tried with a spare flop or clock gate, or on ``rebinner``. Neither crosstalk delay nor noise was analysed,
and no test patterns or fault coverage were produced for either macro.
