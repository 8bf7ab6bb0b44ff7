Development build of release 1.2
================================

``dev-12`` is the first build of release 1.2 through routing: release 1.1's
merged RTL, synthesized and placed anew, with the clock tree of cloned gates
(``clock_tree_trials.rst``, ``cts-09``), clock routing before signal routing,
and the ECO without mirroring. It ran ``make final THREADS=8`` in a copy of
the working tree (commits ``aef0d6b`` to ``9564057``, with the flow files of
each stage as they stood when the stage started), restarted at the clock tree
stage once for the cfg_clk gates, at clock routing once for the split into
routing and trims, and at the ECO twice. It is not a clean build and carries
no sign-off verdict. Its final DEF has the SHA-256
``9af98edd9580c8c41310f1223f34ba25e3a9a344494e1e70b43a3807864a5feb``.

.. image:: dev_12_layout.png

The picture shows ``dev-12``'s final database, with the bank macros (dark)
on the south edge, flip-flops in blue and logic in green.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 
     - 146,893 cells, 59.45%, setup +1.1 ps on estimates
   * - Clock tree (``cts-09``)
     - 16 min
     - 1,908 gates from 393, 1,226 hold buffers, setup -19.6 ps (TNS -702 ps), hold +3.8 ps
   * - Global routing and repair
     - 12 min
     - setup -38.0 ps before repair and 0.0 after, hold +4.9 ps, no overflow
   * - Clock routing
     - 16 min
     - 2,326 clock nets, 0 violations after 4 iterations
   * - Clock trims
     - 2 min
     - taps 14.3 to 30.4 ps ahead at SS and 11.5 to 20.0 ps at FF, none trimmed; four cfg_clk clock buffers resized for port registers 42 to 44 ps late
   * - Detailed routing
     - 40 min
     - 0 violations; every clock net's wire changed
   * - ECO
     - 61 min
     - setup -7.6 ps and hold -15.6 ps at FF on the routed wires before, +5.6 ps and +5.1 ps after (SS hold +20.8 ps); 491 hold buffers, 59 slew buffers, 18 Vt swaps; 1,070 nets of changed cells and 90 neighbouring nets routed again, no clock net; the router reported 64 violations at its end

On the final database the hold cells number 2,325 and take 222.6 um2
(``dev_12/hold_cells_final.txt``): 1,812 from the clock tree stage, 16 from
global routing, 491 from the ECO and 6 tap delay cells. The standard cells
without fill and taps take 19,897.3 um2. The Vt trim raised 10,355 cells one
flavour at floors of 200 and 120 ps and took its third round back whole,
with setup +5.61 ps at SS and hold +5.10 ps at FF unchanged.

On the routed wires before the ECO the hold cells numbered 1,834 (1,812 from the clock tree
stage, 16 from global routing and 6 tap delay cells, ``dev_12/hold_cells_route.txt``),
against 15,787 in release 1.1's final database. The ECO adds 491, so the
release comes to about 2,300 hold cells before the Vt trim, under the target
of 7,800. The standard cells without fill and taps take 19,854.3 um2 at
routing, by the count's measure, which reads release 1.1's final database at
sign-off's 21,350.7 um2, so the area goal of 20,700 um2 has about 850 um2 of
room for the ECO.

Clock tree on the routed wires
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (final)
     - Release 1.2 (``dev-12``, routed)
   * - Gated registers at SS, mean and spread
     - 501.5 ps, 113.1 ps
     - 445.3 ps, 81.4 ps
   * - Gated registers at FF, mean and spread
     - 310.1 ps, 86.9 ps
     - 297.3 ps, 59.8 ps
   * - All core_clk registers at SS, spread
     - 
     - 99.8 ps
   * - Mean derate cost on the worst 20,000 setup paths
     - 42.0 ps
     - 21.5 ps
   * - Scan hops within one leaf
     - 
     - 13,619 of 15,616

The project's clock check (``make check-clocks``) passed on the final
database at SS and FF on its SPEF view (``dev_12/check_clocks.txt``): core_clk
registers 375.4 to 475.3 ps at SS (99.9 ps of spread) and 256.3 to 323.6 ps at
FF, counted from the first tree cell, cfg_clk registers 410.2 ps and
237.1 ps on average, and the macro taps 17.0 to 34.8 ps ahead of their slice
registers at SS and 11.5 to 25.2 ps at FF. The taps moved by up to 4.4 ps
against the clock-only routes on which they were trimmed. Bank 4's tap at FF
sits in the lower part of the window, not in the upper half that the plan
aims at.

The spread of all registers, 99.8 ps at SS, meets the 120 ps bound but is
not well under it. The ungated registers come 16 ps earlier than the gated
ones on average, since their leaf buffers are faster than the gates.

Findings
--------

- Clock routing alone took 16 minutes on 8 threads, mostly in the router's
  pin access, which it computes for every cell. Its first trial, ``cr-01``,
  routed release 1.1's 3,274 clock nets from ``rebuild-07``'s global routes
  in 25 minutes on 4 threads and read the taps 17.9 to 38.7 ps ahead at SS
  and 13.5 to 26.2 ps at FF. Its trim step stopped in legalization
  (DPL-0036) with the fill still in the rows and kept a trim cell that no
  size had bettered, both mended before ``dev-12``.
- The signal routing changed the wire of every one of the 2,326 clock nets
  (by length), because global routing gave the clock nets guides again and
  the router routed them anew. The taps and port registers were trimmed on
  the clock-only routes, so their final figures must come from the clock
  check on the final database. Keeping the routed clock nets out of the
  signal routing is open.
- The port-register trim used a fixed 38 ps for both clocks and resized four
  buffers of the cfg_clk tree, whose limit is 93.8 ps. The trim now scales
  with each clock's period.
- The ECO's first routing stopped on ``DRT-1231`` at
  ``registers.z_origin\[13\]_reg/D`` in its third iteration. The first
  repair stopped because a clock net lay beside the pin. The ECO now strips
  the signal nets beside such a pin and routes again.
- No ``pin not visited`` and no broken net appeared in the ECO's routing,
  unlike ``eco-10`` (``eco_repeat.rst``).
- After the pin-access repair the router ran its 64 iterations and left 64
  violations (36 shorts, 18 end-of-line keep-outs, 6 metal spacings and 4
  others, ``dev_12/eco_drc.txt``), the count it had reached in its second
  iteration. Release 1.1's ECO met such leftovers with a route repair step
  that strips the nets around each violation and routes them again; the
  flow of release 1.2 had no such step then. Sign-off's routing check passed
  on ``dev-12``'s database (``signoff-17``), and the DRC deck was not run.
- ``eco-11`` tried the route repair that the routing stage and the ECO now
  run (``repair_route_violations`` in ``flow/setup.tcl``) on ``dev-12``'s ECO
  database with its violation report, in a session of its own on 8 threads:
  the 64 violations named 74 signal nets, whose wires were stripped, and one
  round of detailed routing left 0 violations with every net routed, in 20
  minutes, half of it pin access (``dev_12/route_repair.txt``). The repaired
  database was not taken further; the flow runs the repair inside the ECO's
  session.
- The ECO's summary stopped on a variable that the step restoring resized
  registers had overwritten, after the database and its SPEF were written.
  The name is mended, and the later stages of ``dev-12`` took the written
  database as it was.

Partial sign-off
----------------

``signoff-17`` ran ``signoff run signoff/erding_sfp.toml --only
slack,clocks,electrical,power,placement,routing,goals`` on the final
database (``signoff_17/signoff_17.txt``) and ended SIGNOFF FAIL on goals
alone, whose function figures (throughput, coverage, mutants) that run did
not measure. Placement (4 of 4), electrical (13 of 13), slack (36 of 36),
power (4 of 4), routing (6 of 6) and clocks (16 of 16) passed. Sign-off read
setup +6.1 ps at SS and hold +5.22 ps at FF in both modes, against +10.7 ps
and +1.41 ps for release 1.1, cell area 19,897 um2 (goal 20,700) and power
100.77 mW (goal 101.6). The routing check passed although the ECO's router
reported 64 violations; the DRC deck, LVS, IR drop, equivalence and the other
checks were not run, so whether those violations stand in the GDS is not
known.
