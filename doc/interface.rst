Erding-SFP interface
====================

The block ``erding_sfp`` is one projector slice with a detector window of 32
columns by 64 rows. You set up a view through an AXI4-Lite slave on
``cfg_clk`` and start it with a commit. Voxels arrive on one AXI4-Stream port
and, in backprojection, return on a second one with their updated running
sums. The window is loaded and drained through two 128-bit AXI4-Stream ports.
All four streams run on ``core_clk``. Every result at the ports equals the
reference model bit for bit, and the arithmetic behind it is given in the
Erding-SFP specification, section Number formats and arithmetic.

Ports
-----

Every input is registered at the pin on its own clock, and every output is
driven straight from a flip-flop, except the constant outputs
(``s_axil_bresp``, ``s_axil_rresp``, ``s_axil_rdata[31:24]`` and, before scan
insertion, ``scan_out``), which are tied low. No path runs combinationally
from an input to an output. The ready inputs of the sending interfaces
(``vout_tready``, ``wdrain_tready``, ``s_axil_bready`` and ``s_axil_rready``)
are not registered. Each of them drives the load enable of its output register
directly, because a registered ready would halve the rate or repeat a beat.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1
     -
     - resets of the two domains, active low
   * - ``vin_tdata``
     - in
     - 64
     - core
     - header or voxel beat
   * - ``vin_tvalid``, ``vin_tready``, ``vin_tlast``, ``vin_tuser``
     - in, out, in, in
     - 1
     - core
     - handshake, ``tuser`` marks a header and ``tlast`` the last voxel beat
       of a view
   * - ``vout_tdata``
     - out
     - 64
     - core
     - running sum in ``[31:0]``, zero above
   * - ``vout_tvalid``, ``vout_tready``, ``vout_tlast``
     - out, in, out
     - 1
     - core
     - handshake
   * - ``wload_tdata``
     - in
     - 128
     - core
     - four accumulators a beat, lane i in ``[32i+31:32i]``
   * - ``wload_tvalid``, ``wload_tready``, ``wload_tlast``
     - in, out, in
     - 1
     - core
     - handshake
   * - ``wdrain_tdata``
     - out
     - 128
     - core
     - four accumulators a beat, lane i in ``[32i+31:32i]``
   * - ``wdrain_tvalid``, ``wdrain_tready``, ``wdrain_tlast``
     - out, in, out
     - 1
     - core
     - handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - cfg
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - cfg
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - cfg
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg
     - write response, always OKAY
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - cfg
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - cfg
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - cfg
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg
     - read data, ``[31:24]`` tied low
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg
     - read response, always OKAY
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - cfg
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     - both
     - scan chain i on bit i, chains 0 to 7 on ``core_clk`` and chain 8 on
       ``cfg_clk``. ``scan_out`` is tied low in the RTL until scan insertion.

The AXI4-Lite slave has no PROT signals. There is no interrupt, and you poll
``STATUS`` instead.

Clocks and resets
-----------------

``cfg_clk`` is ``core_clk`` divided by two outside the block. Its rising edge
falls on every other rising edge of ``core_clk``, a little later, by the
divider's clock-to-output that the Erding-SFP integration notes give in
section Clocks. Both clocks are timed together, and no signal crosses between
them asynchronously.

Each reset is active low and asynchronous at its pin. The pin is sampled by a
synchronizer on its own clock, and the reset is both asserted and released at
that clock's edges, so it takes effect a fixed number of edges after the pin
falls. The clock must run while the reset is asserted. The bank macros are
not reset.

No command is taken while either reset is asserted, and a reset of one
domain never creates or repeats a command.

Reset timing
~~~~~~~~~~~~

In the table, edge 0 is the first rising edge of the domain's own clock at
which its reset pin is sampled low. A pin that falls within the setup window
of an edge may be sampled at that edge or at the next one. The edge at which
the domain takes its reset is edge 3, and everything below is counted from
edge 0 in edges of that clock unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - 0 to 2
     - The core runs normally. A beat on ``vin_`` or ``wload_`` can still be
       taken at edges 0 to 2.
     - The AXI4-Lite slave runs normally. An address or write data can still
       be taken at edges 0 to 2.
   * - 2
     - ``vin_tready`` and ``wload_tready`` are loaded low.
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
       loaded low.
   * - 3
     - The core takes its reset. No beat is taken on ``vin_`` or
       ``wload_``. A ``vout_`` or ``wdrain_`` beat that is valid at this edge
       is taken if its ready is high, and both valids are low after it.
     - The configuration domain takes its reset. No address or data is
       taken. A response that is valid at this edge is taken if its ready is
       high, and both response valids are low after it.
   * - other domain
     - The configuration side takes the core reset at the ``cfg_clk`` edge
       that falls on core edge 3 or 4. From that edge ``s_axil_awready`` and
       ``s_axil_wready`` are loaded low and ``STATUS.CORE_IN_RESET`` is set.
     - Counting core edges from the one at which ``cfg_clk`` edge 0 falls,
       the core takes the cfg reset at core edge 5. A commit that the core
       takes at or before core edge 4 stands, and from core edge 5 no commit
       is taken.

Both crossing columns follow the timed paths, in which a ``cfg_clk`` edge
that falls on a core edge takes the value from before that core edge. A
zero-delay simulation that delays ``cfg_clk`` by its source latency shows a
core-to-cfg level one ``cfg_clk`` edge early when a ``cfg_clk`` edge falls on
core edge 2.

Transfers and commits completed before the reset edge stand. A beat taken on
``vin_`` or ``wload_`` at edge 2 or earlier is part of the view that the core
reset abandons. An AXI4-Lite request taken at edge 2 or earlier whose response
has not been given by edge 3 gets none.

Release takes the same three edges. With edge 0 now the first edge at which
the pin is sampled high, edge 3 is the first edge of normal operation, the
readies can be loaded high from edge 3, and the first transfer can complete
at edge 4. The other domain sees the release at the same edges as it sees the
reset in the table. After a core reset the write channels reopen from the
``cfg_clk`` edge that falls on core edge 3 or 4, and after a cfg reset the
core takes commits again from core edge 5. After every core reset, power-up
included, both ports accept and discard beats, without setting
``STREAM_ERROR``, until the first commit takes effect.

A reset pin must be held low for at least three cycles of its own clock, so
that at least two edges sample it low. A shorter cfg reset could end before
the core has seen the cleared command toggle. At power-up both pins must stay
low until both clocks have run for at least four ``cfg_clk`` cycles. A
``cfg_clk`` that starts late would otherwise leave the configuration side
unreset after the core has left reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``cfg_rst_n`` alone
     - The shadow registers and the row table return to zero, and a pending
       commit that the core has not taken before it takes the cfg reset is
       withdrawn. A commit written at ``cfg_clk`` edge 2 is never taken.
       AXI4-Lite accepts nothing from edge 3 until the reset has been
       released, and a request left without a response must be abandoned by
       the master, or the master must be reset with ``cfg_rst_n``. The
       running view continues on its active copy, and the core domain,
       streams and status counts are untouched, ``STATUS.SATURATED``
       included.
   * - ``core_rst_n`` alone
     - The running view is abandoned, and a pending commit is cancelled.
       The active copy, sequencer, column path, FIFOs, counts and status
       return to their reset values, and the window contents become unknown.
       ``vout_`` and ``wdrain_`` beats not yet taken are lost. The shadow
       registers are kept. ``vin_tready`` and ``wload_tready`` are low from
       edge 3 to the end of the reset. After its release both ports discard
       beats until the first commit takes effect (section Reset timing), so
       that beats a source was holding when the reset came are not taken as
       the next view's. The source must stop the abandoned streams before
       the commit is written, and may start new ones once its write
       response has been given.
       AXI4-Lite write channels are held (``s_axil_awready`` and
       ``s_axil_wready`` low, a write already in the pin registers waits)
       while the core is in reset, and the writes are taken in order after
       the release, so no write, commit included, is lost. Reads are
       answered, and ``STATUS.CORE_IN_RESET`` is set. ``STATUS.SATURATED``
       reads 0 (from release 1.1).

After a cfg reset, ``COMMIT_PENDING`` reads 0 whether or not the core took
the pending commit, so you confirm a withdrawn commit from ``VIEW_COUNT`` and
``STATUS.VIEW_BUSY``. Their sum counts the views started since the core
reset, modulo 2^16. Read ``VIEW_COUNT``, ``STATUS`` and ``VIEW_COUNT`` again,
and repeat until both counts agree, which gives a consistent sum while no
commit is pending. Take the sum before you write the commit and again after
the cfg reset has been released. The commit was taken if the sum has grown by
one, and withdrawn if it is unchanged.

Port timing
-----------

Each budget below is the part of the cycle given to the logic outside the
block. It counts from the mean arrival of the port's clock at the block's
registers, which is the edge that a chip clock tree balanced to those
registers gives. An input may arrive up to the budget after that edge, and an
output must reach the pin no later than the budget before the next one. The
budgets apply to inputs and outputs alike in the functional mode, and the
minimum delay is 0 ps. The time left inside is the period less the budget and
the 28 ps setup uncertainty. For an input it holds the path from the pin to
its register, and for an output the flip-flop's clock-to-output and the route
to the pin. Either also absorbs how far that register's clock arrives from
the mean. For a ready input of a sending interface it holds the path
from the pin through the load enable to the output register.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - Ports
     - Clock
     - Period
     - Budget outside
     - Left inside
   * - ``vin_*``, ``vout_*``
     - ``core_clk``
     - 937.5 ps
     - 375 ps
     - 534.5 ps
   * - ``wload_*``, ``wdrain_*``
     - ``core_clk``
     - 937.5 ps
     - 420 ps
     - 489.5 ps
   * - ``s_axil_*``
     - ``cfg_clk``
     - 1,875 ps
     - 1,030 ps
     - 817 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 937.5 ps
     - 375 ps
     - 534.5 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 1,875 ps
     - 375 ps
     - 1,472 ps

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF
with 8 ps uncertainty. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load. In the functional mode ``scan_en`` is held at 0 and
is not timed. In scan shift both clocks run at 10 ns, and every port has a
budget of 3 ns. This includes ``scan_en``, whose paths to every scan flop's
SE pin and every clock gate's test enable are timed at SS and FF.

Stream formats
--------------

Voxel stream
~~~~~~~~~~~~

A voxel column is one header beat (``vin_tuser`` = 1) followed by its voxel
beats (``vin_tuser`` = 0).

.. list-table::
   :header-rows: 1

   * - Header field
     - Bits
     - Meaning
   * - ``column_x``
     - ``[8:0]``
     - voxel index x, 0 to 511
   * - ``column_y``
     - ``[24:16]``
     - voxel index y, 0 to 511
   * - ``first_z``
     - ``[40:32]``
     - voxel index z of the first voxel beat, 0 to 511
   * - ``voxel_count``
     - ``[57:48]``
     - voxel beats that follow, 1 to 1,023

A voxel beat carries the voxel (forward projection, ``tdata[15:0]``, two's
complement) or the running sum (backprojection, ``tdata[31:0]``, two's
complement). Bits above are ignored. The n-th voxel beat after a header
(n from 0) has z index ``first_z + n``. ``vin_tlast`` marks the last voxel
beat of a view, never a header.

In backprojection every voxel beat that is not dropped returns on ``vout_``
with its updated running sum, in the same order, and ``vout_tlast`` repeats
the input's. A dropped beat returns nothing. In forward projection ``vout_``
stays idle.

The following beats are dropped and set ``STATUS.STREAM_ERROR``:

- a header with ``voxel_count`` = 0, or with ``vin_tlast`` = 1
- a voxel beat that no header announced (before the view's first valid
  header, or after the count that the last valid header announced)

A dropped header announces nothing and does not affect the column in
progress. A valid header that arrives before its predecessor's count is
exhausted starts a new column, and also sets ``STREAM_ERROR``. A valid header
that no voxel beat follows is not computed and counts in neither truncation
count. Every view starts with no column in progress, so voxel beats before
its first valid header are dropped, also when ``vin_tlast`` cut the previous
view's last column short.

An announced voxel beat that carries ``vin_tlast`` ends the pass even when
its column's count is not exhausted, and sets no error. The voxel pass ends
only with an announced voxel beat that carries ``vin_tlast``, and a dropped
beat that carries it ends nothing. A stream that never sends one leaves the
view busy until a core reset. Header bits outside the four fields are
ignored.

Window streams
~~~~~~~~~~~~~~

The window streams are row-major. Beat k (0 to 511) holds detector row
``k div 8`` and columns ``4(k mod 8)`` to ``4(k mod 8) + 3``, one 32-bit
accumulator per lane, lane i in ``tdata[32i+31:32i]`` for column
``4(k mod 8) + i``. A window is 512 beats. In backprojection the detector
samples are loaded in the low 16 bits of each lane, and the bank reads the
low 16 bits of the accumulator as a two's complement sample.
``wload_tlast`` belongs on beat 511. A load beat with it on another beat, or
beat 511 without it, sets ``STREAM_ERROR``, and the load still takes exactly
512 beats.

A drain sends the 2,048 accumulators in the same order, with
``wdrain_tlast`` on beat 511.

View sequence
-------------

Software writes the shadow registers on ``cfg_clk`` and then writes
``COMMAND.COMMIT``. A commit takes effect when no view is running. The
sequencer then copies the shadow registers and the row amplitude table into the
active copy on ``core_clk``, clears the truncation counts, stream error and
the sticky status bits, and starts the view. A commit written while a view is
running is held. ``STATUS.COMMIT_PENDING`` is set from the commit write
until the copy has been made, also when no view is running, so a poll that
sees both ``VIEW_BUSY`` and ``COMMIT_PENDING`` low knows that the commit has
been carried out. While a commit is pending, every AXI4-Lite write waits (its
address and data are not accepted), so the copy can never see a mix of two
views. Note that a view whose voxel stream never ends holds a pending
commit, and with it every write, until a reset.

A view runs these phases in order:

1. Clear, for a forward view without ``LOAD`` unless the window is known to be
   clear. Every word of every bank is written with zero in 128 cycles.
2. Load, when ``LOAD`` is set. The window takes exactly 512 beats from
   ``wload_``.
3. Voxel pass. ``vin_`` beats are taken until the announced voxel beat that
   carries ``vin_tlast`` has passed through the banks (and, in backprojection, into
   the output FIFO).
4. Drain, when ``DRAIN`` is set. The window is sent as 512 beats on
   ``wdrain_``, clearing behind the read when ``DRAIN_CLEAR`` is set.

The window is known to be clear after a clear phase, or after a drain with
clear, until a load, a forward voxel pass or a core reset. A backprojection
pass does not change the window.

``vin_`` may take beats into its FIFOs from the moment the view starts, but
no voxel enters the weight pipeline before the voxel pass. ``vin_tready`` comes
from a flip-flop, so it falls one cycle after the announced voxel beat that
carries ``vin_tlast`` is taken. A beat taken in that cycle is kept for the next view,
and ``vin_tready`` then stays low until the next view starts. ``wload_tready``
is high only in the load phase (and in the discard period after a core
reset).

When the view completes, ``VIEW_COUNT`` is incremented, ``VIEW_BUSY`` falls
and a pending commit takes effect in the next cycles.

Register map
------------

All registers are 32 bits wide on 32-bit aligned addresses. Address bits
[1:0] are ignored. Byte strobes
select the bytes written. Unused bits read as zero and ignore writes. An
address that is not listed reads as zero and ignores writes. Writes to the
read-only registers are ignored. Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 50

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``COMMAND``
     - W
     - bit 0 ``COMMIT``, reads as zero
   * - 0x004
     - ``STATUS``
     - R
     - bit 0 ``VIEW_BUSY``, bit 1 ``COMMIT_PENDING``, bit 2
       ``CORE_IN_RESET``, bit 3 ``WINDOW_CLEAR``, bit 4
       ``COLUMN_TRUNCATED``, bit 5 ``ROW_TRUNCATED``, bit 6
       ``STREAM_ERROR``, bit 7 ``SATURATED`` (from release 1.1)
   * - 0x008
     - ``COLUMN_TRUNCATIONS``
     - R
     - ``[15:0]`` voxel columns whose footprint spans more than F columns,
       saturating
   * - 0x00C
     - ``ROW_TRUNCATIONS``
     - R
     - ``[15:0]`` voxels whose rectangle spans more than two rows,
       saturating
   * - 0x010
     - ``VIEW_COUNT``
     - R
     - ``[15:0]`` views completed since the core reset, wrapping
   * - 0x040
     - ``VIEW_CONTROL``
     - RW
     - bit 0 ``DIRECTION`` (0 forward, 1 backprojection), bit 1 ``LOAD``,
       bit 2 ``DRAIN``, bit 3 ``DRAIN_CLEAR``
   * - 0x044
     - ``COS_BETA``
     - RW
     - ``[15:0]`` cos of the view angle, s1.14
   * - 0x048
     - ``SIN_BETA``
     - RW
     - ``[15:0]`` sin of the view angle, s1.14
   * - 0x04C
     - ``SOURCE_DISTANCE``
     - RW
     - ``[15:0]`` source to rotation axis, u12.4 voxel pitches
   * - 0x050
     - ``DETECTOR_DISTANCE``
     - RW
     - ``[15:0]`` source to detector, u12.4 column pitches
   * - 0x054
     - ``ORIGIN_X``
     - RW
     - ``[15:0]`` x of the centre of voxel column 0, s9.6 voxel pitches
   * - 0x058
     - ``ORIGIN_Y``
     - RW
     - ``[15:0]`` y of the centre of voxel column 0, s9.6 voxel pitches
   * - 0x05C
     - ``Z_ORIGIN``
     - RW
     - ``[15:0]`` z of the centre of voxel 0, s9.6 voxel heights
   * - 0x060
     - ``U_OFFSET``
     - RW
     - ``[23:0]`` detector u of the left edge of the window, s15.8 columns
   * - 0x064
     - ``V_OFFSET``
     - RW
     - ``[23:0]`` detector v of the lower edge of the window, s15.8 rows
   * - 0x068
     - ``AXIAL_SCALE``
     - RW
     - ``[15:0]`` rows per column of magnified voxel height, u2.14
   * - 0x06C
     - ``AMPLITUDE_BASE``
     - RW
     - ``[11:0]`` transaxial amplitude at the window's left edge, u0.12
   * - 0x070
     - ``AMPLITUDE_SLOPE``
     - RW
     - ``[15:0]`` change of the transaxial amplitude per column, two's
       complement, in 2^-8 amplitude LSBs
   * - 0x100 to 0x1FC
     - ``ROW_AMPLITUDE[0..63]``
     - RW
     - ``[11:0]`` row amplitude of detector row ``(address - 0x100) / 4``,
       u0.12

Reads of the per-view registers and of the row table return the shadow copy.
Status, counts and ``VIEW_COUNT`` are core-domain values read as levels.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 35 35

   * - Bit
     - Name
     - Set when
     - Cleared when
   * - 0
     - ``VIEW_BUSY``
     - a commit takes effect
     - the view completes, or by a core reset
   * - 1
     - ``COMMIT_PENDING``
     - a commit is written
     - the copy has been made, or by either reset
   * - 2
     - ``CORE_IN_RESET``
     - the core is in reset
     - the core reset has been released
   * - 3
     - ``WINDOW_CLEAR``
     - a clear phase or a drain with clear ends
     - a load or a forward voxel pass starts, or by a core reset
   * - 4
     - ``COLUMN_TRUNCATED``
     - a column is counted in ``COLUMN_TRUNCATIONS``
     - a commit takes effect, or by a core reset
   * - 5
     - ``ROW_TRUNCATED``
     - a voxel is counted in ``ROW_TRUNCATIONS``
     - a commit takes effect, or by a core reset
   * - 6
     - ``STREAM_ERROR``
     - a beat is dropped, a header cuts a column short, or ``wload_tlast``
       is misplaced
     - a commit takes effect, or by a core reset
   * - 7
     - ``SATURATED`` (from release 1.1)
     - loaded when a view completes, with 1 if a result of that view's voxel
       pass was clipped
     - loaded with 0 when a view completes without a clip, or by a core
       reset

Saturation status
~~~~~~~~~~~~~~~~~

From release 1.1, ``STATUS.SATURATED`` tells whether the view that
``VIEW_COUNT`` last counted clipped a result. A result is clipped when it
saturates to 2^31 - 1 or -2^31: in forward projection the read-modify-write of
an accumulator, and in backprojection the running sum sent on ``vout_``. The
window load, the clear and the drain never set it, and neither does a
saturated product or weight, which the formats never produce.

The core keeps a running flag for the view in progress. The commit that starts
a view clears it, and any clip of that view's voxel pass sets it. At the edge
where ``VIEW_COUNT`` counts the view, ``SATURATED`` is loaded from the running
flag, and it keeps that value until the next view completes. The view
completes only after every clip of its voxel pass has reached the running
flag, so a clip in its last voxel counts, also with ``vout_tready`` or
``wdrain_tready`` held low.

Because ``SATURATED`` changes only at the edge where ``VIEW_COUNT`` counts, a
commit that was held during view n and starts view n + 1 in the next cycle
does not hide view n's bit. ``VIEW_BUSY`` is then low for one cycle only, so
you read the bit by count, not by ``VIEW_BUSY``:

1. Read ``VIEW_COUNT``.
2. Read ``STATUS``.
3. Read ``VIEW_COUNT`` again.

If both counts are equal, ``SATURATED`` belongs to the view with that count.
If they differ, another view completed between the reads, and you repeat the
sequence. With views that take thousands of cycles the second try succeeds.

A core reset clears ``SATURATED`` and the running flag, together with
``VIEW_COUNT``, so the first ``STATUS`` read after a core reset ends returns
0 in bit 7. A cfg reset alone leaves both, and a view that runs through a cfg
reset sets ``SATURATED`` when it completes as it would without the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two voxels whose footprints fall on the same 64-bit word of a bank, at
       any spacing down to consecutive cycles
     - The later voxel sees the update of the earlier one, because forwarding
       holds whole words. Results equal the reference model at any spacing
       (axial steps of half or a quarter row per voxel included), and none
       depends on what the macro returns for a word read at the edge it is
       written.
   * - Window load or drain and the voxel pass
     - The phases never overlap. ``wload_`` beats offered before the load
       phase wait with ``wload_tready`` low, and the drain starts only after
       the last voxel has passed through the banks.
   * - ``vin_`` and ``wload_`` beats of the next view offered while the
       current view runs
     - They wait until their view starts. After the announced voxel beat
       that carries ``vin_tlast``, ``vin_`` takes no further beat in the same
       view.
   * - A register write during a running view
     - The write reaches the shadow copy only, and the active copy is
       unchanged until the next commit takes effect.
   * - ``COMMAND.COMMIT`` during a running view
     - The commit is held as section View sequence describes, with
       ``s_axil_awready`` and ``s_axil_wready`` low until the copy has been
       made. Reads are answered.
   * - A second commit while one is pending
     - It cannot be written. The write waits and is taken once the first
       commit has taken effect, when it becomes pending in turn.
   * - A reset of either domain and any transfer, commit or view
     - As given in sections Reset timing and Reset of one domain alone.
   * - A read and a write of one register accepted in the same cycle
     - Both are served, and the read returns the value from before the write.
   * - AXI4-Lite read and write channels at once
     - The channels are independent and both are served. Their order is
       otherwise free, so a read that must see a write is sent after the
       write response.
   * - Drain back-pressure on ``wdrain_tready``
     - Reads of the window wait for room in the drain FIFOs. No beat is lost
       or repeated, and with ``DRAIN_CLEAR`` an accumulator is cleared only
       after it has been read.
   * - Back-pressure on ``vout_tready``
     - ``vin_`` stalls until the output FIFO has room for the next voxel,
       and no result is lost.
   * - Clips in several banks, in the same cycle or in consecutive cycles
       (from release 1.1)
     - ``SATURATED`` reads 1 for the view, once it has completed. The bit
       does not count clips.
   * - A clip in view n and a commit for view n + 1 held until view n
       completes (from release 1.1)
     - ``SATURATED`` reads 1 from the edge where ``VIEW_COUNT`` counts view
       n until view n + 1 completes, and then gives view n + 1's value.
