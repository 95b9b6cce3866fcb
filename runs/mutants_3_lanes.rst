Surviving mutants of rebinner3
==============================

The sign-off's mutant draw on ``rebinner3`` in run ``release_1_1`` left three
survivors, which the run record ``sustained_rate_3_lanes`` had only argued
equivalent:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 19
     - ``reset | band_start | take`` stuck at 0 in the logic of lane 2's
       ``ready_flag`` (``lane_view``)
   * - 28
     - bit 7 of ``view + 1`` stuck at 0 in the logic of lane 2's
       ``held_view_next`` (``lane_address``)
   * - 110
     - ``stage1_valid`` stuck at 1 as the enable of lane 0's
       ``held_view_next``

Diagnosis
---------

Each of 28 and 110 was applied to a scratch copy of the RTL, in the lane and
register that the draw names, and all 12 bench runs of release 1.1 were run
on it in Verilator. Every run passed with the cycle count of the RTL. For
mutant 28 no case had rays that step up a view at ring positions of 128 and
above, because only falling knot tables step up, and the falling band of
``parity`` has 40 fan views. A first trial of mutant 110 that also let the
other five tags load in a bubble changed the cycle count of 8 of the 12 runs,
some up and some down, but never a data beat.

Both mutants change the tags of the words that a ray holds from the ray
before. In a bubble of stage 1 the address stage reads whatever the issue
register took from the queue head, so mutant 110 loads a stale position into
``held_view_next`` while the other tags keep the last ray's. While the input
sets the rate, the lanes have time to spare and a lost or extra read costs
nothing that a port shows.

Trial geometries of 200 fan views and 400 parallel views with falling tables,
in which the lanes set the rate, told the mutants apart:

.. list-table:: Bench cycles of one trial band, Verilator
   :header-rows: 1

   * - ratio
     - RTL
     - mutant 28
     - mutant 110
   * - 12288
     - 25,031
     - 26,465
     - 25,001
   * - 6144
     - 22,890
     - 22,936
     - data error in lane 0, view 30 ray 70
   * - 4096
     - 22,007
     - 22,007
     - data error in lane 0, view 0 ray 66

Mutant 110 reaches a word of the wrong view once the stale tag matches the
next ray's view. Mutant 28 costs nothing until the band reaches ring
positions of 128, and then about 12% of the rate.

Fix
---

``model/make_cases.py`` writes a case ``lane_rate`` of two such bands, with
ratios 12288 and 6144, and the ``full_rate`` run plays it after its own case.
The first band's geometry repeats every pass, so the bench holds its blocks of
48 parallel views (views 48 to 335) to equal times within 48 cycles, and their
mean to within 10% of the cycle model's figure, which the generator writes
into the case. Mutant 19 changes no port (see the specification's equivalent
mutants) and got a proof, ``ready_flag``, that ``make formal`` runs, with a
wrong variant in ``make formal-selftest`` that must fail.

.. list-table:: ``lane_rate``, first band, Verilator at commit 018e584
   :header-rows: 1

   * - design
     - cycles of each block of 48 views
     - result
   * - ``rebinner3``
     - 2832 in all six
     - pass, 59.00 cycles per view (cycle model 56.00)
   * - mutant 28
     - 2832 2832 2876 3260 3384 3384
     - fail, blocks more than 48 cycles apart
   * - mutant 110
     - (data error in the second band, lane 0 beat 17,837)
     - fail
   * - ``rebinner``
     - 3720 in all six
     - pass, 77.50 cycles per view (cycle model 76.50)

The RTL is 5% slower than the cycle model on this band at three lanes, with
17,484 grant refusals where the model has 12,275 in the single-band trial. A
scratch probe on the arbiter's granted requests counted the same bank reads
as the model, lane by lane (36,298, 36,293 and 36,015), so the held words
agree and the gap lies in how the lanes fall into step with each other. On a
rising table the two agree within 0.5%. The cause was not found further, and
the 10% margin covers the gap.

.. list-table:: Sign-off's draws after the change (``make mutants``, commit 018e584)
   :header-rows: 1

   * - macro
     - all mutants
     - control logic
     - coverage, lines and branches
   * - ``rebinner``
     - 28 of 30
     - 20 of 20
     - 100%, 99.63%
   * - ``rebinner3``
     - 29 of 30
     - 20 of 20
     - 99.84%, 99.38%

Mutants 28 and 110 are caught by ``full_rate``. The survivors are mutant 19
of ``rebinner3`` and the two of ``rebinner``, each with a passing proof under
``make formal``. ``make formal`` and ``make formal-selftest`` passed in 3 min
38 s. The RTL was not changed.
