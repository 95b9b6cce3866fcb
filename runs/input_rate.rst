Rate in the input's data cycles
===============================

Release 1.1 left ``rebinner3`` SIGNOFF OPEN on ``bench_cycles_per_view``,
64.11 against at most 64. The span of one band period also carries the next
band's 39 configuration beats, which the input sends in the same stream at
one beat a cycle, while the block holds no input beat and runs at 64.00 inside
every band (run record ``sustained_rate_3_lanes``). The locked limits of
``rebinner3`` now count the rate in the input's data cycles and add the goal
``bench_input_cycles_held`` of at most 0.

Change
------

The ``workload`` run keeps its span, from the last beat of parallel view 180
of band 1 to that of band 2, and subtracts the cycles in which a
configuration beat is accepted. A cycle in which any beat is held, a
configuration beat included, stays in. The figure is printed to two decimals
for both lane counts. ``FIGURE input_cycles_held`` counts the cycles of the
whole run with ``s_axis_tvalid`` high and ``s_axis_tready`` low, from the end
of the first reset. The old figure stays as a log line of its own.

The bench also had the first data beat of each band counted as view 360 of
the band before in one log line (held beats in the first two views of a later
band). It now counts as view 0.

.. list-table:: ``workload`` run, Verilator at commit 54e1482
   :header-rows: 1

   * - figure
     - ``rebinner`` before
     - ``rebinner`` after
     - ``rebinner3`` before
     - ``rebinner3`` after
   * - ``cycles_per_view``
     - 77
     - 76.58
     - 64.11
     - 64.00
   * - span with the configuration beats (log line)
     - 76.68
     - 76.68
     - 64.11
     - 64.11
   * - ``input_cycles_held``
     - none
     - 12,835
     - none
     - 0

``runs/signoff.csv`` was recorded again for both macros with ``signoff run
--only lock,design,bench --record`` (commit b435d58). The goal row of
``rebinner3`` left ``signoff/pending``.

A block that falls behind
-------------------------

``BENCH_STALL_CYCLES=64`` shuts the input port for 64 cycles from the first
data beat of the last band: the block sees ``s_axis_tvalid`` low and the
source sees ``s_axis_tready`` low. ``make rate-stall MACRO=rebinner3`` writes
a sign-off configuration with that define into ``build/rebinner3/rate_stall``
and runs lock, design, bench and goals on it::

    stall: input port shut for 64 cycles from cycle 46204, at input beat 46197
    workload: 64.29 cycles per parallel view over that span with its 39 configuration beats
    FIGURE cycles_per_view 64.18
    FIGURE input_cycles_held 64
            fail bench_cycles_per_view: 64.18 (at most 64)
            fail bench_input_cycles_held: 64 (at most 0)

Both goals fail, and the target checks both lines. The goal on the die area
has no figure in a run without the layout and is reported as an error there.
