Whole sign-off run of the third clean rebuild, first Vt trim
============================================================

``signoff-06`` is the ``signoff run signoff/erding_sfp.toml -D
build=build/erding_sfp -j 4 --record`` that ``make signoff`` ran on the final
database of ``rebuild-03`` (``runs/rebuild_03.rst``), after ``eco-07`` and
the first Vt trim, with the configuration and pending list of commit
``74d8dab``. It took 40 minutes and ended SIGNOFF FAIL: 25 checks passed,
and routing, LVS and parasitics failed on the same two open nets.
``runs/signoff_06/signoff_log.txt`` holds every line that was not a pass.
Its row in ``runs/signoff.csv`` was not kept.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-05`` (``eco-05``)
     - ``signoff-06`` (``eco-07``, Vt trim)
   * - Setup, worst
     - -0.25 ps at SS
     - met in every mode and corner
   * - Hold
     - -8.4 ps at FF on 12 scan inputs
     - met in every mode and corner
   * - Port skew of core_clk at SS
     - 47.9 ps (limit 46.9 ps)
     - met
   * - Mutants
     - 25 of 30
     - 26 of 30 (bar 26), 18 of 20 in control
   * - Routing, LVS, parasitics
     - passed
     - failed: ``net28820`` and ``net28821`` open
   * - Clocks, electrical, DRC, IR, power, equivalence, RTL match, gate-level simulation
     - passed, except clocks
     - passed

Cause of the opens
------------------

The two nets are the input and output of ``fanout28831``, the one buffer
that the Vt trim swapped from RVT to SLVT. The two cells have the same
footprint and pins, and the nets had their wires in the ECO's database, but
had none in the trimmed one: the swap inside the repair session, with the
global router opened for it, dropped them. The stage now chooses the swaps
in its session and applies them to a fresh copy of the ECO's database that
no tool is attached to, and it fails if a net of a swapped cell has no wire
(``20beeb2``).

The project's checks that ``make signoff`` ran after the command: four-state
reset, SLVT share, scan shift, floorplan, slices and feed points passed. The
clock check failed at SS on the spread, 128.5 ps against 120 ps (86.8 ps at
FF); every macro tap was inside its window, 16.2 to 31.5 ps ahead at SS and
11.2 to 24.7 ps at FF (``signoff_06/check_clocks.txt``).
