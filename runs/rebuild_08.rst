Clean build of release 1.2 (rebuild-08)
=======================================

``rebuild-08`` is the first build of release 1.2 from a clean checkout with
an empty build folder: a fresh clone of ``e7a7e8c`` with ``build/`` linked to
an empty folder, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``. It ran
from synthesis to the verdict in 158 minutes. Its sign-off run,
``signoff-18``, ended SIGNOFF FAIL on two checks, and the run's figures were
written to the clone's ``runs/signoff.csv`` but not committed, since the run
did not pass.

.. image:: rebuild_08_layout.png

The picture is ``rebuild-08``'s final database from its first pass, with the
bank macros (dark) on the south edge, flip-flops in blue and logic in green.

Stages
------

Figures from the flow's stage summaries (``rebuild_08/stage_summaries.txt``),
at SS for setup and FF for hold, on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree (per-class hold margins 19, 12, 7 ps)
     - -19.6
     - +0.2
     - 1,773 core_clk gates after cloning; 2,627 hold cells; scan hops across leaves 11,391 to 2,133
   * - global routing, repaired (margins 12, 9, 8 ps)
     - +0.1
     - +8.0
     - 0 slew and capacitance misses
   * - clock routing and trims
     -
     -
     - taps 14.5 to 30.7 ps at SS and 12.5 to 20.2 ps at FF on the routed clock wires; no cell trimmed
   * - detailed routing
     - -8.4
     - -5.9
     - 0 violations, so the route repair had nothing to do; the wires of all 2,326 clock nets changed
   * - post-route ECO
     - +10.8
     - +5.3
     - 111 nets of changed cells routed again, no neighbour's net, no clock net, 0 router violations; 14 minutes of detailed routing
   * - Vt trim and recovery
     - +8.2
     - +5.07
     - 14,758 cells raised one flavour; clock spread 96.2 ps

The per-class hold margins from the hold correlation record ran in a full
build here for the first time: 2,627 hold cells at the clock tree stage
against 1,226 with one margin in ``dev-12``, and none from the ECO's scan
input step.

Sign-off (signoff-18)
---------------------

``signoff-18`` (``rebuild_08/signoff_18.txt``) passed 25 checks, among them
slack (setup +8.4 ps at SS, hold +5.19 ps at FF, both modes and all three
corners), clocks (16 of 16), LVS, equivalence (16,683 of 16,683 registers),
gate-level simulation (24 of 24), IR drop (2.09% on VSS), routing, bench,
coverage, mutants and goals (11 of 11: cell area 19,967 um2, power 100.69
mW, throughput 0.946 and 0.954, lines 99.81%, branches 99.18%, mutants 26 of
30 and 18 of 20). The project's seven checks of ``make signoff`` passed
(four-state, SLVT share, scan shift through the reordered chains,
floorplan and scan, slices, feed points, clocks). Two checks failed:

- electrical: at SS in both modes, seven clock gate enables of
  ``datapath.bank_slice[3].accumulation.oldest_gate`` read 323.9 ps of slew
  against the 320 ps limit. Their driver ``_198067_`` was a NAND2x1 in SLVT
  after the ECO and RVT after the Vt recovery, which checked setup slack but
  not slew. The Vt recovery now takes back each swap whose output then drives
  a pin over 288 ps at SS (the limit less the ECO's 10% slew margin).
- drc: two markers of rule V1.S.2 (corner-to-corner spacing of two V1 cuts
  with 5 nm M2 end-caps, 23 nm) in the 80 of 400 windows that the deck
  sampled, at (60.97, 54.91) and (42.77, 53.83) um
  (``rebuild_08/drc_v1s2.txt``). Each lies at a pin-access V1 of a clock
  branch net (``core_branch_30_net``, ``core_branch_7_net``), which the
  clock-only routing stage drew; the router reported 0 violations, so it does
  not hold this rule. The final GDS shows the second cut of each pair: a V1
  inside the clock gate's own layout (``ICGx6p67DC`` at the first marker,
  ``ICGx5p33DC`` at the second), beside the gate's clock pin. No step of the
  flow repaired it then, and it stood in ``tb/pending``. A later diagnostic
  run of the deck's V1 rules on the whole die found four such markers
  (``v1_guard.rst``).

Checksums of the first pass are in ``rebuild_08/checksums.txt`` (final DEF
``1db98089...``). These are not a release: the run failed.

Restart at the Vt trim (signoff-19)
-----------------------------------

With the slew check in the Vt recovery (``91857db``), the clone was brought to
that commit and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` started
again in the same build folder, which reran the Vt trim, the final stage,
the views and sign-off (65 minutes). Such a run is not from an empty build
folder. The Vt recovery took back 11 swaps for slew (5 at the 80 ps floor, 6
at the 50 ps floor, whose round was then taken back whole) and raised 14,753
cells, with setup +8.20 ps and hold +5.07 ps as before.

``signoff-19`` (``rebuild_08/signoff_19.txt``) ended SIGNOFF OPEN: 26
checks passed, electrical among them (13 of 13), and drc stood open on its
``tb/pending`` row alone, the same two V1.S.2 markers. Cell area 19,967 um2,
power 100.69 mW, setup +8.4 ps at SS and hold +5.19 ps at FF. The seven
project checks passed; ``make signoff`` exits 1 because only SIGNOFF PASS
passes. Its final DEF has the SHA-256 ``57c624e7...``
(``rebuild_08/checksums.txt``). No release run was made, since ``--release``
allows nothing open.

Counts on the restarted final database
--------------------------------------

The project's reports on the final database of the restart (final DEF
``57c624e7...``), read after ``signoff-19``:

- ``make hold-cells`` (``rebuild_08/hold_cells.txt``): 2,847 hold cells of
  289.9 um2, 1.45% of the standard-cell area: 2,627 from hold repair at the
  clock tree stage, 204 from the repair at global routing, 10 after routing
  and 6 tap delay cells; 512 of them feed only scan inputs. Release 1.1 had
  15,787 (``baseline-1.1``); the target is at most 7,800.
- ``make power-breakdown`` (``rebuild_08/power_breakdown.txt``): 100.686 mW
  at SS on the workload's activity, equal to ``signoff-19``'s 100.685 mW
  within 1 uW: clock network 7.84 mW, registers 7.43, combinational 14.36,
  hold cells 0.084, macros 46.98 plus the 24.0 mW macro addition.
- ``make clock-branches`` (``rebuild_08/clock_branches.txt``): core_clk
  insertion of the gated registers 440.5 ps at SS (399.4 to 477.3) and
  293.4 ps at FF; all registers spread over 96.2 ps at SS and 64.4 ps at
  FF; every register nine cell levels from the port; the macro clock pins
  408.3 ps at SS and 270.9 ps at FF.
- ``make check-views`` (``rebuild_08/check_views.txt``): the LEF is 395.28
  x 98.82 um with 526 signal pins on their edges, and its pin list equals
  release 1.1's (597 lines); the SS and FF timing models, each written in a
  session of its own corner, are within 0.9 ps of the block at both
  corners (FF clock to output 353.5 to 420.4 ps, against 620.9 to 659.9 ps
  at SS).
