Release 1.3 build with the clock wires kept from the trim (freeze-04)
=====================================================================

``freeze-04`` ran ``make final views THREADS=14`` with the flow of
``2e7a678`` in the build folder of ``rebuild-11``, then ``make signoff
THREADS=14 SIGNOFF_FLAGS=--record`` (``signoff-25``) there. The stages
through global routing kept ``rebuild-11``'s databases, since their inputs'
checksums were unchanged; the clock routing stage and every later stage ran
again, since the clock routing stage's script changed. The stages from
clock routing to the views took 76 minutes. The method and the runs before
it are in `Clock wires held from the trim <clock_freeze.rst>`_.

Stages
------

Figures from the stage logs and summaries (``freeze_04/stage_summaries.txt``),
at SS for setup and FF for hold, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock routing
     -
     -
     - 2,306 clock nets routed in 654 s, then every signal net in 1,261 s
       with 0 violations; 35 clock nets gave way; 150,355 signal wires set
       aside and stripped
   * - clock trims
     -
     -
     - taps 12.7 to 25.7 ps at SS and 12.4 to 19.1 ps at FF, none trimmed
   * - detailed routing
     - -12.0
     - +2.4
     - 150,355 nets took their set-aside wires, 0 left to route; 0
       violations (595 s); 0 of 2,306 clock nets changed
   * - post-route ECO
     - +5.7
     - +5.0
     - 72 nets routed again, no neighbour's net, 0 router violations, 0 of
       2,306 clock nets changed
   * - Vt trim and recovery
     - +5.7
     - +5.3
     - 16,701 cells raised one flavour; clock spread 82.9 ps

The final DEF's SHA-256 is
``9101936cbd1c1451c0b51b6f3c0b3be31ba14173abc9e2110acc5ce771c6e804``,
that of ``rebuild-11``: the clock routing stage's signal routing repeats
``rebuild-11``'s routing stage at 14 threads, so the layout is the same and
the layout picture is ``rebuild_11_layout.png``. What differs is the trim
database ``7_1_clock_route.odb``, which now holds the clock wires that the
signal routing left. The GDS differs from ``rebuild-11``'s in its bytes.

Sign-off (signoff-25)
---------------------

``signoff-25`` (``freeze_04/signoff_25.txt``) ended ``SIGNOFF PASS
erding_sfp: 27 passed`` and wrote its 16 recorded figures to
``signoff.csv``, each equal to ``signoff-24``'s: functional setup at SS
+5.949 ps, hold at FF +3.728 ps, cell area 19,875.9 um2, power 101.142 mW,
wire length 711,215 um. The shift mode's first path from ``scan_en`` in
``timing/shift/SS/setup.rpt`` (lines 381 to 433) is line for line the one in
``rebuild_11/scan_en_path.txt`` (+6.19 ns).

Project checks
--------------

The same ``make signoff`` ran the project's checks on the final database,
and all eight passed (``build/erding_sfp/logs/signoff_summary.txt``):
four-state, check-slvt, scan-shift, check-floorplan, check-slices,
check-feeds, check-clocks and check-clock-freeze. check-clocks read the
core_clk registers' spread as 82.9 ps at SS and 61.7 ps at FF, and the
macro taps 19.0 to 31.4 ps ahead at SS. check-clock-freeze compared every
clock net's shapes between the trim database and ``final.odb``::

    Clock nets compared: 2306, changed: 0, missing: 0
    PASS check-clock-freeze: build/erding_sfp/final.odb

After the sign-off run, ``make hold-cells``, ``power-breakdown``,
``spares``, ``clock-branches`` and ``check-views``, one after another at
``THREADS=8``, on the same final database printed
the figures of ``rebuild-11``'s reports line for line (log lines that name
the build folder, the thread count or a step's time aside): 2,307 hold
cells, 101.143 mW with 0.134 mW in the spare cells, a worst spare reach of
24.19 um with 12 to 17 loads a tie cell, gated core_clk registers at a mean
of 403.9 ps and a spread of 77.1 ps at SS, and the views within 0.9 ps of
the block with the LEF's pins equal to release 1.1's.
