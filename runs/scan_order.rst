Scan order by clock leaf
========================

The nine chains are stitched at global placement in geometric snake order,
before the clock tree exists, so neighbouring flops on a chain often sit on
different clock leaves. Such a hop sees the skew between the two leaves and
needed a hold buffer. In release 1.1, 59% of the hops (9,217) shared no clock
gate, and they carried 9,415 hold cells (``baseline_1_1.rst``).

``flow/scan_reorder.tcl`` runs at the end of the clock tree stage, once the
leaves are final. Each chain keeps its own flops and region of the strip.
Its leaves (the cells that drive the flops' clock pins) follow in a snake
across the region, columns or rows in one to eight bands, whichever gives
the shortest path between the chain's ends, and the flops of one leaf follow
one another by nearest neighbour with a 2-opt pass. The core chains are
balanced to within one flop by moving flops between neighbouring chains at
the region borders, and a chain that would end on a first synchronizer
stage ends on its last other flop instead. Buffers that served only the old
hops are removed. Before and after, the script traces the chains and stops
on a flop that is on no chain, on two chains or on the wrong clock.

Results
-------

On release 1.0's clock tree stage database (``rebuild-07``), as the first
check of the script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hop wire, Manhattan between cell centres
     - 32,855 um
     - 48,605 um
   * - Hops across leaves
     - 12,401
     - 2,280
   * - Hops across clock gates
     - 10,012
     - 1,808
   * - Scan inputs under 10 ps of hold at FF, without the hold cells
     - 8,519
     - 1,447
   * - Worst scan input hold at FF, without the hold cells
     - -68.9 ps
     - -42.5 ps

The check-floorplan chain checks (69 passed) and the scan shift simulation
through all nine chains passed on the reordered database. A database with
one flop taken off chain 3 made the script stop with ``FAIL scan reorder:
input chains: columns.integrator.fifth_position\[9\]_reg is on no chain``.

In release 1.2's tree stage (``cts-08``, placement estimates), the hops
across leaves fell from 11,377 to 2,080 and those across gates from 11,313 to
2,063, and the chains grew from 32.8 to 44.7 mm. The core chains are 1,953
flops each and the cfg_clk chain 1,059.

Weaknesses
----------

- The regions are bands fixed at global placement, so 297 of 1,992 leaves
  in the first check have flops on two chains, and each such leaf adds one
  crossing.
- The chains' wire grows by about a third, because leaves overlap in space.
- The hops that still cross leaves are not ordered by clock arrival, so a
  hop from an earlier to a later leaf can remain short of hold.
