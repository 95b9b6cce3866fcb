Routing with 2 lanes
====================

The RTL of commit e235f8d (2 lanes) was taken through the whole flow at 8
threads: synthesis, floorplan, placement with the scan chains, clock tree,
repair, global and detailed routing, fill and the GDS merge. Every stage ran
in about eight minutes together.

Floorplan and placement
-----------------------

The die is 2689.52 x 1921.10 um (5.17 mm2, 1.400:1) with a core of
4.93 mm2. Synthesized cells (2.04 mm2 after the scan swap) and the eight
SRAMs (1.20 mm2) fill 62% of the core before the scan swap, and 72% at the
end of the flow.

``make stage-slack`` on the placed layout (slow corner, ``func``, estimated
wires, ideal clocks) gave no negative slack, and every stage within 2.0 ns of
full:

.. list-table::
   :header-rows: 1

   * - stage
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - worst slack, placed (ns)
     - 0.538
     - 0.803
     - 0.733
     - 0.669
     - 0.392
     - 0.257
     - 0.204
   * - worst slack, routed (ns)
     - 0.495
     - 0.813
     - 0.809
     - 0.625
     - 0.218
     - 0.121
     - 0.185

Stage 3 ends at the SRAM pins. On the lanes' own ``stage3_*`` registers it
would leave 3.8 to 4.1 ns unused, because those registers only record the
grant.

Clock tree and routing
----------------------

The tree keeps to the kit's fanout limit of 8 with a skew bound of 0.2 ns.
Insertion delay at the flops, from ``make clock-skew``:

.. list-table::
   :header-rows: 1

   * - corner
     - mean (ns)
     - spread over 22,078 flops (ns)
     - SRAM clock pins (ns)
   * - slow
     - 1.965
     - 0.392
     - 1.665 to 1.956
   * - fast
     - 0.892
     - 0.183
     - 0.775 to 0.901

Global routing with the adjustments of ``flow/global_route.tcl`` used 28% of
the Metal2 to Metal5 capacity and left 7 overflowing edges after timing
repair, which detailed routing cleared: the router reported 0 violations after
five iterations (1151, 93, 62, 44, 7). Antenna repair placed 65 diodes and
left no violation. The routed netlist is equal to the RTL
(``make equiv-route``).

Sign-off trial
--------------

A whole sign-off run on this layout stopped at the netlist reader, because
the scan enable tree gave a cell and a net the same name
(``scan_enable_1_0``); 3189 of its nets then lacked parasitics. The tree now
names buffers and nets apart. The run also read setup at -0.092 ns where the
flow's final report gave +0.120 ns:

::

  fail setup/func/slow_1p08V_125C: -0.09234 ns (at least 0),
  u_bank_2.stage4_word[16]$_DFF_P_/Q to
  u_lane_0.stage5_upper_channel_step.difference[1][15]$_DFF_P_/D;
  4 of 45000 endpoints miss, by 0.178 ns in all

Repair now keeps a setup margin of 0.3 ns instead of 0.1. Electrical,
clocks, constraints, exceptions, corners, placement, grid, antenna, macros
and coverage passed in that run. DRC and LVS were not reached before it was
stopped for the next layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before (margin 0.1)
     - after (margin 0.3)
   * - flow's final setup slack (ns)
     - +0.120
     - +0.063
   * - flow's final hold slack (ns)
     - +0.054
     - +0.071
   * - hold buffers at global routing
     - 957
     - 1069
   * - router violations
     - 0
     - 0
   * - standard cell area (um2)
     - 2,340,930
     - 2,341,900

SRAM pins
---------

``make sram-timing`` reports the worst paths into and out of the SRAM pins,
one corner a session, with the flow's extraction, on the layout of commit
465731f (excerpts in
``excerpts/sram_timing_slow.txt`` and ``excerpts/sram_timing_fast.txt``).

.. list-table::
   :header-rows: 1

   * - paths
     - slow corner (ns)
     - fast corner (ns)
   * - setup into the SRAMs (``A_DIN`` from the write FIFOs)
     - +0.809
     - +4.858
   * - hold into the SRAMs
     - +0.127
     - +0.054
   * - setup out of the SRAMs (into ``stage4_word``)
     - +0.625
     - +5.105
   * - hold out of the SRAMs
     - +5.750
     - +2.100
