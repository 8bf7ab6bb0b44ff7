Stray vin_tlast beat
====================

The case ``stream_errors`` ends with two views that send a voxel beat with
``vin_tlast`` that no header announced, in three places of each view:
before the first header, right after a column's count runs out, and right
after a header with ``voxel_count`` 0. Each view then goes on with valid
columns, meets a fourth such beat, and ends on an announced one-voxel column
with ``vin_tlast``. View 5 is a forward view with clear and drain, view 6 a
backprojection view with load. The bench runs them in
``+test=stalls +case=stream_errors +seed=4 +status=consecutive_cycles``.

Before the change the voxel input took every voxel beat with ``vin_tlast`` as
the end of the pass before it knew whether the beat was announced. The pin
side closed on it, so ``vin_tready`` stayed low, and the split closed its
accept side on the dropped beat as well. The dropped beat never reached the
voxel FIFO, so no pass end reached the sequencer and the view never
completed. In ``bench-before`` views 0 to 4 passed and view 5 stopped on the
watchdog at the first stray beat::

    FAIL  bench        15 of 16 items passed, 46 s
    view 5        forward: 0 load, 98 vin (87 voxels), 0 vout, 512 drain beats, cycle 14278
    ERROR at 69676.047 ns (cycle 74281): watchdog: no stream transfer for 60000 cycles

The pin side now counts the announced voxel beats as the beats reach the pin
register, by the same column rules as the split, and closes only on an
announced voxel beat with ``vin_tlast``. The count starts again from zero
after that beat, so a beat taken in the cycle after it counts as the next
view's first beat, as the split sees it once the next view starts. The split
closes its accept side only on a voxel beat that it takes::

    PASS  bench        16 of 16 items passed, 44 s
    view 6 backprojection: 512 load, 98 vin (87 voxels), 83 vout, 0 drain beats, cycle 16933
    vout 238 beats checked, 0 mismatches

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench items
     - ``stream_errors`` run
     - Throughput, forward and back
   * - ``bench-before``
     - ``voxel_input.sv`` of ``27cf1b2``
     - 15 of 16
     - watchdog in view 5, after 446 of 680 ``vin_`` beats
     - 0.946, 0.954
   * - ``bench-after``
     - ``913b758``
     - 16 of 16
     - 680 ``vin_`` beats, 238 ``vout_`` beats, 0 mismatches
     - 0.946, 0.954

The views were first written as a case and run of their own. Sign-off's
design check then failed with ``fail bench/runs: 13 runs (at most 12)``, so
they moved into ``stream_errors``, whose earlier views are unchanged.

The reference model dropped no such beat before: it stopped with a
specification gap on a ``vin_tlast`` beat that no header announced. It now
drops the beat, counts it and sets ``STREAM_ERROR``. The bench runs at F = 4
only. The views were also written for F = 5 while they were a case of their
own, with the same beats and script as at F = 4, but no F = 5 design was
simulated. The fault stops the old RTL in the first of the three places, so
``bench-before`` shows the hang there alone. The excerpts are in
``stray_tlast/``.
