Integration notes
=================

The rebinner is delivered as one hard macro, ``rebinner``, for the IHP SG13G2
process. This note gives what the chip needs to place, power, clock and time
it. Ports and their protocol are in the interface specification.

Views
-----

``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rebinner.gds``
   * - abstract
     - ``rebinner.lef``
   * - timing, slow corner (1.08 V, 125 C)
     - ``rebinner_slow_1p08V_125C.lib``
   * - timing, fast corner (1.32 V, -40 C)
     - ``rebinner_fast_1p32V_m40C.lib``
   * - netlist
     - ``rebinner.v``
   * - parasitics, slow and fast
     - ``rebinner_slow.spef``, ``rebinner_fast.spef``
   * - constraints by mode
     - ``rebinner_func.sdc``, ``rebinner_shift.sdc``

Each timing view is written in a session that loads only its own corner, so
the fast view carries the fast clock-to-output delays. The views are written
from the functional constraints without the driving cell on ``clk``, because
the chip drives the clock with its own tree. They hold no on-chip variation
derate, so the chip's own derates apply to their arcs. Their clock tree path
arcs give the insertion delay of the macro's tree, from its earliest to its
latest sink. The timing views model the functional mode, in which
``scan_en`` is held low and has no arc; scan shift is timed on the netlist
with its parasitics and ``rebinner_shift.sdc``. The netlist holds every cell with a signal pin, the antenna
diodes among them, and the parasitics are the sign-off's extraction of the
same layout. ``make views`` fails where a port of the netlist is missing from
the abstract or a timing view, where the abstract has a shape on TopMetal2,
or where the slow view leaves a port outside its budget.

Placement
---------

The macro is a rectangle of 1.4:1. Every input-interface port (``clk``,
``rst_n``, ``s_axis_*``, ``scan_en``, ``scan_in``) lies on its west edge, to
abut the stream buffer, and every output-interface port (``m_axis_*``,
``scan_out``) on its east edge, towards the ramp filter. Signal pins are
Metal3 pins at the edge, and the macro routes signals on Metal1 to Metal5
only. The abstract closes Metal1 to Metal5 and TopMetal1 over the whole
outline, so the chip routes over the macro on TopMetal2 alone.

Every signal pin of the abstract carries its antenna areas: the gate area
behind each input and the diffusion area of each output's driver, with the
partial metal areas of the macro's own wiring. Some inputs (``rst_n``,
``s_axis_tvalid`` and part of ``s_axis_tdata``) also carry the diffusion area
of a diode placed inside the macro. The chip's antenna check and repair can
therefore count the macro's side of each net.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the macro's vertical TopMetal1
straps. The macro draws nothing on TopMetal2, which belongs to the chip. The
chip's TopMetal2 grid runs east to west over the macro with a 10 um ``VDD``
strap and a 10 um ``VSS`` strap in every 200 um, the ``VSS`` strap 100 um
north of the ``VDD`` strap. The macro is fed where these straps cross its
TopMetal1 pins, and its static IR drop is judged from those points, so the
chip's own drop down to TopMetal2 must be budgeted separately.

Clock and reset
---------------

``clk`` is the only clock (``core_clk``, 8.0 ns in ``func``, 40 ns in
``shift``). Port budgets count from the mean arrival of the clock at the
macro's registers: 3.2 ns on every input and 3.6 ns on every output. The
timing views give the insertion delay of the macro's tree.

``rst_n`` is synchronous and active low. One cycle of ``rst_n`` low is
enough. The ports close from the cycle after the first edge that samples
``rst_n`` low and open again in the third cycle after ``rst_n`` rises.

Test
----

``scan_en`` high shifts the 16 scan chains from ``scan_in[i]`` to
``scan_out[i]`` at up to 25 MHz and opens every clock gate. The SRAMs are not
on the chains. Their BIST ports are tied off inside the macro.
