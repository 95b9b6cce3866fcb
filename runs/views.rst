Hand-off views of the routed layout
===================================

``make views`` wrote the hand-off views of the routed layout that run
``signoff_8183ae1`` judged (the scripts and RTL of 8183ae1, the same
``final.def``). The GDS was merged again from that layout's DEF by
``make gds``. Then ``make views-readback`` read every view back at both
corners, in the router and in the timing tool. The lines quoted here are in
``excerpts/views.txt``.

.. list-table::
   :header-rows: 1

   * - step, 4 threads
     - time
   * - sign-off's extraction, three corners (``signoff run --only parasitics``)
     - 4 min 54 s
   * - abstract, netlist, two timing models, copies, check
     - 18 s
   * - read-back, 8 sessions
     - 1 min 38 s
   * - ``make views`` from the routed layout, extraction included
     - 5 min 11 s

Abstract
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline, origin
     - 2694.8 x 1924.88 um, ``ORIGIN 0 0``, ``CLASS BLOCK``
   * - signal pins
     - 339, every one on Metal3 at the edge: 150 inputs and ``s_axis_tready``
       on the west edge, 186 outputs and ``m_axis_tready[1:0]`` on the east edge
   * - supply pins
     - ``VDD`` and ``VSS``, 37 TopMetal1 straps each
   * - obstructions
     - the whole outline on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
   * - antenna areas
     - gate area on all 152 inputs (0.11 to 1.45 um2), diffusion area on all
       187 outputs (0.71 um2) and on 34 inputs with a diode (2.02 um2)

The router's abstract already carries the antenna areas and the partial
metal areas of every signal pin. It gives no ``ORIGIN``, which ``make views``
adds, and its header, which names the tool, gives way to the project's.

Timing models
-------------

The figures are the check's (``scripts/check_views.py``): each table is read
at a transition of 0.1 ns at the clock and the inputs and at the constraints'
load of 0.020 pF beside the pin's own capacitance. The models hold no
on-chip variation derate.

.. list-table::
   :header-rows: 1

   * - figure
     - slow, 1.08 V, 125 C
     - fast, 1.32 V, -40 C
   * - clock insertion, earliest to latest sink (``min``/``max_clock_tree_path``)
     - 2.229 to 2.517 ns
     - 1.002 to 1.135 ns
   * - setup at ``s_axis_tdata``, worst pin ``s_axis_tdata[72]``
     - 0.348 ns
     - -0.095 ns
   * - clock to output at ``m_axis_tdata``, worst pin ``m_axis_tdata[85]``
     - 3.610 ns
     - 1.516 ns
   * - worst setup of any input, ``m_axis_tready[0]``
     - 1.084 ns
     - 0.282 ns
   * - longest clock to output, ``s_axis_tready``
     - 3.999 ns
     - 1.664 ns
   * - largest hold, ``s_axis_tdata[92]``
     - 1.879 ns
     - 0.855 ns

The port budgets count from the registers' clock arrival. The check counts
an input's setup from the latest sink of the tree and an output's delay from
the earliest, so the outside's share and the block's own must fit into the
period less the setup uncertainty (8.0 - 0.24 = 7.76 ns).

.. list-table:: Slow model against the port budgets
   :header-rows: 1

   * - pin
     - inside the block
     - outside
     - left
   * - ``s_axis_tdata[72]``, setup
     - 0.348 + 2.517 = 2.864 ns
     - 3.2 ns
     - +1.696 ns
   * - ``m_axis_tdata[85]``, clock to output
     - 3.610 - 2.229 = 1.382 ns
     - 3.6 ns
     - +2.778 ns
   * - ``m_axis_tready[0]``, setup (worst input)
     - 3.600 ns
     - 3.2 ns
     - +0.960 ns
   * - ``s_axis_tready``, clock to output (worst output)
     - 1.770 ns
     - 3.6 ns
     - +2.390 ns

The same two pins, timed three ways at the slow corner:

.. list-table::
   :header-rows: 1

   * - pin
     - check of the model
     - model in a top, ideal clock, router / timing tool
     - netlist and parasitics, router / timing tool
   * - ``s_axis_tdata[72]``
     - +1.696 ns
     - +2.003 / +1.968 ns
     - +1.700 / +1.700 ns
   * - ``m_axis_tdata[85]``
     - +2.778 ns
     - +2.889 / +2.924 ns
     - +2.747 / +2.899 ns

With an ideal clock both timers put the model's clock pin earlier by its
insertion delay, the earliest sink's for a capture and the latest's for a
launch. That credits a port with the tree's whole spread (0.29 ns), which
the check does not give. The top also derates the clock to output by its
own 5%.

Read-back
---------

Both tools read the abstract, the models, the netlist and the parasitics
without an error. The router reads the abstract as a 2694.800 x 1924.880 um
block with 341 pins and its origin at 0 0. The netlist with its parasitics has no unannotated
driver in either tool at either corner, and gives the sign-off's setup slack
(-0.096 ns, slow corner) and the hold slack of +0.035 ns at the fast corner
in the timing tool (+0.017 ns in the router).

Two faults were found and mended on the way:

- The flow's final netlist (``routed.v``) leaves out the 34 antenna diodes,
  which the layout and the extraction hold, so reading it with the
  parasitics warned of a missing pin on 34 input nets.
  The hand-off netlist is written from the routed database instead, keeping
  every cell with a signal pin. It holds the same cells and connections as
  the sign-off's own netlist of the layout, in another order.
- The timing tool (3.1.0) crashes with a segmentation fault in
  ``report_lib_cell`` on the models' clock tree path arcs. The read-back
  lists the model's pins instead and shows arcs with ``report_dcalc``.

The check fails on a bad view
-----------------------------

``make checks-selftest`` runs the check on a small view of five ports, clean
and with one fault each:

.. code-block:: text

   check-views  passes on views_good        check_views: rebinner has 5 ports in the abstract and in every model, ...
   check-views  fails  on views_top_metal2  FAIL  1 shapes of the abstract lie on TopMetal2 (OBS)
   check-views  fails  on views_lef_port    FAIL  1 ports of the netlist are missing from the abstract (m_axis_tdata[1])
   check-views  fails  on views_lib_port    FAIL  .../views_lib_port.lib lacks 1 of the netlist's ports (m_axis_tdata[1])
   check-views  fails  on views_budget      FAIL  2 inputs exceed their port budget, worst s_axis_tdata[0] by 0.140 ns ...

Rebuilding
----------

Two builds of the abstract, both models and the netlist from the same layout
were equal to the byte, once on the sign-off run's extraction and once on a
fresh one. ``signoff run --only rebuilt`` on a scratch configuration whose
committed views were copies of these passed, and failed where a copy's
abstract had one more line or a model's minimum period differed by 2.5%.
No view of this layout is committed, since the release layout will differ.

Not checked
-----------

The timing models cover the functional mode only: ``scan_en`` has no arc.
The hold requirements at the pins are reported but not held to a budget.
The abstract was read by the router but not used in a chip's routing or
antenna repair, and no whole sign-off was run.
