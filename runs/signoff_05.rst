Whole sign-off run of the second clean rebuild
==============================================

``signoff-05`` is the ``signoff run signoff/erding_sfp.toml -D
build=build/erding_sfp -j 4 --record`` that ``make signoff`` ran on the final
database of ``rebuild-02`` (``runs/rebuild_02.rst``), with the configuration
and pending list of commit ``e9d0cf3``. It took 88 minutes and ended
SIGNOFF FAIL: 25 checks passed, mutants stayed open, and slack and clocks
failed. It wrote a row to ``runs/signoff.csv``. ``runs/signoff_05/signoff_log.txt``
holds every line that was not a pass.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-04`` (``eco-03``)
     - ``signoff-05`` (``eco-05``)
   * - Setup, worst
     - +10.2 ps at SS
     - -0.25 ps at SS, one endpoint (bank 6's memory_write_data[32])
   * - Hold at FF
     - -8.8 ps, 46 scan inputs, TNS -73 ps
     - -8.4 ps, 12 scan inputs of one register group, TNS -15.7 ps
   * - Hold at SS and TT
     - -1.0 ps and -2.6 ps
     - met, +14.5 ps and +4.6 ps
   * - Port skew of core_clk at SS
     - 46.1 ps
     - 47.9 ps (limit 46.9 ps), one of 368 port registers
   * - Clock slew at TT
     - 33.1 ps
     - 33.0 ps
   * - IR drop at SS, power
     - 2.12%, 103.4 mW
     - 2.13% (13.4 mV), 103.7 mW
   * - Cells placed, utilization
     -
     - 167,232, 66.4%
   * - Electrical, routing, DRC, LVS, equivalence, RTL match, gate-level simulation
     - passed
     - passed

The failed groups
-----------------

- ``slack``: setup and hold above. The four pending rows for hold at SS and
  TT had nothing under them any more and failed as stale; they are removed.
  The hold misses sit behind the clock gate that the ECO's clock step
  buffered (``runs/rebuild_02.rst``, cause of the remaining hold miss).
- ``clocks``: the core_clk port skew, new in this run.
- ``mutants``: 25 of 30, unchanged (pending).

The project's checks that ``make signoff`` ran after the command: four-state
reset, SLVT share, scan shift, floorplan, slices and feed points passed.
The clock check failed at SS: spread 121.5 ps (limit 120 ps) and bank 0's
tap 50.6 ps ahead (window 10 to 40 ps); it passed at FF
(``rebuild_02/check_clocks.txt``).

Not run on this database: ``--release``.
