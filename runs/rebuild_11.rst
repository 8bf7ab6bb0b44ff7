Release 1.3 build with scan_en timed in shift (rebuild-11)
==========================================================

``rebuild-11`` built the block from a fresh clone of ``a5b0f11`` with an
empty build folder: ``make final views THREADS=14`` in 130 minutes, then
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (``signoff-24``) on the
same folder. Its design, flow and constraint files are those of
``rebuild-10`` with the ``scan_en`` tree rebuilt at the start of global
routing and the reset crossings listed for the shift mode. Up to the clock
tree it repeats ``rebuild-10`` exactly (the same placement and tree
summaries).

Stages
------

Figures from the flow's stage summaries (``rebuild_11/stage_summaries.txt``)
and logs, at SS for setup and FF for hold, on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - -0.7
     -
     - 148,595 cells placed, 59.53%
   * - clock tree
     - -32.8
     - +1.0
     - 2,074 hold cells
   * - global routing
     - -54.9
     - -2.1
     - ``scan_en`` tree: 1,211 placement buffers taken out, 4 top, 32
       middle and 512 leaf buffers over 18,661 loads; 269 slew and 4
       capacitance misses before repair, none after
   * - global routing, repaired
     - 0.0
     - +8.0
     - no overflow; 309,528 instances in the database
   * - clock routing and trims
     -
     -
     - 2,306 clock nets routed in 842 s; taps 12.7 to 25.7 ps at SS and
       12.4 to 19.1 ps at FF, none trimmed
   * - detailed routing
     - -12.0
     - +2.4
     - 0 violations; 35 of 2,306 clock nets changed shape (1,562 s)
   * - post-route ECO
     - +5.7
     - +5.0
     - 72 nets routed again, no neighbour's net, 0 router violations, no
       clock net changed, 1,024 spare cells unchanged
   * - Vt trim and recovery
     - +5.7
     - +5.3
     - 16,701 cells raised one flavour; clock spread 82.9 ps

The final DEF's SHA-256 is
``9101936cbd1c1451c0b51b6f3c0b3be31ba14173abc9e2110acc5ce771c6e804``.
The layout picture is ``rebuild_11_layout.png``.

Sign-off (signoff-24)
---------------------

``signoff-24`` (``rebuild_11/signoff_24.txt``) ended ``SIGNOFF PASS
erding_sfp: 27 passed`` and wrote its 16 recorded figures to
``signoff.csv``. Functional setup at SS is +5.9 ps and hold at FF +3.73 ps,
on the port path from ``wload_tdata[32]``; cell area 19,875.9 um2, power
101.14 mW, IR drop 2.09%, clock slew 39.3 ps at TT, port registers within
35.2 ps of the clock mean at SS. The crossing check passed with the shift
mode's reset entries.

The shift mode times ``scan_en`` with its 3 ns budget. Setup at SS passes
by 0.85 ns, on the reset pin's maximum delay; the report's first path from
``scan_en`` (``rebuild_11/scan_en_path.txt``) reaches the test enable of
``datapath.sum.group_gate.gate_clone7`` 0.52 ns after the pin, through the
input buffer, two wire buffers and one top, middle and leaf buffer, with
+6.19 ns of slack. Hold in shift at FF passes by +3.73 ps on the same
``wload_tdata[32]`` path as the functional mode.

Project checks and reports
--------------------------

The same ``make signoff`` ran the project's checks on the final database:
four-state, check-slvt (2.85% SLVT), scan-shift, check-floorplan,
check-slices, check-feeds and check-clocks passed. check-clocks read the
core_clk registers' spread as 82.9 ps at SS and 61.7 ps at FF, and the macro
taps 19.0 to 31.4 ps ahead at SS and 15.8 to 25.4 ps at FF.
check-clock-freeze failed, as listed in ``tb/pending``::

    Clock nets compared: 2306, changed: 35, missing: 0
    FAIL clock wires differ from the trim database

After the sign-off run, on the same final database: ``make hold-cells``
counted 2,307 hold cells (2,074 from the clock tree stage, 216 from global
routing, 10 from the ECO, 7 tap delays), 1.18% of the standard cell area;
``make power-breakdown`` gave 101.143 mW, 0.85 uW above sign-off, with
0.134 mW in the spare cells; ``make spares`` found 1,024 spare cells in 64
groups, 134.37 um2, a worst reach of 24.19 um and 12 to 17 loads a tie
cell; ``make clock-branches`` gave gated core_clk registers a mean of
403.9 ps and a spread of 77.1 ps at SS; ``make check-views`` passed, with
the LEF's pins equal to release 1.1's and the models within 0.9 ps of the
block.
