Erding-SFP specification
========================

Erding-SFP is one projector slice of a cone-beam CT reconstruction
accelerator. The slice owns a detector window of 32 columns by 64 rows for
one view. For every voxel of a broadcast voxel stream it computes the
separable footprint, a trapezoid across detector columns times a rectangle
across detector rows, and then either adds the weighted voxel into the window
(forward projection) or adds the weighted window samples to the voxel's
running sum (backprojection). The block is hardened as one flat ASAP7 macro,
``erding_sfp``, clocked at 937.5 ps.

The footprint method follows the separable-footprint projector of Long,
Fessler and Balter (trapezoid-rectangle form). The incremental detector
addressing of the axial stepper follows the incremental algorithm of the
thesis on fixed-point parallel-beam backprojection on FPGAs (section
Backprojection, Incremental Algorithm). The formats below are the project's
own and exact, and the RTL matches the reference model in ``model/`` bit for
bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``FOOTPRINT_COLUMNS`` (F)
     - 4 (accepted range 4 to 5)
     - detector columns covered by one voxel's footprint, with 2F banks
   * - window
     - 32 columns x 64 rows
     - 2,048 accumulators, 256 in each bank for F = 4
   * - bank memory
     - ``fakeregfile_128x64``
     - two-port, bit-masked, 128 words of 64 bits, two accumulators a word

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``core_clk``
     - 937.5 ps
     - streams, sequencer, column path, banks and macros
   * - ``cfg_clk``
     - 1,875 ps
     - AXI4-Lite slave and the shadow registers
   * - ``core_rst_n``
     - asynchronous at the pin, active low
     - core domain reset, asserted and released on ``core_clk`` edges
   * - ``cfg_rst_n``
     - asynchronous at the pin, active low
     - configuration domain reset, asserted and released on ``cfg_clk`` edges

``cfg_clk`` is ``core_clk`` divided by two outside the block, with the phase
at the pins that the Erding-SFP integration notes give in section Clocks.
Both clocks are timed together, and there is no asynchronous crossing.

Each reset pin is sampled by a ``reset_synchronizer`` on its own clock, and
the reset is both asserted and released at that clock's edges. No flip-flop
in the design has an asynchronous reset. The synchronizer is three plain
flip-flops in a row. ``first_stage`` samples the pin, ``second_stage``
completes the two-stage synchronizer, and a third register holds the domain
reset, which every flip-flop of the domain takes as a synchronous reset. Every
reset level is therefore a register output on one of the two related clocks,
and no flip-flop but a first stage ever sees an asynchronous change.

``second_stage`` leads the domain reset by one edge. It clears the registered
readies (``vin_tready`` and ``wload_tready`` on ``core_clk``,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` on ``cfg_clk``)
one edge ahead of the domain reset, so that no port completes a transfer at
the edge where the logic behind it takes its reset. The edges at the ports,
the shortest reset pulse and the power-up rule are given in the Erding-SFP
interface, section Reset timing.

Signals between the domains are single-cycle timed paths:

- Commands pass from ``cfg_clk`` to ``core_clk`` as toggles. The core keeps a
  copy of each toggle and acts when the two differ.
- Status and resets pass as levels. Each domain sees the other domain's
  reset register as a timed level. The core takes the cfg reset at the core
  edge after the ``cfg_clk`` edge at which it is set, and the cfg side takes
  the core reset at the first ``cfg_clk`` edge after the core edge at which
  it is set.
- While the core reset or the configuration reset is asserted, the core's
  copy of each toggle follows the toggle and no command is taken. A reset of
  one side therefore never creates or repeats a command.

Every register group with an enable is clocked through a ``clock_gate``
instance (ICGx1 with its test enable on ``scan_en``). The gate's enable
includes the domain's reset, so every gated register sees its synchronous
reset.

Ports, streams and registers
----------------------------

What is seen at the ports and registers is specified in the Erding-SFP
interface.

Number formats and arithmetic
-----------------------------

A format sM.N is two's complement with M integer bits and N fraction bits
beside the sign, and uM.N is unsigned with M integer and N fraction bits. The
shift ``>>>`` is arithmetic (floor), ``>>`` is logical on non-negative
values, and every intermediate is exact (no overflow) unless a clamp is
written. ``round(v, k)`` rounds to nearest with ties away from zero, as
``sign(v) * ((|v| + 2^(k-1)) >> k)``.

Voxels and samples are 16-bit two's complement. Weights and amplitudes are
12-bit unsigned (u0.12). Combined weights are 12 bits and products 24 bits,
both rounded with ``round``. Accumulators are 32-bit two's complement and
saturate at -2^31 and 2^31 - 1.

Coordinates
~~~~~~~~~~~

The transaxial unit is the voxel pitch and the axial unit the voxel height.
On the detector, u counts column pitches and v row pitches. The rotated frame
has t across the detector and s towards the source. For a point (x, y),
``t = x cos(beta) + y sin(beta)`` and ``s = y cos(beta) - x sin(beta)``. The
source is at s = ``SOURCE_DISTANCE``, and a point projects to
``u = DETECTOR_DISTANCE * t / (SOURCE_DISTANCE - s)``.

Column geometry
~~~~~~~~~~~~~~~

For each header, with C = ``COS_BETA``, S = ``SIN_BETA`` and the other
registers by name as raw integers:

.. list-table::
   :header-rows: 1

   * - Step
     - Integer arithmetic
     - Format
   * - centre
     - ``xc = ORIGIN_X + (column_x << 6)``, ``yc = ORIGIN_Y + (column_y << 6)``
     - s10.6
   * - rotate
     - ``tc = (xc*C + yc*S) >>> 12``, ``sc = (yc*C - xc*S) >>> 12``
     - 8 fraction bits
   * - corner offsets
     - ``p = (C + S) >>> 7``, ``q = (C - S) >>> 7``
     - 8 fraction bits
   * - corners
     - k0: ``(tc + p, sc + q)``, k1: ``(tc + q, sc - p)``, k2:
       ``(tc - q, sc + p)``, k3: ``(tc - p, sc - q)``
     - (t, s)
   * - distance
     - ``D = max((SOURCE_DISTANCE << 4) - s, 256)`` for each corner and for
       the centre (``Dc`` from ``sc``)
     - 8 fraction bits
   * - corner divide
     - ``u = sign(t) * min(floor(|t| * DETECTOR_DISTANCE * 16 / D), 2^20 - 1)``
     - s12.8 columns
   * - magnification divide
     - ``M = min(floor(DETECTOR_DISTANCE * 2^16 / Dc), 2^16 - 1)``
     - u4.12 columns per voxel pitch
   * - window
     - ``u' = u - U_OFFSET`` for each corner
     - 8 fraction bits
   * - sort
     - ``tau0 <= tau1 <= tau2 <= tau3`` are the four ``u'`` in ascending
       order
     - 8 fraction bits
   * - amplitude
     - ``um = (tau0 + tau3) >>> 1``,
       ``At = clamp(AMPLITUDE_BASE + ((AMPLITUDE_SLOPE * um) >>> 16), 0, 4095)``
     - u0.12
   * - voxel height
     - ``h = (M * AXIAL_SCALE) >> 10``
     - u6.16 rows
   * - first lower edge
     - ``zb = Z_ORIGIN + (first_z << 6) - 32``,
       ``vb0 = ((zb * h) >>> 6) - (V_OFFSET << 8)``
     - 16 fraction bits rows

The five divides (four corners and the magnification) may be computed by
iterative dividers, since a column is accepted every 16 cycles. ``vb0``
and the voxel positions below fit in 36-bit two's complement.

Transaxial integrator
~~~~~~~~~~~~~~~~~~~~~

The transaxial footprint is the trapezoid that rises linearly from 0 at tau0
to 1 at tau1, stays at 1 to tau2 and falls to 0 at tau3. Its integral G(x)
is piecewise quadratic. With ``w0 = tau1 - tau0``, ``w1 = tau2 - tau1``,
``w2 = tau3 - tau2`` and the reciprocals ``r0 = floor(2^24 / w0)`` (0 when w0
is 0) and ``r2 = floor(2^24 / w2)`` (0 when w2 is 0), G in 12 fraction bits
of column is, for an edge position x (8 fraction bits):

.. list-table::
   :header-rows: 1

   * - Range
     - G(x)
   * - ``x <= tau0``
     - 0
   * - ``tau0 < x <= tau1``
     - ``d = x - tau0``, ``f = min((d*r0) >> 8, 65536)``,
       ``G = (d*f) >> 13``
   * - ``tau1 < x <= tau2``
     - ``(w0 << 3) + ((x - tau1) << 4)``
   * - ``tau2 < x <= tau3``
     - ``d = tau3 - x``, ``f = min((d*r2) >> 8, 65536)``,
       ``G = (w0 << 3) + (w1 << 4) + (w2 << 3) - ((d*f) >> 13)``
   * - ``x > tau3``
     - ``(w0 << 3) + (w1 << 4) + (w2 << 3)``

The first column is ``c0 = tau0 >>> 8``. For e = 0 to F - 1 the column
``c0 + e`` has

- ``area_e = clamp(G((c0 + e + 1) << 8) - G((c0 + e) << 8), 0, 4096)``,
- the column weight ``cw_e = (At * area_e + 2048) >> 12`` (u0.12).

The footprint spans ``n = ((tau3 + 255) >>> 8) - c0`` columns. When n > F
the columns beyond ``c0 + F - 1`` are dropped and the column counts once in
``COLUMN_TRUNCATIONS``, wherever it falls relative to the window (the count
tells software that F is too small for its pitch ratio). ``c0`` is passed on
clamped to the range -F to 32, and every column of a clamped footprint lies
outside the window.

Axial stepper
~~~~~~~~~~~~~

For voxel n of a column (n from 0), the lower edge is
``vb = vb0 + n*h`` and the upper edge ``vt = vb + h``, kept by adding h at
each voxel. The first row is ``r0 = vb >>> 16`` and ``y1 = (r0 + 1) << 16``.

- If ``vt <= y1``: ``ov0 = vt - vb`` and ``ov1 = 0``.
- Otherwise ``ov0 = y1 - vb``, ``ov1 = min(vt, y1 + 65536) - y1``, and when
  ``vt > y1 + 65536`` the rectangle is truncated to two rows and the voxel
  counts once in ``ROW_TRUNCATIONS``.

For j = 0 and 1, ``o_j = ov_j >> 4`` (0 to 4,096), ``a_j`` is
``ROW_AMPLITUDE[r0 + j]`` when ``r0 + j`` lies in 0 to 63 and 0 otherwise,
and the row weight is ``rw_j = (o_j * a_j + 2048) >> 12`` (u0.12). ``r0`` is
passed on clamped to the range -2 to 64.

Banks and products
~~~~~~~~~~~~~~~~~~

Bank b = 2k + p holds column class k (``c mod F``) and row parity p
(``r mod 2``). The footprint cells of one voxel are ``(c0 + e, r0 + j)`` for
e = 0 to F - 1 and j = 0 to 1, so each bank gets exactly one cell:
``e = (k - c0) mod F``, ``c = c0 + e``, ``j = (p - r0) mod 2``,
``r = r0 + j``. The cell is in the window when ``0 <= c < 32`` and
``0 <= r < 64``. Cells outside the window are skipped and set no status,
since they are normal for a window that is one of 32.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - accumulator index
     - ``a = (c div F) * 32 + (r div 2)``, word ``a div 2``, half ``a mod 2``
       (half 0 in bits 31:0)
   * - combined weight
     - ``cwt = (cw_e * rw_j + 2048) >> 12``
   * - forward product
     - ``prod = round(voxel * cwt, 4)``, 24-bit, where voxel is
       ``tdata[15:0]``
   * - forward update
     - ``acc[a] = sat32(acc[a] + prod)``
   * - backprojection product
     - ``prod = round(sample * cwt, 4)``, where sample is the low 16 bits of
       ``acc[a]``
   * - backprojection sum
     - ``sum = sat32(running + (sum of the 2F products))``, where running is
       ``tdata[31:0]``, out-of-window cells give 0 and the product sum is
       exact

Bank pipeline
~~~~~~~~~~~~~

Each bank reads and writes its macro in the same cycle. The read address
enters the macro at edge E, the read word is registered at the macro pins at
E+1 and, after forwarding from the older writes, at E+2. The add of the
registered product and the registered or forwarded accumulator, with
saturation and the forwarding select, is one cycle, and its result drives the
macro's write data and enters the macro at E+4. The read-to-write distance is
4 cycles.

The macro model returns X for the whole word when a word is read at the edge
it is written. Forwarding therefore works on whole 64-bit words. Entries are
matched on the 7-bit word address and hold the whole word, and the voxel pass
writes whole words (both halves, one of them unchanged), so an update of one
half never meets a stale or unknown other half. The forwarding window covers
every write that enters the macro at or after the read edge E, which are the
writes of the four previous voxels of that bank. Write masks are used only by
window load and drain.

Saturation status
~~~~~~~~~~~~~~~~~

From release 1.1, ``STATUS.SATURATED`` tells whether the last completed view
clipped a result. It was added as an ECO on the release 1.0 layout, so its
logic is small and stands beside the existing paths without changing them.

A clip is a result of the voxel pass that saturates to 2^31 - 1 or -2^31. In
forward projection it is the read-modify-write of a bank, and each
``accumulation_bank`` registers the add's overflow qualified by its update
valid. In backprojection it is the running-sum add, and
``backprojection_sum`` registers that add's overflow qualified by the valid of
its stage. Clear, load and drain writes never pass through either add, so they
never set a flag.

The two bank flags of each group are OR-ed. The groups of the west half of the
strip are OR-ed on their way to the sequencer. The groups of the east half and
the sum's flag are OR-ed into one register near the centre of the strip, so no
flag path crosses more than half the strip in a cycle, as for the broadcast.
The sequencer keeps a running flag, which any flag sets and which the commit
that starts a view or a core reset clears. ``SATURATED`` is loaded from the
running flag at the edge where ``VIEW_COUNT`` counts the view, on the same
gated clock, and only a core reset clears it. Every new flip-flop has a
synchronous reset.

The table gives the edge at which each register first holds a clip, for a
bank update in cycle c or a running-sum add in cycle d.

.. list-table::
   :header-rows: 1

   * - Register
     - West banks
     - East banks
     - Running sum
   * - bank or sum flag
     - c + 1
     - c + 1
     - d + 1
   * - centre register
     -
     - c + 2
     - d + 2
   * - running flag
     - c + 2
     - c + 3
     - d + 3

The view completes only after every such clip has reached the running flag,
and the existing pass end already waits long enough, so no delay is added to
it. The pass ends when the registered datapath busy reads low. A bank is busy
in the cycle of its update and in the cycle of the write that follows, and the
sum in the cycle of its add and in the cycle of its output valid, so the
registered busy stays high up to cycle c + 2 (d + 2). The earliest completion
is therefore the edge at the end of cycle c + 3 (d + 3), at which the running
flag already holds the clip. The testbench checks this with clips in the last
voxel of a view.

Floorplan
---------

The block is a strip with a 4:1 outline, long edges east-west, between the
memory-fabric spine (north) and a sibling slice (south). The core was sized
from the synthesized area (cells and macros) at 54% utilization and rounded
to whole rows. The netlist of run ``place-03`` (16,959 um2 of cells and
2,247 um2 of macros) gave a core of 378.0 x 94.5 um inside a die of
395.28 x 98.82 um, and this outline is fixed at RTL freeze. The planning
figure of 48,000 cells was corrected to about 100,000 after the first
synthesis, and the frozen RTL maps to about 140,000, because every register
of the FIFOs, row tables and forwarding entries is a flip-flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - control column
     - west end, at least 20 um wide, beside the AXI4-Lite, clock, reset and
       scan pins
   * - bank groups
     - four slots of equal pitch (89.5 um in the current floorplan) east of
       the control column
   * - macros
     - upright on the south edge, flush with the core, bank 2k mirrored (MY,
       pins east) and bank 2k+1 unmirrored (R0, pins west), both facing a
       24.2 um channel
   * - slices
     - the registers of each bank pipeline and product lane in bit-ordered
       columns in the channel beside their macro's pins, fixed before global
       placement
   * - gaps between groups
     - at least 14 um, or closed up to the 2 um halos, since narrower rows
       get no taps
   * - column path, stepper, broadcast source, central sum, FIFOs
     - north band, placed by the tool
   * - pins
     - as given in the Erding-SFP integration notes, section Outline and
       pins

The macros sit on a 0.432 um grid, the common multiple of the site and the M5
track pitch, so that their M4 pins land on tracks.

Clock trees
-----------

``core_clk`` enters on the west edge and its trunk runs along the strip. The
macros' clock pins are taken off the tool's macro tree and hung on the
register tree, tapped about 20 ps ahead of their slice registers, because
every macro input needs 50 ps of hold plus 8 ps of uncertainty at FF while the
read path (218 ps plus 10% of macro delay into a register at the pins) has
time to spare. ``cfg_clk`` has its own tree, given the core tree's insertion
delay at the crossing registers. ``make check-clocks`` holds every tap 10 ps
to 40 ps ahead of its slice registers and the spread of the ``core_clk``
registers within 120 ps, at SS and at FF.

The tree builder balances the branches behind the clock gates only by their
mean arrival and in steps of a whole buffer, so after the tree is built each
clock gate whose registers arrive early is delayed at its clock input until
its mean arrival is within half a buffer stage of the registers on the
ungated tree. Hold repair may use the HB delay cells, and a hold miss that
repair leaves within 5 ps is mended with a delay cell at the register's pin
where setup allows.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps (5.4 um pitch), and M7 straps
(0.544 um wide, 10.8 um pitch) are the block's supply pins. Each macro's M4
rails are crossed by M5 straps at a 2.16 um pitch. The grid ends on M7, since
M8 and M9 belong to the chip grid. The static IR drop limit, and its share
between the block and the chip grid, are given in the Erding-SFP integration
notes, section Power.

Scan
----

Every flop, the reset synchronizers included, is replaced by the matching SDFH
scan flop after floorplanning. After global placement nine chains are stitched
by location. Chains 0 to 7 take the ``core_clk`` flops in eight bands along
the strip, and chain 8 takes the ``cfg_clk`` flops. No chain may end on a
synchronizer's first stage. The SDFH cells have only an inverted output, so
the chains invert at every stage.

``scan_en`` reaches every SE pin and every clock gate's test enable through
its input buffer and a tree of three buffer levels, which the global routing
stage builds by location: groups of at most 40 loads, each driven by a
BUFx4f, under groups of 16 and then 8 buffers. The shift constraints give the
net 7 ns from the pin (a 10 ns period less the tester's 3 ns budget).

Routing and timing closure
--------------------------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing holds back
half of M2, which carries the cells' pin access and the rails' vias, 30% of
M3 and 15% of the layers above, and every row is filled with fill and decap
cells before detailed routing.

The clock nets are routed before any signal net. The clock routing stage
then routes every signal net around them, with the clock wires free to give
way where a signal pin has no other access, keeps the clock wires that this
routing leaves and sets the signal wires and their guides aside. The clock
trim stage then adjusts the tree on the routed clock wires, while the signal
nets are unrouted and the clock arrivals are exact:

- Each port register that arrives more than 4% of its clock's period after
  the clock's mean at SS (37.5 ps on ``core_clk``) has up to three clock
  cells above it resized, to bring it nearest 25 ps after the mean.
- Each macro tap that leads its slice registers by more than 38 ps at SS
  gets the delay cell that brings its SS lead nearest 30 ps, with its FF lead
  kept at 15 ps or more.

The routing stage gives back the set-aside wire of every signal net whose
cells are as they were, routes the nets of trimmed cells, and mends any
violation; from the trim on, a clock net keeps its wires to the final
database, which ``make check-clock-freeze`` compares shape by shape.

Timing left after signal routing is closed by an ECO on the routed database,
with the routing stage's parasitics, which runs these steps in order:

- slew repair with a 10% margin under the slew limit,
- setup repair by sizing and Vt swaps with a 5 ps margin, then hold repair
  by buffers with a 5 ps margin,
- a buffer beside every scan input with less than 5 ps of hold slack at
  either corner, in up to three rounds,
- the original masters back on resized registers and clock cells, whose
  clock pins sit on routed clock wires, unless the change is a Vt swap,
- legalization of the new and resized cells with every other cell held, and
  detailed routing again of every net on a new, resized or moved cell.

Setup buffering is left out of the ECO, because at 160,000 cells it made no
progress in 35 minutes. A last stage swaps Vt on the routed
database, which keeps every wire: Vt swaps on the worst setup paths to a
5 ps margin, Vt swaps of clock cells that narrow the ``core_clk`` spread, and
one flavour up for every signal cell whose setup slack stays above 8 ps.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Rate
   * - ``control_registers``
     - AXI4-Lite slave on ``cfg_clk``, shadow registers and row table, status
       read-back, commit toggle
     -
   * - ``view_sequencer``
     - active registers and row table, copied at commit, the clear, load,
       voxel pass and drain, the status counts, and the running flag and
       ``SATURATED`` (from release 1.1)
     -
   * - ``voxel_input``
     - pin register and skid buffer, header and voxel split, header FIFO and
       voxel FIFO
     - 1 beat a cycle
   * - ``column_geometry``
     - centre rotation, five divides, sort, amplitude, voxel height and first
       edge
     - 1 column in 16 cycles
   * - ``transaxial_integrator``
     - two reciprocals, trapezoid areas of F columns, column weights
     - 1 column in 16 cycles
   * - ``axial_stepper``
     - edge stepping, overlaps of two rows, row amplitude lookup, row weights
     - 1 voxel a cycle
   * - ``weight_broadcast``
     - registers the weights, first column and row, voxel and valid at the
       source and again at each bank group
     - 1 voxel a cycle
   * - ``product_lane`` (2F)
     - combined weight, bank address, in-window flag, product
     - 1 voxel a cycle
   * - ``accumulation_bank`` (2F)
     - read-modify-write with forwarding, sample read, window load, clear and
       drain
     - 1 access a cycle
   * - ``bank_memory`` (2F)
     - wrapper of one ``fakeregfile_128x64``
     -
   * - ``backprojection_sum``
     - sums the products of each bank group, then the groups, then adds the
       running sum with saturation
     - 1 voxel a cycle
   * - ``voxel_output``
     - output FIFO and the credit count that admits a voxel to the weight
       pipeline only when the FIFO has room for it, so nothing after the
       axial stepper stalls
     -
   * - ``window_port``
     - load pin registers and skid buffer, drain FIFO per lane whose free
       entries gate the drain reads
     - 1 beat a cycle
   * - ``clock_gate``, ``reset_synchronizer``
     - wrappers of ICGx1 and of the reset synchronizer
     -
