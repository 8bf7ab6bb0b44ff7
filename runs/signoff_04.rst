Whole sign-off run of the clean rebuild
=======================================

``signoff-04`` is the ``signoff run signoff/erding_sfp.toml -D
build=build/erding_sfp -j 4 --record`` that ``make signoff`` ran on the final
database of ``rebuild-01`` (``runs/rebuild_01.rst``), with the configuration
and pending list of commit ``61e7e7e``. It took 85 minutes and ended
SIGNOFF FAIL: 23 checks passed, mutants stayed open, and crossings, slack,
clocks, electrical and record failed. ``runs/signoff_04/signoff_log.txt``
holds every line that was not a pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-02`` (old RTL, ``eco-01``)
     - ``signoff-04``
   * - Setup, every mode and corner
     - -16.5 ps at SS, 44 endpoints
     - met, worst +10.2 ps at SS
   * - Hold at FF
     - met, +2.1 ps
     - -8.8 ps, 46 scan inputs, TNS -73 ps
   * - Hold at SS and TT
     - met
     - -1.0 ps and -2.6 ps, one scan input
   * - Signal slew
     - 36 pins at SS, worst 344.6 ps
     - met, worst 288.5 ps
   * - Clock slew at TT
     - 90.7 ps, 13 pins
     - met, worst 33.1 ps
   * - Port skew of core_clk at SS
     - 38.1 ps
     - 46.1 ps (limit 46.9 ps)
   * - IR drop at SS
     - 2.10%
     - 1.84% VDD, 2.12% VSS (13.4 mV) at 103.4 mW
   * - Parasitics
     - 
     - every net annotated
   * - Routing, DRC, LVS, equivalence, RTL match, gate-level simulation
     - passed
     - passed

The failed groups
-----------------

- ``slack``: the hold misses above, all on scan inputs (SI) of the window's
  lane FIFO, the voxel FIFO and one bank register. The ECO had repaired hold
  to +5 ps on the routed wires, and its mirroring step then stripped 119,108
  nets, whose new routes took up to 14 ps from these short hops.
- ``clocks``, ``electrical`` and ``record``: nothing failed but the pending
  rows for setup, slew, clock slew and the record, which this run made
  obsolete. They are removed.
- ``crossings``: the entry for the reset pins in the shift mode matched no
  crossing, since sign-off does not search a mode that only shifts the
  chains. The entry is removed (``290d167``), and ``signoff run --only
  crossings`` on the same database with the new configuration is below.
- ``mutants``: 25 of 30, the same five survivors as before (pending).

Not run on this database: ``--release``.

``signoff run --only crossings`` on the same database with the configuration
of ``290d167`` passed, 3 of 3 items (``signoff_04/crossings_only.txt``).
