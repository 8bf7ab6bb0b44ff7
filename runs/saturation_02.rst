Saturation status ECO, second run
=================================

``saturation-02`` ran the ECO script of commit ``3e5054e`` on the final
database of ``rebuild-04`` at 14 threads. The script now checks hold before
routing at bit 7 of the read data register as well as at the new flops and
scan hops, with a margin of 25 ps, and gives every start cell its own
placement status back after legalization (the first run had left the macros
and the slice registers PLACED, which the floorplan and slice checks failed).

::

    registers.s_axil_rdata[7]_reg/D: FF hold 4.1 ps
    datapath.bank_slice[4].accumulation.saturation_flag_reg/SI: FF hold 21.8 ps
    datapath.bank_slice[5].accumulation.saturation_flag_reg/SI: FF hold 24.8 ps
    datapath.sum.saturation_flag_reg/SI: FF hold 24.2 ps
    sequencer.saturated_reg/SI: FF hold 22.2 ps
    Hold delay cells: 5
    Cells added: 40
    Nets to route again: 117

The run was stopped by hand in detailed routing, to leave the machine's
memory to the clean rebuild ``rebuild-05``, whose timing ECO had just been
killed for lack of memory beside the first run's router. Its edit is the one
that every ECO run of ``rebuild-05`` made (``rebuild_05.rst``).
