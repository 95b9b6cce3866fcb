Sustained rate across bands
===========================

``bench_cycles_per_view`` was measured inside one band (views 48 to 336 of
band 0): 76 cycles per parallel view. The chip streams band after band, and
the review case on band changes had been run only on a geometry where the
input sets the rate.

Change
------

The ``workload`` run now streams three bands of the reference geometry back
to back, with a beat offered in every cycle and every TREADY high, and still
checks every output bit against the reference model. A first version with two
bands showed that band 0, which starts from reset with an empty ring, runs
faster than every later band, so a span from band 0 to band 1 would have
understated the rate of a continuous stream. The figure is therefore taken
over one band period of the bands that follow a band change: from the last
beat of parallel view 180 of band 1 to that of band 2, divided by the 360
views of a band.

.. list-table:: Cycles per parallel view, reference geometry, 2 lanes
   :header-rows: 1

   * - span
     - before
     - after
   * - views 48 to 336 of band 0
     - 76 (the figure)
     - 75.50
   * - views 48 to 336 of bands 1 and 2
     - not run
     - 77.50
   * - view 180 of band 0 to view 180 of band 1
     - not run
     - 75.73
   * - view 180 of band 1 to view 180 of band 2
     - not run
     - 76.68, the figure, rounded to 77
   * - cycle model, same span
     -
     - 75.06

The goal is at most 96 cycles, so the run passes. The band change costs about
30 cycles a lane (lane 0 waits 33 cycles and lane 1 28 between its last beat
of band 1 and its first of band 2), of which 19 are the window shifts at the
band switch, where the cycle model allows 4. Inside the later bands a lane is
refused its grant more often than in band 0 (about 4,200 to 4,500 cycles a
band against 4,050), which a probe inside the design showed; that probe was
not committed.

The workload run takes 2.2 to 2.5 s in place of 1.33 s, within the bench's
40 s limit, and the vectors grew from 6.4 to 9.9 MB.
