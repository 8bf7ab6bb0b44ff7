V1 corner spacing at the clock gates' pins (v1-diag-01, cr-02)
==============================================================

``signoff-18`` failed the deck's rule V1.S.2 (two V1 cuts, both with a 5 nm
M2 end-cap, at least 23 nm apart corner to corner) at two places of the 80
windows that it sampled. Both were a pin-access VIA12 that the router put on
the M2 track at y = 0.189 um of a DC clock gate (ICGx5p33DC, ICGx6p67DC),
on the short M1 end piece of its CLK pin, diagonally beside the pin's own V1
cut at y = 0.153 um: 20.6 nm and 18.4 nm apart. The technology LEF gives V1
a plain spacing of 18 nm, so the router does not see the corner rules.

v1-diag-01: the corner rules on the whole die
---------------------------------------------

To learn whether other cells or pins break the rule outside the sampled
windows, the deck's four V1 spacing rules (V1.S.1 to V1.S.4, as written in
the flow's KLayout deck) were run alone on the whole of ``rebuild-08``'s
final GDS, as a diagnostic outside sign-off (11 min, 9.7 GB). They gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - V1.S.2 (23 nm, both with end-caps)
     - 4
     - the two of ``signoff-18`` and two more at (216.60, 92.70) and
       (315.25, 71.98) um, all at CLK pins of DC clock gates
   * - V1.S.4 (27 nm, one end-cap)
     - 3,748
     - a rule that stock blocks break, counted by sign-off as stock markers
       and not judged

A count of the final DEF's VIA12 cuts against the cells' own V1 cuts found
four such cuts at DC gates' CLK pins, the four markers, and 3,158 at
SDFHx1's CLK pin beside an internal V1 of the cell, which the deck reads
under V1.S.4.

The repair
----------

``guard_v1_corners`` in ``flow/setup.tcl`` reads every master that the
design uses. Wherever a pin's M1 reaches the M2 track next to one of the
cell's own V1 cuts, so that a router cut there would come closer than the
corner distance without sitting straight above or below it, it adds a V1
obstruction one cut high to the master. The clock routing stage calls it
with 27 nm (V1.S.4, which covers V1.S.2's 23 nm) before it routes, and the
obstructions stay in the database for signal routing and the ECO. On the
design's masters it adds 1 to 6 obstructions to 17 masters: the clock
gates, SDFHx1, NAND3x2, NOR3x2, XOR2x1 and XNOR2x1.

cr-02: clock routing with the obstructions
------------------------------------------

``flow/clock_route.tcl`` with the obstructions, at 8 threads, on
``rebuild-08``'s ``7_1_global_route.odb``: pin access found every
instance pattern (no access-point warning), the router went from 2,581
violations to 0 in four iterations (``rebuild-08``: 2,733 to 0 in four), in
1,071 s. Of its 19,066 VIA12 cuts none lies in an obstructed place
(``v1_guard/cr_02.txt``).

rebuild-09 and v1-diag-02
-------------------------

The clean build ``rebuild-09`` ran with the obstructions from clock routing
to the final database: every router ended with 0 violations, and
``signoff-20`` and the release run ``signoff-21`` passed drc with no marker
in their sampled windows. ``v1-diag-02`` ran the same diagnostic as
``v1-diag-01`` on the whole of ``rebuild-09``'s final GDS (11 min): no
V1.S.2 marker, and 602 V1.S.4 markers (3,748 in ``rebuild-08``), a rule
that sign-off counts as stock.
