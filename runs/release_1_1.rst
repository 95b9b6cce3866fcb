Release 1.1
===========

Release 1.1 is commit 41e05c8. It holds both macros: ``rebinner``, whose
layout is that of release 1.0 and whose timing models are reissued with the
outline's area, and the derivative ``rebinner3``. Both were built from a
clean checkout of that commit with an empty ``build/`` at 8 threads and
judged there (run ``release_1_1``).

Build
-----

``make signoff`` built each macro from the RTL to GDS and its hand-off views,
ran the whole sign-off and then the project's own checks, ``rebinner`` first.
It took 64 min 31 s in all. Both layouts equal to the byte the ones that the
working tree had built: ``rebinner``'s final DEF is that of release 1.0, and
``rebinner3``'s is that of ``route-r3-c``, with its abstract and timing
models equal to the committed ones.

.. list-table::
   :header-rows: 1

   * - macro
     - sign-off
     - own checks
   * - ``rebinner``
     - SIGNOFF PASS, 31 passed
     - 11 passed, 0 failed
   * - ``rebinner3``
     - SIGNOFF OPEN, 30 passed, open: goals
     - 11 passed, 0 failed

The sign-off's lines are in ``excerpts/signoff_release_1_1_rebinner.txt`` and
``excerpts/signoff_release_1_1_rebinner3.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_cycles_per_view: 64.11 (at most 64) [open: ...]
    SIGNOFF OPEN rebinner3 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The lock check compared both macros' limits with the locked ones. The rebuilt
check found the committed abstracts and timing models of each macro equal to
the rebuilt ones, ``rebinner``'s reissued models among them. The record check
compared each macro's figures with ``runs/signoff.csv`` (18 of 18 each).

``rebinner3`` is not signed off. Its one open item is the goal on
``bench_cycles_per_view``: the workload gives 64.11 cycles per parallel view
across a band change against at most 64. The design keeps up with its input,
which it never holds back, and runs at 64.00 inside every band; the span of
one band period also carries the next band's 39 configuration beats, which
the input sends in the same stream (run record ``sustained_rate_3_lanes``).
It stands in ``signoff/pending``.

Own checks
----------

The own checks ran on each macro's routed netlist and layout: the scan flush
through the 16 chains (9,250 bits for ``rebinner``, 3,019 for
``rebinner3``, counted after the chains have filled), the four-state reset
check, flop loads and the copy report, current density (at most 0.15 and
0.17 of the technology's limits), no TopMetal2, the floorplan check, the
routed stage slack, the clock plan, the SRAM pin timing and the route gate.

.. list-table:: Figures of ``release_1_1``
   :header-rows: 1

   * - figure
     - ``rebinner``
     - ``rebinner3``
   * - setup, worst of both modes and every corner
     - +0.579 ns
     - +0.207 ns
   * - hold, worst
     - +0.072 ns
     - +0.020 ns
   * - flow's final timing against the sign-off's, 20 worst setup and hold
     - within 0.003 ns
     - within 0.003 ns
   * - bench, cycles per parallel view across a band change (goal)
     - 77 (at most 96)
     - 64.11 (at most 64)
   * - synthesized cells
     - 108,709
     - 134,716
   * - die
     - 2694.80 x 1924.88 um, 5,187,167 um2
     - 3072.60 x 2194.72 um, 6,743,497 um2
   * - workload power, static drop on VDD and VSS
     - 183.0 mW, 0.182% and 0.093%
     - 228.1 mW, 0.084% and 0.097%
   * - worst unused time of a stage
     - 1.424 ns (stage 3)
     - 1.242 ns (stage 4)
   * - register copies
     - 238 registers, 928 copies
     - 278 registers, 1,082 copies
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.8%, 99.4%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The routed stage-slack and copy reports of ``rebinner3`` are in
``excerpts/stage_slack_routed_rebinner3_release_1_1.txt`` and
``excerpts/copies_rebinner3_release_1_1.txt``, beside ``rebinner``'s of
release 1.0, which the same layout gives again.

Release bars
------------

``signoff run signoff/rebinner.toml --release -j 8`` then ran on the same
build in its own output folder and ended SIGNOFF PASS in 21 min 32 s (31
passed, nothing open). ``signoff run signoff/rebinner3.toml --release -j 8``
ran in 29 min 46 s: every check passed but goals, which the release bars fail
because nothing may be open there, so it ended SIGNOFF FAIL. Their lines are
in ``excerpts/release_1_1_release_bars_rebinner.txt`` and
``excerpts/release_1_1_release_bars_rebinner3.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_cycles_per_view: 64.11 (at most 64) [open: ...]
    SIGNOFF FAIL rebinner3 (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

On the same build ``make equiv-route`` passed for both macros, and
``make equiv-release`` proved ``rebinner``'s netlist equal to release 1.0's
register by register (the two are also equal to the byte).

Not checked: the kit's extra DRC rules and the density rules (``[decks]
extra_rules = false`` for designs of over 10,000 cells), metal fill (none is
inserted), and the inside of the SRAMs, which DRC and LVS take as black
boxes.
