Top asking 60 ps more hold of its inputs
========================================

With -60 ps in layout mode, sign-off's slack group passed in both modes, and global
routing came out with 157, 180 and 127 gcell edges over on M2, M4 and M6. The whole run
that followed passed every check that it reached but its IR run (18.5% at ``u_lane3``),
and was stopped during DRC once the project's solve of the top's grid, on the mesh of ``top-r15`` to ``top-r18``, had
read 4.7% (VDD) and 6.1% (VSS), so that the mesh could be mended (``top-r19``).
