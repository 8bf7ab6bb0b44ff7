Stray vin_tlast beat
====================

Runs ``bench-before`` and ``bench-after`` ran ``signoff run
signoff/erding_sfp.toml --only bench`` with the case ``stray_tlast``
(``+test=stalls +case=stray_tlast +seed=8``). The case sends a voxel beat
that carries ``vin_tlast`` and that no header announced in three places of
each view: before the first header, right after a column's count runs out,
and right after a header with ``voxel_count`` 0. Each view then goes on with
valid columns and ends on an announced voxel beat with ``vin_tlast``. View 0
is a forward view with a drain, view 1 a backprojection view with a load.

Before the change the voxel input took every voxel beat with ``vin_tlast`` as
the end of the pass before it knew whether the beat was announced. The pin
side closed on it, so ``vin_tready`` stayed low, and the split closed its
accept side on the dropped beat as well. The dropped beat never reached the
voxel FIFO, so no pass end reached the sequencer and the view never
completed. The bench stopped on its watchdog after two ``vin_`` beats, the
stray beat and the header taken in the cycle after it::

    FAIL  bench        16 of 17 items passed, 32 s
            fail run/test=stalls,case=stray_tlast,seed=8: BENCH FAIL, after: ERROR at 57255.051 ns (cycle 61039): watchdog: no stream transfer for 60000 cycles
    vin 2 beats sent, wload 0 beats sent

The pin side now counts the announced voxel beats as the beats reach the pin
register, by the same column rules as the split, and closes only on an
announced voxel beat with ``vin_tlast``. The count starts again from zero
after that beat, so a beat taken in the cycle after it counts as the next
view's first beat, as the split sees it after the next view starts. The
split closes its accept side only on a voxel beat that it takes::

    PASS  bench        17 of 17 items passed, 28 s
    view 1 backprojection: 512 load, 98 vin (87 voxels), 83 vout, 0 drain beats, cycle 3501
    vout 83 beats checked, 0 mismatches

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench items
     - ``stray_tlast``
     - Throughput, forward and back
   * - ``bench-before``
     - ``27cf1b2``
     - 16 of 17
     - watchdog after 2 ``vin_`` beats
     - 0.946, 0.954
   * - ``bench-after``
     - ``87704f9``
     - 17 of 17
     - 196 ``vin_`` beats, 83 ``vout_`` beats, 0 mismatches
     - 0.946, 0.954

The reference model dropped no such beat before: it stopped with a
specification gap on a ``vin_tlast`` beat that no header announced. It now
drops the beat, counts it and sets ``STREAM_ERROR``. The bench runs at F = 4
only. The case was also written for F = 5, where its beats and script equal
those of F = 4, but no F = 5 netlist was simulated. The first fault stops the
old RTL in the first of the three places, so ``bench-before`` shows the hang
there alone. The full excerpts are in ``stray_tlast/``.
