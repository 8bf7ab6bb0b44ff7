Releases 1.0 and 1.1
====================

The targets, figures and known weaknesses of the two earlier releases,
as they stood when each was signed off. The README keeps release 1.1
beside release 1.2. The figures come from ``signoff-09`` on ``rebuild-04``
and ``signoff-14`` on the ECO of ``rebuild-07``, with the checks that
``make signoff`` ran after each.

Release 1.0's RTL was frozen at ``bc1ce06`` and its flow files are those of
``2718821``; it is built at ``faf37a4``. Release 1.1 is built at ``79151c9``,
where its patches and ECO script stand.

.. csv-table::
   :header: "Target", "Limit", "Release 1.0 (``signoff-09``)", "Release 1.1 (``signoff-14``)"

   "Setup at SS, both modes, 5% OCV", ">= 0", "+9.7 ps", "+10.7 ps"
   "Hold at FF, both modes", ">= 0", "+0.93 ps", "+1.41 ps"
   "Port budgets 375, 420, 1,030 ps", "as specified", "met", "met"
   "Port registers from clock mean, SS", "46.9 ps (core_clk), 93.8 ps (cfg_clk)", "28.5 ps, 7.5 ps", "28.2 ps (core_clk)"
   "Clock-pin slew at TT", "60 ps", "43.8 ps", "43.6 ps"
   "core_clk spread at SS", "120 ps", "112.7 ps", "113.1 ps"
   "Macro taps ahead of slice registers, SS", "10 to 40 ps", "16.5 to 31.4 ps", "16.2 to 31.4 ps"
   "Slew, capacitance, fanout, DRC, LVS, slices", "clean", "clean", "clean"
   "SLVT share", "25%", "4.09%", "4.09%"
   "Static IR drop at SS", "3%", "2.13% at 103.7 mW", "2.13% at 103.7 mW"
   "Die area", "39,062 um2", "39,061.6 um2", "39,061.6 um2"
   "Utilization at floorplan, placed", "54%", "54.30%, 66.43%", "54.30%, 66.45%"
   "Throughput, forward and back", "0.9 voxel/cycle", "0.946, 0.954", "0.946, 0.954"
   "Bench items, gate-level runs", "all pass", "16 of 16, 24 of 24", "16 of 16, 24 of 24"
   "Line and branch coverage", "90%", "99.61%, 98.88%", "99.81%, 99.18%"
   "Mutants caught, all and control", "85%, 70%", "26 of 30, 18 of 20", "26 of 30, 18 of 20"
   "ECO cells", "100 added, none moved", "", "40 added, none moved"
   "Timing models (``check-views``)", "10 ps", "within 0.5 ps (``rebuild-04``)", "within 0.5 ps"

Known weaknesses
----------------

Release 1.0 passed every check of the sign-off command and of the project,
with nothing open against a limit. These weaknesses are known:

- ``signoff-09`` restarted ``make signoff`` at the Vt trim in the folder of ``rebuild-04``, not from an empty one.
- Hold at FF is met by 0.93 ps, and a chip timing the block flat may read less.
- Because the timing ECO mirrors cells, it routes 128,262 nets again (23 minutes).
- It does not repeat at 14 threads (``eco-07`` against ``eco-08``), because ``optimize_mirroring`` flips a cell differently from run to run (``eco-09``).
- Setup repair after routing only sizes cells and swaps Vt.
- The Vt trim's spread step reads taps up to 44 ps with both corners loaded, where the clock check at SS reads under 40 ps and decides.
- The Vt trim checks signal nets for lost wires but not clock nets, which sign-off's routing and LVS checks cover.
- The timing models hold input OCV as one constant a pin, with no TT or shift-mode model.
- The bank macro has a typical view only, so every figure through a macro is an estimate.
- The ``rtl`` check proves 16,731 of 16,808 registers and rests 77 on 64 random runs of 20,000 cycles.
- Hold repair uses HB delay cells, which the platform bars for routability and sign-off allows.
- The floorplan and scan check would pass a ``scan_out`` with two drivers, which scan shift catches.
- Four of 30 mutants survive, argued equivalent at the ports but not proved.
- The drain-start check (84 cycles in ``window_edges``) holds the RTL to a latency the specification does not state.
- ``duplicates`` lists 135 pairs of repeated line runs, not reviewed one by one.

Release 1.1 passed sign-off on three rebuilt starts (``signoff-11``, ``-12``,
``-14``) and in its release run ``signoff-16``, and ``signoff-15`` passed on the
release 1.0 start of ``rebuild-07`` with its record met. CI ended ``ci: 14
passed, 0 failed`` at ``5267bea`` (11 minutes) and ``b13c1e7`` (14 minutes) in
fresh clones with an empty ``HOME``, and passed at ``9cacaea`` (28 minutes).
Open items and weaknesses:

- Of four clean rebuilds after release 1.0 only one repeated its final DEF, and release 1.1 therefore sits on a start that differs from the shipped database.
- In ``rebuild-05`` the ECO's router stopped on a pin without access point and left 27 violations for route repair. The script now routes again after such a stop.
- The ECO routes 292 nets again (258 by sign-off), not only the 117 with changed pins, because it strips the nets of 64 neighbouring cells as well.
- Hold at FF is met by 1.41 ps (0.83 ps in ``signoff-11``), as the rebuilt start sets it.
- The ECO's nets are found by random simulation, and equivalence proves the result.
- Four of the five delay cells added on placement estimates (25 ps margin) sit on scan hops that may not need them.
- The status bench cannot see a core reset clear the running flag, resets only once a clip reaches a port, and does not check the one-cycle ``VIEW_BUSY`` gap (Saturation status ECO, section Limits of the tests, at ``79151c9``).
