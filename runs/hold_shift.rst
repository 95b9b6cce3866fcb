Hold, shift mode and reset after the clock plan
===============================================

The banks' clock plan moves each bank's SRAM clock about 1.1 ns and its
capture registers about 0.5 ns ahead of the other flops, and the repair now
runs on max and min RC. Both bear on hold, so hold in both modes, the scan
shift through every chain and the four-state reset check were run again on
the final netlist of ``route-9cd3826`` (``make signoff``'s own checks and
``make final-timing``, all on the sign-off's extraction).

.. list-table:: Hold after the change, ns
   :header-rows: 1

   * - check
     - 8183ae1
     - ``route-9cd3826``
   * - worst hold, ``func``, fast corner
     - +0.035
     - +0.072 (``u_lane_0.u_output.stage7_entry_data[4][20]``, scan input)
   * - worst hold, ``shift``, fast corner
     - +0.035
     - +0.072 (same endpoint)
   * - worst hold, ``shift``, slow corner
     - not recorded
     - +0.218 (``m_axis_tdata[84]``)
   * - worst hold into the SRAM pins, fast corner
     - +0.035
     - +0.217 (``u_bank_4.u_sram/A_DIN[57]``)
   * - capture registers to stage 5, fast corner
     - met
     - met; the registers launch 0.06 to 0.27 ns early there, and no path from
       them is among the 200 worst hold endpoints

The own checks on the routed netlist passed::

    FLUSH PASS 9250 bits through 16 chains
    RESET PASS s_axis_tready m_axis_tvalid m_axis_tlast known for 200 cycles after a reset of 2 cycles
    PASS  check-scan-flush     5 s
    PASS  check-reset          3 s
    7 passed, 0 failed

The sign-off run of the same layout (``signoff-9cd3826``) passed slack (30 of
30 items, setup and hold in both modes at every corner), clocks, gatesim and
equiv. Repair added 461 hold buffers after the tree and 587 at global
routing. The four-state reset check leaves ``scan_out`` out, as before, because
it carries chain data in functional mode.
