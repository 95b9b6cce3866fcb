Flow timing against the sign-off's
==================================

On the layout of 8183ae1 the flow's final report read +0.209 ns of setup
slack at the slow corner, where the sign-off run ``signoff_8183ae1`` read
-0.096 ns on the same endpoint (``u_bank_3.stage4_word[32]`` into
``u_lane_1.stage5_upper_channel_step.difference[2][15]``). The flow had made
up for the gap with a blanket setup repair margin of 0.3 ns.

Cause
-----

The sign-off's extraction files of that run differ from the flow's in one
header line. Both come from the same rules file with the same via
resistances, but the sign-off times the slow corner on max RC and the fast
corner on min RC, which it writes as the nominal extraction with every
capacitance scaled::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF

The flow's final report extracted once at nominal capacitance and read that
file at both corners, so setup read better and hold worse than the sign-off.
The layout tool's estimates before routing used the platform's nominal layer
values at both corners as well.

Scaling the capacitance of the layout tool's own extraction by the same
factors left a scatter on the 8183ae1 layout: the 20 worst setup endpoints
read between 89 ps better and 48 ps worse than the sign-off (mean +11 ps),
the 20 worst hold endpoints within 14 ps. The layout tool's extractor cuts
wires into resistors differently (1,907,311 pieces of metal against the
sign-off's 868,750 resistors). Run in the open extractor with the same
rules and via resistances, the extraction equals the sign-off's to the byte
apart from the date and the capacitance unit, and the layout tool's timing on
it came within 1 ps (setup) and 17 ps (hold) of the sign-off's on those 40
endpoints.

Fix
---

- ``flow/layer_rc.tcl`` gives the estimates of every stage the platform's
  layer values with the capacitance scaled by 1.12 at the slow corner and
  0.88 at the fast one.
- ``flow/extract.tcl`` extracts the routed layout in the open extractor as the
  sign-off does and writes one file a corner; ``flow/final_timing.tcl`` times
  each mode and corner on them (``make final-timing``). The route gate, the
  stage slack, the clock skew, the SRAM timing, the eco stage and the
  hand-off models read these files.
- The blanket setup repair margin is removed (``SETUP_SLACK_MARGIN`` unset,
  0 ns).

Result
------

The closure run (``route-9cd3826`` and its sign-off run ``signoff-9cd3826``,
the flow of 9cd3826 in a working copy, 8 threads) met setup with +0.579 ns and
hold with +0.072 ns by the flow's final timing. The sign-off run read the
same, and its whole verdict failed only on the recorded figure
(``fail setup_slack_ns: 0.57885, recorded as -0.095616``). The tables below
compare its 20 worst setup endpoints at the slow corner and 20 worst hold
endpoints at the fast corner in ``func`` with the flow's final timing; the
largest difference is 3 ps. They were made by ``scripts/timing_correlation.py``
from the two runs' reports.

.. list-table::
   :header-rows: 1

   * - setup at the slow corner, endpoint ``...D``
     - ``signoff_8183ae1`` against the flow's final report
     - after the fix, ``signoff-9cd3826`` against ``make final-timing``
   * - worst endpoint
     - -0.096 against +0.209 ns
     - +0.579 against +0.579 ns
   * - largest difference
     - 0.305 ns on the worst endpoint (the other 19 were not compared)
     - 0.003 ns on the 20 worst

.. list-table:: 20 worst setup, slow corner, slack in ns
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - difference
   * - ``u_lane_1.u_output.stage7_head_data[46]$_DFFE_PP_/D``
     - 0.579
     - 0.579
     - -0.000
   * - ``u_lane_1.stage5_lower_channel_step.difference[2][15]$_DFF_P_/D``
     - 0.597
     - 0.598
     - +0.000
   * - ``u_lane_1.u_output.stage7_head_data[60]$_DFFE_PP_/D``
     - 0.646
     - 0.646
     - -0.000
   * - ``u_lane_1.stage5_lower_channel_step.difference[2][16]$_DFF_P_/D``
     - 0.647
     - 0.647
     - +0.000
   * - ``u_lane_1.u_output.stage7_head_data[14]$_DFFE_PP_/D``
     - 0.664
     - 0.664
     - -0.000
   * - ``u_lane_0.u_output.stage7_head_data[12]$_DFFE_PP_/D``
     - 0.677
     - 0.677
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[47]$_DFFE_PP_/D``
     - 0.677
     - 0.675
     - -0.003
   * - ``u_lane_1.u_output.stage7_head_data[10]$_DFFE_PP_/D``
     - 0.680
     - 0.680
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[63]$_DFFE_PP_/D``
     - 0.685
     - 0.685
     - +0.000
   * - ``u_lane_1.u_output.stage7_head_data[39]$_DFFE_PP_/D``
     - 0.685
     - 0.685
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[61]$_DFFE_PP_/D``
     - 0.694
     - 0.694
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[11]$_DFFE_PP_/D``
     - 0.698
     - 0.698
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[12]$_DFFE_PP_/D``
     - 0.699
     - 0.699
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[23]$_DFFE_PP_/D``
     - 0.699
     - 0.699
     - -0.000
   * - ``u_lane_0.stage5_lower_channel_step.difference[0][15]$_DFF_P_/D``
     - 0.700
     - 0.699
     - -0.001
   * - ``u_lane_0.stage5_lower_channel_step.difference[3][15]$_DFF_P_/D``
     - 0.708
     - 0.706
     - -0.002
   * - ``u_lane_1.u_output.stage7_head_data[13]$_DFFE_PP_/D``
     - 0.713
     - 0.713
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[15]$_DFFE_PP_/D``
     - 0.725
     - 0.725
     - -0.000
   * - ``u_lane_1.u_output.stage7_head_data[62]$_DFFE_PP_/D``
     - 0.729
     - 0.729
     - -0.000
   * - ``u_lane_0.u_output.stage7_entry_data[4][11]$_DFFE_PP_/D``
     - 0.732
     - 0.732
     - -0.000

.. list-table:: 20 worst hold, fast corner, slack in ns
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - difference
   * - ``u_lane_0.u_output.stage7_entry_data[4][20]$_DFFE_PP_/SCD``
     - 0.072
     - 0.072
     - -0.000
   * - ``u_geometry.knot[3].shadow_slope[11]$_SDFF_PP0_/SCD``
     - 0.075
     - 0.075
     - +0.000
   * - ``u_geometry.knot[13].shadow_value[9]$_SDFF_PP0_/SCD``
     - 0.081
     - 0.081
     - +0.000
   * - ``u_geometry.knot[13].shadow_slope[10]$_SDFF_PP0_/SCD``
     - 0.082
     - 0.082
     - +0.000
   * - ``u_geometry.knot[3].shadow_slope[14]$_SDFF_PP0_/SCD``
     - 0.082
     - 0.082
     - +0.000
   * - ``u_geometry.knot[3].shadow_slope[1]$_SDFF_PP0_/SCD``
     - 0.082
     - 0.083
     - +0.000
   * - ``u_geometry.knot[7].shadow_slope[0]$_SDFF_PP0_/SCD``
     - 0.083
     - 0.083
     - +0.000
   * - ``u_geometry.knot[7].shadow_value[0]$_SDFF_PP0_/SCD``
     - 0.083
     - 0.083
     - -0.000
   * - ``u_geometry.knot[3].shadow_value[1]$_SDFF_PP0_/SCD``
     - 0.083
     - 0.084
     - +0.000
   * - ``u_geometry.knot[2].shadow_value[0]$_SDFF_PP0_/SCD``
     - 0.085
     - 0.085
     - -0.000
   * - ``u_geometry.knot[7].shadow_slope[12]$_SDFF_PP0_/SCD``
     - 0.086
     - 0.086
     - +0.000
   * - ``u_geometry.knot[2].shadow_slope[0]$_SDFF_PP0_/SCD``
     - 0.086
     - 0.086
     - +0.000
   * - ``u_geometry.knot[3].shadow_slope[13]$_SDFF_PP0_/SCD``
     - 0.086
     - 0.086
     - +0.000
   * - ``u_geometry.knot[2].shadow_slope[5]$_SDFF_PP0_/SCD``
     - 0.086
     - 0.086
     - +0.000
   * - ``u_geometry.knot[2].shadow_slope[15]$_SDFF_PP0_/SCD``
     - 0.088
     - 0.088
     - +0.000
   * - ``u_writer.buffer_valid[53]$_DFF_P_/SCD``
     - 0.089
     - 0.089
     - -0.000
   * - ``u_geometry.knot[2].shadow_slope[13]$_SDFF_PP0_/SCD``
     - 0.089
     - 0.089
     - +0.000
   * - ``u_geometry.knot[3].shadow_slope[9]$_SDFF_PP0_/SCD``
     - 0.089
     - 0.089
     - +0.000
   * - ``u_geometry.knot[2].shadow_slope[8]$_SDFF_PP0_/SCD``
     - 0.089
     - 0.089
     - +0.000
   * - ``u_geometry.knot[2].shadow_slope[9]$_SDFF_PP0_/SCD``
     - 0.089
     - 0.089
     - +0.000

