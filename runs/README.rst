Runs
====

Each run ran the flow's scripts on a committed state of the repository,
through ``make`` or, from routing on, by calling the stage's script on a
copy of the previous run's database. Timing is at SS with the repair constraints (5% derate, 28 ps
setup uncertainty); until the clock tree is built the clocks are ideal.
Hold is the worst at FF before hold repair. From routing on, timing is on
extracted parasitics (global routes for ``route-02`` and the ``grt`` runs), and hold is the worst
at FF after the last repair. The records explain the runs
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells placed
     - Utilization
     - Record
   * - ``synth-f4``, ``synth-f5``
     - flat ABC
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 98,354 and 115,556 synthesized
     - 
     - ``first_synthesis.rst``
   * - ``place-01``
     - flat ABC, default adders
     - detailed placement
     - -531.5
     - -743.1
     - -60.8
     - not routed
     - not routed
     - 119,634
     - 64.1%
     - ``placement_adders.rst``
   * - ``place-02``
     - flat ABC, Kogge-Stone adders
     - detailed placement
     - -292.0
     - -370.2
     - -52.6
     - not routed
     - not routed
     - 126,898
     - 64.7%
     - ``placement_adders.rst``
   * - ``place-03``
     - per-module ABC mapped for delay, re-pipelined column path
     - detailed placement
     - -8.9
     - -0.156
     - -53.4
     - not routed
     - not routed
     - 143,519
     - 58.6%
     - ``place_03.rst``
   * - ``cts-01``
     - as ``place-03``
     - clock trees, repair, detailed placement
     - -34.3
     - -1.69
     - -44.1
     - not routed
     - not routed
     - 158,398
     - 
     - ``cts_01.rst``
   * - ``cts-02``
     - as ``place-03``
     - clock trees with balanced gate branches, repair
     - -29.6
     - -2.02
     - +0.8
     - not routed
     - not routed
     - 162,430
     - 
     - ``cts_02.rst``
   * - ``route-01``
     - as ``place-03``, trees of ``cts-01``
     - detailed routing
     - -126.1
     - -17.1
     - -49.9
     - 0
     - 0
     - 160,238
     - 63.9%
     - ``route_01.rst``
   * - ``signoff-01``
     - final database of ``route-01``
     - whole sign-off run: SIGNOFF FAIL
     - -126.1
     - -17.1
     - -46.5
     - 0
     - 0
     - 160,238
     - 63.9%
     - ``signoff_01.rst``
   * - ``eco-01``
     - routed ``route-01``
     - ECO with incremental routing (second attempt)
     - -15.2
     - -0.17
     - +2.1
     - 0
     - 0
     - 163,978
     - 
     - ``eco_01.rst``
   * - ``signoff-02``
     - final database of ``eco-01``
     - sign-off slack, electrical and clocks: FAIL
     - -16.5
     - -0.18
     - +2.1
     - 0
     - 
     - 163,978
     - 
     - ``signoff_02.rst``
   * - ``route-02``
     - as ``place-03``, trees of ``cts-02``
     - global routing and fill
     - -119.2
     - 
     - -8.3
     - 0
     - not routed
     - 
     - 
     - ``cts_02.rst``
   * - ``rc-01``
     - as ``route-01``
     - wire estimates of ``route-01`` against its extraction, no new database
     - -126.1
     - -17.1
     - -49.9
     - 0
     - 0
     - 160,238
     - 63.9%
     - ``rc_correlation.rst``
   * - ``grt-01``
     - as ``place-03``, trees of ``cts-02``
     - global routing, repair on the global routes, fill
     - -41.3
     - -1.94
     - -0.4
     - 0
     - not routed
     - 162,687
     - 
     - ``grt_repair.rst``
   * - ``grt-02``
     - as ``place-03``, trees of ``cts-02``
     - hold repair on the global routes; stopped at the repeaters for the broadcast and sum
     - -21.5
     - -1.26
     - +5.2
     - 0
     - not routed
     - 
     - 
     - ``grt_repair.rst``
   * - ``grt-03``
     - as ``place-03``, trees of ``cts-02``
     - repair on the global routes, repeaters on M5-M7 for the broadcast and sum, fill
     - -21.5
     - -1.26
     - +5.2
     - 0
     - not routed
     - 162,752
     - 
     - ``grt_repair.rst``
   * - ``cts-03``
     - as ``place-03``
     - clock trees with split leaves and stronger macro taps, repair
     - -19.0
     - -0.94
     - +1.8
     - not routed
     - not routed
     - 162,457
     - 
     - ``cts_03.rst``
   * - ``place-04``
     - new RTL (``bc1ce06``), platform RC
     - detailed placement
     - -10.2
     - -0.32
     - 
     - 
     - 
     - 143,875
     - 58.75%
     - ``route_03.rst``
   * - ``place-05``
     - as ``place-04``, 15 ps repair margin
     - detailed placement
     - +4.2
     - 0
     - 
     - 
     - 
     - 143,873
     - 58.76%
     - ``route_03.rst``
   * - ``place-06``
     - as ``place-05``, calibrated wire RC
     - detailed placement
     - +0.1
     - 0
     - 
     - 
     - 
     - 143,961
     - 58.82%
     - ``route_03.rst``
   * - ``cts-04``
     - ``place-06``, late gates moved up
     - clock trees, repair
     - -48.5
     - -5.15
     - -0.7
     - 
     - 
     - 162,965
     - 
     - ``route_03.rst``
   * - ``route-03``
     - ``cts-04``
     - global routing with repair (+0.2 ps, hold +3.9 ps), detailed routing, extraction
     - -16.9
     - -0.03
     - -11.9
     - 0
     - 0
     - 
     - 
     - ``route_03.rst``
   * - ``signoff-03``
     - final database of ``route-03``
     - sign-off parasitics, slack, electrical and clocks: FAIL
     - -16.4
     - -0.03
     - -11.7
     - 0
     - 0
     - 
     - 
     - ``signoff_03.rst``
   * - ``rebuild-01``
     - frozen RTL, clean checkout of ``d58b20b``
     - ``make signoff`` from an empty folder: placement -5.3 ps, trees -22.6 ps, global routes repaired to +0.1 ps (hold +5.0 ps), detailed routing, extraction
     - -8.4
     - -0.01
     - -9.4
     - 0
     - 0
     - 147,090 placed
     - 59.6%
     - ``rebuild_01.rst``
   * - ``eco-03``
     - routed ``rebuild-01``
     - ECO with mirroring: 119,108 nets routed again
     - +10.2
     - 0
     - -8.8
     - 0
     - 0
     - 
     - 
     - ``rebuild_01.rst``
   * - ``eco-04``
     - routed ``rebuild-01``
     - ECO without mirroring: detailed routing stopped on 7,588 broken nets
     - 
     - 
     - 
     - 0
     - not routed
     - 
     - 
     - ``rebuild_01.rst``
   * - ``signoff-04``
     - final database of ``eco-03``
     - whole sign-off run with ``--record``: SIGNOFF FAIL
     - +10.2
     - 0
     - -8.8
     - 0
     - 0
     - 
     - 
     - ``signoff_04.rst``
   * - ``rebuild-02``
     - frozen RTL, flow of ``e9d0cf3``
     - clean rebuild through detailed routing
     - -11.5
     - -0.02
     - -8.8
     - 0
     - 0
     - 147,090 placed
     - 59.6%
     - ``rebuild_02.rst``
   * - ``eco-05``
     - routed ``rebuild-02``
     - ECO with tap trims on routed wires and a 20 ps scan-input hold margin
     - -0.2
     - 0
     - -8.4
     - 0
     - 0
     - 167,232
     - 66.4%
     - ``rebuild_02.rst``
   * - ``signoff-05``
     - final database of ``eco-05``
     - whole sign-off run with ``--record``: SIGNOFF FAIL
     - -0.25
     - 0
     - -8.4
     - 0
     - 0
     - 167,232
     - 66.4%
     - ``signoff_05.rst``
   * - ``rebuild-03``
     - frozen RTL, flow of ``74d8dab``
     - clean rebuild through detailed routing
     - -11.5
     - -0.02
     - -8.8
     - 0
     - 0
     - 147,090 placed
     - 59.6%
     - ``rebuild_03.rst``
   * - ``eco-06``
     - routed ``rebuild-03``
     - ECO that sized port-register clock cells up unmeasured: stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rebuild_03.rst``
   * - ``eco-07``
     - routed ``rebuild-03``
     - ECO without clock-gate buffers, port registers sized by measurement
     - -0.05
     - -0.00
     - +1.4
     - 0
     - 0
     - 
     - 
     - ``rebuild_03.rst``
   * - ``vt-trim-01``
     - ``eco-07``
     - Vt swaps for setup on the routed ECO, no routing
     - +11.06
     - 0
     - +1.40
     - 0
     - 0
     - 
     - 
     - ``rebuild_03.rst``
   * - ``signoff-06``
     - final database of ``vt-trim-01``
     - whole sign-off run with ``--record``: SIGNOFF FAIL on two open nets
     - met
     - 0
     - met
     - 0
     - 0
     - 
     - 
     - ``signoff_06.rst``
   * - ``rebuild-04``
     - frozen RTL, flow of ``45e6d98``
     - clean rebuild through detailed routing
     - -11.5
     - -0.02
     - -8.8
     - 0
     - 0
     - 147,090
     - 59.59%
     - ``rebuild_04.rst``
   * - ``eco-08``
     - routed ``rebuild-04``
     - the ECO of ``eco-07`` on the same inputs
     - -0.54
     - -0.00
     - +0.93
     - 0
     - 0
     - 
     - 
     - ``rebuild_04.rst``
   * - ``vt-trim-02``
     - ``eco-08``
     - Vt swaps for setup, no routing
     - +9.70
     - 0
     - +0.93
     - 0
     - 0
     - 
     - 
     - ``rebuild_04.rst``
   * - ``signoff-08``
     - final database of ``vt-trim-02``
     - whole sign-off run with ``--record``: SIGNOFF PASS; clock check failed on a spread of 128.4 ps
     - +9.7
     - 0
     - +0.93
     - 0
     - 0
     - 167,459
     - 66.4%
     - ``rebuild_04.rst``
   * - ``vt-trim-03``
     - ``eco-08``
     - Vt swaps for setup, then two clock cell swaps for the spread (``2718821``)
     - +9.70
     - 0
     - +0.93
     - 0
     - 0
     - 
     - 
     - ``rebuild_04.rst``
   * - ``signoff-09``
     - final database of ``vt-trim-03``
     - whole sign-off run with ``--record``: SIGNOFF PASS, every project check passed, spread 112.7 ps
     - +9.7
     - 0
     - +0.93
     - 0
     - 0
     - 167,459
     - 66.4%
     - ``signoff_09.rst``
   * - ``signoff-10``
     - final database of ``vt-trim-03``
     - release run with ``--release`` at ``faf37a4``: SIGNOFF PASS, record met
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_09.rst``
   * - ``saturation-01``
     - patched RTL, final database of ``rebuild-04``
     - saturation status ECO, routed: equivalence and frozen pass, FF hold missed at STATUS bit 7
     - +9.31
     - 0
     - -0.95
     - 
     - 0
     - +35
     - 
     - ``saturation_01.rst``
   * - ``saturation-02``
     - final database of ``rebuild-04``
     - the ECO with hold checked at STATUS bit 7 (5 delay cells); stopped by hand in detailed routing
     - 
     - 
     - 
     - 
     - 
     - +40
     - 
     - ``saturation_02.rst``
   * - ``rebuild-05``
     - frozen RTL, flow of ``d9d99fe``
     - clean rebuild of release 1.0 through the views; equal to ``rebuild-04`` through detailed routing, final DEF not equal
     - +9.72
     - 0
     - +0.92
     - 0
     - 0
     - 
     - 
     - ``rebuild_05.rst``
   * - ``saturation-03`` to ``-05``
     - final database of ``rebuild-05``
     - the ECO stopped: no access point on an untouched pin (DRT-1231), then fill placed over restored fill (DPL-0033), then DRT-1231 again
     - 
     - 
     - 
     - 
     - 
     - +40
     - 
     - ``rebuild_05.rst``
   * - ``saturation-06``
     - final database of ``rebuild-05``
     - the ECO routed after a second router run; 27 violations left
     - +8.99
     - 0
     - +0.83
     - 0
     - 27
     - +40
     - 
     - ``rebuild_05.rst``
   * - ``route-repair-01``
     - ``saturation-06``
     - 28 nets of the violations routed again
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - ``rebuild_05.rst``
   * - ``signoff-11``
     - final database of ``route-repair-01`` (release 1.1)
     - whole sign-off run of the ECO's configuration with ``--record``: SIGNOFF PASS, every project check passed
     - +9.1
     - 0
     - +0.83
     - 0
     - 0
     - 167,499
     - 66.45%
     - ``rebuild_05.rst``
   * - ``rebuild-06``
     - frozen RTL, flow of ``6ba1f21``
     - one ``make signoff`` from a fresh clone and an empty build folder; timing ECO ended as ``eco-07``, a third final DEF (``9160eb9a``)
     - +11.06
     - 0
     - +1.40
     - 0
     - 0
     - 
     - 
     - ``rebuild_06.rst``
   * - ``saturation-07``
     - final database of ``rebuild-06``
     - the ECO routed with no violation and no pin without access point; route repair had nothing to do
     - +10.64
     - 0
     - +1.41
     - 0
     - 0
     - +40
     - 
     - ``rebuild_06.rst``
   * - ``signoff-12``
     - final database of ``saturation-07`` (release 1.1)
     - whole sign-off run of the ECO's configuration with ``--record``: SIGNOFF PASS
     - +10.6
     - 0
     - +1.41
     - 0
     - 0
     - 167,499
     - 66.45%
     - ``rebuild_06.rst``
   * - ``signoff-13``
     - final database of ``rebuild-06``
     - release 1.0's whole sign-off run in ``rebuild-06``'s ``make signoff``; the session ended before it did, no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rebuild_06.rst``
   * - ``rebuild-07``
     - frozen RTL, flow of ``9cacaea``
     - one ``make signoff`` from a fresh clone and an empty build folder; routed database equal to ``rebuild-06``'s, timing ECO's not, a fourth final DEF (``82d23058``)
     - +11.02
     - 0
     - +1.40
     - 0
     - 0
     - 
     - 
     - ``rebuild_07.rst``
   * - ``saturation-08``
     - final database of ``rebuild-07``
     - the ECO routed with no violation and no pin without access point; route repair had nothing to do
     - +10.72
     - 0
     - +1.41
     - 0
     - 0
     - +40
     - 
     - ``rebuild_07.rst``
   * - ``signoff-14``
     - final database of ``saturation-08`` (release 1.1)
     - whole sign-off run of the ECO's configuration with ``--record``: SIGNOFF PASS, every project check passed
     - +10.7
     - 0
     - +1.41
     - 0
     - 0
     - 167,499
     - 66.45%
     - ``rebuild_07.rst``
   * - ``signoff-15``
     - final database of ``rebuild-07`` (rebuilt release 1.0)
     - release 1.0's whole sign-off run in ``make signoff``: SIGNOFF PASS, record check 18 of 18 against ``signoff-09``, every project check passed
     - +11.0
     - 0
     - +1.40
     - 0
     - 0
     - 167,459
     - 66.43%
     - ``rebuild_07.rst``
   * - ``signoff-16``
     - final database of ``saturation-08`` (release 1.1)
     - release run of the ECO's configuration with ``--release`` at ``79151c9``: SIGNOFF PASS, record met
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rebuild_07.rst``
   * - ``baseline-1.1``
     - final database of ``saturation-08`` (release 1.1)
     - hold cells by role (15,787), power by group at SS (103.674 mW, equal to ``signoff-14``), core_clk insertion by branch kind
     - 
     - 
     - 
     - 
     - 
     - 167,499
     - 
     - ``baseline_1_1.rst``
   * - ``hold-corr-01``
     - ``rebuild-07``, release 1.0 flow
     - hold at FF and SS on the tree stage and global-route estimates against the routed extraction, by class of endpoint
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``hold_correlation.rst``
   * - ``eco-09``
     - ``rebuild-07``'s ``7_route.odb``
     - release 1.1's ECO twice with step checksums on 7 threads: steps 1 to 7 equal, step 8 differs in one cell's orientation from ``optimize_mirroring``
     - -11.5 before
     - 
     - -8.8 before
     - 
     - 
     - 
     - 
     - ``eco_repeat.rst``
   * - ``eco-10``
     - ``rebuild-07``'s ``7_route.odb``
     - first ECO without mirroring: 653 nets stripped, detailed routing broke 7,816 untouched nets that extraction had rewritten, segmentation fault
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_repeat.rst``
   * - ``cr-01``
     - ``rebuild-07``'s ``7_1_global_route.odb``
     - clock nets alone routed (3,274 nets, 25 minutes on 4 threads, 0 violations); taps 17.9 to 38.7 ps ahead at SS and 13.5 to 26.2 ps at FF on the routed clock wires
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``dev_12.rst``
   * - ``cts-05`` to ``cts-09``
     - release 1.2, ``dev-12``'s placement
     - clock tree trials: cloned gates, designed trunk, branch buffers, scan order by leaf; ``cts-09`` 1,226 hold buffers
     - -19.6
     - -0.70
     - +3.8
     - 
     - 
     - 155,588
     - 
     - ``clock_tree_trials.rst``
   * - ``dev-12``
     - release 1.2 (release 1.1's RTL merged)
     - development build to the final database: after the ECO setup +5.6 ps and FF hold +5.1 ps on the flow's extraction, 2,325 hold cells, 19,897 um2 of standard cells, clock check passed; the ECO's router reported 64 violations
     - +5.6
     - 0
     - +5.1
     - 0
     - 64
     - 
     - 
     - ``dev_12.rst``
   * - ``signoff-17``
     - final database of ``dev-12`` (release 1.2, development)
     - sign-off with ``--only`` placement, electrical, slack, power, clocks, routing and goals: SIGNOFF FAIL on goals alone (function figures not measured); cell area 19,897 um2, power 100.77 mW
     - +6.1
     - 0
     - +5.22
     - 
     - 
     - 
     - 
     - ``dev_12.rst``
   * - ``eco-11``
     - ``dev-12``'s ``7_2_eco.odb``
     - route repair of the ECO router's leftovers: 64 violations naming 74 signal nets, stripped and routed again in one round, 0 left
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``dev_12.rst``
   * - ``rebuild-08``
     - release 1.2, clean clone of ``e7a7e8c``, empty build folder
     - ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from synthesis to sign-off in 158 minutes; 2,627 hold cells at the clock tree stage, ECO 111 nets, 0 router violations
     - +8.2
     - 0
     - +5.07
     - 0
     - 0
     - 152,191
     - 62.6%
     - ``rebuild_08.rst``
   * - ``signoff-18``
     - ``rebuild-08``'s final database
     - whole sign-off with ``--record``: SIGNOFF FAIL on electrical (seven enables 323.9 ps of slew after a Vt recovery swap) and drc (two V1.S.2 markers at clock branch pins); 25 checks and the seven project checks passed; figures not committed
     - +8.4
     - 0
     - +5.19
     - 
     - 2
     - 152,191
     - 62.6%
     - ``rebuild_08.rst``
   * - ``signoff-19``
     - ``rebuild-08`` restarted at the Vt trim (``91857db``)
     - whole sign-off with ``--record``: SIGNOFF OPEN, 26 checks passed, electrical passed after the Vt recovery's slew check, drc open on the two V1.S.2 markers of ``tb/pending``
     - +8.4
     - 0
     - +5.19
     - 
     - 2
     - 152,191
     - 62.6%
     - ``rebuild_08.rst``
   * - ``eco-12``
     - ``rebuild-08``'s ``7_route.odb``
     - the ECO a second time at 14 threads with step checksums: the same ``7_2_eco.odb`` as ``rebuild-08``'s run (``15f8c4ff...``), 111 nets rerouted, 0 router violations
     - +10.8
     - 0
     - +5.3
     - 
     - 0
     - 
     - 
     - ``eco_repeat.rst``
   * - ``hold-corr-02``
     - ``rebuild-08``'s clock tree, global route and routed databases
     - ``make correlate-hold``: stage estimates against the routed extraction on release 1.2; one endpoint below zero at FF after routing (a scan hop)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``hold_correlation.rst``
   * - ``v1-diag-01``
     - ``rebuild-08``'s final GDS
     - the deck's V1 spacing rules alone on the whole die (diagnostic, not sign-off): V1.S.2 4 markers, all at DC clock gates' CLK pins; V1.S.4 3,748 (stock)
     - 
     - 
     - 
     - 
     - 4
     - 
     - 
     - ``v1_guard.rst``
   * - ``cr-02``
     - ``rebuild-08``'s ``7_1_global_route.odb``
     - clock routing with the V1 corner obstructions, 8 threads: 0 violations, no cut in an obstructed place
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``v1_guard.rst``
   * - ``rebuild-09``
     - release 1.2, clean clone of ``d2f7629``, empty build folder
     - ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in 162 minutes with the V1 corner obstructions; routed -35.5 ps, ECO 111 nets, 0 router violations; 2,849 hold cells
     - +5.8
     - 0
     - +5.2
     - 0
     - 0
     - 152,190
     - 62.6%
     - ``rebuild_09.rst``
   * - ``signoff-20``
     - ``rebuild-09``'s final database
     - whole sign-off with ``--record``: SIGNOFF PASS, 27 checks passed, drc without marker; the seven project checks passed; figures in ``runs/signoff.csv``
     - +6.2
     - 0
     - +5.33
     - 
     - 0
     - 152,190
     - 62.6%
     - ``rebuild_09.rst``
   * - ``signoff-21``
     - ``rebuild-09``'s final database, clone at ``c9dc625``
     - the release run (``--release``): SIGNOFF PASS, 28 checks passed, record 18 of 18
     - +6.2
     - 0
     - +5.33
     - 
     - 0
     - 152,190
     - 62.6%
     - ``rebuild_09.rst``
   * - ``v1-diag-02``
     - ``rebuild-09``'s final GDS
     - the deck's V1 spacing rules alone on the whole die (diagnostic, not sign-off): no V1.S.2 marker; V1.S.4 602 (stock)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``v1_guard.rst``
   * - ``trace-01``
     - ``rebuild-09``'s global-route, clock-trim and routed databases
     - setup at SS traced from global to detailed routing (``make route-trace``): +0.12 ps on the first global route, -36.89 ps on the routing stage's own global route, -35.53 ps routed; 21 failing endpoints, all bank 3's write data, whose nets the second global route sent round bank 3's macro
     - -35.5
     - -0.20
     - 
     - 
     - 
     - 
     - 
     - ``route_trace.rst``
   * - ``trace-02``
     - ``rebuild-08``'s global-route, clock-trim and routed databases
     - the same trace: +0.12 ps, -24.05 ps on the routing stage's global route, -8.36 ps routed; 4 failing endpoints in bank 3's and bank 6's write data, by the same detours
     - -8.4
     - -0.02
     - 
     - 
     - 
     - 
     - 
     - ``route_trace.rst``
   * - ``freeze-01``
     - ``rebuild-09``'s clock wires
     - trim and signal routing with the clock nets held: trim clean, router at 39 violations after iteration 5, killed for memory (34.4 GB) in iteration 6
     - 
     - 
     - 
     - 
     - 39
     - 
     - 
     - ``clock_freeze.rst``
   * - ``freeze-02``
     - ``rebuild-09``'s routed database
     - ECO with the clock nets held: 111 nets to route, 2,161 violations at 80% of the first iteration, stopped from outside
     - -35.5 before the ECO
     - -0.200 before the ECO
     - -5.4 before the ECO
     - 
     - 
     - 
     - 
     - ``clock_freeze.rst``
   * - ``dev-13``
     - release 1.3 flow with spare cells, ``db3c48c`` to clock routing, ``b177f7b`` from the trim on, routed as release 1.2
     - ``make signoff`` at 8 threads: 1,024 spare cells unchanged through every stage; routed -26.4 ps, ECO 133 nets, 0 router violations; 45 of 2,388 clock nets changed shape after the trim; 2,898 hold cells
     - +8.4
     - 0
     - +5.2
     - 0
     - 0
     - 153,359
     - 63.0%
     - ``spares.rst``
   * - ``signoff-22``
     - ``dev-13``'s final database
     - SIGNOFF PASS, 29 passed (not recorded, 2 jobs); the seven project checks passed when run afterwards
     - +8.3
     - 0
     - +5.31
     - 
     - 0
     - 153,359
     - 63.0%
     - ``spares.rst``
   * - ``dev-14``
     - ``dev-13``'s routed database, ECO script at ``aeb106b``
     - the ECO as merged (clock shape count, shared access retry) at 8 threads: 133 nets, 0 router violations, 2 of 2,388 clock nets changed by the ECO's routing, spares unchanged; the same figures as ``dev-13``'s ECO
     - +8.4
     - 0
     - +5.2
     - 
     - 0
     - 
     - 
     - ``clock_freeze.rst``
   * - ``bench-before``
     - ``913b758`` with ``voxel_input.sv`` of ``27cf1b2``
     - bench on RTL: 15 of 16 items, the ``stream_errors`` run stopped by the watchdog in view 5 at the first stray ``vin_tlast`` beat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``stray_tlast.rst``
   * - ``bench-after``
     - RTL at ``913b758``
     - bench on RTL: 16 of 16 items, 0.946 and 0.954 voxel/cycle
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``stray_tlast.rst``
   * - ``rebuild-10``
     - clean clone of ``2d929c4`` (voxel input change, ``scan_en`` free in shift), empty build folder
     - ``make final views THREADS=14`` in 122 minutes: routed -22.8 ps, ECO 140 nets, 0 router violations; 43 of 2,306 clock nets changed shape in routing
     - +9.2
     - 0
     - +5.0
     - 0
     - 0
     - 148,595 at placement
     - 59.5% at placement
     - ``rebuild_10.rst``
   * - ``signoff-23``
     - ``rebuild-10``'s final database, at ``b595362``
     - SIGNOFF FAIL, 25 passed: shift setup at SS -3.14 ns from ``scan_en`` through chains of up to 107 buffers, and the reset crossings unlisted for shift
     - -3140 (shift), +9.6 (func)
     - -5,546 (shift)
     - +3.2
     - 
     - 0
     - 
     - 
     - ``rebuild_10.rst``
   * - ``rebuild-11``
     - clean clone of ``a5b0f11`` (``scan_en`` tree by location, reset crossings listed for shift), empty build folder
     - ``make final views THREADS=14`` in 130 minutes: ``scan_en`` tree 4, 32 and 512 buffers; routed -12.0 ps, ECO 72 nets, 0 router violations; 35 of 2,306 clock nets changed shape in routing
     - +5.7
     - 0
     - +5.3
     - 0
     - 0
     - 148,595 at placement
     - 59.5% at placement
     - ``rebuild_11.rst``
   * - ``signoff-24``
     - ``rebuild-11``'s final database, at ``a5b0f11``, ``--record``
     - SIGNOFF PASS, 27 passed; ``scan_en`` in shift +6.19 ns at SS; project checks 7 of 8, check-clock-freeze failed (35 of 2,306)
     - +5.9
     - 0
     - +3.7
     - 
     - 0
     - 
     - 62.3% placed
     - ``rebuild_11.rst``
   * - ``freeze-03``
     - ``rebuild-11``'s build folder from clock routing on, with an uncommitted clock routing stage that routes the signal nets once, and held signal routing
     - detailed routing, stopped: the held session left 9 ``Lef58EolKeepOut`` markers at one MAJx2 pin against a held clock wire after two repair rounds; the ECO not run
     - 
     - 
     - 
     - 
     - 9
     - 
     - 
     - ``clock_freeze.rst``
   * - ``freeze-04``
     - ``rebuild-11``'s build folder from clock routing on, flow of ``2e7a678`` (signal wires set aside in clock routing and given back)
     - ``make final views THREADS=14``, 76 minutes from clock routing: 35 clock nets gave way in clock routing, 150,355 signal nets took their wires, 0 router violations, 0 of 2,306 clock nets changed in routing and in the ECO (72 nets); final DEF equal to ``rebuild-11``'s
     - +5.7
     - 0
     - +5.3
     - 0
     - 0
     - 
     - 
     - ``freeze_04.rst``
   * - ``signoff-25``
     - ``freeze-04``'s final database, at ``2e7a678``, ``--record``
     - SIGNOFF PASS, 27 passed, figures equal to ``signoff-24``'s; project checks 8 of 8, check-clock-freeze passed (0 of 2,306 changed)
     - +5.9
     - 0
     - +3.7
     - 
     - 0
     - 
     - 62.3% placed
     - ``freeze_04.rst``
   * - ``eco-13``
     - ``freeze-04``'s ``7_route.odb``, ``flow/eco.tcl`` at ``2e7a678``, 14 threads, step checksums
     - the ECO a second time: ``7_2_eco.odb`` equal to ``freeze-04``'s byte for byte (``863695d5...``), 72 nets, 0 router violations, 0 clock nets changed
     - +5.7
     - 0
     - +5.0
     - 
     - 0
     - 
     - 
     - ``eco_repeat.rst``
