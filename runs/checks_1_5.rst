Routing gate and reset check on release 1.5
===========================================

Two of the project's own checks judged less than the requirements ask. The
routing gate read only the first detailed route, and the four-state reset
check held ``rst_n`` low for two cycles instead of the specification's
minimum of one. Both were mended at commit 616fa23 and run on release 1.5's
layouts, rebuilt in a clean clone of that commit with an empty ``build/``
(run ``checks_1_5``). ``make check`` built both base layouts there at 8
threads and ran their routing gates, and ECO 1 was then made at 4 threads.
The RTL, constraints and layout scripts are those of release 1.5, and the
final DEFs of the clone are byte-equal to release 1.5's (``rebinner``
1e20e6fe..., base ``rebinner3`` 4d19e9cd..., ``rebinner3_eco1``
69ca9ace...).

Routing gate
------------

``make route-gate`` gave ``scripts/route_gate.py`` the metrics of the first
detailed route (``5_2_route.json``). The post-route repair (``flow/eco.tcl``)
routes the whole design again whenever setup or hold misses its margin, and
writes that route's violations to ``5_eco_drc.rpt``, which no target read.
On ``rebinner3`` the repair acts (setup 0.039 ns and hold -0.023 ns before
it, against margins of 0.200 and 0), so its final database and views come
from the second route. ECO 1's layout holds that wiring plus the wiring of
its own scratch route.

The gate now takes each detailed route that the final database holds, reads
its count from the route's DRC report (records of three lines, anything else
fails) and holds it to the router's own count in the metrics or the log. It
reads the repair's log to see whether the repair routed again, and fails
when the log says neither outcome. In the clone:

.. list-table::
   :header-rows: 1

   * - layout
     - first detailed route
     - post-route repair's route
     - ECO 1's scratch route
   * - ``rebinner``
     - 0 (1,151 at iteration 0)
     - not routed (setup +0.301 ns, hold +0.056 ns)
     -
   * - ``rebinner3``
     - 0 (2,280 at iteration 0)
     - 0 (27 at iteration 0)
     -
   * - ``rebinner3_eco1``
     - 0 (release 1.4's)
     - 0 (release 1.4's)
     - 0

Every layout passed with 0 violations in the delivered routing, and with
routed slack of +0.301/+0.056 ns (``rebinner``), +0.270/+0.068 ns
(``rebinner3``) and +0.277/+0.068 ns (``rebinner3_eco1``), setup/hold. The
figures of release 1.5 stand.

``make route-gate-selftest`` (in ``make check``) runs the gate on small
written inputs. It fails on a repair route whose report and log show one
violation, which the previous gate passed::

    repair_violation       fails  route gate: FAIL router DRC violations of the delivered routing 1, not listed as router_drc

and on a missing, stale, cut or unparsed repair report, a repair log without
either outcome, and a violation in the first or a later route. It passes on
a clean repaired layout, on a repair that did not route, and on a violation
listed as ``router_drc``.

Reset check
-----------

At one cycle of ``rst_n`` low from an unknown state, the routed netlist of
``rebinner`` showed ``m_axis_tlast`` unknown on both lanes in the first cycle
after the release, with ``m_axis_tvalid`` low::

    cycle 0 after reset: m_axis_tlast = xx
    FATAL: RESET FAIL 1 unknown values after a reset of 1 cycles

The port register closes ``m_axis_tvalid`` at the first edge that samples
``rst_n`` low, while the local reset clears the output queue's head, which
drives ``m_axis_tlast``, two edges later. From an unknown state that head is
unknown until then. The interface specification's Ports table defines
``m_axis_tlast`` as valid only with ``m_axis_tvalid`` and lets it stay high
in those two cycles, so the RTL is unchanged. The check now watches a lane's
``m_axis_tlast`` as that row defines it: the bit may be unknown only before
the second edge after the first that samples ``rst_n`` low, and only while
the lane's ``m_axis_tvalid`` is 0. Such bits are counted and printed. Every
other unknown value fails, as before.

.. list-table::
   :header-rows: 1

   * - netlist
     - reset
     - result
   * - ``rebinner`` routed
     - 2 cycles
     - pass, no lane-cycle counted
   * - ``rebinner`` routed, watch as before
     - 1 cycle
     - fail, ``m_axis_tlast`` unknown on both lanes in cycle 0
   * - ``rebinner`` routed
     - 1 cycle
     - pass, 2 lane-cycles of ``m_axis_tlast`` unknown under TVALID low
   * - ``rebinner3`` routed
     - 1 cycle
     - pass, 3 lane-cycles
   * - ``rebinner3_eco1`` routed
     - 1 cycle
     - pass, 3 lane-cycles

In every pass ``s_axis_tready`` and each ``m_axis_tvalid`` were known from
the first cycle after the release and each ``m_axis_tlast`` from the second,
for 200 cycles. The first two rows come from the working build of the same
layouts, whose final DEFs are byte-equal to the clone's, and the last three
from the clone.

Three small netlists in ``make checks-selftest`` hold the qualified watch. A
TLAST that is cleared two edges after reset passes with one counted
lane-cycle, one that is unknown while its TVALID is high fails, and one that
stays unknown fails in cycle 1.

Not run
-------

The sign-off command was not run again, as no layout, view or RTL changed.
The reset check starts from an unknown state in four states only. A start
from random known values, in which ``m_axis_tlast`` can read high in the
first cycle, was not run.
