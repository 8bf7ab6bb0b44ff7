Baseline of release 1.1 for the clock and hold recovery
=======================================================

Erding-SFP release 1.1 is the saturation status ECO on the rebuilt release
1.0 database of ``rebuild-07``. Its final database
``build/erding_sfp_saturation/final.odb`` has the final DEF beside it with
the SHA-256 ``f216add621b6a0446745367faa44648479d96b4c1d70e12811e365fd145a6373``
(``baseline_1_1/checksums.txt``), the release 1.1 entry of the README. This
record measures that database with three new scripts, so that release 1.2
can be measured the same way: ``flow/count_hold_cells.tcl``,
``flow/power_breakdown.tcl`` and ``flow/clock_branches.tcl``. The causes
that they look at are named in the architecture, section Release 1.2: clock
and hold recovery.

Each script ran once on 2 threads with ``DESIGN=erding_sfp THREADS=2`` and
a scratch build folder, one OpenROAD session at a time:

.. list-table::
   :header-rows: 1

   * - Script and inputs
     - Time
     - Peak memory
   * - ``count_hold_cells.tcl``, ``CHECK_DB`` the final database, ``CTS_DB``
       and ``ROUTE_DB`` release 1.0's ``6_cts.odb`` and ``7_route.odb`` of
       the same rebuild
     - 17 s
     - 1.7 GB
   * - ``power_breakdown.tcl``, ``TIMING_CORNER=slow``, ``CHECK_SPEF`` the
       SPEF view, ``SIGNOFF_DIR`` the folder of ``signoff-14``
     - 2 min 0 s
     - 3.2 GB
   * - ``clock_branches.tcl``, ``TIMING_CORNER=slow``, the SPEF view,
       ``SDC_FILE`` the repair constraints, the count's list of hold cells
     - 1 min 38 s
     - 2.9 GB
   * - ``clock_branches.tcl``, ``TIMING_CORNER=fast``, the same inputs
     - 1 min 38 s
     - 2.9 GB

Hold cells
----------

The count takes every buffer and HB cell whose name says that it was
inserted for hold, and gives the repair cells (``hold*``, ``hold_delay*``)
the earliest stage whose database already holds the name. Every clock tree
stage cell is still in the final database, and no cell of either reference
is missing from it. The script names the roles after its references, so
the 213 cells of global routing read ``hold repair at routing`` and the
timing ECO's ``hold repair after routing``. The last column counts the cells that reach only scan
inputs, through other buffers if any (``baseline_1_1/hold_cells.txt``).

.. list-table::
   :header-rows: 1

   * - Role
     - Cells
     - Area (um2)
     - Only on scan inputs
   * - hold repair at the clock tree stage (9,694 HB4, 8 HB2)
     - 9,702
     - 990.0
     - 7,136
   * - hold repair at global routing (HB4)
     - 213
     - 21.7
     - 94
   * - hold repair in the timing ECO (BUFx2)
     - 219
     - 16.0
     - 51
   * - scan-input buffers of the timing ECO (BUFx2)
     - 5,641
     - 411.2
     - 5,641
   * - macro tap delays (2 HB2, 5 BUFx2)
     - 7
     - 0.5
     - 0
   * - delay cells of the saturation status ECO (HB4)
     - 5
     - 0.5
     - 4
   * - total
     - 15,787
     - 1,439.9
     - 12,926

The hold cells take 6.74% of the 21,350.7 um2 of standard cells, the cell
area of ``signoff-14``. Besides them, 31 buffers of the resizer (``wire``,
``input``, ``rebuffer``) feed only scan inputs.

Power
-----

Power is measured at SS on the bench workload's activity, as sign-off
measures it: the script reads the libraries, port loads and activity of
``signoff-14``'s power run and no SDC, and adds the 3 mW per macro of the
limits. The hold cells are those of the count above, and the clock network
holds every other cell on a clock net that is not a register, clock gates
and 1,285 dummy loads of the tree builder included
(``baseline_1_1/power_breakdown.txt``).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Switching (mW)
     - Internal (mW)
     - Leakage (mW)
     - Total (mW)
   * - clock network
     - 4,615
     - 3.813
     - 5.880
     - 0.277
     - 9.970
   * - registers
     - 16,683
     - 0.701
     - 6.229
     - 0.454
     - 7.384
   * - combinational
     - 130,414
     - 8.851
     - 5.253
     - 0.802
     - 14.906
   * - hold cells
     - 15,787
     - 0.179
     - 0.254
     - 0.011
     - 0.444
   * - macros (estimate, typical-only model)
     - 8
     - 0.049
     - 45.890
     - 1.031
     - 46.971
   * - macro power of the limits (estimate)
     -
     -
     -
     -
     - 24.000
   * - total
     -
     - 13.594
     - 63.505
     - 2.575
     - 103.674

The total equals ``signoff-14``'s 103.674 mW to 0.01 uW, and so does every
group of sign-off's own split. This run reads the flow's SPEF view, and
sign-off its own extraction with a resistance on each via layer, which
moved no figure. The hold cells' input pins add 9,685 fF to their drivers'
nets, 0.107 mW of the drivers' switching power.

A first attempt read the flow's own libraries through ``flow/setup.tcl``.
The kit's macro Liberty has clocked read arcs, and OpenSTA then kept no
workload activity on the 512 read data outputs and on 1,024 pins behind
them, which left the total 74 uW low. Sign-off's copy of the macro Liberty
has those arcs made combinational, so the script now reads sign-off's
library list.

Clock tree
----------

core_clk reaches 15,624 registers and 16 macro clock pins, 15,207 of the
registers through 314 clock gates (312 of the ``clock_gate`` wrapper and two
clones). The insertion delay is the late arrival at the clock pin from the
port, derate included. The clock check measures from the first tree cell,
which the port net reaches 32.3 ps late at SS, and reads 469.1 ps for the
registers' mean (``check_clocks_slow.log`` of this database). Levels count
every buffer, delay cell and clock gate between the port and the pin
(``baseline_1_1/clock_branches_ss.txt``, ``clock_branches_ff.txt``).

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins
     - SS mean, min, max (ps)
     - SS spread (ps)
     - FF mean, min, max (ps)
     - FF spread (ps)
     - Levels
   * - gated registers
     - 15,207
     - 501.5, 439.7, 552.8
     - 113.1
     - 310.1, 270.9, 357.7
     - 86.9
     - 12 to 17, mean 14.7
   * - ungated registers
     - 417
     - 498.2, 481.1, 513.0
     - 31.9
     - 308.9, 293.8, 323.0
     - 29.1
     - 18
   * - macro clock pins
     - 16
     - 479.6, 453.1, 489.8
     - 36.7
     - 296.2, 282.5, 305.6
     - 23.1
     - 13 to 14
   * - all registers
     - 15,624
     - 501.4, 439.7, 552.8
     - 113.1
     - 310.0, 270.9, 357.7
     - 86.9
     - 12 to 18, mean 14.8

Below its gate, a gated register has two buffer levels in 11,549 cases,
three in 2,746, four in 654 and five in 258.

For the worst 20,000 register pairs (setup at SS, slack 10.7 to 692.2 ps,
and hold at FF, slack 1.4 to 48.0 ps), the script counts the tree levels
that launch and capture share. The derate cost is what the 5% derate takes
from the slack on the branches below the parting point, after pessimism
removal gives the common path back.

.. list-table::
   :header-rows: 1

   * - Levels shared
     - SS setup ends
     - Common share, SS
     - Derate cost, SS (ps)
     - FF hold ends
     - Common share, FF
     - Derate cost, FF (ps)
   * - 2
     - 6,122
     - 18.3%
     - 56.3
     - 497
     - 17.6%
     - 33.3
   * - 3
     - 1,962
     - 27.7%
     - 53.3
     - 2,279
     - 28.2%
     - 30.8
   * - 5 to 9
     - 4,752
     - 48.6%
     - 40.7
     - 4,638
     - 49.4%
     - 23.1
   * - 10 and 11
     - 5,628
     - 66.6%
     - 30.1
     - 4,923
     - 67.6%
     - 16.8
   * - 12 and 13
     - 1,091
     - 77.1%
     - 21.3
     - 2,440
     - 86.6%
     - 6.9
   * - 14 to 18
     - 445
     - 82.7%
     - 12.3
     - 5,223
     - 98.0%
     - 1.0
   * - all
     - 20,000
     - 44.6%
     - 42.0
     - 20,000
     - 67.9%
     - 14.9

Of the 15,616 scan hops between core_clk registers, 4,062 stay on one leaf
net, 2,337 part below a common clock gate and 9,217 have no gate in common.
At FF the script also estimates each buffered hop's slack without its cells,
by taking off their early delay, and gives the cells their roles from the
count:

.. list-table::
   :header-rows: 1

   * - Hops part
     - Hops
     - Without cells, least slack at FF (ps)
     - With cells
     - Cells (scan-input buffers, clock tree stage, other)
     - Estimated without them, mean and least (ps)
   * - on one leaf
     - 4,062
     - 1,581, 18.6
     - 2,481
     - 2,481 (2,475, 0, 6)
     - 16.5, 9.6
   * - below one gate
     - 2,337
     - 880, 17.0
     - 1,457
     - 1,472 (1,315, 155, 2)
     - 13.9, -16.2
   * - no common gate
     - 9,217
     - 366, 14.7
     - 8,851
     - 9,415 (1,528, 7,729, 158)
     - 1.9, -46.5

What the figures say
--------------------

The gated tree is deep and parts high. A register sits 12 to 18 cells below
the port, and the pairs of the worst setup paths share 11 levels or fewer in
18,464 of 20,000 cases. The 6,122 pairs that part at the second level share
18% of their insertion and lose 56 ps of setup to the derate, more than five
times the 10.7 ps of setup slack of the block. Over all 20,000 pairs the
derate takes 42.0 ps on average and 63.0 ps at most. The 417 ungated
registers sit at 18 levels, deeper than any gated one, since the tree
builder delayed their branch to meet the gated branches. The spread of
113.1 ps at SS and 86.9 ps at FF lies almost wholly in the gated registers.

Scan hops crossing leaves carry most of the hold cells. 12,926 of the
15,787 hold cells reach only scan inputs, among them 7,136 of the 9,702
cells of the clock tree stage. 59% of the hops (9,217) have no gate in
common, and they carry 9,415 cells, 7,729 of them from the clock tree stage.
Without their cells these hops would have 1.9 ps of hold slack at FF on
average and down to -46.5 ps, so they need the delay as long as the chains
are stitched in geometric order before the tree exists.

The scan-input buffers serve the margin more than hold itself. On one leaf,
an unbuffered hop has at least 18.6 ps at FF, close to the 18 ps that the
record of ``cts-03`` derives for such a hop. 2,481 of the 4,062 hops on one
leaf carry a cell, 2,475 of them a scan-input buffer, and none a cell of the
clock tree stage. Without it these hops would have 16.5 ps on average and at
least 9.6 ps at FF, positive on every one of them but on average below the
timing ECO's 20 ps scan margin. Of the 5,641 scan-input buffers, 3,790 sit
on hops that share a leaf or a gate. Together they are 411.2 um2.

Their power is small. All hold cells together draw 0.444 mW and load their
drivers with 0.107 mW more, about 0.5% of the block's 103.67 mW. The goal of
101.6 mW in the sign-off configuration is 2.07 mW below release 1.1, so most
of it has to come from other groups, of which the clock network (9.970 mW,
1,285 dummy loads included) is the one that the recovery changes most.

Failed and unchecked
--------------------

Every script was run once on a bad input and failed with exit status 1
(``baseline_1_1/failures.txt``): the count on a missing database, on a
placed database given as the clock tree stage (``has no clock tree``) and
without any reference (``10134 hold cells have no role``), the power
breakdown on a missing sign-off folder and at ``TIMING_CORNER=fast``, and
the clock branches on a missing SPEF.

These were not checked:

- The slack of a buffered scan hop without its cells is an estimate. The
  wire and the driver's load change when a cell is taken out. The least
  estimate, -46.5 ps, is the same at SS and FF, which was not looked into.
- The derate cost comes from the late and early clock arrivals of the two
  registers and their common cell, not from OpenSTA's own pessimism
  removal figures.
- The clock branches are of core_clk alone, and cfg_clk's tree was not
  measured.
- The clock split buffers of the timing ECO (``clock_split*``, none in
  release 1.1) and the balance buffers of the tree (``gate_delay*``,
  ``cfg_clock_delay*``, ``delaybuf*``) are clock network cells, not hold
  cells, and are not counted as hold cells.
- Macro power rests on the typical-only model of ``fakeregfile_128x64``
  and the 3 mW per macro of the limits, so it is an estimate.
- The power breakdown needs sign-off's power run on the same database for
  its activity, port loads and libraries, so release 1.2 is measured after
  its own sign-off run.
