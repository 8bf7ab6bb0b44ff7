Second clean rebuild
====================

``rebuild-02`` is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder, started at commit ``b6d8d39`` on a
new machine that held no earlier database. The first ECO of this run started
with the ECO script of ``b6d8d39`` and was stopped after 24 minutes, before it
wrote anything; the clone was moved to ``e9d0cf3``, whose only change is the
ECO script, and ``make`` went on from the routed database (``eco-05``). Every
stage therefore ran on the files of ``e9d0cf3``.

Stages
------

Synthesis through global routing gave the same figures as ``rebuild-01``
(``runs/rebuild_01.rst``) at the same thread count: 140,471 cells
synthesized, 147,090 placed at 59.59% and -5.3 ps, clock trees at -22.6 ps
with 9,702 hold cells, and global routes repaired to +0.1 ps setup and
+5.0 ps hold with no overflow. Skipping gate cloning in setup repair
(``6b9feea``) changed nothing: the clock gate with 118.5 ps of clock slew on
estimates is still there, so it does not come from gate cloning.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Synthesis through placement
     - 24
     - -5.3
     -
     - as ``rebuild-01``
   * - Clock trees
     - 30
     - -22.6
     - -2.6
     - as ``rebuild-01``
   * - Global routes
     - 14
     - +0.1 after repair
     - +5.0 after repair
     - as ``rebuild-01``
   * - Detailed routing
     - 44
     - -11.5
     - -8.8, TNS -162.6 (SS +6.5)
     - no violation; the ECO's extraction of the routed database
   * - ECO (``eco-05``)
     - 57
     - -0.2
     - -8.4, TNS -15.7 (SS +14.5)
     - 195 hold buffers, 5,429 scan-input buffers, 43 slew buffers, 177 tie
       cells, 9 clock buffers, 4 taps trimmed; 127,960 nets routed again, no
       violation
   * - Final, GDS, views
     - 12
     -
     -
     -

The ECO's figures are on the flow's own extraction of its routed result
(``rebuild_02/eco_05_summary.txt``).

The ECO
-------

``eco-05`` added two steps to ``eco-03``:

- Macro taps trimmed on the routed wires. Before the ECO, banks 1, 5 and 6
  led their slice registers by 42.6, 42.6 and 41.0 ps at SS, and bank 7 by
  36.3 ps. Each tap over 36 ps got the delay cell whose SS lead came nearest
  25 ps with at least 12 ps at FF: bank 1 an HB2 (28.9 ps at SS, 14.0 ps at
  FF), banks 5, 6 and 7 a BUFx2 (22.8, 23.0 and 18.5 ps at SS).
- Scan inputs held to 20 ps of hold slack. After the repair to 5 ps, 5,335
  scan inputs were under 20 ps at one corner or the other; one buffer each,
  and a second on 94 of them, brought all of them over it.

Setup went from -11.5 ps to -0.2 ps (one endpoint, bank 6's write data).
Hold at FF went from -8.8 ps (TNS -162.6 ps) to -8.4 ps, TNS -15.7 ps, on
scan inputs of one register group, ``window.lane_fifo[0].fifo.entry[3]``
(``rebuild_02/eco_05_hold_endpoints.txt``). Those inputs had at least 20 ps
before the reroute.

Cause of the remaining hold miss
--------------------------------

The clock gate of ``window.lane_fifo[0].fifo.entry[3]`` takes its clock
from ``clock_split40032``, one of the nine buffers that the ECO's clock step
put on the tree builder's delay nets (``delaynet_58_core_clk``, one load).
The final netlist shows the connection. Once a load of a net changes, the
net's extracted parasitics no longer apply, so every later repair in the ECO
timed the new buffer's input net without its routed wire, and the gated
branch early. After the reroute the wire is back, the branch is about 28 ps
later than the repairs saw, and the scan hops into it lose that much hold.
The same step buffered ``delaynet_105_core_clk`` at 70 to 97 um from the
west edge, beside bank 0, whose tap lead grew from 36 ps before the ECO of
``rebuild-01`` to 50.1 ps after it.

The next ECO leaves the clock-gate inputs alone (sign-off does not judge
their slew, and the register clock pins did not need the step in either
rebuild), or estimates the parasitics of every net that the clock step
changes before the repairs read them.

Sign-off
--------

See ``runs/signoff_05.rst``.
