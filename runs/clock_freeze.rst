Clock wires held from the trim (freeze-01 to freeze-04)
=======================================================

Release 1.3 keeps the clock wires of the trim stage to the final database.
The trim stage routes again the clock nets of the cells that it trims and
fails if any clock net is open in ``7_1_clock_route.odb``. Signal routing
and the post-route ECO's routing then run in a second OpenROAD session
(``flow/held_route.tcl``). The stage writes its database as DEF and its
global routing guides. The second session reads the kit's LEFs and that DEF,
adds the V1 corner obstructions (``guard_v1_corners 27``), which neither
the DEF nor the kit's LEF carries, reads the guides, turns every routed
clock net into a special net whose special wires are its segments, patches
and vias, and routes in detail with the stage's settings and repairs. The
stage then reads that session's database beside its own and copies the
wire of each net whose shapes changed, by layer and via name.

The stage's own database is never replaced by one read from DEF. The DEF of
``freeze-01`` writes the 1,848 FIRM slice registers as FIXED, and a DEF has
no dont_touch flag and no master obstruction, so a DEF read back would lose
what release 1.3's spare cells and later stages need.

Clock wire comparison
---------------------

``make check-clock-freeze`` compares the shapes of every clock net (the
layer and rectangle of each segment and patch, each via and its origin)
between ``7_1_clock_route.odb`` and another database (``CLOCK_FREEZE_DB``,
by default ``final.odb``). It fails when a clock net changed or is missing.
On ``rebuild-09`` it fails as it should:

.. code-block:: text

   Changed: columns.integrator.setup_clock_clone6, 14 of its 77 shapes gone, 22 new
   Changed: core_branch_80_net, 19 of its 70 shapes gone, 12 new
   Clock nets compared: 2326, changed: 48, missing: 0
   FAIL clock wires differ from the trim database

The routing stage's log of ``rebuild-09`` says "Clock nets with changed
wires: 2326 of 2326", but that count compared the strings that the Tcl
binding returns for ``dbWire getLength`` (a pointer such as
``_80c8484b0d560000_p_uint64_t``), so it counted every net. By shapes,
signal routing changed 46 clock nets and the ECO two more.

``make check-clock-freeze-test`` writes the trim database with the wire of
``cfg_clk`` moved one M2 pitch (36 database units) east, which keeps its
length, and runs the comparison on it: "Clock nets compared: 2326, changed:
1, missing: 0", and the test passes because the comparison failed.

freeze-01: signal routing with the clock nets held
--------------------------------------------------

``freeze-01`` ran the trim and routing stages on copies of ``rebuild-09``'s
``7_1_clock_wires.odb`` and ``.spef`` at 6 threads. The trim changed no
cell, as in ``rebuild-09``, and wrote ``7_1_clock_route.odb`` with no open
clock net in 70 s. The routing session held 2,326 clock nets, but the router
did not converge and was killed by the kernel for memory (34.4 GB, with
other jobs on the machine) in its first stubborn-tile iteration, 51 minutes
in:

.. code-block:: text

   Clock nets held as special nets: 2326
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   Out of memory: Killed process 8804 (openroad.bin) total-vm:35040820kB, anon-rss:34433848kB
   Error: detail_route.tcl, 27 routing with held clock nets failed: child killed: kill signal

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``rebuild-09`` violations
     - ``freeze-01`` violations
   * - 0
     - 21,821
     - 19,856
   * - 1
     - 1,531
     - 2,440
   * - 2
     - 714
     - 1,402
   * - 3
     - 17
     - 69
   * - 4
     - 10
     - 39
   * - 5
     - 9
     - 39
   * - stubborn tiles
     - 0 (7th iteration)
     - killed in the 6th

Of the 39 violations after the 5th iteration, 32 are M2 shorts between a
signal net and a held clock net, and every one of them lies within 0.1 um
of a pin of that signal net: 16 B pins of XOR2x2, the D and SI pins of
three SDFHx2 registers, and ten others (buffer, NAND2x1 and XOR2x2 outputs
and one AO21x1 input). The clock
routing stage puts clock M2 over the only access of those pins, and in
``rebuild-09`` the router moved those clock wires instead (46 changed nets).
Holding the clock nets therefore needs the clock routing stage to leave the
signal pins' access free. That fix and its run are not done.

freeze-02: the ECO with the clock nets held
-------------------------------------------

``freeze-02`` ran ``flow/eco.tcl`` at 6 threads on a copy of
``rebuild-09``'s ``7_route.odb`` and ``.spef``. Up to the routing it
repeated ``rebuild-09``: routed SS setup WNS -35.5 ps and FF hold WNS -5.4 ps
before the ECO, 31 Vt swaps kept on their wires, 111 nets to route again
and no clock net among them. The routing session held 2,325 clock nets (one
clock net of that database has no wire). Its first iteration had 2,161
violations at 80% (``rebuild-09``: 706 after the whole iteration) when the
session was stopped for memory, 21.8 minutes into the stage, since the
machine had 3 GB left beside another detailed routing run:

.. code-block:: text

   Clock nets held as special nets: 2325
       Completing 80% with 2161 violations.
   Error: eco.tcl, 189 routing with held clock nets failed: child killed: software termination signal

The ECO was not started again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rebuild-09`` (14 threads)
     - ``freeze-01``, ``freeze-02`` (6 threads)
   * - Clock nets changed from the trim, by shape
     - 46 after signal routing, 48 in ``7_2_eco.odb`` and ``final.odb``
     - not measured, no stage finished
   * - Router violations, signal routing
     - 0
     - 39 after iteration 5, killed in iteration 6
   * - Router violations, ECO
     - 0
     - 2,161 at 80% of iteration 0, stopped
   * - SS setup WNS and FF hold WNS after the ECO
     - +5.8 ps and +5.2 ps
     - not reached
   * - Trim stage
     - 67 s of trims, no cell changed
     - 70 s, no cell changed, no open clock net
   * - Signal routing stage
     - 27 min, 23.5 GB
     - stopped after 51 min at 34.4 GB
   * - ECO stage
     - 20 min, 25.7 GB
     - stopped after 21.8 min at 20.7 GB

Copy of routed wires
--------------------

The second half of the method was run alone, without routing: the wires of
``rebuild-09``'s ``7_route.odb`` were copied by the stages' copy procedure
onto the signal nets of its ``7_1_clock_route.odb``, the way a stage takes
them from the routing session. 150,552 nets were copied in 83 s, every
signal net then had the shapes of the source, ``design_is_routed`` held,
and extraction and timing on the copied wires gave SS setup WNS -35.5 ps and
FF hold WNS -5.4 ps, the figures of ``rebuild-09``'s own routed database
(6 min 21 s, 6.6 GB).

Trim routing
------------

Because ``rebuild-09``'s trim changes no cell, the trim's routing was run
alone on ``freeze-01``'s ``7_1_clock_route.odb``: the tap buffers of banks 6
and 7 were swapped from BUFx12f L to R as a trim would change them, and a
copy of the stage's strip and open check ran around its routing procedure. The four clock nets of the
two buffers were stripped and routed again among 2,322 held clock nets with
0 violations in the first iteration, no clock net was left open and no
signal net got a wire. The two tap nets took new shapes, the two leaf nets
that feed the buffers got their old shapes back, and the other 2,322 clock
nets kept theirs (12 min 34 s, 3.5 GB).

Not checked in freeze-01 and freeze-02
--------------------------------------

No database of the held flow exists beyond ``7_1_clock_route.odb``, so the
routing stage's and the ECO's clock checks, their written databases and the
routed setup and hold after the ECO are not checked on a finished run.

freeze-03: held routing after clock wires that gave way
-------------------------------------------------------

``freeze-03`` ran ``make final views THREADS=14`` in a copy of
``rebuild-11``'s build folder (every stage through global routing equal by
content), with a clock routing stage that routes every signal net once after
the clock nets, with the clock wires free to give way, keeps the clock wires
that this leaves and removes the signal wires and guides again, and with
signal routing held (``HOLD_CLOCK_NETS=1``). Those scripts were a working
state on ``661a8a1`` that was not committed: its clock routing stage is
``2e7a678``'s without the set-aside routing, and its routing stage is
``661a8a1``'s held session.

The clock routing stage routed the clock nets in 958 s and the signal nets
in 1,602 s with 0 violations; that routing changed 35 of the 2,306 clock
nets. Its clock wires are those of ``rebuild-11``'s ``7_route.odb``:
``flow/compare_clock_wires.tcl`` between that database and ``freeze-03``'s
trim database gave "Clock nets compared: 2306, changed: 0, missing: 0".
The trim changed no cell (taps 12.7 to 25.7 ps ahead at SS).

The held routing session then converged everywhere but at one pin:

.. code-block:: text

   Clock nets held as special nets: 2306
   violations by iteration: 21,104, 2,330, 1,257, 70, 16, 15, 15, 1 ... 3 after the 64th
   Detailed routing done in 1389 s
   Route repair round 2: 9 violations left
   Router violations: 3, left after repair: 9, nets routed again: 2

Every marker is a ``Lef58EolKeepOut`` on M2 at (89.663, 48.096) to
(89.689, 48.114) um between the signal net ``_040731_`` and the held clock
net ``core_branch_28_net``. ``_040731_`` is driven by the ``Y`` pin of a
MAJx2 whose M1 ends 22 nm west of that clock net's M2 stub (89.698 to
89.721 um, on ``core_leaf_16``'s input). In ``rebuild-11``, with the same
clock wires as ordinary nets, the router reached that pin with a VIA12 at
(89.649, 48.105) and its M2 to the west, clear of the stub. The held
session, where the stub is a special wire, did not find that access in 64
iterations and two repair rounds. The stage was stopped after routing; the
ECO was not run on it. Signal routing that starts anew beside held clock
wires is therefore not used: the wires of the clock routing stage's own
signal routing, legal beside exactly the clock wires that are kept, are
set aside and given back instead (``freeze-04``).

freeze-04: the signal wires of the clock routing stage given back
-----------------------------------------------------------------

``freeze-04`` ran ``make final views THREADS=14`` with the flow scripts and
Makefile of ``2e7a678`` in the same build folder, from the clock routing
stage on; every stage before it kept ``rebuild-11``'s
databases by content. The clock routing stage routes the clock nets, then
every signal net with the clock wires free to give way, writes that whole
routing and its guides (``7_1_signal_wires.odb``, ``.guide``) and strips the
signal nets again before it writes ``7_1_clock_wires.odb`` and extracts it.
The routing stage reads the trim database, reads the set-aside guides,
copies the set-aside wire of each signal net whose pins (cell, master,
place and orientation of each) are as they were, and runs the detailed
router in its own session on the result, with route repair. The ECO routes
in its own session (``HOLD_CLOCK_NETS=0``), as in ``rebuild-11``.

.. code-block:: text

   Clock routing done in 654 s
   Signal routing done in 1261 s
   Clock nets with changed wires after signal routing in the clock routing stage: 35 of 2306
   Signal nets whose wires were removed again: 150355
   Trimmed cells: 0, clock wires stripped: 0, clock nets to route: 0
   Signal nets with the clock routing stage's wires: 150355, left to route: 0
   Detailed routing done in 595 s
   Router violations: 0, left after repair: 0, nets routed again: 0
   Clock nets with changed wires after signal routing: 0 of 2306
   Clock nets with changed wires after the ECO's routing: 0 of 2306

The ECO gave ``rebuild-11``'s figures (72 nets, no neighbour's, SS setup
-12.0 to +5.7 ps, FF hold +2.4 to +5.0 ps, 0 router violations), the Vt trim
16,701 swaps and a spread of 82.9 ps, and ``final.def`` has
``rebuild-11``'s SHA-256 (``9101936c...``): the clock routing stage's
signal routing repeats ``rebuild-11``'s routing stage exactly at 14 threads,
so the layout is the same and only the trim database, which now holds the
clock wires that the signal nets left, differs. The stages from clock
routing to the views took 76 minutes (clock routing 33, trim 1.5, routing
12.5, ECO 18, Vt trim 5.5, final database and views 6); the routing stage
peaked at 23.3 GB and the clock routing stage at 24.0 GB.

Before ``freeze-04`` the copy alone was run on ``freeze-03``'s trim
database with ``rebuild-11``'s routed wires and guides at one thread:
150,355 signal nets took their wires in 71 s, 0 were left, no clock net
changed, and ``design_is_routed`` held.

The sign-off of ``freeze-04`` is ``signoff-25`` (`freeze-04 <freeze_04.rst>`_).

Routing as built
----------------

The clock routing stage routes the clock nets and then the signal nets, and
keeps the clock wires that the signal routing leaves; the routing stage
gives back the signal wires of that stage, routes only what the trim
changed, and counts the clock nets whose shapes changed ("Clock nets with
changed wires after signal routing"), as the ECO does for its routing.
``make check-clock-freeze`` compares every clock net's shapes between the
trim database and ``final.odb`` and is one of the project checks of ``make
signoff``. ``HOLD_CLOCK_NETS=1`` routes the signal nets anew in the held
session instead (``freeze-03``: 9 markers left), and ``ECO_HOLD_CLOCK_NETS``
sets the ECO's routing alone. The trim stage's routing of stripped clock
nets still runs in the held session; neither ``rebuild-11`` nor
``freeze-04`` trimmed a cell, so that routing was run only in the
trim-routing run above.
Where the trim changes a cell, the routing stage routes that cell's signal
nets beside clock wires that did not give way to them; no run has had such a
net yet.

``dev-14`` ran the ECO as merged (default routing, the clock shape count
and the access retry shared with the held session) on ``dev-13``'s routed
database at 8 threads. It gave ``dev-13``'s figures (133 nets, SS setup
+8.4 ps, FF hold +5.2 ps, 0 router violations) and printed "Clock nets with
changed wires after the ECO's routing: 2 of 2388".
