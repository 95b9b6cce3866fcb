Sign-off run with register copies
=================================

``signoff run signoff/rebinner.toml --record`` ran whole on the layout of
commit 8183ae1: the frozen RTL of bcbc8b8, register copies after placement
and the tighter scan enable tree. The layout took about four minutes from
synthesis to GDS at 8 threads; the sign-off run took 23 minutes at 10 cores. The
report's lines are in ``excerpts/signoff_8183ae1.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup in ``func`` at the slow corner -0.096 ns on 2 of 46,856
       endpoints, 0.145 ns in all; hold met everywhere (+0.035 ns at the fast corner)
   * - electrical
     - every slew, capacitance and fanout limit met; the check failed only on
       two pending rows left from the run without copies (a slew 3.5 ps over
       the SRAM's limit at one ``A_DIN`` pin), which are now removed
   * - goals
     - open: 76 cycles per parallel view against the locked 64
   * - drc, lvs
     - passed (the kit's extra rules and density not run)
   * - ir
     - 0.115% (1.38 mV) at 181 mW, fed at 350 VDD and 315 VSS points
   * - equiv, rtl, gatesim, structure, crossings
     - passed; the rtl check rests 1083 of 71,311 points on random cycles
   * - coverage, mutants, clocks, power, placement, grid, antenna, macros,
       parasitics, corners, constraints
     - passed

The two missing paths are of the same class as in the first run: an SRAM's
capture register across the crossbar into stage 5. Register copies took the
worst driver from 1,382 loads (``u_reset.unit_reset[1]``) to at most 24 on
every flop, and the copied netlist is equal to the RTL by the sign-off's own
equiv and rtl checks as well as by ``make equiv-route``.

.. list-table:: Setup at the slow corner across the sign-off runs
   :header-rows: 1

   * - run
     - layout
     - worst setup (ns)
     - endpoints missing
   * - ``signoff_31b31fc``
     - repair margin 0.3 ns, no copies
     - -0.415
     - 10
   * - frozen RTL, no copies (bcbc8b8, stopped before the decks)
     - same flow
     - -0.035
     - 3
   * - ``signoff_8183ae1``
     - copies and new scan enable tree
     - -0.096
     - 2

The project's own checks on this layout (``make signoff`` runs them): scan
flush through all 16 chains (9,250 bits), four-state reset check, flop loads
at most 24, the copy report (238 registers, 928 copies), no TopMetal2, the
floorplan check, and current density at most 0.19 of the technology LEF's limits. The routed stage slack leaves stage 3 with
2.22 ns unused at the SRAM address pins, above the 2.0 ns rule; it stands in
``signoff/pending``.

``make clock-skew`` holds the spread of the clock arrivals over every flop and
SRAM clock pin to 0.6 ns: 0.532 ns at the slow corner and 0.210 ns at the
fast corner on this layout. With ``SKEW_LIMIT=0.2`` it failed at the slow
corner, as it must.
