Fifth clean rebuild and release 1.1
===================================

``rebuild-05`` is ``make final views THREADS=14`` in a fresh clone of
``d9d99fe``, whose flow files are release 1.0's, with an empty build folder,
followed in the same clone by ``make signoff THREADS=14
ECO_SIGNOFF_FLAGS=--record`` once the saturation status ECO had been
written. The ECO stopped four times in this rebuild (``saturation-03`` to
``saturation-06``), and each stop was mended in the repository before
``make signoff`` ran again. The fifth ``make signoff`` (``593a714``) was
stopped by hand in the views, once it was seen to keep the GDS of the
previous final database, and the sixth (``39f505f``) signed off the ECO.
Make's checksums left every release 1.0 stage as built, so each ``make
signoff`` started at the ECO.

Release 1.0 rebuilt
-------------------

Synthesis through detailed routing took 55 minutes and repeated
``rebuild-04`` byte for byte: the synthesized netlist and the databases of
placement, clock trees, global routing and detailed routing are equal. The
first timing ECO was killed when the machine ran out of memory with a routing
run of the saturation status ECO beside it (``oom-kill``), and the second took
33 minutes. It made the same edits as ``eco-08`` and reported the same
figures (-0.5 ps setup, +0.9 ps FF hold, 128,262 nets routed again), but its
database is not the same, because the ECO's detailed routing does not repeat
exactly. The Vt trim made the same swaps and read +9.72 ps setup and +0.92 ps
FF hold (``rebuild_05/vt_trim_summary.txt``), against +9.70 ps and +0.93 ps
on ``rebuild-04``. The final DEFs differ in the orientation of one cell
(``_216852_``, OR3x1, FN against N) and in 8,441 lines of wires:

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (SHA-256)
   * - release 1.0 (``rebuild-04``)
     - ``cf1defff768617a03e405b44e04d0c4e6b442a0debb583db4bd8531bc57806a9``
   * - ``rebuild-05``
     - ``df7d03bdac4ca7b2bc847c61fe9e1a8fd1790fbfb66f7960923a544f6a32c0c5``

So the ECO of release 1.1 starts from a rebuilt release 1.0 database that is
not release 1.0's, as finding E4 of the design review foresaw. On the
release views' SPEF the ECO read the start at +9.72 ps setup and +0.92 ps FF
hold, and each bank's loop endpoints equal to those of release 1.0's database
(``rebuild_05/bank_endpoints_eco.txt``). The sign-off run of this rebuilt
start was not run: ``make signoff`` signs off the ECO first, and its release
1.0 run was stopped as it began, because it could not end within the
session's time. Release 1.0's sign-off figures are therefore still those of
``signoff-09``, on ``rebuild-04``.

The saturation status ECO
-------------------------

Every run made the same edit as ``saturation-02``: 30 cells for the function,
5 repeaters and 5 delay cells (STATUS bit 7 at 4.1 ps of estimated hold, and
four new scan hops at 21.8 to 24.8 ps), with no start cell moved.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Run
     - Commit
     - Outcome
   * - ``saturation-03``
     - ``3e5054e``
     - 117 nets routed again; the router stopped in its fourth pass with no
       access point on ``datapath.sum.delay_stage[8].held[16]_reg/SI``
       (DRT-1231), a register that the ECO had not touched. The whole fill
       had been placed anew.
   * - ``saturation-04``
     - ``2da5ebc``
     - every fill cell that no new cell overlaps put back (145,311 of
       145,384), and the nets of the 64 start cells beside new cells
       stripped as well (292 nets); the placer's filler command then filled
       over the restored cells, which it does not see (DPL-0033)
   * - ``saturation-05``
     - ``dfb4d7a``
     - the free sites filled by script (56 fill cells); the router stopped
       on the same pin again
   * - ``saturation-06``
     - ``d6b74ff``
     - the router run again after the stop, with that register's nets
       stripped as well; it routed everything but ended its passes with 27
       violations (16 shorts, 9 end-of-line keep-outs, one spacing and one
       end-of-line spacing, ``rebuild_05/saturation_06_violations.txt``), at
       +8.99 ps setup and +0.83 ps FF hold on the flow's extraction
   * - ``route-repair-01``
     - ``593a714``
     - the 28 signal nets of those violations routed again in a session of
       their own: 133, 5 and then 0 violations

The router's stops are in ``rebuild_05/eco_stops.txt``. The pin without
access point shows how the router works on a routed block: it computes access
points only for the pins of the nets that it must route, and its repair
passes rip up neighbouring nets, whose pins then have none. ``saturation-01``
on ``rebuild-04`` did not meet it, so it depends on the routes around the new
cells.

Sign-off run ``signoff-11``
---------------------------

The last ``make signoff`` (commit ``39f505f``) made the ECO's final
database, GDS and views from ``route-repair-01`` and ran ``signoff run
signoff/erding_sfp_saturation.toml -D build=build/erding_sfp_saturation -D
start=build/erding_sfp -j 4 --record``. It took 40 minutes and ended
``SIGNOFF PASS erding_sfp-saturation: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, and wrote the ECO's 16 figures to
``runs/signoff.csv`` (``signoff_11/signoff_log.txt``). Equivalence proved
16,683 of 16,683 registers' next states against the resynthesized patched
RTL, and the frozen check found no start cell moved, removed or resized, no
change of ports, pins, pin order or outline, and no clock tree change but the
twelve new flops: ``cells_added=40 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=272``. Every project check that ``make signoff``
runs after it passed (``signoff_11/make_signoff_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-09`` (release 1.0)
     - ``signoff-11`` (release 1.1)
   * - setup at SS, TT, FF (ps)
     - +9.7, +171.7, +246.9
     - +9.1, +171.8, +244.5
   * - hold at FF, TT, SS (ps)
     - +0.93, +9.33, +15.44
     - +0.83, +9.33, +15.44
   * - core_clk port skew at SS (ps)
     - 28.5
     - 28.5
   * - clock-pin slew at TT (ps)
     - 43.8
     - 43.8
   * - power (mW), IR drop
     - 103.65, 2.13%
     - 103.67, 2.13%
   * - placed cells, utilization
     - 167,459, 66.43%
     - 167,499, 66.45%
   * - registers
     - 16,671
     - 16,683
   * - line and branch coverage
     - 99.61%, 98.88%
     - 99.81%, 99.18%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - throughput, forward and backprojection
     - 0.946, 0.954
     - 0.946, 0.954

The project's checks on the ECO's database: the four-state reset check on the
patched RTL, SLVT share 4.09%, scan shift through the nine chains (chains 0
to 6 now hold 1,954, 1,954, 1,953, 1,953, 1,954, 1,953 and 1,955 flops,
chain 7 1,948 and chain 8 1,059, ``signoff_11/scan_shift.txt``), floorplan
and scan, slices, feed points, and the clock check: core_clk spread 112.5 ps
at SS and 86.5 ps at FF, taps 16.5 to 31.3 ps ahead at SS and 11.3 to
24.6 ps at FF (``signoff_11/check_clocks.txt``). ``signoff_11/figures.txt``
sets the figures of both runs side by side.

Each bank's accumulation loop at SS, as finding E2 of the design review asks,
is in ``signoff_11/bank_endpoints.txt``: the worst accumulator and write data
endpoints of every bank on the final database and its SPEF view
(``make bank-report``), against release 1.0's database. Every endpoint stays
within 0.4 ps of release 1.0 except the write data of bank 0 (44.64 to
30.12 ps) and of bank 7 (45.27 to 42.76 ps), whose worst paths now pass the
new gate's load on an overflow net. The least slack of any bank loop is
12.51 ps (bank 6's write data).

After the run, ``make check-views`` on the ECO's database and views passed
(``signoff_11/check_views.txt``): the LEF matches the database, and the SS
and FF timing models give input setup and hold equal to the block's and
clock to output 0.3 to 0.6 ps under it. The ECO's LEF equals release 1.0's
(``diff``).
