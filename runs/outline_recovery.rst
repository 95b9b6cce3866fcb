Outline recovery and spare cells
================================

Release 1.3 kept the outlines of release 1.2, so both macros started
placement at about 58% utilization, and neither layout held a spare cell.
Release 1.4 solves each outline again from the release 1.3 synthesis at 62%
with spare clusters counted in, designs each floorplan for the smaller core,
repairs setup at placement with the clock plan's latencies, and adds spare
cells. The RTL, the testbench, the cases and the models are those of release
1.3. Every layout here was built at 8 threads unless a row says otherwise.

Outline
-------

``make outline`` (``scripts/outline.py``) reads the synthesized netlist, the
cell and SRAM abstracts and the spare cluster's mix, and steps the core's
rows up, with the die at 1.4:1, until cells, SRAMs and spares need at most
62% of the core. The spare count is one cluster of 286.7 um2 per 40,000 um2
of the core outside the SRAM columns and their halos. A first version
counted the halos inside the channels and between the pairs twice and gave
71 and 86 clusters where the flow places 73 and 89; the outlines came out
the same after the fix.

.. list-table::
   :header-rows: 1

   * - macro
     - cells, SRAMs, spares (um2)
     - core (rows x sites)
     - die (um)
     - starting utilization
   * - ``rebinner``
     - 1,672,980, 1,200,819, 20,927
     - 482 x 5,359
     - 2622.795 x 1873.425
     - 61.77%
   * - ``rebinner3``
     - 1,995,105, 1,801,229, 25,514
     - 554 x 6,152
     - 3003.840 x 2145.600
     - 61.80%

The floorplan check now holds the starting utilization between 61.5% and
62.5%, with the spares counted from the placed layout. On the final layouts
it read 61.77% and 61.80%. On ``rebinner`` placed on the outline of release
1.3 it read 58.53% and failed, as it must.

Floorplans
----------

The layouts of release 1.3 (commit f592bc0, placed again here) showed where
the room was. ``make region-fill`` gives each zone's placed cell area over
its area:

.. list-table:: Placed fill, release 1.3 layouts
   :header-rows: 1

   * - zone
     - ``rebinner``
     - ``rebinner3``
   * - west strip
     - 65.6%
     - 68.3%
   * - centre band
     - 67.3%
     - 66.5%
   * - east strip
     - 65.4%
     - 63.1%
   * - bands above and below the columns
     - 68.4%, 66.5%
     - 68.1%, 68.5%
   * - channels, 170 um
     - 11.1% to 12.6%
     - 10.9% to 13.2%
   * - regions west, east, north
     -
     - 73.1%, 65.1%, 63.0%

The channels held little beyond the capture registers, so they became 150 um
high in both macros. In ``rebinner`` the strips and the band took the lost
width in proportion. In ``rebinner3`` the band kept its width, the strips
gave up 69.12 um in the proportion of their widths, and the north box was
sized for 60% of its units' synthesized area (297,265 um2 against 372,248).
The write buffers' regions were not half full when placed, as the plan had
read from the synthesized areas: 73% and 65%.

Trials of ``rebinner3`` were judged at global route with the congestion map,
the unit picture and the crossbar's capture nets:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks on edges)
     - slack at global route
     - capture nets, mean and longest (um)
     - write buffer and north regions, placed fill
   * - release 1.3 layout (f592bc0)
     - 47 on 46 (release 1.3's record)
     - 
     - 1,236, 2,220
     - 73.1%, 65.1%, 63.0%
   * - 1: channels of 150 um (23c1ae0)
     - 84 on 79
     - +0.190 ns
     - 1,198, 2,383
     - 78.2%, 73.5%, 78.6%
   * - 2: channels of 170 um
     - 78 on 74
     - +0.141 ns
     - 1,219, 2,404
     - 83.6%, 78.5%, 78.8%
   * - final, with spares and placement repair (8815c8d)
     - 83 on 82
     - 
     - 1,202, 2,411
     - 79.6%, 74.9%, 79.5%

Trial 1 overflowed at the west edge of the band between the middle and
bottom channels (tiles at x 1,000 to 1,400 um, y 600 to 1,000 um), where lane
2 and the crossbar meet the mouths of the west channels. Trial 2 gave the
channels back their 20 um to widen the mouths. The hot spot stayed where it
was, with 6 tracks fewer, which is within the spread that release 1.3 saw
between trials for small changes (32 to 102 tracks), while the write
buffers' boxes packed to 84% and slack fell. The unit picture of trial 2 shows
why: the crossbar's multiplexers stand in a strip across the band at the
middle channel's height and south of it, and lane 2 fills the band's
south-west corner beside them, so the demand is the band's own rather than
the channels'. Channels of 150 um were kept. ``rebinner`` overflowed by 15
tracks on trial 1 and 19 on the final layout (16 in release 1.3).

Each lane's centre lies 1,766 to 2,312 um from its farthest bank on the
final ``rebinner3`` layout (``make lane-distance``); lane 0 stands in the
band's east half at the middle channel's height, lane 1 below it, lane 2 in
the south-west.

Placement timing
----------------

On the new outline ``rebinner3`` read -2.852 ns at placement (TNS -230.5 ns)
and ``rebinner`` -0.471 ns, with the clock plan's latencies applied. The
copies of the write buffers' head flags, whose data input is one net until
repair, were only part of it: the head flag itself read -3.324 ns on the
outline of release 1.3, through the writer's pop and head logic, which ran up
to 5.9 mm of wire for 0.7 mm of distance through weak gates, and no repair ran
before the tree. Two further causes showed once placement repaired setup. The
placement step reads the platform's nominal wire values after the project's,
so a repair there read -0.39 ns where the stage report read -0.88 ns. And
shift enable's paths into the leading capture registers miss by about 0.4 ns
under the planned latencies and can't be repaired, so a repair that goes by
the worst endpoint stopped short. Placement now reads the project's wire
values again, holds shift enable low, applies the latencies, repairs setup
without pin swaps or gate cloning, legalizes, and takes the latencies off.

.. list-table:: Placed worst setup slack with the planned latencies, ns
   :header-rows: 1

   * - layout
     - before
     - after
   * - ``rebinner3``, release 1.3 outline
     - -3.560
     - +0.497
   * - ``rebinner3``, release 1.4 outline
     - -2.852
     - +0.194
   * - ``rebinner``, release 1.4 outline
     - -0.471
     - +0.521

.. list-table:: Placed against routed stage slack, final layouts, ns (``make stage-compare``)
   :header-rows: 1

   * - stage
     - ``rebinner3`` placed
     - ``rebinner3`` routed
     - ``rebinner`` placed
     - ``rebinner`` routed
   * - 1
     - 0.194
     - 0.554
     - 0.571
     - 0.979
   * - 2
     - 0.249
     - 0.841
     - 0.777
     - 1.088
   * - 3
     - 0.577
     - 0.505
     - 1.474
     - 0.539
   * - 4
     - 1.267
     - 1.161
     - 1.266
     - 1.126
   * - 5
     - 0.431
     - 0.278
     - 0.547
     - 0.301
   * - 6
     - 0.256
     - 0.434
     - 0.540
     - 0.758
   * - 7
     - 0.206
     - 0.500
     - 0.521
     - 0.710

Every placed stage is at or above zero. Three stages lie more than 0.4 ns from routed. In
``rebinner3`` stage 2 reads 0.592 ns below routed and stage 1 0.360 ns: the
repair after the tree sizes these paths, and placement's wire estimates read
worse than the extraction. In ``rebinner`` stage 3 reads 0.935 ns above
routed: it ends at the SRAM pins, and banks 5 and 7 lead the flops' mean by
1.216 ns routed against the planned 1.1 ns, while the writer's head flags
launch late in the flops' spread of 0.442 ns; stage 1 reads 0.408 ns below.
These stay open in ``signoff/pending``.

Repairs keep the logic
----------------------

The routed ``rebinner3`` of a trial failed the flop-load check: the repair
after the clock tree rebuilt logic cones, and their new cells landed on
register copies, which then drove 25 and 26 loads against the limit of 24
(``u_reset.unit_reset[2]`` copy 1_9 with the placement repair,
``u_lane_1.stage5_channel_weight[1]`` without it). The repairs after the
tree, at global route and in the ECO now keep the netlist's logic
(``SKIP_PIN_SWAP``, ``SKIP_GATE_CLONING``). The final layouts pass the check.

Spares
------

.. list-table::
   :header-rows: 1

   * - macro
     - clusters
     - cells
     - area (um2)
     - free rows per cluster
     - mean distance to the nearest cluster
   * - ``rebinner``
     - 73
     - 1,533
     - 20,927
     - 40,166 um2 (200.4 um square)
     - 144 um
   * - ``rebinner3``
     - 89
     - 1,869
     - 25,514
     - 39,980 um2 (199.9 um square)
     - 151 um

The per-chain counts of the stitching rose by exactly the spare flops, and
the floorplan check found every scan flop on a chain (22,612 in ``rebinner``,
register copies included). The sign-off's equiv and rtl checks passed on the
netlists with the spares. ``make check-floorplan-selftest`` cuts
``spare_0_nand2_0/A`` from its tie cell and the check fails with "is not
tied low within its cluster". No metal-only change was tried.

Power
-----

.. list-table:: Workload power, mW
   :header-rows: 1

   * - macro
     - release 1.3
     - release 1.4
     - target
   * - ``rebinner``
     - 128.9
     - 128.0
     - at most 131.4
   * - ``rebinner3``
     - 162.6
     - 163.8
     - at most 165.9

Failed or unchecked
-------------------

- The first sign-off of the final ``rebinner3`` failed ``ir``: the drop
  analysis's feed points (``signoff/power_sources_rebinner3.toml``) still lay
  on the straps of the old outline. ``make power-sources`` wrote them again
  from the routed layout for both macros, and the drop check was run again.
- The overflow of ``rebinner3`` and its longest capture net stay open
  (``signoff/pending``). The trial figures carry the spread between trials
  noted above; no trial of the regions' shapes or of the crossbar was made.
- The placement repair's result moved by about 0.3 ns on the same placement
  between the flow and a separate session; placed figures carry that spread.
