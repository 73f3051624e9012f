Tags held by a lane, release 1.7
================================

Release 1.6's limit of four tags a lane let two faulty antennas keep every tag busy. The input
was found at the ports of ``rmc_top`` with legal input, on the frozen lane with the metal
revision and on the ECO's revised lane alike: antenna 0 starts a 9-bin symbol every 10 cycles
from 2,090 to 114,430, antenna 3 a 60-bin symbol every 100 cycles, and antennas 1 and 2 start
whole symbols with three blockers together at 2,424, 39,678 and 78,492 (port cycles from the
first cycle of a 20-cycle power-up reset, reset configuration). Lane 0 soon kept four tags busy
and opened no more windows, but each of its starts took the newest window's tag, which lane 3
kept opening about every 100 cycles. Lane 0's ten or so ends in each such tag saturated its count
at 3, which only the second turn of its generations cleared (turns every 960 cycles here), so
every tag that lane 3 opened stayed busy for up to about 1,900 cycles. Antennas 1 and 2's start
at 39,678 found every tag busy, took tag 2 without joining its window, and left ``out1`` and
``out2`` uncorrected from 50,208, 6,435 cycles after their last input bins. Three of four runs
with random start offsets failed alike. Release 1.5's RTL corrects the pair 797 cycles after its
last input bin.

The repair
----------

A lane now holds a tag while its own symbol or end counts of the tag are not 0, and while the
tag's kernel is due after a start of the lane took it as the window's tag; a start counts from
the sequencer's next cycle, through the lane input register. A lane that holds two tags is full.
Its start takes one of its own tags again, that of its newest start if still held, else its
lowest, is not told to the estimator (``seq_start`` comes from the new ``lane_shown`` register,
``seq_tag`` from the window's tag), and neither opens, joins, ends nor restarts a window. Every
tag that a start took in the previous cycle is kept from opening. No lane can then hold more
than two tags, and every busy tag is held by some lane, so a lane that holds at most one always
finds a free tag; the status block asserts both in every cycle (*Reciprocal-mixing canceller:
specification*, Symbol sequencer and tags). The busy rules of release 1.6 are unchanged.

A first form of the repair made a start early when its antenna's symbol before still had bins to
come and had started fewer than 16,384 cycles before, and kept early starts to two tags through
windows of their own. It fixed this input, but the review (*Design review*, section Tags held by
a lane, release 1.7, rows E1 to E6) showed that ordinary starts stayed unbounded (an antenna
sending whole symbols every 4,100 cycles took every tag at one bin every 9 cycles, 15 of 36
healthy starts without a tag of their own), that restarts of 16,384 cycles or more did the same,
and that early windows split in-step healthy antennas. It was replaced by the present rule.
Its top had been laid out in the working build (sign-off's slack and power groups alone: setup
+71.4 ps, hold +5.2 ps, the top's own cells 2.72 mW), and the metal revision's script had been
closed on it in nine trials (run record ``metal-1.7``), so it was replaced for its function
alone. The present rule's top, laid out the same way before the whole run, gave setup +89.2 ps,
hold +5.3 ps and 2.855 mW, the figures that ``signoff-j1`` then read on the clean clone.

.. list-table::
   :header-rows: 1

   * - Input
     - Release 1.6
     - Release 1.7
   * - The reported input, frozen lane
     - the pair of 39,678 uncorrected from 50,208
     - every pair corrected with its own rows, 797 cycles after its last input bin
   * - The same with random start offsets (reviewer's probe, 200 inputs)
     - 76 of 1,200 healthy symbols passed
     - 1,200 corrected, 1,100 with a tag of their own alone and 100 sharing theirs with a full
       lane's start, worst first bin 3,355 cycles
   * - Starts that found every tag busy (reviewer's probe, 2,432 inputs)
     - 1,098,952 cycles
     - none
   * - An antenna's own next start after one cut at one bin every 9 cycles
     - corrected
     - taken as a full lane's, corrected with another tag's kernel, unflagged (row F2, open)

Verification
------------

The reported input plays as the second part of ``silent_antenna``, from cycle 110,000 of the run
(*Testbench cases*, Restarting antennas). It is not a scenario of ``tag_rules``, whose stimulus
files have no room for it within the locked testbench's 2^17 words a file, and the bench takes
twelve runs at most. On release 1.6's ``rmc_top``, ``rmc_top_sequencer`` and ``rmc_top_status``
with the new cases the frozen lane's bench fails ``silent_antenna`` first at cycle 161,379 on
``out1``, in the pair of 39,678, and also ``full_scale``, ``misaligned`` and ``tag_rules``, whose
expected words the rule changes; on release 1.7's RTL every run passes. The cases changed for
the rule are listed in the commit that regenerated them; ``no_rows`` keeps its files. The model
gives a tag without rows its zero kernel 2 cycles after the close, as the specification says and
the RTL does (row B4, now fixed), since that timing decides whether a lane is full.

``make status-halves-bench`` checks the block's ``lane_full`` and ``lane_own_tag`` against the
testbench's own count of each lane's held tags in every cycle (*Verification*, Status halves
testbench). The model's tests run restarters at periods of 1 to 20,000 cycles, whole symbols
every 4,100 cycles at one bin every 9 cycles, a group cut short together, a stop and resume and
a lost end (63 tests).

Not checked
-----------

The review left F2, F9 and F10 open (serious) and F12 (the one-cycle hold never exercised). No
run of the project's testbenches reaches the hold. The reviewers' probes are not part of the
project.
