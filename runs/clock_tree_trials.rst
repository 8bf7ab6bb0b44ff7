Clock tree trials of release 1.2
================================

Release 1.2 builds the core_clk tree from cloned clock gates under a
designed trunk (architecture, section Release 1.2: clock and hold
recovery). Each trial ran ``flow/clock.tcl`` on 4 threads on the same
placed database of release 1.2's RTL (``5_place.odb``, 146,893 cells,
59.45% utilization, setup +1.1 ps at SS on placement estimates). The
figures are late arrivals at SS on placement estimates, measured from the
``core_clk`` pin. For comparison, release 1.1's final database reads gated
registers at 439.7 to 552.8 ps (mean 501.5 ps) on its extracted wires
(``baseline_1_1.rst``), and its tree stage inserted 9,702 hold cells.

Gate clones
-----------

Every clock gate is cloned once for each group of its registers that spans
at most 24 um of half perimeter and holds at most 24 registers. The 312 gates
of core_clk became 1,773 gates, and the 417 ungated registers got 75 leaf
buffers. Each gate and leaf buffer is then upsized from ICGx2 (BUFx4f) until
its registers see at most 40 ps of clock slew at SS, which ended at 543
ICGx2, 311 ICGx3, 248 ICGx4, 217 ICGx5, 192 ICGx5p33DC, 144 ICGx6p67DC and 118
ICGx8DC. Groups of 36 um and 32 registers (``cts-06``, second variant) gave
1,106 gates with the same arrivals within 4 ps. The first trials left the
81 gates of cfg_clk as the RTL has them, and one of them drove its registers
at 363.8 ps of slew at SS, so ``cts-09`` clones those too (135 gates).

Trunk and branches
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Below the eighth taps
     - Eighth tap (ps)
     - Gate clock pins (ps)
     - Registers (ps)
     - Hold buffers
   * - ``cts-05``
     - trunk of BUFx16f at 80% of the core height, tree builder below each
       eighth
     - 268.5
     - 368.0 to 432.5
     - 437.5 mean of ungated
     - not reached
   * - ``cts-06``
     - trunk of BUFx24 at the pin's height, tree builder below each eighth
       (with clustering 30 and 60 um: 353.4 to 444.1)
     - 262.0
     - 366.8 to 416.9
     - not measured
     - not reached
   * - ``cts-07``
     - one branch buffer for up to 16 gates within 30 um, 222 branches
     - 262.2
     - 344.8 to 420.6
     - 373.0 to 476.9, mean 429.2
     - 1,584, hold -13.8 ps at FF left
   * - ``cts-08``
     - each eighth split into four parts with a tap each, 219 branches,
       early branches slowed by downsizing
     - 262.2
     - 362.5 to 409.7
     - 380.8 to 468.0, mean 434.6
     - 1,029, hold +3.8 ps at FF
   * - ``cts-09``
     - as ``cts-08``, cfg_clk gates cloned (the build ``dev-12``)
     - 262.2
     - 362.5 to 409.7
     - 380.8 to 468.0, mean 434.6
     - 1,226, hold +3.8 ps at FF

The trunk costs 262 ps to the eighth taps: six BUFx24 stages of 33 to 45 ps
each at SS, with 50 to 64 ps of slew at the inputs after 95 um of wire. The
tree builder below each eighth added three levels and 100 to 165 ps, and
eighths with more gates came later. A single branch level was faster but
left each eighth's tap driving up to 40 branches at 113 ps of slew. The
parts' taps brought those slews under 50 ps, and three rounds of slowing
branches more than 8 ps early brought the gate clock pins within 47 ps.

The gate balance of release 1.1, which moves late gates up the tree, would
have moved 1,207 of the cloned gates up a level in ``cts-05`` and undone the
designed depth. It is replaced by a report of the gated branches
(``cts-08``: 394.7 to 463.1 ps, mean 431.9 ps, ungated 418.7 ps).

Scan order and hold
-------------------

After the tree, ``flow/scan_reorder.tcl`` orders each chain by clock leaf.
In ``cts-08`` the hops that cross a leaf fell from 11,377 to 2,080 and those
across a gate from 11,313 to 2,063, while the chains' wire grew from 32.8 to
44.7 mm. Hold repair at the tree stage then inserted 1,029 buffers (1,226 in
``cts-09``), against 9,702 in release 1.1, and setup read -19.6 ps at SS
(TNS -702 ps) before global routing, where release 1.1 read -22.6 ps.

Faults met
----------

- ``insert_buffer`` stopped with ``EST-0104 inconsistent parasitics state``
  after odb edits in the leaf-splitting step. The step now estimates again
  before each such call.
- The worst clock-pin slew in ``cts-09`` is 60.5 ps at SS at a gate clone's
  clock input, where the target was 40 ps. Sign-off judges clock-pin slew at
  TT, which was not measured at this stage.
- The insertion is 434.6 ps on average at this stage, about 67 ps under
  release 1.1's on routed wires. It has not been measured on routed wires
  yet, and the tree's aims are derived from ``cts-08``: mean register
  insertion near 435 ps at SS on estimates and a spread of 87 ps.
