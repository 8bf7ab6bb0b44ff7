Fourth clean rebuild and the clock spread
=========================================

``rebuild-04`` is ``make final views THREADS=14`` in a fresh clone with an
empty build folder on a new machine, at commit ``45e6d98``, followed by
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (``signoff-08``). The
sign-off command passed, and the project's clock check failed on the core
clock spread. A new step of the Vt trim stage (``2718821``) then narrowed the
spread, and ``make signoff`` ran again in the same clone from the Vt trim on
(``vt-trim-03``, ``signoff-09``, in ``runs/signoff_09.rst``).

Stages
------

The stages from the empty folder to the views took 90 minutes: synthesis
through placement 12, clock trees 17, global routes 8, detailed routing 20,
the ECO 23, the Vt trim 4 and the final database and views 6. Synthesis
through detailed routing repeated ``rebuild-03`` to the picosecond: 147,090
cells placed at 59.59%, and the routed database at -11.5 ps setup and
-8.8 ps hold at FF (TNS -162.6 ps).

The ECO (``eco-08``) made the same edits as ``eco-07`` on the same inputs:
7 clock cells resized for port registers, 5 taps trimmed, 5,641 scan-input
buffers, no clock buffer and 128,262 nets routed again
(``rebuild_04/eco_08_summary.txt``). It ended at -0.54 ps setup, +0.93 ps
FF hold and +15.44 ps SS hold, against -0.05, +1.4 and +15.8 ps in
``eco-07``, so the ECO's detailed routing at 14 threads does not repeat
exactly. The Vt trim (``vt-trim-02``) swapped the same buffer as in
``rebuild-03`` and took setup to +9.70 ps with hold unchanged.

Sign-off run ``signoff-08``
---------------------------

``signoff run signoff/erding_sfp.toml -D build=build/erding_sfp -j 4
--record`` took 40 minutes and ended ``SIGNOFF PASS erding_sfp: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``
(``rebuild_04/signoff_08_log.txt``). Setup is +9.7 ps at SS, hold +0.93 ps
at FF, +9.3 ps at TT and +15.4 ps at SS, the core_clk port skew 28.6 ps at
SS (limit 46.9 ps) and the clock-pin slew 43.8 ps at TT (limit 60 ps).
Four-state reset, SLVT share, scan shift, floorplan, slices and feed points
passed after it. The clock check failed at SS: the core_clk registers spread
over 128.4 ps (limit 120 ps), while FF (86.6 ps) and every macro tap, 16.5
to 31.4 ps ahead at SS and 11.3 to 24.6 ps at FF, passed
(``rebuild_04/signoff_08_checks.txt``). Its row in ``runs/signoff.csv`` was
replaced by that of ``signoff-09``.

The SPEF view of this database and the sign-off run's extraction at SS were
compared with ``diff`` after their first lines: they are the same file but
for the date.

Cause of the spread
-------------------

The core_clk registers of the final database were listed with the clock
cells above them, grouped by clock gate, on the SPEF view at SS
(``rebuild_04/spread_groups.txt``). The spread is set by two groups:

- last, bank 2's 72 word registers at up to 568.1 ps, 13 ps after any other
  group. Their clock gate, an RVT ``ICGx1``, drives the ``BUFx16f`` at the
  root of its subtree with a 93 ps edge, and that buffer then takes 43 ps;
- first, 14 registers on two leaves of the window's load gate at 439.7 ps,
  15 ps ahead of any other group.

The tree builder balanced both on placement estimates, where the gate's
input net was short.

The spread step
---------------

The Vt trim stage now takes, round by round, the latest and the earliest
core_clk register, tries the other Vt flavours of each clock cell above it up
to its clock gate, and keeps the one swap that narrows the spread most, as
long as hold stays at 0.5 ps or more at SS and FF, setup at or above the trim
margin, and no macro tap moves out of 12 to 38 ps. A swap keeps the cell's
footprint, so no wire changes. It stops at 115 ps. Tried on a copy of
``eco-08``'s database, it made two swaps:

.. code-block:: text

   datapath.bank_slice\[2\].accumulation.word_gate.gate: ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
   core_clk register spread 115.2 ps at SS, to input_port.voxel_fifo.entry[57].value[18]_reg/CLK
   clkbuf_0_input_port.voxel_fifo.entry\[57\].gate.gated_clock: BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   core_clk register spread 112.7 ps at SS, to datapath.bank_slice[0].lane.weight_half_reg/CLK

Setup (+9.70 ps) and hold (+0.93 ps at FF, +15.44 ps at SS) did not move.
Slowing the early leaves instead cost up to 3.2 ps of FF hold and was
refused. The clock report on that copy, with the same SPEF, read a spread of
112.7 ps at SS and 86.6 ps at FF, with bank 2's tap 22.3 ps ahead at SS and
14.5 ps at FF, and passed.

Views
-----

``make check-views THREADS=4`` on the views of the final database after
``vt-trim-03`` passed (``rebuild_04/check_views.txt``): the LEF has the die's
size, 526 signal pins on the north (M5) and west (M4) edges, the supplies on
M7 alone and obstructions on M1 to M7. At the four input ports and three
output ports that it times, the SS and FF models give the block's own input
setup and hold slack to 0.1 ps and a clock to output 0.3 ps to 0.5 ps under
the block's. ``make check-views-test`` then gave it four bad views (a pin on
the south edge, a supply on M8, a LEF that can't be read, the FF model timed
at SS), and each failed it.

Vt trim check on a bad input
----------------------------

``make check-vt-trim-test BUILD_DIR=<clone>/build/erding_sfp THREADS=4``
removed the routed wires of the four signal nets on the three cells that
``vt-trim-03`` swapped from a copy of ``eco-08``'s database, and ran the Vt
trim on it. The trim made the same swaps and stopped, as it should, with
``datapath.bank_slice\[2\].accumulation.word_gate.enable lost its wire in the
swap of datapath.bank_slice\[2\].accumulation.word_gate.gate``. The check
looks at signal nets only: the clock nets of the swapped clock cells had no
wire taken off.
