Unused time of the pipeline stages
==================================

The specification allows at most 2.0 ns unused on the worst routed path of
each ray-pipeline stage. ``scripts/stage_slack.tcl`` used to add the flow's
setup repair margin of 0.3 ns to that limit, so it passed stage 3 on the
layout of 8183ae1 with 2.221 ns unused at the SRAM address pins.

The script now holds every routed stage to 2.0 ns exactly and reads the
sign-off's extraction of the layout (``make routed-stage-slack``). Before the
placed layout's clock tree exists, the banks' clock plan is not built, so it
only prints stage 3's unused time at placement.

Failing run
-----------

The strict script on the routed layout of 8183ae1, with the flow's nominal
extraction of that time (``6_final.spef``), fails as it must::

    3     all                    2.221  FAIL more than 2.0 ns unused
    stage_slack: 1 stages leave more than 2.0 ns unused or could not be timed

On the sign-off's extraction of the same layout stage 3 leaves 1.887 ns, and
stage 5 misses by 0.096 ns. The 2.2 ns were partly an artefact of the nominal
extraction, which made every path look 12% lighter in wire load.

Fix
---

Stage 3 lends its spare time to stages 4 and 5 through the banks' clock plan
(``crossbar_setup.rst`` and the specification's clocking section): each
SRAM is clocked about 1.1 ns before the flops, so the paths into its pins have
that much less time.

.. list-table:: Worst routed slack by stage at the slow corner, ns, on the sign-off's extraction
   :header-rows: 1

   * - stage
     - 8183ae1, without the plan
     - ``route-9cd3826``, with the plan
   * - 1
     - 0.587
     - 0.896
   * - 2
     - 0.830
     - 1.003
   * - 3
     - 1.887
     - 1.424
   * - 4
     - 0.545
     - 1.237
   * - 5
     - -0.096
     - 0.597
   * - 6
     - 0.364
     - 0.847
   * - 7
     - 0.326
     - 0.579

Every stage now lies within 2.0 ns. Stage 3's worst path runs from
``u_writer.bank_write[1].head_here`` to ``u_bank_1.u_sram/A_ADDR[0]``.
