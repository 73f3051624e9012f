Revised lane: widened blocker mask
==================================

The revised lane widens the blocker mask by one bin on each side of every
flagged bin. The row builder and the convolution both use the widened mask,
so the bins right beside a blocker are neither observed nor corrected, and
their own values enter the rows and the correction as blocker values. The
change is made in ``rmc_lane`` only, and all four lane instances use the
revised lane.

Only these rules of *Reciprocal-mixing canceller: specification* change for
the revised lane, and this note gives them again below:

* the mask and the edge and gap bins (its section Blocker detector and
  mask);
* the row order, the circular wrap and the kept bins (its section
  Observation rows);
* the set of corrected bins and the output window (its section Lane
  output);
* the first-bin and drain figures (its section Deadlines and latency).

Every other rule and figure of that specification holds unchanged for the
revised lane. Among them are the detector's flag, ``i*i + q*q > threshold``
with the symbol's committed threshold, the row and kernel formats, the slot
order, the end-of-symbol record, the row cap of 64, the row queue and
``rows_dropped``, the tags, ports, configuration registers and status word,
the kernel acceptance for each buffer half, the condition for starting a
half's output, ``out_uncorrected``, the skew window of 64 cycles, the
estimator's close deadline of 1,024 cycles, the lane deadline of 6,400
cycles and the minimum reset length of 16 cycles. The estimator and the top
are not touched.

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

The row of bin 4091 is built with the last bin, as the row of bin 4092 was in
the frozen lane. The eight rows after it are built in the eight following
cycles, one a cycle, without a stall. For them the lane keeps these items of
the symbol's first bins:

.. list-table::
   :header-rows: 1

   * - Item
     - Bins
     - Used as
   * - value ``(i, q)`` and residual, type (null or pilot) and flag
     - 0
     - blocker value of rows 4093 to 4095 and 1 to 3, or residual of row 0
   * - one word, the blocker value when the bin is in W and the residual
       otherwise, with its mask bit W and type (null or pilot)
     - 1 to 6
     - blocker values of rows 4094, 4095 and 0 to 3, residuals of rows 1
       to 3, and the first row window, whose centres are bins 4 to 6
   * - flag F
     - 1 and 4095
     - ``W(0)``, with the flag of bin 0

The mask bit of bin 0 is not known until ``F(4095)`` arrives, so bin 0 is
kept with both its value and its residual. The mask bits of bins 1 to 6 need
the flags of bins 0 to 7 and are formed as those bins arrive. Bins 4088 to
4095 are still in the row window when the last bin has arrived, and the
mask bit of bin 4095 takes the kept flag of bin 0.

Row cap. A row is queued when fewer than 64 rows of its symbol are queued,
the queue has a free entry and no end-of-symbol transfer is waiting. Any
other row is dropped and counted in ``rows_dropped``. The cap counts queued
rows, so a row dropped for a full queue does not use up one of the 64, and a
later row of the symbol can still be queued. While the queue has room, the
queued rows are the first 64 in the row order above, so the eight rows built
after the last bin are the first to be dropped by the cap.

End of symbol. The end-of-symbol transfer of a complete symbol is queued in
the cycle of the last position of the row order, that of bin 3, whether bin
3 gives a row or not. When the row of bin 3 is queued, the end goes in the
same queue entry. An end that finds the queue full waits in a register of its
own and takes the first free entry, and rows that come while it waits are
dropped and counted. A second end that comes while one is waiting is lost.
These rules for a full queue are those of the frozen lane.

A start right after the last bin. The next symbol may start in the cycle
after bin 4095. One set of kept items serves both symbols, because the eight
rows are built without a stall. The items of bin j are read for them no later
than the cycle in which the next symbol's bin j is kept, which is when that
symbol's bin j + 1 arrives, and the write takes effect only after that
cycle. The queue then holds the symbol's rows, its end, and the next symbol's
rows, in that order. The next symbol's first row, that of bin 4, comes at the
earliest in the cycle after the end, so the two never meet and no row is
dropped for it.

A symbol cut short. A symbol cut short after bins 0 to c-1 gives the rows of
bins 4 to c-5 only, and none when c is 8 or less. The row of bin c-5 is built
with bin c-1. The end with ``cut_short`` reaches the queue several cycles
after the new start, behind that row, so every row from 4 to c-5 is queued or
counted before the end, also when the start comes in the cycle after bin
c-1. Rows that wait for bin 4095 are never built, and the kept items are
discarded with the symbol. A symbol dropped at its start has no rows, and its
end is queued at its start as in the frozen lane. Its end is queued after any
rows and end of the symbol before it.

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
every other bin, a side that held one pilot now holds two, and the reverse.

Two blockers with u unflagged bins between them leave a gap in the mask of
u - 2 bins for u of 2 or more, against u bins in the frozen lane. For u = 1
the masks merge:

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

The figures below are derived from the revised lane's pipeline and the
frozen lane's budget in *Reciprocal-mixing canceller: specification*,
section Deadlines and latency. They change in three places:

* Row building ends two cycles later. The row of bin 4091 is built with the
  last bin, as the row of bin 4092 was, and eight rows follow it instead of
  six. The last row and the end then come about 27 cycles after the last
  input bin instead of about 25.
* The output reads two more bins before bin 0 can leave, bins 4092 to 4
  instead of 4093 to 3, which adds two bin intervals (6 cycles at
  ``CONV_UNITS`` = 3, 14 at 1).
* The convolution window moves one cycle after each read, because a bin's
  mask bit needs the flag of the bin after it, which is registered with
  that read. This adds one cycle.

The lane's read and multiply pipeline is therefore about 42 cycles at
``CONV_UNITS`` = 3 instead of about 35, and about 78 at 1 instead of about
63. The first bin leaves 9 cycles later at ``CONV_UNITS`` = 3 and 17 later at
1. Passes, solve and broadcast do not change, because the row cap does not.

The worst case for healthy antennas adds up the last rows, 2,240 cycles for
64 passes, 745 for normalization, factor and substitution, 3 for the
broadcast, the read and multiply pipeline, and up to 64 cycles of start skew
inside a tag, by which a lane's last bin can precede the last of its tag. The
worst case through the lane deadline is 6,400 cycles plus the read and
multiply pipeline. A drain is the first-bin figure plus 4,095 bin
intervals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane, cycles
     - Revised lane, cycles
     - Limit, cycles
   * - first corrected bin, worst case for healthy antennas
     - about 3,110
     - about 3,120
     - 7,000
   * - first output bin through the lane deadline, ``CONV_UNITS`` = 3
     - about 6,435
     - about 6,442
     - 7,000
   * - first output bin through the lane deadline, ``CONV_UNITS`` = 1
     - about 6,463
     - about 6,478
     - 7,000
   * - symbol drain for healthy antennas, ``CONV_UNITS`` = 3
     - about 15,400
     - about 15,410
     - 37,946
   * - symbol drain for healthy antennas, ``CONV_UNITS`` = 1
     - about 31,810
     - about 31,820
     - 37,946
   * - symbol drain through the lane deadline, ``CONV_UNITS`` = 3
     - about 18,720
     - about 18,730
     - 37,946
   * - symbol drain through the lane deadline, ``CONV_UNITS`` = 1
     - about 35,130
     - about 35,140
     - 37,946
   * - output engine busy a symbol at ``CONV_UNITS`` = 3, from its start to
       its last read of the buffer (the feed's bins times the bin interval)
     - 12,306
     - 12,312
     -
   * - first bins of two symbols of one lane at ``CONV_UNITS`` = 3, the
       second waiting only for the output engine (the above, the read and
       multiply drain and one cycle to the next start)
     - 12,316
     - 12,323
     -
   * - rows built after the last input bin
     - 6
     - 8
     -
   * - rows built while the symbol arrives
     - 4,090 candidates (bins 3 to 4092)
     - 4,088 candidates (bins 4 to 4091)
     -

The exact first-bin timing of *Reciprocal-mixing canceller: specification*,
section Deadlines and latency, changes in two of its steps. The close comes 19
cycles after the last input bin of the tag's latest antenna instead of 17,
and the first bin reaches ``out<n>`` 12 + 9 x ``BIN_INTERVAL`` cycles after
the taps are written instead of 11 + 7 x ``BIN_INTERVAL``. The solve and the
broadcast do not change, so the first bin leaves exactly 806 cycles after the
latest antenna's last bin at ``CONV_UNITS`` = 3.

The drain through the lane deadline at ``CONV_UNITS`` = 1 is the tightest
figure, about 2,800 cycles under its limit. *Reciprocal-mixing canceller:
specification* gives about 3,100 for the first corrected bin, which leaves
out the start skew.

The ``workload`` run of the testbench at ``CONV_UNITS`` = 3 measures the
first-bin latency and the drain at the block's outputs. On the frozen lane
(``tests/run_bench.sh workload``) it gave 809 and 13,094 cycles, and on the
revised lane (``make eco-bench``, with the RTL patch of this revision) 818
and 13,103. The difference of 9 cycles is the 2 + 6 + 1 derived above, and
the drain moves by the same amount because the bin rate does not change. The
testbench prints these figures for ``workload`` only, and the block is
built with ``CONV_UNITS`` = 3, so the figures through the lane deadline and
those at ``CONV_UNITS`` = 1 are derived and not measured by a run.

Verification
------------

The reference model and the case generator take the widening as an option
(``--mask-widen``, 0 or 1). With 0 they give the frozen design's cases bit
for bit, and with 1 the revised lane's twelve runs. The cases that each run
adds for the revised lane are listed in *Testbench cases*, section Widened
mask, which the ECO's model patch adds to that note.
