Top's clocks and IR checks alone on top-r21
===========================================

The rebuilt top was judged by the command's clocks and timing groups alone, and then by its
IR check alone, before any whole run.

::

    pass port_skew/func/SS/clk 0.03453 ns (at most 0.04705), u_status.out_bin[56]$_DFF_P_/CLK at 0.5188, mean 0.5534; 0 of 549 port registers over
    pass drop/VDD 0.38486 % (at most 1.5), 2.69 mV at clkbuf_8_6__f_clk (356.292, 275.67)
    pass drop/VSS 0.40586 % (at most 1.5), 2.84 mV at _08980_ (356.319, 275.4)

Both pending rows failed as empty ("nothing fails under the pending row"), and they were
taken off. The IR figure was wrong evidence: a run of the ir check alone has no drop at the
partitions, so it leaves their current out, and the whole run ``signoff-c1`` failed on it.
