Clean rebuilds
==============

A clean rebuild runs ``make signoff`` in a fresh clone with an empty build
folder, so that every database comes from the repository and the installed
tools alone. Releases 1.0, 1.1 and 1.2 were signed off on the rebuilds below, and release 1.3's build is the last of them.
Each named rebuild has a record of its own with the tools' lines, and every
run is listed in `Runs <README.rst>`_, where the earlier rebuilds
``rebuild-01`` to ``rebuild-03`` are found as well.

The recorded rebuilds used ``THREADS=14`` on 15 cores, because the flow's results
repeat only at the same thread count. Release 1.1's timing ECO did not
repeat exactly even then, because ``optimize_mirroring`` flips cells
differently from one run to the next; release 1.2's ECO mirrors no cell and
wrote the same database twice (``eco-12``) (`Repeatability of the post-route ECO
<eco_repeat.rst>`_), and each rebuild after release 1.0 wrote a final DEF
of its own (see Final databases).

rebuild-04: release 1.0
-----------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran from a clean checkout
with an empty build folder. After the Vt trim gained its clock spread step,
it ran again from the Vt trim on in the same build folder, and make's
checksums kept only the stages whose inputs were unchanged. The stages from
the empty folder to the views took 90 minutes, the sign-off run 40 minutes
and the checks after it 6 minutes.

The whole sign-off run ``signoff-09``, with ``--record``, ended SIGNOFF PASS,
and every project check that ``make signoff`` ran after it passed. The
release run ``signoff-10`` (``signoff run signoff/erding_sfp.toml
--release`` at ``faf37a4`` on the same database) ended SIGNOFF PASS with 29
checks passed, the record among them. Frozen, antenna, rebuilt, levels and
faults were not applicable. This database is release 1.0.

Records: `Fourth clean rebuild and the clock spread <rebuild_04.rst>`_ and
`Recorded sign-off run and release run of the fourth clean rebuild
<signoff_09.rst>`_.

rebuild-05: first release 1.1
-----------------------------

``make signoff`` ran in a fresh clone with an empty build folder. Its stages
rebuilt release 1.0, and the saturation status ECO was built from that
database. The ECO stopped four times, and once its GDS step kept an old GDS.
Each fault was mended in the repository in between, so ``make signoff`` ran
six times in that clone, each time from the ECO on. The ECO's router stopped
on a pin without access point, and its second attempt left 27 violations,
which the route repair stage cleared. The ECO took 27 minutes, its route
repair 12, its final database and views 10 and its sign-off run 40.

The ECO's sign-off run ``signoff-11``, with ``--record``, ended SIGNOFF PASS
at +9.1 ps setup and +0.83 ps hold at FF, with 272 nets routed again, and
every project check after it passed. Release 1.1 was first named by commit
``f5a5ffb`` on this database.

The rebuilt release 1.0 database is not release 1.0's. Its final DEF differs
in one mirrored cell and some wires, because the timing ECO does not route
exactly the same way twice. The release 1.0 sign-off run of this rebuild was
not run.

Record: `Fifth clean rebuild and release 1.1 <rebuild_05.rst>`_.

Rebuild of d9d99fe
------------------

One more clean rebuild of ``d9d99fe`` repeated release 1.0's final DEF. It
has no name and no row in the run table.

rebuild-06: one make signoff, nothing mended
--------------------------------------------

``make signoff THREADS=14 ECO_SIGNOFF_FLAGS=--record`` ran once in a fresh
clone of ``6ba1f21`` with an empty build folder, with nothing mended or
restarted. It rebuilt release 1.0 into a third final database, its timing
ECO ending as ``eco-07`` did. The ECO (``saturation-07``) routed with no
violation at the first attempt.

The ECO's sign-off run ``signoff-12``, with ``--record``, ended SIGNOFF PASS
with 29 passed, at +10.6 ps setup and +1.41 ps hold at FF, with 259 nets
routed again. Its figures replaced those of ``signoff-11`` in
``runs/signoff.csv``, and release 1.1 was named by commit ``6716542`` on this
database. The release 1.0 sign-off run of this rebuild (``signoff-13``) was
still running when the session that ran it ended, and has no verdict.

The machine of ``rebuild-06`` was slower than that of ``rebuild-05``. The whole ``make signoff`` took 2 h 50 min to
release 1.0's views, 1 h 4 min for the ECO through its views and 94 minutes
for the ECO's sign-off run.

Record: `Sixth clean rebuild: release 1.0 and release 1.1 from one make
signoff <rebuild_06.rst>`_.

rebuild-07: release 1.1
-----------------------

``make signoff THREADS=14 ECO_SIGNOFF_FLAGS=--record`` ran in a fresh clone
of ``9cacaea`` with an empty build folder, on a new machine. A first start
with ``--record --release``, which the sign-off command refuses, was stopped
before any stage ran again. Every stage through detailed routing wrote the
same database as in ``rebuild-06``. The timing ECO, from the same routed
database, wrote a fourth final database.

The ECO (``saturation-08``) routed with no violation. Its sign-off run
``signoff-14``, with ``--record``, ended SIGNOFF PASS at +10.7 ps setup and
+1.41 ps hold at FF, with 258 nets routed again, and every project check on
it passed. Release 1.0's sign-off run on the rebuilt start, ``signoff-15``,
then ended SIGNOFF PASS with its record check meeting the figures of
``signoff-09``, and every project check on it passed. ``make signoff`` ended
with exit 0. ``make check-views`` passed on the ECO's database, and its LEF
equals that of its start.

This ECO database is release 1.1. Its release run ``signoff-16``
(``signoff run signoff/erding_sfp_saturation.toml --release`` at ``79151c9``
on the same databases) ended SIGNOFF PASS with 30 checks passed, the record
among them (18 of 18 against the row of ``signoff-14``). Antenna, rebuilt,
levels and faults were not applicable. Its layout picture
(``runs/release_1_1_layout.png``) is the same file as the pictures of the
ECOs of ``rebuild-05`` and ``rebuild-06``.

The stages took 1 h 45 min to release 1.0's views, 33 minutes for the ECO
through its views, 49 minutes for the ECO's sign-off run and 45 minutes for
release 1.0's, 4 h 12 min in all.

Record: `Seventh clean rebuild: both releases signed off from one make
signoff <rebuild_07.rst>`_.

rebuild-08: release 1.2, first clean build
------------------------------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
``e7a7e8c`` with an empty build folder, from synthesis to the verdict in 158
minutes. Its sign-off run ``signoff-18`` ended SIGNOFF FAIL on electrical
(slew at seven clock gate enables after a Vt recovery swap) and drc (two
V1.S.2 markers at clock branch pins); the seven project checks passed. No
release was made from it.

Record: `Clean build of release 1.2 <rebuild_08.rst>`_.

rebuild-09: release 1.2
-----------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
``d2f7629`` with an empty build folder, with the V1 corner obstructions and
the Vt recovery's slew check, in 162 minutes. Synthesis to global routing
repeated ``rebuild-08``'s databases. Its sign-off run ``signoff-20`` ended
SIGNOFF PASS, and the seven project checks passed. The release run ``signoff-21`` (``--release``) on the same
database, with the clone at ``c9dc625``, passed 28 checks in 47 minutes,
its record of 18 figures met.

Record: `Clean build of release 1.2 (rebuild-09) <rebuild_09.rst>`_.

rebuild-10 and rebuild-11: release 1.3
--------------------------------------

``rebuild-10`` built release 1.3's RTL with ``scan_en`` left free in the
shift constraints, and its sign-off ended SIGNOFF FAIL on shift setup from
``scan_en`` and on the reset crossings of the shift mode
(`rebuild-10 <rebuild_10.rst>`_). ``rebuild-11``, a fresh clone of
``a5b0f11`` with the ``scan_en`` tree built by location and those crossings
listed, ended SIGNOFF PASS in ``signoff-24`` (``--record``), with seven of
the eight project checks passing and check-clock-freeze failing
(`rebuild-11 <rebuild_11.rst>`_). ``freeze-04`` then ran the stages from
clock routing on in ``rebuild-11``'s build folder with the flow of
``2e7a678``, whose clock routing stage sets the signal routing aside for the
routing stage; it wrote ``rebuild-11``'s final DEF again, and
``signoff-25`` (``--record``) ended SIGNOFF PASS with all eight project
checks passing (`freeze-04 <freeze_04.rst>`_). ``freeze-04`` is not a clean
build from an empty folder, and release 1.3 is not released.

Final databases
---------------

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (SHA-256)
   * - release 1.0 (``rebuild-04``, and the rebuild of ``d9d99fe``)
     - ``cf1defff768617a03e405b44e04d0c4e6b442a0debb583db4bd8531bc57806a9``
   * - release 1.0 rebuilt in ``rebuild-05``
     - ``df7d03bdac4ca7b2bc847c61fe9e1a8fd1790fbfb66f7960923a544f6a32c0c5``
   * - release 1.0 rebuilt in ``rebuild-06``
     - ``9160eb9a288a2456628873aa98f0ba17c61c24d7fc5e948e00d06f124ef95b7d``
   * - release 1.0 rebuilt in ``rebuild-07``
     - ``82d230582dcdb20078d17aee1286416fd2efda148326941e9d77ce5cfe392907``
   * - ECO of ``rebuild-05`` (``signoff-11``)
     - ``bca6e0d87bf3b6e772f4e090d88ff43cf1cb0ae481ad9c9a85ac2b06d2349320``
   * - ECO of ``rebuild-06`` (``signoff-12``)
     - ``cf9e23e9bbf511dde36ddc96640b43572f59c8ac1ede34324979e860ebd1f842``
   * - release 1.1, ECO of ``rebuild-07`` (``signoff-14``)
     - ``f216add621b6a0446745367faa44648479d96b4c1d70e12811e365fd145a6373``
   * - release 1.2 first pass (``rebuild-08``, ``signoff-18``), not a release
     - ``1db98089f72d910652edeff01e61ead3450ddb05dccb41fcd0eeb33925cd9d60``
   * - ``rebuild-08`` restarted at the Vt trim (``signoff-19``), not a release
     - ``57c624e7a81a949f2f806f0a72bc7d92b37a1a43d1d05715dda1d35b966f45fb``
   * - release 1.2 (``rebuild-09``, ``signoff-20``)
     - ``f1eb336a8004d6258ae300a9ffdb917f771dd354c73c20b543439f1dfb79cbb3``
   * - release 1.3 build (``rebuild-11``, ``signoff-24``; ``freeze-04``, ``signoff-25``), not a release
     - ``9101936cbd1c1451c0b51b6f3c0b3be31ba14173abc9e2110acc5ce771c6e804``
