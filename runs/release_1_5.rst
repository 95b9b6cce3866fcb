Release 1.5
===========

Release 1.5 is commit ba1efb8. It holds ``rebinner`` as released in 1.4 and
``rebinner3`` with ECO 1, the unit select of configuration beats made as a
metal-only change on release 1.4's routed layout (run record ``eco1``). The
RTL, benches, cases, models and flow of both base macros are those of
release 1.4. Everything was built from a clean clone of commit e8504d2 with
an empty ``build/`` and the locked folder beside it, at 8 threads, and judged
there (run ``release_1_5``). Commit ba1efb8 differs from e8504d2 only in the
base ``rebinner3``'s sign-off configuration, which the first sign-off of this
run showed to be wrong (below); the clone was brought to ba1efb8 and that
sign-off ran again on the same build.

Build
-----

``make signoff`` built each macro from the RTL to GDS and its hand-off views,
ran the whole sign-off with the lock compared and then the project's own
checks, ``rebinner`` first, then ``rebinner3``, and then made ECO 1 on the
routed ``rebinner3`` (the patched copy and its synthesis, the change, GDS and
views) and ran its sign-off and own checks, in 1 h 57 min 4 s. It ended with
an error, because the base ``rebinner3``'s sign-off failed its rebuilt
check::

    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/rebinner3_*.lib: 4 files are committed and 2 built: rebinner3_eco1_fast_1p32V_m40C.lib, rebinner3_eco1_slow_1p08V_125C.lib
            fail views/rebinner3_*.sdc: 4 files are committed and 2 built: rebinner3_eco1_func.sdc, rebinner3_eco1_shift.sdc
    SIGNOFF FAIL rebinner3 (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

The base's rebuilt-view entries named its timing models and constraints by
the patterns ``views/rebinner3_*.lib`` and ``*.sdc``, which also take ECO 1's
committed views. The views themselves were equal. Commit ba1efb8 names the
base's four files one by one, and ``make signoff-macro MACRO=rebinner3`` ran
the base's sign-off and own checks again on the same build, with nothing
rebuilt, in 35 min 20 s.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off
     - own checks
   * - ``rebinner``
     - SIGNOFF PASS, 31 passed
     - 11 passed, 0 failed
   * - ``rebinner3`` (the base, release 1.4's layout), first run
     - SIGNOFF FAIL, 30 passed, rebuilt failed
     - 11 passed, 0 failed
   * - ``rebinner3``, again at ba1efb8
     - SIGNOFF PASS, 31 passed
     - 11 passed, 0 failed
   * - ``rebinner3_eco1``
     - SIGNOFF PASS, 32 passed (frozen among them)
     - 10 passed, 0 failed

The sign-off's lines are in ``excerpts/signoff_release_1_5_rebinner.txt``,
``excerpts/signoff_release_1_5_rebinner3.txt`` (the second run) and
``excerpts/signoff_release_1_5_rebinner3_eco1.txt``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner3: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       8 of 8 items passed, 712 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner3_eco1: 32 passed; not applicable: levels, faults

The lock check found the three locked limit files and the two locked
testbench files equal to the locked ones, and each configuration including
the limits of its name. The record check found each configuration's figures
within their margins of ``runs/signoff.csv``, whose ECO 1 figures commit
3372996 recorded from the working build. ECO 1's own checks ran the scan
flush, reset check, flop loads, register copies, current density, TopMetal2,
stage slack, clock skew, SRAM timing and routing gate on its files.

The final DEF of the base ``rebinner3`` in this run has sha256
``4d19e9cd94f3e91b1d63807222ce567a010f6dc0e6d3c5868e8e7696d4f62e4e``, the
checksum that ECO 1 started from in the working build and that the clean
build of commit 06d599f gave in run ``release_1_4``, so the flow of this
commit rebuilds release 1.4's routed ``rebinner3`` to the byte. ECO 1's final
DEF equals the working build's (sha256 ``69ca9ace...``), and ``rebinner``'s
final DEF equals the working build's of release 1.4 (``1e20e6fe...``).

Figures
-------

.. list-table:: Figures of ``release_1_5``, with release 1.4's in brackets
   :header-rows: 1

   * - figure
     - ``rebinner``
     - ``rebinner3_eco1``
   * - setup, worst of both modes and every corner
     - +0.302 ns (+0.302)
     - +0.277 ns (+0.270)
   * - hold, worst
     - +0.055 ns (+0.055)
     - +0.068 ns (+0.068)
   * - bench, cycles per parallel view (goal)
     - 76.58 (at most 96)
     - 64.00 (at most 64), on the cases with foreign beats
   * - input cycles held in the workload (goal)
     - 12,835 (none)
     - 0 (at most 0)
   * - synthesized cells (``synth_cells``)
     - 81,686 (81,686)
     - 105,541 for the patched RTL (105,949); the layout keeps release
       1.4's cells
   * - cell area, placed and routed
     - 2,268,232 um2 (2,268,232)
     - 2,753,082 um2 (2,753,082)
   * - workload power
     - 128.0 mW (128.0)
     - 163.85 mW (163.82), target at most 164.6
   * - static drop on VDD and VSS
     - 0.086% and 0.273%
     - 0.126% and 0.068% (0.126% and 0.068%)
   * - frozen: cells added, removed, moved, resized
     - not frozen
     - 0, 0, 0, 0; ports, clock tree, base layers, pins, pin order,
       outline, TopVia1 and TopMetal1 unchanged
   * - coverage, lines and branches
     - 100%, 99.6%
     - 99.8%, 99.4%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivors are mutant 2 of ``rebinner`` (``generator_idle``) and mutant
19 of ``rebinner3_eco1`` (``ready_flag``), which ``make formal`` proves
equivalent, as in release 1.4. ECO 1's routed stage slack is in
``excerpts/stage_slack_routed_rebinner3_eco1_release_1_5.txt``: every stage
within 2.0 ns of full, stage 3 down by 11 ps against release 1.4 (0.494 ns,
from the extraction around the rerouted nets) and the rest within 1 ps.

The flow's final timing of ECO 1 (``make eco1-timing``) and the sign-off's
agree within 1 ps at every mode and corner: setup +0.2775 ns against
+0.2767 ns in functional mode at the slow corner, and hold +0.0677 ns against
+0.0676 ns at the fast one.

Release bars
------------

``signoff run signoff/rebinner.toml --release -j 8`` and ``signoff run
signoff/rebinner3_eco1.toml --release -j 8`` ran on the same build, each in
its own output folder. To fit the session, each release run was started
beside the end of another sign-off, with the kernel's out-of-memory score of
the release run raised so that it, and not the sign-off it ran beside, would
be stopped if memory ran out. That happened twice:

- ``rebinner``'s first release run (with ``-j 4``), beside the base
  ``rebinner3``'s first sign-off, was killed by the out-of-memory killer
  after 19 min 24 s, at 41 GB in use. It is recorded as no result.
- ``rebinner3_eco1``'s first release run, beside the base ``rebinner3``'s
  second sign-off, was killed after 4 min 41 s. It is recorded as no result.

Neither sign-off that they ran beside was touched. ``rebinner``'s second
release run, beside ECO 1's sign-off in ``make signoff``, ended SIGNOFF PASS
in 23 min 57 s, 31 passed and nothing open. ``rebinner3_eco1``'s second,
beside the end of the base's second sign-off, ended SIGNOFF PASS in 45 min
32 s, 32 passed and nothing open. Their
lines are in ``excerpts/release_1_5_release_bars_rebinner.txt`` and
``excerpts/release_1_5_release_bars_rebinner3_eco1.txt``::

    SIGNOFF PASS rebinner: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rebinner3_eco1: 32 passed; not applicable: levels, faults

``make check`` (``CI=true bash .ci/run`` with an empty home folder) passed on
a clean clone of commit 9089115, which holds ECO 1's flow and checks, in 28
min 44 s, ECO 1's bench and bad-input run among the first steps and ECO 1
with its routing gate (139 s) after the base layouts. On a clean clone of
ca615d9, the record of this release, it passed again but took 32 min 45 s
(the proofs 743 s against 569 s, ``rebinner3``'s routing 390 s against 297
s), so the next commit left ECO 1's stage and routing gate out of ``make
check``; ``make signoff`` runs them. That commit was not run through ``make
check`` on a clean clone again.

Not checked
-----------

- The kit's extra DRC rules and its density rules were not run, no metal fill
  is inserted, and the SRAMs are black boxes in DRC and LVS, as in every
  release.
- The ``rtl`` check rests some compare points on random cycles, as the
  excerpts list.
- ``make equiv-route`` stays out of ``make check``, as in release 1.3.
- ``signoff run --release`` was run on ``rebinner`` and ``rebinner3_eco1``,
  as release 1.5 hands them over, and not on the base ``rebinner3``, which
  passed its release bars in run ``release_1_4`` on the same layout.
