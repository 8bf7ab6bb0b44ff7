Sixth clean rebuild: release 1.0 and release 1.1 from one make signoff
======================================================================

``rebuild-06`` is one ``make signoff THREADS=14 ECO_SIGNOFF_FLAGS=--record``
in a fresh clone of ``6ba1f21`` with an empty build folder, on a new machine
of the same kind (15 cores, 47 GB), started at 11:52 UTC. Unlike
``rebuild-05``, nothing was mended or started again in between: make built
release 1.0 from synthesis through its views, then the saturation status ECO
from that database, and ran the ECO's sign-off run (``signoff-12``) and the
project's checks on it, then release 1.0's sign-off run (``signoff-13``) and
its checks. ``rebuild_06/stage_sha256.txt`` holds the SHA-256 of every
stage's output, so that a later rebuild can be compared stage by stage.

This machine ran every stage slower than the one of ``rebuild-05``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis through global routing
     - 66
   * - detailed routing
     - 35
   * - release 1.0 timing ECO
     - 53
   * - Vt trim, final database, GDS, picture and views
     - 16
   * - the ECO's synthesis for equivalence and net finder
     - 10
   * - saturation status ECO (``saturation-07``), route repair, final
       database, GDS and views
     - 54
   * - ``signoff-12``, the ECO's whole sign-off run
     - 94

Release 1.0 rebuilt
-------------------

The timing ECO read the routed database at the same figures as ``eco-08``
in ``rebuild-04`` and ``rebuild-05`` (-11.5 ps setup at SS, -8.8 ps hold at
FF before its edits), so detailed routing very likely gave the same database
again; no stage checksums of the earlier rebuilds were kept to prove it. The
ECO made the same edits (5,641 scan-input buffers, seven port clock drivers
resized, five taps trimmed, 128,262 nets routed again) but ended at -0.05 ps
setup and +1.4 ps FF hold, as ``eco-07`` did, where ``eco-08`` and
``rebuild-05`` ended at -0.54 ps and +0.93 ps (``rebuild_06/eco_summary.txt``).
The Vt trim then needed one setup swap and two clock cell swaps and read
+11.06 ps setup and +1.40 ps FF hold, with the core_clk spread at 113.2 ps
(``rebuild_06/vt_trim_summary.txt``).

The final database is therefore a third one:

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (SHA-256)
   * - release 1.0 (``rebuild-04``, and a later clean rebuild of ``d9d99fe``)
     - ``cf1defff768617a03e405b44e04d0c4e6b442a0debb583db4bd8531bc57806a9``
   * - ``rebuild-05``
     - ``df7d03bdac4ca7b2bc847c61fe9e1a8fd1790fbfb66f7960923a544f6a32c0c5``
   * - ``rebuild-06``
     - ``9160eb9a288a2456628873aa98f0ba17c61c24d7fc5e948e00d06f124ef95b7d``

The release 1.0 flow thus rebuilds one of at least three final databases,
which differ only from the timing ECO's detailed routing on. Its figures
differ from release 1.0's by less than a picosecond of hold and 1.4 ps of
setup, in the safe direction here.

The saturation status ECO
-------------------------

``saturation-07`` made the same edit as every earlier ECO run: 40 cells (30
for the function, 5 repeaters, 5 delay cells), no start cell moved, 117 nets
with changed pins and the nets of the 64 start cells beside the new cells
stripped, 292 nets routed again by its own count. Its router found an access
point on every pin and ended with no violation, so the route repair stage had
nothing to route (``rebuild_06/saturation_eco_summary.txt``,
``rebuild_06/route_repair_summary.txt``). On the flow's extraction the ECO
read +10.64 ps setup at SS and +1.41 ps hold at FF, against +11.06 ps and
+1.40 ps for its start. Its final DEF has the SHA-256
``cf9e23e9bbf511dde36ddc96640b43572f59c8ac1ede34324979e860ebd1f842``; its
database is ``route-repair``'s unchanged (``stage_sha256.txt``).

Sign-off run ``signoff-12``
---------------------------

``make signoff`` then ran ``signoff run signoff/erding_sfp_saturation.toml
-D build=build/erding_sfp_saturation -D start=build/erding_sfp -j 4
--record``. It took 94 minutes and ended ``SIGNOFF PASS
erding_sfp-saturation: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``, and wrote the ECO's 16 figures to ``runs/signoff.csv`` in
place of ``signoff-11``'s (``signoff_12/signoff_log.txt``). Equivalence,
bench, coverage and mutants passed on the patched copy as in ``signoff-11``,
and the frozen check counted 40 cells added, none removed, resized or moved,
and 259 nets routed again. ``signoff_12/figures.txt`` sets its figures beside
``signoff-09`` and ``signoff-11`` (written by ``runs/figures.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-09`` (release 1.0)
     - ``signoff-11`` (ECO of ``rebuild-05``)
     - ``signoff-12`` (ECO of ``rebuild-06``)
   * - setup at SS, TT, FF (ps)
     - +9.7, +171.7, +246.9
     - +9.1, +171.8, +244.5
     - +10.6, +170.4, +246.8
   * - hold at FF, TT, SS (ps)
     - +0.93, +9.33, +15.44
     - +0.83, +9.33, +15.44
     - +1.41, +9.92, +15.79
   * - core_clk port skew at SS (ps)
     - 28.5
     - 28.5
     - 28.2
   * - clock-pin slew at TT (ps)
     - 43.8
     - 43.8
     - 43.6
   * - power (mW), IR drop
     - 103.65, 2.13%
     - 103.67, 2.13%
     - 103.67, 2.13%
   * - placed cells, utilization
     - 167,459, 66.43%
     - 167,499, 66.45%
     - 167,499, 66.45%
   * - nets routed again (frozen check)
     -
     - 272
     - 259

Every project check that ``make signoff`` ran after the sign-off run passed
(``signoff_12/make_signoff_summary.txt``): four-state reset, SLVT share,
scan shift through the nine chains (1,954, 1,954, 1,953, 1,953, 1,954,
1,953, 1,955, 1,948 and 1,059 flops, ``signoff_12/scan_chain_lengths.txt``),
floorplan and scan, slices, feed points, and clocks: core_clk spread
113.2 ps at SS and 86.9 ps at FF, macro taps 16.2 to 31.4 ps ahead at SS
and 11.2 to 24.7 ps at FF (``signoff_12/check_clocks.txt``).

Release 1.0's sign-off run of this rebuild
------------------------------------------

After the ECO's checks, ``make signoff`` went on to release 1.0's sign-off
run on the rebuilt start (``signoff-13``), which at this machine's pace takes
about 95 minutes. It had not ended when this record was written, so the
rebuilt start's sign-off figures against ``signoff-09`` are not in it; the
flow's own figures are above.
