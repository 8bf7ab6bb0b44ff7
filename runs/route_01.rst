Routing of the cts-01 database
==============================

``route-01`` routed the clock-tree database of ``cts-01`` with
``flow/global_route.tcl`` and ``flow/detail_route.tcl`` at commit
``e51dbb2``, on 8 threads: global routing on M2 to M7 with the lower layers
derated (M2 0.5, M3 0.3, M4 to M7 0.15), fill and decap cells in every row,
then detailed routing.

Results
-------

From ``route_01/global_route_excerpt.txt`` and
``route_01/detailed_route_excerpt.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Global routing
     - no overflow on any layer, 23.8% of the tracks used (M2 50.3%), 985 mm of routes, 275 s
   * - Timing on the global routes
     - SS setup WNS -120.5 ps, FF hold WNS -47.0 ps
   * - Fill
     - 153,006 fill and decap cells, 114 s
   * - Detailed routing
     - 21,686 violations after the first pass, then 2,125, 1,142, 22, 1 and 0; 84 minutes, 20.7 GB
   * - Routed design
     - 743 mm of wire, 1.45 million vias, no antenna finding, 64% utilization
   * - Timing on extracted parasitics
     - SS setup WNS -126.1 ps (TNS -17.1 ns, 615 endpoints), FF hold WNS -49.9 ps (TNS -14.2 ns, 2,216 endpoints)

Diagnosis
---------

The worst setup paths end on the write data registers of the bank
accumulation, which is the one-cycle loop of each bank. On the worst one,
at bank 5, the launching register's clock arrives at 511 ps and the
capturing register's at 443 ps, so 68 ps of the miss is clock skew between
two branches behind different clock gates (the 126.5 ps spread of
``cts-01``). The rest is a high-fanout select with a 146 ps slew.

A first version of the global routing script repaired timing on the global
routes before fill. At this size its setup repair printed no progress line
in 35 minutes on 3 threads and was stopped, so repair moved to the ECO on
the routed database (``eco-01``), which sizes and swaps Vt instead of
buffering.

Unchecked
---------

The pin access step that the detailed router repeats takes about 13 minutes
of the 84. Routing on fewer threads or with the newer clock trees of
``cts-02`` has not been run to the end.
