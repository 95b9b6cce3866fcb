Hand-off views of rebinner3
===========================

``make views MACRO=rebinner3`` wrote the views of layout ``route-r3-c``
(commit ae335c3) into ``build/rebinner3/views/``, and
``make views-readback MACRO=rebinner3`` read each back at both corners in the
router and in the timing tool without an error. The timing models give the
outline's area, 6,743,496.672 um2, as the abstract does. The abstract and
both models are committed under ``views/`` and listed under ``[[rebuilt]]``
in ``signoff/rebinner3.toml``.

.. list-table:: Abstract
   :header-rows: 1

   * - item
     - value
   * - outline, origin
     - 3072.6 x 2194.72 um, ``ORIGIN 0 0``, ``CLASS BLOCK``
   * - signal pins
     - 425, every one on Metal3 at the edge, 151 on the west edge and 274 on
       the east edge
   * - antenna areas
     - gate area on 153 pins, diffusion area on 283
   * - supplies
     - ``VDD`` and ``VSS`` on TopMetal1; nothing on TopMetal2

Port budgets
------------

``scripts/check_views.py`` reads each model at a transition of 0.1 ns at the
clock and the inputs and at the constraints' load of 0.020 pF. The time that
a path spends inside the macro is counted from the mean clock arrival at its
registers, as the port budgets are. Every port is within its budget; the
tightest of each group at the slow corner:

.. list-table:: Slow model (1.08 V, 125 C), clock insertion 1.828 to 3.341 ns
   :header-rows: 1

   * - port
     - inside the macro (ns)
     - outside (ns)
     - left (ns)
   * - ``m_axis_tready[2]``, input
     - 3.996
     - 3.2
     - +0.564
   * - ``rst_n``, input
     - 3.370
     - 3.2
     - +1.190
   * - ``s_axis_tdata[17]``, input
     - 3.106
     - 3.2
     - +1.454
   * - ``s_axis_tvalid``, input
     - 3.276
     - 3.2
     - +1.284
   * - ``scan_in[7]``, input
     - 3.404
     - 3.2
     - +1.156
   * - ``m_axis_tvalid[2]``, output
     - 3.752
     - 3.6
     - +0.408
   * - ``s_axis_tready``, output
     - 3.734
     - 3.6
     - +0.426
   * - ``m_axis_tdata[2]``, output
     - 3.517
     - 3.6
     - +0.643
   * - ``scan_out[13]``, output
     - 3.588
     - 3.6
     - +0.572

The fast model's clock insertion is 0.844 to 1.512 ns, and its shortest
clock-to-output is 1.582 ns (``scan_out[6]``), the early figure that the
chip's hold at these outputs rests on. The full output of the check is in
``excerpts/views_rebinner3.txt``.
