Sign-off timing groups on route-03 before its ECO
=================================================

``signoff-03`` ran ``signoff run signoff/erding_sfp.toml --only
parasitics,slack,clocks,electrical`` with 2 jobs on a final database made
from ``route-03`` (the RTL of ``bc1ce06``, detailed routing with no
violation, no ECO), with the configuration and constraints of commit
``a8b0f45``. It took 54 minutes. The command extracted its own parasitics,
so the figures are sign-off's. It was run to find what the ECO still has to
repair, ahead of the clean rebuild. The decks, the logic checks and the
record were not run.

Results
-------

From ``signoff_03/signoff_log.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow extraction of ``route-03``
     - ``signoff-03``
   * - Setup at SS, func
     - -16.9 ps, 2 endpoints
     - -16.4 ps, 2 endpoints, TNS -28 ps
   * - Hold at FF
     - -11.9 ps
     - -11.7 ps, 66 endpoints
   * - Hold at SS and TT
     - not reported
     - -5.5 ps and -5.2 ps, 4 scan inputs
   * - Signal slew at SS
     - 
     - 7 pins, worst 328.9 ps (limit 320 ps)
   * - Clock slew at TT
     - 
     - 90.4 ps, 19 register clock pins (limit 60 ps)
   * - Parasitics
     - 
     - 11 nets unannotated, each a hold buffer's net that shares its
       buffer's name
   * - Port skew, tree, capacitance
     - 
     - met

Setup and hold agree with the flow's extraction within 0.5 ps. The ECO
(``eco-02``, stopped before routing) had already brought setup to +1.8 ps
and FF hold to +5.0 ps on the same parasitics.

Clock slew
----------

The 19 pins sit on two leaf nets. Timing the final database again at SS and
TT on sign-off's parasitics gave:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Registers
     - Wire
     - TT
     - SS
   * - ``clknet_3_3__leaf_datapath.bank_slice[3].accumulation.word_clock``
     - 4 read-word registers at x = 171 um, leaf buffer at x = 187 um
     - 21.0 fF
     - 90.3 ps
     - 93.9 ps
   * - ``clknet_2_1__leaf_datapath.bank_slice[2].lane.cell_clock``
     - 15 voxel registers at x = 188 to 194 um, leaf buffer at x = 172 um
     - 12.9 fF
     - 66.5 to 72.2 ps
     - 69.7 to 75.1 ps

In both, bank 3's macro (x = 175 to 183.4 um, 33.6 um tall) stands between
the leaf buffer and its registers, so the router takes the leaf around the
macro. The tree stage splits leaves on placement estimates, which draw the
wire straight and put these pins near 40 ps. The slews are set by the wire,
so they read only 3% higher at SS than at TT.

Fixes
-----

- The ECO now buffers every group of registers whose clock pin reads over
  60 ps at SS on the routed parasitics (75 ps for clock gates, whose inputs
  are set by the delay chains ahead of them and read 62 to 67 ps at SS while
  meeting the limit at TT). On ``route-03`` that selects the two groups above
  and nothing else.
- The ECO repairs slew with a 10% margin, since the 7 slew pins were inside
  the limit on the flow's parasitics.
- The ECO's summary gives hold at SS as well as at FF.
- The 11 unannotated nets come from the tree stage's hold buffers, whose nets
  were named like the buffers. Commit ``50069a2`` names them apart; route-03
  predates it.

The ECO with these fixes has not run on ``route-03``. It runs on the clean
rebuild.
