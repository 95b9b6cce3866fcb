First whole sign-off run
========================

``signoff run signoff/rebinner.toml`` ran whole on the layout of commit
31b31fc (RTL of e235f8d, 2 lanes, repair margin 0.3 ns), in both modes and at
the slow, typical and fast corners, in 23 minutes at 10 cores. The verdict was
SIGNOFF FAIL with 26 checks passed. The lines of the report are in
``excerpts/signoff_31b31fc.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup in ``func`` at the slow corner -0.415 ns, 10 of 45,000 endpoints,
       1.91 ns in all; every other mode and corner met (hold at the fast
       corner +0.040 ns)
   * - goals
     - open: 76 cycles per parallel view against the locked 64
   * - record
     - error: ``runs/signoff.csv`` had no row yet
   * - drc, lvs, routing, antenna
     - passed (the kit's extra rules were not run, density was not checked)
   * - ir
     - 0.113% (1.36 mV) at 163 mW, fed at 350 VDD and 315 VSS points
   * - equiv, rtl, gatesim, structure, crossings
     - passed; the rtl check rests 1067 of 68,677 points on random cycles
   * - coverage, mutants
     - passed: lines 100%, branches 99.6%, 28 of 30 and 20 of 20 mutants
   * - clocks
     - passed: latency 2.16 ns, skew 0.26 ns, port skew 0.083 ns

The failing paths all run from an SRAM's capture register (``stage4_word``)
across the crossbar into stage 5 of a lane:

::

  u_bank_2.stage4_word[23]$_DFF_P_/CLK         2.343
  u_bank_2.stage4_word[23]$_DFF_P_/Q           3.138   (117.7 fF, slew 0.61)
  rebuffer29843/X (sg13g2_buf_1)               3.966   (143.0 fF, slew 0.74)
  rebuffer46586/X (sg13g2_buf_1)               5.242   (171.2 fF, slew 1.08)
  _139528_/Y (sg13g2_nand3_1)                  7.564   (112.6 fF, slew 1.53)
  u_lane_1.stage5_upper_channel_step.difference[1][15]$_DFF_P_/D  9.991
  data required                                9.576
  slack                                       -0.415

Two causes stand out. The capture registers sit behind their bank's clock
gate and its own small tree, so they are clocked 0.26 ns after the lane
registers that they feed. And the crossbar's long wires are driven by
one-strength buffers with slews of 1 to 1.5 ns, which the sign-off's maximum
RC (1.12 times nominal) slows further than the flow's own extraction
showed (+0.063 ns there). A margin of 0.1 ns in repair had given -0.092 ns,
0.3 ns gave -0.415 ns, so the margin is not the cure. A data slew limit of
0.8 ns in the SDC gave -0.313 ns and broke the slew limit at ten scan-enable
pins, and was dropped. The miss stands in ``signoff/pending``.

The project's own checks on this layout: the scan flush passed through all
16 chains (1,026 bits), current density stayed at 0.16 of the technology
LEF's limits, and no shape lies on TopMetal2. The flop-load count failed with
237 flop outputs above 24, because register copies are still off, and the
four-state reset check failed with ``m_axis_tlast`` unknown for eight cycles
after reset, which the RTL then fixed.
