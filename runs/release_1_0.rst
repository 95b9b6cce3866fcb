Release 1.0
===========

Release 1.0 is commit bdd73d3. It was built from a clean checkout with an
empty ``build/`` at 8 threads and signed off there (run ``release_1_0``).

Build
-----

The first ``make layout views`` of the clean checkout (at 277e71f) stopped at
the eco stage, because the flow's settings file was named as a prerequisite
before its variable was set; a6da314 moves the definition. The second call,
in the same checkout at a6da314, redid the layout from the floorplan, because
the first stamps had been taken before the flow's folder existed and held no
settings (468183f makes the folder first). It ran to GDS and the hand-off
views in 3 min 2 s. The checkout was then brought to bdd73d3, which changes
no input of the layout (the recorded sign-off figures, the sign-off's cores,
the picture target), and ``make signoff`` found every stage up to date and
ran the sign-off and the project's own checks in 24 min 32 s. The routed
database, DEF, netlist, abstract and both timing models are equal to the byte
to those of the closure run ``route-9cd3826``, which was built in another
folder from the same flow.

``make signoff``
----------------

The sign-off's lines are in ``excerpts/signoff_release_1_0.txt``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        30 of 30 items passed, 254 s
    PASS  clocks       10 of 10 items passed, 473 s
    PASS  drc          3 of 3 items passed, 1155 s
    PASS  lvs          10 of 10 items passed, 1105 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    ...
    10 passed, 0 failed

The lock check compared the project with the locked limits. The record check
compared the figures with ``runs/signoff.csv``, which a whole run with
``--record`` wrote on the identical layout before this commit. The own checks
were the scan flush (9,250 bits through 16 chains), the four-state reset
check, flop loads, the copy report, current density (at most 0.15 of the
limits), no TopMetal2, the floorplan check, the routed stage slack, the clock
plan and the SRAM pin timing.

.. list-table:: Figures of ``release_1_0``
   :header-rows: 1

   * - figure
     - value
   * - setup, worst of both modes and every corner
     - +0.579 ns (slow corner, ``func``)
   * - hold, worst
     - +0.072 ns (fast corner, both modes)
   * - flow's final timing against the sign-off's
     - within 0.003 ns on the 20 worst setup and 20 worst hold endpoints
   * - bench, cycles per parallel view across a band change
     - 77 (goal at most 96)
   * - synthesized cells, logic cells
     - 108,709, 98,766
   * - die, utilization after routing
     - 2694.80 x 1924.88 um (5,187,166 um2, goal at most 5,187,200), 73.6%
   * - power in the workload, static drop
     - 183.0 mW, 0.182% (2.19 mV)
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - coverage, mutants
     - 100% lines, 99.6% branches; 28 of 30, 20 of 20
   * - worst unused time of a stage
     - 1.424 ns (stage 3)
   * - register copies
     - 238 registers over 24 loads, 928 copies

The routed stage-slack report is ``excerpts/stage_slack_routed_release_1_0.txt``
and the copy report ``excerpts/copies_release_1_0.txt`` (made by
``scripts/copies_summary.py`` from the flow's ``3_copies.rpt``). Each copy
takes the data, clock, reset and shift enable of its register; the sign-off's
equiv and rtl checks passed on the netlist with the copies, and
``make equiv-route`` proves the routed netlist equal to the RTL once every copy
is merged back into its register.

Release bars
------------

``signoff run signoff/rebinner.toml --release -j 8`` then ran on the same
build (its own output folder) in 22 min 13 s, with nothing in the pending list
under the sign-off's keys. Its lines are in
``excerpts/release_1_0_release_bars.txt``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1091 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1321 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults

``make equiv-route`` also passed on this build (1 min 9 s).

Not checked: the kit's extra DRC rules and the density rules (``[decks]
extra_rules = false`` for a design of over 10,000 cells), metal fill (none is
inserted), and the inside of the SRAMs, which DRC and LVS take as black boxes.
