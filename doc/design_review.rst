Design review
=============

The plan was reviewed before design work in three independent readings that
had only the requirements and the plan. Each reading worked concrete cases
through the plan, one for ordinary operation, one for limits, errors and mode
changes, and one against the budgets. Every finding was checked against the
plan, and the plan was changed as the table states (R1 to R14). A second
reading of the plan and the requirements gave three further cases (S1 to S3),
which changed the view sequence and the reset rules. Nothing was run for
either reading.

After the first full pass, the reset synchronizers were changed from
asynchronous assertion to assertion and release at their own clock's edges
(row D1). The change was read against the requirements, the plan and the
block as built, with the reset cases worked through it: a reset of one domain
alone, the first access after release, both resets overlapping in either
order, short pulses, the command toggles, the held write and the crossing
timing. That reading gave three findings (C1 to C3).

The last column names the testbench run (by its plusargs) or the flow run
that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 13 26 7 26 23

   * - Item
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One half of a word read while the other half is written
     - With F = 4 and an axial step of half a row per voxel, voxel v reads
       word 0 of bank (0,0) for accumulator 1 at the edge at which voxel
       v-4 writes accumulator 0 of the same word. The macro model returns X
       for the whole word, no forwarding entry matches, and X is written back
       and drained. A step of a quarter row hits the parity-0 bank the same
       way.
     - high
     - Forwarding matches the 7-bit word address and holds whole 64-bit
       words, and the voxel pass writes whole words. Write masks serve only
       window load and drain, and no result depends on the macro's behaviour
       for a word read at the edge it is written.
     - ``+test=stalls +case=row_step_half`` and
       ``+test=stalls +case=row_step_quarter`` on RTL, and on the
       synthesized and routed gate netlists of the current RTL in the
       sign-off run ``signoff-09`` (gatesim passed)
   * - R2
     - Command toggles across a reset of one domain
     - After an odd number of commands the cfg toggle and the core's copy
       are both 1. A core reset alone clears the copy, and a command that was
       never sent runs after the release. A cfg reset alone clears the toggle
       and starts a phantom command inside the running view.
     - high
     - The core's copy follows the toggle while either reset is asserted,
       with the cfg reset passed to the core as a level. A reset of one side
       never creates or repeats a command.
     - ``+test=core_reset +case=forward_basic`` and
       ``+test=cfg_reset +case=truncation``
   * - R3
     - Active view registers on ``cfg_clk``
     - A cfg reset alone at column 128 of a 256-column view clears the
       geometry and the row table in use. The remaining 8,192 voxels are
       computed with a zero distance and zero amplitudes, and the view ends
       without an error.
     - high
     - Only the shadow copy is on ``cfg_clk``. A commit copies it into active
       registers and an active row table on ``core_clk``, which a cfg reset
       does not touch.
     - ``+test=cfg_reset +case=truncation``
   * - R4
     - Drain back-pressure loses cleared accumulators
     - The sink refuses a beat while four drain reads are in flight. A skid
       buffer with one spare entry loses three beats, and with
       ``DRAIN_CLEAR`` those accumulators are already zero.
     - high
     - A drain FIFO per lane at least as deep as the reads in flight, and a
       read is issued only against a free entry.
     - ``+test=stalls +case=row_step_half``,
       ``+test=stalls +case=row_step_quarter``,
       ``+test=stalls +case=saturation`` and, for drains with
       ``DRAIN_CLEAR``, ``+test=stalls +case=stream_errors``
   * - R5
     - A registered ready input halves the rate or repeats a beat
     - With ``vout_tready`` registered at the pin, beat 1 cannot be loaded
       until a cycle after beat 0 has been taken. The port then sends every
       other cycle or shows beat 0 twice. A registered ``s_axil_rready``
       holds ``rvalid`` a cycle too long, and the response is taken twice.
     - high
     - The ready inputs of the sending interfaces drive the load enables of
       their output registers directly, within the port budget. Every other
       input is registered at the pin.
     - ``+test=workload +case=workload`` (ready held high, throughput of at
       least 0.9 voxel per cycle), the ``+test=stalls`` runs (ready
       toggling) and ``+test=plain +case=backprojection_basic``
   * - R6
     - A forward view on a window that was never cleared
     - After power-up, after a backprojection view or after a core reset in
       mid-view, the banks hold samples or partial sums, and a forward view
       without a load adds onto them. RTL simulation from zeroed memories
       can pass while gate simulation from random memory fails.
     - medium
     - The sequencer clears every bank in 128 cycles of whole-word writes
       unless the window is known to be clear. A forward view after a
       backprojection view then gives about 0.94 voxel per cycle.
     - ``+test=plain +case=forward_basic``,
       ``+test=core_reset +case=forward_basic`` and
       ``+test=workload +case=workload`` (a backprojection view followed by
       a forward view), also as gate simulation from three random starts and
       from all ones, memories included, on the synthesized and routed
       netlists of the current RTL in ``signoff-09``
   * - R7
     - F = 5 breaks the window lanes and the macro row
     - With F = 5, the beat columns 4 to 7 fall in classes 4, 0, 1 and 2,
       and every window lane reaches every bank group over up to 200 um. Ten
       macros with their channels need about 294 um in a core about 278 um
       wide.
     - medium
     - The floorplan is made for F = 4. If the first cell count favours
       F = 5, the window ports move to the centre of the strip behind a
       registered lane rotator, and the macro row is planned again before
       the floorplan is fixed.
     - First synthesis at F = 4 (98,354 cells) and F = 5 (115,556 cells).
       F = 4 is kept, as the run record of the first synthesis states.
   * - R8
     - Phase of ``cfg_clk`` at the boundary
     - The divider outside puts ``cfg_clk`` 30 ps to 70 ps behind
       ``core_clk`` at the pins. Timed without that offset, core-to-cfg
       paths that just meet hold inside the block fail by up to 70 ps in the
       chip, and the two trees share no common path that would recover the
       derate.
     - medium
     - The constraints give ``cfg_clk`` a source latency window of 30 ps to
       70 ps, the integration notes state it, and the crossing paths are
       closed with that window at both corners.
     - Placement and timing runs in the run table, and sign-off timing at
       SS and FF with the crossing paths reported separately
   * - R9
     - Hold at the macro inputs at FF
     - Each macro input needs 50 ps of hold plus 8 ps of uncertainty at FF,
       while a slice register beside the pins gives about 41 ps to 49 ps.
       That is 9 ps to 17 ps short on up to 1,152 pins.
     - low
     - The macro clock pins are tapped about 20 ps ahead of their slice
       registers, and hold buffers are counted in the channel area.
     - Hold at FF after clock tree synthesis, and sign-off timing of the
       final database in ``signoff-09``: hold met at every macro input pin,
       and everywhere else, in both modes at SS, TT and FF (worst +0.93 ps
       at FF)
   * - R10
     - IR drop judged at the wrong corner
     - At TT, 3% allows 21 mV. The targets are stated at SS, where 3% is
       18.9 mV and each 3 mW macro draws 4.8 mA rather than 4.3 mA.
     - low
     - The IR analysis runs at SS, with the M7 straps fed where the chip's
       M8 rails cross them and a feed point near every macro.
     - Sign-off IR analysis at SS in ``signoff-09``: worst drop 2.13%
       (13.4 mV), with the feed points at the M8 crossings
   * - R11
     - ``vout_tlast`` lost on an empty last column
     - A header with a voxel count of 0 that carries ``vin_tlast`` returns
       no beat, and no ``vout_`` beat of the view carries ``tlast``.
     - low
     - ``vin_tlast`` is legal only on a voxel beat, and every header
       announces at least one voxel. A header that breaks either rule is
       dropped and sets ``STREAM_ERROR``.
     - ``+test=stalls +case=stream_errors``
   * - R12
     - Gated registers miss their synchronous reset
     - A register group behind a clock gate whose enable is X at power-up
       never sees its reset, and an output such as ``vout_tvalid`` stays
       unknown after reset.
     - low
     - The enable of every clock gate includes the reset of its domain.
     - Four-state simulation (``make four-state``, in CI), in which no
       control output is unknown in reset or after it, for both resets and
       for each alone
   * - R13
     - Clip status set in every view
     - Cells outside the window are normal in 31 of the 32 slices. A sticky
       bit set by them is set in every view and tells nothing.
     - low
     - Only a footprint truncated to F columns or to two rows sets a status
       bit and a count.
     - ``+test=plain +case=truncation`` and
       ``+test=plain +case=window_edges``
   * - R14
     - Shift hold not repaired in the flow
     - If the repair constraints of the flow hold ``scan_en`` at 0, no shift
       path is repaired for hold, while sign-off times shift at FF.
     - low
     - The repair constraints leave ``scan_en`` free. The functional
       sign-off constraints hold it at 0, and the shift constraints time it
       as an input.
     - Sign-off timing in shift at FF; ``signoff-24`` on ``rebuild-11``:
       shift hold at FF +3.73 ps, setup from ``scan_en`` at SS +6.19 ns
   * - S1
     - Commit written while a view is running
     - Software writes the next view's registers and commit while the
       current view runs, as the workload does for every view. The plan gave
       such a commit no defined effect, and later register writes could
       reach the copy that it takes.
     - high
     - The commit is held as pending (``STATUS.COMMIT_PENDING``) until the
       view ends, and every AXI4-Lite write waits while it is pending. A cfg
       reset cancels a pending commit.
     - ``+test=workload +case=workload`` and
       ``+test=cfg_reset +case=truncation``
   * - S2
     - Commands acknowledged and then lost in a core reset
     - Software writes ``COMMAND.COMMIT`` while the core is still in reset.
       The write is acknowledged, but the core's copy follows the toggle
       during the reset, and the commit is dropped. Software sees a
       completed write and no view.
     - medium
     - The synchronized core reset returns to ``cfg_clk`` as a level
       (``STATUS.CORE_IN_RESET``), and AXI4-Lite writes wait until it is
       released.
     - ``+test=core_reset +case=forward_basic``
   * - S3
     - Stale stream beat across a reset of the core alone
     - A source holds a ``vin_`` or ``wload_`` beat with ``tvalid`` high when
       the core alone is reset. After the release the beat is taken as the
       first beat of the next load or view, and every later beat is shifted
       by one.
     - medium
     - After a core reset, ``vin_`` and ``wload_`` accept and discard beats
       until the first commit takes effect. The source must stop the aborted
       streams before that commit.
     - ``+test=core_reset +case=forward_basic``
   * - D1
     - Reset domain crossing
     - Each synchronizer asserted its reset asynchronously, and the other
       domain used that reset as a plain level. When ``cfg_rst_n`` falls,
       the core's copy of the command toggle sees an untimed change, and
       when ``core_rst_n`` falls, so do the AXI4-Lite write readies. Either
       can go metastable and make, lose or repeat a command.
     - high
     - Each pin is sampled by ``first_stage`` and ``second_stage`` of its own
       domain, and a third register holds the domain reset. No flip-flop has
       an asynchronous reset, every reset level is a register output on a
       timed clock, and only a first stage sees an asynchronous change. The
       synchronizer flops are plain scan flops on the chains, and no chain
       ends on a first stage.
     - Sign-off crossings on the routed netlist of the new RTL (scheme
       ``synchroniser`` on both pins, passed in ``signoff-09``), the
       floorplan and scan check on its final database (no chain ends on a
       first stage) and ``make four-state``
   * - C1
     - A ready still high at the reset edge
     - ``core_rst_n`` falls between core edges k and k+1, and the domain
       reset rises at k+2. ``vin_tready`` was loaded high at k+2 by logic not
       yet in reset, so at k+3 the source sees its beat taken while every
       core flop resets. The same holds for ``wload_tready`` and, on a cfg
       reset, for the AXI4-Lite address and write readies (an address taken
       with no response). The asynchronous scheme had the same fault.
     - medium
     - Every registered ready is loaded low from ``second_stage``, one edge
       ahead of the domain reset, at the edges that the Erding-SFP
       interface gives in section Reset timing.
     - ``+test=reset_before_beat +case=backprojection_basic`` (``vin_`` and
       ``wload_`` on a core reset) and
       ``+test=reset_before_address +case=forward_basic`` (AXI4-Lite on a
       cfg reset), eight resets each, with the first offer at edges 0 to 3
   * - C2
     - A reset takes effect some edges after its pin falls
     - A cfg reset reaches the core several core edges after its pin falls,
       so a pending commit can still be taken by a view that ends in that
       window, and a write started in those cycles is carried out. The
       documents said that a reset is asserted at once.
     - medium
     - The Erding-SFP interface states the edge at which each reset takes
       effect and at which the core stops taking commits, that transfers
       and commits completed before it stand, and how software confirms a
       withdrawn commit from ``VIEW_COUNT`` and ``STATUS.VIEW_BUSY``.
     - ``+test=cfg_reset_commit +case=back_to_back``, in which 11 trials
       move the cfg reset from 12 core edges before the last drain beat to
       12 after it, and both outcomes are reached
   * - C3
     - Late first ``cfg_clk`` edge at power-up
     - No flip-flop holds a reset while its clock is stopped. If
       ``cfg_clk`` starts several core edges after ``core_clk`` and
       ``core_rst_n`` is released after its minimum, the core leaves reset
       while the configuration side still holds random state, and a random
       command in its pin registers can start a view from unreset shadow
       registers.
     - low
     - Both pins stay low at power-up until both clocks have run for the
       time that the Erding-SFP interface gives in section Reset timing.
     - Four-state run (``make four-state``), with the first ``cfg_clk``
       edge 8 core edges after both pins fall and both pins released four
       ``cfg_clk`` cycles later

Change review: saturation status
--------------------------------

After release 1.0, ``STATUS.SATURATED`` was planned as a functional ECO on the
released database (Erding-SFP specification, section Saturation status). The
plan was read against the requirements and the block as built, with the
ordinary cases and the limits worked through it: a clip in the last voxels of
a forward view with or without a drain and with drain back-pressure, a clip in
the last backprojection voxel with ``vout_tready`` low, a reset of either
domain alone in mid-view or just after a clip, two banks clipping in the same
or in consecutive cycles, and scan shift followed by functional operation. The
reading gave four findings (E1 to E4), and each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 13 26 7 26 23

   * - Item
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A held commit hides the finished view's bit
     - View n clips and view n + 1's commit is held. ``VIEW_BUSY`` falls at
       the edge where ``VIEW_COUNT`` counts view n and rises one core cycle
       later, where a commit that cleared the bit would clear it too, so a
       ``STATUS`` read almost never shows view n's bit.
     - high
     - A running flag is cleared by the commit, ``SATURATED`` is loaded from
       it at the edge where ``VIEW_COUNT`` counts the view, only a core reset
       clears it, and software reads ``VIEW_COUNT``, ``STATUS`` and
       ``VIEW_COUNT``.
     - ``+test=cfg_reset_commit +case=back_to_back +status=held_commit``:
       view n's bit read by count while view n + 1 runs, and a clean view
       n + 1 that reads 0
   * - E2
     - The flag cannot be both off the loop's critical net and small
     - The overflow is the last net of the 33-bit prefix adder and drives the
       saturation select. Recomputing it costs a carry tree per bank (over
       480 cells for eight).
     - high
     - The flag is taken from the existing overflow nets through one
       minimum-size gate qualified by the update valid. In the release
       netlist the overflow is two nets, the positive and the negative half,
       so each bank's gate is one AOI211 on both halves, the update valid's
       inverse and the reset. Every bank's loop setup at SS is part of the
       acceptance.
     - ``signoff-11`` (setup +9.1 ps at SS), ``signoff-12`` (+10.6 ps),
       ``signoff-14`` (+10.7 ps) and ``make bank-report``: each bank's
       accumulator and write data endpoints at SS against release 1.0 and
       against the ECO's start, none below 12.5 ps (``rebuild-05``) and
       13.4 ps (``rebuild-07``)
   * - E3
     - Copying the changed cones breaks the frozen layout
     - Copying the changed registers' fan-in cones from the resynthesized
       netlist pulls in the whole read mux of bit 7 and the sequencer's
       completion logic, removes start cells (which the frozen placement
       check fails) and breaks the cell goal.
     - medium
     - The edit is written by hand as gates in front of the changed D pins,
       and the old cones stay. The cell goal comes from that count.
     - ``signoff-11``: frozen placement, pins, outline and clock tree pass,
       40 cells added, none moved, removed or resized
   * - E4
     - The ECO's start may differ from the shipped database
     - In a clean build the ECO starts from a rebuilt release 1.0 database,
       and the release's own records say that its routed timing ECO does not
       repeat exactly, so the start may differ from release 1.0.
     - medium
     - The start is the release 1.0 database as make rebuilds it. The ECO's
       record compares that start's sign-off figures with release 1.0's
       run signoff-09, and its DEF checksum with release 1.0's.
     - ``rebuild-05``: the rebuilt start's final DEF differs from release
       1.0's (one mirrored cell and some wires), and the ECO read it at
       +9.72 ps setup and +0.92 ps FF hold against +9.70 and +0.93 ps;
       ``rebuild-06``: a third final DEF (``9160eb9a...``), read at
       +11.06 ps and +1.40 ps; ``rebuild-07``: a fourth final DEF
       (``82d23058...``), whose sign-off run ``signoff-15`` passed with its
       record check against ``signoff-09`` (setup +11.0 ps, FF hold
       +1.40 ps)

Change review: clock and hold recovery
--------------------------------------

Release 1.2 rebuilds the block from release 1.1's RTL with the causes of its
15,600 hold cells removed (Erding-SFP architecture, section Release 1.2:
clock and hold recovery). The plan was read against the project's run
records, its flow scripts and the kit's Liberty data, which gave four
findings (H1 to H4), and each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 13 26 7 26 23

   * - Item
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - Clock nets frozen before the taps are set on routed wires
     - Routing has always moved the macro taps further ahead (taps trimmed
       to about 20 ps on estimates read 41 to 50 ps routed), and a tap at
       36 ps on estimates reaches 52 to 66 ps once routed, while a Vt swap
       of its buffer moves it only about 10 ps. Macro inputs need 58 ps of
       hold at FF with uncertainty.
     - high
     - Clock nets are routed first, and the taps and port-register clock
       drivers are trimmed on the routed clock parasitics before signal
       routing.
     - ``cr-01`` and ``dev-12``: clock nets routed alone, taps 14.3 to
       30.4 ps ahead at SS and 11.5 to 20.0 ps at FF on those routes;
       ``rebuild-09``: taps 18.3 to 34.7 ps at SS and 12.8 to 25.0 ps at FF
       on the final database, clock check and ``signoff-20`` passed. Open:
       signal routing still changes every clock net's wire.
   * - H2
     - A cloned ICGx1 cannot drive its group
     - An ICGx1 driving 24 registers (about 19 fF) gives about 170 ps of
       output slew at TT against 60 ps, and about 150 ps of delay at SS.
     - high
     - Each clone is sized from ICGx2 to ICGx8DC to its load, and the tree's
       aims are derived from the structure at its first trial.
     - ``cts-05`` to ``cts-09``: 1,773 core_clk gates sized until their
       registers see at most 40 ps at SS; ``dev-12`` routed: gated
       registers 445.3 ps at SS with 81.4 ps of spread; ``signoff-20``:
       clock-pin slew 37.6 ps at TT, gated registers 441.8 ps at SS with
       78.9 ps of spread (``rebuild-09``).
   * - H3
     - The ECO's non-repeat and its broken nets are unexplained
     - Release 1.1's ECO read one routed database byte for byte and wrote
       two databases, and the ECO without mirroring (``eco-04``) stopped
       with 7,588 broken nets that it had not touched.
     - medium
     - Step checksums find the step that does not repeat, and the cause of
       the broken nets is found before the new ECO is trusted.
     - ``eco-09``: ``optimize_mirroring`` flips one cell differently;
       ``eco-10``: in-session extraction rewrote the wires of 160,970 nets,
       and ``dev-12``'s ECO, which reads a SPEF written after the database,
       routed with no broken net; ``eco-12``: the ECO run again at 14
       threads on ``rebuild-08``'s routed database, with a checksum after
       each step, wrote the same database as ``rebuild-08``'s own run
       (``15f8c4ff...``).
   * - H4
     - Release 1.2 is not a drop-in
     - A chip balanced to release 1.1's mean register arrival (469.2 ps at
       SS, 291.7 ps at FF on the clock check) would lose hold at the block's
       outputs once the tree is shallower.
     - medium
     - The integration notes give release 1.2's insertion delays beside
       release 1.1's and say that the chip's tree is balanced again, and
       ``make check-views`` compares release 1.2's LEF pins with release
       1.1's list.
     - Integration notes, section Release 1.2, with ``dev-12``'s routed
       figures; ``make check-views`` on ``rebuild-08``'s views: LEF pins
       equal release 1.1's list, models within 0.9 ps of the block.

Change review: spare cells and clock freeze
-------------------------------------------

Release 1.3 adds spare cells for metal-only changes and holds the clock
nets' wires from the trim stage on (Erding-SFP architecture, section
Release 1.3: spare cells for metal-only changes). The plan was read against
the requirements, the flow scripts, the run records of release 1.2 and the
sign-off command's help, which gave four findings (S1 to S4), and each
changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 13 26 7 26 23

   * - Item
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Dont-touch spare flops stop the chains and the tree
     - The chain stitching connects every scan flop's SI pin and the tree
       moves every ungated register's clock pin to a leaf, and OpenROAD
       refuses both on a dont-touch instance. Unstitched spare flops fail
       the floorplan and scan check and the scan reorder.
     - high
     - The groups are created after global placement and before the chains
       are stitched. Spare gates and ties are dont-touch, spare flops are
       fixed but not, and every later stage records the spares and stops
       if one changed, with the flops held dont-touch around size-only
       repairs.
     - ``dev-13``: 1,024 spares created after global placement and stitched,
       placement to the Vt trim each found them unchanged; CI at
       ``116af37``: the floorplan and scan check and the scan shift
       simulation through the lengthened chains passed.
   * - S2
     - Clock nets held in signal routing only
     - The trim stage strips the wires of the nets on trimmed cells, the
       ECO's routing moves clock trunks whatever their wire type, a count
       by length misses moved wires, and a DEF session lacks the V1 corner
       obstructions of the database.
     - high
     - Every net that the trim strips is routed again in the trim stage,
       and a script compares each clock net's shapes between the trim
       database and the final one. Held routing in a DEF session left
       markers at signal pins under held clock wires, so the clock routing
       stage routes the signal nets once around the clock wires, which
       give way at signal pins, and sets the signal wires aside; the
       routing stage gives them back and routes only what the trim
       changed, in its own session, as the ECO does.
     - ``freeze-01``, ``freeze-03``: held routing left 32 M2 shorts, then 9
       end-of-line markers at one pin; ``make check-clock-freeze`` on
       ``rebuild-11``: 35 of 2,306 clock nets changed. ``freeze-04`` and
       ``signoff-25``: 0 of 2,306 changed in routing and in the ECO,
       check-clock-freeze passed, SIGNOFF PASS.
   * - S3
     - A spare flop at a chain end breaks the port skew
     - The first and last flop of a chain are port registers, held within
       46.9 ps of the core_clk mean, and an ungated spare flop can arrive
       up to 60 ps early.
     - medium
     - No spare flop is first or last on a chain, in the stitching and in
       the scan reorder, and the floorplan and scan check holds it.
     - ``dev-13``: no spare flop at a chain end; ``make
       check-floorplan-test``: a spare flop stitched last fails the check
       (CI at ``116af37``); ``signoff-22``: clock check passed, port
       registers within 34.5 ps of the mean.
   * - S4
     - Slice regions undefined
     - If the whole channel between a bank's macros is kept out, four grid
       points of the south row move and the channel floor lies 34.4 um
       from the nearest group, over the 30 um reach.
     - medium
     - The keep-out is the slices' flop columns as the slice script places
       them, found from the fixed flops beside each macro.
     - ``dev-13``: slice flop columns 5.89 um wide found by query, worst
       reach 24.19 um on the final database (``make spares``).
