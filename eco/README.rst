ECO patches
===========

The widened blocker mask (*Revised lane: widened blocker mask*) is an ECO on
the signed-off lane. The frozen RTL, model, testbench and cases stay as they
are, and the change is kept here as patches against them:

* ``model.patch`` gives the reference model and the case generator the
  option ``--mask-widen`` (0 or 1, default 0), adds the model's tests of the
  widened rule and folds the review cases of the widened mask into the frozen
  design's runs. It also updates the note on the cases.
* ``rtl.patch`` holds the change to the lane's RTL.
* ``tb.patch`` sets the steps of the testbench's kernel latency check to the
  revised lane's (19 cycles to the close, 12 + 9 x ``BIN_INTERVAL`` from the
  taps).
* ``lane_tb.patch`` adds a testbench of the revised lane alone,
  ``tests/lane_bench/rmc_lane_tb.sv``, with its file list. It checks every
  row and end-of-symbol transfer on the row link, the enable-off bit among
  them, which no port of the top shows. The lane's sign-off configuration runs
  it as an extra bench.

All are unified diffs from the repository root. ``make eco-src`` copies
``rtl``, ``model``, ``tb``, ``tests``, ``designs`` and ``constraints`` to
``build/eco/src``, applies every ``eco/*.patch`` in name order with
``patch -p1 --fuzz=0``, and stops on any reject. It then generates all
twelve runs in that copy with ``--mask-widen 1``. The copy is made again whenever
the content of its sources or of a patch changes. The ECO's case files are
generated there and never committed.

Release 1.3's patches, which apply to that release's sources only (two-bit
tags), stay in ``release-1.3/`` with ``tb.patch`` unchanged since then. The
build and CI read none of them; they run at commit 35b7acd, release 1.3,
where they are ``eco/*.patch``. Release 1.6's model patch, which fits only
that release's model and generator, stays in ``release-1.6/``; the build and CI
read it neither, and it runs at commit 830a377, release 1.6, as
``eco/model.patch``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-src``
     - the patched copy and its cases in ``build/eco/src``
   * - ``test-eco-model``
     - the patched generator with the widening off must give every
       committed case file for file, then the patched model's tests run on
       the committed cases and on the ECO's cases
   * - ``test-eco-model-bad-input``
     - the comparison of ``test-eco-model`` must fail on a copy of the
       committed cases with one expected word changed
   * - ``eco-bench``
     - the runs of ``tests/run_bench.sh`` in the patched copy, on the ECO's
       RTL and cases, built in ``build/eco/bench``
   * - ``eco-bench-sim``
     - the runs of ``tests/run_bench_sim.sh`` in the patched copy, in the
       simulator as ``make bench-sim`` runs them, with the logs and summary
       in ``build/eco/bench_sim``
   * - ``eco-lane-bench``
     - the lane's own testbench in Verilator on the patched RTL, built in
       ``build/eco/lane_bench``
   * - ``test-eco-lane-bench``
     - the lane's testbench must fail, on the end of its first symbol, on a
       copy of the patched RTL with the enable-off flag inverted at the start
