Revised lane: widened blocker mask
==================================

The revised lane widens the blocker mask by one bin on each side of every
flagged bin. The row builder and the convolution both use the widened mask,
so the bins right beside a blocker are neither observed nor corrected, and
their own values enter the rows and the correction as blocker values. The
change is made in ``rmc_lane`` only, and all four lane instances use the
revised lane.

Everything in *Reciprocal-mixing canceller: specification* holds for the
revised lane except its sections Blocker detector and mask, Observation rows
(row order and the circular wrap) and Lane output (which bins are corrected),
which this note replaces, and the figures of its section Deadlines and
latency, which are given again below. The following do not change:

* the detector's flag, ``i*i + q*q > threshold`` with the symbol's committed
  threshold;
* the row and kernel formats, the slot order and the end-of-symbol record;
* the row cap of 64, the row queue and ``rows_dropped``;
* tags, ports, the configuration registers and the status word;
* the estimator and the top, which are not touched.

Mask
----

All bin indices are modulo 4,096, so bin 4095 neighbours bin 0.

* ``F(n)`` is true when bin n is flagged.
* ``W(n) = F(n-1) or F(n) or F(n+1)`` is the widened mask.

For a bin k that is not in W:

* ``left(k)`` is true when one of ``W(k-3)``, ``W(k-2)``, ``W(k-1)`` is true;
* ``right(k)`` is true when one of ``W(k+1)``, ``W(k+2)``, ``W(k+3)`` is
  true;
* k is an *edge bin* when exactly one of ``left(k)`` and ``right(k)`` is
  true, and a *gap bin* when both are.

Bins in W, gap bins and bins with no neighbour in W pass unchanged.

Blocker values. ``b(n)`` is bin n's ``(i, q)`` sign-extended to 16 bits when
``W(n)`` is true, and zero otherwise. Note that an unflagged bin beside a
flagged one is in W, so its own value is a blocker value. A gap bin is never
next to a flagged bin, because both neighbours of a flagged bin are in W.

Observation rows
----------------

Every edge bin k whose type is null (2) or pilot (1) gives one row, with the
slot layout of the frozen lane: slot 0 holds the residual r(k), and slot
1 + j holds ``b(k - m)`` with ``m = j - 3``. Slot 4 holds b(k), which is
always zero because an edge bin is outside W.

Row order and the circular wrap. The row of bin k needs the values of bins up
to k+3 and the mask up to ``W(k+3)``, so the flags up to bin k+4. The row of
bin k is therefore built once bin k+4 is in, in the order k = 4, 5, ...,
4091 while the symbol arrives. ``W(0)`` needs ``F(4095)``, so the rows of
bins 0 to 3 and those of bins 4092 to 4095 wait for the last bin, and are
built after it in the order 4092, 4093, 4094, 4095, 0, 1, 2, 3. The frozen
lane built rows 3 to 4092 in the stream and six rows after it.

For the eight rows built after the last bin, the lane must keep these items
of the symbol's first bins until its last row:

.. list-table::
   :header-rows: 1

   * - Item
     - Bins
     - Used as
   * - value ``(i, q)``
     - 0 to 6
     - blocker values of rows 0 to 3 and 4092 to 4095
   * - type and expected pilot
     - 0 to 3
     - residuals of rows 0 to 3
   * - flag F
     - 0 to 7
     - ``W(4095)`` to ``W(6)``

Bins 4088 to 4095 are still in the row window when bin 4095 arrives. Note
that the mask bit of bin 0 is not known until ``F(4095)`` arrives, so bin 0
must be kept in a form that gives either its blocker value or its residual.
A lane that loads its first window from the kept bins, as the frozen lane
does, also keeps the types and pilots of bins 4 to 6, which are the centres
of rows 4 to 6.

Row cap. At most 64 rows a symbol are queued, the first 64 in the row order
above, so the eight rows built after the last bin are the first to be dropped.
A row beyond the cap, or one that finds the queue full, is dropped and
counted in ``rows_dropped`` as before.

End of symbol. The end-of-symbol transfer follows the symbol's last row, that
is the row of bin 3.

A symbol cut short. A symbol cut short after bins 0 to c-1 gives the rows of
bins 4 to c-5 only. Rows that wait for bin 4095 are never built, and the kept
bins are discarded with the symbol.

Lane output
-----------

Every edge bin k, by W, is corrected as in the frozen lane::

    acc = sum over j of tap[j] * b(k + 3 - j)          # b by W, exact complex sum
    out.i = sat(i - ((acc.re + 2^13) >> 14), 15)
    out.q = sat(q - ((acc.im + 2^13) >> 14), 15)

Every other bin leaves unchanged, and the type field is never changed. The
flags are computed again from the stored bins with the symbol's committed
threshold, and W from those flags.

The output of bin k needs the values of bins k-3 to k+3 and the flags of bins
k-4 to k+4, so the window wraps one bin further than in the frozen lane:

* bins 0 to 3 see the flags of bins 4092 to 4095, and bins 0 to 2 see the
  values of bins 4093 to 4095;
* bins 4092 to 4095 see the flags of bins 0 to 3, and bins 4093 to 4095 see
  the values of bins 0 to 2.

Read in bin order, the output window therefore runs from bin 4092 round to
bin 3, 4,104 bins a symbol against 4,102 in the frozen lane. The bin rate,
one bin every ``ceil(7 / CONV_UNITS)`` cycles, does not change.

Rows and gaps
-------------

A blocker's flagged run of w bins becomes a mask run of w + 2 bins. An
isolated blocker still has six edge bins, three on each side, now at
distances 2 to 4 from its flagged bins instead of 1 to 3, and so at most six
rows. Which of them give rows depends on the types there. With pilots on
every other bin, a side holds one or two pilots in either lane, but on the
other parity.

Two blockers with u unflagged bins between them leave a gap in the mask of
u - 2 bins, against u bins in the frozen lane:

.. list-table::
   :header-rows: 1

   * - u
     - Frozen lane, between the blockers
     - Revised lane, between the blockers
   * - 1
     - 1 gap bin
     - 1 mask bin, so the masks merge
   * - 2
     - 2 gap bins
     - 2 mask bins, so the masks touch
   * - 3
     - 3 gap bins
     - 2 mask bins, 1 gap bin
   * - 4
     - 2 gap bins, 2 edge bins
     - 2 mask bins, 2 gap bins
   * - 5
     - 1 gap bin, 4 edge bins
     - 2 mask bins, 3 gap bins
   * - 6
     - 6 edge bins
     - 2 mask bins, 2 gap bins, 2 edge bins
   * - 7
     - 6 edge bins, 1 bin with no neighbour
     - 2 mask bins, 1 gap bin, 4 edge bins
   * - 8 or more
     - 6 edge bins, u - 6 with no neighbour
     - 2 mask bins, 6 edge bins, u - 8 with no neighbour

Two blockers therefore give no rows between them up to u = 5 (3 in the frozen
lane), and are as far apart as two isolated blockers from u = 8 (6 in the
frozen lane).

Latency
-------

The figures below are derived from the rule and the frozen lane's budget in
*Reciprocal-mixing canceller: specification*, section Deadlines and latency.

* Row building ends three cycles later: one cycle because the row of bin k
  waits for bin k+4, and two for the two extra rows after the last bin. The
  last rows then take about 28 cycles after the last input bin instead of
  about 25.
* The output reads two more bins before bin 0 can leave, which adds two bin
  intervals (6 cycles at ``CONV_UNITS`` = 3, 14 at 1) to the lane's read and
  multiply pipeline.
* Passes, solve and broadcast do not change, because the row cap does not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane, cycles
     - Revised lane, cycles
     - Limit, cycles
   * - first corrected bin, worst case for healthy antennas
     - about 3,100
     - about 3,110
     - 7,000
   * - first output bin, by the lane deadline
     - 6,400 plus about 35
     - 6,400 plus about 41
     - 7,000
   * - symbol drain at ``CONV_UNITS`` = 3
     - about 15,400
     - about 15,410
     - 37,946
   * - symbol drain at ``CONV_UNITS`` = 1
     - about 31,800
     - about 31,820
     - 37,946
   * - output engine busy a symbol at ``CONV_UNITS`` = 3
     - 12,306
     - 12,312
     - 37,946
   * - rows built after the last input bin
     - 6
     - 8
     -
   * - rows built while the symbol arrives
     - 4,090 candidates (bins 3 to 4092)
     - 4,088 candidates (bins 4 to 4091)
     -

The ``workload`` run of the testbench at ``CONV_UNITS`` = 3 agrees with the
nine cycles derived above. On the frozen lane (``tests/run_bench.sh
workload``) it gave a first bin latency of 809 cycles and a symbol drain of
13,094. On the revised lane (``make eco-bench``, with the RTL patch of this
revision) it gave 818 and 13,103.

Verification
------------

The reference model and the case generator take the widening as an option
(``--mask-widen``, 0 or 1). With 0 they give the frozen design's cases bit
for bit, and with 1 the revised lane's twelve runs. The cases that each run
adds for the revised lane are listed in *Testbench cases*, section Widened
mask, which the ECO's model patch adds to that note.
