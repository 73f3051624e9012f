Spare cells in the base of release 1.3
======================================

Release 1.3 puts spare clusters into every level's base (*Sizing*, Spare cells; *Floorplan and
clocking*, Spare cells). ``flow/scripts/spares.tcl`` puts them down after global placement,
before the chains are stitched, so the spare flops join the chains and the tree like every
other flop. Every spare is named ``spare_SET_N``.

Inventory
---------

Counted in the routed DEFs of the release layouts ``lane-r16``, ``est-r6`` and ``top-r26``
(``make spare-picture-LEVEL`` writes the same count):

.. list-table::
   :header-rows: 1

   * - Kind (all RVT but the buffer)
     - ``rmc_lane``
     - ``rmc_estimator``
     - ``rmc_top``
   * - ``SDFHx1`` scan flop
     - 12
     - 8
     - 18
   * - ``INVx1``
     - 24
     - 16
     - 36
   * - ``NAND2x1``, ``NOR2x1``, ``NAND3x1``, ``NOR3x1``, each
     - 12
     - 8
     - 18
   * - ``AOI22x1``, ``OAI22x1``, each
     - 12
     - 8
     - 18
   * - ``AND2x2``, ``OR2x2``, ``XOR2x1``, each
     - 12
     - 8
     - 18
   * - ``BUFx4`` (LVT)
     - 12
     - 8
     - 18
   * - ``TIELOx1``
     - 12
     - 8
     - 18
   * - Cells, all kinds
     - 168
     - 112
     - 252
   * - Area (um2)
     - 20.8
     - 13.9
     - 31.2
   * - Function cells beside them (placed cells less spares)
     - 21,535
     - 32,778
     - 11,759

The spares are 0.77% of the lane's placed cells and 0.07 points of its utilization. The four
lanes, the estimator and the top carry 1,036 spare cells of 131,713.

Places
------

The anchors come from the placed design by query. In the lane, three clusters sit by each of
the input stage and detector (``u_input.*``), the row builder (``u_rows.*``) and the output
engine (``u_output.*`` without the convolver), and three are spread. In the estimator, two
each sit by the intake, the solver's control and the kernel output, and two are spread. At
the top, four sit by the configuration registers, four by the sequencer (one by each lane's
``cfg_enable`` pin, since the sequencer's registers spread along the west channel), two by
the status word, four by the stations, and four are spread, one of them in the east channel.
No cluster lies in the keep-out, within 6 um of a macro's edge in a partition (1.5 um of a
partition's edge at the top, whose channels are 9 to 10 um wide), within 15 um of a
partition's corner, or by the die's edge (``make targets-final`` passes every level's keep-out
check).

.. image:: rmc_lane_spares.png
   :width: 600
   :alt: The lane's macros outlined and its twelve spare clusters marked

.. image:: rmc_estimator_spares.png
   :width: 400
   :alt: The estimator's register files outlined and its eight spare clusters marked

.. image:: rmc_top_spares.png
   :width: 300
   :alt: The top's partitions outlined and its eighteen spare clusters marked in the channels and the band

Trials
------

* ``lane-t1`` (first placement, anchors sorted along x): ``make targets-final-rmc_lane``
  passed at 52.0% utilization, and a whole sign-off run of it (``lane-s1``) ended SIGNOFF PASS
  at +9.3 ps of setup and +4.7 ps of hold, 39.0 ps of port skew, 39.49 mW and 0.26% of drop.
  The equivalence, structure and rtl checks took the spare flops without an entry: no check
  of the command reported the spares, so no configuration lists them.
* ``top-t1`` on that lane: the first top set (three clusters by the configuration) found no
  place at all (``set config finds 0 cells``), because a 6 um clearance from the partitions
  leaves nothing of a 9 um channel; the top keeps 1.5 um. On the next placement the
  revision's stage took flops up to 250 um from the configuration and left one short on M6
  over lane 1 (``metal-t1``, run record ``metal-1.3``), so the top got four clusters by the
  configuration and four by the sequencer, anchored along the axis in which a set spreads.
* ``lane-t2``, ``top-t2``: that placement, before the lane's skew fix (run record
  ``skew-1.3``); the revision's stage routed clean on it (``metal-t2``).

What was not done
-----------------

The spare flops' D pins are tied low, so their chains shift a constant through them in
capture; the scan shift simulation shifts through them like any flop. No spare was checked
for a drive that a longer fix would need beyond the one ``BUFx4`` a cluster.
