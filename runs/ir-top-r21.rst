Where the top's sign-off IR run puts its drop
=============================================

The top's sign-off IR run of layout ``top-r21`` (run ``signoff-c3``) reads 61.6 mV (8.80%)
on VDD and 62.8 mV (8.97%) on VSS, each at a lane's node, against 1.5% for the top and 2.5%
for the whole supply path. The run's own output holds the current of every resistor of the
grid (``ir/VDD.current.csv``, ``ir/VSS.current.csv``) and the voltage at each instance
(``ir/VDD.voltage.csv``). Both were read with ``scripts/ir_split.py`` (``make ir-split``).

How the run loads a partition
-----------------------------

A partition's instance has one voltage in the run, at the centre of one of its M6 supply
pins (``u_lane0`` at 185.019, 423.177 um). Each of its 17 M6 pins of a rail has a node at
the partition's centre x, and these 34 pin segments, from the centre to the nearest M7
landing on either side (175.752 and 199.752 um in a lane), carry the partition's whole
current, 93.1 mA for a lane (65.2 mW) and 24.6 mA for the estimator. No other point of the
partition draws current. The lane's own sign-off run spreads the same current over its
cells and SRAMs, fed at all 238 landing points of the top's M7 straps.

The split
---------

Voltages follow from the run's currents with the sign-off resistances (M6 0.38 and M7
0.401 ohm a square, 8.2 ohm a V6 cut, six cuts a landing, 0.288 um pins, 0.544 um straps).
Along every M7 segment between two landings the split's voltages differ by the segment's own
I * R to within 0.02 mV, so the resistances are those of the run. Each landing beside a
centre gives one path from the supply to the node, so the parts are given as ranges over
those landings.

::

    net  instance     node   top metal to M7     landing cuts        partition's M6 pins
    VDD  u_lane0       61.6    7.6 to  27.6    1.8 to   5.0   31.4 to  49.9
    VDD  u_lane1       60.0    3.5 to  22.7    2.1 to   5.4   34.4 to  51.1
    VDD  u_lane2       58.7    4.6 to  22.2    2.1 to   5.1   33.6 to  49.3
    VDD  u_lane3       58.7    2.8 to  22.3    2.1 to   5.3   33.5 to  50.6
    VDD  u_estimator   12.7    1.0 to  10.6    0.5 to   3.1    1.4 to  10.7
    VSS  u_lane0       62.5    7.2 to  24.5    2.2 to   4.8   35.2 to  51.6
    VSS  u_lane1       62.1    7.8 to  22.9    2.2 to   4.7   36.3 to  50.4
    VSS  u_lane2       61.8    5.9 to  24.3    2.1 to   4.9   34.8 to  52.0
    VSS  u_lane3       62.8    6.7 to  25.5    2.1 to   4.9   34.6 to  52.3
    VSS  u_estimator   12.0    0.2 to  11.4    0.3 to   4.1    0.4 to  10.9

Between 31 and 52 mV of a lane's drop, 4.5% to 7.5% of the supply, lies on the lane's own
M6 pins, from the two landings beside its centre to the centre, where 2 to 4 mA a pin run
9 to 15 um of 0.288 um metal. That part exists only because the run feeds the lane at its
centre.

The top's metal and the landing cuts carry up to 27.6 mV and 5.4 mV at those landings. They
too are loaded as no layout loads them: the two M7 straps beside the centre take the whole
93.1 mA of a lane, where the lane's own run draws it through all 15 straps that cross it,
and each of those landings passes 1.6 to 3.9 mA, about seven times the 0.37 mA that an equal
share of the lane's 238 landings gives.

The top's grid under the partitions' own load
---------------------------------------------

``make top-ir`` solves the top's M7 to M9 grid from the bumps down to every M6 landing, its
cuts included, with each partition's sign-off power spread over its landings and the top's
own cells' power over the M7 to M8 crossings. With signoff-c3's powers:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top at its landings
     - Partition's own (its run)
     - Sum (limit 2.5%)
   * - VDD
     - ``u_lane0``, worst lane
     - 1.289%
     - 0.482% (``lane-r13``)
     - 1.771%
   * - VDD
     - ``u_estimator``
     - 0.406%
     - 0.595% (``est-r3``)
     - 1.001%
   * - VSS
     - ``u_lane0``, worst lane
     - 0.933%
     - 0.483%
     - 1.415%
   * - VSS
     - ``u_estimator``
     - 0.577%
     - 0.600%
     - 1.177%

The top's own part stays within its 1.5% at every partition. Fed with the sign-off run's own
landing currents (``--run-currents``), the same solve reads 44.2 mV at the landing
(175.752, 466.377) of ``u_lane0``, where the run itself has 30.2 mV (27.6 in the metal and
2.6 in the cut), so the project's solve reads high, not low, for a given load.

Decision
--------

The drop sits on the partition's own pin metal because of where the run places a block's
current, and the top's metal and cuts carry more than their share only under that same
placement. No change of the top's grid can bring the reading within 2.5% while a lane's
93 mA enters at its pin centres: an M7 strap over the centre would carry the whole current
along 10 um or more of 0.544 um metal instead. The ``rmc_top:ir`` row stays, with its
reason rewritten to this evidence, and ``make top-ir`` stands in for the check.

Not done: the split does not say how the run joins the 34 pin centres to the instance's one
node, since the current file lists no resistor between them; the reading of one node a
partition rests on the voltage file and on the 34 segments carrying exactly the
partition's current.
