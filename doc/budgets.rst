Port budgets
============

The lanes and the estimator are hardened on their own and timed at the top through
their views, so each partition port carries a budget in the partition's constraints.
Every partition port is driven by a register or captured by one (the clock aside), so
each crossing of the top is a register-to-register path. That path is split into a
share for each partition and a share for the top.

Functional mode
---------------

The clock period is 941 ps. Setup uncertainty takes 28 ps, which leaves 913 ps for a
register-to-register path at the slow corner, with the 5% derates already in the
delays. Each partition keeps 30% of it (274 ps) between a port register and its pin,
and the top keeps the other 70% (639 ps). A partition therefore sees
941 - 28 - 274 = 639 ps of external delay on every port, counted from the mean clock
arrival at its registers, so that the budget follows the partition's clock tree once it
is built.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - input delay (ps)
     - output delay (ps)
   * - ``rmc_lane``
     - all but ``clk``
     - 639
     - 639
   * - ``rmc_estimator``
     - all but ``clk``
     - 639
     - 639

The partition's 274 ps covers a clock-to-output of about 50 ps (``DFFHQNx1`` at SS),
a buffer and up to 30 um of wire between the port register and its pin, with room for
the register's distance from the mean clock arrival. Pins are placed next to the logic
that owns them (row pins beside the row queue, kernel pins beside the taps), so this
share is not spent on wire inside the block.

The top's 639 ps covers its station register's setup and one route across a lane strip
on M7, which takes about 365 ps (40% of 913) and is the longest route that the plan
allows between two registers. Two partitions never meet without a top register between
them, so the shares add up on every path. No buffer can stand over a lane, so the routes
that cross one (the outer lanes' kernels, and the estimator's rows from the outer lanes'
stations) are kept whole by the flow. Unbuffered on M7 they take under 100 ps, and with
the flow free to buffer them, their buffers filled the side channels and global routing
of the top overflowed.

On the hold side, every input has a minimum delay of 0, and every output must hold for
50 ps after the mean clock arrival (a minimum output delay of -50 ps). The top's
registers beside a partition are clocked level with the partition's own, so a partition's
register that drove its pin straight would leave the top to add the hold buffers in its
narrow channels. The 50 ps are bought inside the partition instead, where there is room.
Flat timing on the extracted top judges the real margin.

Crossings
---------

Each row below is one clock edge, with the partition's and the top's share.

.. list-table::
   :header-rows: 1

   * - link
     - path
     - partition (ps)
     - top (ps)
   * - row data
     - lane register to the row station
     - 274
     - 639
   * - row data
     - row station to the estimator's register
     - 274
     - 639
   * - row ready
     - estimator register to the row station
     - 274
     - 639
   * - row ready
     - row station to the lane's register
     - 274
     - 639
   * - kernel, hop 1
     - estimator output register to the station beside the estimator
     - 274
     - 639
   * - kernel, hop 2
     - station beside the estimator to the station beside each lane
     - none
     - 913
   * - kernel, hop 3
     - station beside the lane to the lane's tap register
     - 274
     - 639
   * - configuration
     - top configuration register to the lane's or estimator's register
     - 274
     - 639

The kernel thus reaches the tap registers of all four lanes on the third edge after it
leaves the estimator's output register.

Top ports
---------

The specification's port delays hold at the top: 425 ps on inputs and 470 ps on outputs,
from the mean clock arrival, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. Where
a top input feeds a lane input pin straight, the top has 913 - 425 - 274 = 214 ps from
the die edge to the lane pin. Where a lane output pin feeds a top output straight, the
top has 913 - 470 - 274 = 169 ps. The lanes' stream pins lie on their west and east
edges, 10 um from the die edge, so both fit with a buffer.

Scan ports
----------

The scan ports are timed in functional mode too, because the first and last flop of a
chain are functional registers. A partition's scan pins lie on its edge away from the
band, while ``scan_in`` enters on the north edge of the die and ``scan_out`` leaves on the
south edge. Lane 0's scan outputs are therefore about 470 um from their ports, as are
lane 3's scan inputs, and the other chains lie one to four strips from their ports. Buffered wire at
the top took about 1.1 ps a micron (run ``top-r2``), so these routes need over 500 ps,
against the 214 ps and 169 ps above.

Every partition chain gets one top register at each end:

.. list-table::
   :header-rows: 1

   * - hop
     - top (ps)
   * - ``scan_in`` to the input register
     - 913 - 425 = 488
   * - input register to the partition's ``scan_in`` pin
     - 639
   * - partition's ``scan_out`` pin to the output register
     - 639
   * - output register to ``scan_out``
     - 913 - 470 = 443

The longest chain route then has 1,082 ps for about 480 um. The registers add one shift
cycle at each end of the 62 partition chains and none to the top's own 12, and they stay
out of the top's own chains.

The registers went in with the chains (run ``top-r7``). Before the partitions were
stitched, their scan outputs were constants with no timing arc in the views, so a
register behind one had no arrival and failed the check for unconstrained endpoints
(run ``top-r4``).

Estimates before placement
--------------------------

Synthesis charges a port path with the clock tree, skew and margins that it expects,
176 ps at a lane output on top of the budget. The lane's output ports can therefore show
a few picoseconds short there. Placement times them with ideal clocks, which is what the
budget gives once it counts from the mean arrival of the built tree, and leaves the
worst lane output 109 ps (run ``lane-r2``). The budget stands.

Shift mode
----------

The clock period is 10 ns. Every port of every level, the top included, gets 4.0 ns of
external delay both ways, which leaves 5.97 ns inside after uncertainty.
