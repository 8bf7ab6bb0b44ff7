Hold margins per class from estimate correlation
================================================

``hold-01`` measured how far the hold slack that each repair stage sees on
its own wire estimates lies from the routed, extracted figure, for each
class of path: scan hop (a register's SI pin), macro input (a pin of a
``fakeregfile_128x64``) and functional (every other hold endpoint). It ran
``flow/correlate_hold.tcl`` on the databases of release 1.1's
``rebuild-07``: ``6_cts.odb`` on placement estimates, ``7_1_global_route.odb``
on global-route estimates from its stored routes, and ``7_route.odb`` with
its OpenRCX extraction ``7_route.spef``, which is the routed database before
the ECO. Both sides read the repair constraints (``erding_sfp.flow.sdc``,
with its 5% derates and ``scan_en`` free), so only the parasitics and the
later repairs differ.

Each database was timed in an openroad session of its own at each corner
(``TIMING_CORNER`` fast, then slow, 2 threads), which wrote the worst slack
of every endpoint with the start, clock pins and cells of its worst path.
The six sessions took 70 to 117 s each with at most 2.9 GB, and the whole
recipe 9 minutes. The comparison step took 11 s. The sessions give the
flow's own figures. The routed database reads FF hold -8.8 ps, SS hold 6.5 ps
and SS setup -11.5 ps, as the ECO's ``Routed:`` line did, and the clock
tree database reads -2.6 ps and -22.6 ps, as its stage did. Excerpts are in
``hold_correlation/``.

Method
------

Endpoints are matched by pin name, and all 52,156 hold endpoints and 35,092
setup endpoints exist in both databases. The hold figures count the
endpoints whose estimated slack is under 100 ps (31,346 at FF and 16,667 at
SS on placement estimates, 32,277 and 17,298 on global routes). Setup
counts the worst 20,000 endpoints by estimated slack at SS.

The repairs after the clock tree stage add and resize cells, so an endpoint
is set aside when either worst path holds a cell that the other database
lacks or holds as another master, or when the clock path at either end has
other cells. A worst path from another start over unchanged cells is kept,
since the wires alone can move it (334 endpoints at FF on global routes,
where the netlists are identical). From the clock tree database to routing,
the global-route stage added cells on 256 of the FF hold paths, 186 of them
hold cells, and resized cells on 3. From ``hold_correlation/correlation.txt``::

  placement hold at fast: 52156 estimated endpoints, 52156 routed, 52156 on both
    31346 under 100 ps of estimated slack
    paths: 30598 same, 489 same cells from another start, 256 cells added, 3 cells resized
    paths that gained cells and among them a hold cell: 186

Each difference is the routed slack less the estimated slack. A negative
value means that routing lost hold against the estimate. The margin that
covers 99% of a class is the negative of its 1% point.

Results
-------

Hold at FF and SS on the kept endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Estimate, corner
     - Class
     - Endpoints
     - Mean
     - SD
     - 1%
     - 5%
     - Margin 99%
     - Margin 99.9%
   * - Placement, FF
     - scan
     - 16,564
     - -1.45
     - 3.39
     - -13.44
     - -6.89
     - 13.44
     - 25.76
   * - Placement, FF
     - macro
     - 825
     - -4.15
     - 4.23
     - -14.25
     - -11.04
     - 14.25
     - 20.99
   * - Placement, FF
     - functional
     - 13,698
     - -5.10
     - 6.90
     - -28.47
     - -18.32
     - 28.47
     - 38.54
   * - Placement, SS
     - scan
     - 10,973
     - -2.23
     - 4.13
     - -16.01
     - -9.49
     - 16.01
     - 25.44
   * - Placement, SS
     - macro
     - 77
     - -4.34
     - 4.90
     - -19.29
     - -11.44
     - 19.29
     - 19.29
   * - Placement, SS
     - functional
     - 5,407
     - -5.00
     - 8.04
     - -34.56
     - -18.52
     - 34.56
     - 45.34
   * - Global route, FF
     - scan
     - 16,671
     - -0.68
     - 2.13
     - -7.56
     - -4.16
     - 7.56
     - 10.59
   * - Global route, FF
     - macro
     - 853
     - -0.42
     - 3.19
     - -8.53
     - -5.79
     - 8.53
     - 15.77
   * - Global route, FF
     - functional
     - 14,753
     - -1.55
     - 3.65
     - -11.13
     - -7.60
     - 11.13
     - 15.56
   * - Global route, SS
     - scan
     - 11,022
     - -1.07
     - 3.29
     - -11.51
     - -6.94
     - 11.51
     - 16.58
   * - Global route, SS
     - macro
     - 109
     - -0.60
     - 5.18
     - -8.86
     - -8.16
     - 8.86
     - 17.98
   * - Global route, SS
     - functional
     - 6,167
     - -2.22
     - 5.45
     - -17.71
     - -10.93
     - 17.71
     - 30.82

Setup at SS, mean shift of the kept endpoints among the worst 20,000 (a
positive shift means that the estimate was pessimistic):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Scan
     - Macro
     - Functional
   * - Placement
     - +1.09 ps (4,116)
     - +8.78 ps (1,150)
     - +38.06 ps (14,455)
   * - Global route
     - +3.56 ps (4,301)
     - +3.85 ps (1,152)
     - +9.14 ps (14,547)

Placement estimates read hold too well, and more so on longer paths. The
functional loss at FF has a mean of 1.5 ps for endpoints that the estimate
puts under 20 ps and 7.3 ps for those at 50 to 100 ps. The largest losses
are on long nets through placement repeaters, for example
``input_port.voxel_fifo.entry[58].value[17]_reg/D``, which reads 80.9 ps on
placement estimates and 37.1 ps routed. The placement wire values are set
above the platform so that the worst setup paths match extraction, and they
overstate the delay of most other nets. On setup that shows as the 38 ps
pessimism above, and on hold it delays the estimated data arrival.

Global routes track routing within a few picoseconds. Their functional tail
lies on the window-load port registers. All 8 functional endpoints that fell
below zero at routing from above the 99% margin are ``window.load_data``
registers fed from ``window.wload_tdata_pin``. One of them,
``window.load_data[3]_reg/D``, reads 12.57 ps on global routes and -4.66 ps
routed, with the same data cells and the same clock cells
(``hold_correlation/endpoints.txt``).

At SS the 99% figures are larger, but they come from endpoints with 20 to
100 ps of SS slack. On global routes only 42 scan and 20 functional kept
endpoints have under 20 ps at SS, and no endpoint is below zero at SS
after routing. FF therefore sets the margins.

Margins
-------

The global-route repair is the last repair on estimates, so it takes the
99% point at FF. On these databases a repair to the 1% points (7.56 and
11.13 ps) would have left 3 scan hops and 8 functional endpoints to the
ECO, out of the 6 and 52 that went below zero at FF after routing. The
clock tree stage is followed by the global-route repair, whose estimate
lies closer to routing (standard deviation 2.1 to 3.7 ps against 3.4 to
6.9 ps), so it takes the 95% point. The 99% points there (14, 15 and
29 ps) would buffer many endpoints that routing leaves with slack to spare.

.. list-table::
   :header-rows: 1

   * - Stage
     - Current script
     - Scan hop
     - Macro input
     - Functional
     - Basis
   * - Clock tree (placement estimates)
     - 10 ps
     - 7 ps
     - 12 ps
     - 19 ps
     - 5% point at FF, rounded up
   * - Global route (global-route estimates)
     - 5 ps
     - 8 ps
     - 9 ps
     - 12 ps
     - 1% point at FF, rounded up
   * - Post-route ECO (extraction)
     - 5 ps, scan inputs 5 ps
     - not measured
     - not measured
     - not measured
     -

Counted from the session files, 44 scan, 9 macro and 1,411 functional
endpoints of the clock tree database lie under these margins at FF, against
185, 0 and 111 under today's 10 ps. On the global-route database there are
120, 5 and 497, against 1, 0 and 2 under 5 ps. The
functional margin at the clock tree stage is the largest change. Since the
loss grows with path length, the endpoints near that margin lose less than
the class figure (the 1% point is 18.5 ps for endpoints under 20 ps). Count
the hold cells that it costs in the first trial of release 1.2.

Release 1.2 measured (hold-corr-02)
-----------------------------------

``hold-corr-02`` ran the same recipe (``make correlate-hold``, one thread)
on ``rebuild-08``, the first clean build with the margins above: its
``6_cts.odb``, ``7_1_global_route.odb`` and ``7_route.odb`` with
``7_route.spef`` (``hold_correlation/correlation_1_2.txt``). All 55,218 hold
endpoints match. Routed less estimated hold slack at FF, kept paths, in ps:

.. list-table::
   :header-rows: 1

   * - Stage and class
     - Mean
     - 5% point
     - 1% point
     - Margin used
     - Below 0 after routing
   * - Clock tree, scan hop
     - -0.99
     - -3.47
     - -6.52
     - 7
     - 1
   * - Clock tree, macro input
     - +1.49
     - -7.74
     - -10.67
     - 12
     - 0
   * - Clock tree, functional
     - -6.57
     - -23.23
     - -30.67
     - 19
     - 0
   * - Global route, scan hop
     - -0.45
     - -1.91
     - -4.21
     - 8
     - 1
   * - Global route, macro input
     - -1.01
     - -7.08
     - -14.93
     - 9
     - 0
   * - Global route, functional
     - -2.47
     - -13.60
     - -16.58
     - 12
     - 0

On release 1.2 the clock tree stage's functional estimate lies further from
routing than on release 1.1 (5% point 23.2 ps against 18.3 ps), and at
global routing the macro and functional 1% points (14.9 and 16.6 ps) lie
above the margins of 9 and 12 ps, where release 1.1's lay below them. Yet
after routing only one endpoint at FF was below zero, a scan hop, and the
ECO added 10 buffers after routing. The tails lie on endpoints with 20 to
100 ps of estimated slack, which keep their slack after the loss: of the
functional endpoints at global routing, 569 have under 20 ps, and their 1%
point is 10.2 ps. The margins are therefore kept for release 1.2; the ECO's
own margins are still not measured.

Running it
----------

Each session needs the flow's ``DESIGN``, ``BUILD_DIR``, ``THREADS`` and
``SDC_FILE``, with ``CORRELATE_DIR`` for the results and ``TIMING_CORNER``
set to ``fast`` or ``slow``. A stage session takes
``CORRELATE_SIDE=stage``, ``STAGE_DB`` and ``STAGE_PARASITICS``
(``placement`` or ``global_route``). The routed session takes
``CORRELATE_SIDE=routed``, ``ROUTED_DB`` and ``ROUTED_SPEF``. Then
``CORRELATE_SIDE=compare`` compares every stage found in ``CORRELATE_DIR``
with the routed files and writes ``hold_correlation.txt``. For example::

  CORRELATE_SIDE=stage STAGE_PARASITICS=placement STAGE_DB=build/erding_sfp/6_cts.odb \
    TIMING_CORNER=fast CORRELATE_DIR=build/erding_sfp/correlate_hold \
    openroad -exit -no_splash -threads 2 flow/correlate_hold.tcl

The ``correlate-hold`` recipe runs the routed session and both stage
sessions at FF and then at SS, and then the comparison. A missing input
stops the run before any database is read
(``hold_correlation/missing_spef.txt``)::

  FAIL hold correlation: ROUTED_SPEF /var/cache/erding_sfp/clean4/build/erding_sfp/7_route_missing.spef does not exist

The comparison fails in the same way when a stage and the routed database
share fewer than half of the stage's endpoints.

Unchecked
---------

- The ECO margins were not measured. They must cover the change from the
  routed extraction to the extraction after the ECO and to sign-off's own,
  which this run does not time.
- The routed figure is the flow's extraction of ``7_route.odb`` with the
  repair constraints. Sign-off extracts again and times the scan hops in
  the shift constraints. Both corners read the one set of extraction rules
  of the kit.
- The figures rest on release 1.1's databases. Release 1.2 changes the
  clock tree, the scan order and the macro taps, which are trimmed between
  the global-route stage and routing, so run the recipe again on its
  databases. Endpoints behind a trimmed tap will then be set aside as
  ``clock cells changed``.
- The 99.9% figures of the macro class rest on 825 to 853 endpoints at FF
  and 77 to 109 at SS, which is close to the single worst endpoint.
- The split of each difference into data and clock delay was not recorded,
  and the window-load endpoints were not traced.
- The check that fails on a stage and a routed database of different
  designs was not run on such a pair.
