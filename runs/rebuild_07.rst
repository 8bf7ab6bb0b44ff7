Seventh clean rebuild: both releases signed off from one make signoff
=====================================================================

``rebuild-07`` is ``make signoff THREADS=14 ECO_SIGNOFF_FLAGS=--record`` in
a fresh clone of ``9cacaea`` with an empty build folder, on a new machine of
the same kind (15 cores, 47 GB), started at 19:25 UTC. Make built release 1.0
from synthesis through its views, then the saturation status ECO
(``saturation-08``) from that database, ran the ECO's sign-off run
(``signoff-14``) and the project's checks on it, then release 1.0's sign-off
run on the rebuilt start (``signoff-15``) and its checks.

The first start of make was given ``ECO_SIGNOFF_FLAGS="--record --release"``
to record the ECO's figures and apply the release bars in one run. The
sign-off command refused it at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and make went on to
the project's checks. It was stopped there, two minutes later, and started
again in the same build folder with ``--record`` alone at 21:45. Every stage
was up to date by content, so the second make ran no stage again and began at
the ECO's sign-off run. The release run of release 1.1 (``signoff-16``) is
its own run after the record, as the command asks.

``rebuild_07/stage_sha256.txt`` holds the SHA-256 of every stage's output,
each marked as equal to ``rebuild-06``'s or not.

This machine ran the stages faster than the one of ``rebuild-06``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis through global routing
     - 43
   * - detailed routing
     - 22
   * - release 1.0 timing ECO
     - 29
   * - Vt trim, final database, GDS, picture and views
     - 11
   * - the ECO's synthesis for equivalence and net finder
     - 6
   * - saturation status ECO (``saturation-08``), route repair, final
       database, GDS and views
     - 27
   * - ``signoff-14``, the ECO's whole sign-off run
     - 49
   * - ``signoff-15``, release 1.0's whole sign-off run
     - 45

Release 1.0 rebuilt: where the rebuilds part
--------------------------------------------

Every stage from synthesis through detailed routing wrote the same database
as in ``rebuild-06``, byte for byte, except the clock tree stage's
``6_cts.odb``, whose bytes differ while the global routing that reads it
wrote the same database again; what differs inside ``6_cts.odb`` was not
looked into. The routed database ``7_route.odb`` is the same file as in
``rebuild-06``.

The timing ECO then read that same routed database at the same figures
(-11.5 ps setup at SS, -8.8 ps hold at FF), made the same edits (5,641
scan-input buffers, seven port clock drivers resized, five taps trimmed,
128,262 nets routed again) and ended at the same rounded figures as in
``rebuild-06`` (-0.0 ps setup, +1.4 ps FF hold, ``rebuild_07/eco_summary.txt``),
yet wrote a different database. The Vt trim made one setup swap and two
clock cell swaps and read +11.02 ps setup (+11.06 ps in ``rebuild-06``) and
+1.40 ps FF hold, with the core_clk spread at 113.2 ps
(``rebuild_07/vt_trim_summary.txt``). The final DEF is a fourth one:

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
   * - ``rebuild-07``
     - ``82d230582dcdb20078d17aee1286416fd2efda148326941e9d77ce5cfe392907``

This proves what the earlier records could only infer: from one routed
database, byte for byte the same, the timing ECO stage at 14 threads writes
different databases. Its steps that may not repeat were not singled out;
the stage's placement edits (repair, scan-input buffers, detailed placement
and mirroring of 74,683 cells) and its incremental detailed routing of
128,262 nets are the candidates, since ``rebuild-05`` differed from
``rebuild-04`` in one mirrored cell besides wires. Each rebuilt database has
met timing on the flow's extraction; this one also at sign-off
(``signoff-15`` below).

The saturation status ECO
-------------------------

``saturation-08`` made the same edit as every earlier ECO run: 40 cells (30
for the function, 5 repeaters, 5 delay cells), no start cell moved, 117 nets
with changed pins and the nets of the 64 start cells beside the new cells
stripped, 292 nets routed again by its own count. Its router found an access
point on every pin and ended with no violation, so the route repair stage had
nothing to route (``rebuild_07/saturation_eco_summary.txt``,
``rebuild_07/route_repair_summary.txt``). On the flow's extraction the ECO
read +10.72 ps setup at SS and +1.41 ps hold at FF, against +11.02 ps and
+1.40 ps for its start. Its final DEF has the SHA-256
``f216add621b6a0446745367faa44648479d96b4c1d70e12811e365fd145a6373``. Its
picture is the same file as ``rebuild-06``'s ECO picture and the README's.

Sign-off run ``signoff-14``
---------------------------

``make signoff`` ran ``signoff run signoff/erding_sfp_saturation.toml -D
build=build/erding_sfp_saturation -D start=build/erding_sfp -j 4
--record``. It took 49 minutes and ended ``SIGNOFF PASS
erding_sfp-saturation: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` (``signoff_14/signoff_log.txt``), and wrote the ECO's
figures to ``runs/signoff.csv`` in place of ``signoff-12``'s; of its 16
figures, setup slack (+10.716 ps against +10.645 ps) and wire length (730,384
against 730,380 um) changed. The frozen check counted 40 cells added, none
removed, resized or moved, and 258 nets routed again. ``signoff_14/figures.txt``
sets its figures beside ``signoff-09`` and ``signoff-12`` (written by
``runs/figures.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-09`` (release 1.0)
     - ``signoff-12`` (ECO of ``rebuild-06``)
     - ``signoff-14`` (ECO of ``rebuild-07``)
   * - setup at SS, TT, FF (ps)
     - +9.7, +171.7, +246.9
     - +10.6, +170.4, +246.8
     - +10.7, +172.2, +246.3
   * - hold at FF, TT, SS (ps)
     - +0.93, +9.33, +15.44
     - +1.41, +9.92, +15.79
     - +1.41, +9.92, +15.79
   * - core_clk port skew at SS (ps)
     - 28.5
     - 28.2
     - 28.2
   * - clock-pin slew at TT (ps)
     - 43.8
     - 43.6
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
     - 259
     - 258

Every project check that ``make signoff`` ran after the sign-off run passed
(``signoff_14/make_signoff_summary.txt``): four-state reset, SLVT share,
scan shift through the nine chains (1,954, 1,954, 1,953, 1,953, 1,954,
1,953, 1,955, 1,948 and 1,059 flops, ``signoff_14/scan_chain_lengths.txt``),
floorplan and scan, slices, feed points, and clocks: core_clk spread
113.1 ps at SS and 86.9 ps at FF, macro taps 16.2 to 31.4 ps ahead at SS
and 11.2 to 24.7 ps at FF (``signoff_14/check_clocks.txt``).

Views and bank loops of the ECO
-------------------------------

``make check-views`` on the ECO's database and views passed
(``signoff_14/check_views.txt``): the LEF matches the database, and the SS
and FF timing models give input setup and hold equal to the block's and
clock to output 0.2 to 0.5 ps under it. The ECO's LEF equals the LEF of its
start (``diff``), as it did in ``rebuild-05``.

``make bank-report`` on the start and on the ECO gives each bank's worst
accumulator and write data endpoints at SS on the final database and its
SPEF view (``rebuild_07/banks_start.txt``, ``signoff_14/banks_eco.txt``), as
finding E2 of the design review asks. Every endpoint stays within 1 ps of
the start except the write data of bank 0 (43.11 to 30.97 ps) and of bank 7
(46.81 to 41.19 ps), whose worst paths pass the new gate's load on an
overflow net, as in ``rebuild-05``. The least slack of any bank loop is
13.48 ps (bank 6's write data). Against release 1.0's database
(``signoff_11/bank_endpoints.txt``) the start's endpoints differ by up to
3.2 ps either way, the spread of the timing ECO's databases.

Release 1.0's sign-off run of this rebuild
------------------------------------------

After the ECO's checks, ``make signoff`` ran ``signoff run
signoff/erding_sfp.toml -D build=build/erding_sfp -j 4`` on the rebuilt
start (``signoff-15``). It took 45 minutes and ended ``SIGNOFF PASS
erding_sfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` (``signoff_15/signoff_log.txt``). Its record check compared its
main figures with release 1.0's row of ``runs/signoff.csv`` (``signoff-09``)
and passed 18 of 18, within 2%. This is the first sign-off run of a rebuilt
release 1.0 database to end since release 1.0's own. Every project check
that ``make signoff`` ran after it passed
(``signoff_15/make_signoff_summary.txt``), the clock check with a core_clk
spread of 113.2 ps at SS and 86.9 ps at FF and macro taps 16.2 to 31.5 ps
ahead at SS and 11.2 to 24.7 ps at FF (``signoff_15/check_clocks.txt``).
``make signoff`` then ended with exit 0 at 23:38, 4 h 12 min after the first
start, and printed a PASS line for both sign-off runs and all 14 checks.

Against release 1.0's recorded run (``signoff_15/figures.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-09`` (release 1.0)
     - ``signoff-15`` (rebuilt start of ``rebuild-07``)
   * - setup at SS, TT, FF (ps)
     - +9.7, +171.7, +246.9
     - +11.0, +171.7, +246.8
   * - hold at FF, TT, SS (ps)
     - +0.93, +9.33, +15.44
     - +1.40, +9.92, +15.79
   * - core_clk port skew at SS (ps)
     - 28.5
     - 28.2
   * - clock-pin slew at TT (ps)
     - 43.8
     - 43.6
   * - power (mW), IR drop
     - 103.65, 2.13%
     - 103.65, 2.13%
   * - placed cells, wire length (um)
     - 167,459, 729,033
     - 167,459, 729,006

The two databases hold the same cells; they differ where the timing ECO's
placement and routing differ, by 1.3 ps of setup and 0.47 ps of FF hold, in
the safe direction here. Finding E4 of the design review asks for this
comparison; the final DEFs differ (see above).

Release run ``signoff-16``
--------------------------

Once the record was committed (``79151c9``), the clone was brought to that
commit, which changes no input of any stage, and ``signoff run
signoff/erding_sfp_saturation.toml -D build=build/erding_sfp_saturation -D
start=build/erding_sfp --out build/signoff/release_1_1 -j 4 --release`` ran
on the same databases. It took 50 minutes and ended ``SIGNOFF PASS
erding_sfp-saturation: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, its record check passing 18 of 18 against ``signoff-14``'s row
(``signoff_16/signoff_log.txt``). ``signoff/pending`` lists nothing, so
nothing was open under the release bars.
