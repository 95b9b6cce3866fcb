Power and crossbar recovery of rebinner3
========================================

Release 1.2 signed off ``rebinner3`` at 228.1 mW in the workload, with
67 tracks of global route overflow and capture register nets of up to about
2,300 um. Release 1.3 was to cut the power by 10% (at most 205 mW), remove the
overflow and shorten the crossbar, with the outline, the function and the
workload unchanged. The power came down to 162.6 mW. The overflow and the
longest capture net were not brought within their targets, and both stay open
in ``signoff/pending``.

Breakdown
---------

``make power-breakdown`` reads the sign-off run's final layout, its typical
extraction and its workload activity, and computes each instance's power in
OpenROAD twice: once as simulated, and once for the registers with every pin
but the clock held still, which gives the clock pins' share. A cell takes its
unit from the unit map of the picture, with the lanes split by stage; clock
buffers and inverters reached from ``clk`` through buffers, inverters and
gates are the clock tree. The total must lie within 1% of the sign-off's
``power_mw``. On release 1.2's layout (run ``release_1_2``) it read 228.39 mW
against 228.06 mW (+0.14%). With every toggle rate halved
(``make power-breakdown-selftest``) it read 151.03 mW and failed.

In release 1.2, 75.0% of the registers (19,177 of 25,573) stood behind a
clock gate. The 184 write buffer gates were enabled in 13% of the cycles on
average, the twelve capture gates in 35%, the geometry gates in none.

Changes
-------

Each change was made in the order that the breakdown ranked the levers, and
judged by the breakdown of a routed trial layout (``signoff run --only
power``). The trials of steps 1 to 3 ran in a scratch copy on release 1.2's
regions and repair, with the RTL of commit d08be87 but for two bundles of
unused wires in its writer.

1. Write buffers as pointer FIFOs (``rtl/ring_writer.v``). A shifting FIFO
   reloaded every valid entry on each pop. Each word is now written once into
   a gated ring entry, and a registered head feeds the write ports, so the
   ring's 45-to-1 read multiplexer stays off stage 3. The depth and marks are
   as sized. The synthesized count of ``rebinner3`` fell from 134,728 to
   105,225 cells, since the shift multiplexers are gone (105,961 after
   step 3, and ``rebinner`` 81,694 against 108,717, in the synthesis
   report's count with the SRAMs). Together with step 2 this gave 195.7 mW on release
   1.2's regions (write buffers 60.0 to 43.0 mW, their clock pins 9.8 to
   1.6 mW).
2. Lane clock gates (``output_queue``, ``ray_queue``, ``lane_view``). Each
   gate is enabled by exactly its register's load condition of release 1.2.
   The output queue head is open whenever the head is free, so it saves
   nothing while TREADY is high. The lanes' own units fell by about 9 mW
   (output queues 17.4 to 14.4 mW, issue and ray queues 6.3 to 2.9, stages 1
   and 2 7.9 to 5.4).
3. Still data pins in the write buffers. After step 1 the breakdown ranked
   the buffers' register data first (31.1 mW): every ring entry's data pins
   followed the incoming word in each beat. The word is now held at zero
   outside a buffer's view parity. The trial fell to 164.5 mW (write buffers
   43.0 to 23.7 mW, writer control 21.4 to 12.6 mW, since the incoming
   register needs fewer copies).
4. Floorplan: the knot tables and the offset generator take the north end of
   the centre band (see below), and repair after routing holds the outputs
   to the hand-off models' budget.

The breakdown of the layout that ``runs/signoff.csv`` records for release 1.3
read 162.51 mW against the sign-off's 162.63 mW (-0.07%).

.. list-table:: Power by unit, workload, mW (release 1.2 at run ``release_1_2``, release 1.3 at the recorded layout)
   :header-rows: 1

   * - unit
     - release 1.2
     - release 1.3
     - change
   * - SRAMs
     - 33.6
     - 33.6
     - +0.0
   * - write buffers, even channels
     - 29.7
     - 11.9
     - -17.8
   * - write buffers, odd channels
     - 30.3
     - 11.6
     - -18.8
   * - writer control
     - 21.8
     - 12.8
     - -9.0
   * - clock tree
     - 28.0
     - 19.7
     - -8.3
   * - output queues, three lanes
     - 17.4
     - 14.0
     - -3.4
   * - lanes, stage 6
     - 15.4
     - 14.9
     - -0.5
   * - lanes, stage 5
     - 11.9
     - 11.7
     - -0.1
   * - lanes, stages 3 and 4
     - 3.3
     - 3.4
     - +0.0
   * - lanes, stages 1 and 2
     - 7.9
     - 5.4
     - -2.5
   * - lanes, issue and ray queue
     - 6.3
     - 3.0
     - -3.3
   * - geometry registers
     - 4.9
     - 5.0
     - +0.1
   * - capture registers
     - 3.9
     - 4.0
     - +0.1
   * - crossbar
     - 3.6
     - 3.5
     - -0.1
   * - input
     - 3.6
     - 3.6
     - +0.0
   * - arbiter
     - 1.2
     - 1.2
     - -0.0
   * - offset generator
     - 1.0
     - 1.1
     - +0.1
   * - reset tree
     - 0.6
     - 0.6
     - -0.0
   * - shared (no single unit)
     - 4.1
     - 1.6
     - -2.5
   * - all
     - 228.4
     - 162.5
     - -65.9

.. list-table:: Power by class, workload, mW
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
     - change
   * - register clock pins
     - 54.0
     - 29.6
     - -24.4
   * - register data and leakage
     - 36.4
     - 28.0
     - -8.5
   * - other cells, internal and leakage
     - 16.5
     - 10.9
     - -5.6
   * - nets
     - 59.2
     - 40.0
     - -19.1
   * - SRAMs
     - 33.6
     - 33.6
     - +0.0
   * - clock buffers and gates, with their nets
     - 28.7
     - 20.4
     - -8.3

After the changes, 86.8% of the registers (21,781 of 25,107) stand behind a
clock gate, behind 320 gates. The 184 write buffer entry gates are enabled in
2% of the cycles on average (at most 47%), the lanes' new gates in
0.5% (stage 1 context), 4 to 11% (queue entries) and always (output queue
heads, with TREADY high), and the capture gates in 35% as before.

The lane gating alone was worth about 9 mW, within the 11 mW that the plan
expected, and the write buffers gave the rest. The clock tree is now the
largest unit after the SRAMs. Placing each gate at its sinks' centroid and
setting the tree's levels and buffers from the measured insertion were not
tried, because the power target was met with margin. The capture registers
keep the two-strength flop. ``rebinner`` shares the RTL and fell from 183.0
to 128.9 mW.

Floorplan trials
----------------

Each trial was judged at global route, after placement and the clock tree,
with the congestion map of ``scripts/congestion_map.py`` (the router's
congested edges drawn over the SRAMs and regions) and the capture net figures
of ``make crossbar-wires``. Trials A to H ran on release 1.2's RTL, the last
two on the new one.

.. list-table:: Placed trials of rebinner3
   :header-rows: 1

   * - trial
     - regions beside release 1.2's
     - overflow, tracks
     - capture nets, mean and longest, um
   * - release 1.2
     - none
     - 67
     - 1,236 and 2,296
   * - A
     - even and odd slot multiplexers in strips 90 um wide along the band's
       west and east edges, y = 698 to 1,498; the arbiter in a box of 200 um
       at the middle channel
     - 541
     - 961 and 2,026
   * - B
     - strips 200 um wide, y = 560 to 1,640; the arbiter in a box of 120 um
     - 2,731
     - not measured
   * - C
     - as B with 120 um strips, the output queues in the east strip and the
       geometry registers and offset generator south of y = 560
     - 18,646 at the router's fifth pass; stopped
     - not measured
   * - D
     - as C without the queues' region, the south box up to y = 440
     - 2,834
     - not measured
   * - E
     - the geometry registers and offset generator north of y = 1,700
     - 49
     - 1,238 and 2,382
   * - F
     - A's strips and arbiter with E's north box
     - 2,113
     - not measured
   * - G
     - E's north box, and the output queues south of y = 500 in the band and
       in the east strip
     - 3,743
     - 1,156 and 2,233
   * - H
     - E with partial blockages (30%) 80 um deep in front of each channel
     - 55
     - 1,240 and 2,278
   * - new RTL, release 1.2's regions
     - none
     - 86
     - 1,208 and 2,273
   * - new RTL, E (release 1.3)
     - the geometry registers and offset generator north of y = 1,700
     - 47
     - 1,236 and 2,220

Slot multiplexer strips (A, B, D, F) shorten the capture nets but draw the
128 capture words of each column's top and bottom channels into the same
vertical tracks at the band's edge, where A overflowed on the vertical
layers. Wider strips (B, D) take more of a band that is already full, and
push free cells to the core's 25 um edge bands, which then overflowed. Output
queues out of the band (C, G) crowd the lanes between the fences. E frees
the lanes' part of the band and lets them spread from the top channel
down, which left 47 tracks in scattered spots among the lanes. Its longest
capture nets come from the northern banks 0 to 3, which the lanes now lie
below. Partial blockages at the channels' mouths (H) changed nothing that
counts.

The crossbar figure stops at the first loads. The wire from the capture and
select registers through the crossbar to each lane's stage 5
(``make crossbar-stage5``) grew by less than 3%:

.. list-table:: Capture and select registers to stage 5, wire per lane, um
   :header-rows: 1

   * - layout
     - lane 0
     - lane 1
     - lane 2
     - select nets, three lanes
   * - release 1.2, placed (half-perimeter)
     - 1,072,710
     - 1,069,733
     - 1,044,468
     - 60,096
   * - release 1.3, placed (half-perimeter)
     - 1,063,067
     - 1,085,379
     - 1,066,883
     - 53,926
   * - release 1.2, routed
     - 1,133,928
     - 1,131,547
     - 1,104,509
     - 70,118
   * - release 1.3, routed
     - 1,131,897
     - 1,155,739
     - 1,138,590
     - 61,887

The lanes' totals count the capture nets once for each lane, since every lane
reads every capture register. The longest path from a capture register to a
stage 5 register runs over 3,091 um of wire in release 1.2 and 3,183 um in
release 1.3, both routed.

Repair and copies
-----------------

.. list-table:: Cells that placement, the tree and repair added, routed layouts
   :header-rows: 1

   * - cells
     - ``rebinner3`` 1.2
     - ``rebinner3`` 1.3
     - ``rebinner`` 1.2
     - ``rebinner`` 1.3
   * - repair buffers (``rebuffer``)
     - 15,166
     - 14,965
     - 10,185
     - 10,377
   * - slew and load buffers (``load_slew``, ``max_cap``)
     - 3,453
     - 1,277
     - 2,930
     - 798
   * - fanout buffers
     - 2,881
     - 2,874
     - 1,838
     - 2,799
   * - hold buffers
     - 4,560
     - 3,725
     - 1,048
     - 1,699
   * - register copies
     - 2,175
     - 1,182
     - 1,801
     - 885
   * - clock tree cells
     - 5,527
     - 5,935
     - 5,398
     - 5,057

What failed or went unchecked
-----------------------------

- Global route overflow stays at 47 tracks (target 0) and the longest
  capture net at 2,220 um (target 1,900) after the trials above; both are
  open in ``signoff/pending``. The mean, 1,236 um, meets its target.
- The first layout of the new RTL missed the hand-off models' output budget
  at ``m_axis_tvalid[0]`` by 0.137 ns: the port enable of ``u_reset`` reached
  the outputs through a chain of small repair buffers, and the models count an
  output from the earliest clock sink (the leading SRAM clocks). Repair after
  routing now holds the outputs to that budget (``flow/eco.tcl``).
- The writer's proof runs at 6 entries, not 46.
- The power of each trial in the floorplan table was not measured; only the
  RTL steps were.
- The clock tree and the capture registers' flop strength were left as they
  were.
