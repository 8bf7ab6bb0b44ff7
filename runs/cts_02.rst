Clock trees with balanced gate branches
=======================================

``cts-02`` ran the clock tree script of commit ``956fd49`` on the
``place-03`` database, in two sessions cut after the tree was built (the
tree and taps, then repair), on 2 threads of a loaded machine. It took
about 18 minutes to the tree and 32 minutes of repair, with 3.2 GB.

Cause and fix
-------------

A report of the register arrivals behind each clock gate showed why
``cts-01`` spread by 126.5 ps at SS. The tree builder balances a gated
branch by its mean arrival and in steps of a whole buffer, so the gates'
means ranged from 446 to 532 ps at SS against 499.5 ps for the registers on
the ungated tree. The earliest macro taps, up to 49 ps ahead of their slice
registers, set the low end of the spread. The same skew between the column
FIFO's gate and the stepper's gate caused the worst hold misses on scan
inputs (-82 ps at SS before repair).

The script now delays each early gate at its clock input with BUFx4 cells
until its mean is within half a stage of the ungated registers (152
buffers), judges each macro tap by each corner's early arrival, and puts an
HB1 delay cell before a tap that leads by more than 38 ps at SS. Hold repair
may use the HB1 to HB4 cells, and a miss that it leaves within 5 ps gets a
delay cell at the register's pin.

Results
-------

From ``cts_02/summary.txt`` and ``cts_02/clock_report.txt`` (placement
parasitics, clocks on M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-01``
     - ``cts-02``
   * - SS setup WNS / TNS
     - -34.3 ps / -1.69 ns
     - -29.6 ps / -2.02 ns
   * - FF hold WNS / TNS
     - -44.1 ps / -13.6 ns
     - +0.8 ps / 0
   * - core_clk spread, SS / FF
     - 126.5 / 84.0 ps
     - 100.6 / 75.8 ps
   * - Macro lead over slice registers, SS
     - 17.6 to 48.9 ps
     - 13.5 to 33.4 ps
   * - Macro lead over slice registers, FF
     - 17.7 to 35.4 ps
     - 16.5 to 27.1 ps
   * - Cells
     - 158,398
     - 162,430

The clock report passes at both corners.

Unchecked
---------

Setup repair on every failing endpoint had not printed its first progress
line after 10 and 17 minutes, so the script still repairs the worst fifth.
Hold repair reports 3,253 insertions while 10,006 cells carry the hold
prefix, so each insertion appears to add about three cells; area rose 4.7%
in hold repair. The HB cells are barred by the platform's own settings, and
whether sign-off accepts them has not been seen. The largest remaining skew
lies inside one gate (``window.load_output_gate``, whose registers span
140 um and arrive from 472 to 552 ps at SS). The two sessions together equal
the committed script bar one comment; the script has not run in one piece.
Global routing of this database (``route-02``) had no overflow (SS setup
-119.2 ps and FF hold -8.3 ps on the global routes). Its detailed routing
was started on 4 threads and stopped in pin access, to leave the machine's
memory to the ECO and the sign-off run, so it has not been routed in
detail.
