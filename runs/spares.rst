Spare cells (dev-13)
====================

Release 1.3 places 64 groups of 16 RVT spare cells (architecture, section
Release 1.3: spare cells for metal-only changes). ``flow/spares.tcl`` runs in
the global placement stage, after ``global_placement`` and before the chains
are stitched. For each point of the 16 by 4 grid over the core it takes the
two adjacent free rows nearest the point, searching outwards, and places the
group's two rows of cells there (7.776 um of cells, at most 4.0 um a row).
Row sites count as taken under a macro with its 2.0 um halo, under a
slice's flop columns (the box round the fixed flops within 12 um of each
macro side), in the pin-access strips (1.5 um of core along the west and
north edges, which carry the pins), under a fixed cell (taps and slice
flops) and under a group already placed. The cells are FIRM from then on.

``dev-13`` ran the flow with the spare step at ``db3c48c`` from synthesis
to clock routing at 8 threads, and from the clock-routed database on to
sign-off in a second checkout at ``b177f7b`` (the same flow scripts, with
the floorplan check's spare items, ``make spares`` and the spare outlines
in the layout picture), with release 1.2's routing.

First trial
-----------

The first global placement with spares stopped in placement on an odb call
(``isDoNotTouch``, not ``getDoNotTouch``). Its database also showed that
``global_connect`` skips every dont-touch cell:

.. code-block:: text

   [WARNING ODB-0383] spare_0_0_aoi0 is marked do not touch and will be skipped in global connections.

896 gates and ties had their 1,792 supply pins open, which the extended
floorplan check also reported. The step now creates every cell, runs
``global_connect``, and only then makes the gates, ties and tie nets
dont-touch. The search first took 79 s, since it recomputed each row's free
spans for every candidate; with the spans cached and the rows searched
outwards from the grid point it takes 3 s and places every group on the
same sites (compared on ``rebuild-09``'s globally placed database).

Placed and routed figures
-------------------------

Every stage from placement to the Vt trim recorded the 1,024 spare cells at
its start and found them unchanged in master, place, orientation, status
and dont-touch flag before it wrote its database ("Spare cells unchanged in
the Vt trim: 1024"). No spare flop had to be moved off a chain end, in the
stitching or in the scan reorder. The tree put the 128 spare flops with the
other ungated registers under leaf buffers (545 ungated registers, 130 leaf
buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rebuild-09`` (release 1.2)
     - ``dev-13``
   * - Utilization after placement
     - 59.45%
     - 59.84%
   * - SS setup WNS after placement
     - +1.1 ps
     - +1.1 ps
   * - After the clock tree: SS WNS, FF hold WNS, hold cells
     - -19.6 ps, +0.2 ps, 2,627
     - -20.1 ps, +3.6 ps, 2,670
   * - Worst clock-pin slew after the tree (estimate)
     - 60.5 ps
     - 61.7 ps
   * - Routed, before the ECO: SS WNS, FF hold WNS
     - -35.5 ps, -5.4 ps
     - -26.4 ps, -6.1 ps
   * - After the ECO: SS WNS, FF hold WNS, nets routed again
     - +5.8 ps, +5.2 ps, 111
     - +8.4 ps, +5.2 ps, 133
   * - Vt recovery swaps, spread of all registers at SS
     - 14,670, 96.6 ps (sign-off)
     - 13,741, 87.6 ps (flow)
   * - Standard cell area (``make spares``)
     - 19,966.6 um2
     - 20,120.7 um2

``make spares`` on ``dev-13``'s final database:

.. code-block:: text

   Spare area 134.37 um2, 0.67% of the standard cell area of 20120.7 um2 and 0.38 points of utilization
   Worst reach 24.19 um (limit 30 um), from the row site at (243.62, 73.03) um to spare_9_3
   Tie loads 12 to 17 on 128 tie cells (limit 24)

Sign-off of the development build
---------------------------------

``signoff-22`` ran the sign-off command on ``dev-13``'s final database (not
recorded, 2 jobs) and ended ``SIGNOFF PASS erding_sfp: 29 passed``, with
structure, equivalence, LVS and DRC passing with the spares in the netlist
and the GDS. The run's ``make`` was stopped by mistake while the command
ran on (a process match meant for another run), so the project's checks
were run afterwards by the same targets on the same database, and all seven
passed (``dev_13/project_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-20`` (release 1.2)
     - ``signoff-22`` (``dev-13``)
   * - Setup at SS, hold at FF
     - +6.2 ps, +5.33 ps
     - +8.3 ps, +5.31 ps
   * - Cell area, power at SS
     - 19,966.6 um2, 100.71 mW
     - 20,120.7 um2, 101.02 mW
   * - Clock-pin slew at TT, port skew
     - 37.6 ps, 33.7 ps
     - 46.4 ps, 34.5 ps
   * - Static IR drop at SS
     - 2.09%
     - 2.09%
   * - All core_clk registers' spread at SS and FF (clock check)
     - 96.6 ps, 64.9 ps
     - 87.6 ps, 65.0 ps
   * - Macro taps at SS, FF
     - 18.3 to 34.7 ps, 12.8 to 25.0 ps
     - 21.0 to 34.9 ps, 14.7 to 28.1 ps
   * - SLVT share, hold cells
     - 2.74%, 2,849
     - 2.39%, 2,898
   * - Spare cells' power at SS (``make power-breakdown``)
     - none
     - 0.133 mW of 101.022 mW

The spare cells themselves draw 0.133 mW, nearly all of it the internal
power of the 128 flops' clock pins; their leaf buffers are counted with the
clock.

Checks of the plan
------------------

The floorplan and scan check holds each database to the plan (count and
kinds per group, FIRM, dont-touch on gates and ties only, supplies, no cell
on a macro with its halo or on a slice's flop column, reach, tie loads, tied
inputs, open outputs, and spare flops on a chain at neither end, with SE on
``scan_en`` and CLK on ``core_clk``). ``make check-floorplan-test`` writes
four bad databases from a good one and passes only if the check fails on
each on its planted item. In CI at ``116af37`` (fresh clone, empty
``HOME``), on the globally placed database:

.. code-block:: text

   floorplan-test: Planted: spare_0_0_inv0 drives spare_0_0_drv0
   floorplan-test: FAIL: 1 spare gate outputs connected to a load
   floorplan-test: Planted: removed 1024 spare cells
   floorplan-test: FAIL: no spare cells in build/erding_sfp/check_floorplan_bad/no_spares.odb
   floorplan-test: PASS check-floorplan-test: 4 of 4 bad inputs failed the check

The other two cases moved ``spare_2_0`` by (-5.886, 8.640) um onto bank 0's
slice flop column and stitched ``spare_0_0_flop0`` last, in front of
``scan_out[0]``, and the check failed on each. The scan shift simulation ran
through the lengthened chains of the globally placed database (1,969 flops
on each core chain, 128 more than release 1.2 in all) and passed in 197 s.
The same CI run ended ``ci: 11 passed, 0 failed`` in 836 s.

Weaknesses
----------

OpenROAD's buffering repairs (``repair_design`` and ``repair_timing`` with
buffering, at placement, the tree and global routing) skip only dont-touch
instances, and the spare flops can't be dont-touch while the chains and the
tree connect them. Those stages therefore do not skip the flops. They
verify them and stop on a change, which no stage of ``dev-13`` did. The
pin-access strips are taken as 1.5 um of core along the two edges that
carry pins, which the grid points never reach, and the floorplan check
does not know their extent. Whether a spare flop's leaf is the nearest
ungated one was not checked beyond the tree's own clustering.
