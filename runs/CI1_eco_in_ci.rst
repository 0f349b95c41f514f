CI1, the ECO's checks in CI
===========================

CI checked only the frozen design, while the design to be delivered is the
ECO's: ``rtl/`` with ``eco/rtl.patch`` applied in ``build/eco/rtl`` and the
bench with ``eco/tb.patch`` applied in ``build/eco/tb``. Both patches are
applied with ``--fuzz=0``, so an edit of any line of ``rtl/rau_lane*.v`` that
the RTL patch reads stops the ECO from building, and CI passed all the same.

``scripts/ci.sh`` now prepares the ECO first (``make -k eco-rtl eco-tb``,
check ``eco_prepare``) and then starts four ECO checks beside the frozen
ones: the reset check on ``build/eco/rtl`` (``xcheck_eco``), the function
groups of ``signoff/rau_lane_eco.toml`` and ``signoff/rau_eco.toml``
(``--only lock,design,bench,coverage,mutants``, as for the frozen levels),
and the ECO lane's bench fault (``--only faults``). The design groups read
only the patched RTL and bench. With no netlist in the build they passed 14
of 14 items, so CI runs no ECO synthesis. When the preparation fails, each
ECO check is not run but failed, with the patch's messages as the last lines
of its log, because a failed patch leaves ``build/eco`` incomplete.
``scripts/xcheck.sh`` takes its log folder as a second argument, so that
the two reset checks can run at once. Every check now prints its time.

Runs
----

Each run is the CI dry run (``.ci/run`` in a fresh clone, with an empty
environment). The bad run edits line 39 of ``rtl/rau_lane_alu.v``, which the
RTL patch removes, from ``.carry_out ()`` to ``.carry_out (/* unused */)``,
and commits it in the clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Flow job (s)
     - Wall time (s)
   * - frozen checks only
     - 169211c
     - 13 passed, 0 failed
     - 902
     - 949
   * - ECO checks added
     - eeba2cc
     - 18 passed, 0 failed
     - 1224
     - 1289
   * - ECO checks, final
     - 5575919
     - 18 passed, 0 failed
     - 1348
     - 1420
   * - patch no longer applies
     - 5575919 and the edit
     - 13 passed, 5 failed
     - 782
     - 859

The final run on 5575919 closes with::

  ci: PASS xcheck_eco (66 s)
  ci: PASS function_rau_lane_eco (1053 s)
  ci: PASS function_rau_eco (1305 s)
  ci: PASS faults_rau_lane_eco (1319 s)
  ci: PASS flow (1348 s)
  ...
  ci: no failures, 1417 s in all
  18 passed, 0 failed

The bad run fails the preparation and, without running them, the four ECO
checks, each with the rejected hunk in its last lines. The frozen checks
pass::

  ci: FAIL eco_prepare (exit 2, 1 s), last lines of build/ci/eco_prepare.log:
      ci: make eco-rtl eco-tb failed:
      eco-rtl: build/eco/rtl from eco/rtl.patch
      1 out of 3 hunks FAILED -- saving rejects to file rtl/rau_lane_alu.v.rej
      make[1]: *** [eco/eco.mk:19: build/eco/rtl/rau.v] Error 1
  ci: FAIL function_rau_lane_eco (exit 1, 0 s), last lines of build/ci/function_rau_lane_eco.log:
      eco-rtl: build/eco/rtl from eco/rtl.patch
      1 out of 3 hunks FAILED -- saving rejects to file rtl/rau_lane_alu.v.rej
      make[1]: *** [eco/eco.mk:19: build/eco/rtl/rau.v] Error 1
      make[1]: Target 'eco-rtl' not remade because of errors.
      eco-tb: build/eco/tb/rau_tb.sv from eco/tb.patch
      ci: function_rau_lane_eco not run, because the ECO preparation (make eco-rtl eco-tb) failed
  ...
  ci: eco_prepare xcheck_eco function_rau_lane_eco function_rau_eco faults_rau_lane_eco, 857 s in all
  13 passed, 5 failed

Time
----

Every run shared the machine with layout runs of about 12 threads, and the
load average over 1 minute read 8 to 56 during the final run (median 36 on
15 cores). The five function runs, the three fault runs and the flow all
start at once, so CI oversubscribes the cores by itself, and the flow job,
which is the longest, waits for them. The ECO checks add about 340 to 470 s
under this load, which takes CI past its aim of 20 minutes (1,200 s). The
bad run, whose ECO checks did not run, took 859 s against 949 s for the
frozen checks earlier the same day, so the load alone moves the time by
about 90 s. CI was not timed on an idle machine.

Not checked
-----------

CI builds no ECO netlist, layout or top, so the ECO's synthesis, its
equivalence, the ECO stage and the timing and layout checks of
``rau_lane_eco`` and ``rau_eco`` are still left to the full sign-off runs,
which need the frozen lane's and top's databases. The ECO top's
configuration has no bench fault of its own. The mutant runs pass with
survivors noted (one in the ECO lane, at ``lookup_execute & !lookup_fadd``
in ``rau_lane.v``), which the function groups report but do not fail.

A later dry run on c0c1ed9, with no layout run beside it, passed 18 of 18 in
1,159 s (``real 19m19.279s``), within the 20-minute aim.
