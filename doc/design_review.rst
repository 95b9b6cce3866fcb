Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and mode changes, and the timing and area budgets.
A second reading of the plan against the requirements added cases 13 to 16,
and a review of the three-lane derivative ``rebinner3`` against the plan, the
requirements and the released two-lane block added cases 17 to 21. Cases 24
to 28 belong to the power and crossbar recovery of release 1.3, and cases 29
to 31 to the outline recovery and spare cells of release 1.4, and cases 32 to
36 to the configuration unit select of release 1.5, made as a metal-only
change (ECO 1) on ``rebinner3``. Cases 37 and 38 are two of the project's own
checks that judged less than the requirements ask.
Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Run names are those of the testbench
(``+test=NAME``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The two banks of the view group being written need 64 writes in the
       64 cycles of a view. With four reads per ray the lanes ask them for
       about 43 reads more, and a 16-word buffer gave 91 to 107 cycles per
       view with 3 lanes. A flop buffer of about 100 words per parity would
       push the outline past 7 mm2.
     - serious
     - Lanes hold the four words of their previous ray and request only the
       others (about 2.2 reads per ray). Words go straight to a free bank or
       are queued, and queued words drain to any idle bank of their parity.
       The buffer and its marks are sized by the cycle model.
     - cycle model figures in the specification; ``workload`` run,
       ``FIGURE cycles_per_view``
   * - 2
     - The credit was taken at issue while the output queue held only the rays
       past the grant. Four or five entries against a nine-cycle loop limit a
       lane to about half a ray per cycle. Counting only rays past the grant
       loses beats when TREADY falls with every stage full.
     - serious
     - The credit is taken at the grant, and the output queue holds every ray
       from the grant until its beat leaves (6 entries at a latency of 8).
     - ``full_rate`` (one ray per lane per cycle), ``tready_drop``
   * - 3
     - At the high-water mark the writer took its banks until the view ended.
       The lane on that group stalled for up to two views, its queue filled,
       the generator paused and every lane stopped.
     - serious
     - High and low marks fewer than 16 words apart, with ``s_axis_tready``
       low from the high mark. The cycle model shows that the mark is not
       reached in steady state and gives the longest stall of one lane.
     - cycle model; ``high_water`` run
   * - 4
     - With 335 parallel views the last block has no view for lane 2. It never
       pops its queue, the generator pauses for good and the band never ends.
     - serious
     - A lane with no view left in the band counts as finished and takes no
       part in the generator's push or pause.
     - ``remainders`` run (every count modulo 6)
   * - 5
     - At a band switch the queues already held rays of the new band stepped
       with the old knot table while the lanes used the new ratio.
     - serious
     - The generator stops after the band's last pass and starts the new band
       only after the active registers have switched.
     - ``two_bands`` run, bit-exact against the model
   * - 6
     - An edge ray at v = 359.0 also touches view 360, which is the next
       band's view 0. The lane waits for it while the writer holds that view
       back, so the block deadlocks. At the other edge v = -1 reads the
       previous band.
     - serious
     - Views outside the window of the parallel view, which never extends
       past 0 to N - 1, read as zero and are never requested or waited for.
     - ``edges`` run, with a parallel view count one too large
   * - 7
     - A lane's stage registers sit behind a clock gate that the stall closes.
       A one-cycle reset while the lane was stalled left valid rays in place,
       so a stale beat came out after reset.
     - serious
     - The local reset opens every clock gate, and valid bits, pointers and
       counters sit on ungated clocks. The minimum reset is one cycle.
     - ``reset`` run (minimum length, mid-traffic, transfer right after);
       gate-level runs from random starts
   * - 8
     - Slots were chosen by view parity but only the channel order was
       swapped, so for an odd ``i`` the upper view was taken as the lower one
       (1750 where the model gives 1250).
     - minor
     - The crossbar restores both view order and channel order.
     - ``parity`` run and every bit-exact run
   * - 9
     - Per-bank grants gave banks to a lane that then failed its all-banks
       check, so one conflict stalled two lanes and left the banks idle.
     - minor
     - Grants go to whole lanes in rotating order, each masked by the banks
       already granted. The writer gets the rest.
     - cycle model; ``out_of_step`` run
   * - 10
     - A planned SRAM clock advance of 0.3 to 0.5 ns does not fit stage 3,
       whose grant path is then 0.1 to 0.3 ns short.
     - serious
     - SRAM clock pins are balanced as ordinary sinks. The writer decides
       from registered state so that only the enables wait for the grant.
       Address and write data get delay cells for the SRAM's hold time.
     - placed and routed timing at the slow and fast corners, SRAM paths in
       the run record
   * - 11
     - A die of 2940 x 2115 um is 1.39:1, and only the core was 1.4:1.
     - minor
     - The die is 1.4:1, recomputed from the measured cell area.
     - floorplan check in CI
   * - 12
     - Nearest-to-105,000 cells can pick 2 lanes while the throughput goal
       still asks 64 cycles per view, which 2 lanes cannot reach.
     - minor
     - The goal follows the chosen LANES (64 for 3, 96 for 2).
     - the limits file after the first synthesis
   * - 13
     - A configuration packet that arrives after the lanes finished band A
       was loaded into the shadow copy after the switch, so band B ran with
       band A's geometry. A packet arriving during the switch gave a mixture,
       and a switch at the last parallel view could come while band A's last
       fan views were still arriving.
     - serious
     - The switch waits for the next band's first data beat and for every
       lane to finish. Configuration beats are taken until that data beat and
       held after it until the switch.
     - ``two_bands`` run with late, racing and early packets
   * - 14
     - The commit check could only hold a ray in stage 2 or 3, after issue, so
       a ray that needed the newest fan view waited up to about 100 cycles
       inside the pipeline and its latency was not fixed.
     - serious
     - Before ray 0 of a parallel view issues, the lane computes the highest
       fan view of its window and holds the queue head until that view is
       committed. After issue a ray waits only for its grant.
     - lane latency bench (L = 8); ``workload`` run
   * - 15
     - A geometry whose single parallel view fits the ring can still hang the
       block, because the lanes work on views up to 2 x (LANES - 1) steps
       apart while the lowest holds its window.
     - serious
     - The specification limits window width plus 2 x (LANES - 1) x step to
       16 x LANES views.
     - ``ring_limit`` run at exactly the limit
   * - 16
     - Holding the input at each band change until every lane finished costs
       about 768 cycles a band at the reference geometry (66.1 cycles per
       view where 64 are required).
     - serious
     - Slot numbering runs on across bands, and the next band's views are
       written into free slots while the lanes finish. Configuration beats
       after the next band's first data beat wait until the switch.
     - ``band_rate`` run, ``FIGURE band_cycles_per_view``
   * - 17
     - The four write buffers are about 1.1 mm2 of flops and multiplexers, 44%
       of the three-lane cell area, and the plan's west and east strips of
       170 um hold 0.37 mm2 each. With nothing to guide it the placer spread
       the writer over the north half of ``rebinner``, and a literal reading
       of "lanes in the east" stretches the even banks' reads to about 3.3 mm.
     - serious
     - Each parity's write buffers are held during global placement in a
       region around the SRAM column that they feed, sized from their
       synthesized area, the even ones by the input. The lanes, generator,
       arbiter and crossbar take the centre band. The boxes are figures in the
       specification.
     - floorplan check (each region at least 90% of its units' area); unit
       picture of ``rebinner3``; placed stage 5 slack and crossbar nets
       against ``rebinner`` (run record ``floorplan_3_lanes``)
   * - 18
     - The RTL had only been simulated with two lanes. With two lanes the band
       switch took 19 cycles where the cycle model allows 4, the bands after
       a band change ran at 77.50 cycles per view against the model's 75.50
       with 4 to 11% more grant refusals, and at three lanes the rate equals
       the input's, so a figure rounded to a whole cycle could hide a miss.
     - serious
     - Both benches take the lane count and every run passes at three lanes.
       The workload reports each band's write buffer peaks, held input beats
       and grant refusals beside the model's, the three-lane figure is
       printed to two decimals, and the two-lane switch time and refusals are
       explained.
     - all bench runs with ``BENCH_LANES=3``; ``make sim-probes``; run record
       ``sustained_rate_3_lanes``
   * - 19
     - The die of 6.80 mm2 is 62% of the netlist before the scan flops are
       swapped in. Counted after the swap, placement starts at about 67%, and
       62% would need 7.33 mm2, over the limit. ``rebinner``'s documents said
       62% where the swapped netlist filled about 68%.
     - serious
     - 62% is counted on the synthesized netlist that the floorplan reads, for
       both macros, and the specification gives the figure with the scan
       flops beside it (68.5% and 67.4%).
     - the specification's outline of ``rebinner3``; floorplan check
   * - 20
     - With ``cells`` at 280,000 the size check passes up to 420,000 cells,
       while the sign-off fits about 150,000 synthesized cells in one level. A
       shared RTL change could cross that unseen.
     - moderate
     - The ceiling stays at twice the estimate. Every RTL change reports its
       synthesized count at both lane counts, and a count over 150,000 is
       written down with its cause.
     - run record of each RTL change (none was needed: ``rebinner3`` uses the
       RTL of release 1.0, 134,716 synthesized cells at three lanes and
       108,709 at two in run ``release_1_2``)
   * - 21
     - A shared RTL change for the derivative changes ``rebinner``'s netlist
       and, through the rebuilt views, its abstract and models, so release 1.0
       would no longer be what main rebuilds.
     - moderate
     - Derivative changes are confined to ``LANES = 3``, and the two-lane
       netlist is proved equal to release 1.0's. Release 1.3 changed the
       shared RTL on purpose, so each changed module is proved to keep the
       ports of its release 1.2 version instead, and ``rebinner`` is signed
       off again with new views.
     - ``make equiv-release`` up to release 1.2; from release 1.3 ``make
       formal`` and ``rebinner``'s sign-off from the same clean checkout
   * - 22
     - While the input sets the rate, a ray that reads a word it already holds
       costs nothing that a port shows, so the held-word tags can lose hits
       unseen. Two such mutants of ``rebinner3`` survived every run of
       release 1.1.
     - moderate
     - A case in which the lanes set the rate, with falling knot tables and
       ring positions above 128, holds its blocks to equal times and to the
       cycle model.
     - ``lane_rate`` case of the ``full_rate`` run; the sign-off's mutant
       draw on ``rebinner3``
   * - 23
     - The rate figure of ``rebinner3`` counted the cycles in which the input
       sends the next band's configuration packet, so a block that never
       holds its input read 64.11 cycles per view against at most 64.
     - moderate
     - The figure leaves out the cycles that take a configuration beat and
       keeps every cycle with a beat held. A second goal counts the held input
       cycles of the whole workload.
     - ``workload`` run; ``make rate-stall`` with the input port shut for 64
       cycles
   * - 24
     - A clock gate enabled by its stage's valid loses output queue beats
       after a TREADY drop, because a beat can wait in the entries with
       stage 6 empty, and keeps the old band's base at a band switch, when
       ``next_base`` loads with no ray in the lane.
     - serious
     - Every new gate is enabled exactly by its register's load condition of
       release 1.2, never by a stage valid. A head enable by stage 6 valid
       and a ``next_base`` enable without ``band_start`` were each seen to
       fail the bench.
     - ``tready_drop`` and ``two_bands`` at both lane counts; the proofs of
       ``output_queue``, ``ray_queue``, ``lane_view``, ``lane`` and
       ``ring_writer`` against release 1.2 (``make formal``)
   * - 25
     - The planned lane gating alone is worth at most about 11 mW of the
       22.9 mW that ``rebinner3`` must shed, and every pop of a shifting write
       buffer reloads each valid entry, up to 38 of them.
     - serious
     - The write buffers became pointer FIFOs with a registered head, each
       word written once, and their data pins are held at zero outside their
       view parity. The lanes' lightly loaded registers took gates.
     - the power breakdown of release 1.2 and of release 1.3 (run record
       ``power_recovery``)
   * - 26
     - The centre band's units fill about 91% of what the placement density
       allows there, and slot multiplexers at the band's edges draw every
       capture word of the top and bottom channels into the same vertical
       tracks, so the routing demand converges where the band is fullest.
     - moderate
     - The knot tables and the offset generator leave the lanes' part of the
       band for its north end. Slot multiplexer strips were tried and
       dropped, since each raised the overflow.
     - global route overflow of each placed trial and its congestion map
       (run record ``power_recovery``)
   * - 27
     - The crossbar figure stops at the first loads of each capture
       register, so a layout that moves the slot multiplexers towards the
       channels can shorten it while the wire to stage 5 grows.
     - moderate
     - Each layout also reports the wire from the capture and select
       registers through the crossbar to each lane's stage 5, and the
       routed stage 5 slack.
     - ``make crossbar-stage5`` placed and routed; ``make
       routed-stage-slack``
   * - 28
     - ``rebinner`` is moved by the shared RTL and could be held only to
       release 1.2's margins, which were chance, rather than to its
       specification.
     - moderate
     - ``rebinner`` is signed off against its specification and locked goals
       from the same checkout, with at most 183.0 mW, and its other figures
       are recorded before and after.
     - ``rebinner``'s sign-off and its before-and-after table (run record
       ``release_1_3``)
   * - 29
     - Spare flops kept off the scan chains fail the floorplan check (every
       scan flop on a chain) and the scan flush of every chain. A spare flop
       that a later change takes would become a functional flop on no chain,
       which breaks full scan, and a spare flop with a tied clock is an
       unclocked register for the sign-off's constraint checks.
     - serious
     - Spares are created after the first global placement and before scan
       stitching. The spare flops are clock sinks of the tree, with D and
       reset tied, and are stitched by location like every other flop. The
       hand-off list gives each spare flop's chain and position.
     - the floorplan check and the scan flush of every chain in ``make
       check`` and ``make signoff``; the sign-off's constrained and clocks
       checks (run ``release_1_4``)
   * - 30
     - Placed setup slack can't come within 0.4 ns of routed with ideal
       clocks, because stage 5 gets the capture registers' 0.5 ns lead only
       once the tree is built (``rebinner`` read 0.000 ns placed against
       +0.572 ns routed in release 1.3).
     - serious
     - The placed timing that judges a trial applies the clock plan's
       latencies to the capture registers and SRAM clocks, and is compared
       stage by stage with the routed stage-slack report. Negative placed
       slack stays listed.
     - ``make stage-compare`` for both macros (run record
       ``outline_recovery``); ``make slack-gate`` in ``make check``
   * - 31
     - The spare mix had one buffer and no delay cell. The SRAM inputs need
       up to about 1 ns of hold, covered by delay cells, and the routed
       layouts keep only +0.04 to +0.06 ns of hold at the fast corner, so a
       metal-only rewiring near the SRAM pins or through a spare flop could
       miss hold with nothing in the base to absorb it.
     - moderate
     - Each cluster adds two delay cells and one clock gate of the design's
       kind, with inputs tied.
     - the spare list by cell type and the cluster count of each macro
       (``make spare-list``, integration notes)
   * - 32
     - The sign-off runs the bench from the project's root, and the bench
       reads its cases at a fixed folder. ECO 1's sign-off would read release
       1.4's cases and pass without a single foreign beat, and committing the
       patched cases instead makes the base ``rebinner3`` fail, since its RTL
       must fail them.
     - serious
     - The patch changes the copy's bench in its case folder alone, and ECO
       1's configuration runs that bench from the checkout's root on the
       copy's cases, with the locked limits beside it.
     - the bench in ``rebinner3_eco1``'s sign-off; ``make eco1-bad-input``,
       in which release 1.4's RTL fails ten runs on the new cases (run record
       ``eco1``)
   * - 33
     - A foreign beat to address 0x00 or 0x01 with a value unlike the band's
       makes the correct RTL fail at load, because the bench builds its band
       table from every configuration beat to those two addresses, select
       ignored.
     - serious
     - Foreign beats use addresses 0x02 to 0x05 and 0x20 to 0x40 only. The
       specification gives the reason, and foreign writes to 0x00 and 0x01
       are listed as not exercised.
     - the cases of ``rebinner3_eco1`` (specification, Foreign beats); run
       record ``eco1``
   * - 34
     - The input stage's configuration write is the same signal as its take
       of the beat, which frees the front register and drives TREADY.
       Gating every load of that net leaves a foreign beat in the front
       register for good, fills the skid entry and stops the stream.
     - serious
     - The select qualifies the geometry registers' write only. The ECO
       moves only the geometry decoders' two load pins onto the new gate's
       output, and the input stage keeps the unqualified term.
     - the bench's foreign beats in mid-stream; ``formal/select_input`` in
       ``make formal``; the sign-off's equivalence with the resynthesized
       patched RTL
   * - 35
     - Holding Metal5 and Via4 with plain incremental routing fails: the
       detailed router also moves neighbouring wires and clock trunks,
       whatever they are marked, so a wire beside the new wiring moves and
       the frozen layer check fails.
     - serious
     - The touched nets are routed in a scratch session in which every
       other net is held as special wiring, and their wiring is spliced into
       the layout. The frozen layers are TopVia1, TopMetal1 and every layer
       that neither the touched nets' old nor their new wiring uses, which
       leaves only TopVia1 and TopMetal1 for ECO 1.
     - ``[frozen]`` in ``rebinner3_eco1``'s sign-off; the list of touched
       nets and changed layers in run record ``eco1``
   * - 36
     - Marking the taken spares in the committed spare list breaks the base
       ``rebinner3`` sign-off, whose rebuilt-view entry holds that file to the
       list rebuilt from release 1.4's layout.
     - minor
     - ECO 1 writes its views under its own names and build folder, held by
       its own rebuilt-view entries.
     - the sign-off of the base ``rebinner3`` and of ``rebinner3_eco1``
       (run record ``release_1_5``)
   * - 37
     - The routing gate read the first detailed route's count only. Where
       the post-route repair acts, it routes the design again, and the final
       database and every view come from that second route, whose
       violations no target read. ECO 1's layout also holds the wiring of
       its scratch route.
     - moderate
     - The gate counts every detailed route that the final database holds:
       the first, the repair's when the repair routed again, and ECO 1's
       scratch route. Each count is read from the route's DRC report and
       held to the router's own count in its metrics or log.
     - ``make route-gate``, ``make eco1-route-gate`` and
       ``make route-gate-selftest`` (a repair route with one violation,
       missing, stale, cut and unparsed reports); run record ``checks_1_5``
   * - 38
     - The four-state reset check held ``rst_n`` low for two cycles, so no
       run reset the netlist for the specification's minimum of one cycle
       from an unknown state. At one cycle, ``m_axis_tlast`` is still
       unknown in the first cycle after the release, because the local
       reset clears the output queue's head two edges after the first edge
       that samples ``rst_n`` low, while the port register has already
       closed ``m_axis_tvalid``.
     - moderate
     - The check resets for one cycle. It watches ``m_axis_tlast`` as the
       interface specification's Ports table defines it: a lane's bit may be
       unknown only before the second edge after the first that samples
       ``rst_n`` low and only while its ``m_axis_tvalid`` is 0, and such
       bits are counted. The RTL is unchanged.
     - ``make check-reset`` on the routed netlists of both macros and ECO
       1; three small netlists in ``make checks-selftest``; run record
       ``checks_1_5``
