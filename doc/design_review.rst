Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every row below is a fault that
they could show, with the fix that the specification now carries and the
test or run that covers it. Rows R15 to R19 come from a second reading of the
plan, rows P1 to P5 from the review of the plan for release 1.2, the same block at
lower power, and rows M1 to M5 from the review of the plan for release 1.3, spare cells
in the base and a metal revision that disables correction per antenna. A test named here is a run of the top-level testbench (*Verification*)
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
     - The estimator closes a tag at a deadline after its first end, a lane
       without a kernel by its own deadline sends the symbol uncorrected,
       and a lane cuts an unfinished symbol short at the next start.
     - ``silent_antenna``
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
       and a transfer of another tag at a link's head ends the open tag for
       that link.
     - ``misaligned``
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
       waits is lost. Worked through the estimator's close rules, a lost end
       leaves the lane silent for that symbol, because all its rows were
       dropped behind the waiting end. Its tag closes without the lane's end
       or, used by no other lane, never opens. Nothing waits for the end, so
       the rule costs status bits and not a hang. *Reciprocal-mixing
       canceller: specification*, section Observation rows, now gives the
       rule and what the ports show, and the reference model loses the end
       too.
     - Model test of the widened row cap with a full queue, on the model
       only. The bench fills a queue only behind a held link, where no row
       leaves, so no run has a later row find room. ``full_scale``: an end
       finds lane 0's queue full and waits, and the end of a symbol that
       lane 0 drops next is lost, in the frozen and the revised lane. The
       words of that run are the same whether the end is lost or kept, so
       the run shows no hang and no change to later kernels but does not
       tell the two rules apart. Model test of a second end while one
       waits.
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

