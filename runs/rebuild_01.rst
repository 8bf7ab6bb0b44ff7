Clean rebuild
=============

``rebuild-01`` is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder. It started at commit ``a8b0f45``. The
clone was moved forward to ``d58b20b`` while detailed routing ran, which
changed only the ECO script (slew margin, clock group buffers) and the view
scripts, so every stage ran on the files of ``d58b20b``. A second attempt at
the ECO (``eco-04``, without mirroring) failed, and the run was finished from
the first ECO's database with the clone at ``61e7e7e``, whose flow files
equal those of ``d58b20b``:
``make -o build/erding_sfp/7_2_eco.odb signoff``. The RTL is the frozen RTL of
``bc1ce06``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Synthesis
     - 5
     - 
     - 
     - 140,471 cells, 19,214.8 um2
   * - Floorplan, scan, slices
     - 4
     - 
     - 
     - 54.30% utilized
   * - Global placement
     - 13
     - 
     - 
     - synthesis buffers removed first
   * - Placement
     - 9
     - -5.3
     - 
     - 147,090 cells, 59.59%, SLVT 2.1%
   * - Clock trees
     - 34
     - -22.6
     - -2.6
     - 9,701 hold cells; one clock gate cloned by setup repair, 118.5 ps of
       clock slew at its pin on estimates
   * - Global routes
     - 15
     - -12.5, repaired to +0.1
     - -14.8, repaired to +5.0
     - no overflow, 961,662 um
   * - Detailed routing
     - 36
     - -8.4
     - -9.4 (SS +5.4)
     - no violation; timing on the flow's extraction
   * - ECO (``eco-03``)
     - 51
     - +10.2
     - -8.8, TNS -73 (SS -1.0)
     - 186 hold buffers, 39 slew buffers, 177 tie cells, 9 clock buffers;
       119,108 nets routed again, no violation
   * - Final, GDS, views
     - 17
     - 
     - 
     - 

The stages from an empty folder to the views took 3 hours 4 minutes on 14
threads, 43 minutes of it in the ECO's detailed routing of the stripped nets.

The ECO
-------

The ECO repaired setup and hold on the extracted routes, and hold reached
+5 ps on those parasitics. Mirroring after legalization then flipped 71,037
cells, which stripped 119,108 nets, so detailed routing routed nearly the
whole block again. On the new wires, hold at FF came back to -8.8 ps on scan
inputs of the window's lane FIFO and the voxel FIFO (TNS -73 ps) and to
-1.0 ps at SS.

``eco-04`` ran the same ECO without mirroring. It left 3,290 nets to route,
and detailed routing stopped after 30 minutes with 7,588 nets of broken
connectivity and 18,653 pins not visited, nearly all on nets that the ECO had
not touched. Mirroring was put back, and the cause is not known yet.

The ECO's clock step found no register clock pin over 60 ps at SS on this
tree. It buffered 36 clock-gate inputs at 84 to 160 ps, on three delay nets
of the tree builder that each feed gates up to 100 um apart. Sign-off does
not judge the slew at clock-gate inputs.

Sign-off
--------

The whole sign-off run ``signoff-04`` with ``--record`` took 85 minutes on 4
jobs and ended SIGNOFF FAIL (``runs/signoff_04.rst``). It wrote the first row
of ``runs/signoff.csv``. Setup, signal slew and clock slew passed in every
mode and corner, and four of the five failed groups failed only on pending
rows that nothing failed under any more, and on a crossing entry for the
shift mode that matched nothing. What remains is hold on scan inputs after
the ECO's full reroute, and the mutant score.

The project's checks
--------------------

``make signoff`` runs the project's checks after the sign-off command, each in
a make of its own. Four-state reset, SLVT share (4.2%), scan shift through all
nine chains and feed points passed there. The check-floorplan step then began
the ECO again, because the sub-make does not inherit ``-o`` and the ECO's
checksum still held the script of the failed ``eco-04``. That step and the
ones after it were stopped before the ECO wrote anything, and
check-floorplan, check-slices and check-clocks were run by hand with ``-o``
for the ECO and final databases (``rebuild_01/*.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan
     - passed: 54.30% at the floorplan, 52.76% as synthesized, 65.27% placed
       with 26,444 added cells
   * - Slices
     - passed: 1,840 registers beside 8 macros
   * - Clocks at SS
     - failed: core_clk spread 120.8 ps (limit 120 ps), banks 0, 1, 5 and 6
       lead their slice registers by 50.1, 44.5, 42.1 and 41.3 ps (window 10
       to 40 ps)
   * - Clocks at FF
     - passed: spread 73.6 ps, taps 14.3 to 32.0 ps
   * - Views
     - passed: LEF, and both timing models within 0.7 ps of the block

The clock figures are the first on extracted parasitics for the trees of the
frozen RTL. The 36 clock-gate buffers of the ECO may account for part of the
spread; that has not been measured apart.
