First whole sign-off run, before the ECO
========================================

``signoff-01`` ran ``signoff run signoff/erding_sfp.toml`` in full (both
modes, SS, TT and FF, every group including the decks) on the final
database and GDS of ``route-01``, streamed before any ECO, at commit
``1ff833f`` with 4 jobs. It took 72 minutes, with up to 24 GB in the
command's own process and 19 GB in one Yosys run of the ``rtl`` check.

Verdict
-------

From ``signoff_01/signoff_log.txt`` and ``signoff_01/figures.txt``::

    SIGNOFF FAIL erding_sfp (not signed off): 24 passed; failed: slack, clocks,
    electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt,
    levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ``slack``
     - setup -126.1 ps at SS (616 endpoints); hold -46.5 ps at FF (1,134 endpoints), -44.5 ps at SS
     - no timing repair after routing; hold misses on scan inputs
   * - ``electrical``
     - 391 pins over the 320 ps slew limit at SS, worst 745 ps
     - one TIELO cell drives 170 loads, and scan-enable branches were left slow
   * - ``clocks``
     - clock slew 94.8 ps at TT on 13 pins (limit 60 ps)
     - one leaf buffer behind ``window.load_output_gate`` drives 8 registers spread over 126 um
   * - ``record``
     - no row in ``runs/signoff.csv`` yet
     - the first run is recorded with ``--record``
   * - ``mutants``
     - 25 of 30 (bar 26), control 90%
     - listed in ``signoff/pending``

Everything else passed: design, bench (16 runs), coverage (99.6% of lines,
98.9% of branches), size, structure, equiv, rtl (64 of 51,798 compare points
on 20,000 random cycles), crossings, gatesim (24 runs), placement, macros,
grid, routing (no marker, open or short), power (102.3 mW), ir (2.10%,
13.2 mV, at SS with the supply at the 175 VDD and 140 VSS feed points), drc
(80 of 400 windows, no marker outside the 14 rules that stock blocks break
too), lvs, corners, parasitics, sdc, constrained and exceptions.

Next
----

The ECO (``eco-01``) gives every tie load its own tie cell, repairs slew,
sizes for setup and inserts hold buffers on the routed database. The leaf
clock net behind ``window.load_output_gate`` is not touched by it.
