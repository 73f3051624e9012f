Stopped run signoff-q8
======================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 6529f15, the first attempt at
release 1.2. The layouts equal ``lane-r14``, ``est-r5`` and ``top-r24``. The lane and the
estimator ended SIGNOFF PASS, but the lane's mutation check caught 18 of 20 control faults
against 19 in release 1.1: the new RTL moved the draw to mutant 109, an end of symbol that
finds the row queue full and is lost, which no top port shows. The run was stopped in the
top's run, and the lane's row-link bench was written (*Verification*). The estimator caught
28 of 30 and 20 of 20.
