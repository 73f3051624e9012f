Scan port registers
===================

The scan ports are timed in functional mode, and a partition chain wired straight to its
top ports has 214 ps from ``scan_in`` to the partition's pin and 169 ps from the
partition's pin to ``scan_out``. Lane 0's scan outputs are about 470 um from the south
edge, and lane 3's scan inputs as far from the north edge, so neither fits.

Trial
-----

In ``top-r2`` one top register stands at each end of the 62 partition chains
(``chain_in`` and ``chain_out_q`` in ``rmc_top``). The input hop placed and timed with
room to spare:

::

    chain_in[30]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R)  875.86  674.43  201.44 (MET)
    scan_out[14] (output)                 443.00  311.51  131.49 (MET)

``scan_in[30]`` reached its register 220 um away in 249 ps, with three buffers, which
gives the 1.1 ps a micron used in *Port budgets*, section Scan ports.

The output registers could not be judged. The lanes and the estimator tie their scan
outputs to zero until their chains are stitched, so the views have no arc to those pins,
and the registers behind them have no arrival. Listed as open endpoints, they passed
the placement gate, but sign-off's early run on ``top-r4`` failed:

::

    FAIL  constrained  17 of 19 items passed, 19 s
            fail endpoints/func: 62 endpoints are unconstrained: chain_out_q[0]$_DFF_P_/D, ...

Decision
--------

Every partition chain gets a top register at each end, but they go in with the chains,
when the views carry the scan arcs and both hops can be timed. ``top-r5`` took them out
of the RTL again, and the top's open endpoints are the scan outputs alone, as before.
The budgets of the four hops are in *Port budgets*, section Scan ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r1``
     - ``top-r2``
   * - registers at synthesis
     - 3,284
     - 3,408
   * - setup WNS at SS (ps)
     - 41.7
     - 131.5
   * - early sign-off run
     - not run
     - fails in ``top-r4``, on the 62 output registers

Not checked
-----------

The hop from a partition's ``scan_out`` pin to its top register has not been timed, nor
has any path in shift mode.
