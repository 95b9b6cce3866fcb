Sustained rate with three lanes
===============================

The derivative ``rebinner3`` instantiates ``rebinner`` with ``LANES = 3``.
Both benches take the lane count from the define ``BENCH_LANES``: without it
the top bench drives ``rebinner`` on ``tests/cases``, with
``BENCH_LANES=3`` it drives ``rebinner3`` on ``tests/cases_3_lanes``, which
``python3 model/make_cases.py --lanes 3`` writes. Every figure below comes
from commit 1884ab4 with the bench, case and model changes that this record
comes with. The RTL is that of release 1.0 with the top ``rebinner3`` added.

Runs
----

Every run of the top bench and the lane latency bench passes at both lane
counts, in Verilator as the sign-off builds it (``make sim-verilator``,
``make sim-latency``) and in the four-state simulator that ``tools/`` names,
each with ``LANES=3`` and without. The 12 runs take 6.8 s in Verilator at
three lanes and 7.3 s at two. The reset run from a random start state
(``make sim-random-start LANES=3``) passes in both simulators. The lane
latency bench now passes the lane count to ``lane``, which it had left at its
default of 2, so that its first three-lane run failed on the bank request of
ray 0.

.. list-table:: Sign-off at three lanes, ``signoff/rebinner3.toml``
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench
     - pass, 15 of 15 bench items
   * - coverage
     - lines 99.84%, branches 99.38%
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic

The same ``--only lock,design,bench`` run of ``signoff/rebinner.toml`` passes
with the figure 77, as before. Adding ``goals`` to the three-lane run gives::

   fail bench_cycles_per_view: 64.11 (at most 64)

A first mutant run left four survivors. One of them, ``stage4_source[5]``
of lane 2 stuck at 0, takes a held word from the lower view where the upper
one is needed. No case had a ray that steps up a view while its channel steps
down, because every knot table rose or had a ratio of 0. The ``parity``
case of both lane counts now ends with a band that has a falling table (379
such rays with three lanes), and ``parity`` catches the mutant. The two-lane
run passes with the new band as well.

The other three cannot change a port in a cycle-blind check:

- ``reset | band_start | take`` stuck at 0 in ``lane_view``: ``ready_flag``
  then stays high for at most two cycles after ray 0 moves into stage 1,
  while the next ray 0 is at least 127 pops away. After reset and at a band
  start the queue is empty, or the flag was already low.
- Bit 7 of ``held_view_next`` stuck at 0 in lane 2, and ``stage1_valid``
  stuck at 1 as the enable of the held-word tags of lane 0: both only make a
  ray read a word that it holds, from the same bank address, so the data are
  the same and only a bank cycle is lost.

Workload
--------

The ``workload`` run streams three bands of the reference geometry, each
after its configuration packet, with a beat offered in every cycle and every
TREADY high. The figure is the span from the last beat of parallel view 180
of band 1 to that of band 2, divided by 360 and printed to two decimals at
three lanes (``rebinner`` keeps its whole-cycle figure). The sign-off reads
``FIGURE cycles_per_view 64.11`` as ``bench_cycles_per_view = 64.11``.

The buffer peaks, grant refusals and band switches come from probes inside
the design, which only ``make sim-probes`` compiles (define
``BENCH_PROBES``). The model's figures come from
``python3 model/cycle_model.py --lanes N --bands 3 --per-band``. A band runs
from its band start to the next, and the write buffers are numbered by
channel parity (bit 0) and view parity (bit 1). Held input cycles are counted
at the port and given to the band of the beat that waits.

.. list-table:: Three lanes, RTL against the cycle model
   :header-rows: 1

   * - figure
     - band 0
     - band 1
     - band 2
   * - cycles per view, views 48 to 336
     - 64.00 / 64.00
     - 64.00 / 64.00
     - 64.00 / 64.00
   * - input cycles held
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - write buffer peaks 0, 1, 2, 3
     - 38 35 34 35 / 36 40 34 36
     - 38 35 34 35 / 36 40 34 36
     - 38 33 32 28 / 36 40 32 33
   * - high mark reached
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - grant refusals, all lanes
     - 8,563 / 8,546
     - 8,563 / 8,546
     - 8,563 / 8,546
   * - cycles from the last lane finished to the next band start
     - 19 / 5
     - 19 / 5
     -

.. list-table:: Two lanes, RTL against the cycle model
   :header-rows: 1

   * - figure
     - band 0
     - band 1
     - band 2
   * - cycles per view, views 48 to 336
     - 75.50 / 75.50
     - 77.50 / 75.50
     - 77.50 / 75.50
   * - input cycles held
     - 3,805 / 3,864
     - 4,503 / 3,941
     - 4,527 / 3,941
   * - write buffer peaks 0, 1, 2, 3
     - 36 38 38 36 / 36 38 39 37
     - 40 41 42 40 / 41 40 40 41
     - 40 41 42 40 / 41 40 40 41
   * - high mark reached
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - grant refusals, lane 0 and lane 1
     - 4,054, 4,048 / 4,035, 4,111
     - 4,196, 4,516 / 3,911, 3,960
     - 4,196, 4,516 / 3,911, 3,960
   * - cycles from the last lane finished to the next band start
     - 19 / 5
     - 19 / 5
     -

.. list-table:: Figure across the band change, view 180 of band 1 to view 180 of band 2
   :header-rows: 1

   * - lanes
     - RTL
     - cycle model
     - goal
   * - 3
     - 64.11 (23,079 cycles)
     - 64.11
     - 64
   * - 2
     - 76.68, printed as 77 (27,606 cycles)
     - 75.06
     - 96

Three lanes against the goal
----------------------------

With three lanes the RTL holds the input's rate exactly. No input beat is
held in the whole run, every band runs at 64.00 cycles per view inside, and
the span is 23,079 cycles, which is the time that the input needs for one
band at one beat a cycle: 360 views of 64 data beats and the 39 beats of the
configuration packet. The lanes wait for the input, so the band switch and
the arbitration cost nothing. The figure is 64.11 against the goal of 64, and
the cycle model gives the same 64.11. No block can do better on this span,
because it cannot run ahead of its input, and the 0.11 is the configuration
packet. The goal is met only if the figure leaves out the configuration
beats (64.00 on the same run) or the workload sends the packet before the
first band alone. Both change the definition of a locked figure, and neither
was done here. The miss needs no RTL change.

Band switch
-----------

The RTL takes 19 cycles from the cycle in which the last lane finishes to the
band start, where the cycle model counts 5 (its ``SWITCH_CYCLES`` of 4 and one
cycle to start). ``geometry_regs`` computes the window shifts ``da`` and
``db`` by shift and add, one ratio bit a cycle: one cycle for the switch, 16
in ``MULTIPLY``, one in ``ROUND`` and one in ``ORDER``, which raises the
registered ``band_start``. The lanes then need their window and commit check
and the eight-cycle pipeline, so with two lanes lane 0 waits 33 cycles and
lane 1 28 between their last beat of band 1 and their first of band 2. The
difference of 14 cycles a band adds only 0.04 cycles per view at two lanes,
and nothing at three.

Grant refusals after a band change with two lanes
-------------------------------------------------

Every refusal in both the RTL and the model is a conflict between lanes, none
is caused by the writer or by credits. Within a band the lanes settle into a
fixed pattern of their relative phase, which repeats every two passes. The
pattern decides the conflicts. A probe of the cycle in which each lane's
ray 0 of a view is granted shows lane 1 starting its view 5 and 6 cycles
after lane 0 in alternate passes in band 0, in both RTL and model. In bands 1
and 2 the model returns to this pattern, while the RTL settles into 13 and 19
cycles, which gives 8,712 refusals a band against 8,102 in band 0 (lane 0
3.5% and lane 1 11.6% more) and against the model's 7,871 (10.7% more), and
77.50 cycles per view against 75.50.

.. list-table:: Lane 1's first grant of a pass minus lane 0's, cycles, band 1
   :header-rows: 1

   * - pass
     - 0 to 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13 and on
   * - RTL
     - 0
     - 1
     - 0
     - 22
     - 19
     - 13
     - 19, 13, ...
   * - cycle model
     - 0
     - 13
     - 13
     - 17
     - 15
     - 11
     - 9, 5, 6, ...

The pattern is chosen in the first ten passes of a band. The views of the
new band that are in the ring at the band start cover the first eight
passes, so both lanes start together. From pass 8 on, ray 0 of lane 1 waits
for the last fan view of its window (band view 30 for view 18, 34 for view
22) to be committed, and the input there is limited by free ring slots. The
RTL commits band view 30 nine cycles earlier than the model and band view 34
eighteen cycles later, so lane 1 starts pass 8 one cycle after lane 0 where
the model has 13, and pass 10 22 cycles after it where the model has 17. From 22 cycles the lanes lock into the 13 and 19
pattern. A model run with a switch of 19 cycles stays in the 5 and 6 pattern
(3 and 4 in band 1 alone), so the longer switch alone does not select it. The
difference lies in the cycle-level timing of slot release and commit, from
the input register and skid entry to the registered ``start_ok`` and
``committed_next``, which the model does not follow cycle by cycle.

With three lanes the lanes wait for the input in every pass, the pattern is
the same in every band, and the refusals agree with the model within 0.2%.

Not run
-------

Nothing here ran on a netlist or a layout: gate-level simulation, synthesis
of ``rebinner3`` and the sign-off checks after the bench were not run. The
model was not changed to follow the RTL's slot release cycle by cycle, so it
does not predict which phase pattern a two-lane band settles into.
