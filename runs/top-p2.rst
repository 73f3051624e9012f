The top's hold margin after routing
===================================

With the status output registers clocked later, the lanes' outputs into them came 0.74 ps
short in flat timing at FF, where the top's hold repair kept 1 ps on the lanes' views. With
``ROUTE_HOLD_MARGIN`` at 5 ps the top was built again (559 hold buffers at FF):

* ``make flat-timing``: func setup +31.1 ps at SS, hold +3.0 ps at FF, shift passes.
* ``signoff run --only clocks,slack,power``: all pass, port skew 31.8 ps, setup +153.0 ps,
  hold +4.7 ps.

This layout (commit a5622e0) is the one signed off in the second pass of ``signoff-f1``.
