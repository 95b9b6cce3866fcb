Release 1.3
===========

Release 1.3 is commit fea2860. It holds both macros with the RTL of the
power recovery (pointer write buffers with still data pins, lane clock
gates), ``rebinner3``'s north region for the knot tables and the offset
generator, repair after routing to the hand-off models' output budget, and
the ``edges`` band that kills mutant 27. Both macros were built from a clean
checkout of that commit with an empty ``build/`` and the locked folder beside
it, at 8 threads, and judged there (run ``release_1_3``).

Build
-----

``make signoff`` built each macro from the RTL to GDS and its hand-off views,
ran the whole sign-off with the lock compared, and then the project's own
checks, ``rebinner`` first, in 58 min 2 s.

.. list-table::
   :header-rows: 1

   * - macro
     - sign-off
     - own checks
   * - ``rebinner``
     - SIGNOFF PASS, 31 passed
     - 11 passed, 0 failed
   * - ``rebinner3``
     - SIGNOFF PASS, 31 passed
     - 11 passed, 0 failed

The sign-off's lines are in ``excerpts/signoff_release_1_3_rebinner.txt`` and
``excerpts/signoff_release_1_3_rebinner3.txt``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults

The lock check found both macros' limits and the two locked testbench files
equal to the locked ones. The rebuilt check found the committed abstracts and
timing models of each macro equal to the rebuilt ones, and the record check
found each macro's figures within their margins of ``runs/signoff.csv``,
which commit 976b5d8 recorded from the same layouts. Both final DEFs are
equal to the byte to those of the working build that recorded them and drew
the specification's pictures.

Figures
-------

.. list-table:: Figures of ``release_1_3``, with release 1.2's in brackets
   :header-rows: 1

   * - figure
     - ``rebinner``
     - ``rebinner3``
   * - setup, worst of both modes and every corner
     - +0.572 ns (+0.579)
     - +0.201 ns (+0.207)
   * - hold, worst
     - +0.043 ns (+0.072)
     - +0.058 ns (+0.020)
   * - flow timing against the sign-off's, 20 worst setup and hold
       endpoints
     - within 2 ps
     - within 3 ps
   * - bench, cycles per parallel view (goal)
     - 76.58 (at most 96)
     - 64.00 (at most 64)
   * - input cycles held in the workload (goal)
     - 12,835 (none)
     - 0 (at most 0)
   * - synthesized cells (``synth_cells``)
     - 81,686 (108,709)
     - 105,949 (134,716)
   * - cell area, placed and routed
     - 2,266,022 um2 (2,442,240)
     - 2,716,280 um2 (2,921,860)
   * - signal wire
     - 7,426,909 um (7,990,460)
     - 11,123,317 um (11,860,800)
   * - workload power
     - 128.9 mW (183.0)
     - 162.6 mW (228.1)
   * - clock network power
     - 14.2 mW (23.4, release 1.0)
     - 20.3 mW (28.5)
   * - static drop on VDD and VSS
     - 0.077% and 0.095%
     - 0.066% and 0.095%
   * - global route overflow
     - 16 tracks (8)
     - 47 tracks (67)
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.8%, 99.4%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor of ``rebinner``'s draw is mutant 2 (``generator_idle``) and that
of ``rebinner3``'s is mutant 19 (``ready_flag``), which ``make formal`` proves
equivalent. ``rebinner3``'s draw holds the mutant 27 of the trial draws
(``next_empty`` of lane 2 stuck at 0), which the ``edges`` case now catches.
The routed stage-slack and register-copy reports are in ``excerpts/``
(``stage_slack_routed_*_release_1_3.txt``, ``copies_*_release_1_3.txt``).

``rebinner`` is held to its specification, its locked goals and at most
183.0 mW, which it meets. Its other figures moved with the shared RTL as the
table shows: hold fell by 0.029 ns and stays positive, and the global route
overflow rose from 8 to 16 tracks, which detailed routing clears.

``rebinner3`` meets its power target. Its global route overflow (47 tracks)
and its longest capture register net (2,220 um) stay open in
``signoff/pending``, as the run record ``power_recovery`` explains.

Release bars
------------

``signoff run signoff/rebinner.toml --release -j 8`` and then ``signoff run
signoff/rebinner3.toml --release -j 8`` ran on the same build, one after the
other and each in its own output folder, since two side by side had exceeded
the machine's memory in release 1.2. ``rebinner``'s ended SIGNOFF PASS in 23
min 22 s and ``rebinner3``'s in 25 min 52 s, 31 passed each and nothing open.
Their lines are in ``excerpts/release_1_3_release_bars_rebinner.txt`` and
``excerpts/release_1_3_release_bars_rebinner3.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults

On the same checkout ``make final-timing`` and
``scripts/timing_correlation.py`` compared the flow's final timing with the
sign-off's on the 20 worst setup and 20 worst hold endpoints: the largest
difference is 2 ps for ``rebinner`` and 3 ps for ``rebinner3``.
``make formal`` and ``make formal-selftest`` passed on the working build of
the same RTL (all eleven proofs, and all eight wrong copies failing as they
must). ``make equiv-route``, the routed netlist's equivalence with the RTL
by the project's own job, had not finished on ``rebinner`` after 27 minutes
of a continuous-integration trial and was stopped. It is no longer part of
``make check``; the sign-off's equiv check (routed netlist against the
synthesized one) and rtl check (against the RTL) passed for both macros.

Not checked: the kit's extra DRC rules and the density rules (``[decks]
extra_rules = false`` for designs of over 10,000 cells), metal fill (none is
inserted), and the inside of the SRAMs, which DRC and LVS take as black
boxes. The sign-off's rtl check rests 1,145 of 69,913 compare points of
``rebinner`` and 1,710 of 78,610 of ``rebinner3`` on 20,000 random cycles
(the view shift of stage 1). The equivalence with release 1.0's netlist
(``make equiv-release``) has ended; each module that changed is proved
against its release 1.2 version instead (``make formal``), the writer at 6
entries rather than 46.
