Integration notes
=================

The rebinner is delivered as two hard macros for the IHP SG13G2 process.
``rebinner`` has two lanes and eight SRAMs. ``rebinner3`` is its derivative
with three lanes and twelve SRAMs: the same RTL with ``LANES = 3`` under a top
module of its own, whose single instance ``u_core`` holds the whole design.
The two have different cell names, so both can stand in one chip library.
This note gives what the chip needs to place, power, clock, reset, test and
time them. Ports and their protocol are in the interface specification.

Release 1.3 (commit fea2860, run ``release_1_3``) gave both macros new
layouts with the same outlines, pin edges, supply grids, clock plan and
port budgets, and both ended SIGNOFF PASS with the release bars passing. The
pin positions, power, clock arrivals and throughput below come from that
run. The supply pins of the release 1.3 abstracts are equal to release 1.2's
shape for shape.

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

The abstracts and timing views of both macros are also committed under
``views/``, and the sign-off holds them equal to the ones that ``make views``
rebuilds. ``release_1_1`` found the views of both macros equal to the rebuilt
ones.

Release 1.1 reissues the timing views of ``rebinner``. Their ``area``
attribute now gives the outline's area, 5,187,166.624 um2, where release 1.0
gave 4,782,528 um2, and nothing else in them has changed. They are rebuilt by
``make views`` from the release layout. The timing views of ``rebinner3`` give its outline's area,
6,743,496.672 um2, from the start.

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
TopMetal2, or where the slow view leaves a port outside its budget. For
``rebinner3`` it passed, with every one of its 425 ports present and within
its budget.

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

.. list-table:: Abstracts, run ``release_1_3``
   :header-rows: 1

   * - item
     - ``rebinner``
     - ``rebinner3``
   * - outline
     - 2694.80 x 1924.88 um (5.187 mm2)
     - 3072.60 x 2194.72 um (6.743 mm2)
   * - signal pins, on Metal3
     - 339
     - 425
   * - supply pin shapes on TopMetal1, ``VDD`` and ``VSS`` each
     - 37
     - 42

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

Both macros were laid out and analysed in R0, and ``rebinner`` was signed off
in it. Inside them, the
SRAMs' supply pins are vertical Metal4 stripes that the macro's horizontal
Metal5 straps cross, and any orientation of the whole macro keeps that
crossing. The supply pins are what limits the orientation. They are vertical
TopMetal1 straps, which only the chip's horizontal TopMetal2 straps can cross.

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
In ``rebinner`` the macro's shapes stay at least 6.5 um inside these edges.
In ``rebinner3`` its Metal1, Metal2 and device layers stay more than 15 um
inside, but signal wires on Metal3 to Metal5 run in the margin below and
above the core, as close as 0.28 um to the south edge and 5.1 um to the
north edge. The abstract's obstructions cover them, so the chip's wires on
those layers must keep their spacing from the outline there.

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

.. list-table:: Pin positions from the lower edge, um, release 1.3
   :header-rows: 1

   * - pins
     - ``rebinner``
     - ``rebinner3``
   * - ``clk``
     - 1314.18
     - 1064.70
   * - ``rst_n``
     - 1546.02
     - 731.22
   * - input stream, all 132 pins
     - 609.42 to 1030.26
     - 1004.22 to 1280.58
   * - ``s_axis_tuser``, ``tlast``, ``tready``, ``tvalid``
     - 853.02, 760.62, 1030.26, 1009.26
     - 1120.14, 1121.82, 1125.18, 1117.62
   * - output stream, lane 0
     - 1362.06 to 1892.94
     - 1328.46 to 2132.34
   * - lane 0 ``tlast``, ``tready``, ``tvalid``
     - 1618.26, 1615.74, 1613.22
     - 1971.90, 1870.26, 1871.10
   * - output stream, lane 1
     - 1146.18 to 1561.98
     - 31.50 to 972.30
   * - lane 1 ``tlast``, ``tready``, ``tvalid``
     - 1457.82, 1434.30, 1433.46
     - 842.10, 851.34, 849.66
   * - output stream, lane 2
     - no lane 2
     - 28.98 to 706.02
   * - lane 2 ``tlast``, ``tready``, ``tvalid``
     - no lane 2
     - 177.66, 705.18, 706.02
   * - ``scan_en``
     - 828.66
     - 1182.30
   * - ``scan_in[15:0]``
     - 31.50 to 1793.82
     - 31.50 to 2110.50
   * - ``scan_out[15:0]``
     - 1110.90 to 1141.14
     - 1014.30 to 1068.90

The positions moved with the layouts of release 1.3, on the same edges as
before. In ``rebinner`` lanes 0 and 1 overlap from 1362.06 to 1561.98 um, and
in ``rebinner3`` lanes 1 and 2 from 31.50 to 706.02 um.

Every signal pin of the abstract carries its antenna areas: the gate area
behind each input and the diffusion area of each output's driver, with the
partial metal areas of the macro's own wiring. Some inputs also carry the
diffusion area of a diode placed inside the macro: in ``rebinner`` 32 of
them (``rst_n``, ``s_axis_tvalid`` and 30 bits of ``s_axis_tdata``), in
``rebinner3`` 29 (``rst_n``, ``s_axis_tuser``, ``s_axis_tvalid``,
``scan_in[13]``, ``scan_in[14]`` and 24 bits of ``s_axis_tdata``). The chip's antenna check and repair can therefore count
the macro's side of each net.

Power
-----

The supply pins run the height of the macro on TopMetal1, as straps 4 um wide
at a pitch of 75.6 um and one edge stripe 6 um wide near each side. Each
``VSS`` strap lies 37.8 um west of a ``VDD`` strap. The macros draw nothing on
TopMetal2, which belongs to the chip.

.. list-table:: Supply pins, um
   :header-rows: 1

   * - item
     - ``rebinner``, ``release_1_3``
     - ``rebinner3``, ``release_1_3``
   * - ``VDD`` straps
     - 35, centred at x = 83.24 to 2653.64
     - 40, centred at x = 83.24 to 3031.64
   * - ``VSS`` straps
     - 35, centred at x = 45.44 to 2615.84
     - 40, centred at x = 45.44 to 2993.84
   * - extent of the straps
     - y = 7.46 to 1916.56
     - y = 7.46 to 2188.72
   * - ``VDD`` edge stripes (left edges)
     - x = 6.44 and 2682.76, y = 7.46 to 1916.56
     - x = 6.44 and 3060.52, y = 7.46 to 2188.72
   * - ``VSS`` edge stripes (left edges)
     - x = 15.44 and 2673.76, y = 16.46 to 1907.56
     - x = 15.44 and 3051.52, y = 16.46 to 2179.72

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
     - 10, at 100 to 1900 um
     - 11, at 100 to 2100 um
   * - ``VSS`` straps, y
     - 9, at 200 to 1800 um
     - 10, at 200 to 2000 um
   * - feed points, ``VDD`` and ``VSS``
     - 350 and 315
     - 440 and 400

The analysis models neither the straps' width nor the vias, so the chip must
join each strap to every pin it crosses with a via array over the pin's full
width. The chip's own drop down to TopMetal2 must be budgeted separately.

.. list-table:: Power and drop in the workload (1.20 V, 25 C), run ``release_1_3``
   :header-rows: 1

   * - figure
     - ``rebinner``
     - ``rebinner3``
   * - workload run
     - 669 us
     - 563 us
   * - total power (release 1.2)
     - 128.9 mW (183.0 mW)
     - 162.6 mW (228.1 mW)
   * - average supply current
     - 107 mA
     - 136 mA
   * - clock network
     - 14.2 mW
     - 20.3 mW
   * - SRAMs
     - 31.0 mW
     - 33.6 mW
   * - leakage
     - 0.03 mW
     - 0.04 mW
   * - worst static drop on ``VDD``
     - 0.92 mV (0.08%)
     - 0.80 mV (0.07%)
   * - worst static rise on ``VSS``
     - 1.14 mV (0.09%)
     - 1.14 mV (0.09%)
   * - current density of the macro's grid
     - at most 0.20 of the technology's DC limits
     - at most 0.17 of the technology's DC limits

``make power-breakdown`` splits the power of ``rebinner3`` by unit. Its main
rows for release 1.3, with release 1.2's in brackets, are the SRAMs 33.6 mW
(33.6), the write buffers 23.5 mW (60.0), the clock tree 19.7 mW (28.0), the
lanes' stages 1 to 6 with their ray queues 38.4 mW (44.8), the output queues
14.0 mW (17.4) and the writer's control 12.8 mW (21.8). The run record
``power_recovery`` gives every unit and class.

The drop limit is 3% on each rail. The activity comes from the testbench's
``workload`` run (three bands of the reference geometry) at 8.0 ns without
cell delays, so glitch power is left out. The drop is static, from the
average power of that run. The current density was measured by the
project's own check on the drop analysis of ``release_1_3``, whose worst
segments are Metal1 rails of ``VSS``. Neither peak current nor dynamic drop
was analysed for either macro.

Clock
-----

``clk`` is the only clock (``core_clk``), with a period of 8.0 ns in the
functional mode ``func`` and 40 ns in the shift mode ``shift``. Each macro
holds its own tree, built from the core's centre. Both modes use the same
tree, and the sign-off found the same arrivals in each.

.. list-table:: Clock arrival after ``clk``, ns, run ``release_1_3``
   :header-rows: 1

   * - sinks, corner
     - ``rebinner``
     - ``rebinner3``
   * - every register, mean (the budgets' reference), slow
     - 2.146
     - 2.683
   * - the same, typical
     - 1.408
     - 1.725
   * - the same, fast
     - 0.989
     - 1.186
   * - port registers, widest gap from that mean, slow
     - 0.173 (497 registers)
     - 0.095 (585 registers)
   * - the same, typical
     - 0.094
     - 0.083
   * - the same, fast
     - 0.102
     - 0.082
   * - registers outside the bank plan, earliest to latest, slow
     - 2.027 to 2.318 (0.291), 22,027 registers
     - 2.597 to 2.844 (0.247), 24,339 registers
   * - the same, fast
     - 0.927 to 1.128 (0.201)
     - 1.103 to 1.313 (0.210)
   * - capture registers, bank means, slow
     - 1.455 to 1.611 (8 banks of 64)
     - 2.077 to 2.285 (12 banks of 64)
   * - the same, fast
     - 0.683 to 0.776
     - 0.875 to 1.036
   * - SRAM clock pins, slow
     - 0.952 to 1.082 (8)
     - 1.502 to 1.729 (12)
   * - the same, fast
     - 0.472 to 0.567
     - 0.645 to 0.815
   * - timing view, min and max clock tree path, slow
     - 0.941 to 2.307
     - 1.483 to 2.825
   * - the same, fast
     - 0.482 to 1.138
     - 0.653 to 1.321

The typical corner was reported only for the mean and the port registers,
and no timing view is written for it. The figures outside the bank plan, of
the banks and of the SRAMs come from the clock plan check on the routed
layouts of ``release_1_3``, extracted with the sign-off's extractor and
rules, and the clock tree paths from the timing views of those layouts. A
register's arrival is the mean of its early and late arrivals under the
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
purpose. The mean arrival of ``rebinner3`` is 0.54 ns later than that of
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

.. list-table:: Bank clock leads over the other flops' mean arrival, ns, run ``release_1_3``
   :header-rows: 1

   * - sinks, corner
     - ``rebinner``
     - ``rebinner3``
   * - capture registers, slow
     - 0.549 to 0.705
     - 0.415 to 0.622
   * - SRAM clock pins, slow
     - 1.079 to 1.208
     - 0.970 to 1.198
   * - capture registers, fast
     - 0.219 to 0.313
     - 0.157 to 0.318
   * - SRAM clock pins, fast
     - 0.429 to 0.523
     - 0.378 to 0.549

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

.. list-table:: Reference workload, sign-off bench of run ``release_1_3``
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
netlist of each macro (``release_1_3``), started from an
unknown state and reset for two cycles, held ``s_axis_tready``, every
``m_axis_tvalid`` and every ``m_axis_tlast`` at known values for the 200
cycles that followed.

Test
----

``scan_en`` high shifts 16 scan chains from ``scan_in[i]`` to
``scan_out[i]`` and opens every clock gate. Every flop of the macro is a scan
flop on one of the chains, which were stitched by location after placement.
No chain inverts from its input to its output. Shift is timed in the
``shift`` mode at 40 ns (25 MHz) at all three corners, with the functional
port budgets. A capture cycle, with ``scan_en`` low, is timed as the
functional mode. ``scan_en`` has the same 3.2 ns input budget as the other
inputs. Its paths were timed by the layout flow at the functional period, but
not at sign-off, which holds it constant in each mode.

.. list-table:: Scan chains, flops, run ``release_1_3``
   :header-rows: 1

   * - chain
     - ``rebinner``
     - ``rebinner3``
   * - 0
     - 1,411
     - 1,533
   * - 1
     - 1,431
     - 1,534
   * - 2
     - 1,402
     - 1,534
   * - 3
     - 1,450
     - 1,594
   * - 4
     - 1,530
     - 1,575
   * - 5
     - 1,435
     - 1,554
   * - 6
     - 1,404
     - 1,596
   * - 7
     - 1,403
     - 1,599
   * - 8
     - 1,392
     - 1,629
   * - 9
     - 1,383
     - 1,593
   * - 10
     - 1,383
     - 1,684
   * - 11
     - 1,383
     - 1,539
   * - 12
     - 1,383
     - 1,538
   * - 13
     - 1,383
     - 1,534
   * - 14
     - 1,383
     - 1,537
   * - 15
     - 1,383
     - 1,534
   * - all chains
     - 22,539
     - 25,107
   * - shift cycles to load every chain
     - 1,530 (61.2 us at 25 MHz), set by chain 4
     - 1,684 (67.4 us at 25 MHz), set by chain 10

For each macro, a flush of every chain through the routed netlist of
``release_1_3`` returned each bit after exactly its
chain's length. A shift leaves the macro in an arbitrary state, so a reset
must follow a scan test before the functional mode.

The SRAMs are not on the chains. Their BIST ports are tied off inside the
macro and ``A_DLY`` is tied high, so the chip reaches the SRAMs only through
the functional ports.

Not checked
-----------

The sign-off runs of both macros ran the kit's DRC deck (590 rules) without
its extra rules, as the sign-off configurations set
(``[decks] extra_rules = false``), and did not check density. The SRAMs were
taken as the kit's cells and not checked inside, in DRC or in LVS.

The flow inserts no fill shapes. Filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, no decap cells) close the rows before detailed routing,
but the flow's density fill is off (``USE_FILL`` is not set and defaults to
0), so its fill step copies the routed layout unchanged. The layouts hold no
metal, active or poly fill. The chip must fill the macros' area at chip level
and run the density rules and the extra rules over it. That fill adds
coupling capacitance, which the parasitics and the macros' sign-off timing
do not hold.

Neither crosstalk delay nor noise was analysed, and no test patterns or fault
coverage were produced for either macro.
