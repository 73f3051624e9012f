Tag and close rules repaired, release 1.4
=========================================

Four faults were found at the ports of ``rmc_top`` with legal input: antennas out of
step, an antenna that stops in mid-symbol and starts again, and a symbol that starts in
the cycle after the previous one's bin 4095. Each was seen on the frozen lane, on the
revised lane of the ECO and on the metal revision alike.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Cause in the RTL of release 1.3
   * - A reused tag value made the estimator discard a new symbol's rows
     - ``rmc_estimator_intake`` told one opening's transfers from another's only by the
       two-bit tag and the last tag that it closed. Out-of-step or restarting antennas
       reach four openings well within a symbol period. The same cause let a stale end of
       a symbol cut short open its tag again.
   * - The close deadline cut off the rows that in-step lanes build later in their symbols
     - The deadline started when any link ended, by its end or by a transfer of another
       tag at its head, so its idle count ran while the in-step lanes were still receiving
       their symbols.
   * - A later kernel overwrote the taps of a half that already had its kernel
     - ``rmc_lane_output`` offered its taps to every waiting half, taps written or not,
       and the stale opening above then sent a zero kernel of the same tag.
   * - The status word reported another symbol when its tag value opened again first
     - ``rmc_top_status`` cleared a tag's record when the sequencer opened that tag value
       again, while lane 0's symbol of the earlier opening was still unreported.

The repair
----------

The rules are stated in *Reciprocal-mixing canceller: specification*, sections Symbol
sequencer and tags, Tags, closing and the deadline, Regularization, Lane output and Status
word, and the ports in *Interface*.

* Tags have three bits. A window takes the first free tag after the last one opened. A
  tag is busy until its kernel has left the estimator and lane 0's status word of its
  symbol is captured (or that symbol's end with ``cut_short`` or ``dropped`` has reached
  the top). Only when all eight are busy does a start join the newest window.
* The sequencer's lane-input registers tell the estimator of every start, its tag, and
  every bin (``seq_open``, ``seq_start``, ``seq_tag``, ``seq_bin``). The estimator works on
  the tags in the order they opened and knows each tag's member lanes. A transfer of a tag
  that is not pending is discarded, a later tag's transfer waits at its link's head. A tag
  closes on its members' ends once its 64-cycle window is over, or by the deadline of 1,024
  idle cycles, which restarts on every bin of a member that has not ended. At the close,
  a member that has not ended owes its end, which is discarded when it comes even if the
  tag has opened again. Each tag's regularization is the one committed when it opened.
* A waiting half that has its taps takes no later kernel.
* The status store keeps one record for each of the eight tags with its member lanes, and
  a record takes ends and output starts only from them.

The ECO's and the metal revision's patches (``eco/``, ``metal/``) were brought to the new
RTL, model and cases, and their stages ran on the new base unchanged.

Verification
------------

The bench keeps twelve runs, the sign-off command's limit. ``tag_rules`` plays eight
scenarios 80,000 cycles apart (*Testbench cases*; *Verification*, The run of the tag and
close rules), one or two for each fault and three for mutants that the first mutation
check of the repaired RTL left alive. ``pivot``'s two symbols moved to the end of ``gaps``
to make room. The repaired rules changed the outcome of ``no_rows``, ``silent_antenna``,
``wrap``, ``full_scale`` and ``misaligned``, which were regenerated, the last two with new
stimulus. The reasons are given in the commits that made them.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tag_rules``
   * - release 1.3's (commit 1a566c5)
     - fails in the words of every scenario, first at cycle 24,352 (``out1`` word 398)
   * - repaired
     - passes; the twelve runs pass in 12.8 s
   * - repaired, with the estimator's mutant 31 (window over at once)
     - fails in ``join_dropped`` alone
   * - repaired, with the estimator's mutant 16 (owed end on a tag with bit 1 set)
     - fails in ``owed_end`` alone
   * - repaired, with the lane's mutant 14 (dropped flag stuck at 0)
     - fails in ``member_dropped`` alone (status word ``f202d800`` for ``f202f000``)

The patched copies pass as well: the ECO's twelve widened runs and its lane bench, and the
metal revision's eighteen runs and its lane bench.

Every level was laid out again, and the base's digests in ``signoff/base`` were written
again. The lanes and the estimator pass sign-off (lane setup +14.6 ps and hold +2.0 ps,
estimator +31.1 and +7.0 ps). The estimator grew to 33,546 placed cells (51.2%) with its
tracking of the tags, and the top to 13,483 with its eight records and the hold buffers of
its wider margin. The top's sign-off first failed port skew (49.0 ps) and its own cell
power (3.17 mW). Both were mended, and the top's results and those of the revised levels are
given in run record ``signoff-f1``.

Not covered and left as they are
--------------------------------

* The stimulus found at the ports for the reused tag had about five rows a blocker. The
  scenario ``tag_reuse`` has two, because the model's nominal solve of 1,300 cycles would
  otherwise send antenna 3 uncorrected. With five rows a blocker the repaired RTL, at 745
  cycles a solve, gave antenna 3 words other than the model's uncorrected ones, as a kernel
  in time would; those words were not compared with a model run at 745 cycles.
* The status word that the fault's description expects for ``status_record`` is
  ``ce0e1800``. The repaired rules give ``ce0e1000``: lane 0 is the tag's only member, so
  the tag closes on its end, not by the deadline, and bit 3 of its kernel status is clear.
* No run finds the next tag busy, so the search for a free tag and the join of the newest
  window when all eight are busy are covered by the model's own tests only.
* A link owes one end at most. A link whose tag closes by the deadline twice before the
  first owed end arrives keeps only the second debt.
* A member whose end was lost and which still sends bins outside a symbol keeps its tag
  open through the deadline's restarts until its next start.
* A lane 0 that stops in mid-symbol keeps one tag busy until its next start. The other
  seven rotate.
