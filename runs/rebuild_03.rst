Third clean rebuild
===================

``rebuild-03`` is ``make final views THREADS=14`` in a fresh clone with an
empty build folder, started at commit ``01679f4`` on a new machine that held
no earlier database, followed by ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``. Only the ECO script and the stages after it changed
while it ran: the clone was moved to ``9ada204`` before detailed routing
ended, to ``c51aac8`` after the first ECO was stopped, and to ``9b97320``
(the new Vt trim stage) and ``74d8dab`` (pending list) before the final
database. Every stage therefore ran on the files of ``74d8dab``, except that
synthesis through detailed routing ran on ``01679f4``, whose files for those
stages are the same.

This machine is faster than the last one. The stages from an empty folder to
the views ran for 96 minutes, 9 of them in the stopped ECO, over 2 hours
9 minutes of wall time with the pauses in which the ECO and the Vt trim were
rewritten.

Stages
------

Synthesis through detailed routing gave the same figures as ``rebuild-02``
(``runs/rebuild_02.rst``): 147,090 cells placed at 59.59% and -5.3 ps,
clock trees at -22.6 ps with 9,702 hold cells, global routes repaired to
+0.1 ps setup and +5.0 ps hold with no overflow, and the routed database at
-11.5 ps setup and -8.8 ps hold at FF (TNS -162.6 ps) on the ECO's
extraction, with no routing violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Synthesis through placement
     - 17
     - -5.3
     -
     - as ``rebuild-02``
   * - Clock trees
     - 15
     - -22.6
     - -2.6
     - as ``rebuild-02``
   * - Global routes
     - 7
     - +0.1 after repair
     - +5.0 after repair
     - as ``rebuild-02``
   * - Detailed routing
     - 17
     - -11.5
     - -8.8, TNS -162.6
     - as ``rebuild-02``
   * - ECO ``eco-06``
     - 9
     -
     -
     - stopped in its port register step (below)
   * - ECO ``eco-07``
     - 23
     - -0.05
     - +1.4 (SS +15.8)
     - no clock-gate buffers, 7 clock cells resized for port registers, 5
       taps trimmed, 5,641 scan-input buffers, 128,262 nets routed again,
       no violation
   * - Vt trim
     - 2
     - +11.06
     - +1.40 (SS +15.79)
     - one buffer from RVT to SLVT
   * - Final, GDS, views
     - 6
     -
     -
     -

The ECO without the clock-gate step
-----------------------------------

``rebuild-02`` had shown that every buffer of the ECO's clock-slew step stood
ahead of clock gates on the tree builder's delay nets, and that the repairs
after it timed those nets without wire, so the gated branches came up to
28 ps later after the reroute than the hold repair had seen. Clock gates are
now left out of that step (``01679f4``), and no register pin needed a buffer,
so the ECO added no clock buffer. Its hold repair and the 20 ps scan-input
margin then held after the reroute: hold is +1.4 ps at FF on the flow's
extraction, and sign-off agrees to the picosecond (below), against -8.4 ps
on 12 scan inputs in ``signoff-05``. Sign-off's worst clock-pin slew at TT
rose from 33.0 ps to 43.6 ps (limit 60 ps).

Port registers
--------------

In ``signoff-05`` the core_clk port skew at SS was 47.9 ps against 46.9 ps,
on bank 2's ``older_word[58]``, which ends a scan chain, so that the scan
ports make it a port register. It is already 48 ps late on the clock tree's
estimates, so the tree builder leaves it there. The ECO now measures the
clock arrival of every register that a voxel, window, AXI4-Lite or scan port
reaches through logic, and brings any register over 38 ps after its clock's
mean back towards it by sizing the clock cells above it.

The first version (``9ada204``, ``eco-06``) sized the leaf buffer one step up
and then the stage above. On the clock tree's estimates that made the
register 3.7 ps earlier, but on the routed wires it made it 5 ps later each
round (57.9, 63.0 and 67.8 ps after the mean,
``rebuild_03/eco_06_port_rounds.txt``), because a larger buffer loads the
weak clock gate above it. The run was stopped. The step now tries every size
and Vt of the leaf buffer, the buffer above it and the clock gate in turn,
keeps the one that brings the register nearest 25 ps after the mean, and
stops once it is within 30 ps (``c51aac8``). In ``eco-07`` it resized seven
cells for three registers of banks 1, 2 and 6:

.. code-block:: text

   datapath.bank_slice\[2\].accumulation.older_word\[58\]_reg/CLK: 57.9 ps after the mean
     clkbuf_3_1__f_datapath.bank_slice\[2\].accumulation.older_clock: BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 49.7 ps after the mean
     clkbuf_0_datapath.bank_slice\[2\].accumulation.older_clock: BUFx16f_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, 39.5 ps after the mean
     datapath.bank_slice\[2\].accumulation.older_gate.gate: ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R, 24.0 ps after the mean

Sign-off's core_clk port skew at SS on the final database before the Vt trim
was 28.3 ps (limit 46.9 ps), on ``window.wload_tdata_pin[70]``.

The Vt trim
-----------

The ECO's setup repair left every path at its 5 ps margin or better, and the
reroute took up to 10.5 ps from them: the ECO ended at -0.05 ps on bank 0's
``accumulator[4]``, and sign-off read -0.048 ps on the same endpoint. A new
stage (``flow/vt_trim.tcl``, ``9b97320``) runs ``repair_timing -setup`` with
Vt swaps alone and a 5 ps margin on the routed ECO database and its
extraction. A swap keeps the cell's footprint and pins, so nothing is routed
again and the parasitics stay exact. It fails if any cell changes size or FF
hold falls below zero. Here one buffer went from RVT to SLVT, and setup went
to +11.06 ps with hold unchanged. ``repair_timing`` crashed in the global
router's callback on the first swap until the router was opened with
``global_route -start_incremental``.

That first version wrote the database of its own session, in which the swap
had dropped the routed wires of the buffer's two nets, and ``signoff-06``
failed routing, LVS and parasitics on them (``runs/signoff_06.rst``). The
stage now applies the chosen swaps to a fresh copy of the ECO's database
with no tool attached and fails if a net of a swapped cell has no wire
(``20beeb2``). The final database and the views were then made again from
the new trimmed database, with the same swap and the same figures.

Sign-off of slack and clocks before the trim
--------------------------------------------

``signoff run --only slack,clocks`` on the final database before the Vt trim
(``rebuild_03/probe_slack_clocks_log.txt``): hold met in every mode and
corner (+1.395 ps at FF, +15.8 ps at SS, +9.9 ps at TT), the core_clk port
skew 28.3 ps at SS, clock slew 43.6 ps at TT, and setup -0.048 ps on one
endpoint. Its other failures were the pending rows for hold and port skew,
which had nothing under them any more and are removed (``74d8dab``).

Sign-off of the corrected trim
------------------------------

The whole sign-off run on the final database of the corrected trim was
started and then cut off when the machine was replaced, with no verdict. No
figure of it is used. The next clean rebuild, ``rebuild-04``, repeats the
flow from an empty folder on the files of ``45e6d98``.
