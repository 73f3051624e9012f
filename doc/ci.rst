Continuous integration
======================

Every landing of the canceller is held to one list of checks: the reference model's
tests, the sign-off's function and coverage checks, the flow of every level to GDS with
its placement gate, the equivalence of each level's netlists with the RTL, the sign-off's
early checks of each placed level, the floorplan and routed-layout targets, flat timing,
the scan shift simulation and the four-state reset check. Every check that the project writes also
has a test that breaks its input and requires it to fail.

Running
-------

A developer runs the list with ``make ci``. The CI server runs ``.ci/run`` in a fresh
clone, which does three things before it calls ``make ci THREADS=8``:

* It installs what a fresh machine may lack. These are ``make``, ``bc``, ``sed``,
  ``diffutils`` and Python 3 from Debian's packages, and numpy and pytest from PyPI.
  Packages that are already there are left alone.
* It makes ``build/`` a plain folder when the clone has none.
* It sets ``TMPDIR=/tmp``, because Yosys's ABC, which the sign-off runs, can hang where
  ``TERM`` is unset and ``TMPDIR`` is long.

Every step is a make target of its own, so a failed step can be repeated alone with
``make STEP``. ``make ci`` goes on past a failed step. It prints one line a step with its
result and time, and the last 25 lines of the log of a failed step, and ends with the
line ``N passed, N failed``. It exits 0 only when every step passed. The full logs are in
``build/ci/logs``. The flow runs with 8 threads and the sign-off with ``-j 8``.

Steps
-----

The times are those of the trial run, one ``.ci/run`` on a fresh clone of the repository
with an empty ``HOME``, no terminal and no standard input, while a sign-off run shared the
machine. It took 952 s of steps in all. A later trial, with ``test-top-ir`` added, passed
all 36 steps in 787 s, and a trial of commit ddf4cd0 (the rebuilt layouts and the extended
cases), made while a whole ``make signoff`` shared the machine, passed all 36 in 823 s.
With the simulator's bench, the ECO's model and bench checks and the hand-off added, a
trial of commit 299938c, made while ``make signoff`` (run ``signoff-c4``) shared the
machine, passed all 42 steps in 1,326 s (22 minutes with the installs). The trial before
it failed only ``test-gate``, whose copy of the project lacked ``eco/``. With the comparisons
of timing after routing, the ECO's bench in the simulator and its lane bench added, a trial of
commit 2220972, made while ``make signoff`` (the release run) shared the machine, passed all
47 steps in 1,367 s of steps (23 minutes with the installs). With the power tables' test
and the lane's row-link bench added (release 1.2), a trial of commit 5f95e4b, made while
``make signoff`` (run ``signoff-c6``) shared the machine, passed 49 of 50 steps and failed
``test-gate``, whose copy of the project lacked the new bench's folder; a trial of commit
ec93176, which adds it, made while the same run shared the machine, passed all 50 steps in
1,656 s of steps (28 minutes with the installs). The times below of the new steps are
from these trials. With the base check, the metal stage's test, the lane's clock bench and
the metal revision's model and bench checks added (release 1.3), a trial of commit 13f9953,
made while ``make signoff`` (run ``signoff-c7``) shared the machine, passed 59 of 60 steps in
53 minutes and failed ``test-scan-shift``, whose moved-flop case expected release 1.2's chain
lengths; the times of the new steps are from that trial. ``test-scan-shift`` of commit
a67de97, which mends the case, passed when run alone in that trial's clone. A trial of a67de97
was stopped after its first 9 steps, all passed, to leave the machine to the release run.
With the ECO's comparison test added, a trial of commit 35b7acd (release 1.3), made while two
DRC runs of the tops shared the machine, passed all 61 steps in 1,735 s of steps (29 minutes
with the installs).

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - step
     - what passes
     - result
     - time (s)
   * - ``ci-tools``
     - The synthesis, place-and-route and equivalence tools, the ``signoff`` command,
       Verilator, the flow and the ASAP7 libraries are all found.
     - pass
     - 0
   * - ``test-model``
     - ``python3 -m pytest -p no:cacheprovider model/test_model.py`` passes.
     - pass
     - 6
   * - ``test-cases``
     - The testbench cases that the model generates now equal the committed ones, with no
       file changed, missing or extra.
     - pass
     - 19
   * - ``signoff-function``
     - ``signoff run signoff/rmc_top.toml --only lock,design,bench,mutants,coverage``
       exits 0 with the verdict SIGNOFF PARTIAL or SIGNOFF OPEN.
     - pass
     - 220
   * - ``signoff-coverage``
     - ``signoff run signoff/LEVEL.toml --only coverage`` of the lane and the estimator each
       exit 0 with the verdict SIGNOFF PARTIAL.
     - pass
     - 36
   * - ``place-rmc_lane``
     - The lane is synthesized, floorplanned and placed from a clean build, and the
       placement gate passes.
     - pass
     - 35
   * - ``equiv-rmc_lane``
     - The lane's synthesized and placed netlists are proved equal to the RTL.
     - pass
     - 26
   * - ``test-equiv-rmc_lane``
     - A broken copy of the lane's netlist is proved different.
     - pass
     - 3
   * - ``test-gate``
     - The placement gate passes the placed lane and stops on each broken copy.
     - pass
     - 11
   * - ``early-rmc_lane``
     - ``signoff run signoff/rmc_lane.toml --early build/rmc_lane/place.def`` exits 0.
     - pass
     - 60
   * - ``early-rmc_estimator``
     - The same for the estimator, whose flow runs first.
     - pass
     - 112
   * - ``early-rmc_top``
     - The same for the top, after the partitions' views and the top's own flow.
     - pass
     - 159
   * - ``equiv-rmc_estimator``
     - As ``equiv-rmc_lane``, for the estimator.
     - pass
     - 35
   * - ``equiv-rmc_top``
     - As ``equiv-rmc_lane``, for the top, with the partitions compared at their pins.
     - pass
     - 7
   * - ``check-rmc_lane``, ``check-rmc_estimator``, ``check-rmc_top``
     - Each placed level meets its floorplan and scan targets.
     - pass
     - 1 to 2
   * - ``test-check``
     - The floorplan check fails on five broken copies of the lane's settings.
     - pass
     - 5
   * - ``test-bench``
     - The bench script passes a run and fails it with a changed expected word.
     - pass
     - 11
   * - ``test-bench-sim``
     - The simulator's bench passes a run and fails it with a changed expected word.
     - pass
     - 1
   * - ``xcheck``
     - The four-state reset check passes on the RTL and the synthesized netlist of every
       level.
     - pass
     - 2
   * - ``test-xcheck``, ``test-xcheck-netlist``
     - The reset check fails on a lane whose row valid has lost its reset, in RTL and in
       the netlist.
     - pass
     - 1
   * - ``gds-rmc_top``
     - The partitions and the top are taken through scan, clock tree, routing and GDS, and
       the router leaves no violation.
     - pass
     - 72
   * - ``check-base``, ``test-check-base``
     - Every rebuilt level's base (instances and the GDS layers other than M2 to M9 and V1 to
       V9) equals its committed digest, and the check fails on a cell moved by one site in
       the DEF and in the GDS and on a via landing where no M1 is drawn.
     - pass
     - 54, 81
   * - ``test-metal-edit``
     - The metal stage refuses a patch that leaves a gate input on its tie and one that moves
       a cell of the base.
     - pass
     - 9
   * - ``targets-final``
     - Every routed level meets its floorplan, SLVT, channel, chain and keep-out targets.
     - pass
     - 22
   * - ``test-targets``, ``test-check-final``
     - The target and floorplan checks fail on their broken copies of the layouts.
     - pass
     - 46, 10
   * - ``check-power-sources``, ``test-power-sources``
     - The committed IR feed points equal those of the routed top, and a top without M7
       straps is refused.
     - pass
     - 4, 3
   * - ``test-top-ir``
     - The solve of the top's grid fails with 2 W in the top's own cells and on a top without
       its M9 straps.
     - pass
     - 27, in a later trial
   * - ``flat-timing``, ``test-flat-timing``
     - The routed top timed flat meets setup at SS and hold at FF in both modes, and the
       script fails on its bad inputs.
     - pass
     - 21, 9
   * - ``scan-shift-LEVEL``, ``test-scan-shift``
     - Every chain of every routed level shifts a pattern end to end, and six broken
       copies of the lane fail.
     - pass
     - 1 to 5
   * - ``xcheck-final``
     - The reset check passes on the routed netlist of every level.
     - pass
     - 1
   * - ``test-compare``
     - The comparisons of SPEF files and of endpoint slack pass agreeing inputs and fail on
       a clock net 10% heavier, an endpoint that the flow reads 3 ps better than sign-off,
       a missing endpoint and unreadable lines.
     - pass
     - 0
   * - ``test-extract``
     - The extraction of the routed lane stops when the cuts have no resistance.
     - pass
     - 4
   * - ``eco-bench-sim``
     - The ECO's bench runs, on its RTL and cases, pass in the simulator.
     - pass
     - 3
   * - ``test-power-table``
     - The power tables sum a synthetic run correctly and refuse a missing power file, a
       macro whose parts do not add up, an unreadable activity line and a comparison input
       without its tables.
     - pass
     - 5
   * - ``lane-rows-bench``, ``test-lane-rows-bench``
     - The lane alone passes its row-link bench, in which an end finds the row queue full,
       and a copy in which such an end is lost fails it on the missing end.
     - pass
     - 7, 5
   * - ``lane-clock-bench``, ``test-lane-clock-bench``
     - The lane alone passes its clock bench, in which every buffer bank is clocked only
       when it is written or read, and a copy whose bank 1 of half 0 is clocked in every
       read of its half fails it on that read.
     - pass
     - 12, 12
   * - ``test-metal-model``, ``test-metal-model-bad-input``
     - The metal revision's patched generator gives the committed cases with the revision
       off, its model tests pass, and the comparison fails on a changed expected word.
     - pass
     - 135, 46
   * - ``metal-bench``, ``metal-lane-bench``, ``test-metal-lane-bench``
     - The revision's eighteen runs pass on its RTL, its lane bench passes, and a copy
       whose row gate ignores the enable fails it.
     - pass
     - 41, 12, 12
   * - ``eco-lane-bench``, ``test-eco-lane-bench``
     - The revised lane alone passes its lane bench, and a copy with the enable-off flag
       inverted fails it on the first end.
     - pass
     - 8, 6
   * - ``test-eco-model``, ``test-eco-model-bad-input``
     - The ECO's patched generator, with the widening off, gives every committed case file
       for file, the model's tests pass with the widening off and on, and the comparison
       fails on a case with one expected word changed.
     - pass
     - 64, 25
   * - ``test-eco-compare``
     - The ECO's comparison of two netlists, point by point with every point decided,
       finds no point on the patched lane's synthesis against itself and lists points on a
       copy with one inverter made a buffer.
     - pass (trial of 35b7acd)
     - 58
   * - ``signoff-eco-function``
     - Lock, design and bench of the ECO top's configuration, on the patched sources and
       the widened runs that the top's design file lists.
     - pass
     - 24
   * - ``handoff``, ``test-handoff``
     - The frozen design's hand-off views are written with their manifest, and every check
       of the hand-off refuses its broken inputs.
     - pass
     - 33, 14

The coverage step and the routed-layout steps joined the list in this pass, and their
times are those of the trial run.

A pass of ``signoff-function`` takes OPEN as well as PARTIAL, because OPEN means that
every failure is on the pending list. The early steps fail on SIGNOFF FAIL, which exits 1.

Failing on bad inputs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - check
     - bad input
     - required result
   * - placement gate
     - The placed lane, loaded with its constraints less the output delays of the row
       link.
     - stops on ``unconstrained endpoint row_valid``
   * -
     - The first macro of the lane set to PLACED.
     - stops on ``is PLACED``
   * -
     - The first macro moved half out of the core.
     - stops on ``lies outside the core``
   * -
     - The second macro moved onto the first.
     - stops on ``overlap``
   * -
     - The VDD pin of one cell disconnected.
     - stops on ``is unconnected``
   * - flow
     - A copy of the project whose lane SDC ends with
       ``set_false_path -from [get_ports no_such_port]``.
     - synthesis of the lane fails and names ``no_such_port``
   * - equivalence
     - The lane's synthesized netlist with its first ``INVx1_ASAP7_75t_R`` made a
       ``BUFx2_ASAP7_75t_R``.
     - the checker exits 1
   * - bench script
     - A copy of the ``wrap`` case whose first expected word of ``out0`` has its last digit
       raised by one.
     - the run fails with a MISMATCH line
   * - floorplan check
     - Five broken copies of the lane's settings (utilization, routing layer, pin side,
       macro orientation, chain length).
     - each fails with its own message

Every case starts from the clean input, which must pass first. The comparison of
generated cases was seen to fail once by hand, on an edited ``expect_0.hex``, and has no
case in CI because it is a plain ``diff -r``.

Not covered
-----------

* CI runs no whole sign-off, only the function and coverage checks and the early checks
  of each level. Gate-level simulation, the sign-off's own equivalence and RTL checks,
  timing with the sign-off's parasitics and its layout checks run in ``make signoff``.
* The top's grid solve (``make top-ir``) needs the sign-off runs' powers and runs in
  ``make signoff``; its bad-input test does not.
* The lock, which the sign-off can't compare in a fresh clone.
* The shift mode in the flow, which reads the functional constraints only.
* The flow's second check for unmatched constraints, which searches the log of the
  database step. Synthesis stops first on the bad constraint, so that check is never
  reached by the test.
* Scan in the placed netlists, which are compared with ``scan_en`` at 0 and without the
  scan outputs. Glitches and clock crossings are not judged by the equivalence check.
* The gate's tests load the slow corner only, where the flow loads slow and fast, and
  they break the lane alone.
* The bench script's test changes one word of one run.

The equivalence jobs are described in *Team tools*, section *Equivalence*.
