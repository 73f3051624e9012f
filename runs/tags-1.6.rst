Tag rules repaired a third time, release 1.6
============================================

Two faults of release 1.5 were found at the ports of ``rmc_top`` with legal input, on the frozen
lane with the metal revision and on the ECO's revised lane alike, and both had one cause: when a
tag opened again, a lane could still send a transfer of the tag's earlier use, and the design
could not tell an end that was still to come from one that had been lost.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Cause in the RTL of release 1.5
   * - A lost end that a link owed made the estimator discard the lane's next symbol of the tag
     - ``rmc_estimator_intake`` discarded every transfer of a tag whose end the link owed, even
       once the tag had opened again, until the owed end itself was discarded. A lost end is
       never discarded, so the debt ran on into the lane's next symbol of the tag. Lanes 1 to 3
       held no tag in either release, and lane 0's tag was freed at a cut or a drop in 1.5.
   * - A late end of a tag's earlier use landed in the tag's reopened status record
     - ``rmc_top_status`` took an end into a tag's record when its lane had started a symbol of
       the tag's present opening, whatever symbol the end belonged to, and lane 0's tag was
       freed at a cut before the cut symbol's end had passed the station.

The repair
----------

The rules are stated in *Reciprocal-mixing canceller: specification*, sections Full queue,
Tags, closing and the deadline, Symbol sequencer and tags, Status word and Errors. A tag opens
again only when no lane can still send a row, an end or an output start of its earlier use.

* The top follows every lane's two buffer halves, as it followed lane 0's, and counts each
  lane's symbols of each tag until they leave the lane: lanes 1 to 3 at the output start, lane 0
  at its last output bin, a cut symbol at the cut and a dropped one a cycle after its start.
* It counts each lane's ends of each tag from the cycle in which the lane makes them until the
  estimator takes them from the row station. Lost ends are cleared in two generations a lane:
  the older one is cleared once the estimator has taken 96 transfers from the station or the
  station has been empty for 255 cycles in a row, which no made end can outlast.
* A start that takes the newest tag without opening a window keeps that tag from opening in the
  next cycle, and a lane whose own symbols and ends keep four tags busy opens no window.
* The estimator's owed-end rule and the status record's member rule are gone: every transfer of
  a tag after its opening belongs to its present use.

The first form of the repair cleared a lane's ends after its station had been empty for 255
cycles since its last start, and held lanes 1 to 3 until their last output bin. The review
(*Design review*, section Tag and close rules of release 1.6, rows B1 and B2) showed that an
antenna restarting every 5 to 270 cycles then kept every tag busy for as long as it restarted,
and that antennas out of step left no free tag for most of each period. The second form, with
the generations and the release at the output start, left one case (row C1): an antenna
restarting every cycle or two still took every tag, since each restart opens a window. The limit
of four tags a lane closes it.

Verification
------------

``tag_rules`` plays four more scenarios, two for each fault, on lane 0 and on lane 2, after the
eleven of releases 1.4 and 1.5 (*Verification*, The run of the tag and close rules). The faults
were reported on lanes 0 and 1; the second copies are on lane 2, because copies on lane 1 would
put antenna 1's stimulus past the testbench's 2^17 tokens a file. Where the generator's timing
margins required, the scenarios differ from the reported inputs:

* fault 1: P2 has no row and a one-bin symbol adds the end in its place, since the model's queue
  takes no row once it holds 64 transfers; H is sent in runs of 175 bins, not 300, so that P2's
  kernel comes after P2's output starts at every latency set; the 60-bin symbols after 22,700
  and Z start after P2's status word (from 45,000), on the antenna beside Z, and seven of them
  take the other tags;
* fault 2: S1's 50 blockers are 60 bins apart, not nine, so that 16 queue entries stay free;
  antenna 3 sends in runs of 160 bins, not 200, so that its tag stays open past S3's word; the
  60-bin symbols start at 9,900 on antennas that start again within the scenario.

``owed_end`` now shows that the late cut ends keep their tag busy until the estimator takes them,
and its reopening start comes 600 cycles after the join instead of one cycle, which the new rule
forbids; its last three short symbols start later, so that lane 0 stays under the limit of four
tags. ``two_on_one_tag``'s later windows are 200 cycles apart, not 100, and ``lost_end_rounds``'
cut starts 100 cycles later, for the generator's margins; D in each round is now a start of a
full lane, which takes the newest tag, so one status word carries another tag. In the new
scenarios the first later 60-bin symbol of ``lost_end_reopened`` starts at 44,700 (margin), and
the fifth and sixth fillers of ``late_cut_end`` move so that the sixth is not turned away by the
limit. ``full_scale`` gains a one-bin start on antenna 3 beside lane 0's dropped start, so that
start still opens a tag of its own while lane 0 keeps four tags busy (kernel status 0x8B). The
other ten cases give their files unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tag_rules``
   * - release 1.5's (commit c0b89c5)
     - fails in 80 words (44 on ``out0``, 36 on ``out2``), the first at cycle 937,758 in a status
       word of ``lost_end_rounds``, whose rounds take other tags under the new rule; the others
       lie in each of the four new scenarios (Z's word 0xDA0A4800 for 0xCA0A5000, S3's word
       0xFF1F007F for 0xFF0F0000), run again with the final cases; ``full_scale`` passes there
   * - repaired
     - passes; the other eleven runs pass

``make status-halves-bench`` runs four lanes beside the top's status block for about 6,000,000
cycles on the frozen and on the ECO's revised lane. It compares every lane's take, drop and cut,
the halves held and each tag's count of symbols with the lanes' own state, and checks the end
counts against an exact count of each lane's ends: never none counted while one is to come, no
generation cleared while it holds one, and every tag released two turns after its last end is
resolved (*Verification*, Status halves testbench). ``make test-status-halves-bench`` shows it
failing on a half freed a cycle late, on turns after 8 takes or 10 empty cycles, and on lanes 1
to 3 released at their last bin. The reviewers' own probes (*Design review*, rows C4 and D
onwards) are not part of the project.

The estimator and the top were laid out again, and their digests in ``signoff/base`` were written
again; the lane is unchanged. The metal revision's top script was rewritten for the new top
(run record ``metal-1.6``). Sign-off is in run record ``signoff-i1``.

Not covered and left as they are
--------------------------------

* No run of the top's testbench frees a tag by a turn; only the status halves testbench and the
  model's tests do. ``full_scale`` loses no end in the RTL, although the model loses one there
  (*Design review*, row A4).
* The limit of four tags a lane is reached in the top's testbench only by D in the rounds of
  ``lost_end_rounds``; no run reaches the one-cycle hold of the newest tag, or an antenna that
  restarts every few cycles. The model's tests and the reviewers' probes do.
* Two antennas restarting together can still keep every tag busy, and a lane at the limit joins
  healthy windows as a member (*Design review*, rows D1 and D2); both are open.
* The reference model gives a tag without rows its kernel after the whole solve (row B4).
