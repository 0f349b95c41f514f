CI2, a replay of a slot whose history write waits
=================================================

A fault that inverts the reset test of the history queue's ``live`` flags
(``rtl/rau_seq_history.v``, ``if (reset)`` to ``if (!(reset))``) clears every
entry on every edge out of reset. No queued write is then seen pending, so a
replay of its slot reads the bank and gets the slot's older value. Before
this change every CI test passed on it, because no run replayed a slot while
its write waited in the queue.

The history run now ends with a held write (``history_held_write`` in the
bench, described in the plan's Verification section). A request of source
250 is released into slot 0, which holds a recorded result 4 lower. Replays
of source 251's recorded result in bank 0 are then taken on every cycle, and
the replay of source 250's slot is taken 6 edges after its response left. By
the interface specification's Sequencing rules that replay must get RETRY,
and after the stream the slot must replay its new result. The case fails a
stream that misses a cycle. The fault is kept as
``tests/faults/history_live_reset.patch`` under ``[[fault]]`` in the
sequencer's, the top's and the ECO top's configurations, and CI runs the
faults check of the top and the ECO top too.

Runs
----

Bench runs of ``+test=history`` built as the sign-off's bench builds it, at
8eda95d:

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Result
   * - clean, verilator seeds 1, 2 and 3
     - BENCH PASS; 26 replays of bank 0 hold the write, the slot's replay taken 6 edges after its result left
   * - the fault
     - BENCH FAIL: ``response src=250 seq=8196 REPLAY value 4124755b7761d137 matches nothing owed``, owed RETRY or REPLAY of ``...d13b``
   * - the fault, with the held source's adds made 0 so that the older value equals the new one (a local edit of the bench, not committed)
     - BENCH FAIL: ``replay of src=250 seq=8196 while its history write waited behind 26 replays of its bank got REPLAY, not RETRY``

CI dry run (``.ci/run`` in a fresh clone with an empty environment) at
8eda95d, beside the rebuild of the sequencer and the lane at four threads
each: 20 passed, 0 failed, in 1,522 s. Its faults checks read:

::

  rau      history_live_reset   caught by bench:run/test=history: BENCH FAIL, after: ERROR history cycle 18743: response src=250 seq=8196 REPLAY value 4124755b7761d137 matches nothing owed
  rau_seq  history_live_reset   caught by bench:run/test=history (the same line)
  rau_seq  answers_upper_lanes  caught by bench:run/test=latency
  rau_eco  history_live_reset   caught by bench:run/test=history (the same line)

Coverage stays 100% of lines and branches at every level, and the mutation
check gives the figures that it gave before: 29 of 30 in the lane, the top
and the ECO's lane and top, 30 of 30 in the sequencer. ``bench_cycles``
reads 19,899 (19,896 for the ECO's levels), as in ``runs/signoff.csv``,
since it counts the workload run.

The whole sign-off runs S25 to S30 were made on the bench before this case,
so their gatesim and power checks did not run the held write.

S31, lane, sign-off on the new bench
------------------------------------

Run: ``make finish-rau_lane THREADS=4`` from synthesis on a new machine at
8eda95d, then ``signoff run signoff/rau_lane.toml -j 4`` at 6eee16c (the
same code; the commit between changes only documents). The flow repeats L9:
+32.2 ps at SS and +6.4 ps at FF after finish. The sign-off, bench, gatesim
and power included, passes::

  SIGNOFF PASS rau_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup +32.2 ps at SS, hold +2.0 ps at SS, 12.97 mW, drop 0.30%, 23,891
timed endpoints, the faults check passes, and the record check passes all
26 figures against ``runs/signoff.csv``. The sequencer, the top and the
ECO's levels have not been signed off again on the new bench.
