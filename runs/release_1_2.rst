Release 1.2
===========

Release 1.2 is commit f90d07e. It holds both macros with the layouts of
release 1.1, the rate of ``rebinner3`` counted in the input's data cycles
with a goal on held input cycles, and the ``lane_rate`` case and the proof
that settle the survivors of ``rebinner3``'s mutant draw. Both macros were
built from a clean checkout of that commit with an empty ``build/`` at 8
threads and judged there (run ``release_1_2``).

Build
-----

``make signoff`` built each macro from the RTL to GDS and its hand-off views,
ran the whole sign-off and then the project's own checks, ``rebinner`` first,
in 65 min 38 s. Both macros ended SIGNOFF PASS, but the clean checkout had no
lock folder beside it, so the lock check had nothing to compare and was
reported as not applicable. With the lock folder linked beside the same
checkout, a second ``make signoff`` on the same build found the layouts and
views up to date and ran the sign-off and the own checks again in 54 min 29 s,
with the lock compared. The figures and lines below come from that second
pass. Its layouts are those that the empty build made.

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

The sign-off's lines are in ``excerpts/signoff_release_1_2_rebinner.txt`` and
``excerpts/signoff_release_1_2_rebinner3.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults

The lock check found both macros' limits equal to the locked ones. The
goals of ``rebinner3`` read::

    bench_cycles_per_view 64 (at most 64)
    bench_input_cycles_held 0 (at most 0)
    die_area_um2 6.7435e+06 (at most 7e+06)

The rebuilt check found the committed abstracts and timing models of each
macro equal to the rebuilt ones, and the record check compared each macro's
figures with ``runs/signoff.csv`` (19 of 19 each).

Layouts and views
-----------------

Both final DEFs are equal to the byte to those of release 1.1. The GDS files
and the SPEF views differ from release 1.1's only in their dates: the SPEF
files in the ``*DATE`` line of the header, and the GDS files in the date
fields of their library and structure records, which a scratch comparison set
to zero before it found both files equal. The abstracts, timing models,
netlists and constraints are equal to the byte.

Figures
-------

.. list-table:: Figures of ``release_1_2``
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
   * - bench, cycles per parallel view across a band change without the
       configuration beats (goal)
     - 76.58 (at most 96)
     - 64.00 (at most 64)
   * - the same span with the 39 configuration beats
     - 76.68
     - 64.11
   * - input cycles held in the workload (goal)
     - 12,835 (none)
     - 0 (at most 0)
   * - synthesized cells (``synth_cells``)
     - 108,709
     - 134,716
   * - die
     - 2694.80 x 1924.88 um, 5,187,167 um2
     - 3072.60 x 2194.72 um, 6,743,497 um2
   * - workload power, static drop on VDD and VSS
     - 183.0 mW, 0.182% and 0.093%
     - 228.1 mW, 0.084% and 0.097%
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.8%, 99.4%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor of ``rebinner3``'s draw is mutant 19, which ``make formal``
proves equivalent (``ready_flag``). Mutants 28 and 110 were caught by the
``full_rate`` run (run record ``mutants_3_lanes``). The routed stage-slack and
copy reports are those of release 1.1 in ``excerpts/``, which the same
layouts give again.

Release bars
------------

``signoff run signoff/rebinner.toml --release -j 7`` and ``signoff run
signoff/rebinner3.toml --release -j 7`` first ran side by side on the same
build, each in its own output folder. ``rebinner``'s ended SIGNOFF PASS in 25
min 8 s (31 passed, nothing open). ``rebinner3``'s ended after 25 min when the
kernel's out-of-memory killer stopped one of its processes (11 GB resident,
47 GB in the machine). Every check that had reported by then had passed, but
the run is no result. ``signoff run
signoff/rebinner3.toml --release -j 8`` was then run alone and ended SIGNOFF
PASS in 29 min 54 s. Their lines are in
``excerpts/release_1_2_release_bars_rebinner.txt`` and
``excerpts/release_1_2_release_bars_rebinner3.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults

On the same build ``make equiv-route`` passed for both macros, ``make
equiv-release`` proved ``rebinner``'s netlist equal to release 1.0's
register by register (the two are also equal to the byte), and ``make
formal`` passed its three proofs, ``ready_flag`` among them.

Not checked: the kit's extra DRC rules and the density rules (``[decks]
extra_rules = false`` for designs of over 10,000 cells), metal fill (none is
inserted), and the inside of the SRAMs, which DRC and LVS take as black
boxes. The sign-off's rtl check rests 1,083 of 71,311 compare points of
``rebinner`` and 1,606 of 80,008 of ``rebinner3`` on 20,000 random cycles
(the view shift of stage 1), as in release 1.1.
