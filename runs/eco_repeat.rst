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

What is open
------------

The cause of the broken nets rests on the comparison above and on the
fact that release 1.1's flow showed it only where mirroring did not strip a
net. The ECO of release 1.2 on its own routed database, run twice with step
checksums, is the test of both findings; its result is in the record of
the release's build. The repair tie step was also taken out of the ECO,
since on a routed database it replaced 177 tie cells that global routing had
already placed.
