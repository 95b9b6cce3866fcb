Crossbar setup and the banks' clock plan
========================================

The sign-off run ``signoff_8183ae1`` missed setup at the slow corner on two
endpoints, both from a bank's capture register across the crossbar into
stage 5::

    2.6051 ^ u_bank_3.stage4_word[32]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    3.4112 v u_bank_3.stage4_word[32]$_DFF_P_/Q   125.8 fF, 0.806 ns
    4.8462 ^ _101640_/Y (sg13g2_a22oi_1)          74.0 fF, 0.930 ns
    ...
   10.2549 ^ u_lane_1.stage5_upper_channel_step.difference[2][15]$_DFF_P_/CLK
   -0.0956   slack (VIOLATED)

Cause
-----

Two things added up. The capture registers were clocked 0.35 ns after the
lane's register: the tree builder hung each bank's capture gate on a leaf
buffer (``sg13g2_buf_1``) and built the 64-register branch below it in three
more levels, 0.72 ns in all. And the crossbar's long wires sat on one-strength
drivers, because repair sized them on nominal capacitance and saw the paths
meet with 0.3 ns to spare (``correlation.rst``). Stage 3, which ends at the
same bank's SRAM pins, had 1.9 ns left on the sign-off's extraction.

Fix
---

- Repair now works on max RC at the slow corner, so the crossbar's drivers
  are sized for their real loads.
- ``flow/bank_clocks.tcl``, run after the tree is built, gives each bank a
  clock buffer of its own (``bank_clock_N``) that drives the SRAM clock pin
  and the capture gate. It is tapped from the tree's branch above the gate, at
  the one of the three latest taps ahead of the target that brings the
  capture registers nearest 0.5 ns ahead of the flops' mean arrival. The
  branches that lose their last load are removed.
- ``scripts/clock_skew.tcl`` checks each bank against that plan as well as
  the tree's spread.

The tap is chosen on placement estimates. In ``route-9cd3826`` the routed
leads came out at 0.300 to 0.614 ns at the slow corner (planned 0.476 to
0.612), and 0.056 to 0.265 ns at the fast corner::

    capture 2      64     2.326     2.331     2.334     0.008     0.300  lead 0.500 +- 0.250
    capture 3      64     2.011     2.017     2.022     0.012     0.614  lead 0.500 +- 0.250
    clock_skew: every branch on the plan

On the layout of 8183ae1 the same check fails on every bank (leads of -0.073
to 0.030 ns), as it must.

.. list-table:: Before and after, slow corner, sign-off's extraction
   :header-rows: 1

   * - figure
     - 8183ae1
     - ``route-9cd3826``
   * - worst setup, whole block
     - -0.096 ns
     - +0.579 ns
   * - worst path into stage 5
     - -0.096 ns
     - +0.597 ns
   * - capture registers against the flops' mean
     - -0.073 to +0.030 ns ahead
     - 0.300 to 0.614 ns ahead
   * - SRAM clocks against the flops' mean
     - 0.117 to 0.180 ns ahead
     - 0.968 to 1.264 ns ahead
   * - worst hold, fast corner, both modes
     - +0.035 ns
     - +0.072 ns

Hold into the SRAM pins improved with the earlier SRAM clocks: at the fast
corner the worst pin is ``u_bank_4.u_sram/A_DIN[57]`` with +0.217 ns, against
+0.035 ns at ``u_bank_6.u_sram/A_DIN[15]`` on 8183ae1 (``make sram-timing``).
The port registers' skew passed the sign-off's clocks check in the same run.
The eco stage had nothing to repair on this layout.

Tried and dropped
-----------------

- Building the tree on nominal wire values, to shorten it: the tree had 12 to
  15 levels and 4,487 leaf buffers against 14 to 16 and 4,175, and the flops'
  mean arrival at placement was 2.752 ns against 2.749 ns. No gain; the run
  was stopped after global routing.
- The layout tool's repair of the built tree with a skew bound of 0.15 ns cut
  the flops' spread on placement estimates from 0.342 to 0.272 ns, but moved
  their mean arrival 0.33 ns later and cost 0.01 ns of setup. Not used.
- The eco stage was tried on the same routed layout with margins of 0.7 ns
  (setup) and 0.1 ns (hold), beyond what the layout meets, to see it work:
  it added 2,778 hold buffers, removed the wires of 2,163 nets and routed
  them again with no violation in 4 s of detailed routing. With the
  flow's margins of 0 ns it has nothing to repair on this layout.
