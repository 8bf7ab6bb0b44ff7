Timing ECO on the routed database
=================================

``eco-01`` ran ``flow/eco.tcl`` on the routed database of ``route-01``:
first at commit ``4efba0a`` on 6 threads, then at commit ``fa2a1db`` on 8
threads, which completed in 88 minutes with 25.7 GB. Each attempt ran
extraction with the kit's rules, one tie cell for each tie load, slew repair, setup repair by sizing and Vt
swaps only, hold repair, detailed placement, and incremental global and
detailed routing of every net on a new, resized or moved cell.

Results
-------

From ``eco_01/eco_excerpt.txt``, ``eco_01/attempt1_excerpt.txt`` and
``eco_01/setup_endpoints.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extraction
     - 159,697 nets in 237 s; SS setup WNS -126.1 ps (TNS -17.1 ns), FF hold WNS -49.9 ps (TNS -14.2 ns), as sign-off read them in ``signoff-01``
   * - Tie cells
     - 170 TIELO and 6 TIEHI cells, one at each load
   * - Slew repair
     - 21 nets, 33 buffers, 2 resized cells
   * - Setup repair
     - 407 cells resized (358 of them to a faster Vt), 23 pin swaps, 173 s; WNS -0.06 ps on one endpoint
   * - Hold repair
     - 3,533 buffers, 93 s; WNS +5.0 ps with the 5 ps margin
   * - Rerouting, first attempt
     - 14,977 nets
   * - Rerouting, second attempt
     - 16,163 nets, every net on a macro pin included
   * - Detailed routing, first attempt
     - 17,107 violations after the first pass (24 minutes, 23.7 GB), then DRT-0206: the read data pin ``rdata_out[21]`` of bank 2 was not reached
   * - Detailed routing, second attempt
     - 23,229 violations after the first pass, then 2,223, 1,353, 28, 2, 2 and 0; 70 minutes
   * - After the ECO, extracted again
     - SS setup WNS -15.2 ps, TNS -0.17 ns (10 endpoints); FF hold WNS +2.1 ps, TNS 0

The project's own checks on the ECO's final database
(``eco_01/own_checks.txt``) pass bar the clock report: 1,840 slice
registers in their slices, the feed points, 1.74% SLVT of 163,978 cells, the
floorplan, and the scan shift through all nine chains of its netlist. The
clock report fails as on ``route-01``: 148.5 ps of spread at SS and banks 1,
5 and 6 leading their slice registers by 43.6, 58.4 and 51.8 ps at SS (bank
5 by 43.0 ps at FF), since the ECO leaves the clock trees of ``cts-01`` as
they are.

A first version of the ECO, without the tie and slew steps, reached the same
setup and hold figures before it was stopped at detailed routing, once
``signoff-01`` had shown the slew misses.

The net that the router could not finish joins a macro's read data pin to
its slice register, and was stripped because a cell on it had changed.
The wires of the neighbouring macro-pin nets were kept, and the router found no access to
the pin between them. The script of commit ``fa2a1db`` strips and reroutes
every net on a macro pin as well.

Unchecked
---------

The second attempt's database (``7_2_eco.odb``) has not been through a whole
sign-off run, so its figures are the flow's own: the same extraction rules
and constraints that gave -126.1 ps before the ECO, as sign-off did in
``signoff-01``, with ``scan_en`` free so that both modes' paths are timed.
The ten setup misses left after the ECO lie on other paths than before
(the slope products of the transaxial integrator, voxel FIFO entries, two
bank accumulators and ``vout_tdata[30]``): the 3,533 hold buffers and the
rerouting moved them. A second sizing round on this database is the next
step. The leaf clock net behind ``window.load_output_gate``, which misses the
clock slew limit at TT, is not repaired by the ECO. Buffering for setup was
left out because it printed no progress in 35 minutes on the global routes.
