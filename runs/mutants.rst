Surviving mutants
=================

The sign-off's mutant check of ``signoff_8183ae1`` caught 28 of 30 mutants
and 20 of 20 in control logic. Two survived every bench run:

- ``rtl/offset_generator.v``: the value that ``generator_idle`` loads at
  ``band_start`` stuck at 1.
- ``rtl/ring_writer.v``: ``valid[5]`` stuck at 1 in the entry select of entry 5
  of write buffer 0, ``!(valid[5] && valid[6])``.

Each mutation was applied to a scratch copy of the RTL and all 12 bench runs
were run on it. Every run passed with cycle counts equal to the real RTL's, so
no port showed a difference on the bench's inputs.

Diagnosis
---------

Both mutants change logic that no reachable state exercises. The band switch
reads ``generator_idle`` only together with "every lane finished", and lane 0
cannot be finished while the generator runs, because it gets every ray of the
band. The changed entry select differs from the real one only when
``valid[6]`` is high and ``valid[5]`` low, and a buffer's valid entries always
form an unbroken run from entry 0.

Fix
---

No test can catch an equivalent mutant, so each is shown equivalent by a proof
that runs (``make formal``, in ``make check``), and both are listed in the
specification's verification section with the argument. ``make
formal-selftest`` runs a deliberately wrong property of each proof, which
must fail, and does.

.. list-table::
   :header-rows: 1

   * - proof
     - property
     - result
   * - ``generator_finish``
     - lane 0 finished implies the generator idle, from reset, k-induction
     - pass
   * - ``write_buffer_fill``
     - every valid entry's lower neighbour is valid, 180 pairs, writer inputs
       free, k-induction
     - pass
   * - ``write_buffer_fill``, reversed
     - the opposite order of valid bits
     - fails in bounded checking at step 6, as it must
   * - ``generator_finish``, reach
     - the generator never reaches ray 20
     - fails at step 94, as it must

The sign-off's mutants check still counts the two as survivors (it cannot
decide them within its time limit): 28 of 30 and 20 of 20 in control logic
after the change, with line coverage at 100% and branch coverage at 99.63%
(the else branch at ``ring_writer.v`` line 391 is still not reached). The RTL
was not changed.
