Top with the estimator's own M7 straps
======================================

The estimator's macro grid at the top now carries M7 straps 12 um apart (``est-r3``). The
feed-point script took straps cut short of the estimator at first, and now requires a strap
to span the landing point. Sign-off's slack group on this layout failed on hold.

::

    fail hold/func/SS: -0.019195 ns (at least 0), scan_in[52] to chain_in[52]$_DFF_P_/D;
    12 of 9016 endpoints miss

Sign-off chose ``u_row_station1.lower_slots[94]`` (480 ps at SS) as the reference of the
port budgets and the flow ``chain_out_q[46]``, about 60 ps later, so the flow had held these
inputs with its 10 ps margin against the wrong edge.
