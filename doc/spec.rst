Rebinner specification
======================

The rebinner converts fan-beam projections of one detector band (128 channels
by 4 rows) into parallel-beam projections. Fan views arrive on one 128-bit
AXI4-Stream and are kept in a ring of the most recent 16 x LANES views, held in
4 x LANES single-port SRAM banks. An offset generator steps the fan angle of
each parallel ray and broadcasts it to the lanes. Each lane owns one parallel
view at a time, converts the fan angle of each ray to a fan view position,
reads the four surrounding words from the ring and interpolates them
bilinearly for all four rows. Every lane drives its own 64-bit AXI4-Stream
output.

The block is hardened as flat IHP SG13G2 macros with a single clock ``clk``
(SDC clock ``core_clk``) at 125 MHz: ``rebinner`` with two lanes, and the
derivative ``rebinner3`` with three, which is described in its own section
below. Ports and registers are listed in the interface specification.

Sizing
------

``LANES`` is the only parameter of the top module. It is 2 or 3, and every
other size follows from it. ``rebinner`` is built with ``LANES = 2``, the
count that comes nearest the planned 105,000 standard cells (3 lanes gave
138,670 cells at the first synthesis, 2 lanes 109,786). With 2 lanes the
block has eight SRAMs and its throughput goal is one parallel view per 96
cycles. ``rebinner3`` sets ``LANES = 3``, with twelve SRAMs and a goal of one
parallel view per 64 cycles, the input's rate.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - LANES = 3
     - LANES = 2
   * - ring views
     - 16 x LANES
     - 48
     - 32
   * - banks (one 512 x 64 SRAM each)
     - 4 x LANES
     - 12
     - 8
   * - views in one bank
     - 8
     - 8
     - 8
   * - peak rays per cycle
     - LANES
     - 3
     - 2
   * - goal, cycles per parallel view (reference geometry)
     -
     - 64
     - 96
   * - cycle model, cycles per parallel view
     -
     - 64.0
     - 75.5

Data organization
-----------------

A data beat holds two adjacent channels: the even channel in bits 63:0 and the
odd channel in bits 127:64. Each channel word holds rows 0 to 3 as unsigned
16-bit samples, row 0 in the low bits. A fan view is 64 data beats, channels 0
and 1 first, and its last beat carries TLAST. The beat counter of a view
restarts after every TLAST, so a view that ends early leaves its remaining
channels with stale contents. The beat counter has 6 bits, so a view that
runs past 64 beats without TLAST continues on channels 0 and 1.

Fan views are numbered by a global view count that runs on across bands and
wraps modulo 16384, which serves only to order views: a view is before
another when their difference modulo 16384 lies between 1 and 8191, and no
two views compared in the block lie further apart. Beside it the writer
keeps a slot counter that runs modulo ``16 x LANES``, because 4096 is not a
multiple of 48. Fan views fill the slots in order, so band view ``i`` is held
in slot ``s = (s0 + i) mod (16 x LANES)``, where ``s0`` is the slot of the
band's view 0; ``s0`` is 0 for the first band after reset. The word of
channel ``c`` is held in

- bank ``k = 2 x (s mod (2 x LANES)) + (c mod 2)``,
- word address ``(s div (2 x LANES)) x 64 + c div 2``.

A ray needs views ``i`` and ``i+1`` at channels ``j`` and ``j+1``. These four
words lie in four different banks, because consecutive slots differ in
``s mod (2 x LANES)`` and consecutive channels differ in parity. The banks of
one slot group ``g = s mod (2 x LANES)`` form the view group ``g``.

Geometry
--------

All positions and weights are two's complement or unsigned fixed-point numbers
with 12 fractional bits unless the table says otherwise. ``>>`` is an
arithmetic shift (it rounds towards minus infinity), and every sum wraps to
the width given.

.. list-table:: Geometry registers
   :header-rows: 1

   * - name
     - meaning
     - format
   * - ``fan_views`` (N)
     - fan views in a band
     - unsigned 12 bits, 1 to 4095
   * - ``parallel_views`` (P)
     - parallel views in a band
     - unsigned 12 bits, 1 to 4095
   * - ``start``
     - fan view position of parallel view 0 at the detector centre
     - signed, 13 integer and 12 fractional bits (25 bits)
   * - ``step``
     - fan view steps between parallel views
     - unsigned, 4 integer and 12 fractional bits (16 bits)
   * - ``ratio``
     - fan view steps per channel (fan angle of one channel over the view
       angle step)
     - unsigned, 16 fractional bits (16 bits)
   * - ``centre``
     - channel position of the detector centre
     - unsigned, 7 integer and 12 fractional bits (19 bits)
   * - ``value[k]``, k = 0 to 32
     - channel offset from the centre at ray ``4k``
     - signed, 8 integer and 12 fractional bits (20 bits)
   * - ``slope[k]``, k = 0 to 31
     - channel offset added for each ray after ray ``4k``
     - signed, 4 integer and 12 fractional bits (16 bits)

The knot table holds the arcsine of the ray's distance from the centre,
sampled at every fourth ray, so its 33 knots bound 32 segments of four rays.
Knot 32 has no slope. Its value is the offset at ray 128 and only closes the
fan (see the view window below).

Offset generator
~~~~~~~~~~~~~~~~

For ray ``r`` (0 to 127) with ``k = r >> 2`` and ``m = r mod 4`` the generator
gives the channel offset

``offset(r) = value[k] + m x slope[k]``

in 20 bits, computed by loading ``value[k]`` at ``m = 0`` and adding the
sign-extended ``slope[k]`` for each further ray.

Lane arithmetic
~~~~~~~~~~~~~~~

A parallel view ``p`` (0 to P - 1) has the base position
``base(p) = start + p x step`` in 25 bits. Each lane keeps its base and adds
``step`` or ``(2 x LANES - 1) x step`` when it moves to its next view, which
gives the same value.

For ray ``r`` of view ``p``:

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - width
   * - view shift
     - ``d = (offset(r) x ratio + 2^15) >> 16``
     - 21 bits, signed
   * - view position
     - ``v = base(p) - d``, without wrap
     - 26 bits, signed
   * - view index and weight
     - ``i = v >> 12``, ``wv = v mod 4096``
     - 14 bits signed, 12 bits
   * - channel position
     - ``h = centre + offset(r)``
     - 21 bits, signed
   * - channel index and weight
     - ``j = h >> 12``, ``wc = h mod 4096``
     - 9 bits signed, 12 bits

Interpolation
~~~~~~~~~~~~~

Let ``W(a, c)`` be the word of band view ``a`` at channel ``c``, and
``step(x, y, w) = sat16(x + ((w x (y - x) + 2^11) >> 12))``, where the
difference has 17 bits, the product 29 bits, and ``sat16`` clamps to 0 to
65535. For each row independently

1. ``x0 = step(W(i, j), W(i, j+1), wc)``,
2. ``x1 = step(W(i+1, j), W(i+1, j+1), wc)``,
3. ``result = step(x0, x1, wv)``.

Because ``w`` is below 4096, the sum always lies between ``x`` and ``y``, so
the clamp never acts and the RTL builds no logic for it. The reference model
applies the clamp, and every bench run compares the two bit for bit.

View window and zero rule
~~~~~~~~~~~~~~~~~~~~~~~~~

When a band's geometry becomes active, the block computes
``da = (value[0] x ratio + 2^15) >> 16`` and
``db = (value[32] x ratio + 2^15) >> 16`` with the same rounding as the lane,
and ``dmin = min(da, db)``, ``dmax = max(da, db)``. The window of parallel
view ``p`` is the range of band views

- ``lo(p) = min(N, max(0, (base(p) - dmax) >> 12))``,
- ``hi(p) = min(N - 1, ((base(p) - dmin) >> 12) + 1)``,

with both differences computed in 26 bits, without wrap.

A word whose view lies outside ``lo(p)`` to ``hi(p)``, or whose channel lies
outside 0 to 127, reads as zero. It is never requested from a bank and never
waited for. With a knot table that is monotonic from knot 0 to knot 32 every
ray lies inside its window, so the rule only cuts views before the band's
first view and after its last. A table that is not monotonic gives zero for
views outside the window, not a hang.

The rule covers a parallel view count that reaches past the fan views of the
band (for example a count one too large): the rays of the extra view read
zero where they fall beyond view N - 1.

Ring occupancy limit
~~~~~~~~~~~~~~~~~~~~

At one ray index the lanes work on views up to ``2 x (LANES - 1)`` parallel
views apart, and the lowest of them holds its window until its last ray. The
geometry must therefore satisfy

``(hi - lo + 1) + ceil(2 x (LANES - 1) x step) <= 16 x LANES``

where ``hi - lo + 1 = ceil(|da - db| / 4096) + 2`` is the widest window. A
geometry over this limit can stop the block until the next reset. The
reference geometry needs 26 + 4 = 30 of 48 views with 3 lanes and 26 + 2 = 28
of 32 with 2 lanes.

``start + (P - 1) x step``, computed without wrap, must stay below 2^24 (4096
views), because a base that wraps can fall back onto band views that the ring
has overwritten.

The limit holds although lanes drift up to 16 rays apart and can sit in
different passes, because a lane that lags drains its own queue without the
generator. Full rate needs some spare views: with 3 lanes the cycle model
keeps 64 cycles per view up to 43 of 48 views, and gives 72 at 44, 92.5 at 47
and 126.5 at exactly 48. With 2 lanes, 32 of 32 gives 139.5.

Reference geometry
~~~~~~~~~~~~~~~~~~

128 channels across a 24 degree fan, 360 fan views per turn (1 degree a view),
``ratio = 0.1875`` (12288), 360 parallel views with ``step = 1.0`` and
``start = 0``, ``centre = 63.5``, and 128 parallel rays equally spaced in
distance from the centre, ``t(r) = (r - 63.5) / 64 x sin(12 degrees)`` of the
source radius. The knot values are
``value[k] = round(4096 x asin(t(4k)) / delta)`` for k = 0 to 32 (knot 32 is
``t(128)``), with ``delta`` the fan angle of one channel, and
``slope[k] = round((value[k+1] - value[k]) / 4)``. Rounding is half up. The
reference model writes the exact table. Its window spans
``|da - db| = 24`` views, so ``hi - lo + 1`` is at most 26.

Operation
---------

Lanes and passes
~~~~~~~~~~~~~~~~

Lanes take parallel views in blocks of ``2 x LANES``. In pass ``t`` of a band
(``b = t div 2``, ``q = t mod 2``) lane ``l`` works on view
``p = 2 x LANES x b + 2l + q``. At one ray index the lanes therefore sit two
views apart and their banks are disjoint, which gives the peak of one ray per
lane per cycle. A lane whose ``p`` is ``P`` or more has no view in that pass.
It counts as finished and takes no part in the generator's push or pause.

The offset generator runs the pass's 128 rays in order and pushes every ray
into the queue of each lane with a view in the pass. It pauses while any of
those queues is full. A pass in which no lane has a view is skipped, and the
band ends after the last pass with a view.

Issue
~~~~~

The head of a lane's queue is the issue point. Before it issues ray 0 of a
view ``p``, the lane computes ``hi(p)`` and holds the head until band view
``hi(p)`` is committed to the SRAMs (an empty window needs no wait). All later
rays of the view issue without that check, because views commit in order.
After issue a ray waits only for its bank grant, so its latency is fixed when
it meets no conflict.

Held words
~~~~~~~~~~

A lane keeps the four words of its previous ray, tagged with their band view
and channel. Of the four words that a ray needs, it requests only those that it
does not hold and that are not zero by the window rule. With the reference
geometry a ray needs two new words most of the time and three when ``i``
steps, about 2.2 reads per ray. A new parallel view starts with nothing held.
Held words belong to views inside the lane's window, which the writer never
overwrites.

Arbitration and writing
~~~~~~~~~~~~~~~~~~~~~~~

Each bank serves one access per cycle. A lane requests all the banks that its
ray needs (zero to four) in one cycle and proceeds only if every one is granted
and it holds an output credit. Grants go to whole lanes in a rotating order,
each lane masked by the banks of the lanes granted before it, so a lane that
fails never blocks a bank for another.

Each channel parity has two write FIFOs, one for fan views with an even
global view number and one for the odd ones, so the backlog of one view never
holds up the view that follows it. An incoming word goes straight to its bank
when no lane requests the bank in that cycle and no older word for the bank
waits, and is queued otherwise. The head of a FIFO drains to its own bank in
a cycle in which no lane requests that bank. The writer decides from the
lanes' registered requests, so only the memory and read enables wait for the
grant.

When any FIFO holds ``WRITE_HIGH`` words, the writer enters priority:
``s_axis_tready`` falls and the writer takes the banks of every FIFO head
ahead of the lanes, until every FIFO is down to ``WRITE_LOW`` words. One
priority state serves all four FIFOs, so two FIFOs cannot hold a lane back
one after the other. The marks are 10 words apart, so a priority window
drains at most 11 words and a lane held back by it waits at most about 14
cycles, within its 16-ray queue.

Each FIFO keeps its oldest word in a head register, which its banks' write
ports read, and the other words in a ring of ``WRITE_DEPTH - 1`` entries,
each written once at the write pointer behind a clock gate of its own. A pop
loads the head from the ring's entry at the read pointer, or from the
incoming word when the FIFO holds one word or none, so the ring's wide read
multiplexer lies ahead of the head register and off the path to the SRAM
pins. The fill is kept as a run of valid bits from the head, which sets the
marks. The entries take their data pins straight from the incoming word,
which is held at zero outside the FIFO's view parity, so that the other
FIFO's entries see no change. Until release 1.2 the entries shifted towards
the head, and every pop reloaded each valid entry.

A fan view is committed once its last word is in its bank. Views commit in
global order. The writer starts a new view only when the slot that it
overwrites holds a view that no lane can still need. A lane needs every view
from ``min(lo(p), N)`` of the parallel view of its oldest ray not yet granted
onwards, so never a view past the next band's view 0. A lane that has
finished its band needs the views of the next band.

Write buffer sizing
~~~~~~~~~~~~~~~~~~~

Each FIFO holds ``WRITE_DEPTH = 46`` words, with ``WRITE_HIGH = 44`` and
``WRITE_LOW = 34``. The figures come from the cycle model at the reference
geometry, with one beat offered in every cycle, every TREADY high, and a
configuration packet before each band of 360 fan views and 360 parallel
views. Steady state is parallel views 48 to 312 of the first band.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 3
     - LANES = 2
   * - sustained cycles per parallel view
     - 64.0
     - 75.5
   * - cycles per parallel view across a band change
     - 64.1
     - 75.1
   * - peak words in one FIFO, steady state
     - 38
     - 39
   * - peak words in one FIFO, whole run
     - 40
     - 41
   * - times the high mark is reached
     - 0
     - 0
   * - longest stall of one lane
     - 2 cycles
     - 1 cycle
   * - reads per ray
     - 2.15
     - 2.15

With 3 lanes the input is never stalled, band changes included, and the 0.1
cycle across a band change is the configuration packet. With 2 lanes the
lanes set the rate and the input waits for free ring slots. The high mark lies
four words above the largest peak of either lane count. The two words above
it cover the registered ``s_axis_tready`` with one to spare.

Held words keep the buffer this small. When every ray requests all of its
non-zero words (3.9 reads per ray), the FIFOs reach the high mark about 490
times in a band, and the block sustains 80 cycles per parallel view with 3
lanes and 136 with 2. Without marks each FIFO then grows to about 500 words.
One FIFO per parity is not enough either, because a word whose bank is busy
holds up every later word: it grows past 1000 words and gives 89 cycles per
view.

.. list-table::
   :header-rows: 1

   * - run
     - command
   * - reference geometry, one band
     - ``python3 model/cycle_model.py --lanes 3`` (or ``--lanes 2``)
   * - four bands back to back
     - ``python3 model/cycle_model.py --lanes 3 --bands 4``
   * - no marks
     - ``python3 model/cycle_model.py --lanes 3 --depth 100000 --high 100000 --low 0``
   * - four reads per ray
     - ``python3 model/cycle_model.py --lanes 3 --four-reads``
   * - one FIFO per parity
     - ``python3 model/cycle_model.py --lanes 3 --buffer single --depth 100000 --high 100000 --low 0``
   * - at the ring occupancy limit
     - ``python3 model/cycle_model.py --lanes 3 --ratio 21504 --bands 2``

Band change
~~~~~~~~~~~

Configuration beats load the shadow registers at any time before a new band
starts arriving. The first data beat after the last view of a band (or after
reset) starts the next band: the writer takes ``fan_views`` from the shadow
registers and notes the global view number of the band's view 0. From then on
configuration beats are held in the input stage until the lanes have switched
(interface specification, Shared resources and order), and the data of the
new band keeps flowing into free slots while the lanes finish the old band. When every lane has finished the
old band, the shadow registers are copied to the active ones, the window
shifts ``da`` and ``db`` are computed (a few cycles), and the offset generator
starts the new band. The first data beat of a band that follows is held until that switch.

A band therefore uses exactly the configuration that was loaded before its
first data beat, and the input keeps its rate across band changes when the
ring has room for the new band's first views.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - main state
   * - ``stream_in``
     - input register, configuration decode, beat, view and band counting,
       holding beats during a band change
     - input and skid registers, counters
   * - ``geometry_regs``
     - shadow and active geometry registers, band switch, window shifts
     - two copies of the geometry, shift-and-add multiplier
   * - ``ring_writer``
     - view and slot counters, four write FIFOs, commit order, slot-free
       rule, ``s_axis_tready`` hold
     - 4 x 46 words of 64 bits with addresses
   * - ``bank_arbiter``
     - whole-lane grants in rotating order, the writer on the banks left
       over, address and enable multiplexers
     - rotation register
   * - ``ring_bank``
     - SRAM wrapper and 64-bit capture register beside the macro's outputs
     - one SRAM, 64 flops
   * - ``read_crossbar``
     - four 64-bit slot multiplexers for each lane
     - none
   * - ``offset_generator``
     - steps the channel offset of each ray and pushes it to the lanes
     - knot pointer, pass and block counters
   * - ``lane``
     - ray queue, view window and commit wait, view position, held words and
       bank requests, interpolation, output queue with credits
     - 16-ray queue, four held words, 6-entry output queue
   * - ``reset_tree``
     - registers ``rst_n`` at the root and once more for each unit, and
       closes the ports
     - one flop for each unit
   * - ``clock_gate``
     - wrapper of ``sg13g2_slgcp_1``
     - none

Ray pipeline
------------

The ray pipeline runs from the issue point to the output beat. Stages 1 to 3
stall together when the lane is not granted. Stages 4 to 7 never stall. They
carry a valid bit, and TREADY is handled by credits. Stage registers are named
``stageN_*`` (N = 1 to 7) after the stage whose logic loads them, so that
scripts find them by query. The capture register of each bank is
``stage4_word``, and the SRAM pins are the endpoints of stage 3.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - estimate at the slow corner
   * - 1
     - queue read, offset x ratio multiply (20 x 16 bits)
     - 6.5 ns
   * - 2
     - view position, window compare, slot, bank and word addresses,
       weights, held-word compare
     - 5.5 ns
   * - 3
     - bank requests, whole-lane grant, credit, memory enable, address
       multiplexer, wire to the SRAM pins
     - 5.5 ns
   * - 4
     - SRAM clock to output (6.50 ns, 6.83 ns with the 5% derate) into the
       capture register beside the macro
     - 7.2 ns
   * - 5
     - crossbar wire, bank or held-word select, order swap, the differences
       of the two channel steps
     - 5.5 ns
   * - 6
     - products and sums of the two channel steps
     - 6.0 ns
   * - 7
     - the whole view step, output queue write
     - 6.0 ns

Latency
~~~~~~~

A ray that leaves the queue head at clock edge ``t`` and meets no conflict is
transferred on its output at edge ``t + 8`` when the output queue is empty and
TREADY is high. The latency ``L = 8`` cycles is fixed for this design and
lies within the limit of 14.

Credits and output queue
~~~~~~~~~~~~~~~~~~~~~~~~

A lane takes a credit at its grant (stage 3) and returns it when the beat
leaves the output queue. The credit loop is five cycles from the grant edge to
the transfer edge, plus one cycle for the registered return, so the output
queue holds ``D = 6`` beats and one lane can issue one ray per cycle while
TREADY is high. When TREADY is low, no beat is lost or repeated, because every
ray past the grant has a queue entry reserved.

Reset
-----

``rst_n`` is active low and synchronous. It is registered once at the top and
once more in each unit (tree depth 2), so the local reset follows ``rst_n`` by
two cycles and is as long as the low pulse of ``rst_n``. The local reset opens
the clock gate of every register that it clears, and valid bits, pointers and
counters sit on ungated clocks, so one cycle of local reset clears every
control flop.

The minimum reset is one cycle of ``rst_n`` low. The ports are closed by a
register: ``s_axis_tready`` and every ``m_axis_tvalid`` are low from the
cycle after the first edge that samples ``rst_n`` low until two cycles after
the last edge that samples it low. The local reset acts within that window,
so no port accepts or offers a transfer while the logic behind it is in
reset. A transfer can still complete at the first edge that samples
``rst_n`` low, before the reset has reached any unit, and the reset then drops
it with the rest of the state. A beat presented in the first cycle after reset
is accepted in the third cycle after ``rst_n`` rises. The ports are not gated
by ``rst_n`` directly, because a path from ``rst_n`` to an output port would
have only 0.96 ns between the input and output budgets.

Reset clears the geometry registers (shadow and active) to zero, empties every
queue and buffer, and marks every view as not committed. SRAM contents are
kept. They are never read before they are written again, except for the
missing channels of a view cut short by an early TLAST, which read whatever
the slot held before. A configuration packet must
set at least ``fan_views`` and ``parallel_views`` before the first data beat.

Clocking and test
-----------------

There is one clock domain. The tree is built from the core's centre, and the
flops' arrivals must lie within 0.6 ns of each other at each corner. A sink's
arrival here is the mean of its early and late arrivals, so that the derates
of on-chip variation, which timing applies on its own, are not counted twice.

Each bank's SRAM clock pin and capture gate hang on a buffer of their own
(``bank_clock_N``), which the flow taps from the tree after it is built. The
tap is chosen so that the bank's capture registers lead the flops' mean
arrival by 0.5 ns at the slow corner (``BANK_CLOCK_LEAD``). Stage 5 starts at
those registers and gains the lead. The SRAM clock rides on the gate's input,
ahead of the gated branch, so the SRAM is clocked about 1.1 ns before the
flops and stage 3, which ends at its pins, gives up that time. Stage 4 gains a
little, because its SRAM leads further than its capture registers. The tap is
chosen on placement estimates, which came within 0.2 ns of the routed
arrivals, so the lead is held to 0.25 ns either way.

.. list-table:: Clock plan at the slow corner
   :header-rows: 1

   * - branch
     - sinks
     - target arrival
   * - tree
     - every flop but the capture registers
     - spread within 0.6 ns
   * - ``bank_clock_N`` through the capture gate
     - the bank's 64 ``stage4_word`` registers
     - 0.5 +- 0.25 ns ahead of the flops' mean
   * - ``bank_clock_N``
     - the bank's SRAM clock pin
     - ahead of the bank's capture registers

.. list-table:: Worst routed slack of stages 3 to 5 at the slow corner, ns
   :header-rows: 1

   * - stage
     - without the plan (layout of 8183ae1)
     - with the plan (layout of 9cd3826)
   * - 3, to the SRAM pins
     - 1.887
     - 1.424
   * - 4, SRAM to capture register
     - 0.545
     - 1.237
   * - 5, capture register to the lanes
     - -0.096
     - 0.597

Both columns come from the stage-slack script on the sign-off's extraction of
each layout (``make routed-stage-slack``).

Clock gates (``sg13g2_slgcp_1`` behind the wrapper
``clock_gate``) sit on the geometry registers, the write buffer entries, the
capture register of each bank and, in each lane, on the issue register and
stages 1 and 2 (the front gate, enabled by ``advance | reset``), the held words
and the registers of the table below. Their test enable is ``scan_en``. Each
of the lane's gates in the table is enabled exactly when its register loaded
in release 1.2, so every register holds the same values as there. None of
them has a reset, and reset is not in their enables. The output queue head is
loaded whenever it is free, also with stage 6 empty, because a beat can wait
in the entries after TREADY falls. The base and the view context were clocked
by the front gate, so their enables carry its condition as well.

.. list-table:: Clock gates of each lane
   :header-rows: 1

   * - registers
     - unit
     - bits
     - enable
   * - ``stage7_head_data``, ``stage7_head_user``
     - ``output_queue``
     - 83
     - ``!stage7_head_valid | ready``
   * - ``stage7_entry_data``, ``_user``, ``_last`` of each of the 5 entries
     - ``output_queue``
     - 84 each
     - ``store`` and ``write_pointer`` at the entry
   * - ``entry`` of each of the 16 queue entries
     - ``ray_queue``
     - 20 each
     - ``push`` and ``write_pointer`` at the entry
   * - ``next_base``
     - ``lane_view``
     - 25
     - ``(advance | reset) & (band_start | take_ready)``
   * - ``stage1_view_base``, ``stage1_low_limit``, ``stage1_low_limit_next``,
       ``stage1_high_limit``, ``stage1_high_limit_next``,
       ``stage1_view_index``, ``stage1_view_need``
     - ``lane_view``
     - 112
     - ``(advance | reset) & take_ready``
   * - ``next_low``, ``next_high``
     - ``lane_view``
     - 30
     - ``compute_step == 1``
   * - ``next_need``, ``next_empty``
     - ``lane_view``
     - 15
     - ``compute_step == 2``

The lane's other registers stay on their clocks. Stages 3 to 6 and the held
view and channel load in most cycles while rays flow, ``need_view`` loads in
most cycles of a band, and the rest are control flops.

Every flop is a scan flop in one of 16 chains that are stitched by location in
the layout. The ports ``scan_in[15:0]`` and ``scan_out[15:0]`` are declared in
the RTL, where ``scan_out`` is driven low. The SRAMs are not scanned. Their
BIST inputs are tied off and ``A_DLY`` is tied high.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - period
     - scan_en
   * - ``func``
     - 8.0 ns
     - 0
   * - ``shift``
     - 40.0 ns
     - 1

Floorplan
---------

The outline of release 1.4 is solved once from the synthesis of release 1.3,
on the same basis as the outline fixed at RTL freeze: the cells of the
synthesized netlist that the floorplan reads (tie cells aside, since the
floorplan ties every pin with a cell of its own and placement merges them
again) and the SRAMs, over the core, at 62% starting utilization. The spare
cells are counted in with them. The netlist holds 81,684 cells of 1,672,980
um2 and eight SRAMs of 1,200,819 um2. The spares are one cluster of 21 cells
(286.7 um2) per 200 x 200 um of the core's cell area, which is the core less
the two SRAM columns within their 10 um halos, so 73 clusters of 20,927
um2.

The core's lower left corner is the first row and site 25 um or more inside
the die (25.44, 26.46 um). The die is 1.4:1 on a 0.025 um grid of height,
and the core takes every whole row and site that leaves a margin of 25 um or
more at its upper right. ``make outline`` (``scripts/outline.py``) steps the
rows up until the cells, SRAMs and spares need at most 62% of the core, and
gives 482 rows of 3.78 um by 5,359 sites of 0.48 um, at 61.77%. These
figures are set in the flow as they stand and are not derived again from
later syntheses. The outline of release 1.3, fixed at RTL freeze from a
netlist of 109,786 cells, was a die of 2694.80 x 1924.88 um and started at
58.1% with the RTL of release 1.3.

.. list-table::
   :header-rows: 1

   * - outline
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 2622.795, 1873.425
     - 2622.795 x 1873.425 (4,913,610 um2)
   * - core
     - 25.44, 26.46
     - 2597.76, 1848.42
     - 2572.32 x 1821.96 (4,686,664 um2)

The SRAMs stand in two columns of ``2 x LANES`` (four with 2 lanes), split by
channel parity, with the lanes between them. Data enters at the west and the
outputs leave at the east.

.. list-table::
   :header-rows: 1

   * - region (from the core's west edge)
     - contents
   * - west strip
     - input register, configuration decode, even-parity write buffer
   * - west column
     - even banks, view groups 0 to 3 from north to south
   * - centre band
     - offset generator, geometry registers, arbiter, crossbar multiplexers,
       lanes
   * - east column
     - odd banks, view groups 0 to 3 from north to south
   * - east strip
     - odd-parity write buffer, output queues, output ports

SRAMs are never rotated, because their supply pins are vertical Metal4 stripes
that the Metal5 straps cross. In each column the banks form facing pairs (groups 0 and 1, and groups 2
and 3): the northern SRAM of a pair is placed R0 (pins down) and the southern
one MX (pins up), so both face a shared channel that holds their capture
registers, address and data drivers. The pairs stand back to back with a
10 um gap.

The channels are 150 um high (170 um up to release 1.3). On the layouts of
release 1.3 the channels held 11% to 13% of cell area, the three rows of
capture registers on each side and little else, while the zones around the
columns were placed at 65% to 68%. The columns are centred vertically and
leave 373.30 um of core above and below them. Each strip is 158.40 um wide
(170 um in release 1.3): the strips and the centre band lose the core's 72.48
um of width in proportion, so that each keeps the placed density that it had
in release 1.3, and the band is 686.72 um wide between the columns.

Every input-interface port (``s_axis_*`` with ``s_axis_tready``, ``clk``,
``rst_n``, ``scan_en``, ``scan_in``) is placed on the west edge, and every
output-interface port (``m_axis_*`` with ``m_axis_tready``, ``scan_out``) on
the east edge. Signals use Metal1 to Metal5. The power grid has Metal1 rails,
Metal5 horizontal straps over the whole core and TopMetal1 vertical straps,
which carry the block's supply pins. TopMetal2 belongs to the chip and is
never used.

.. figure:: images/layout_units.png
   :width: 600
   :alt: routed layout with each unit in its own colour

   Routed layout coloured by unit, drawn by ``make picture-units`` from the
   routed layout of release 1.4 (run ``release_1_4``).

Registers, clock gates and SRAMs are coloured by their instance names. A gate
takes the unit of the registers that it feeds when they belong to one unit,
and otherwise the unit of the registers that feed it. Gates that drive SRAM pins
belong to the writer when only writer registers feed them and to the arbiter
otherwise, and gates between the capture registers and a lane's held words
belong to the crossbar.

The table above gives the intended regions, but the placer has no region for
a unit. In the layout of release 1.4 the writer and its write buffers fill
the southern two thirds of the core across its whole width and the band
between the columns. The lanes lie in the north, lane 0 in the middle of the
band and lane 1 to the east of it and over the east column, with the arbiter
and the crossbar below them beside the northern SRAM pair. The geometry
registers and the offset generator sit in the north-west corner. The
channels between facing SRAMs hold the capture registers and tie cells of
both SRAMs and some writer gates. The layout of release 1.0 had the writer in
the northern half and the lanes in the southern one.

Spare cells
-----------

Both macros carry spare cells, so that a logic fix after the base layers are
made needs new metal masks only. Spares stand in clusters of 21 cells, each
holding the cells that the usual fixes need: two each of NAND2, NOR2 and
INV, one each of AND2, OR2, XOR2, MUX2 and AOI21, an 8x buffer, two delay
cells (``sg13g2_dlygate4sd3_1``) for the hold repair that a rewired path near
the SRAM pins or through a spare flop can need, a clock gate of the design's
kind (``sg13g2_slgcp_1``) and a scan flop with reset
(``sg13g2_sdfrbpq_1``). Four tie-low cells and one tie-high cell hold every
input, at most eight inputs each, as the library's fanout limit asks. The
cluster is 286.7 um2, and its cells stand in three abutting rows.

There is one cluster per 200 x 200 um of free rows, the rows outside the
SRAM columns and their halos, so 73 clusters in ``rebinner`` and 89 in
``rebinner3``. The clusters are placed after the first global placement. Each
50 um tile of the core whose centre can take a cluster is a candidate, and
the candidates are taken along a space-filling (Hilbert) curve at equal steps
of the placed cell area in their tiles, so that the clusters spread over the
whole core and stand closer where the logic is denser. None stands over an SRAM, in
its halo or in a channel, where the capture registers stand. The cells are
then fixed.

The combinational spares and their tie nets are dont_touch, and their outputs
are left open. A spare flop is not: its clock pin is on the core clock, so
the tree builder gives it a branch like every other sink, its shift enable
is on ``scan_en``, and the chains are stitched after the spares are made, so
that each spare flop stands on the chain of its place. Its D input is tied
low and its reset high. A spare flop with a tied clock would be an unclocked
register, and one kept off the chains would leave a later fix that takes it
outside full scan. ``make spare-list`` lists every spare of the routed
layout with its cell, place, orientation and tie nets, and each spare flop's
chain and position, for the hand-off.

The floorplan check holds each cluster on the placed layout: every member
present, fixed and clear of the SRAMs and channels, every combinational
input on its cluster's tie cells and every output open, and every spare
flop clocked and on a chain. ``make check-floorplan-selftest`` cuts one
spare input from its tie cell and must see the check fail.

Placement timing
----------------

Placed timing has no clock tree, so it would miss the bank clock plan: the
capture registers' lead of 0.5 ns, which stage 5 gains, and the SRAM clocks'
lead of about 1.1 ns (0.97 to 1.20 ns on the routed banks of release 1.3),
which stage 3 gives up and stage 4 gains. Placement therefore times the
functional mode with those leads set as clock latencies on the capture
registers' and SRAMs' clock pins (``flow/planned_latency.tcl``), repairs
setup, legalizes, and takes the latencies away again before the clock tree
is built, which builds the plan itself. The repair keeps the netlist's logic
(no pin swap and no gate cloning), so that no register copy gains loads and
every copy still merges back into its register for the equivalence check.
Shift enable is held low during this repair, as the functional mode holds
it, because its paths into the leading capture registers miss by about 0.4
ns there and would stop the repair short on every stage. The placement step
of the flow reads the platform's nominal wire values, so the repair reads the
project's slow-corner values again first.

Without this repair ``rebinner3`` read -2.852 ns at placement on its new
outline (-3.560 ns on the outline of release 1.3). The register copies of
the write buffers' head flags, whose data input is one unbuffered net until
repair, were only part of it: the writer's pop and head logic ran long wires
through weak gates, and nothing repaired setup before the tree. The placed
stage slack (``make stage-slack``) and the slack gate apply the same
latencies, and ``make stage-compare`` sets the placed figures beside the
routed ones, stage by stage.

Derivative rebinner3
--------------------

``rebinner3`` is the same RTL with three lanes. Its top module
(``rtl/rebinner3.v``) has the ports of ``rebinner`` at ``LANES = 3``, three
output streams among them, and holds one instance ``u_core`` of ``rebinner``
with that parameter, so the two macros can stand in one chip library. Every
name of the interface specification holds, with ``u_core.`` in front of the
register names, and the units of the third lane (``u_lane_2`` and banks 8 to
11) one level further down in ``u_core.lane_2``. The clock, modes, port
budgets, layers and drop limit are those of ``rebinner``.

Outline
~~~~~~~

The outline of release 1.4 is solved from the synthesis of release 1.3 as
for ``rebinner``: 105,947 cells of 1,995,105 um2 (tie cells aside) and twelve
SRAMs of 1,801,229 um2, with 89 spare clusters of 25,514 um2. The core is
554 rows of 3.78 um by 6,152 sites of 0.48 um, at 61.80% starting
utilization, and the die is 1.4:1 with margins of 25 um or more. The outline
of releases 1.2 and 1.3, fixed from the first three-lane synthesis of
134,716 cells, was a die of 3072.60 x 2194.72 um and started at 58.6% with
the RTL of release 1.3.

.. list-table::
   :header-rows: 1

   * - outline
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 3003.840, 2145.600
     - 3003.840 x 2145.600 (6,445,039 um2, within 7,000,000)
   * - core
     - 25.44, 26.46
     - 2978.40, 2120.58
     - 2952.96 x 2094.12 (6,183,853 um2)

Starting utilization is counted, for both macros, on the synthesized netlist
that the floorplan reads, before the scan flops are swapped in, with the
spare cells that placement adds. With the scan flops counted at their own
size it is higher. The floorplan check holds the starting utilization
between 61.5% and 62.5%, and fails on the outlines of release 1.3.

.. list-table:: Utilization from the floorplan check, run ``release_1_4``
   :header-rows: 1

   * - macro
     - as placement starts, spares counted
     - with the scan flops
     - placed
   * - ``rebinner``
     - 61.77%
     - 68.2%
     - 71.6%
   * - ``rebinner3``
     - 61.80%
     - 67.2%
     - 70.8%

Floorplan
~~~~~~~~~

The SRAMs stand in two columns of six, even banks west and odd banks east,
in three facing pairs each, as in ``rebinner`` (view groups 0 to 5 from north
to south, channels of 150 um, pairs 10 um apart). The columns are centred
vertically and leave 238.04 um of core above and below them. The west column
starts 205.44 um inside the core and the east column ends 365.44 um inside
it. The centre band between the columns' halos keeps its release 1.3 width
(792.96 um against 792.48), because its units already filled it to about the
placer's density there. The 69.12 um of width that the core lost came out of
the two strips in the proportion of their release 1.3 widths (230 and 410
um), so that the write buffers' boxes shrank and the 180 um band east of the
east strip kept its width for the output queues.

The write buffers are 41% of the cell area, so each parity's buffers stand
around the column that they feed: a strip beside it and the bands above and
below it. These boxes follow from the strips and the bands, at 59% and 55% of
their units' synthesized area. The north box is sized for 60% of its units'
synthesized area, across the band's width from the core's north edge, so it
ends 137 um below the columns' top instead of 237 um, and the lanes have the
band from there down. A cell takes the unit that ``scripts/units.py --split``
gives it on the synthesized netlist: registers and clock gates by name, gates
by the registers that they feed and the registers that feed them.

.. list-table:: Regions of rebinner3 (um)
   :header-rows: 1

   * - region
     - units
     - synthesized area (um2)
     - boxes (x0, y0, x1, y1)
     - box area (um2)
   * - west
     - even write buffers, input stream
     - 426,431
     - 50.40, 26.46, 220.88, 2120.58; 220.88, 1892.54, 1025.36, 2120.58;
       220.88, 26.46, 1025.36, 254.50
     - 723,913
   * - east
     - odd write buffers
     - 407,093
     - 2622.80, 26.46, 2798.40, 2120.58; 1818.32, 1892.54, 2622.80, 2120.58;
       1818.32, 26.46, 2622.80, 254.50
     - 734,635
   * - north
     - geometry registers, offset generator
     - 178,392
     - 1025.36, 1745.70, 1818.32, 2120.58
     - 297,265

The synthesized areas are those of release 1.3. The geometry registers and
the offset generator need no place beside the channels, since the knot
tables are written once a band and the generator sends each lane one offset a
ray, so they take the north end of the centre band (x 1025.36 to 1818.32).
The rest of the band takes the lanes (about 195,000 um2 each without their
output queues), the writer's control (63,675), the crossbar (46,927) and the
arbiter (7,717), which place freely. Strips for the crossbar's slot
multiplexers along the band's edges and other regions were tried and dropped,
because each raised the global route overflow (run record
``power_recovery``). The east band
(x 2798.40 to 2978.40) and the bands of 25 um along the west and east core
edges are left for the output queues and the port buffers. The capture
registers stand in the channels beside their SRAM pins, as in ``rebinner``,
and take ``sg13g2_sdfrbpq_2`` (``CAPTURE_REGISTER_CELL``), because they drive
the crossbar's longer wires.

The placer keeps the cells of a region inside its boxes and every other cell
out of them, so the regions hold only the two global placements and are taken
away after them. Repair, the clock tree and the register copies then place
freely. The floorplan check requires that each region holds at least 90% of
its units' cell area on the placed layout. The output queues were first given
a region in the east strip, by their pins. That region took stage 7's last
multiply with them and cost stage 7 2 ns at placement, so the queues place
freely (run record ``floorplan_3_lanes``).

.. figure:: images/layout_units_rebinner3.png
   :width: 600
   :alt: routed layout of rebinner3 with each unit in its own colour

   Routed layout of ``rebinner3`` coloured by unit, drawn by
   ``make picture-units MACRO=rebinner3`` from the layout of release 1.4
   (run ``release_1_4``).

The write buffers fill their regions around both columns. The offset
generator and the geometry registers fill the north end of the centre band,
and the lanes spread below them from the top channel to the core's southern
edge, lane 0 at the middle channel's height, lane 1 in the east half and
lane 2 in the south-west, with the arbiter and the crossbar across the band
at the height of banks 6 to 9. The output queues took the east band by their pins and the south
end of the centre band.

Clocking
~~~~~~~~

The clock plan of ``rebinner`` holds with twelve bank branches
(``bank_clock_0`` to ``bank_clock_11``), the same 0.5 ns lead of the capture
registers and the same tree spread of 0.6 ns, and ``scripts/clock_skew.tcl``
checks every bank against it.

.. list-table:: Routed clock arrivals of rebinner3 at the slow corner, ns
   :header-rows: 1

   * - sinks
     - release 1.2
     - release 1.3
     - release 1.4
   * - flops, mean arrival and spread
     - 3.113, 0.463
     - 2.699, 0.247
     - 2.671, 0.361
   * - capture registers, lead over the flops' mean, twelve banks
     - 0.436 to 0.633
     - 0.415 to 0.622
     - 0.337 to 0.573
   * - SRAM clocks, lead over the flops' mean, twelve banks
     - 1.090 to 1.283
     - 0.970 to 1.198
     - 0.923 to 1.130

The mean arrival of release 1.3 is 0.41 ns earlier than release 1.2's, and
its spread about half; the cause was not analysed. Release 1.4's figures come
from run ``release_1_4``, on the smaller outline with the spare flops among
the sinks. Repair after routing holds the outputs to
the hand-off models' budget, which counts an output from the earliest clock
sink, the leading SRAM clocks, rather than from the flops' mean.

Sustained rate
~~~~~~~~~~~~~~

The ``workload`` run measures ``rebinner3`` as it measures ``rebinner``.
Inside each band it delivers one parallel view per 64.00 cycles, and it holds
no input beat in the whole run. Across the band change the span holds the
23,040 data beats of 360 fan views and the 39 beats of the next band's
configuration packet, which the input sends in the same stream. The figure
leaves out the 39 cycles that take those beats, so it is 23,040 / 360 = 64.00
cycles per view, and the goal of at most 64 is met exactly at the input's
rate. Counted with them the span gives 64.11, as the cycle model does.

Power and crossbar
~~~~~~~~~~~~~~~~~~

From release 1.3 ``rebinner3`` is held to the targets below, each measured on
a routed layout, by the sign-off or by the project's scripts. The outline, the
function and the workload stay as in release 1.2, so the power before and
after comes from the same activity. A target that is missed stays open in
``signoff/pending`` under a project key, with its best figure and cause.

.. list-table:: Targets of rebinner3 from release 1.3
   :header-rows: 1

   * - item
     - target
     - measured by
   * - workload power (``power_mw``)
     - at most 205 mW
     - the sign-off's power check
   * - global route overflow
     - 0 tracks before detailed routing
     - the router's congestion report
   * - capture register nets to their first loads, placed
     - longest at most 1,900 um, mean at most 1,241 um
     - ``make crossbar-wires``
   * - wire from the capture and select registers through the crossbar to
       each lane's stage 5
     - reported, placed and routed
     - ``make crossbar-stage5``
   * - every other target of this specification and every locked goal
     - met, at both lane counts
     - the sign-off
   * - outline
     - the die of release 1.2, 3072.60 x 2194.72 um
     - the sign-off's ``die_area_um2``
   * - ``rebinner``, moved by the shared RTL
     - its own targets and locked goals, at most 183.0 mW
     - the sign-off

``make power-breakdown`` splits the power of a routed layout by unit and by
class, on the activity and parasitics of the sign-off run in
``build/signoff``, and fails when its total differs from that run's
``power_mw`` by more than 1%. It also gives the share of registers behind a
clock gate and each gate's enabled share of the workload's cycles. The
classes are the registers' clock pins (their internal power with every other
pin held still), the rest of the registers' internal and leakage power, the
other cells' internal and leakage power, the nets (each driver's switching
power), the SRAMs, and the clock buffers and gates with their nets. A cell
takes its unit as in the unit picture, with the lanes split by stage, and a
clock buffer or inverter belongs to the clock tree.

Outline recovery
~~~~~~~~~~~~~~~~

From release 1.4 both macros are held to the targets below, besides every
target of this specification and every locked goal, each measured on the
routed layouts by the sign-off or the project's scripts. Function, ports,
pin edges and workload stay as in release 1.3, so the power before and after
comes from the same activity.

.. list-table:: Targets of release 1.4
   :header-rows: 1

   * - item
     - target
     - measured by
   * - starting utilization, spares counted
     - 61.5% to 62.5%, die 1.4:1
     - the floorplan check
   * - workload power (``power_mw``)
     - at most 131.4 mW (``rebinner``) and 165.9 mW (``rebinner3``), 2%
       above release 1.3's
     - the sign-off's power check, with ``make power-breakdown``
   * - placed setup slack with the planned latencies
     - within about 0.4 ns of routed on every stage, and 0 or more
     - ``make stage-compare``
   * - spare cells
     - about one cluster per 200 x 200 um of cell area, each cluster as
       listed under Spare cells
     - the floorplan check and ``make spare-list``
   * - ``rebinner3``'s global route overflow and longest capture net
     - as in release 1.3: none, and at most 1,900 um
     - the router's congestion report and ``make crossbar-wires``

Configuration unit select (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lets the chip's scan memory carry the configuration of several
units on one stream. Configuration beats carry a unit select in bits 63:56,
and ``rebinner3`` takes only select 0x00 (interface specification, Input
stream). The change came after the base layers of ``rebinner3`` were made, so
it is a metal-only change on the routed layout of release 1.4, made by
script through the spare cells. ``rebinner`` stays as released in 1.4, and
release 1.4's RTL, tests, bench and flow are unchanged, so that ``make``
rebuilds its routed ``rebinner3`` (final DEF sha256 ``4d19e9cd...f62e4e``).
The change is kept as patches in ``eco/eco1/`` that ``make eco1-source``
applies to a copy in ``build/rebinner3_eco1/src/``, and it has its own
sign-off configuration, ``rebinner3_eco1``, with the limits of ``rebinner3``.

In the RTL the select qualifies the geometry registers' write only:
``config_write`` becomes ``config_take`` and a zero select. The input
stage's own take of the beat, which frees the front register, fills or
empties the skid entry and drives ``s_axis_tready``, keeps the unqualified
``config_take``. In release 1.4 one net serves both, and gating all its loads
would leave a foreign beat in the front register for good. Acceptance is
therefore unchanged, and a foreign beat stalls the stream in the same window
as the block's own configuration beats.

In the routed netlist of release 1.4 the geometry decoders read the
complement of ``config_take`` (net ``_017065_``, an inverter after the AND3
that forms the take). Two of its loads belong to the decoders, the NOR2 of
the scalar addresses and a repair inverter that feeds every other decode
gate, and its third load is the input stage's take. ``flow/eco1_connect.tcl``
finds that net by query: it is the only net that both the 39 write gates'
enables and the input stage's three control registers read, with loads that
reach only the enables. It checks that the net is the complement of an AND,
finds the eight select flops of the front register, and maps the new term
onto spares of the clusters nearest them and the decoders:

.. list-table:: Spares taken by ECO 1 (run ``eco1``)
   :header-rows: 1

   * - spare
     - function
     - distance to the logic served
   * - ``spare_31_nor2_0``, ``spare_31_nor2_1``
     - zero detect of bits 57:56 and 59:58
     - 152 and 144 um from the select flops' centre
   * - ``spare_32_nor2_0``, ``spare_32_nor2_1``
     - zero detect of bits 61:60 and 63:62
     - 297 and 305 um
   * - ``spare_31_and2``, ``spare_32_and2``
     - zero of bits 59:56 and 63:60
     - 148 and 301 um
   * - ``spare_32_nand2_0``
     - select not zero
     - 303 um
   * - ``spare_32_buffer`` (8x)
     - drives the 1,476 um wire to the decoders
     - 288 um
   * - ``spare_46_or2``
     - complement of ``config_take`` or select not zero, to the decoders
     - 49 um from the decoders' two gates

Only the decoders' two load pins move onto the OR gate's output
(``eco1_write_selected_n``), and the input stage keeps ``_017065_``. No cell is
added, removed, moved or resized, fill included. The 24 touched nets are the
eight select nets, ``_017065_``, the nine new nets and the six tie nets
that the taken inputs left, and each loses its wiring. Because the detailed
router moves neighbouring wires and clock trunks whatever they are marked,
``flow/eco1_route.tcl`` routes them in a scratch session from the DEF in
which every other net is held as special wiring, shape for shape, and
``scripts/splice_nets.py`` splices their new wiring into the layout. The
router ended with no violation and 5,872 um of wire on the touched nets. The
old and new wiring of those nets runs on Metal1 to Metal5 and Via1 to Via4,
so the sign-off's frozen layers are TopVia1 and TopMetal1, with the cells,
their places, the clock tree, ports, pins and outline.

The new paths end at the geometry write gates' enables, whose clock is the
core clock, so they are timed like every other path of the block. On the
extracted layout the worst setup through a touched net is +2.134 ns at the
slow corner (through the select's zero detect, the buffered wire and the OR
gate) and +1.310 ns through ``_017065_`` itself, and the worst hold is +0.252
ns at the fast corner (a select flop's existing load). No timing fix was
needed. The block's worst setup and hold stay +0.278 ns and +0.068 ns.

Verification
------------

The self-checking testbench drives the input stream from vectors that the
reference model writes and compares every output beat (data, ``TUSER`` and
``TLAST``) bit for bit with the model. Each run of the bench is one case of
the vectors.

Sustained rate
~~~~~~~~~~~~~~

The ``workload`` run streams three bands of the reference geometry back to
back, each after its configuration packet, with a beat offered in every cycle
and every TREADY high. Band 0 starts from reset with an empty ring, so the
figure is taken over one band period of the bands that follow it. The span
runs from the last beat of parallel view 180 of band 1 to the last beat of
parallel view 180 of band 2 and holds exactly one band change: the
configuration packet, the band switch with its window shifts, and the refill
of the lanes. The cycles in which the block takes a beat of that packet are
the input's own time, at one beat a cycle, and are subtracted. A cycle in
which the block holds any beat back, a configuration beat included, stays in
the count. The rest is divided by the 360 parallel views of a band and printed
to two decimals as ``FIGURE cycles_per_view``, which the sign-off reads as
``bench_cycles_per_view``. The run also prints the span with the packet's
cycles (``workload: N cycles per parallel view over that span with its 39
configuration beats``), the rate inside every band (views 48 to 336) and, for
each lane, the cycles from its last beat of band 1 to its first beat of band
2.

``FIGURE input_cycles_held`` counts the cycles of the whole run, every band
and every packet, in which ``s_axis_tvalid`` is high and ``s_axis_tready``
low, from the end of the first reset. It shows whether the block keeps up
with its input. Both figures are seen to catch a block that falls behind: with
``BENCH_STALL_CYCLES=64`` the bench shuts the input port for 64 cycles at the
first data beat of the last band, and ``make rate-stall MACRO=rebinner3``
runs the goals on that bench, which fail with 64.18 cycles per view and 64
held cycles.

.. list-table:: Cycles per parallel view of ``rebinner``, bench run ``workload`` at commit 018e584
   :header-rows: 1

   * - span
     - cycles per parallel view
   * - views 48 to 336 of band 0
     - 75.50
   * - views 48 to 336 of band 1 and of band 2
     - 77.50
   * - view 180 of band 1 to view 180 of band 2, with the 39 configuration
       beats
     - 76.68
   * - the same span without the configuration beats' cycles (the figure)
     - 76.58

The goal is at most 96. With two lanes the block holds its input back in
12,835 cycles of the run, because the lanes need more than the input's 64
cycles a view. The band change itself costs about 30 cycles a lane: from the
last beat of band 1 to the first beat of band 2 lane 0 waits 33 cycles and
lane 1 waits 28, where views inside band 1 follow each other after 1.5 and 2.0
cycles on average. The band switch waits until both lanes have finished and
then takes 19 cycles for the window shifts, where the cycle model allows 4.
The rest of the difference from band 0 lies inside the bands: every band after
a band change runs at 77.50 cycles per view, and band 0 at 75.50. The cycle
model (``python3 model/cycle_model.py --lanes 2 --bands 3``) gives 75.06 for
both band periods and 75.50 inside band 0 (views 48 to 312).

Lane rate
~~~~~~~~~

In the ``workload`` run the input sets the rate, so a ray that reads a word it
already holds costs nothing that a port shows. The ``full_rate`` run therefore
plays a second case, ``lane_rate``, after its own. It has two bands of 200 fan
views and 400 parallel views (half a fan view a parallel view) with falling
knot tables, so that the lanes rather than the input set the rate and a ray
steps up a view every few rays. The first band has a ratio of 12288 and the
second 6144. The geometry of the first band repeats every pass, so every
block of 48 parallel views must take the same time wherever it lies in the
ring, and the bench fails when two blocks (views 48 to 335) differ by more
than 48 cycles. Their mean must also stay within 10% of the cycle model's
figure for the same blocks, which ``model/make_cases.py`` writes into the case
as ``rate.hex``. The model is optimistic for falling tables: it gives 56.00
cycles per view at three lanes where the RTL takes 59.00 in every block, and
76.50 at two lanes where the RTL takes 77.50. Both read the same words from
the banks, so the gap lies in how the lanes fall into step with each other,
and its cause was not found.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The sign-off draws its mutants from the RTL, so the draw changed with the
RTL of release 1.3. Three mutants of the draws up to release 1.2 survived
every bench run: two on ``rebinner`` and one on ``rebinner3``. None can
change a port from any state reachable after reset, so they are listed here
as equivalent, each with a proof that ``make formal`` runs. The sign-off still
counts them as survivors. The draws of release 1.3 hold two of them again,
the generator's flag on ``rebinner`` and the ready flag on ``rebinner3``. The
writer's select is gone with the shifting entries, and its proof still holds
of the pointer FIFOs' valid bits. One new survivor on ``rebinner3``,
``next_empty`` of lane 2 stuck at 0, made a lane wait for the last view of an
empty window to commit. It is not equivalent: a window wholly before view 0
never commits, and the lane hangs. The ``edges`` case now has such a band,
on which the mutant hangs.
Two more survivors of the draw on ``rebinner3`` (bit 7 of ``view + 1`` stuck
at 0 in ``held_view_next`` of lane 2, and ``stage1_valid`` stuck at 1 as the
enable of ``held_view_next`` in lane 0) changed only which words a ray reads
from the banks, so they are caught by the ``lane_rate`` case instead. The
first one makes the first band's late blocks slower, and the second one
passes a word of the wrong view in its second band.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port sees it
     - proof
   * - ``offset_generator``: the value that ``generator_idle`` loads at
       ``band_start`` stuck at 1
     - lane 0 is never finished while the generator runs, so the band switch
       does not depend on the flag
     - ``make formal``, ``generator_finish``
   * - ``ring_writer``: ``valid[5]`` of write buffer 0 stuck at 1 in the entry
       select of entry 5, ``!(valid[5] && valid[6])``
     - ``valid[6]`` is never high while ``valid[5]`` is low
     - ``make formal``, ``write_buffer_fill``
   * - ``rebinner3``, ``lane_view`` of lane 2: ``reset | band_start | take``
       stuck at 0 in the logic of ``ready_flag``
     - the flag differs only in the cycle after a clear, when the lane does
       not read it
     - ``make formal``, ``ready_flag``

Both proofs run by k-induction from reset (``rst_n`` low in the first three
cycles, or ``reset`` high in the first cycle for the writer alone, and free
after that), with ``scan_en`` low as in the functional mode and each clock
gate modelled as its latch and AND gate. Signals that a proof does not need
(the SRAM outputs, the lane grants, the writer's commit pointer and switch
request, the queue-full and finished outputs of lane 1, and the view-ready
flag of lane 0) are left free, which only adds behaviour. ``make
formal-selftest`` runs a deliberately wrong property of each proof, which must
fail: buffer entries filled from the top, a generator that never reaches
ray 20 of a band, and a ready flag compared at every pop.

``generator_idle`` stuck at 1 after ``band_start``. The flag has one load, the
band switch of ``geometry_regs``, which needs the switch request, the idle
state of the window-shift sequence, no ``band_start``, every lane finished
and ``generator_idle``. The mutant loads 1 at ``band_start`` where the RTL
loads ``!first_active[0]``, and every other load is the same. Its flag
therefore differs from the RTL's only from a ``band_start`` with
``parallel_views`` of 1 or more to the end of the band's first pass, and it is
then high where the RTL's is low. Lane 0 is not finished in that time:

1. At ``band_start`` lane 0 loads ``finished`` low and ``next_valid`` high,
   because its first view is 0 and ``parallel_views`` is at least 1.
2. From then on ``finished`` is the registered idle condition, which needs
   ``next_valid`` low, ``pop_count`` at 0, an empty queue and no ray in the
   issue register or stages 1 and 2.
3. ``next_valid`` falls only when lane 0 takes ray 0 of its last view of the
   band. ``pop_count`` counts the pops of the current view modulo 128, so it
   returns to 0 only once all 128 rays of that view have been popped.
4. Lane 0 has the lowest view of every pass, so it receives every ray that the
   generator sends in the band, and it pops a ray at least one cycle after the
   push. All 128 rays of its last view are popped only after the generator has
   pushed ray 127 of the band's last pass, and at that edge both designs set
   ``generator_idle``.

So whenever every lane is finished, the RTL's flag is high, the mutant's flag
is high as well, and both make the same band switch. Every other register
then follows the same values, and so does every port. ``generator_finish``
proves the claim of step 4, that ``finished`` of lane 0 implies
``generator_idle`` in every reachable state, together with the counting
lemmas of steps 1 to 4 that make it inductive.

``valid[5]`` stuck at 1 in entry 5 of write buffer 0. Entry 5 takes its next
word from the incoming register when ``!(valid[5] && valid[6])`` and from
entry 6 otherwise. The mutant's select is ``!valid[6]``, which differs only
when ``valid[5]`` is low and ``valid[6]`` high. The valid bits of a buffer
are cleared by reset, shift towards entry 0 on a pop, shift away from it with
a 1 into entry 0 on a push, and hold when both or neither happen. Each of
these keeps the valid entries a run from entry 0, so ``valid[6]`` implies
``valid[5]`` and the two selects are equal in every reachable state.
``write_buffer_fill`` proves the run for all 45 neighbouring pairs of each of
the four buffers, with every input of the writer free.

``ready_flag`` stuck without its clear in lane 2 of ``rebinner3``. The flag
is loaded with ``next_computed & (next_empty | high_committed)`` and cleared
at reset, ``band_start`` and the take of ray 0 into stage 1. Its only reader
is the pop of lane 2, ``advance & !queue_empty & (pop_count != 0 |
view_ready)``. The mutant makes the same load at every edge and never clears.
After reset the lane's queue is empty, so nothing is popped. At
``band_start`` the lane is finished and idle, so ``next_valid`` and
``next_computed`` are low and the mutant loads 0 as well. After a take the
issue register held ray 0, so ``pop_count`` is 1 and stays above 0 for the
next 127 pops, and the flag is not read. ``ready_flag`` proves, on the whole
of ``rebinner3`` with ``rst_n`` free after the first three cycles, that the
flag equals the value that the mutant would load in every cycle in which a
pop reads it. The claim is made inductive by about 25 lemmas of the same kind
as those of ``generator_finish``, each proved and none assumed: the queue
count and ``pop_count`` add up to the generator's ray, a finished lane is
idle, and the issue register holds ray 0 only with ``pop_count`` at 1. The
lane grants, the writer's commit pointer and switch request, the band
register behind ``parallel_views``, the queue-full and finished outputs of
lanes 0 and 1, and the two window terms of the flag are left free, which only
adds behaviour.

Lane clock gates
~~~~~~~~~~~~~~~~

The gates of the table in Clocking and test came after release 1.2 (commit
f90d07e). ``make formal`` proves that ``output_queue``, ``ray_queue``,
``lane_view`` and ``lane`` keep the ports of their release 1.2 versions, which
``formal/release_1_2`` holds unchanged and the scripts rename. Each proof
places the two versions side by side on the same inputs with ``scan_en`` low,
powers both up in the same state, resets them in the first cycle and leaves
every input free after that. It asserts that every port and every register of
the two versions are equal, which makes the claim inductive, and proves it by
k-induction at depth 4 (two clock cycles), one step for each half period and
each gate modelled as its latch and AND gate.

``lane_view`` has lost its ``front_clk`` input, so its release 1.2 version
takes that clock from a model of the lane's front gate, enabled by ``advance |
reset`` as in ``lane``. In the proof of ``lane`` the gated copy's logic reads
the release copy's registers, so the two copies share their multipliers. Its
own registers are still asserted equal to the release copy's in every step,
so the first load that differs fails the proof. With two separate copies the
solver had not decided the first clock edge after 30 minutes. ``lane_view``
and ``lane`` are proved at the parameters of lane 0 of ``rebinner`` and of
lane 2 of ``rebinner3``.

.. list-table::
   :header-rows: 1

   * - proof
     - module
     - wrong copy of ``make formal-selftest``, which must fail
   * - ``output_queue_gates``
     - ``output_queue``
     - ``delayed``: the gated queue sees TREADY one cycle late
   * - ``ray_queue_gates``
     - ``ray_queue``
     - ``changed``: bit 0 of ``push_offset`` inverted for the gated queue
   * - ``lane_view_gates``
     - ``lane_view``
     - ``changed``: bit 0 of ``start`` inverted for the gated copy
   * - ``lane_gates``
     - ``lane``
     - ``changed``: bit 0 of ``start`` inverted for the gated copy
   * - ``writer_release``
     - ``ring_writer``
     - ``high_mark``: the release copy with ``WRITE_HIGH`` one lower

Write buffers against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``writer_release`` proves that the writer with pointer FIFOs keeps the ports
of its release 1.2 version, which shifted its entries, from reset, with
``scan_en`` low and every other input free. Besides the ports it asserts that
the registers outside the write buffers are equal, that a bank offers a head
only while the head is valid, and that each valid entry of the release copy
equals the head register or the ring entry that lies that many places after
the read pointer, with the write pointer one place past the last. With
``WRITE_DEPTH = 46`` the induction had not finished, so both writers are
proved with 6 entries and the marks at 4 and 2, at two lanes (task
``proof``) and at three (``three_lanes``), by k-induction at depth 3, after a
reset of two cycles. After one cycle ``incoming_address`` still holds the
view row from before the reset, which is free and differs between the two
copies while no write port is offered. The
depth of 46 is not proved: the pointer arithmetic is the same at every depth
that the parameters allow, and the bench runs the full depth at both lane
counts. Each of the two proofs takes about ten minutes on one core.

The equivalence of ``rebinner``'s netlist with release 1.0's
(``make equiv-release``) ended with this RTL. What holds the function in its
place is the bench at both lane counts with its coverage and mutants, the
sign-off's equivalence of each netlist with the RTL, and the proofs of this
section and the one before, each against the release 1.2 version of its
module.

Foreign beats (ECO 1)
~~~~~~~~~~~~~~~~~~~~~

ECO 1's bench is the locked bench with its case folder moved to the copy's
cases (``build/rebinner3_eco1/src/tests/cases_3_lanes``), which the copy's
case generator writes. The test names are fixed, so the foreign beats stand in
existing cases. ``workload`` and ``band_rate`` have none, because their rate
figures keep their cases. Each foreign beat carries the address of a live
register and a value unlike the band's own, so that a write that should not
happen changes the outputs. Each was checked in the model on its own: with
its select cleared, the outputs differ. The lanes' expected outputs are those
of release 1.4, and only the input stream, the beat counts and the release
indices change.

.. list-table:: Foreign beats of the cases of ECO 1
   :header-rows: 1

   * - case
     - address
     - select
     - place in the stream
   * - ``full_rate``
     - 0x05
     - 0x01
     - in the configuration packet
   * - ``tready_drop``
     - 0x28
     - 0x02
     - in the configuration packet
   * - ``high_water``
     - 0x05, 0x03
     - 0x04, 0x08
     - among band 0's data (view 10), and in band 1's packet
   * - ``remainders``
     - 0x04, 0x3C
     - 0x10, 0x20
     - among band 0's data (view 6), and in the packet before band 6
   * - ``two_bands``
     - 0x02, 0x31, 0x04
     - 0x40, 0x80, 0xFF
     - in band B's packet, among band C's data (view 20) and band D's (view 5)
   * - ``edges``
     - 0x02, 0x3F
     - 0x01, 0x02
     - among the data of band 6 (between one-beat views) and band 9
   * - ``parity``
     - 0x04, 0x24
     - 0x08, 0x40
     - between views 0 and 1 of band 0, and in band 2's packet
   * - ``out_of_step``
     - 0x03
     - 0x80
     - in the configuration packet
   * - ``ring_limit``
     - 0x40
     - 0x10
     - in the configuration packet
   * - ``reset_before``, ``reset``
     - 0x02, 0x05
     - 0x20, 0xFF
     - in the configuration packets
   * - ``lane_rate``
     - 0x03
     - 0x10
     - in band 1's packet, after the blocks that the rate check measures

Foreign writes to addresses 0x00 and 0x01 are not exercised. The bench takes
each band's view counts from every configuration beat to those two
addresses, whatever its select, so a foreign beat there would misplace its
band ends and fail the correct RTL. Foreign beats to unused addresses, beats
with bits 127:64 set, foreign beats in ``workload`` and ``band_rate``, and
whether a foreign beat in a packet was held before a band switch (the bench
does not measure the hold) are not exercised either.

``make eco1-bad-input`` runs the same bench and cases on release 1.4's RTL.
It passes only if ten runs fail on a lane's data and ``workload`` and
``band_rate`` pass (run record ``eco1``).

``formal/select_input`` (``make formal``) holds the patched input stage
against release 1.4's ``stream_in`` by k-induction, on every output in every
cycle after reset. Task ``proof`` shows them equal whenever the select of an
offered beat is zero. Task ``any_select`` lets the select take any value and
shows every output equal but ``config_write``, which equals release 1.4's
write with a zero select, so a foreign beat is taken exactly as before and
writes nothing. Two wrong copies must fail: ``foreign`` drops the zero-select
assumption of ``proof`` and fails at the ``config_write`` assertion, and
``gated_take`` lets the select gate the take of the beat as well, which
leaves a foreign beat in the front register.
