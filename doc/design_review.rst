Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every row below is a fault that
they could show, with the fix that the specification now carries and the
test or run that covers it. Rows R15 to R19 come from a second reading of the
plan, rows P1 to P5 from the review of the plan for release 1.2, the same block at
lower power, and rows M1 to M5 from the review of the plan for release 1.3, spare cells
in the base and a metal revision that disables correction per antenna. Rows T1 to T15 come
from the review of the tag and close rules of release 1.5 and of their revision, rows A1
to D6 from the review of release 1.6's rules, and rows E1 to F12 from the review of the tags
held by a lane in release 1.7, and each section says which of its rows still need a fix. A test named here is a run of the top-level testbench (*Verification*)
unless it says otherwise. Where the covering run has not been made yet, the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A full-scale blocker three bins wide puts about 2^28 a row on one
       diagonal entry, so 32-bit sums overflow and the factor takes a
       negative pivot.
     - serious
     - Sums are 40 bits a part, rows are capped at 64 a lane a symbol, and
       the solver normalizes by one shift.
     - ``full_scale``
   * - R2
     - Lane and estimator read the kernel slots in opposite orders, so
       leakage on one side is subtracted from the clean bin on the other.
     - serious
     - One slot order for rows and kernel: slot j is the tap for offset
       j - 3 and multiplies b(k - j + 3).
     - ``asymmetric``
   * - R3
     - Bins inside a modulated blocker that dip below the threshold become
       rows whose residual is blocker energy, and the taps come out far too
       large.
     - serious
     - A bin with flagged bins within three on both sides is a gap bin,
       neither observed nor corrected.
     - ``gaps``
   * - R4
     - The kit's 256 x 128 model ORs each write into the old word, and the
       128 x 64 register file model has the wrong ports, so simulation of a
       rewritten half is wrong.
     - serious
     - The project's own models of all three macros, with Liberty pin names
       and plain writes.
     - ``no_rows`` (three symbols, so a half is rewritten); the sign-off
       macros check on each model's pins (not run yet)
   * - R5
     - A symbol with no rows is solved from the previous symbol's factor,
       which overwrote the sums in place.
     - serious
     - First-write flags: an unwritten entry reads as zero, and a tag
       without rows gives a zero kernel and a flag.
     - ``no_rows``
   * - R6
     - Tags counted in each lane split the lanes when a reset is released
       inside the start skew.
     - serious
     - The top's sequencer gives the tag to every start in the skew window
       and passes it to each lane.
     - ``reset_skew``
   * - R7
     - One silent antenna stops all four lanes, because the estimator waits
       for its end of symbol.
     - serious
     - The estimator closes a tag by its deadline, 1,024 idle cycles after
       the tag opened or after a member that has not ended last passed a bin
       of its symbol of the tag. A start counts for the tag that it takes,
       and late bins after bin 4095 count for none (*Reciprocal-mixing
       canceller: specification*, section Tags, closing and the deadline). A
       lane without a kernel 6,400 cycles after its last input bin sends the
       symbol uncorrected (section Lane output), and a lane cuts an
       unfinished symbol short at its next start (section Lane symbol
       handling).
     - ``silent_antenna``; ``tag_rules`` for the bins that restart the
       deadline (not run yet)
   * - R8
     - With the regularization at zero the centre pivot is exactly zero, and
       a rank-1 Gram gives a pivot of zero plus rounding.
     - serious
     - The regularization has a reset value of 256 and a floor of 16. A
       pivot below half the regularization gives a zero kernel and a flag.
     - ``gaps``
   * - R9
     - Bins 4095 and 0 are neighbours, but linear windows miss it, so a
       blocker across them leaves leakage on bins 1 to 3 and 4092 to 4094.
     - serious
     - Bins are indexed modulo 4,096. The row builder holds bins 0 to 5 and
       builds the wrap rows after bin 4095. The output reads the last word
       first and the first word again at the end.
     - ``wrap``
   * - R10
     - The IR split misses the drop along a partition's M6 pins between
       sparse top straps (1.4% at a 60 um pitch).
     - serious
     - Top M7 straps at most 30 um apart over the partitions, and each
       partition's IR run fed at those landing points.
     - sign-off IR run of the lane (not run yet)
   * - R11
     - Eight top chains cannot hold the top's flops.
     - serious
     - Chain counts from the synthesized flop counts with at least 15%
       margin: 12 a lane, 14 in the estimator, 12 in the top.
     - scan insertion report and the project's chain check (not run yet)
   * - R12
     - An outline sized at 53% from synthesized area overflows once scan,
       taps, hold buffers and repair are in, and the ECO cannot move it.
     - serious
     - The outline is set at RTL freeze from the placed area of the first
       full pass, with an ECO reserve, so the frozen lane lands near 52%.
     - the project's utilization check on the frozen and ECO lanes (not run
       yet)
   * - R13
     - The status word had no source for the lanes' and the estimator's
       counts.
     - minor
     - The end-of-symbol transfer carries the lane's counts and flags, the
       estimator sends ``kernel_status``, and the top merges both.
     - ``full_scale``
   * - R14
     - A packet can change the regularization after a symbol ended but
       before it was solved.
     - minor
     - Configuration is committed when a tag opens and used for that tag
       everywhere.
     - ``config``
   * - R15
     - All four antennas cut a symbol short together. No lane sends an end
       for the open tag and the deadline never starts, so the estimator
       hangs until reset.
     - serious
     - A lane that is cut short still sends an end with ``cut_short`` set,
       which ends its link for the tag. If that end is lost, a transfer of a
       later pending tag at the link's head marks the link ended, and a tag
       whose members send no end closes by the deadline, which counts from
       the tag's opening (*Reciprocal-mixing canceller: specification*,
       section Tags, closing and the deadline).
     - ``misaligned``; ``tag_rules`` (not run yet)
   * - R16
     - One antenna whose FFT starts 1,000 cycles early opens every window
       alone, so the three healthy antennas are dropped every symbol.
     - serious
     - A start outside an open window opens a window and tag of its own, so
       no antenna can shut the others out.
     - ``misaligned``
   * - R17
     - The SRAM views are typical only, and 10% derate may not cover the
       step from TT to SS (0.63 V, 100 C), so a read that closes at sign-off
       could be late in silicon.
     - serious
     - The kit's own gates and flops are up to 1.50 times slower at SS and
       0.71 times as fast at FF as at TT. Slow and fast SRAM views are
       generated from the typical one with those ratios
       (``scripts/sram_views.py``), and the constraints add the 10% margin
       on top. The buffer read then takes about 360 ps, not 240.
     - placement of every level at SS with the scaled views
   * - R18
     - The regularization port had no tag, so the estimator could solve a
       symbol with the next symbol's value when a packet follows the last
       bin closely.
     - minor
     - The top sends the committed value with its tag at each opening, and
       the estimator keeps one value for each tag.
     - ``config``
   * - R19
     - A symbol sent uncorrected after the lane's deadline had no path to
       the status word.
     - serious
     - The lane reports ``out_uncorrected`` and ``out_tag`` with
       ``out_sos``, and the top merges the four into the status word.
     - ``silent_antenna``

Widened blocker mask
--------------------

The revised lane (*Revised lane: widened blocker mask*) was read against the
requirements and both specifications, with concrete cases worked through its
rules for the mask, the edge and gap bins, the rows and the figures. There
was no major finding. For each row below, the behaviour that the
specification now states was taken from the revised RTL and the reference
model, which agree on all twelve runs. A run named here is a run of the
revised lane (``make eco-bench``), and a model test is a test of the
reference model with the widening on (``make test-eco-model``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - With the last input bin at cycle t, the last row moves from t+6 to
       t+8, but row building was derived as three cycles later, counting
       the wait for bin k+4 twice. The measured 9 cycles (809 to 818) did
       not follow from the stated parts.
     - minor
     - Rows end two cycles later. The output adds two bin reads (6 cycles)
       and one cycle because the convolution window moves a cycle after
       each read, since a bin's mask bit needs the next bin's flag. That
       gives 9 cycles at ``CONV_UNITS`` = 3 and 17 at 1.
     - ``workload`` (first-bin latency 818 and drain 13,103 against 809 and
       13,094 on the frozen lane)
   * - R21
     - The next symbol starts in the cycle after bin 4095, one bin a cycle.
       Its first bins arrive while the eight held rows still need the kept
       bins, and its first row falls due next to the end of the symbol
       before. No rule said whether one kept set is enough, or in which
       order the end and the next row are queued.
     - minor
     - One kept set serves both symbols, because the held rows are built
       without a stall and the items of bin j are read no later than the
       cycle in which the next symbol's bin j is kept. The queue holds the
       symbol's rows, its end, then the next symbol's rows, whose first
       row comes at the earliest in the cycle after the end.
     - ``wrap``: a symbol with bins 4093 and 0 alone whose row 3 merges with
       its end, followed at once by one with bins 4095 and 7 alone whose
       row 4 is its first row and is queued right behind that end. In the
       first pair every kept flag and type of the symbol before would
       change a row.
   * - R22
     - A row is dropped for a full queue and later rows of the symbol find
       room, with 66 candidates: the cap could be read on queued rows (64
       queued, 2 dropped) or on the first 64 candidates (63 queued, 3
       dropped). An end-of-symbol transfer that finds the queue full had no
       rule.
     - minor
     - The cap counts queued rows, so a row dropped for a full queue does
       not use up one of the 64. An end that finds the queue full waits in
       its own register for the first free entry, and rows that come while
       it waits are dropped and counted. A second end that comes while one
       waits is lost. A lost end leaves the lane silent for that symbol,
       because all its rows were dropped behind the waiting end. The lane
       stays a member of the tag, its link counts as ended when a transfer
       of a later tag reaches its head, and otherwise the tag closes by the
       deadline. A tag whose only member is that lane gets the zero kernel
       with the no-rows flag, and the status word shows the lane's end as
       not seen (*Reciprocal-mixing canceller: specification*, section
       Observation rows). The tag stays busy until the generation that
       counts the lost end is cleared, at the second turn after the end was
       counted (section Symbol sequencer and tags), so the end never holds
       it for good. The reference model loses the end too.
     - Model test of the widened row cap with a full queue, on the model
       only. The bench fills a queue only behind a held link, where no row
       leaves, so no run has a later row find room. ``full_scale``: an end
       finds lane 0's queue full and waits, and the end of a symbol that
       lane 0 drops next is lost, in the frozen and the revised lane. The
       words of that run are the same whether the end is lost or kept, so
       the run shows no hang and no change to later kernels but does not
       tell the two rules apart, and in the RTL lane 0 takes the start that
       the model drops there, so no end is lost (row A4). Model test of a
       second end while one waits. ``tag_rules`` (``lost_end_rounds``,
       ``lost_end_reopened``) and ``make status-halves-bench`` for lost ends
       and the turns that clear them.
   * - R23
     - The revised lane's minimum reset, skew window, close deadline, lane
       deadline, kernel acceptance for each half, output start condition
       and ``out_uncorrected`` could be read as replaced by the amendment,
       which named whole sections of the frozen specification.
     - minor
     - The amendment lists the rules that it replaces and states that every
       other rule and figure holds unchanged, naming these.
     - ``reset_skew`` (skew window), ``silent_antenna`` (close deadline,
       lane deadline, ``out_uncorrected``), ``reset_mid`` (minimum reset),
       ``misaligned`` (tags of their own, kernels for each buffer half with
       two tags solved out of order, output with enable 0)
   * - R24
     - The end was said to follow the row of bin 3, which does not exist
       for a symbol without a blocker near bin 3, a symbol cut short at
       c = 1,000 or a dropped symbol. A start right after bin c-1 could
       leave the row of bin c-5 behind the end.
     - minor
     - The end of a complete symbol is queued at the last position of the
       row order, with the row of bin 3 when that row is queued. A symbol
       cut short gives rows 4 to c-5, and all of them are queued or counted
       before its end, also when the start comes in the cycle after bin
       c-1. A dropped symbol's end is queued at its start.
     - ``wrap``: a symbol stops after bin 4094 and the next starts in the
       following cycle, so row 4090 is built with the last bin and no held
       row is built. Every run has symbols without a row of bin 3.
       ``full_scale`` and ``misaligned`` drop symbols.
   * - R25
     - A silent antenna leaves a symbol without a kernel, which leaves by
       the lane deadline. Its drain at ``CONV_UNITS`` = 1 is about 35,140
       cycles, about 2,800 under the limit, but only the healthy drain was
       given. The first-bin figure left out the 64 cycles of start skew.
     - minor
     - The figures table gives the first bin and the drain through the lane
       deadline at both ``CONV_UNITS`` values, and the healthy first-bin
       figure includes the start skew (about 3,120).
     - Derived only. The testbench prints figures for ``workload`` alone
       and the block is built with ``CONV_UNITS`` = 3, so these figures are
       not measured by a run. ``full_scale`` sends lane 0's symbol by the
       lane deadline and checks its words.
   * - R26
     - The row of bin 4092 uses no kept value, but the kept-items table
       listed it among the rows that use the kept values of bins 0 to 6.
     - editorial
     - The table states what the lane keeps for the held rows (bin 0 with
       value and residual, bins 1 to 6 as one word with their mask bits,
       the flags of bins 1 and 4095) and which rows use each.
     - ``wrap``: every kept flag and type of the symbol before would change
       a row, and the seam rows carry bin 4095's value in row 2 and bin 0's
       in row 1.
   * - R27
     - Blockers on bins 100 and 102 (u = 1) merge into one mask, but the
       text gave a gap of u - 2 bins, which is -1.
     - editorial
     - The gap of u - 2 bins is stated for u of 2 or more, and the text
       says that the masks merge for u = 1.
     - ``gaps``: pairs with 1, 2, 3, 7 and 9 unflagged bins between them.
       Model tests of masks that touch or leave gaps.
   * - R28
     - With pilots on even bins, one flagged even bin gives one pilot a
       side in the frozen lane and two in the revised lane, and an odd one
       the reverse. The sentence on parity did not say which.
     - editorial
     - The text says that a side that held one pilot now holds two, and
       the reverse.
     - Model test of pilot rows by parity
   * - P1
     - The locked list of open items admits any row, so a check that passed
       in release 1.1 could slip to OPEN unnoticed.
     - serious
     - ``signoff/pending`` holds rows only for a power goal not yet met,
       with its latest figure, and for release 1.1's tool rows. The
       release run must end SIGNOFF PASS at the lane, the estimator and the
       ECO lane, as in 1.1.
     - The release run of 1.2 (README, Release 1.2): rmc_lane, rmc_estimator
       and rmc_lane_eco SIGNOFF PASS; ``signoff/pending`` holds the three
       tool rows of 1.1 and no other.
   * - P2
     - A goal on the top's total alone lets the top's own cells grow while
       the lanes fall.
     - moderate
     - The top's limits bound ``top_cell_power_mw`` at 3.0 mW, and the
       total's goal is the sum of the level goals (4 x 45.0 + 12.0 + 3.0).
       The top's own cells came to 2.99 mW in run ``top-p1``, so the lane
       input registers of the sequencer are clocked only after a valid word
       (run record *power-1.2*).
     - The release run's goals check at the top and the ECO's top.
   * - P3
     - Most of the power that is not stated is macro clock edges in idle
       cycles, so a goal on logic alone would be met by gating a few banks.
     - serious
     - Goals are on total power, sized for gated macro clocks, and
       ``cell_power_mw`` is recorded at the partitions. Every SRAM and each
       register-file port has its own clock gate.
     - Run record *power-1.1* (the idle edges measured) and *power-1.2*
       (after the gates); the release run's ``cell_power_mw``.
   * - P4
     - The reading could drop without a real saving, through another corner,
       a slower workload clock, or a macro view of the project's own.
     - serious
     - Mode, corner and workload are locked; the clock period in the
       designs stays 0.941 ns, the SRAMs' typical Liberty is the kit's own
       file, no window is set, and the stated macro power is unchanged.
     - The sign-off command's power check (workload clock within 1% of the
       period) in the release run; the limits files equal the locked ones
       (``signoff lock``).
   * - P5
     - Only lane 0 is measured, and the top counts it four times.
     - moderate
     - Lanes 1 to 3 are measured each on its own bench instance
       (``make power-lanes``) and the spread is recorded.
     - Run records *power-1.1* (lanes within 0.0032 mW of lane 0) and
       *power-1.2*.
   * - M1
     - A lane kernel deadline of 5,120 cycles, planned first as the lane's change, loses
       correction on healthy antennas: with antenna 3 starting 100 cycles early, its own
       tag is solved first, and the healthy tag's kernel lands about 5,400 cycles after its
       last bin.
     - serious
     - The deadline stays 6,400 cycles. The lane's change is the row gating of the
       per-antenna disable.
     - the revision's case ``disable_skew`` (antenna 3 out of step), *Verification*,
       Metal revision
   * - M2
     - The case generator refuses a case whose outcome changes at its other latency sets,
       and every case keeps 500 cycles from each deadline, so no case could show a
       deadline's margin.
     - moderate
     - No deadline changes.
     - ``make metal-src``: every case of the revision gives the same words at both other
       latency sets
   * - M3
     - Read literally, "address 4 no longer sets ``cfg_error``" drops the error for a type-3
       word to address 4 inside a symbol, and RTL, model and cases would agree on it.
     - serious
     - The rule holds between symbols only (*Metal revision: correction disabled per
       antenna*, Configuration).
     - the revision's case ``disable_error`` (address 4 inside a symbol, address 5 and 12
       between symbols)
   * - M4
     - The target check counts every scan flop in the layout on a chain and no plain flop in
       a partition, so a spare flop off the chains, or with its clock and scan pins tied,
       fails it at every level and stops the shift simulation.
     - serious
     - Spare flops are scan flops on the tree and the chains, with only D tied
       (*Floorplan and clocking*, Spare cells).
     - ``make targets-final`` and ``make scan-shift-LEVEL`` on the layouts of release 1.3
   * - M5
     - The frozen check compares the revision with whatever base the same run rebuilt, so a
       later change to a base input would move the base, remap the revision onto other
       spares and still pass, while its masks no longer fit the released wafers.
     - serious
     - A digest of each level's released base is committed (``signoff/base``), and the
       metal stage and ``make signoff`` check the rebuilt base against it.
     - ``make check-base``, and ``make test-check-base`` (a cell moved by one site fails)

Tag and close rules of release 1.5
----------------------------------

The tag and close rules of release 1.5 were read against the requirements as
*Reciprocal-mixing canceller: specification* states them (sections Observation
rows, Tags, closing and the deadline, Deadlines and latency, Symbol sequencer
and tags, Status word, Lane symbol handling and Errors) and against
*Interface* (Meeting requests). Rows T1 to T9 come from the first reading,
of rules in which lane 0's count kept a tag for 40,960 cycles after bin 4095.
The inputs of T1 and T2 were run on the reference model of releases 1.5 and
1.4 at ``CONV_UNITS`` = 3, and their cycles are the model's port cycles. T3
was run in a simulation of the top's status block alone.

The rules were then revised, so that the top follows lane 0's two buffer
halves and the wait is gone. For the revision the top's status block, the
lane's input and output stages, the convolver, the estimator's intake and
the busy rule of the reference model were read, and the status block was
simulated beside the lane by the status-halves testbench (``make
status-halves-bench``), on the frozen lane and on the revised lane of the
ECO. That testbench gives both the same starts and bins, and in every cycle
outside the status block's reset it compares the lane's take, drop and cut
with the status block's, the status block's count of held halves with the
lane's halves that are not free, and each tag's count and busy flag with the
lane's symbols of that tag. The Fix and Covered-by cells of T1 to T9 now
describe the revised design, and rows T10 to T15 are findings on the
revision. The top-level testbench was run for none of these rows, and the
reference model was not run again on the inputs of T1 and T2. T2 still needs
the fix of the design that it states; the text of T12 has been fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A dropped lane-0 symbol keeps its tag busy until 40,960 cycles after
       its bin 4095, about 45,000 cycles from its start, where release 1.4
       freed it when its end arrived. Antenna 0 sends whole symbols every
       4,096 cycles from cycle 600, and antennas 1 to 3 whole symbols with
       three blockers every 37,946 cycles from 1,003. Lane 0 drops 13 of
       its 20 symbols, and each of its starts opens a window of its own, so
       at 38,949 all eight tags are busy. Antennas 1 to 3 then take tag 2 of
       lane 0's window, which had already closed with the zero kernel of
       lane 0's dropped symbol. Their rows are discarded and their symbols
       leave with that zero kernel, and so do their symbols of 76,895 with
       tag 0. Release 1.4's model gives them tags 3 and 5 and kernels from
       their own 45 rows. A faulty antenna 0 thus costs the others their
       correction.
     - serious
     - Fixed. The top follows lane 0's two buffer halves from the starts and
       bins that it passes to lane 0 and from lane 0's last output bins, and
       decides each start in the cycle in which the lane decides it
       (*Reciprocal-mixing canceller: specification*, section Symbol
       sequencer and tags). A dropped symbol leaves the count in that cycle
       (T12), and every symbol that lane 0 takes leaves at its word or at its
       cut. The 40,960-cycle wait is gone.
     - ``make status-halves-bench`` on both lanes (T10). The input given
       was not run again.
   * - T2
     - A cut lane-0 symbol frees its tag at the cut, but its end reaches the
       top later (the lane queues it eight cycles after the start, behind
       any rows). If the tag opens again in between and lane 0 starts with
       it, the stale end lands in the new record, because lane 0 is now a
       member. Antennas 0 to 3 start at 600. Antenna 0 stops after 3,000
       bins of a symbol with 50 blockers nine bins apart from bin 8 (36 rows
       dropped), so tag 0 closes by the deadline. Antennas 1 and 2 in turn
       open tags 1 to 6 with 60-bin symbols every 100 cycles from 10,000.
       Antenna 0 starts at 12,000 with tag 7, which cuts its symbol and
       frees tag 0. Antenna 3 joins tag 7 with a symbol sent in runs of 200
       bins with pauses of 1,000 cycles, which holds the estimator, and
       antenna 0 starts again at 12,002 with a whole symbol, which opens
       tag 0. Its word at 34,826 is cf1f0024, with the cut symbol's dropped
       rows, instead of cf0f0000. Release 1.4's model keeps tag 0 busy until
       the cut end arrives, and gives tag 1 and df0f0000. The wrong fields
       remain when the new symbol's own end comes after the word or is
       lost. Lanes 1 to 3 never hold a tag, so their cut ends can land in a
       reopened record in the same way, which release 1.4 allowed as well
       (found by reading only).
     - moderate
     - Fixed in release 1.6 (section Tag and close rules of release 1.6).
       A tag opens again only when no lane can still send an end, a row or
       an output start of its earlier use: the top counts every lane's
       symbols until they leave the lane and every lane's ends until the
       estimator takes them, and clears the ends that were lost in
       generations (*Reciprocal-mixing canceller: specification*, section
       Symbol sequencer and tags). The record's member rule and the
       estimator's owed-end rule are gone, and section Status word says
       that everything that reaches a record belongs to its tag's present
       use.
     - ``tag_rules`` (``late_cut_end``, ``late_cut_end_lane2``), which fails
       on the RTL of release 1.5 (lane 0's word 0xFF1F007F for 0xFF0F0000,
       and 0xCF4F007F for 0xDF0F0000 on lane 2) and passes on release 1.6's
   * - T3
     - The RTL decrements a tag's count once when a symbol of the tag is
       cut and another one's word is captured in one cycle. That happens
       under overload, where lane 0 holds two symbols of the newest tag.
       The text and the reference model count both events. In the
       simulation, tag 3 held two symbols and kept a count of 1 after both
       had left, and stayed busy until the wait after the first symbol's bin
       4095 ran out, about 23,800 cycles later than the rule frees it.
     - minor
     - Fixed. The count now drops by the number of symbols that leave in
       the cycle (``removed``): one each for a cut, a word and a drop, and
       two when a cut and a word are of the same tag. At most two leave in
       one cycle (T6).
     - ``make status-halves-bench``: a cut and a word in one cycle 8 times
       on the frozen lane, 4 of them of one tag, and 14 times on the revised
       lane, 8 of one tag, with every count compared in every cycle
   * - T4
     - The busy rule relies on a symbol's last bin leaving within 37,946
       cycles of its bin 4095. That holds at ``CONV_UNITS`` = 3 for every
       symbol that lane 0 takes. The worst case is a symbol behind one in
       the other half that left by the lane deadline, about 2,304 + 2 x
       12,317 = 26,940 cycles, and about 18 more on the revised lane. At 2
       it is about 35,140 cycles. At 1 it is about 59,750 cycles, and then
       the word's capture after the wait would take the 4-bit count from 0
       to 15, which holds the tag until reset. The figures table gives the
       37,946 cycles without the wait for the other half or the value of
       ``CONV_UNITS``.
     - minor
     - No longer applies, because the wait is gone. The busy rule now
       relies on no bound on the time to the last bin, and a word never
       comes for a symbol that has left the count, at any ``CONV_UNITS``.
       The figures table's 37,946 cycles are no longer used by the rule.
     - Derived only
   * - T5
     - A start that makes an antenna a member of the open tag does not
       restart the deadline in the RTL, because the estimator sets the
       member bit a cycle later. The text and the reference model count it.
       A start can join a tag that is open at the estimator only under
       overload, and the two differ only when it comes in the cycle in which
       the count reaches 1,024. This was so in release 1.4 as well.
     - minor
     - Fixed. The estimator's intake now counts a start with the open tag
       from an antenna that has not ended (``bin_of_tag``), whether or not
       the antenna is a member yet, so the start restarts the count in its
       own cycle, as the text and the reference model say.
     - Found by reading only. No run shows the cycle.
   * - T6
     - The count can exceed 15 only when more than 15 lane-0 symbols of one
       tag are counted at once, which needs overload and dropped symbols
       (T1).
     - none
     - None needed. The count now has two bits and needs no saturation,
       because it never exceeds 3. At most two lane-0 symbols hold a half,
       and a start is counted from its own cycle to the next, in which lane
       0 decides it. A start that cuts a symbol takes that symbol off in
       its own cycle, so three symbols of one tag need two held halves and
       a start that lane 0 then drops. A drop never comes in the cycle of a
       cut, which needs the start before it taken, or of a last bin, which
       leaves a half free for it, so at most two symbols leave in one
       cycle. Every removal is of a symbol that was counted, so the count
       never goes below 0.
     - ``make status-halves-bench``: a count of 3 in 123 cycles on the
       frozen lane and 115 on the revised lane
   * - T7
     - Reset mid-symbol, a start in the first cycle after reset, a lane-0
       start in the cycle in which bin 4095 was due, and an antenna that
       stops mid-symbol were worked through the rules.
     - none
     - None needed. Reset clears the counts and the status block's view of
       lane 0's halves and symbol, and the lanes empty their halves, so no
       word of the old use comes. Starts at both edges of a reset are
       decided alike (T11). A start as the 4,096th word cuts the symbol at
       4,095 bins in the lane, the top and the estimator alike, and takes
       it off the count. A lane 0 that stops keeps its half filling and its
       tag busy until its next start, as the Overload paragraph of section
       Symbol sequencer and tags says, and late bins of any antenna restart
       no deadline. No wait is left to outlast a reset.
     - ``reset_mid``, ``reset_skew``, ``silent_antenna``; ``tag_rules``
       for late bins; ``make status-halves-bench`` for the count across
       resets and starts in place of bin 4095
   * - T8
     - Under overload a member can start again with the open tag, so the
       tag holds two of its symbols.
     - none
     - None needed, because the start and the second symbol's bins count
       for the tag, as the text says. Once the member's end of the first
       symbol is taken, the link has ended and no longer restarts the
       count, and an end that is lost leaves at most 4,096 bins to count.
     - Found by reading only
   * - T9
     - The requirements' figures were checked against the change: the
       first bin within 7,000 cycles, the lane deadline of 6,400 cycles,
       the exact first-bin figures, a bin every 3 cycles, at most 1,024
       idle cycles for an antenna that stops, and no silent, stopped or
       faulty antenna holding up the others.
     - none
     - None needed. The revision's only new restart of the deadline is a
       start that makes its antenna a member (T5), which the figures
       already count. The exact figures assume a close by the members'
       ends, which the revision does not touch. The busy flags change only
       which tag a window takes, and with no wait a faulty antenna 0 holds
       at most the tags of the two symbols in its halves.
     - Derived only
   * - T10
     - The top decides each lane-0 start from what it passes to lane 0 and
       from lane 0's last output bins, and must reach the lane's decision
       in every cycle, for the frozen lane and for the revised lane, whose
       feed and convolver window the ECO changes.
     - none
     - None needed. The status block decides a start in the cycle after
       ``lane_in_sos``, as the lane does from its port register. It cuts
       when the symbol before was taken and has bins to come, which is the
       lane's ``filling``, so a start while a dropped symbol arrives (the
       lane's ``dropping``) or in the cycle after a dropped start cuts
       nothing. A start in the cycle after the start that it cuts reads
       that start's decision of the same cycle. A half counts as free from
       the cycle of its last bin on ``out_valid``, which is the cycle in
       which the lane's half turns free, one cycle after the convolver's
       ``done``. The revised lane keeps ``done`` one cycle ahead of the
       last bin, so the same view serves both lanes.
     - ``make status-halves-bench``: 3,002,734 cycles on the frozen lane
       (742 starts, 459 taken, 283 dropped, 286 cuts, 237 of them in the
       cycle after the start that they cut, 143 starts while a dropped
       symbol arrived) and 3,001,656 on the revised lane (869, 560, 309,
       379, 319, 157), with no difference. ``make
       test-status-halves-bench``: with the half counted free a cycle
       after its last bin, the testbench fails at the first start decided
       in a last bin's cycle, where the new symbol's tag is left free.
   * - T11
     - The status block leaves reset one cycle before lane 0's port
       register and two before the lane's own logic. A start in the status
       block's first reset cycle, or in the first cycle after its reset,
       meets the two at different resets.
     - none
     - None needed. A start in the status block's first reset cycle still
       reaches lane 0, which takes it, but the lane's reset empties the half
       two cycles later, and the status block counts nothing in reset. The
       sequencer's lane registers are reset with the status block, so the
       first start after a reset reaches lane 0 once its port register is
       out of reset, and both decide it. This needs a reset of at least
       three cycles at ``rst_n``, which the minimum of 16 cycles (section
       Resets) covers.
     - ``make status-halves-bench``: 15 and 21 resets, 5 and 8 starts in
       the status block's first reset cycle, 6 and 9 in the first cycle
       after a reset. Trials with resets of 1, 2, 3, 4 and 8 cycles (not a
       target) failed at 1 and 2 cycles and passed from 3.
   * - T12
     - Section Symbol sequencer and tags says that a dropped symbol is never
       counted. The status block counts every lane-0 start in its own cycle
       and takes a dropped one off in the next, when lane 0 decides it, so
       the tag is busy for one cycle, and the reference model does the same.
       Under overload, a window that needs a tag in that cycle while the
       other seven are busy opens nothing, where the text would open the tag
       again.
     - minor
     - The section now says that a dropped symbol is counted only in the
       cycle of its start, because lane 0 decides a start a cycle after the
       top sees it. The design needs no change.
     - Found by reading only. The testbench's counts follow the RTL.
   * - T13
     - The status block takes a start from ``lane_in_sos`` alone, and the
       lane only with its valid.
     - none
     - None needed. The sequencer raises ``lane_sos`` only with
       ``lane_valid``, because a start is never taken as a configuration
       word.
     - Found by reading only
   * - T14
     - The status block's view of lane 0 must hold in scan mode as well.
     - none
     - None needed. The view and the counts run on the ungated clock with
       no ``scan_en`` term. Shifting loads every register, so the view is
       defined again after the reset that follows a scan test, like every
       other register of the block. With ``scan_en`` held high and no
       shifting, which opens every clock gate, the lane and the status
       block still agreed.
     - Trial of the status-halves testbench with ``scan_en`` high on the
       frozen lane (not a target)
   * - T15
     - The metal revision changes the lane's row gate and the top's
       configuration decoder, not the lane's halves or the status block.
     - none
     - None needed, for the same reasons as T10.
     - Trial of the status-halves testbench on the metal revision's lane
       (not a target), which gave the frozen lane's counts

Tag and close rules of release 1.6
----------------------------------

Release 1.6 changes the tag rules so that a tag opens again only when no
lane can still send a row, an end or an output start of its earlier use
(*Reciprocal-mixing canceller: specification*, sections Observation rows,
Tags, closing and the deadline, Symbol sequencer and tags, Status word and
Errors, and *Interface*, Meeting requests). The rules were read in three
rounds, each by reviewers who had no part in them, against the requirements,
the specification and the RTL of the top's status block, sequencer and row
stations, the estimator's intake and the frozen and revised lanes. Rows A1 to
A5 and B1 to B4 come from two readings of the first form, in which a lane's
ends were cleared after its row station had been empty for 255 cycles since
the lane's last start, and lanes 1 to 3 held a tag until their last output
bin. Rows C1 to C4 come from the reading of the second form, with the two
generations of ends and the release of lanes 1 to 3 at the output start, and
rows D1 to D6 from the reading of the third form, which adds the limit of
four tags a lane. The reviewers simulated the top with probe testbenches of
their own, outside the project, with a monitor that checks at every tag
opening that no lane still holds anything of the tag's earlier use (an end
not yet made, a row or end in its queue, link register or station, a waiting
end, or a half of the tag that has not left), and proved the monitor on
copies of the RTL broken on purpose. Those testbenches are not part of the
project and are not run in CI. Cycle numbers are the probes' port cycles.

Under the rules of release 1.6, rows T2 and T12 of the section before are
fixed by the design, T1 is fixed for its own input and its class of fault is
rows C1 and D1, and T7 holds for every lane. T9's statement that a faulty
antenna holds at most the tags of its two halves no longer holds (rows C1,
D1 and D3). R22's fix cell gives the present rule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - A start that finds every tag busy takes the newest tag W. If W's last
       hold drops in the same cycle, W opens for another start in the next
       cycle, before the status block has counted the first start, which
       then belongs to neither use. A unit testbench of the sequencer and
       status block showed it: antenna 2's start takes tag 7 at cycle 8,730
       as tag 7's kernel leaves, and tag 7 opens at 8,731. Release 1.5 had
       the same gap for lane 0.
     - minor
     - Fixed. A start that takes the newest tag without opening a window
       keeps that tag from opening in the next cycle (section Symbol
       sequencer and tags). The same unit testbench then opens no tag.
     - Model test of the rule. No run of the top's testbench reaches the
       coincidence.
   * - A2
     - The case files had not been regenerated when the RTL changed, so
       ``tag_rules`` failed.
     - moderate
     - Fixed. The cases were regenerated from the model of the final rules
       and every run passes.
     - The top's testbench, all twelve runs
   * - A3
     - The bounds behind the wait for lost ends were loose: an end is made
       within 12 cycles of its event (10 on the frozen lane, 12 on the
       revised one), and it reaches an empty station within about 80
       cycles, when up to 64 pushes hold off the queue's reads.
     - minor
     - Fixed in the text and the RTL comment, which give these bounds.
     - Measured by the status halves testbench (at most 36 empty cycles
       before an end arrived, and 69 transfers from an end's making to its
       take)
   * - A4
     - ``full_scale`` is said to lose an end, but in the RTL lane 0 takes
       the start at cycle 68,630 that the model drops, so no end is lost in
       the top's testbench, before or after the change.
     - minor
     - Open. The words are the same either way, so the run passes, but the
       run does not show a lost end. ``tag_rules`` and the status halves
       testbench do.
     - Probe of the top's testbench
   * - A5
     - The status block's assertion (an end taken with none counted) cannot
       see a tag that opens too early, or an end cleared while another of
       the tag is still counted.
     - minor
     - The status halves testbench checks those cases against an exact
       count of each lane's ends.
     - ``make status-halves-bench``
   * - B1
     - An antenna that restarts every 5 to 270 cycles kept every tag busy
       for as long as it restarted: its lane's idle count restarted at each
       start, so its lost and saturated end counts were never cleared.
       With antennas 1 to 3 (0 to 2) sending whole symbols every 37,946
       cycles and the fourth restarting every 100 cycles, every start found
       all tags busy from cycle 266,622, and lanes 0 to 2 were sent
       uncorrected from 277,151. Release 1.5 corrected every healthy symbol
       on the same input.
     - serious
     - Fixed in the second form. Ends are counted when the lane makes them,
       in two generations, and a lane's older generation is cleared when
       the estimator has taken 96 transfers from its station or the station
       has been empty 255 cycles in a row, whatever the lane's starts.
     - Row C1 for the remaining class. Reviewer's sweep of restart periods
       on the second form. ``make status-halves-bench`` (fast restarts with
       ends lost, and a check that each tag is free two turns after its
       last end is resolved).
   * - B2
     - Lanes 1 to 3 held a tag until their last output bin, so with four
       antennas 100 cycles apart all eight tags were busy for up to 11,689
       cycles of each 37,946-cycle period, and an extra start of antenna 0
       joined antenna 3's tag and mixed its rows into antenna 3's kernel.
     - moderate
     - Fixed in the second form. Lanes 1 to 3 release a symbol at its output
       start, since a half that is sending takes no kernel and the record
       needs only its output start. At most 4 to 8 tags are then busy on
       the reviewer's inputs, as in release 1.5.
     - Reviewer's probe; ``make status-halves-bench`` for the release
   * - B3
     - The changed text left out parts of the rule (the restarts of the
       wait, the symbol in progress, saturated counts in overload).
     - minor
     - Fixed in the specification's sections Full queue, Symbol sequencer
       and tags, and Errors for the final rules.
     - Reading
   * - B4
     - The reference model gives a tag without rows its kernel after the
       whole solve, where the specification gives 2 cycles (section Solve
       time).
     - minor
     - Fixed in release 1.7: the model gives such a tag its zero kernel 2
       cycles after the close, since that timing now decides whether a lane
       is full.
     - Model tests of the 2-cycle kernel; ``no_rows``
   * - C1
     - An antenna that restarts every cycle or two (every 5 cycles on the
       revised lane) still kept every tag busy under the second form, since
       each restart opens a window and its ends hold their tags while they
       wait in its queue or until their generation is cleared. Antenna 0
       starting a one-bin symbol every cycle from 2,000 to 337,513, beside
       antennas 1 to 3 with whole symbols every 37,946 cycles: at 114,841
       antenna 1's start found every tag busy, and 9 of the 27 healthy
       symbols were sent uncorrected (6 of 27 at every 2 cycles). Release
       1.5 corrected all of them.
     - serious
     - Fixed in the third form for one restarting antenna. A lane whose own
       symbols and ends keep four tags busy opens no window, and a start of
       such lanes alone takes the newest tag as when every tag is busy
       (section Symbol sequencer and tags). Two antennas that restart
       together remain open (D1).
     - Reviewer's 70 restarter inputs on the third form, every healthy
       symbol corrected. Model test of an antenna restarting every cycle or
       every other cycle beside three healthy ones.
   * - C2
     - The stated bounds counted queue entries where the generations count
       transfers taken after the top's count, which comes up to 12 cycles
       before the lane makes the end. Measured: 68 transfers ahead of an
       end, 69 with the end, and 75 to 77 empty cycles with a restart every
       cycle, against 96 and 255.
     - minor
     - Fixed in the text. A lost end can hold its tag for about 48,800
       cycles if its lane sends a transfer every 254 cycles (derived, not
       run).
     - Reviewer's probe
   * - C3
     - Other documents still described the first form's wait.
     - minor
     - Fixed in *Verification* and *Testbench cases*.
     - Reading
   * - C4
     - The handover between the two counts, the release of lanes 1 to 3 at
       the output start, and the turn were worked through for dropped, cut,
       complete and stopped symbols on every lane.
     - none
     - None needed. The two counts overlap or meet in one cycle. A sending
       half takes no kernel, its rows and end were counted by its bin 4095,
       and the record's output start lands a cycle before a reopening could
       clear it. No end saw more than one turn between its count and its
       take.
     - Reviewer's monitor on 94 inputs on the frozen lane and 75 on the
       revised lane, about 911,000 openings and 1.9 million lost ends, with
       no violation
   * - D1
     - Two faulty antennas can still keep every tag busy. Antenna 0
       restarting every 10 cycles with 9-bin symbols and antenna 3 every
       100 cycles with 60-bin symbols, both from cycle 2,000 to 337,513,
       beside antennas 1 and 2 with whole symbols every 37,946 cycles: lane
       3 stays under the limit and opens a window about every 100 cycles,
       lane 0 at the limit takes each new tag with its next start, and its
       saturated end counts hold those tags until their generations clear.
       At 38,949 antenna 1 found every tag busy, and 10 of the 18 healthy
       symbols left uncorrected. Over 60 such inputs, 15 failed on the
       frozen lane (99 of 1,080 healthy symbols) and 14 on the revised lane,
       where release 1.5 corrected every healthy symbol.
     - serious
     - Fixed in release 1.7 (section Tags held by a lane, release 1.7): a
       lane that holds two tags takes only its own tags again, so every lane
       that holds at most one finds a free tag.
     - ``tag_rules``, scenario ``two_restarters``, failing on release 1.6's
       RTL; reviewers' probes of release 1.7
   * - D2
     - A lane at the limit joins the windows of healthy antennas as a member,
       since the estimator makes a lane a member of any pending tag that it
       starts with, and its rows then go into their kernels. Antenna 3
       restarting every 300 cycles with dense rows of another leakage: the
       close of tag 6 at 43,483 took 37 of its rows beside 12 from each
       healthy lane, and the healthy symbols' error after correction was
       0.89 to 1.02 of their error without it. Over 12 such inputs, 45 of
       324 healthy symbols kept more than half their error, against 11 in
       release 1.5.
     - moderate
     - Changed in release 1.7: a full lane's start is not told to the
       estimator, so it makes its lane a member of no tag. A lane that is not
       full still joins healthy windows, and rows F3 and F9 remain.
     - Reviewer's probe only
   * - D3
     - The limit counts a lane's start three cycles late, so an antenna that
       restarts every cycle opens six windows by itself and reaches eight
       tags by joining others. The text said that it leaves four tags to the
       others.
     - minor
     - Fixed in the text, and in release 1.7 by the design: a lane's start
       is counted from the sequencer's next cycle.
     - Reviewer's probe; model test of a restarting antenna
   * - D4
     - An antenna that recovers from restarting can lose its first healthy
       symbol: a start 47 to 301 cycles after its last restart is turned
       away by the limit and takes the newest tag, whose kernel has left,
       and the symbol leaves uncorrected. At 501 cycles or more it does not.
     - minor
     - Open. In release 1.7 the recovering start is taken as a full lane's
       while the last two restart tags are held, up to about 14,000 cycles
       after a restarter every 100 cycles; the symbol shares the last
       restart's tag.
     - Reviewer's probe only
   * - D5
     - Four antennas out of step, each with 64 rows a symbol, miss the first
       bin figure for half their symbols, since the estimator solves their
       tags one after another. Releases 1.5 and 1.6 behave alike.
     - moderate
     - Open, not caused by the change. The first-bin figure assumes antennas
       in step (*Reciprocal-mixing canceller: specification*, section
       Deadlines and latency).
     - Reviewer's probe only
   * - D6
     - Text: a saturated count was said to need overload, the Full queue and
       Errors texts still said "made" where "counted" is meant, and the
       cases' note did not say that ``lost_end_rounds`` now turns a start away
       at the limit.
     - minor
     - Fixed in the specification and *Testbench cases*.
     - Reading

Tags held by a lane, release 1.7
--------------------------------

Release 1.7 replaces the limit of four tags a lane, which let two faulty
antennas keep every tag busy (row D1), by a bound on the tags that each lane
holds (*Reciprocal-mixing canceller: specification*, Symbol sequencer and
tags, Overload, Configuration, Status word and Errors, and *Interface*,
Meeting requests). The change was read in two rounds, each by two reviewers
who had no part in it, one probing the top with testbenches of their own and
one reading the text and the RTL against the requirements. Rows E1 to E6
come from the first form, in which starts that came early in their antenna's
symbol kept at most two tags busy through windows of their own. It was
replaced. Rows F1 to F12 come from the second form, which release 1.7 keeps.
The probes ran outside the project and are not run in CI. Cycle numbers are
the probes' port cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - First form: a start was early when it came within 16,384 cycles of
       its antenna's start before and that symbol still had bins to come,
       and early starts alone kept at most two tags busy through early
       windows of their own. Starts after a complete symbol were never
       early and so not bounded at all. An antenna sending whole 4,096-bin
       symbols every 4,100 cycles at one bin a cycle, beside antennas 0 to 2
       at one bin every 9 cycles, opened tags 1 to 7 behind the healthy tag
       0, which was open at the estimator from 1,005 to 37,880, and the
       healthy starts at 38,948 found every tag busy. 15 of 36 healthy
       starts got no tag of their own at a period of 4,100 cycles, against 0
       in release 1.6, whose limit counted the ends waiting at that lane's
       link head.
     - serious
     - Fixed in the second form. A lane holds a tag through its symbol and
       end counts and through its membership while the tag's kernel is
       due, and a lane that holds two takes only its own tags again
       (*Reciprocal-mixing canceller: specification*, Symbol sequencer and
       tags). The antenna of this input then holds two tags and every
       healthy start opens a tag of its own.
     - Model test of whole symbols every 4,100 cycles beside healthy
       antennas; reviewer's probe of the second form (row F4)
   * - E2
     - First form: an antenna restarting every 16,384 cycles or more made
       ordinary starts, and its tags waited in the estimator's opening
       order behind the open healthy tag. Three such antennas beside one
       healthy antenna took every tag, and 5 of 11 healthy starts took
       another antenna's tag. Release 1.6 behaves alike.
     - serious
     - Fixed in the second form, whose held tags include kernels still due,
       so that each such antenna holds two tags at most.
     - Model test of restarters at 20,000 cycles; reviewer's probe (F4)
   * - E3
     - First form: an early window, like any opening, ended the open
       ordinary window, so in-step healthy antennas started a few cycles
       apart were split over two or three tags solved one after another,
       and some left uncorrected by the lane deadline (31 of 600 in-step
       groups split, 3 of 1,800 healthy symbols uncorrected in the
       reviewer's probe). A group cut short together took a faulty
       antenna's early tag, and ``no_rows`` split the same way.
     - serious
     - Fixed in the second form, which has one kind of window and leaves
       the window rules of release 1.6 to every lane that is not full.
     - Reviewer's probe of the second form (F4); ``no_rows``
   * - E4
     - First form: the restart test counted early lanes, so an antenna
       restarting every cycle restarted every healthy window that it
       shared a cycle with.
     - moderate
     - Fixed in the second form: a full lane's start neither joins nor
       restarts a window.
     - Reviewer's probe (F4)
   * - E5
     - First form: early tags kept the estimator from healthy tags, and an
       antenna recovering from restarts lost its first whole symbol for up
       to 16,383 cycles after its last restart.
     - moderate
     - The second form bounds each faulty lane to two tags, pending ones
       included. The estimator's opening order stays (row F9), and the
       recovering antenna is row D4.
     - Reviewer's probe
   * - E6
     - First form: the RTL followed the text cycle by cycle (the age test
       at 16,383 and 16,384 cycles, 4,095 and 4,096 words, a start in the
       cycle after a start, resets), and no tag opened while busy in
       187,183 openings of the reviewer's probe.
     - none
     - None needed; the form was replaced.
     - Reviewer's probe of 1,159 inputs on the frozen and revised lanes
   * - F1
     - Second form: a lane holds a tag through its symbol and end counts and
       through its membership of a tag whose kernel is due, a lane that
       holds two is full, and a full lane's start takes one of its own tags
       without the estimator being told. The bound was read cycle by cycle
       (the start at the lane input counted at once, membership cleared at
       the reopening a cycle before the opener sets it, the hold of every
       tag taken in the previous cycle, resets) and holds: no lane holds more
       than two tags and every busy tag is held by one, so a lane holding at
       most one always finds a free tag.
     - none
     - None needed. The status block asserts both facts in every cycle
       (``rmc_top_status``), so every run of the top's testbench and every
       mutant run checks them.
     - Reviewer's probe of 240 faulty runs of 600,000 cycles and 48 runs
       with resets, 4,800 healthy symbols corrected; the status block's
       assertions; ``make status-halves-bench``
   * - F2
     - An antenna that cuts its own symbol short once finds its lane full if
       it still holds its symbol before: lane 0 until that symbol's last
       output bin, lanes 1 to 3 until its output start. Antenna 0 at one bin
       every 9 cycles, cut after 1 to 1,300 bins at 44,446 while lane 0 sent
       its symbol of 2,000 until 51,936: the start took the cut tag 1, whose
       kernel came from 50 rows of the other antennas, and the whole symbol
       left corrected with that kernel and not flagged. A group cut short
       together within about 12,000 cycles of a start behaves alike for
       lane 0. Release 1.6 passes these inputs. No faulty antenna is
       involved: the symbol lost is the restarting antenna's own.
     - serious
     - Open. The specification states it (Symbol sequencer and tags,
       Errors). Judging a cutting start without the cut symbol's tag, or
       releasing lane 0's tag at its output start, would break the bound of
       F1 or change the status word, and was not done.
     - Reviewers' probes (7 of 100 cut sweeps at one bin every 9 cycles);
       ``misaligned``
   * - F3
     - After a lost end the lane's link has not ended, so a full lane's
       start that takes that tag again sends rows into the tag's passes, and
       its end ends the link.
     - minor
     - Stated in Full queue. It needs a lost end and a faulty antenna
       together.
     - Reviewer's probe
   * - F4
     - A full lane's start and its bins count at the estimator as bins of
       the lane's last start that it was told of, up to its bin 4095, so they
       can restart that tag's close deadline while its link is live. The
       bound is T8's.
     - minor
     - Stated in Tags, closing and the deadline.
     - Reading
   * - F5
     - A full lane's rows of a tag that is still open wait at its link's head
       behind its end of the tag until the tag closes, and the lane's turns
       stop meanwhile, so it stays full for as long.
     - minor
     - Stated in Symbol sequencer and tags and Overload; only the faulty
       lane is affected.
     - Reviewer's probe (a lane full from 48,003 to 84,823)
   * - F6
     - A full lane's start gets the threshold and enable committed last and
       its tag's regularization; a hidden symbol's end and output start land
       in its lane's entry of the tag's record.
     - minor
     - Stated in Configuration and Status word.
     - Reading
   * - F7
     - The status halves testbench opens no tag and delivers no kernel, so
       the membership term of the held tags is not exercised there.
     - moderate
     - The status block's assertions of F1 run in every run of the top's
       testbench, where tags open and kernels come.
     - Top's testbench, twelve runs
   * - F8
     - ``lane_full`` is combinational (held registers, the count of eight
       bits, the free starts, the opening), where release 1.6 registered it.
     - minor
     - None needed: the routed top meets setup with +89.2 ps at SS (run
       record ``tags-1.7``).
     - Sign-off's slack check of the top
   * - F9
     - Faulty antennas can still hold up healthy tags through the
       estimator's opening order: one opens tags with dense rows, or sends a
       slow symbol whose bins restart its tag's deadline, ahead of a healthy
       tag. Antenna 3 sending one 4,095-bin symbol a bin every 9 cycles from
       30,000 beside three antennas at one bin a cycle: the healthy symbols of
       39,946 left uncorrected 6,435 cycles after their last bin, and a
       stopped healthy antenna's tag closed up to 2,347 cycles after its last
       bin instead of 1,024. 25 of 4,776 healthy symbols in the reviewer's
       sweeps. Release 1.6 behaves alike.
     - serious
     - Open, not caused by the change; the class of row D5. Each faulty lane
       now has at most two pending tags, against six in release 1.6. A bound
       on a tag's open time at the estimator, or serving a later tag whose
       members have ended, would need the estimator changed.
     - Reviewers' probes
   * - F10
     - An antenna recovering from restarts finds its lane full while its
       last restarts' tags are held, and its first whole symbol takes one of
       them: up to 1,000 cycles after the last restart at one bin a cycle,
       and up to 34,146 cycles at one bin every 9 cycles, where those tags'
       kernels wait behind the healthy tag. 154 of 300 recovery sweeps, 113
       of them left unflagged with another kernel (release 1.6: 113 of 300,
       by joining the newest window).
     - serious
     - Open; row D4, wider. Flagging such a symbol as uncorrected would need
       the lane changed.
     - Reviewer's probe
   * - F11
     - A lost end can hold its tag for as long as its link stalls behind a
       later pending tag, since the stalled station neither takes nor stays
       empty, so no turn comes (49,909 cycles seen, and to the end of one
       run). Only the faulty lane's own two tags are affected.
     - minor
     - Stated in Symbol sequencer and tags.
     - Reviewer's probe
   * - F12
     - The hold of every tag taken in the previous cycle was never
       exercised: a copy without it passed 692 probe inputs and the top's
       testbench.
     - minor
     - Open; no input reaches the coincidence of a tag's last hold dropping
       in the cycle of a start that takes it.
     - Not covered
