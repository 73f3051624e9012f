Reciprocal-mixing canceller: specification
==========================================

The canceller sits between the four receive FFTs of a 4T4R small-cell
receiver and the equalizer. A strong blocker mixes with the shared LO's phase
noise and leaks into the bins beside it. For every symbol the block estimates a 7-tap
leakage kernel by regularized least squares over the null and pilot bins of
all four antennas, then subtract the blocker convolved with that kernel from
each antenna's bins.

This note defines the function bit for bit, so that the reference model
(``model/rmc_model.py``) and the RTL can be compared word for word. The ports
and the outcome of every conflict on a shared resource are in the interface
note (*Interface*). Floorplan and clocking are in *Floorplan and clocking*.

Overview
--------

The block has one clock, ``clk``, at 1.0625 GHz (941 ps), and one
synchronous active-low reset, ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``rmc_top``
     - 1
     - configuration decoder and registers, symbol sequencer, status word
       merge, reset pipeline, row-link stations, kernel broadcast stations
   * - ``rmc_lane``
     - ``u_lane0`` to ``u_lane3``
     - input stage, blocker detector, two-symbol buffer, row builder, row
       queue, kernel tap registers, convolution and subtraction, output stage
   * - ``rmc_estimator``
     - ``u_estimator``
     - accumulation engine, Gram and cross-correlation store, normalization,
       regularized complex Cholesky, forward and back substitution

A symbol passes through three phases. During input, each lane stores the
symbol and queues observation rows. During estimation, the estimator sums the
rows of all four lanes and solves for the kernel. During output, each lane
subtracts the convolved blocker and sends the symbol on.

Number formats
--------------

All values are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Item
     - Layout
     - Notes
   * - Bin word
     - ``{type[1:0], i[14:0], q[14:0]}``, type in bits 31:30
     - type 0 data, 1 pilot, 2 null, 3 configuration
   * - Expected pilot
     - ``{i[15:0], q[15:0]}``, i in bits 31:16
     - read only with a pilot bin
   * - Row slot
     - ``{i[15:0], q[15:0]}``, i in the upper half of the slot
     - slot s occupies ``row_data[32s+31:32s]``
   * - Kernel slot (tap)
     - ``{re[15:0], im[15:0]}``, re in the upper half
     - 14 fraction bits, range -2 to 2 - 2^-14; slot j occupies
       ``kernel_data[32j+31:32j]``
   * - Gram and cross sums
     - 40 bits for each real and imaginary part
     - wrap on overflow, which the row cap rules out

``sat(v, n)`` below clamps v to the n-bit signed range. ``v >> s`` is an
arithmetic shift that rounds toward minus infinity, and for negative s it is
a left shift by -s. ``bitlen(v)`` is the number of bits of a positive v
without leading zeros.

Symbols and bins
----------------

A symbol has 4,096 bins, indexed 0 to 4095 in arrival order, and symbol
starts of one antenna are nominally 37,946 cycles apart. The FFT cannot stall,
so each antenna is a valid-only stream with at most one bin a cycle. Bin 0
comes with ``sos``. Bins are indexed modulo 4,096, because phase-noise leakage
is a circular convolution over the FFT window: bin 4095 neighbours bin 0.

Blocker detector and mask
-------------------------

A bin k is flagged as blocker when ``i*i + q*q > threshold``, compared as
30-bit unsigned values, whatever its type. The mask is the set of flagged
bins of the symbol. For a bin k that is not flagged:

* ``left(k)`` is true when one of bins k-3, k-2, k-1 is flagged;
* ``right(k)`` is true when one of bins k+1, k+2, k+3 is flagged;
* k is an *edge bin* when exactly one of ``left(k)`` and ``right(k)`` is
  true;
* k is a *gap bin* when both are true. A gap bin lies inside a blocker that
  has dips below the threshold, so it is neither observed nor corrected.

Flagged bins, gap bins and bins with no flagged neighbour pass unchanged.
All indices are modulo 4,096.

Blocker values. ``b(n)`` is bin n's ``(i, q)`` sign-extended to 16 bits when
n is flagged, and zero otherwise.

Observation rows
----------------

Every edge bin k whose type is null (2) or pilot (1) gives one row of eight
slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - Content
   * - 0
     - residual r(k): the bin for a null; ``sat(bin - pilot, 16)`` per
       component for a pilot, with the bin sign-extended to 16 bits
   * - 1 + j, j = 0 to 6
     - ``b(k - m)`` with ``m = j - 3``, so slot 1 holds b(k+3), slot 4 holds
       b(k) and slot 7 holds b(k-3)

Slot 4 is always zero, because an edge bin is outside the mask.

Row order and the circular wrap. The row of bin k needs bins up to k+3, so
rows are built in the order k = 3, 4, ..., 4092 while the symbol arrives, and
then k = 4093, 4094, 4095, 0, 1, 2 once bin 4095 is in. The lane holds bins 0
to 5 (value, type, pilot and flag) for those last six rows. Edge tests for
bins 0 to 2 and 4093 to 4095 see the far end of the symbol, as above.

Row cap. A lane queues at most 64 rows a symbol, the first 64 in row order.
A row beyond the cap, or a row that finds the queue full, is dropped and
counted in ``rows_dropped`` (12 bits, saturating at 4,095). The cap counts
queued rows, so a row dropped for a full queue does not use up one of the 64.

End of symbol. After a symbol's last row the lane queues one end-of-symbol
transfer (``row_eos`` = 1) with the symbol's tag and this data field (other
bits zero):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - ``rows_queued``, 0 to 64
   * - 18:7
     - ``rows_dropped``
   * - 19
     - ``cut_short``: a new start ended the symbol before bin 4095
   * - 20
     - ``dropped``: the symbol was not taken, because both buffer halves
       were busy
   * - 21
     - ``enable_off``: correction was disabled for this symbol
   * - 22
     - ``late_bins``: valid bins outside a symbol were dropped between the
       previous symbol's end and this symbol's start

Full queue. An end that finds the queue full waits in a register of its own
and takes the first free entry. Rows that come while it waits are dropped and
counted. A second end that comes while one waits is lost. Every row of the
lost end's symbol came after the waiting end and was dropped, so the lane
sends nothing at all for that symbol. The lost end is handled as follows:

* The lane is still a member of the symbol's tag. The estimator (Tags,
  closing and the deadline) counts the link as ended when a transfer of a
  later tag reaches its head, and otherwise the tag closes by the deadline.
  Either way the lane's bit of ``kernel_status`` bits 7:4 is clear.
* The kernel comes from the other members' rows. A tag whose only member is
  this lane gets the zero kernel with the no-rows flag.
* The status word of the symbol shows the lane's end as not seen (bits
  19:16), and its dropped rows are missing from bits 23:20 and 6:0.
* The tag stays busy until the generation that counts the lost end is
  cleared, at the second turn after the end was counted (Symbol sequencer
  and tags).
* If the lane is full at its next start (Symbol sequencer and tags), that
  start can take the lost symbol's tag again without the estimator being
  told. The link has not ended, so the new symbol's rows join the tag's
  passes and its end ends the link.

The estimator does not wait for the lost end, so it never hangs. The lost end never holds its tag for good, and
nothing of a later use of the tag is taken as the lost symbol's.

Estimator
---------

Accumulation
~~~~~~~~~~~~

For a row, let ``x_j`` (j = 0 to 6) be the complex value of slot 1 + j and
``r`` that of slot 0. The estimator keeps 35 complex entries:

* entries 0 to 27, the upper triangle of the Hermitian Gram matrix, in the
  order (0,0), (0,1), ..., (0,6), (1,1), ..., (1,6), (2,2), ..., (6,6), with
  ``G[j][l] = sum of conj(x_j) * x_l``;
* entries 28 to 34, the cross-correlation ``c[j] = sum of conj(x_j) * r``.

Each product ``conj(u) * v`` is exact:
``(u.re*v.re + u.im*v.im) + i*(u.re*v.im - u.im*v.re)``. Sums are 40 bits a
part and wrap. Each entry has a first-write flag, cleared when a tag opens.
An entry whose flag is clear reads as zero.

A pass walks the 35 entries, one a cycle, and adds to each the products of
up to four rows, one from each lane. A pass starts when no pass runs and at
least one member link of the open tag that has not ended has a row of that
tag at its head. It takes the head row of every such link at once. Rows that
arrive during a pass wait for the next one. The order in which rows meet in
passes does not change the sums.

Tags, closing and the deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer tells the estimator of every start that takes the window's tag,
with that tag, and of every bin that it passes to a lane (``seq_open``,
``seq_start``, ``seq_tag`` and ``seq_bin`` in *Interface*). It does not tell
it of the starts of full lanes (Symbol sequencer and tags). The lanes whose
starts that it was told of took a tag before the tag closed are its
*members*, so the estimator
knows each tag's members whether or not their transfers have come.

A tag is *pending* from its opening at the sequencer until the estimator
closes it. The estimator keeps the pending tags, up to eight, in the order in
which the sequencer opened them, and handles them one at a time in that
order. It opens the oldest, T, as soon as no solve runs, and clears the
first-write flags, the ended marks and the deadline count. At a link's head a
transfer is handled by its tag:

* A transfer of a tag that is not pending is taken and discarded.
* A row of T on a member link that has not ended joins a pass. An
  end-of-symbol transfer of T there is taken and marks the link *ended*. A
  transfer of T on any other link waits at the head.
* A transfer of a later pending tag waits at the head. On a member link of T
  that has not ended it also marks the link ended. This happens when the
  lane's end of T was lost (Full queue).

The estimator closes T, only between passes, in either of two ways:

* By its members' ends, once every member has ended and T's window is over,
  that is when a later tag has opened or 64 cycles have passed since T
  opened.
* By the deadline, when the deadline count reaches 1,024. The count restarts
  at 0 whenever a member that has not ended passes a bin of its symbol of T,
  and otherwise counts only idle cycles. A cycle is idle when no pass runs or
  waits to start and no member that has not ended holds a row of T at its
  head.

A member's symbol of T runs from its start with T to its bin 4095, as its
lane counts the bins. A start is bin 0 of its own symbol and counts for the
tag that it takes, never for the tag of the antenna's symbol before it. A
start that the estimator is not told of, and the bins after it, count as
bins of the symbol before, up to its bin 4095. Late bins after bin 4095 count
for no tag.

A link that is not a member never holds T open, and a backlog of rows on a
healthy link is never cut off by another link's early end. The estimator
then solves and sends the kernel, and only then takes the next transfer.
Transfers never open a tag, only the sequencer does.

Late transfers. A transfer that comes after its tag has closed, such as the
end of a member of a tag that closed by the deadline, is discarded as one of
a tag that is not pending. A tag opens again only when no lane can still
send a transfer of its earlier use (Symbol sequencer and tags), so every
transfer of a tag after its opening belongs to the new use.

Regularization
~~~~~~~~~~~~~~

``lambda`` is the 16-bit regularization that was committed when T opened
(see Configuration). T cannot open again before its kernel has left the
estimator, so this value is still in place when T is solved.
``lambda_eff = lambda << 16`` is added to the real part of every diagonal
entry. The decoder never commits a value below 16, so the centre pivot,
which is lambda_eff alone, is never zero.

Normalization
~~~~~~~~~~~~~

::

    M    = max over j of (G[j][j].re + lambda_eff)          # > 0
    s    = bitlen(M) - 24
    a    = sat((G + lambda_eff on the diagonal) >> s, 26)    # each part
    c'   = sat(c >> s, 32)                                   # each part
    thr  = (lambda_eff >> s) >> 1

Scaling the matrix and the right-hand side alike leaves the taps unchanged.
After the shift the largest diagonal entry lies in [2^23, 2^24), read as a
value with 24 fraction bits.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(d)`` for an integer d > 0 (24 fraction bits) returns a mantissa Y
(22 fraction bits) and an exponent p, with ``1/sqrt(d / 2^24)`` close to
``Y / 2^22 * 2^p``::

    e  = 24 - bitlen(d);  if e is odd: e = e - 1
    D  = d << e                                  # D in [2^22, 2^24)
    Y  = SEED[D >> 21]
    repeat 4 times:
        t1 = (Y * Y) >> 22
        t2 = (D * t1) >> 24
        Y  = (Y * (3 * 2^22 - t2)) >> 23
    p  = e / 2

.. list-table:: SEED
   :header-rows: 1

   * - D >> 21
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SEED
     - 7502999
     - 6341192
     - 5592405
     - 5058521
     - 4653163
     - 4331859

Scaling by the reciprocal root: ``scale(z, j, n) = sat((sat(z, 32) * Y_j) >>
(22 - p_j), n)``.

Cholesky and substitution
~~~~~~~~~~~~~~~~~~~~~~~~~

``A[i][j]`` is ``a[i][j]`` for i <= j and ``conj(a[j][i])`` for i > j. Each
step below sums exact products into one wide accumulator and rounds once, by
``>> 24``. Complex products are exact as above. For j = 0 to 6:

::

    d_j = (a[j][j].re * 2^24 - sum over k < j of |L[j][k]|^2) >> 24
    if d_j <= 0 or d_j < thr: the kernel is zero (pivot flag)
    (Y_j, p_j) = rsqrt(d_j)
    for i = j+1 to 6:
        z = (A[i][j] * 2^24 - sum over k < j of L[i][k] * conj(L[j][k])) >> 24
        L[i][j] = scale(z, j, 26)              # each part

Forward substitution, j = 0 to 6::

    z   = (c'[j] * 2^24 - sum over k < j of L[j][k] * y[k]) >> 24
    y[j] = scale(z, j, 32)

Back substitution, j = 6 down to 0::

    z    = (y[j] * 2^24 - sum over k > j of conj(L[k][j]) * t[k]) >> 24
    t[j] = scale(z, j, 32)

Taps: ``tap[j] = sat((t[j] + 2^9) >> 10, 16)`` per part, so a tap has 14
fraction bits. Kernel slot j carries ``tap[j]``, the tap for offset
``m = j - 3``, which multiplies the same ``b(k - m)`` as row slot 1 + j.

Zero kernel. A tag with no rows (every first-write flag clear) or a failed
pivot gives a kernel of zeros, which the lanes apply like any other.

The pivot test is a guard. The Schur complement of a Gram matrix plus
``lambda_eff`` on its diagonal is at least ``lambda_eff``, so with exact
arithmetic every pivot is at least twice the threshold, and only rounding in
a badly conditioned matrix can bring one near it.

Kernel status
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - all seven taps are zero, for whatever reason
   * - 1
     - the tag had no rows
   * - 2
     - a pivot fell below the threshold
   * - 3
     - the tag was closed by the deadline, not by its members' ends
   * - 7:4
     - links whose end-of-symbol transfer of the tag was taken (bit 4 is
       link 0)

Solve time
~~~~~~~~~~

The solver's order of steps and its stalls do not depend on the data, so a
solve has a fixed length. ``kernel_valid`` rises exactly 745 cycles after the
close for a tag with rows, whatever the number of rows, their values, the
regularization or the way that the tag closed. A tag without rows gives its
zero kernel 2 cycles after the close. A failed pivot ends the solve early,
once the steps in flight have drained, so that solve takes less than 745
cycles. With the broadcast below, the taps are written 748 cycles after the
close of a tag with rows.

Kernel broadcast
~~~~~~~~~~~~~~~~

The kernel leaves the estimator's output register with ``kernel_valid`` for
one cycle, passes one top station beside the estimator and one beside each
lane, and is written into the lanes' tap registers on the third clock edge.

Lane output
-----------

The lane applies only the kernel whose tag equals the symbol's tag. It keeps
one tap set for each buffer half. A kernel is written into a half's taps when
that half holds the kernel's tag and is either still filling or waiting
without taps. Any other kernel is ignored, so a waiting half keeps the taps
that it has.

A half's output starts when all of these hold: its input is complete, the
output engine is idle, any older half has finished, and either its taps are
written, its committed enable is 0, or 6,400 cycles have passed since its
last input bin (the lane deadline). Without taps the symbol leaves
uncorrected and flagged (``out_uncorrected``), so one stopped antenna never
holds up the others.

The output reads the symbol in bin order through a 7-bin window. For an edge
bin k the corrected bin is::

    acc = sum over j of tap[j] * b(k + 3 - j)         # exact complex sum
    out.i = sat(i - ((acc.re + 2^13) >> 14), 15)
    out.q = sat(q - ((acc.im + 2^13) >> 14), 15)

with ``tap * b = (tap.re*b.i - tap.im*b.q) + i*(tap.re*b.q + tap.im*b.i)``.
Every other bin leaves unchanged. The type field is never changed. The flags
are computed again from the stored bins with the symbol's committed
threshold. The window wraps like the row builder: bins 0 to 2 see bins 4093
to 4095, and bins 4093 to 4095 see bins 0 to 2.

Throughput. The lane has ``CONV_UNITS`` complex multiply-accumulate units
(15-bit I/Q, 16-bit taps) and sends one bin every ``ceil(7 / CONV_UNITS)``
cycles, whether the bin is corrected or not. The block is built with
``CONV_UNITS`` = 3 (see *Sizing*), so a lane sends a bin every 3 cycles.

Deadlines and latency
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value, cycles
   * - skew window of the symbol sequencer
     - 64
   * - estimator close deadline, idle cycles after the tag opened or a
       member that has not ended last passed a bin of its symbol of the tag
     - 1,024
   * - lane kernel deadline, after the symbol's last input bin
     - 6,400
   * - first corrected bin after the symbol's last input bin
     - 7,000 at most
   * - last output bin after the symbol's last input bin
     - 37,946 at most
   * - minimum reset length
     - 16

The worst case for healthy antennas is about 3,100 cycles to the first bin:
about 25 for the last rows, 2,240 for 64 passes of 35 cycles, 745 for
normalization, factor and substitution, 3 for the broadcast and about 35 for
the lane's read and multiply pipeline. An antenna that stops mid-symbol adds
at most 1,024 idle cycles after its last bin, through the estimator's
deadline. An antenna that never starts the symbol is not a member of its tag
and adds nothing. The lane deadline bounds everything at 6,400 plus the
pipeline. The symbol drain is the first bin latency plus 4,095 bin
intervals, about 15,400 cycles at ``CONV_UNITS`` = 3 and 31,800 at 1.

Without a backlog the first bin is timed exactly. Take a tag that closes on
its members' ends and is open when its last end comes, with no row or end
other than the tag's own ends queued in its lanes after the latest antenna's
last input bin and no pass running when the last end comes, and a
symbol that waits only for its kernel (its input complete, the output engine
idle and any older half finished). Then:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - last input bin of the tag's latest antenna to the close
     - 17
   * - close to ``kernel_valid`` (Solve time)
     - 745
   * - ``kernel_valid`` to the taps written
     - 3
   * - taps written to the first bin at ``out<n>``
     - 11 + 7 x ``BIN_INTERVAL``

At ``CONV_UNITS`` = 3 the first bin leaves exactly 797 cycles after the last
input bin of the tag's latest antenna, 804 at 2 and 825 at 1.

Symbol sequencer and tags
-------------------------

The top gives each lane's start a 3-bit tag (``in_tag``), 0 to 7. A start
on any antenna while no window is open opens a window of 64 cycles with a
new tag. A start up to 63 cycles after the start that opened the window
joins it. One 64 or more cycles after opens a new window. A second start of
an antenna that already joined ends the window at once and opens a new one.
Starts in one cycle always share one tag, so when one of them opens a new
window, the others join it. These rules apply to the starts of lanes that
are not full; a full lane's start takes a tag of its own lane (below). An antenna whose FFT runs out of step therefore
gets tags of its own instead of shutting out the others. The estimator then
solves the out-of-step antenna's symbols from its own rows, and the status
word shows it missing from the others' symbols.

A window that opens takes the first free tag after the last one opened,
searching in cyclic order from the tag after it, and commits the
configuration (Configuration). After reset every tag is free and the search
starts at tag 0. Tags therefore open in cyclic order while they are free, and
skip the busy ones otherwise. A tag is busy while any of these holds:

* its kernel has not left the estimator;
* a lane holds a symbol of the tag that has not left it;
* a lane may still send the end-of-symbol transfer of a symbol of the tag.

A tag therefore opens again only when no lane can still send a row, an end
or an output start of its earlier use. Rows of a symbol are queued ahead of
its end, so once the end has been taken no row of the symbol is left.

Symbols. The top follows every lane's two buffer halves (Lane symbol
handling) from the starts and bins that it passes to the lane and from the
lane's last output bins. It therefore knows at each start whether the lane
takes the symbol, drops it, or cuts the symbol before it short, and for each
lane it counts the lane's symbols of each tag. A start is counted at once. A
dropped symbol leaves the count a cycle later, because the lane decides a
start a cycle after the top sees it, and a symbol that is cut short leaves
at the start that cuts it, since it is then never sent. Any other symbol
leaves when the lane starts to send it (``out_sos``), or on lane 0 at its
last output bin, when its status word is captured.

Ends. For each lane the top also counts the ends of each tag that the lane
has made and the estimator has not yet taken. A lane makes a symbol's end
within 12 cycles of dropping the symbol, of the start that cuts it short, or
of its bin 4095, and the top counts the end at that event, so a symbol is
covered by one count or the other from its start until its end is taken. An
end leaves the count when the estimator takes it from the lane's row
station. Ends leave a lane in the order of its starts.

An end that finds another one waiting in a full queue is lost (Observation
rows, Full queue), so each lane's counts are kept in two generations. New
ends join the newer one, and a taken end leaves the older one first. The
older generation is cleared, and the newer becomes the older, when the
estimator has taken 96 transfers from the lane's row station, or the station
has been empty for 255 cycles in a row, since the newer generation began. No
end that has been made can outlast that once it is counted: it is taken
within about 70 transfers from its station (the queue's 64 entries, the link
register and the station itself), and it reaches an empty station within
about 80 cycles, since up to 64 pushes can hold off the queue's reads. A
lost end therefore frees its tag at the second such turn after it was
counted. A count saturates at 3, which a lane reaches with many starts of
one tag, in overload or once the lane holds two tags. A saturated
count is no longer taken down by ends, and is cleared with its generation.

When all eight tags are busy, no window opens and nothing is committed, and
a start takes the tag of the newest window and the configuration committed
for it, and joins that window if it is still open. Since every busy tag is
held by a lane, this needs all four lanes full, and then no start takes the
window's tag (Tags held by a lane below).

Tags held by a lane. A lane *holds* a tag while its own symbol or end counts
of the tag are not 0, and while the tag's kernel has not left the estimator
after a start of the lane took the tag as the window's tag. A start holds its
tag from the sequencer's next cycle on. A lane that holds two tags is
*full*. A start of a full lane neither opens, joins, ends nor restarts a
window. It takes one of the lane's own tags again, that of the lane's newest
start if the lane still holds it and otherwise the lowest that it holds
(Configuration gives its configuration). The estimator is not told of the start (``seq_start`` stays
low for it), so the start makes its lane a member of no tag. The window
rules above apply to the starts of the other lanes alone, which share the
window's tag.

Since a full lane takes no tag that it does not hold, no lane ever holds more
than two. Every busy tag is held by some lane, so a lane that holds at most
one tag always finds a free tag when its start needs a new window: the other
three hold six at most. All eight are busy only while all four lanes are
full, so a start that needs a new window always finds a free tag. Antennas
that are faulty in any way, alone or together and whatever their restart
periods, therefore never keep a start of a lane that holds at most one tag
from a tag of its own.

In normal operation a lane holds at most one tag at its start, the tag of its
symbol before, which lane 0 holds until its last output bin and lanes 1 to 3
until their output start. A lane holds a second one, and its next start is
then taken as a full lane's, when that start cuts its symbol short while the
lane still holds the symbol before, for about two generation turns after it
lost an end in a full queue, and while its transfers wait at its link's head
for a tag that is still open, when its turns stop too. Such a start's symbol
shares its own tag's kernel, which can come from other antennas' rows, is not
flagged, and is missing from the kernel of the window that the other
antennas open (*Design review*, rows F2 and F10).

The top counts a start in the cycle after the sequencer gives it its tag.
Every tag that a start took without opening a window is therefore kept from
opening in the next cycle as well, so that the tag cannot open again while
the start's symbol is not yet counted.

Overload. Any lane that stops mid-symbol keeps its symbol's tag busy until
its next start cuts the symbol short, because the symbol has not left the
lane. An antenna that restarts every few cycles, or that sends whole symbols
faster than its lane can send them, soon holds two tags. Its further starts
then take its own tags again, so that their symbols share those tags'
kernels or leave uncorrected by the lane deadline. Their ends and output
starts land in its lane's entry of those tags' records and can show in the
status word of the tag's earlier symbol. While the tag is still open, their
rows wait at the link's head behind the link's end of the tag and are
discarded once it closes, except after a lost end (Observation rows, Full
queue). Whenever one of its tags is freed, the antenna's next start is
handled as any other and can open or join a window. Each of its ends is
taken or cleared with its generation, so no tag stays busy after it stops,
other than the tag of a symbol that it left unfinished. The other lanes keep
at least two tags between them.

Configuration
-------------

Configuration words are type-3 words on antenna 0 between symbols, that is
after reset until the first start and after bin 4095 of each symbol until the
next start. A packet is any run of such words. Each word writes one staging
register:

.. list-table::
   :header-rows: 1

   * - Bits of the word
     - Field
   * - 31:30
     - 3
   * - 29:26
     - register address
   * - 25:16
     - reserved, ignored
   * - 15:0
     - data

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset value
     - Write
   * - 0
     - ``threshold[15:0]``
     - 0x0000
     - data
   * - 1
     - ``threshold[29:16]``
     - 0x0100
     - data[13:0]
   * - 2
     - ``lambda``, unsigned
     - 256
     - data, raised to 16 if below 16
   * - 3
     - ``enable``
     - 1
     - data[0]

The reset threshold is therefore 2^24. A word with another address is
ignored and sets ``cfg_error``. A type-3 word inside a symbol, on any
antenna, is an ordinary bin to its lane, and on antenna 0 it also sets
``cfg_error``. Valid words of other types between symbols are dropped, and
counted by the lane as ``late_bins``.

The staged values are committed when a tag opens. The threshold and enable
go to the lanes on ``cfg_threshold`` and ``cfg_enable``, and each lane
samples them with its start. The regularization goes to the estimator with
the tag (``cfg_lambda_valid``, ``cfg_lambda_tag``, ``cfg_lambda``), and the
estimator keeps one value for each of the eight tags. Every unit therefore
uses the values committed for a symbol's tag, through to its output, and a
packet never splits a symbol whatever the skew. A start of a full lane,
which takes one of its lane's own tags (Symbol sequencer and tags), gets the
threshold and enable committed last and that tag's regularization. A word written in the cycle
in which a tag opens counts for the next tag to open.

Status word
-----------

After lane 0 sends the last bin of a symbol, the top sends one status word on
``out0`` (type 3) in the next free cycle. The top collects each lane's
end-of-symbol transfer from the row-link stations, each lane's
``out_uncorrected`` with its ``out_sos``, and ``kernel_status``, into one
record for each of the eight tags. A record is cleared when its tag opens.
That happens only when no lane can still send an end-of-symbol transfer or
an output start of the tag's earlier use (Symbol sequencer and tags), so
lane 0's words of the earlier use have been captured, and every end and
output start that reaches the record belongs to the tag's present use. A
full lane's start takes a tag that its lane already holds, so that lane's
entry of the record then follows the lane's newest symbol of the tag, and
lane 0 sends a word for each of its symbols of the tag. The word's tag field
carries the tag's low two bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 3
   * - 29:28
     - tag, bits 1:0
   * - 27:24
     - lanes that sent the symbol uncorrected, or had not started it
   * - 23:20
     - lanes that dropped rows (``rows_dropped`` > 0)
   * - 19:16
     - lanes whose symbol was cut short or dropped, or whose end was not
       seen
   * - 15:8
     - ``kernel_status`` of the tag, zero if no kernel was seen
   * - 7
     - ``cfg_error`` since the previous status word
   * - 6:0
     - rows dropped by all four lanes, saturating at 127

Lane symbol handling
--------------------

Each lane owns a two-symbol buffer of eight 256 x 128 macros: two halves of
four banks, 256 words of four bins. Bin n goes to bank ``n[11:10]``, word
``n[9:2]``, position ``n[1:0]`` (bits ``32*n[1:0] + 31`` down to
``32*n[1:0]``). Input writes one half while output reads the other, so a
bank never sees a read and a write in one cycle.

* A start takes the half that is free, the one other than the last symbol's
  when both are. If none is free the symbol is dropped: its bins are ignored,
  and the lane queues an end-of-symbol transfer with ``dropped`` set. Its end
  is queued after any rows and end of the symbol before it.
* A start that comes before bin 4095 of the current symbol cuts that symbol
  short: its bins are discarded, it is never sent, and its end-of-symbol
  transfer (after any rows already queued) has ``cut_short`` set. The new
  symbol then takes the half that was cut.
* Valid bins after bin 4095 and before the next start are dropped and
  reported as ``late_bins`` in the next end-of-symbol transfer.
* After reset a lane ignores bins until the next start.

Resets
------

``rst_n`` is synchronous to ``clk`` and active low. The top registers it
once at the port and once more before each partition, and each partition
registers it again before its own fan-out tree, so the logic sees a reset
three cycles after the port. A word at the ports counts when ``rst_n`` is
high in its own cycle, so a start in the first cycle after a reset ends is
taken, and one in the last cycle of a reset is not. Control registers are reset and datapath
registers are not. While in reset:

* valid outputs are low from the third cycle in which ``rst_n`` is low,
  ``row_ready`` is low and input bins are dropped;
* the configuration returns to its reset values, the sequencer closes its
  window and restarts at tag 0, and every tag is free;
* the estimator forgets its pending tags and their members;
* lanes empty both buffer halves and the row queue.

The minimum reset length is 16 cycles: three for the reset pipeline, two for
a row-link handshake in flight, and margin for the estimator's solver
pipeline, whose valid bits must all clear. After reset every lane waits for
the next start, and the first start opens tag 0. The only reset is
``rst_n``, so there is no reset of one partition alone.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - More than 64 candidate rows, or a full queue
     - rows dropped and counted; status bits 23:20 and 6:0
   * - Antenna stops mid-symbol
     - estimator closes by its deadline, 1,024 idle cycles after the
       antenna's last bin; other lanes proceed; the stopped lane's symbol is
       cut short at its next start, and keeps its tag busy until then
   * - All antennas cut a symbol short together
     - each lane sends an end with ``cut_short``; a later tag at a member
       link's head also ends that link; a lane that is full at its start,
       such as lane 0 while it still sends the symbol before, takes its
       own tag (Symbol sequencer and tags)
   * - Start outside the skew window
     - the antenna gets a tag of its own, unless its lane is full
   * - All eight tags busy when a start needs a new window
     - only while every lane is full, so no start needs one then
   * - Start of a lane that holds two tags
     - the start takes one of the lane's own tags, and the estimator is not
       told of it (Symbol sequencer and tags)
   * - Both buffer halves busy at a start
     - symbol dropped and flagged; it holds no buffer half after its start,
       and keeps its tag busy until the estimator takes its end or its
       generation is cleared
   * - End lost in a full queue
     - the estimator ends the link at a later tag or closes by the deadline;
       the tag stays busy until the end's generation is cleared, at the
       second turn after it was counted
   * - No kernel by the lane deadline
     - symbol sent uncorrected, ``out_uncorrected`` set
   * - Pivot below threshold, or no rows
     - zero kernel, flagged in ``kernel_status``
   * - Configuration word inside a symbol, or bad address
     - ignored, ``cfg_error``
   * - Bins outside a symbol
     - dropped, ``late_bins``; they restart no close deadline
