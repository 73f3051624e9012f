Top with the nets over the inner lanes kept whole
=================================================

The row stations were held beside their own lanes, the nets that cross an inner lane were
set dont-touch until the tree, and the top's chains were stitched channel by channel.
Released at the tree, those nets were rebuffered through the west channel again, and the
tree came out with 193.7 ps of skew. Global routing stopped at 237% near (10.3, 158.5) um.
The router's noise cures were then found to buffer every net over a hardened block
(``RSZ-9972``, 851 long wires), and were turned off in ``top-r12``.
