Clean build of release 1.2 (rebuild-09)
=======================================

``rebuild-09`` built release 1.2 from a fresh clone of ``d2f7629`` with
``build/`` linked to an empty folder: ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, from synthesis to the project's checks in 162
minutes, at most 27.2 GB. Against ``rebuild-08`` it adds the V1 corner
obstructions of the clock routing stage (``v1_guard.rst``) and the Vt
recovery's slew check. Its sign-off run ``signoff-20`` ended SIGNOFF PASS,
and the seven project checks passed after it.

.. image:: rebuild_09_layout.png

The picture is ``rebuild-09``'s final database, with the bank macros (dark)
on the south edge, flip-flops in blue and logic in green.

Stages
------

Synthesis to placement and global routing wrote the same databases as
``rebuild-08`` byte for byte; ``6_cts.odb`` differs in its file but leads to
the same global-route database. From clock routing on, the obstructions
change the router's pin access (``rebuild_09/checksums.txt``). Figures from
the flow's stage summaries (``rebuild_09/stage_summaries.txt``), at SS for
setup and FF for hold, on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree
     - -19.6
     - +0.2
     - 2,627 hold cells, as in ``rebuild-08``
   * - global routing, repaired
     - +0.1
     - +8.0
     - as in ``rebuild-08``
   * - clock routing and trims
     -
     -
     - obstructions on 17 masters; router 2,581 to 0 violations in four
       iterations (683 s); taps 14.5 to 30.7 ps at SS and 12.5 to 20.2 ps at
       FF on the routed clock wires; no cell trimmed
   * - detailed routing
     - -35.5
     - -5.4
     - 0 violations, route repair idle; the wires of all 2,326 clock nets
       changed (1,454 s)
   * - post-route ECO
     - +5.8
     - +5.2
     - 111 nets of changed cells routed again, no neighbour's net, no clock
       net, 0 router violations (845 s of detailed routing)
   * - Vt trim and recovery
     - +5.8
     - +5.2
     - 14,670 cells raised one flavour, 13 swaps taken back for slew, the 50
       ps floor round taken back whole; clock spread 96.6 ps

Routed setup started 27 ps worse than in ``rebuild-08`` (-35.5 against -8.4
ps). The ECO closed it with 111 nets routed again, as many as in
``rebuild-08``. ``trace-01`` later found the loss in bank 3's write-data
paths, whose nets the routing stage's second global route sent round the
macro (record Setup lost between global and detailed routing).

Sign-off (signoff-20)
---------------------

``signoff-20`` (``rebuild_09/signoff_20.txt``) ended ``SIGNOFF PASS
erding_sfp: 27 passed``, with lock, frozen, antenna, rebuilt, levels, faults
and record not applicable (the clone has no lock beside it; the record check
writes the figures). Among its figures:

- slack, 36 of 36: setup +6.2 ps at SS, +182.4 ps at TT, +254.5 ps at FF;
  hold +5.33 ps at FF, +11.8 ps at TT, +17.5 ps at SS (functional; shift
  mode +832 ps setup and the same hold);
- clocks, 16 of 16: skew 84.8 ps, port skew 33.7 ps, clock slew 37.6 ps;
- drc, 3 of 3: no marker (29,427 stock markers, against 30,001 in
  ``signoff-19``), in the deck's sampled windows;
- electrical 13 of 13, LVS 7 of 7, equivalence 6 of 6, gate-level
  simulation 24 of 24, IR drop 2.09% (13.2 mV), routing 6 of 6;
- goals 11 of 11: cell area 19,966.6 um2, power 100.706 mW, throughput 0.946
  and 0.954 voxel/cycle, lines 99.81% and branches 99.18%, mutants 26 of 30
  and 18 of 20; utilization 62.6%.

The project checks of ``make signoff`` passed: four-state, SLVT share
(2.74%), scan shift through the nine chains, floorplan and scan, slices
(1,840 registers beside 8 macros), feed points (175 VDD and 140 VSS, every
macro within 1.18 um) and clocks (core_clk spread 96.6 ps at SS and 64.9 ps
at FF; macro taps 18.3 to 34.7 ps at SS and 12.8 to 25.0 ps at FF).

Counts on the final database
----------------------------

After ``signoff-20``, on the same build folder:

- ``make hold-cells`` (``rebuild_09/hold_cells.txt``): 2,849 hold cells,
  290.1 um2, 1.45% of the standard-cell area: 2,627 at the clock tree stage,
  204 at global routing, 12 after routing, 6 tap delay cells; 511 feed only
  scan inputs. Release 1.1: 15,787.
- ``make power-breakdown`` (``rebuild_09/power_breakdown.txt``): 100.707 mW,
  within 1 uW of ``signoff-20``: clock network 7.85 mW, registers 7.43,
  combinational 14.37, hold cells 0.084, macros 46.98 plus 24.0.
- ``make clock-branches`` (``rebuild_09/clock_branches.txt``): gated
  registers 441.8 ps at SS (399.1 to 478.0) and 294.3 ps at FF (266.3 to
  323.8); ungated 426.4 and 286.7 ps; macro clock pins 410.2 and 272.1 ps;
  all registers spread 96.6 ps at SS, 64.9 ps at FF.
- ``make check-views`` (``rebuild_09/check_views.txt``): LEF pins equal
  release 1.1's list; the SS and FF models within 0.8 ps of the block.

Final DEF SHA-256 ``f1eb336a8004d6258ae300a9ffdb917f771dd354c73c20b543439f1dfb79cbb3``.

Release run (signoff-21)
------------------------

The clone was brought to ``c9dc625``, which adds the recorded figures of
``signoff-20`` to ``runs/signoff.csv``, and ``signoff run
signoff/erding_sfp.toml -D build=build/erding_sfp --out
build/signoff/release_1_2 -j 4 --release`` ran on the same final database
(``rebuild_09/signoff_21.txt``): ``SIGNOFF PASS erding_sfp: 28 passed``,
with record 18 of 18 (the figures equal ``signoff-20``'s), in 47 minutes
and at most 23.3 GB. Release 1.2 is this database.
