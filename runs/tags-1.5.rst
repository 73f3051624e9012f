Tag and close rules repaired again, release 1.5
===============================================

Three faults of release 1.4's tag and close rules were found at the ports of ``rmc_top``
with legal input, each on the frozen lane with the metal revision and on the ECO's revised
lane alike.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Cause in the RTL of release 1.4
   * - The close deadline restarted on bins that were not of a member's symbol of the tag
     - ``rmc_estimator_intake`` restarted the count on every bin that the sequencer passed
       for an antenna whose last start had the open tag. The antenna's tag changed only a
       cycle after its start, so a member's next start counted for the old tag, and late
       bins after bin 4095 counted as well. An antenna that went on sending after a lost end
       held the estimator, and the others lost their correction.
   * - The lost end of a cut or dropped lane-0 symbol kept its tag busy until reset
     - ``rmc_top_status`` freed a tag for lane 0 only at the symbol's last output bin or at
       its end with ``cut_short`` or ``dropped`` at the top. An end lost in a full queue
       never arrives, so each such loss removed a tag for good.
   * - A tag held by two lane-0 symbols was freed at the first one's status word
     - The store kept one bit a tag for lane 0's words, set at each start and cleared at the
       first last bin of the tag.

The repair
----------

The rules are stated in *Reciprocal-mixing canceller: specification*, sections Tags,
closing and the deadline, Symbol sequencer and tags, Status word and Errors.

* A member's symbol of a tag runs from its start with the tag to its bin 4095. The deadline
  count restarts only on those bins: a start counts for the tag that it takes, late bins for
  none. The estimator counts each antenna's bins as its lane does. A start that makes an
  antenna a member of the open tag restarts the count too, as the text and the model had it.
* The top follows lane 0's two buffer halves from the starts and bins that it passes and from
  lane 0's last output bins. It knows at each start whether lane 0 takes the symbol, drops it
  or cuts the symbol before it short, and counts per tag lane 0's symbols that hold a half
  (two bits, at most three). A symbol leaves the count at its status word or at the start that
  cuts it short. No end-of-symbol transfer is needed, so a lost end never holds a tag.

The first repair (commit 943a835) counted every lane-0 start and, instead of following the
halves, released a tag's count 40,960 cycles after the tag's last lane-0 bin 4095, when a
symbol not yet sent must have been dropped. The review of the rules (*Design review*, row T1)
showed that an antenna 0 that restarts every 4,096 cycles then keeps all eight tags busy, so
that the others share a zero kernel. Following the halves (commit fa72e27) replaced it. A
record rule for owed ends, to keep a late end out of a reopened record (row T2), was tried
and not kept, because it left out the end of a lane's next symbol when the owed end had been
lost, which ``tag_rules`` showed in a healthy symbol's status word.

Verification
------------

``tag_rules`` plays three more scenarios, one for each fault, after the eight of release 1.4
(*Verification*, The run of the tag and close rules). The last takes 200,000 cycles, so the
run is now 995,630 cycles. Only ``tag_rules`` was regenerated: the mended model gives every
other case file for file.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tag_rules``
   * - release 1.4's (commit f0b268d)
     - fails in the words of the three new scenarios, first at cycle 672,007 (``out0`` word
       45,365); each new scenario alone after the first eight fails too
   * - repaired (commits fa72e27 and later)
     - passes in 6.2 s; the other eleven runs pass in 1.7 s or less each

``make status-halves-bench`` runs lane 0 beside the top's status block for 3,000,000 cycles on
the frozen and on the ECO's revised lane, and compares every cycle's take, drop and cut, the
halves held, and each tag's count and busy flag (742 and 869 starts, with every offset from
-4 to +4 cycles around a half's last bin hit). ``make test-status-halves-bench`` shows it
failing when the block sees a freed half one cycle late. The model's tests pass, the ECO's and
the metal revision's cases are generated from their patched copies without a problem, and
the mutation checks of the top and the estimator pass (survivors: top 3, 25, 30, 91 and 108;
estimator 29).

The estimator and the top were laid out again, and their digests in ``signoff/base`` were
written again; the lane is unchanged. Their sign-off and that of the revised levels are in
run record ``signoff-h1``.

Not covered and left as they are
--------------------------------

* Input A of the first fault, a start that restarted the old tag's count, has no scenario:
  with the generator's margins it moves a close by up to about 1,000 cycles and changes no
  word that the bench compares.
* The scenarios differ from the inputs found at the ports where the model's margins required
  it: the full queue is reached by further symbols without rows, lane 0's symbol D stops after
  100 bins, and the third fault's scenario holds its tags with slow symbols, so its expected
  word is ``0xCC0C3000`` with the tag's low bits, not ``0xFE0E1800``.
* A late end of a tag's earlier use can land in a reopened record once its lane has started
  again (*Design review*, row T2); the specification says when.
* No run finds the next tag busy while a free one follows it, so the search for a free tag
  past a busy one is covered by the model's tests only. ``two_on_one_tag`` reaches all eight
  tags busy, where starts join the newest window.
