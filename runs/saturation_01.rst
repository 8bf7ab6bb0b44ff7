Saturation status ECO, first run
================================

``saturation-01`` ran ``eco/saturation_status/eco.tcl``, as it stood before
its first commit (``2bfeb0a``, which already holds the hold fix below), on
the final database of ``rebuild-04``, whose DEF is release 1.0's, at 14
threads. Its
start read the release SPEF view and gave the figures of ``signoff-09``
(SS setup +9.70 ps, FF hold +0.93 ps). The edit added 30 cells for the
function (AOI211 and a scan flop in each bank, the sum's flag with one
inverter, the centre register, the running flag, ``SATURATED`` and the two
gates of ``STATUS`` bit 7) and 5 repeaters on flag nets of 71 to 172 um.
Legalization moved no start cell, and 112 nets were routed again, with no
violation left after four passes of the detailed router (20.5 minutes).

::

    Cells added: 35
    Nets to route again: 112
    [INFO DRT-0199]   Number of violations = 0.
    Detailed routing done in 1230 s
    After the ECO: SS setup WNS 9.31 ps, FF hold WNS -0.95 ps

Sign-off's logic groups on its final database (``--only
frozen,equiv,structure,crossings``) passed: 16,683 of 16,683 registers' next
states equal to the resynthesized patched RTL, no start cell moved or
removed, the clock tree unchanged but for the twelve new flops, and the
figures ``cells_added=35 cells_removed=0 cells_moved=0 nets_rerouted=134``
(sign-off counts every net whose wires changed, the script only the nets
whose wires it removed).

Hold at FF failed at one endpoint, bit 7 of the read data register, which
the script had not checked before routing:

::

    registers.s_axil_rdata[7]_reg/D (SDFHx1_ASAP7_75t_L)  350.93  349.98   -0.95 (VIOLATED)

Its new term reaches the D pin from the cfg reset and the STATUS address
decode through only the NOR3 and the OR2. At the new flops, routed hold read
0.5 to 14.7 ps below the placement estimates that the script had checked
(``sequencer.saturated_reg/D``: 43.1 ps estimated, 28.4 ps routed). The
script now checks the read data bit as well, and gives every checked pin
under 25 ps a delay cell before routing.

The banks' loop endpoints at SS (``saturation_01/bank_endpoints.txt``) kept
their slack within 0.4 ps, except bank 0's write data (44.6 to 30.2 ps) and
bank 7's (45.3 to 42.9 ps), whose worst paths now pass the new gate's load.
Every bank stays at least 12.4 ps positive.

The project's own checks on its final database passed for the SLVT share
(4.09%) and the feed points, and the floorplan and scan check counted the
nine chains with the twelve new flops in chains 0 to 6 (1,953 to 1,955
flops each, against 1,952 before; chains 7 and 8 unchanged). The floorplan and slice checks failed, because the script had set every
start cell to PLACED after legalization, so the macros and the slice
registers were no longer fixed. The script now gives each start cell its own
status back. Not run on this database: the timing, layout and deck groups of
sign-off, since the hold miss had to be mended first.
