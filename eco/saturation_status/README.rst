Saturation status ECO
=====================

Release 1.1 of ``erding_sfp`` adds ``STATUS.SATURATED`` (Erding-SFP
specification, section Saturation status, and Erding-SFP interface, section
Saturation status) as a functional ECO on the release 1.0 database. The
release 1.0 RTL, testbench, constraints and flow are unchanged, so make still
builds release 1.0 from them, and release 1.1 is built from that database.

These files run at commit ``79151c9`` (release 1.1), with that commit's
Makefile, flow and sign-off configuration. From release 1.2 the design is
built from ``rtl/`` by the whole flow, which includes the change, so neither
make nor CI uses them. To run them, check out ``79151c9`` into an empty
folder and run ``make signoff`` there.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``rtl.patch``
     - the RTL change: a registered clip flag in each ``accumulation_bank``
       and in ``backprojection_sum``, the group ORs and the centre register
       in ``projection_datapath``, the running flag and ``SATURATED`` in
       ``view_sequencer``, and bit 7 of ``STATUS`` in ``control_registers``
   * - ``model.patch``
     - the reference model's running flag and ``SATURATED``, and the
       generator of the cases in ``tests/cases/saturation_status``
   * - ``bench.patch``
     - the testbench's status scenarios and script commands, and its README
   * - ``design.patch``
     - the design description of the patched copy: its files and the
       plusargs of the twelve runs
   * - ``find_nets.py``
     - finds the release netlist's nets that the edit joins, by simulation
       against their RTL function
   * - ``eco.tcl``
     - the edit, placement, routing and timing report on the release 1.0
       final database
   * - ``route_repair.tcl``
     - routes again, in a session of its own, the nets of any violations
       that the ECO's router left
   * - ``bank_report.tcl``
     - each bank's worst accumulator and write data setup at SS on a final
       database (``make bank-report``)

The sign-off configuration is ``signoff/erding_sfp_saturation.toml``. It
includes the same locked limits as release 1.0 and the settings shared with
it (``signoff/erding_sfp.common.toml``), takes the patched copy as its design,
and adds a ``[frozen]`` table on the release 1.0 final database and the ECO's
own goals.

Building
--------

``make signoff`` builds release 1.0 and signs it off, then builds and signs
off the ECO. The ECO's targets alone are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result in ``build/erding_sfp_saturation``
   * - ``make eco-source``
     - ``src/``: a copy of ``rtl``, ``tb``, ``model``, ``tests/models`` and
       ``design.json`` with the four patches applied
   * - ``make eco-synth``
     - ``synth.v``: the patched RTL synthesized by ``flow/synth.tcl``, which
       sign-off's equivalence check compares with the ECO's netlist
   * - ``make eco-nets``
     - ``found_nets.tcl``: the nets that ``find_nets.py`` found in the
       release netlist view
   * - ``make eco-layout``
     - ``eco_routed.odb`` and the reports ``reports/eco_*``, then
       ``eco_repaired.odb`` from the route repair
   * - ``make eco-final``
     - ``final.odb``, ``final.def``, ``final.gds`` and ``final.png``
   * - ``make eco-views``
     - the hand-off views in ``views/``, as for release 1.0
   * - ``make signoff-saturation``
     - the sign-off command on the ECO's configuration and the project's
       own checks on the ECO's database and views
   * - ``make eco-cases-check``, ``make eco-check-function``,
       ``make eco-four-state``
     - the model self-check and the regenerated cases, the sign-off groups
       lock, design, bench, coverage and mutants, and the four-state reset
       check, each on the patched copy. CI runs all three.

The edit
--------

The edit adds gates in front of the D pins that change and keeps every cone
of release 1.0. Synthesis split each add's overflow into a positive and a
negative half, each driving its side of the saturation select, and left the
update valid's flop with only an inverted output. One AOI211 therefore forms
overflow AND valid AND NOT reset from the two halves, the inverted valid and
the core reset. ``find_nets.py`` finds those nets by function, because their
names are arbitrary: it simulates the release netlist from random register
states, biased so that adds clip often, and keeps the nets that equal the
halves computed from the registers as the RTL defines them. The resets are
taken from their buffer trees. An inverter is added where synthesis left a
net in one polarity only.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Function
     - Cells
     - Placed beside
   * - bank clip flag (8)
     - AOI211 and a scan flop each
     - the bank's update valid register
   * - running-sum clip flag
     - AOI211, inverter and a scan flop
     - the sum's last delay stage
   * - east half and sum, registered
     - AND5, NOR2 and a scan flop
     - the datapath busy register
   * - running flag
     - two AND3, AOI211 and a scan flop
     - ``VIEW_BUSY``'s register
   * - ``SATURATED``
     - NOR2 and a scan flop on the view count's gated clock
     - ``VIEW_COUNT`` bit 0
   * - ``STATUS`` bit 7
     - NOR3 and OR2 in front of the read data register's bit 7
     - that register

Each new flop takes the clock and scan enable of the release register beside
it and goes into that register's scan chain just ahead of it, so each chain
that gains a flop grows by one. A flag net longer than 70 um gets a repeater
at its middle.

After the edit the fill is taken out and the new cells are legalized with
every start cell locked, each start cell keeping its own placement status.
Hold at every changed D pin and new scan hop is checked on placement
estimates, and a pin under 25 ps gets a delay cell. The wires of every net
whose pins changed are removed, and so are those of the start cells that abut
a new cell. Every fill cell that no new cell overlaps is put back as it was,
the sites left free are filled, and the removed nets are routed again. If the
router stops on a pin without access point (DRT-1231), which happens when its
repair rips up an untouched neighbour's net, that pin's nets lose their wires
too and the router runs again.

Testbench
---------

Release 1.1 adds ``STATUS.SATURATED``. Its scenarios run inside the release
runs, so the bench keeps its twelve runs. A run with ``+status=NAME`` (several
names separated by commas) first does everything the release run does. It
then resets both domains and runs the case ``tests/cases/saturation_status/NAME``
in the ``plain`` style, whatever the run's ``+test``, with the holds, waits
and resets that the case's script asks for (Test cases, section Script
commands). Every STATUS read of these cases is compared in bit 7 against the
reference model, after every completed view and wherever a view is held
open. The core reset checks of the release styles also expect
``SATURATED`` to read 0 in the reset and after it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Plusargs
     - Checks
   * - ``+test=reset_before_address +case=forward_basic +status=forward_drain``
     - clips low and high in the last two voxels of a forward view with a
       drain read as 1, and cells brought exactly to both limits read as 0
   * - ``+test=reset_before_beat +case=backprojection_basic
       +status=vout_held,backprojection_basic``
     - the last running sum of a view clipping high or low, or meeting both
       limits exactly, read by count once the view completes with
       ``vout_tready`` held low, then ``backprojection_basic`` with bit 7
   * - ``+test=stalls +case=row_step_half +seed=1 +status=forward_no_drain,edge_lanes``
     - a clip in the last voxel of a forward view without a drain, in east
       bank 7 alone and in west bank 0 alone, each followed by a clean view
       that reads 0, then footprints across every window edge with every
       cell that no voxel reaches loaded at a limit, which must read 0
   * - ``+test=stalls +case=row_step_quarter +seed=2 +status=drain_back_pressure``
     - the view stays uncounted, with ``SATURATED`` at the previous view's 0,
       while ``wdrain_tready`` is held low or toggled, and reads 1 once the
       drain ends
   * - ``+test=stalls +case=saturation +seed=3 +status=same_cycle,saturation``
     - one voxel clipping in two banks of a group, in four banks over both
       halves and in one bank of each half reads 1, then ``saturation`` with
       bit 7
   * - ``+test=cfg_reset_commit +case=back_to_back +status=held_commit``
     - commits written while the running view is held, with ``STATUS`` read
       while they are pending, and ``SATURATED`` of view n read by the
       sequence ``VIEW_COUNT``, ``STATUS``, ``VIEW_COUNT`` while view n + 1
       runs, also when view n + 1 has already clipped
   * - ``+test=stalls +case=stream_errors +seed=4 +status=consecutive_cycles``
     - clips from the last two voxels of a column in consecutive cycles, west
       then east and east then west, so that two flags reach the running
       flag in the same cycle
   * - ``+test=plain +case=window_edges
       +status=core_reset_mid_view,window_edges``
     - a core reset in the voxel pass of a view that has clipped, with
       ``STATUS`` read in the reset and in the first cycle after it, and a
       clean view after it, then ``window_edges`` with bit 7
   * - ``+test=core_reset +case=forward_basic +seed=5
       +status=core_reset_after_clip``
     - core resets in the cycle after a clipped running sum leaves on
       ``vout_`` and after the first drain beat of a view that clipped, each
       clearing a ``SATURATED`` of 1, with ``STATUS`` read in the reset and
       in the first cycle after it
   * - ``+test=cfg_reset +case=truncation +seed=6
       +status=cfg_reset_mid_view,truncation``
     - a configuration reset in the voxel pass of a view that has clipped,
       with the first read after it showing the previous view's 1 and the
       view completing with 1, a clip while ``cfg_rst_n`` is low, then
       ``truncation`` with bit 7
   * - ``+test=core_reset +case=saturation +seed=7
       +status=cfg_reset_after_clip``
     - configuration resets in the cycle after a clipped running sum leaves
       on ``vout_`` and after the first drain beat of a view that clipped,
       with ``SATURATED`` kept through each
   * - ``+test=workload +case=workload``
     - unchanged, so that its figures and its activity for power stay those
       of the release run

The patched bench run on the release 1.0 RTL fails 11 of the 12 runs in their
status scenarios (the workload run has none), each at the first read that
expects bit 7 set.

Limits of the tests
-------------------

- The clear of the running flag by a core reset cannot be seen at the ports,
  because the next commit clears it too. The cases show that ``SATURATED``
  reads 0 after the reset and that a clean view afterwards reads 0.
- A reset "in the cycle after a clip" comes in the cycle after the clip is
  seen at a port (the ``vout_`` beat in backprojection, the first drain beat
  in forward projection), a few cycles after the clip itself.
- The status scenarios run in the ``plain`` style, with back-pressure applied
  by the scripts, so that clips in consecutive cycles stay where they were
  placed.
- Reads while a view is held open use the mask 0x87, since the clear,
  truncation and error bits depend on how far the view has got. The waits
  of 200 to 600 cycles assume a pipeline latency well below that (84 cycles
  to the drain start).
- ``vout_held`` assumes that the output FIFO holds at least three results,
  which the documents do not state.
- Not checked: that ``VIEW_BUSY`` is low for exactly one cycle between held
  views, and that view n + 1 starts in the very next cycle.
- ``edge_lanes`` guards only against a false 1, so it passes on the release
  RTL as well.
