Layout of the frozen RTL
========================

Commit bcbc8b8 (the RTL with TLAST cleared at reset) went through the flow
from a clean build folder in about six minutes at 12 threads.
The outline follows from the measured area: 108,709 cells of 1,868,288 um2
and 1,200,819 um2 of SRAMs at 62% give a core of 2644.80 x 1874.88 um and a
die of 2694.80 x 1924.88 um (5.19 mm2, 1.400:1).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed setup slack, slow corner, ``func`` (``make stage-slack``)
     - no negative slack
   * - global routing, after repair
     - 27% of the capacity used, 5 overflowing edges, cleared by detailed
       routing
   * - router violations
     - 0
   * - flow's final setup and hold slack (nominal RC)
     - +0.312 ns, +0.048 ns
   * - standard cell area at the end, utilization
     - 2,349,880 um2, 71.8%
   * - clock insertion at the flops, slow corner (``make clock-skew``)
     - mean 2.213 ns, spread 0.437 ns over 22,078 flops
   * - clock insertion at the flops, fast corner
     - mean 0.962 ns, spread 0.173 ns

Worst slack of each ray-pipeline stage, slow corner, ``func`` (excerpts in
``excerpts/stage_slack_placed_bcbc8b8.txt`` and
``excerpts/stage_slack_routed_bcbc8b8.txt``). No stage leaves more than
2.0 ns unused on its worst path.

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
   * - placed (ns)
     - 0.661
     - 0.567
     - 0.967
     - 0.668
     - 0.439
     - 0.176
     - 0.300
   * - routed, nominal RC (ns)
     - 0.700
     - 0.874
     - 1.598
     - 0.668
     - 0.312
     - 0.485
     - 0.532

The routed figures use the flow's extraction at nominal RC. The sign-off
times the slow corner with maximum RC, which is where stage 5 missed in the
first whole run.
