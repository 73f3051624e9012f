Whole run of make signoff on commit 6ceacbb
===========================================

``make signoff SIGNOFF_RECORD=--record`` was run on a fresh clone of commit 6ceacbb (release
1.3 as landed before the ECO's repair), with an empty ``HOME``, the flow on 8 threads and the
command on 12 cores. Trial work on the ECO and further DRC seeds shared the machine. It ran
every step from synthesis to the metal revision's hand-off, end to end, in 3 h 38 min of
steps (3 h 41 min from start to end). It is not release 1.3: the ECO's steps failed, as the
ECO's first comparison did on this machine before its repair (commits 1a01bb9, e3741cc and
59566e3, run record ``lane-eco-1.3``).

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
     - Time (s)
   * - ``gds-rmc_lane``, ``gds-rmc_estimator``, ``views-*``, ``gds-rmc_top``
     - pass
     - 152, 157, 15, 23, 181
   * - ``check-base``
     - pass: every rebuilt base equals its digest in ``signoff/base``
     - 48
   * - ``signoff-rmc_lane``, ``signoff-rmc_estimator``
     - SIGNOFF PASS
     - 894, 1,027
   * - ``signoff-rmc_top``
     - SIGNOFF OPEN, on ir alone (release 1.1's tool row ``rmc_top:ir``)
     - 4,082
   * - ``route-timing``, ``targets-final``, ``check-power-sources``, ``top-ir``,
       ``flat-timing``, ``scan-shift-*``, ``xcheck``, ``xcheck-final``
     - pass
     - 410, 34, 7, 57, 131, 7, 6
   * - ``eco-lane`` and the 12 steps that read it
     - FAIL: the ECO's first comparison refuses undecided points (repaired after this commit);
       ``eco-designs`` passes
     - 73, then 7 to 13 each
   * - ``handoff``
     - pass
     - 74
   * - ``metal-lane``, ``metal-timing-rmc_lane``, ``metal-designs``
     - pass
     - 96, 19, 72
   * - ``signoff-rmc_lane_metal``
     - SIGNOFF PASS, [frozen] with ``base_layers`` included
     - 1,113
   * - ``metal-top``, ``metal-timing-rmc_top``
     - pass
     - 124, 16
   * - ``signoff-rmc_top_metal``
     - SIGNOFF OPEN, on ir alone (tool row ``rmc_top_metal:ir``)
     - 3,838
   * - ``flat-timing-metal``, ``targets-final-metal``, ``top-ir-metal``, ``handoff-metal``
     - pass
     - 162, 35, 65, 80

The tally: 32 passed, 12 failed, the 12 being the ECO's. The top's DRC took 4,073 s of its
run's 4,082 and the revised top's most of 3,838. The ECO's steps, which failed early here,
add two more sign-offs, one of them a top's, and the ECO's layout: about 1 h 45 min more on
this machine shared as here, so a whole run takes about 5 h 30 min.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
     - ``rmc_lane_metal``
     - ``rmc_top_metal``
   * - verdict
     - PASS
     - PASS
     - OPEN (ir)
     - PASS
     - OPEN (ir)
   * - setup at SS / hold at FF (ps)
     - +21.0 / +6.7
     - +42.8 / +7.9
     - +107.9 / +1.3
     - +20.7 / +7.0
     - +59.1 / +0.9
   * - port skew / clock skew (ps)
     - 17.4 / 38.8
     - 11.0 / 16.0
     - 29.8 / 64.0
     - 17.4 / 38.8
     - 30.3 / 64.5
   * - power on the workload at TT (mW)
     - 39.46
     - 6.13
     - 166.64, own cells 2.66
     - 39.46
     - 166.64, own cells 2.66
   * - static drop (command)
     - 0.34%
     - 0.17%
     - 5.43% (tool item)
     - 0.34%
     - 5.43% (tool item)
   * - cells added, removed, resized, moved against the base (frozen check)
     - 
     - 
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - mutants, all and control
     - 28 and 19
     - 28 and 20
     - 28 and 20
     - 30 and 19
     - 28 and 20

The base's figures equal ``signoff-c7``'s (run record ``signoff-c7``), the layouts being the
same (each level's routed DEF has the same MD5). The revised lane's equal ``metal-s1``'s but
its mutants: 30 of 30 here against 29, the one that ``metal-s1`` set aside being caught.

The revised top, measured as the ECO's top is:

* flat timing (``make flat-timing-metal``): setup +21.3 ps at SS, hold +0.9 ps at FF in the
  functional mode; shift passes (hold +0.9 ps);
* targets (``make targets-final-metal``): 49 passed, 0 failed;
* the top's grid (``make top-ir-metal``, the stand-in of ``rmc_top_metal:ir``): 0.781%
  (VDD) and 0.566% (VSS) at a landing, at most 1.125% (VDD) and 0.888% (VSS) with the
  partition's own drop, both at ``u_lane0``, against 1.5% and 2.5% (the VDD figures
  corrected from run ``signoff-e1`` on the same layouts: this record first gave the VSS
  lines alone);
* the stage's timing before and after (``make metal-timing-rmc_top``): setup +68.7 to
  +59.9 ps at SS; hold at FF -3.0 to -2.9 ps on the stage's own reading of the top's port
  paths, the known difference from sign-off, which reads +0.9 ps (run record ``top-r23``);
* hand-off set (``make handoff-metal``): 33 files, each partition cell in the top equal to
  its own GDS.

The excerpts of ``rmc_top``, ``rmc_lane_metal`` and ``rmc_top_metal`` in ``runs/signoff/``
and the rows of ``runs/signoff.csv`` for the two revised levels come from this run.
