Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every row below is a fault that
they could show, with the fix that the specification now carries and the
test or run that covers it. Rows R15 to R19 come from a second reading of the
plan. A test named here is a run of the top-level testbench (*Verification*)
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
     - ``pivot``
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
