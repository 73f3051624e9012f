Estimator with a denser grid over its register files (rejected)
===============================================================

A trial in a scratch tree, to see whether the drop of ``est-r3`` at the register files
came from the few M5 straps over them. A macro grid put M5 straps 1.08 um apart over both
register files, connected to their M4 bars and to M6. Fed at the same 77 points, the drop
rose from 1.49% to 1.62% (11.4 mV at ``u_store_re.u_macro``), so the trial was dropped and
the feed points were made denser instead (``est-r3``).
