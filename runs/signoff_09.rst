Recorded sign-off run and release run of the fourth clean rebuild
=================================================================

``signoff-09`` is the ``signoff run signoff/erding_sfp.toml -D
build=build/erding_sfp -j 4 --record`` that ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` ran in the clone of ``rebuild-04``
(``runs/rebuild_04.rst``) at commit ``2718821``. Make started again at the
Vt trim, whose script had changed, and kept every earlier stage of
``rebuild-04``, whose inputs had not.

The Vt trim (``vt-trim-03``, ``signoff_09/vt_trim_03.txt``) made the same
setup swap as ``vt-trim-02`` and the two clock cell swaps that the trial on a
copy had made, and took the core_clk spread from 128.4 ps to 112.7 ps at SS
with setup at +9.70 ps and hold at +0.93 ps at FF, as before.

The sign-off run took 41 minutes and ended ``SIGNOFF PASS erding_sfp: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(``signoff_09/signoff_log.txt``). Its figures are in ``runs/signoff.csv``.
The project's checks that ``make signoff`` ran after it passed, clock spread
and taps among them (``signoff_09/make_signoff_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-09``
     - Limit
   * - Setup, worst, both modes
     - +9.7 ps at SS, +171.7 ps at TT, +246.9 ps at FF
     - 0
   * - Hold, worst, both modes
     - +0.93 ps at FF, +9.3 ps at TT, +15.4 ps at SS
     - 0
   * - Output setup and hold, worst
     - +116.8 ps and +11.3 ps
     - 0
   * - Port registers from their clock's mean, SS
     - core_clk 28.5 ps, cfg_clk 7.5 ps
     - 46.9 ps and 93.8 ps
   * - Clock-pin slew at TT
     - 43.8 ps
     - 60 ps
   * - Signal slew, worst
     - 288.9 ps at SS
     - 320 ps
   * - Static IR drop at SS
     - 2.13% on VSS, 1.84% on VDD
     - 3%
   * - Power over the workload at SS
     - 103.7 mW
     -
   * - Mutants
     - 26 of 30, 18 of 20 in control
     - 85% and 70%
   * - core_clk spread at SS and FF (``make check-clocks``)
     - 112.7 ps and 86.6 ps
     - 120 ps
   * - Macro taps ahead of their slice registers
     - 16.5 to 31.4 ps at SS, 11.3 to 24.6 ps at FF
     - 10 to 40 ps
   * - SLVT share (``make check-slvt``)
     - 4.09% (6,843 cells)
     - 25%

``signoff_09/slack_clocks_items.txt`` lists the slack and clock items of the
functional mode with their endpoints. Against ``signoff-08`` only the clocks
moved: the core_clk port skew at SS went from 28.6 ps to 28.5 ps, and output
setup at SS from +118.0 ps to +116.8 ps.

Release run ``signoff-10``
--------------------------

Once ``runs/signoff.csv`` held the row of ``signoff-09`` and the pending list
was empty (commit ``faf37a4``), ``signoff run signoff/erding_sfp.toml -D
build=build/erding_sfp --out build/signoff/release -j 4 --release`` ran on
the same final database and views. It took 50 minutes, beside a CI run, and
ended ``SIGNOFF PASS erding_sfp: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the record check passing 18 of 18 items
against ``signoff-09``'s row (``signoff_09/release_log.txt``). This is
release 1.0.
