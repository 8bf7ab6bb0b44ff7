Erding-SFP integration notes
============================

``erding_sfp`` is one projector slice of the cone-beam CT accelerator,
hardened as one flat ASAP7 block with 2F bank macros (``fakeregfile_128x64``,
eight for F = 4). The chip places 32 slices between the memory-fabric spine on
their north side and a sibling slice on their south side. The block takes its
voxel and window streams from the spine on ``core_clk`` and its configuration
on ``cfg_clk`` from the west. What the block does at its ports is given in
the Erding-SFP interface.

Outline and pins
----------------

The outline has an aspect ratio of 4:1, with its long edges running east to
west, and is fixed at RTL freeze. The die is 395.28 um by 98.82 um around a
core of 378.0 um by 94.5 um (350 rows). The macros stand upright along the
south edge, flush with the core.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins
     - Edge
     - Position
   * - ``vin_*``, ``vout_*``
     - north
     - centre of the edge, above the column path and the voxel FIFOs
   * - ``wload_*``, ``wdrain_*`` lane i (``tdata[32i+31:32i]``)
     - north
     - above bank group i, where the lane's accumulators are held
   * - ``s_axil_*``
     - west
     -
   * - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - west
     -
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west
     -

No signal pin is placed on the south or east edge, and signals use M1 to
M7. The pin coordinates and layers are those of the LEF view (``make lef``).

This placement holds for F = 4. With F = 5 the lanes no longer map to fixed
bank groups, and the window pins move to the centre of the north edge.

Clocks
------

``cfg_clk`` must come from the same source as ``core_clk``, divided by two,
with its rising edge on every other rising edge of ``core_clk``. The divider
puts that edge 30 ps to 70 ps after the edge of ``core_clk`` at the pins, and
the block's constraints give ``cfg_clk`` this window as its source latency at
both corners. Commands and status cross as single-cycle timed paths without
synchronizers, so you must keep both clocks in one synchronous group in the
chip constraints and must not cut or relax the crossing paths.

The lag of ``cfg_clk`` moves the crossing margins as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Crossing path
     - Effect of the lag
   * - ``core_clk`` to ``cfg_clk``, setup
     - gains at least 30 ps
   * - ``core_clk`` to ``cfg_clk``, hold
     - loses up to 70 ps
   * - ``cfg_clk`` to ``core_clk``, setup
     - loses up to 70 ps
   * - ``cfg_clk`` to ``core_clk``, hold
     - gains at least 30 ps

The two clock trees share no cells. A crossing path therefore gets no common
path credit, and the 5% derate applies to the whole insertion delay of both
trees. If your divider cannot hold the lag within this window at SS and FF,
the crossing paths must be timed again with the window that it does hold.

On the routed block of run ``route-01`` (the RTL before the reset change,
extracted parasitics), the
``core_clk`` registers are reached 348 to 498 ps after the pin at SS (mean 428
ps) and 211 to 324 ps at FF (mean 266 ps). The ``cfg_clk`` registers are
reached 388 to 406 ps after the pin at SS and 222 to 234 ps at FF. The timing
models leave out the source latency window of ``cfg_clk``, which belongs to
the divider outside the block.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized on its own clock inside the block. The edges at the ports, the
shortest reset pulse and the power-up rule that your reset logic must meet
are given in the Erding-SFP interface, section Reset timing. Every flip-flop
takes its reset at a clock edge, so a domain's clock must run while its
reset is asserted.

Each reset pin reaches only the first stage of its synchronizer. The
constraints bound that path to one period of its own clock and drop its hold
check, so the pin can be driven from any clock or none.

You can reset one domain alone, and the other keeps running. The outcome at
the ports, and what the stream sources and the AXI4-Lite master must do
after it, are given in the Erding-SFP interface, section Reset of one domain
alone.

Port timing
-----------

The budgets of the ports, their drivers and loads are given in the
Erding-SFP interface, section Port timing. Each budget is the chip's part of
the cycle, and the outputs must reach their receiving registers within it,
setup included. The ready inputs of the sending interfaces drive output load
enables inside the block, so a sink that forms its ready combinationally must
still meet the input budget.

The window lanes are spread along the strip, one above each bank group, so
the 256 data signals of the two window streams reach most of the north edge
rather than one point on it. The chip's routing from the spine must plan for
that spread.

Power
-----

The block's supply pins are its M7 straps. M8 and M9 belong to the chip grid,
and the chip feeds the block where its M8 rails cross the M7 straps. The
block's own grid is described in the Erding-SFP specification, section Power
grid.

The block is analysed with its supply applied where horizontal M8 rails of
the chip grid cross the M7 straps of the same net. The rails are assumed at a
pitch of 21.6 um for each net, with VDD rails 5.4 um and VSS rails 16.2 um
above the block's origin and every 21.6 um above those. The M7 straps of each
net are 10.8 um apart, with VSS centred 10.64 um and VDD 11.696 um from the
block's west edge. This gives 175 VDD and 140 VSS feed points on the 35
straps of each net. Since the rail pitch is smaller than the macro height of
33.6 um, a VDD and a VSS rail cross every macro wherever the chip grid lies,
and each macro has a feed point of each net within 1.2 um of its outline. The
chip grid must keep its M8 rails at this pitch or finer. The feed points are
listed in the sign-off configuration and checked by ``make check-feeds``.

The limit for static IR drop is 3% per rail at SS, which is 18.9 mV at
0.63 V. The drops of the chip grid and of the block add, so the limit is
shared between the two levels, and the block's measured drop per rail is the
part of the limit that the chip grid must leave to it. Each macro is counted
at 3 mW, which is 4.8 mA at 0.63 V, or 38 mA for the eight macros of F = 4.

On the routed block of run ``route-01`` (the RTL before the reset change),
sign-off run ``signoff-01``
measured 102.3 mW over the workload at 937.5 ps and SS, and a static drop of
2.10% (13.2 mV) on the worst rail with the supply at the feed points above.
The chip grid must therefore keep its own drop at the block's straps within
0.9% of the supply.

Scan
----

The nine scan chains, their clocks and the shift timing are given in the
Erding-SFP interface, sections Ports and Port timing. The scan outputs are
driven only in the scan-inserted netlist. On the new RTL, where the
synchronizer flops are on the chains, chains 0 to 6 hold 1,952 flip-flops
each, chain 7 holds 1,948 and chain 8 holds 1,059 (globally placed database of
the rebuild that led to run ``route-03``).

Hand-off views
--------------

The repository builds every view from its own checkout. The SS and FF timing
models are each written in a session of their own, so that the settings of one
corner cannot reach the other. The setup and hold constraints of each input
pin include the slack that the block loses at that port to the OCV derates,
added as one constant per pin that is found with an ideal edge at the port
and listed beside the model (``erding_sfp_ss_ocv.txt``), so the margin is exact
only if you drive the pin with a sharp edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - layout of the routed block
   * - LEF
     - abstract with the outline, the signal pins, the M7 supply straps and
       the routing obstructions on M1 to M7
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
   * - Timing models
     - Liberty models of the block at SS and at FF
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the functional and shift modes, with the source
       latency window of ``cfg_clk``
   * - Slice script
     - placement of the bank pipeline and product lane registers beside
       their macros, and its check on a placed or routed database
   * - Sign-off record
     - outcome of every sign-off check, with each missed target and its
       figure, and whether the block has signed off

The macro timing views are typical only. Every figure that passes through a
macro, in the timing models and in the sign-off record, is therefore an
estimate.

Slices in the chip
~~~~~~~~~~~~~~~~~~

The registers of each bank pipeline and each product lane's output register
are fixed in bit-ordered columns beside their macro's pins before global
placement. The block's flow does this after the scan swap (``make slices``)
and checks the final database (``make check-slices``). Both steps also run on
your chip database, in which the block is one instance of a flat design. The
scripts find the block's macros by their master (``fakeregfile_128x64``) and
the instance prefix, and they read the side that each macro's pins face and
the rows from the database. You therefore give the prefix alone, and the block
can be placed at any origin on your row grid in R0, MX, MY or R180. A
rotation by 90 degrees is refused, because it would put the macro pins across
the rows.

You run both targets from a checkout of the block, with ``BUILD_DIR`` set to a
folder of your own, and give the inputs as make variables.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Variable
     - Target
     - Value
   * - ``BLOCK_PREFIX``
     - both
     - path of the block instance with its delimiter (``u_slice0/`` or
       ``u_slice0.``). Left empty, it selects every macro of the master in
       the database.
   * - ``SLICES_INPUT``
     - ``chip-slices``
     - your database after macro placement and the scan swap, before
       global placement
   * - ``SLICES_OUTPUT``
     - ``chip-slices``
     - the database to write
   * - ``CHECK_DB``
     - ``check-slices``
     - the database to check, normally your routed one
   * - ``SLICES_LOG``
     - ``check-slices``
     - the log of the run that fixed the registers. This is
       ``logs/chip_slices.log`` in your ``BUILD_DIR`` after
       ``chip-slices``, or the block's own ``logs/4_slices.log`` if your
       database keeps the block's placement.

For example:

.. code-block:: sh

   make chip-slices BUILD_DIR=build/chip BLOCK_PREFIX=u_slice0/ \
     SLICES_INPUT=chip_scan.odb SLICES_OUTPUT=chip_slices.odb
   make check-slices BUILD_DIR=build/chip BLOCK_PREFIX=u_slice0/ \
     CHECK_DB=chip_route.odb SLICES_LOG=build/chip/logs/chip_slices.log

Each run of ``chip-slices`` writes the same log, so to fix several instances
you either run it once with an empty prefix or keep each instance's log
before the next run. The registers must keep the FIRM or LOCKED status that
the script gives them through the rest of your flow.

The check prints, for each macro, its register count, the side its pins face
and its misses, and ends in a PASS or FAIL line. A miss names the register and
its fault: not fixed, not in the row of its macro pin, outside the band beside
the pin edge that the check prints (2.0 um to 9.668 um), inside the column for
its bit, out of bit order, a gap in its bus, or a register count that differs
from the log. The check fails on any register outside its slice. It also fails
when it cannot run, for example when the database or the log is missing, the
prefix does not end in a delimiter, or no macro lies under the prefix. A block
that the chip mirrors puts its registers at the other side of their columns,
so the column is judged at the register's edge nearest the macro, within half
a site.
