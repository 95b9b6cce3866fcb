Release 1.4
===========

Release 1.4 is commit 06d599f. It holds both macros on the outlines solved
again at 62% starting utilization with spare cells, the floorplans of the
smaller cores, setup repair at placement with the clock plan's latencies,
repairs that keep the netlist's logic, and the spare cells with their
hand-off list. The RTL, benches, cases and models are those of release 1.3.
Both macros were built from a clean clone of that commit with an empty
``build/`` and the locked folder beside it, at 8 threads, and judged there
(run ``release_1_4``).

Build
-----

``make signoff`` built each macro from the RTL to GDS and its hand-off views,
ran the whole sign-off with the lock compared, and then the project's own
checks, ``rebinner`` first, in 57 min 36 s.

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

The sign-off's lines are in ``excerpts/signoff_release_1_4_rebinner.txt`` and
``excerpts/signoff_release_1_4_rebinner3.txt``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults

The lock check found both macros' limits and the two locked testbench files
equal to the locked ones. The rebuilt check found the committed abstracts,
timing models, mode constraints and spare lists of each macro equal to the
rebuilt ones, and the record check found each macro's figures within their
margins of ``runs/signoff.csv``, which commit 74a78bf recorded from a working
build of the same flow. The final DEFs of both macros in this run are equal
to the byte to those of that working build.

Figures
-------

.. list-table:: Figures of ``release_1_4``, with release 1.3's in brackets
   :header-rows: 1

   * - figure
     - ``rebinner``
     - ``rebinner3``
   * - outline
     - 2622.795 x 1873.425 um (2694.80 x 1924.88)
     - 3003.840 x 2145.600 um (3072.60 x 2194.72)
   * - starting utilization, spares counted
     - 61.77% (58.1%)
     - 61.80% (58.6%)
   * - spare clusters, cells, area
     - 73, 1,533, 20,927 um2
     - 89, 1,869, 25,514 um2
   * - setup, worst of both modes and every corner
     - +0.302 ns (+0.572)
     - +0.270 ns (+0.201)
   * - hold, worst
     - +0.055 ns (+0.043)
     - +0.068 ns (+0.058)
   * - bench, cycles per parallel view (goal)
     - 76.58 (at most 96)
     - 64.00 (at most 64)
   * - input cycles held in the workload (goal)
     - 12,835 (none)
     - 0 (at most 0)
   * - synthesized cells (``synth_cells``)
     - 81,686 (81,686)
     - 105,949 (105,949)
   * - cell area, placed and routed
     - 2,268,232 um2 (2,266,022)
     - 2,753,082 um2 (2,716,280)
   * - workload power
     - 128.0 mW (128.9), target at most 131.4
     - 163.8 mW (162.6), target at most 165.9
   * - clock network power
     - 14.1 mW (14.2)
     - 20.8 mW (20.3)
   * - static drop on VDD and VSS
     - 0.086% and 0.273% (0.077% and 0.095%)
     - 0.126% and 0.068% (0.066% and 0.095%)
   * - global route overflow
     - 19 tracks (16)
     - 83 tracks (47)
   * - register copies
     - 109 registers into 413
     - 150 registers into 568
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.8%, 99.4%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivors are mutant 2 of ``rebinner`` (``generator_idle``) and mutant
19 of ``rebinner3`` (``ready_flag``), which ``make formal`` proves
equivalent, as in release 1.3. The routed stage-slack and register-copy
reports are in ``excerpts/`` (``stage_slack_routed_*_release_1_4.txt``,
``copies_*_release_1_4.txt``).

Both macros meet their power targets. The smaller cores cost ``rebinner``
0.27 ns of setup (stage 5, from the capture registers through the crossbar,
now sets it) and ``rebinner3`` 9 more tracks of overflow than its first
trial on the new outline; ``rebinner3``'s overflow and longest capture net
stay open in ``signoff/pending`` with their new figures, and so do the
placed stages that read more than 0.4 ns from routed (run record
``outline_recovery``).

Release bars
------------

``signoff run signoff/rebinner.toml --release -j 8`` and then ``signoff run
signoff/rebinner3.toml --release -j 8`` ran on the same build, one after the
other and each in its own output folder. ``rebinner``'s ended SIGNOFF PASS in
19 min 54 s and ``rebinner3``'s in 28 min 0 s, 31 passed each and nothing
open. Their lines are in ``excerpts/release_1_4_release_bars_rebinner.txt``
and ``excerpts/release_1_4_release_bars_rebinner3.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults

``make check`` (``CI=true bash .ci/run`` with an empty home folder) passed on
a clean clone of commit 8815c8d, which holds the flow of this release, with
the proofs of ``make formal`` among its steps.

Not checked: the kit's extra DRC rules and the density rules (``[decks]
extra_rules = false`` for designs of over 10,000 cells), metal fill (none is
inserted), and the inside of the SRAMs, which DRC and LVS take as black
boxes. The sign-off's rtl check rests some compare points of each macro on
20,000 random cycles (the view shift of stage 1): 1,139 of 69,913 in ``rebinner`` and 1,694 of 78,610 in ``rebinner3``. No metal-only
change was tried on the spares. ``make equiv-route`` stays out of ``make
check``, as in release 1.3; the sign-off's equiv and rtl checks passed on
both macros' netlists with the spares. The flow's final timing was not
compared with the sign-off's on this release.
