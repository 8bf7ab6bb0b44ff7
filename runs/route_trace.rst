Setup lost between global and detailed routing (trace-01, trace-02)
===================================================================

The two clean builds of release 1.2 share their repaired global routes:
``rebuild-08`` and ``rebuild-09`` wrote the same ``7_1_global_route.odb``
(SHA-256 ``9d86d59e...``), on which setup at SS reads +0.1 ps. After
detailed routing the post-route ECO read -8.4 ps in ``rebuild-08`` and
-35.5 ps in ``rebuild-09``, and the ECO closed both. Between the two
databases the flow routes the clock nets alone (``flow/clock_route.tcl``),
trims the clock on those wires, and then ``flow/detail_route.tcl`` runs
``global_route`` again on every signal net before it routes them in detail.

``make route-trace`` times setup at SS alone, each database in an
openroad session of its own. The global-route database is timed on the
flow's estimates (``flow/wire_rc.tcl``) from its stored guides, the routed
database on its OpenRCX SPEF and again on the same estimates from the
guides of the routing stage's own global route, which ``7_route.odb``
keeps, and the trim stage's database on the clock wires' SPEF. The script
lists every endpoint that fails after routing or lost more than 10 ps,
takes the routed worst path of each of the 20 worst, and times exactly that
path again, pin by pin and edge by edge, on the other databases. Each
change in slack is split into launch and capture clock arrival, clock
pessimism removal, cell delays, wire delays and setup time, and each data
stage (a driver and the wire to the next pin of the path) is charged with
its own change. For the nets of these paths the report gives three lengths
by layer: the first global route (the one that was timed at +0.1 ps), the
routing stage's guides, and the routed wires.

Both runs read the release's databases where they lie, with ``R`` set to
the build folder and ``THREADS=2``:

.. code-block:: sh

   make route-trace THREADS=2 TRACE_DIR=build/erding_sfp/trace_01 \
     GRT_DB=$R/7_1_global_route.odb ROUTED_DB=$R/7_route.odb ROUTED_SPEF=$R/7_route.spef \
     CLOCK_DB=$R/7_1_clock_route.odb CLOCK_SPEF=$R/7_1_clock_wires.spef

``trace-01`` read ``rebuild-09``'s build folder and ``trace-02`` that of
``rebuild-08``, whose ``7_route.odb`` is the first pass's (SHA-256
``46c69dc8...``). Each run took 420 to 430 s and at most 4.0 GB, and its
report is kept in ``route_trace/``. Both sides reproduce the flow's figures: +0.12 ps on the global routes, and -35.53 ps
and -8.36 ps routed, as in the ECO's first report.

Cause
-----

The time is lost in the data paths of bank 3's accumulation, not in the
clock. All 21 failing endpoints of ``rebuild-09`` are bank 3's
``memory_write_data`` registers and its ``saturation_flag``, launched by
``forward_previous_reg`` through its fanout tree. Over the 20 traced paths
the clock changes cancel (launch -5.2 ps, capture +3.2 ps,
pessimism removal +0.5 ps), while cell delays cost 21.9 ps and wire delays
23.8 ps. Every path's worst stage is driven from within 2.7 to 7.5 um of
bank 3's macro, and no cell changed master between the two databases.

These stages are nets whose pins lie 17 to 21 um apart, on both sides of
the macro (``_068379_`` runs from about x 167 to 188 um, across the
macro's 175.0 to 183.3 um). The first global route took them across on
M6, but the routing stage's global route sent them round the macro (the
guides of ``_068379_`` pass its north end on M2 to M4), up to 3.7
times as long, and the detailed router then followed those guides to
within a few percent. On the traced paths the data nets' guides are 1.12
times the first global route's length on average (13 of 112 nets
above 1.5), the routed wires 1.11 times, and M6 carries 6% of their length
against 17% before. The worst, ``_069147_`` on path 1, grew from 17.7 um on
M6 to 65.5 um of guides and 65.7 um of wire: 13.0 fF against 3.35 fF
estimated, which cost its driver 43.7 ps and the wire 12.3 ps. ``_068379_``
lies on 16 of the 20 paths and costs each 25.5 ps on average.

The flow never timed the routing stage's global route, and that is where
the time went. Timed on its own guides with the flow's estimates, it
already reads -36.89 ps (TNS -313.8 ps, 45 failing endpoints), and the 20
traced paths average -4.8 ps on it against +38.3 ps on the first global
route and -10.0 ps routed. Over all 150,578 signal nets it puts
10.7% less wire on M6 and 4.9% more on M4. The largest moves are the strip
nets of the broadcast, which ``flow/global_route.tcl`` routed on M5 to
M7 by narrowing the layer range around their repeaters, and which the
second global route, with the whole range M2 to M7, lays on M4 (for example
``datapath.broadcast.source_voxel[2]``, 96.9 um of M6 moved to M4).

The clock is not the cause. On the routed clock wires of the trim stage
the launch and capture clocks of these paths arrive about 42 ps earlier
than after signal routing, because the signal wires add coupling (118 fF
to 182 fF on their 21 clock nets), but both ends move together. The lengths
by layer and the cuts of those clock nets are the same in the trim stage's
database and the routed one (in ``trace-02`` one of 41 differs by 0.3 um),
and the clock wires within 10 um of bank 3's macro differ by less than 2 um
on each layer between the two builds (M6 20.9 um in both).

``rebuild-08`` lost time in the same way, less of it. Its routing stage's
global route reads -24.05 ps on its guides (49 failing endpoints), which
detailed routing recovered to -8.36 ps, and its traced paths average
+40.3 ps on the first global route, +3.6 ps on the routing guides and
+8.0 ps routed. Its worst paths are
again bank 3's write data, with bank 6's write data and the transaxial
integrator's ``slope_product`` behind them. Wire delays cost 23.2 ps on
average, as in ``rebuild-09``, but cell delays only 8.2 ps. Its routing
stage sent ``_069171_`` round bank 3 on M6 and M7 (929 ohm) where
``rebuild-09`` used M4 and M5 (1,292 ohm), and ``_068379_`` is on none of
its worst paths. The inputs of the two second global routes differ only in
the routed clock wires and in the V1 corner obstructions that
``rebuild-09`` added to 17 masters. Which of the two changed the detours
was not checked.

.. list-table:: Traced paths by endpoint class and the part that lost most (slack in ps, same path)
   :header-rows: 1

   * - Run
     - Endpoint class
     - Largest loss
     - Paths
     - Global routes, worst
     - Global routes, mean
     - Routed, worst
     - Routed, mean
   * - trace-01
     - bank 3 ``memory_write_data``
     - cells
     - 9
     - +26.5
     - +48.3
     - -35.5
     - -15.0
   * - trace-01
     - bank 3 ``memory_write_data``
     - wires
     - 10
     - +2.9
     - +30.5
     - -12.2
     - -5.5
   * - trace-01
     - bank 3 ``saturation_flag``
     - wires
     - 1
     - +27.3
     - +27.3
     - -9.1
     - -9.1
   * - trace-02
     - bank 3 ``memory_write_data``
     - wires
     - 3
     - +26.9
     - +37.3
     - -8.4
     - +5.4
   * - trace-02
     - bank 3 ``memory_write_data``
     - cells
     - 6
     - +36.0
     - +61.5
     - -3.7
     - +7.6
   * - trace-02
     - bank 6 ``memory_write_data``
     - wires
     - 2
     - +16.5
     - +30.3
     - -4.1
     - +6.0
   * - trace-02
     - bank 6 ``memory_write_data``
     - cells
     - 3
     - +27.9
     - +34.8
     - +0.3
     - +8.6
   * - trace-02
     - ``columns.integrator.slope_product``
     - wires
     - 5
     - +19.6
     - +26.3
     - +3.2
     - +8.7
   * - trace-02
     - bank 1 ``accumulator``
     - wires
     - 1
     - +29.6
     - +29.6
     - +16.9
     - +16.9

.. list-table:: Setup at SS, every endpoint
   :header-rows: 1

   * - Run
     - Global routes WNS (ps)
     - Routing guides WNS (ps)
     - Routing guides failing
     - Routed WNS (ps)
     - Routed TNS (ps)
     - Routed failing
     - Listed (failing or more than 10 ps lost)
   * - trace-01 (rebuild-09)
     - +0.12
     - -36.89
     - 45
     - -35.53
     - -199.9
     - 21
     - 999
   * - trace-02 (rebuild-08)
     - +0.12
     - -24.05
     - 49
     - -8.36
     - -16.2
     - 4
     - 1,224

From ``route_trace/trace_01.txt``::

    1 datapath.bank_slice[3].accumulation.memory_write_data[14]_reg/D
      from datapath.bank_slice[3].accumulation.forward_previous_reg
      slack -35.5 routed, -31.7 on the routing guides, 57.7 on the global routes (-93.2), endpoint 33.2 there
      change: launch clock -5.2, capture clock +3.1, pessimism removal +0.5, cells -57.0, wires -31.8, setup -2.8
      _069147_                                     stage -56.0 (driver -43.7, wire -12.3)
        global 17.7 um (M5 0.6, M6 17.1), routing guides 65.5 um (M3 5.1, M4 20.5, M5 39.9), routed 65.7 um (M2 0.1, M3 5.6, M4 20.1, M5 39.9) with 22 cuts, pins span 17.7 um; C 12.98 fF routed (coupling 8.88, 1.59 to _069074_), 3.35 estimated; R 1676 routed, 422 estimated ohm
   ...
   In common over the 20 traced paths
     mean change: launch clock -5.2, capture clock +3.2, pessimism removal +0.5, cells -21.9, wires -23.8, setup -1.2
     mean slack: 38.3 on the global routes, -4.8 on the routing guides, -10.0 routed
     driver of the worst stage, by nearest macro:
       datapath.bank_slice[3].memory.register_file   20 paths, 2.7 to 7.5 um from it, x 167.5 to 188.4 um, y 16.3 to 29.3 um
     clock arrivals, mean over the paths: global routes, routed clock wires at the trim, after signal routing
       launch                416.7    378.7    421.9
       capture               381.4    343.5    384.6
     layers, global   1296 um: M2 9%, M3 30%, M4 14%, M5 27%, M6 17%, M7 3%
     layers, guides   1632 um: M2 11%, M3 31%, M4 15%, M5 33%, M6 6%, M7 3%
     layers, routed   1639 um: M2 10%, M3 31%, M4 17%, M5 33%, M6 7%, M7 3%

   Guides of all signal nets, first global route against the routing stage's
     layer   first um routing um   change
     M4        145777     152928    +4.9%
     M6         54248      48443   -10.7%

The wire estimates' correlation shows the same drift. ``make correlate-rc``
on ``rebuild-09``, which times the 300 worst routed setup endpoints again
from the same launching clock pin on the global routes, finds a spread of
17.2 ps between the two and 115 of 300 within 10 ps, where ``rc-01`` found
10.6 ps and 204 of 300 (`Wire estimates against extraction
<rc_correlation.rst>`_).

What follows
------------

No flow change was made. The routing stage should either keep the first
global route's guides for the signal nets, so that the routes that were
timed and repaired are the ones routed in detail, or be timed and repaired
on its own global route before ``detailed_route``, as the ``routing_guides``
stage of the trace does after the fact. Either way the strip
nets must keep their M5 to M7 range in the routing stage. Release 1.3
routes the signal nets in a DEF session with the clock nets held as
special nets, which routes them globally again, so the same check belongs
there: ``make route-trace`` on release 1.3's first routed database, with
the routing stage's guides timed against the first global route.

Not checked
-----------

- Hold was not traced, and only the routed worst path of each of the 20
  worst listed endpoints was taken apart. The other 979 and 1,204 listed
  endpoints, with their slack on both sides, are in each run's
  ``listed_endpoints.txt`` in the build folder, which is not kept.
- The routing stage's global route was timed from the guides that the
  routed database keeps, which assumes that they are the routes the
  detailed router was given. The global-route estimates themselves carry
  an error (``rebuild-08``'s routing guides read 15.7 ps worse than its
  extraction), so the split between that global route and the detailed
  router is good to about that much.
- Why the second global route puts less wire on M6 in general, beyond the
  strip nets' layer range, was not found. The clock wires were compared
  between the builds only within 10 um of each macro.
- Clock nets were compared by length on each layer and by cuts, not by
  shape. ``flow/detail_route.tcl`` counted all 2,326 clock nets as changed
  from the wire length that the database reports, while the 21 and 41 clock
  nets of the traced paths have equal lengths and cuts on both sides, but
  for one net of ``trace-02``.
- The extraction's coupling capacitance is counted as capacitance to
  ground, and no crosstalk delay was computed.

Two trial runs stopped at the end of a stage with ``can't read "change"``
and ``can't read "layer"``, because ``flow/route_trace.tcl`` was edited
while they ran. openroad reads its script one command at a time, so an edit
during a run moves the rest of the file under it. The runs above ran with
the script unchanged from start to end.
