Stopped run signoff-q9
======================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 7ad66ec, with the row-link bench.
The lane, the estimator and the ECO lane ended SIGNOFF PASS (the lane 28 of 30 and 19 of 20),
the top OPEN on its IR item, and every project check passed but ``flat-timing``. Flat timing
read 22.9 ps of hold missed at SS and 9.4 ps at FF at the top's input ports (``scan_in`` into
``chain_in``, the sequencer's port registers), where the top's sign-off read +1.1 ps. It took
the port budgets' reference register from the router's routed constraints,
``u_status.select_started_q[3]``, while sign-off takes ``u_row_station2.upper_slots[0]`` at FF
and ``chain_out_q[51]`` at SS. Flat sessions now find sign-off's register first; on the same
layouts flat timing then read +33.7 ps and +1.1 ps in func and passed in shift. The run was
stopped in the ECO top's run.
