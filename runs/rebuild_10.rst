Build with scan_en timed in shift (rebuild-10)
==============================================

``rebuild-10`` built the block from a fresh clone of ``2d929c4`` with an
empty build folder: ``make final views THREADS=14`` in 122 minutes, then
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` after the clone was
brought to ``b595362``, whose design, flow and constraint files equal
``2d929c4``'s. It is the first build with the voxel input change and with
``scan_en`` left free in the shift constraints. Its sign-off run
``signoff-23`` ended SIGNOFF FAIL on two checks that the shift constraints
now reach.

Stages
------

Figures from the flow's stage summaries (``rebuild_10/stage_summaries.txt``),
at SS for setup and FF for hold, on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - -0.7
     -
     - 148,595 cells placed, 59.53%
   * - clock tree
     - -32.8
     - +1.0
     - 2,074 hold cells
   * - global routing, repaired
     - +0.2
     - +8.0
     - no overflow
   * - clock routing and trims
     -
     -
     - 2,306 clock nets routed in 765 s; taps 17.3 to 21.9 ps at SS, no
       cell trimmed
   * - detailed routing
     - -22.8
     - +1.5
     - 0 violations; 43 of 2,306 clock nets changed shape (1,402 s)
   * - post-route ECO
     - +9.2
     - +4.9
     - 140 nets routed again, no neighbour's net, 0 router violations, no
       clock net changed
   * - Vt trim and recovery
     - +9.2
     - +5.0
     - 16,365 cells raised one flavour; clock spread 85.2 ps

Sign-off (signoff-23)
---------------------

``signoff-23`` (``rebuild_10/signoff_23.txt``) ended ``SIGNOFF FAIL
erding_sfp: 25 passed; failed: crossings, slack``. Functional timing passed
at every corner (setup +9.6 ps at SS, hold +3.2 ps at FF), as did drc, LVS,
equivalence, gate-level simulation, clocks (clock slew 51.1 ps at TT) and
the goals (cell area 19,954 um2, power 101.18 mW).

The shift mode timed ``scan_en`` for the first time, and setup at SS missed
by 3.14 ns at 4,772 SE pins::

    fail setup/shift/SS: -3.1401 ns (at least 0), scan_en to output_port.fifo.entry[18].value[8]_reg/SE; 4772 of 55166 endpoints miss, by 5546 ns in all

The worst path (``rebuild_10/scan_en_path.txt``) runs through 107 buffers
and reaches the SE pin 10.0 ns after the pin. The flow's repair constraints
drop the setup check of ``scan_en``, so placement's fanout repair had built
its tree only for fanout and slew: 1,211 buffers, mostly BUFx2 with about
20 loads each, strung in chains up to 30 deep and joined end to end. At TT
the same path passed by 0.36 ns.

The crossing check found both reset pins reaching their synchronizers'
first stages in shift, through the scan flops' multiplexers, with no
``[[crossing]]`` entry for that mode::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to cfg_reset_synchronizer.first_stage_reg (core_clk), core_rst_n (asynchronous) to core_reset_synchronizer.first_stage_reg (core_clk)

Fixes
-----

The global routing stage now takes out every buffer below the ``scan_en``
input buffer and drives the 18,661 loads through a tree built by location:
512 BUFx4f leaf buffers over groups of at most 40 loads, 32 BUFx12f over
groups of 16 leaves and 4 BUFx16f over groups of 8 (``6db0387``). On
placement estimates the last SE pin then came 1.2 ns after the pin. The
shift mode has a ``[[crossing]]`` entry of scheme ``reset`` for both pins.
Neither change touches the stages before global routing. A first carry-on
from ``rebuild-10``'s clock tree database ran to the post-route ECO and was
cut off by a machine stop, with its build folder; ``rebuild-11`` then built
the block again from a clean clone.

The project checks of this ``make signoff`` ran on ``rebuild-10``'s final
database while ``rebuild-11`` ran, and are not recorded.
