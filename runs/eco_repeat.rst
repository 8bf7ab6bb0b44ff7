Repeatability of the post-route ECO
===================================

Release 1.1's timing ECO read one routed database byte for byte in
``rebuild-06`` and ``rebuild-07`` and wrote two different databases, and the
only ECO run without mirroring (``eco-04``) stopped in detailed routing with
7,588 broken nets that it had not touched. Both causes were looked for on
``rebuild-07``'s routed database (``7_route.odb``, SHA-256 ``9b38e7b3...``)
before the ECO of release 1.2 was trusted. With ``STEP_CHECKSUM_DIR`` set,
``flow/setup.tcl`` writes the database after each step of a stage and logs
its SHA-256 (``eco_repeat/*.txt``).

The step that does not repeat
-----------------------------

``eco-09`` ran release 1.1's ECO script twice on 7 threads from the same
routed database. Steps 1 to 7 (extraction, port registers, macro taps,
design repair, setup repair, hold repair and scan-input buffers) wrote equal
databases. Step 8, which legalizes, mirrors cells with
``optimize_mirroring``, strips the touched nets and routes them globally,
did not. A dump of both databases, cell by cell and net by net, found one
difference in 167,504 cells and none in the 166,904 nets' guides:

.. code-block:: text

   < _216852_ OR3x1_ASAP7_75t_R 282474 62100 MY PLACED
   > _216852_ OR3x1_ASAP7_75t_R 282474 62100 R0 PLACED

So ``optimize_mirroring`` flips a cell differently from one run to the
next, and the detailed routing after it starts from different inputs. The
second run was stopped after step 8. Release 1.2's ECO mirrors no cell.

The broken nets
---------------

``eco-10`` ran the first version of release 1.2's ECO on the same routed
database: no mirroring, unchanged cells locked while the new ones are
legalized, and only the 653 nets of new or resized cells stripped. Detailed
routing reported ``pin not visited`` and ``checkConnectivity break`` on
7,816 nets, nearly all of them nets that the ECO had not touched (among
them ``s_axil_awaddr[11]`` and the strip repeaters' nets), and then ended
with a segmentation fault (exit 139). This is the failure of ``eco-04``.

The guides of every untouched net were equal to the routed database's
(160,566 nets compared). The wires were not: ``extract_parasitics``, which
the ECO ran at its start to time the routed wires, had written the wire
encoding of 160,970 of the 160,998 nets anew, and the database that the ECO
routed carried those wires. Release 1.1's ECO hid this, because mirroring
stripped and routed again most of the nets that extraction had rewritten.

The flow therefore never extracts a database in the session that writes it
before the database is written. Detailed routing writes ``7_route.odb`` and
then its SPEF, the ECO reads that SPEF, and clock routing writes the routed
clocks before it extracts them for the trims, which run in a session of
their own.

The ECO on release 1.2's routed database
----------------------------------------

In ``dev-12`` detailed routing writes ``7_route.odb`` before it extracts
the SPEF, and the ECO reads that SPEF. The ECO found setup at -7.6 ps and
hold at -15.6 ps at FF on the routed wires, resized or swapped 18 cells,
added 59 buffers for slew and 491 hold buffers, and stripped 1,070 nets, none
of them a clock net. Detailed routing then reported no ``pin not visited``
and no broken net, and ran its first two iterations down to 989 and 64
violations, which supports the cause found above.

In its third iteration the router stopped with ``DRT-1231 Pin
registers.z_origin\[13\]_reg/D does not have access point``, the stop that
``rebuild-05`` met too. The ECO now strips the signal nets of the cells
within 1.5 um of such a pin as well, counts them as rerouted, and routes
again, up to five times, and it stops if a clock net lies there.

Two runs of release 1.2's ECO from one routed database
------------------------------------------------------

``rebuild-08`` ran the ECO once inside the build, at 14 threads, on its
routed database (``7_route.odb``, SHA-256 ``46c69dc8...``) and wrote
``7_2_eco.odb`` with SHA-256 ``15f8c4ff...``. ``eco-12`` ran the same
script (``flow/eco.tcl`` at ``e7a7e8c``) a second time, at 14 threads, on
the same file, with ``STEP_CHECKSUM_DIR`` set
(``eco_repeat/eco_12_checksums.txt``). Its nine steps (parasitics, design,
setup and hold repair, scan-input hold, legalization, incremental global
routing, detailed routing, route repair) ended on ``15f8c4ff...``, the same
database byte for byte, with the same summary: 111 nets rerouted, all of
them nets of changed cells, no neighbour net, 0 router violations, setup
+10.8 ps at SS and hold +5.3 ps at FF. It took 19 min 49 s and 26.1 GB.

The first run wrote no step checksums, so only the end of the two runs is
compared; scan-input hold wrote the same checksum as hold repair because it
added no buffer. The comparison is at one thread count (14); the ECO was
not run at another.

Two runs of release 1.3's ECO from one routed database
------------------------------------------------------

``freeze-04`` ran the ECO once inside the build, at 14 threads, on its
routed database (``7_route.odb``, SHA-256 ``0ce602bb...``) and wrote
``7_2_eco.odb`` with SHA-256 ``863695d5...``. ``eco-13`` ran the same script
(``flow/eco.tcl`` at ``2e7a678``, routing in its own session) a second time,
at 14 threads, on the same file, with ``STEP_CHECKSUM_DIR`` set
(``eco_repeat/eco_13_checksums.txt``). Its nine steps ended on
``863695d5...``, the same database byte for byte, with the same summary: 72
nets rerouted, no neighbour net, 0 router violations, 0 of 2,306 clock nets
changed, setup -12.0 to +5.7 ps at SS and hold +2.4 to +5.0 ps at FF. It
took about 20 minutes and 26.3 GB. As in ``eco-12``, only the end of the
two runs is compared, since the first wrote no step checksums.

What is open
------------

The two runs compare at 14 threads only; a run at another thread count is
not expected to write the same database and was not made.

The repair tie step was also taken out of the ECO, since on a
routed database it replaced 177 tie cells that global routing had already
placed.
