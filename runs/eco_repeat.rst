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

What is open
------------

The two runs of the new ECO from one routed database, with a checksum after
each step, were not run in this session: the first runs on release 1.2's
routed database inside the build, and the second needs the 25 GB that the
build and the sign-off run took. The ECO's two starts in ``dev-12`` (before
and after the pin-access change) printed the same counts through the first
routing iteration, which is no checksum test. The repair tie step was also taken out of the ECO, since on a
routed database it replaced 177 tie cells that global routing had already
placed.
