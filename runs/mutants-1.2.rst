Function checks of release 1.2
==============================

Runs of the command's function checks alone, each in a folder of its own.

* ``function-1``: ``make signoff-function`` on the RTL with the SRAM gates. All checks passed;
  the top's survivors were 29 and 30 (28 of 30). Its report was overwritten by the next run,
  so the control figure is not kept.
* ``function-2``: the same after the sequencer's gates. Mutants 28 of 30 and 20 of 20, lines
  98.8%, branches 97.0%; survivors 29 and 30 (*Verification*).
* ``lane-m1``: ``--only bench,mutants,coverage`` on the lane with its row-link bench: 28 of 30
  and 19 of 20, survivors 6, 22 and 92 (control); lines 99.5%, branches 99.3%.
* ``lane-eco-m1``: the same on the ECO lane: 29 of 30 and 19 of 20, survivors 6 and 91.
* ``top-eco-m1``: ``--only bench,mutants,coverage`` on the ECO top: 28 of 30 and 20 of 20,
  survivors 29 and 30.

The release run ``signoff-c6`` gave the same figures at every level.
