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
core of 378.0 um by 94.5 um (350 rows), with the core 8.64 um inside the east
and west edges and 2.16 um inside the north and south edges. The macros stand
upright along the south edge of the core.

Every signal pin is on the north or the west edge, on a routing track, with a
pitch of 0.192 um along the edge.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``wload_tdata`` and ``wdrain_tdata`` bits of lane i
       (``[32i+31:32i]``)
     - north
     - M5
     - centred over the channel of bank group i, where the lane's
       accumulators are held, with load and drain bits interleaved
   * - ``vin_tdata``, ``vout_tdata`` and the ``tvalid``, ``tready``,
       ``tlast`` and ``tuser`` pins of all four streams
     - north
     - M5
     - centred between bank groups 1 and 2, above the column path and the
       voxel FIFOs
   * - ``s_axil_*``
     - west
     - M4
     - from the top of the group downwards in the order write address,
       write data, write response, read address, read data
   * - ``cfg_clk``, ``cfg_rst_n``, ``core_clk``, ``core_rst_n``
     - west
     - M4
     - below the AXI4-Lite pins, with ``core_clk`` at half the die height
   * - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs
     - west
     - M4
     - below the clocks and resets

No signal pin is placed on the south or east edge. The block uses M1 to M7
and leaves M8 and M9 to the chip grid. The exact pin shapes are those of the
LEF view.

This placement holds for F = 4. With F = 5 the lanes no longer map to fixed
bank groups, and the window pins move to the centre of the north edge.

Clocks
------

``cfg_clk`` must come from the same source as ``core_clk``, divided by two,
with its rising edge on every other rising edge of ``core_clk``. The divider
puts that edge 30 ps to 70 ps after the edge of ``core_clk`` at the pins, and
the block's constraints give ``cfg_clk`` this window as its source latency at
every corner and in both modes. Your test clocks must hold the same phase in
scan shift. Commands and status cross as single-cycle timed paths without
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

The table gives the insertion delays from the clock pins on the final
database of the clean rebuild ``rebuild-04``, timed on its SPEF view by
``make check-clocks`` in the sign-off run ``signoff-09``. The ``cfg_clk`` tree is built to the core
tree's insertion delay at the crossing registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock sinks
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` registers
     - 407.4 to 520.1, mean 469.2
     - 252.6 to 339.2, mean 291.7
   * - ``core_clk`` macro clock pins
     - 422.1 to 457.7
     - 265.0 to 287.7
   * - ``cfg_clk`` registers
     - 464.1 to 477.6, mean 469.5
     - 266.8 to 276.1, mean 270.9

The timing models leave out the source latency window of ``cfg_clk``,
because the divider belongs to the chip and your clock network supplies it.

Resets
------

Both resets are active low and asynchronous at the pins. Each pin is sampled
by a two-stage synchronizer on its own clock, followed by the register that
holds the domain reset, so the reset is both asserted and released at that
clock's edges. Every flip-flop takes its reset at a clock edge, and the
macros are not reset.

A domain takes its reset at the third edge of its own clock after the first
edge that samples its pin low. Transfers and commits completed before that
edge stand. Release takes as many edges, so the third edge after the first
one that samples the pin high is the first of normal operation.

Your reset logic must meet these rules:

- A domain's clock runs while its reset pin is low.
- Each pin is held low for at least three cycles of its own clock.
- At power-up both pins stay low until both clocks have run for at least
  four ``cfg_clk`` cycles, because no flip-flop takes a reset while its clock
  is stopped.
- Both pins stay high while the tester shifts.

The edge-by-edge behaviour at every port, and when the other domain sees a
reset, are given in the Erding-SFP interface, section Reset timing.

Each reset pin reaches only the first stage of its synchronizer. The
constraints bound that path to one period of its own clock in the functional
mode (and to the same time in scan shift) and drop its hold check, so the pin
can be driven from any clock or none.

You can reset one domain alone, and the other keeps running. The outcome at
the ports, and what the stream sources and the AXI4-Lite master must do
after it, are given in the Erding-SFP interface, section Reset of one domain
alone.

Port timing
-----------

The budgets of the ports are given in the Erding-SFP interface, section Port
timing. They rest on the following assumptions:

- Each budget is the chip's part of the cycle. An input may arrive up to the
  budget after the clock edge, and an output must reach its receiving
  register within the budget, setup included.
- The clock edge is the mean arrival of the port's clock at the block's
  registers, at each corner. A chip tree that is balanced to the block's
  registers therefore launches and captures on that edge.
- The minimum delay is 0 ps, so an input may change at the clock edge.
- Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
  5 fF.
- The block's side is timed with 28 ps of setup and 8 ps of hold
  uncertainty and 5% OCV.

The ready inputs of the sending interfaces drive output load enables inside
the block, so a sink that forms its ready combinationally must still meet the
input budget.

The window lanes are spread along the strip, one above each bank group, so
the 256 data signals of the two window streams reach most of the north edge
rather than one point on it. The chip's routing from the spine must plan for
that spread.

Scan
----

The block has nine scan chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 hold the ``core_clk`` flip-flops in eight
bands from west to east, and chain 8 holds the ``cfg_clk`` flip-flops. Every
flip-flop is on a chain, the reset synchronizers included, and no chain ends
on a synchronizer's first stage. The SDFH scan flops have only an inverted
output, so a chain inverts at every stage and your patterns must allow for
it. On the frozen RTL, chains 0 to 6 hold 1,952 flip-flops each, chain 7
holds 1,948 and chain 8 holds 1,059 (globally placed database of the rebuild
that led to run ``route-03``).

In scan shift ``scan_en`` is held at 1 and both clocks run at 10 ns with the
same phase window as in the functional mode. ``scan_en`` is also the test
enable of every clock gate, so every gated register shifts. Every port has a
budget of 3 ns in shift, and the transitions of ``scan_en`` are timed with
that budget to every SE pin and clock gate test enable. In the functional mode ``scan_en`` must be held at
0, and the scan inputs and outputs are timed with the voxel streams' budget
on their own clock. The scan outputs are driven only in the scan-inserted
netlist, which is the netlist view.

Power
-----

The block's supply pins are its M7 straps (``VDD`` and ``VSS``). M8 and M9
belong to the chip grid, and the chip feeds the block where its M8 rails
cross the M7 straps. The block's own grid is described in the Erding-SFP
specification, section Power grid.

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

The block's limit for static IR drop is 3% per rail at SS, which is 18.9 mV
at 0.63 V, measured from the feed points above. The project hardens one
level, so the drop of the chip grid above M7 is the chip's own budget, and
it adds to the block's drop at every strap. Each macro is counted at 3 mW,
which is 4.8 mA at 0.63 V, or 38 mA for the eight macros of F = 4.

The sign-off runs measured the figures below: ``signoff-09`` on release
1.0 (``signoff-14`` read the same on release 1.1) and ``signoff-20`` on
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``signoff-09``
     - ``signoff-20``
   * - Power over the workload at 937.5 ps and SS
     - 103.7 mW
     - 100.7 mW
   * - Static drop of the block, worst rail
     - 2.13% (13.4 mV)
     - 2.09% (13.2 mV)

Bank macros
-----------

The bank macro ``fakeregfile_128x64`` has one timing view, at the typical
corner (0.7 V, 25 C), and the block is timed with it at every corner. Its
delays are derated by 10%, twice the standard-cell derate. Every figure that
passes through a macro, in the timing models and in the sign-off record, is
therefore an estimate. The kit has no layout for the macro, so its cell in
the GDS view is empty and you must place the macro's layout at chip level.

Release 1.1
-----------

Release 1.1 adds ``STATUS.SATURATED`` (Erding-SFP interface, section
Saturation status) and changes nothing else that the chip sees. It was made
as an ECO on the release 1.0 database (``eco/saturation_status``), so the
outline, the pins and their order, the placement of every release 1.0 cell,
the supply grid and the register map stay as they were. The ECO adds 40
cells and routes 258 nets again (sign-off run ``signoff-14``; 259 in
``signoff-12`` and 272 in ``signoff-11``).

For the chip this means:

- A chip built on the release 1.0 views can take the release 1.1 views in
  their place. The LEF equals release 1.0's (compared by ``diff`` on the
  ECO of the clean rebuild ``rebuild-05``) and that of its start (on
  ``rebuild-07``), and the timing models passed ``make check-views`` on the
  ECO's database of ``rebuild-07``, within 0.5 ps of the block at SS and FF
  (0.6 ps on ``rebuild-05``'s; section Hand-off views).
- Software reads ``SATURATED`` by the sequence ``VIEW_COUNT``, ``STATUS``,
  ``VIEW_COUNT``. A driver written for release 1.0 sees bit 7 set after a
  view that clipped, so it must not expect that bit to read 0.
- The twelve new flip-flops are scan flops, each on the chain of the register
  beside it, so chains 0 to 6 grow to 1,954, 1,954, 1,953, 1,953, 1,954,
  1,953 and 1,955 flip-flops, and chains 7 and 8 keep 1,948 and 1,059. Your
  scan patterns must use the new lengths.
- Hold inside the block at FF is 1.41 ps in ``signoff-14`` and
  ``signoff-12`` (0.83 ps in the earlier ``signoff-11``), against 0.93 ps in
  release 1.0. The figure
  follows from the rebuilt release 1.0 database that the ECO starts from, so
  time the block flat with the margin of the lower one.
- The figures of release 1.1 come from its own sign-off run, named in the
  README, and differ from those of release 1.0 where the table there says.

Release 1.2
-----------

Release 1.2 has release 1.1's function, outline, pins and their order,
slices, supply grid, constraints and scan chains, and its LEF must equal
release 1.1's: ``make check-views`` compares the LEF's size and pins, shape
by shape, with ``tests/cases/lef_pins/release_1_1.txt``, which
``flow/lef_pins.py`` wrote from release 1.1's LEF view. The clock trees are
built anew (cloned clock gates under a designed trunk, architecture, section
Release 1.2: clock and hold recovery), so the clock arrival at the
registers moves. Release 1.2 is therefore not a drop-in for a chip whose
tree is balanced to release 1.1: balance your tree again to release 1.2's
insertion delays and use its own timing models.

The table gives the core_clk insertion from the clock pin on the final
database of release 1.2 (``rebuild-09``, signed off in ``signoff-20``),
beside release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock sinks
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` registers, release 1.1 (``signoff-14``'s database)
     - 439.7 to 552.8, mean 501.5 (gated)
     - 270.9 to 357.7, mean 310.1 (gated)
   * - ``core_clk`` registers, release 1.2 (``rebuild-09``)
     - 399.1 to 478.0, mean 441.8 (gated); 381.4 to 455.5, mean 426.4 (ungated)
     - 266.3 to 323.8, mean 294.3 (gated); 258.9 to 311.8, mean 286.7 (ungated)
   * - ``core_clk`` macro clock pins, release 1.2 (``rebuild-09``)
     - 400.0 to 425.8, mean 410.2
     - 262.8 to 286.4, mean 272.1

Both rows are measured from the ``core_clk`` pin by ``flow/clock_branches.tcl``
with the repair constraints, so they read higher than the clock check's
figures in section Clocks, which count from the first tree cell. A chip
balanced to release 1.1 would see release 1.2's gated registers about 60 ps
earlier at SS and 16 ps earlier at FF, which eats into the hold margin at the
block's outputs.

Release 1.3
-----------

Release 1.3 has release 1.2's outline, pins and their order, slices,
supply grid, functional constraints and chain regions, and its LEF equals
release 1.1's (``make check-views``). It adds 64 groups of spare cells in
the base layers, so that a later functional fix can be made in the metal
and via layers alone.

Its function differs from release 1.2's in one case. A voxel beat that
carries ``vin_tlast`` but that no header announced is dropped and ends
nothing, so the view goes on to the announced beat that carries
``vin_tlast`` (Erding-SFP interface, section Voxel stream). In release 1.2
such a beat closed ``vin_`` and the view never completed. The shift
constraints time ``scan_en`` as an input (section Scan). Every clock net
keeps, from the clock trim to the final database, the wires on which its
macro taps and port-register clock drivers were trimmed (``make
check-clock-freeze`` on ``freeze-04``: 0 of 2,306 clock nets changed).

Each group holds 16 RVT cells: two INVx1, one INVx3, two NAND2x1, two
NOR2x1, one each of AOI22x1, OAI22x1, AO22x1, XOR2x1 and XNOR2x1, two SDFHx1
scan flops, and one TIELO and one TIEHI. The groups stand on a grid of 16
columns by 4 rows over the core, each on the two free rows nearest its grid
point outside the macros, their halos, the slices' flop columns and the
pin-access strips, so that every row site lies within 30 um of a group's
centre. Cells are named ``spare_<column>_<row>_<kind><index>``, with column
0 at the west edge and row 0 at the south edge, and kinds ``inv``, ``drv``
(INVx3), ``nand``, ``nor``, ``aoi``, ``oai``, ``mux`` (AO22x1), ``xor``,
``xnor``, ``flop``, ``tielo`` and ``tiehi``. ``make spares`` lists them by
kind and group from a database.

Every gate input is tied to its group's TIELO (17 loads) or TIEHI (12
loads), so every gate output sits at a fixed level and is left open. The
spare flops take D from the TIELO and SE from ``scan_en``, sit on the scan
chain of their region, never first or last, and are clocked by the nearest
ungated ``core_clk`` leaf buffer. A spare flop that a change uses therefore
needs no clock or scan change.

The spare cells take 134.37 um2, 0.68% of the standard cell area, and
every row site lies within 24.19 um of a group's centre, with 12 to 17
loads on each tie cell (``make spares`` on release 1.3's build
``rebuild-11``). The spare cells draw 0.134 mW at SS on the workload, out
of 101.14 mW (``make power-breakdown`` on ``rebuild-11``, against
``signoff-24``), nearly all of it in the flops' clock pins.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change after tape-out keeps the base layers: the same cells, of the same
masters, in the same places and orientations, fill and taps included. Only
the signal routing may change, which the flow keeps on M2 to M7 with the
vias V1 to V6. To use a spare gate,
take its inputs off the tie net and route them to the new drivers, and route
its output to the new loads. To use a spare flop, take D off the TIELO and
route its QN to the new loads; its clock, SE and chain connections stay. An
unused input of a used gate stays on its tie.

A change is made on release 1.3's final database as a script, and judged
by the sign-off command with a ``[frozen]`` table whose start is that
database and which keeps ``base_layers``, ``pins``, ``pin_order`` and
``outline``, with the same limits as the release. The netlist is then
compared with the changed RTL (``equiv`` with the new synthesis, and
``rtl``), and the scan shift simulation runs through the chains again.

Basis of the figures
--------------------

The block's figures come from its sign-off record, and each figure quoted in
these notes names the run it comes from. Release 1.0's recorded sign-off
run, ``signoff-09``, ran on the final database of the clean rebuild
``rebuild-04`` and ended SIGNOFF PASS, and the project's own checks on that
database passed after it. The release run ``signoff-10`` on the same database
is recorded in the README. Release 1.1's figures come from ``signoff-14`` and
its release run ``signoff-16`` on the ECO of the clean rebuild ``rebuild-07``
(section Release 1.1). Release 1.2's come from ``signoff-20`` on the
final database of the clean rebuild ``rebuild-09`` and its release run on
the same database (section Release 1.2). Release 1.3's figures come from
``signoff-24`` and the reports on the final database of its clean build
``rebuild-11``, and from ``signoff-25`` and the same reports on
``freeze-04``, which ran the stages from clock routing on again with the
clock wires kept from the trim and wrote the same final DEF (section
Release 1.3); release 1.3 is not released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Basis
   * - Corners
     - SS (0.63 V, 100 C), where the targets are stated, TT (0.7 V, 25 C)
       and FF (0.77 V, 0 C). Setup and hold are timed at all three, and
       power and static IR drop at SS.
   * - Extraction
     - parasitics extracted from the routed database with the kit's rules,
       which are one set for every corner
   * - Derates and margins
     - 5% early and late on cell and net delays, 10% on the macro, 28 ps
       setup and 8 ps hold uncertainty
   * - Ports
     - budgets counted from the mean register arrival of each clock, with the
       driver and load of section Port timing
   * - Modes
     - functional and scan shift, each with its own constraints
   * - Power
     - switching activity of the testbench workload on the final netlist,
       each macro at 3 mW

Hold inside the block is met by 0.93 ps at FF in ``signoff-09``, from the
window input register ``wload_tdata_pin[23]`` to the load register
``load_data[55]``. The block has no more margin
than that for a chip that times it flat and reads its inner hold paths
differently from the block's own run.

Hand-off views
--------------

``make views`` writes the views of the final database, and builds that
database first if it is missing or out of date. The views go to the
``views`` folder of the build folder (``build/erding_sfp`` unless you set
``BUILD_DIR``), except the GDS, which is ``final.gds`` in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - routed layout streamed with the kit's layer map, merged with the
       kit's standard-cell layouts. The macro cells are empty. The stream
       fails if a via or a cell of the design is missing.
   * - LEF
     - abstract with the die outline as its size, the signal pins on the
       north edge (M5) and the west edge (M4), the supply pins on the M7
       straps alone, and obstructions over the whole core on M1 to M7.
       Nothing is drawn on M8 or M9.
   * - Netlist
     - Verilog netlist of the final database with the scan chains
       stitched, without fill, decap and tap cells
   * - SPEF
     - parasitics of the final database, extracted by the flow with the
       kit's rules
   * - Liberty
     - timing models at SS and at FF, each written in a session that loads
       its own corner alone, from the functional constraints and the SPEF
       view
   * - SDC
     - constraints of the functional and the shift mode with ideal clocks,
       the port delays on the clock edge, the port drivers and loads, and
       the source latency window of ``cfg_clk``

The SPEF view comes from the flow's own extraction. The sign-off run
extracts the block again with the same rules and does not write its
parasitics into the views. On ``rebuild-04`` the two files, compared with
``diff`` after their date lines, were the same.

The timing models are written from the functional constraints without
``set_driving_cell``, because the model writer would count the driver into
every arc, and with the port delays on the clock edge. The writer leaves the
OCV derates out of the input checks, so the setup and hold constraints of
each input pin are raised afterwards by the slack that the block loses at
that port to the derates. The loss is one constant per pin, found with an
ideal edge at the port and listed beside the model
(``erding_sfp_ss_ocv.txt`` and ``erding_sfp_ff_ocv.txt``), so the margin is
exact only if you drive the pin with a sharp edge. There is no model for TT
or for the shift mode.

``make check-views`` holds the LEF to the final database (size, pin edges and
layers, supply pins on M7, obstructions on M1 to M7 and none above) and
each timing model within 10 ps of the block's own timing on the SPEF view at
a few ports. ``make check-views-test`` gives it four bad views that must
fail. On the views of ``rebuild-04`` the check passed, with the input
setup and hold checks of both models equal to the block's and their clock to
output 0.3 ps to 0.5 ps under it at SS and FF, and all four bad views failed
it, as the run record Fourth clean rebuild and the clock spread shows.

``make views`` does not write the slice script or the sign-off record. The
slice script and its check run from a checkout of the block, as the next
section describes, and ``make signoff`` runs the sign-off command on the
final database and the views.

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
its fault, which is one of these: not fixed, not in the row of its macro pin,
outside the band beside the pin edge that the check prints (2.0 um to
9.668 um), inside the column for its bit, out of bit order, a gap in its bus,
or a register count that differs from the log. The check fails on any
register outside its slice. It also fails when it cannot run, for example
when the database or the log is missing, the prefix does not end in a
delimiter, or no macro lies under the prefix. A block that the chip mirrors
puts its registers at the other side of their columns, so the column is
judged at the register's edge nearest the macro, within half a site.
