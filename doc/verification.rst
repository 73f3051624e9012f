Verification
============

The top-level testbench (``rmc_tb``) places one ``rmc_top`` as ``dut`` and
drives its four antennas with vectors from the reference model. It compares
every word on ``out0`` to ``out3`` with the model's words, in order, and
checks the rules of *Interface* that can be seen at the top's ports. The
bench does not look inside the design, override parameters or write files,
so the same bench can run on the RTL and on netlists.

Testbench
---------

A run is chosen with ``+test=NAME`` and reads its vectors from
``tests/cases/NAME/``, relative to the repository root. The clock period is
taken from ``+period_ns`` (0.941 ns when absent) and rounded to whole
picoseconds.

* ``rst_n`` is held low for the first 20 cycles. Cycle 0 is the first cycle
  with ``rst_n`` high, and every cycle in the vectors counts from there.
* Each ``ant<n>_valid`` is high in exactly the cycles that the stimulus
  lists. Between words the bench drives ``ant<n>_sos`` high and holds the
  last bin and pilot, because both must be read only with valid.
* ``rst_n`` is driven low again for each mid-run reset of the run.
* ``scan_en`` and ``scan_in`` are held at 0.
* The run lasts exactly the length given in its case file. This length is
  the watchdog: a word still missing at the end fails the run.

Inputs change on the falling edge of ``clk``, and outputs are sampled
there. An output word is counted in the cycle of the rising edge at which
the equalizer takes it, so one register between an input and an output
gives a latency of one cycle.

The last line that the bench prints is ``BENCH PASS`` or ``BENCH FAIL``.
A failing run then stops with a fatal error, so the simulator exits with a
non-zero status. The first three mismatching words of each output are
printed with their cycle, expected word and received word, and other errors
are printed up to 20.

Runs
----

The review rows are those of *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Covers
   * - ``workload``
     - Four symbols back to back at 37,946 cycles on all four antennas, with
       several blockers, pilots and nulls. This is the sustained load, and
       the run prints the figures.
   * - ``full_scale``
     - R1: a full-scale blocker (``|b|^2`` near 2^28) with 64 rows in every
       lane. R13: one lane with more than 64 candidate rows, read back from
       the status word. Lane 0 then queues 64 rows and three ends while its
       link is held by another tag, so the last end finds the queue full and
       waits. Its symbol leaves uncorrected by the lane deadline. R22: lane
       0 drops one more symbol while that end waits, and the new end is
       lost.
   * - ``asymmetric``
     - R2: leakage on one side of the blocker only, so that a swap of the
       slot order shows. Two more symbols leak 0.85 into the next bin. On
       every lane they hold blockers within 64 of the threshold on both
       sides and corrections that saturate both ways in i and in q. Their
       regularizations of 511 and 512 set and clear every bit, and each bit
       changes the words.
   * - ``gaps``
     - R3: a wide blocker whose gap bins must be neither observed nor
       corrected. R8: then the regularization written as 0 (floored to 16)
       with a rank-1 Gram from one pilot, and a full-scale rank-1 Gram at the
       largest normalization shift.
   * - ``no_rows``
     - R4: at least three symbols, so a buffer half is rewritten. R5: a
       symbol with rows followed by one without, which gives a zero kernel
       and the no-rows flag. While lane 0 sends the second symbol, short
       symbols on antennas 1 and 2 take the next four tags. The second
       symbol's tag stays busy until its status word, which must show the
       symbol's own record.
   * - ``reset_skew``
     - R6: reset released between the starts of antenna 0 and antenna 3.
       The lanes must agree from the next symbol on.
   * - ``silent_antenna``
     - R7: antenna 2 stops after bin 2,000 of a symbol and resumes two
       symbols later. The other lanes keep their timing and output, and the
       status word shows lane 2. R19 in part: the status word marks lane 2
       for the symbols that it never started. The last symbol's tag is kept
       busy as in ``no_rows``. D1: from cycle 110,000 antennas 0 and 3
       restart every 10 and 100 cycles beside whole symbols on antennas 1 and
       2 (*Testbench cases*, Restarting antennas). Each pair must be corrected
       with the kernel of its own rows within 7,000 cycles of its last input
       bin, and no lane may hold more than two tags. The run fails on release
       1.6's RTL at cycle 161,379 on ``out1``, in the pair of 39,678, on the
       frozen and on the ECO's revised lane.
   * - ``wrap``
     - R9: a blocker across bins 4095 and 0, with pilots on both sides, in
       a symbol that starts in the cycle after the one before. The two
       symbols carry opposite masks and types on their first bins, so rows
       built from the earlier symbol's bins show. The first symbol's last
       row meets its end. A later pair repeats the start in the next cycle
       without antenna 3, so the second tag opens in the first idle cycle
       after the first one's solve. It closes on the ends of lanes 0 to 2,
       its only members, and its status word shows those three ends alone.
   * - ``config``
     - R14 and R18: a packet that changes the regularization to a large odd
       value while the previous symbol is still accumulated or solved, with
       starts skewed inside the window. Threshold and enable writes (one
       symbol with enable 0), a bad address, and a type-3 word inside a
       symbol on antenna 0, which sets ``cfg_error``.
   * - ``reset_mid``
     - Resets of the minimum length (16 cycles) during the input of a
       symbol and during the estimator's solve, a start in the first cycle
       after a reset ends, and a random start state of the design.
   * - ``misaligned``
     - R16: antenna 2 starts 1,000 cycles before the others for several
       symbols, gets tags of its own, and the other three are corrected.
       R15: all four antennas then cut a symbol short together, and the
       next symbol must still be corrected. Then antenna 0 runs ahead of the
       others. Lane 0 takes a symbol with enable 0 into half 0 while half 1
       waits for its kernel, writes half 0 while it sends half 1, and drops a
       symbol that lanes 1 to 3 take, whose tag stays open after lane 0's end
       for their later rows. The rows of a later tag then wait at their
       link's head until the tag before it closes. Last, a symbol on lane 0
       waits in half 1 while the tags of three stopped antennas close by the
       deadline, and its kernel still comes before the lane deadline.
   * - ``tag_rules``
     - Eleven scenarios in one run: one or two for each of four faults of the
       earlier tag and close rules, three for mutants of the repaired rules,
       and one for each of three faults of those repaired rules (The run of
       the tag and close rules below).

Every run also exercises the checks below, the resets and the
configuration defaults. The vector files, their formats and their timing
margins are described in *Testbench cases*.

The run of the tag and close rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four faults of the tag and close rules were found at the top's ports, and the
rules were repaired (*Reciprocal-mixing canceller: specification*, sections
Tags, closing and the deadline, Lane output, Symbol sequencer and tags, and
Status word). Three faults of the repaired rules were found later, and the
rules were repaired again (same specification, sections Tags, closing and
the deadline, Symbol sequencer and tags, and Full queue). Two faults of
that repair, with one cause, were found later, and the rules were repaired a
third time, so that a tag opens again only when no lane can still send a
transfer of its earlier use (same specification, sections Full queue, Tags,
closing and the deadline, Symbol sequencer and tags, and Status word). The
run ``tag_rules`` plays a scenario for each of the seven faults of the first
two repairs, two for each fault of the third, on lane 0 and on lane 2, and
three for mutants of the repaired RTL that the mutation check left alive, one
after another and with no reset between them, because the sign-off's bench
takes twelve runs at most. The scenarios start 70,000 to 80,000 cycles apart,
``lost_end_rounds`` takes 200,000 cycles, and the run takes 1,296,817 cycles.
Each scenario's checks look at its own symbols, kernels and status words, and
the generator checks that each scenario's words are over before the next one
starts.

The first eight scenarios failed in every scenario's words on the RTL of
commit 1a566c5, before the first repair. That run was made before the last
three scenarios were added and has not been repeated with them. The whole run
fails on the RTL of commit f0b268d, before the second repair, in the words of
the last three scenarios only, and passes on the RTL of the second repair.
Each of the last three was also run on its own after the first eight, and
each of these runs fails on the RTL of commit f0b268d and passes on the
repaired RTL. The whole run with the four scenarios of the third repair fails
on the RTL of commit c0b89c5, before that repair, in 80 words: 78 of the four
new scenarios, in each of them, and the tag bits of two status words of
``lost_end_rounds``, whose rounds now take other tags. It passes on the RTL
of the third repair. The rule of the tags held by a lane (release 1.7) moved
the scenarios whose starts it changes, as their comments in the generator say,
and the run with them fails on release 1.6's RTL and passes on release 1.7's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Scenario
     - Fault before the repair, or mutant
     - Stimulus and check
   * - ``owed_end``
     - The estimator's mutant 16 of the second repair's owed-end rule: bit 1
       of a link's tag view stuck at 0 where the link's owed end was
       recognised. The rule is gone, and the scenario now shows that the
       late ends keep their tag busy.
     - Antennas 1 to 3 stop after 300 bins on tag 2, which closes by the
       deadline, and short symbols on antenna 0 take the other seven tags.
       Antennas 1 to 3 then join a new tag, which cuts their symbols short,
       and tag 2 must stay busy until the estimator has taken the cut ends.
       Antenna 0 opens tag 2 again 600 cycles later. Antennas 1 to 3 must be
       corrected with the kernel of all their rows. It plays first, since it
       needs tag 2.
   * - ``tag_reuse``
     - A tag value used again made the estimator discard the rows of a new
       symbol.
     - Four antennas start 100 cycles apart at the period of ``workload``
       (37,946 cycles) for two periods, so every start opens a tag of its
       own. Each symbol has eight rows, all before bin 210. Every symbol must
       be corrected with the kernel of its own rows.
   * - ``tag_reuse_short``
     - The same fault, after two antennas stop in mid-symbol.
     - Antenna 3 stops after 300 bins and antenna 0 after 50, then antennas
       1, 2 and 0 start full symbols 100 cycles apart. Antenna 0's symbol
       must be corrected with the kernel of all its 13 rows.
   * - ``late_rows``
     - The close deadline started when any link ended, and cut off rows that
       lanes in step built later.
     - Antennas 0 to 2 start within 10 cycles and share a tag, with rows near
       bin 10 and from bin 2,500 on, and antenna 3 starts 100 cycles later on
       a tag of its own. In a later symbol on all four, with rows from bin
       3,000 on, antenna 1 stops after 500 bins and starts again while the
       others are still sending. Antennas 0 to 2 must be corrected with all
       the rows of their tag and antenna 3 with its own, and in the later
       symbol antennas 0, 2 and 3 with all their 80 rows.
   * - ``kept_taps``
     - A later kernel overwrote the taps of a waiting half that already had
       its kernel.
     - Symbol W on antenna 0 alone, then symbol X on antenna 0 in the cycle
       after W's last bin, joined by antennas 1 to 3. Antenna 2 stops after
       2,000 bins, and antennas 1 and 2 start new symbols while X waits
       behind W with its taps. X must be corrected with the taps solved from
       the rows of its own tag.
   * - ``status_record``
     - Lane 0's status word reported another symbol when the tag value of
       lane 0's symbol opened again before the word.
     - Antenna 0 sends a symbol alone. While lane 0 still sends it, antennas
       1 (stopping after 3,000 bins), 2, 3 and 1 again start symbols, each on
       a new tag. Lane 0's status word must be 0xCE0E1000, with lanes 1 to 3
       missing and the kernel status of its own tag (0x10).
   * - ``join_dropped``
     - The estimator's mutant 31: the tag's window taken as over at once.
     - Lane 0 drops a symbol at its start, which opens a tag, and antenna 1
       starts 30 cycles later and joins it. Antenna 1 must be corrected with
       the kernel of its own rows.
   * - ``member_dropped``
     - The lane's mutant 14: a dropped symbol not flagged.
     - Lane 1 drops a symbol of a tag that all four antennas start. Lane 0's
       status word must show the drop and the tag's four ends.
   * - ``late_after_lost_end``
     - The close deadline restarted on late bins after bin 4095 of a member
       whose end was lost.
     - Antenna 3 holds the estimator until cycle 16,395 with a symbol sent in
       runs of 300 bins. Antenna 1 cuts three symbols short while its link is
       held, so the end of its next, whole symbol X is lost, and it then sends
       late bins until cycle 40,599. Antennas 0, 2 and 3 start a symbol at
       cycle 20,606. X's tag must close by the deadline within 1,100 cycles of
       opening, and the three symbols must be corrected with the kernel of
       their tag's rows.
   * - ``two_on_one_tag``
     - A tag held by two lane-0 symbols was freed at the first one's status
       word.
     - Seven tags wait behind a slow symbol on antenna 3, and antenna 1 takes
       the eighth with a slow symbol. X1 and X2 on antenna 0 find every tag
       busy and take the newest. Eight windows open between X1's status word
       and X2's, 200 cycles apart. X2's status word must show its own record, with lanes 0 and
       1 sent and kernel status 0x30 (0xCC0C3000 with the tag's two low bits).
   * - ``lost_end_rounds``
     - The lost end of a lane-0 symbol that was cut short kept its tag busy
       until reset.
     - In each of four rounds lane 0's queue fills behind a held link, and
       the end of a symbol that antenna 0 cuts short is lost. Six windows out
       of step follow in each of two symbol periods. Every whole symbol of
       those periods must be corrected with a kernel of its own rows.
   * - ``lost_end_reopened``, ``lost_end_reopened_lane2``
     - A link whose end of a tag was lost still owed it after the tag
       closed, so the estimator discarded the rows and end of the lane's
       next symbol of the tag.
     - Antenna 3 holds the estimator with a symbol sent in runs of 175 bins.
       Lane 0 (lane 2) sends P1 with 64 rows, a one-bin symbol, P2 and Y
       back to back, drops Y and loses its end, and Y's tag closes by the
       deadline with nothing of the lane. Seven 60-bin symbols take the
       other tags, and Z on the lane and Z2 beside it open Y's tag again.
       Both must be corrected with the kernel of their 34 rows, and the tag
       must close on both ends (kernel status 0x50).
   * - ``late_cut_end``, ``late_cut_end_lane2``
     - A late end of a tag's earlier use landed in the tag's reopened status
       record.
     - S1 on lane 0 (lane 2) stops after 3,000 bins with 64 rows queued and
       207 dropped, and its tag closes by the deadline without its end. S2
       cuts S1 short, and S3 starts two cycles later while a slow symbol holds
       the estimator. S3 leaves uncorrected, and lane 0's word of S3's tag
       must be 0xCF0F0000 with the tag's bits, without S1's dropped rows.

The generator requires every case to give the same words at a short and a
long set of latencies (*Testbench cases*, section Timing margins). In the
scenarios ``tag_reuse`` and ``tag_reuse_short`` every symbol has a tag of its own, and
the estimator solves the tags in turn, in the order in which they opened, so
the last antenna's kernel comes only after the solves of all the tags before
it. At the long set's solve of 2,600 cycles, antennas 2 and 3 of
``tag_reuse`` and antennas 2 and 0 of ``tag_reuse_short`` would leave
uncorrected. Their words hold up to solves of 1,400 and 1,600 cycles, so the
generator holds ``tag_rules`` to solves of at most 1,400, leaves out the long
set for it and prints a note. The design solves a tag with rows in 745 cycles (*Reciprocal-mixing
canceller: specification*, section Solve time).

The repaired rules change the outcome of five earlier runs, which were
regenerated. In ``no_rows``, ``silent_antenna`` and ``wrap`` only lane 0's
status words change (Runs above). ``full_scale`` and ``misaligned`` also
changed their stimulus, so that each still reaches its purpose (*Testbench
cases*, sections Full row queue and Antenna 0 ahead). ``reset_skew`` keeps
its files, and its check now requires its first tag to close on lane 3's end
alone instead of by the deadline.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Output words
     - Every word on ``out<n>`` equals the next expected word of that
       output, sos flag included. An extra word, or a word still missing at
       the end of the run, fails. In runs with mid-run resets, the words
       before the first ``out<n>_sos`` after the last reset release are not
       compared.
   * - Reset
     - ``out<n>_valid`` is low from the fifth cycle after ``rst_n`` falls
       until ``rst_n`` rises.
   * - First word after reset
     - The first word on ``out<n>`` after a reset carries ``out<n>_sos`` and
       comes after a start on antenna n that followed the release.
   * - Symbol length
     - A symbol on ``out<n>`` has exactly 4,096 bins from ``out<n>_sos``.
       A new ``out<n>_sos`` before that, or a symbol that stops short,
       fails.
   * - Bin interval
     - Consecutive bins of one symbol are at most ``BIN_INTERVAL`` cycles
       apart (``ceil(7 / CONV_UNITS)`` from the package).
   * - Kernel latency
     - In the run that prints the figures, the first bin of the k-th symbol
       on every output comes exactly the time of *Reciprocal-mixing
       canceller: specification*, section Deadlines and latency, after the
       last bin of the k-th symbol on the latest antenna: 797 cycles at
       ``CONV_UNITS`` = 3. The run is built for that timing, with every tag
       closed on its four ends and no row after a symbol's last bin. The
       bench holds the four steps as constants, the last one in
       ``BIN_INTERVAL``.
   * - Status word
     - A type-3 word without sos takes the first cycle after lane 0's
       4,096th bin in which ``out0`` carries no bin. Only the next symbol's
       bin 0 may come between. Any other word outside a symbol fails.
   * - Unknown values
     - ``out<n>_valid`` is never unknown once the reset has acted, and
       neither is any bit of a valid word. This check can only fire in a
       four-state simulator.
   * - Vector files
     - A missing file, a count that differs from the number of entries, a
       malformed entry, stimulus out of order or beyond the end of the run,
       and a reset shorter than 16 cycles fail the run before it starts.

The reset margin follows from the reset pipeline. ``rst_n`` passes three
registers before the logic sees it (*Reciprocal-mixing canceller:
specification*, section Resets), and a lane's output then passes the lane's
output register and the top's. A word can therefore still leave in the four
cycles after ``rst_n`` falls, and these cycles are not judged.

The rules are immediate ``assert`` statements whose failure action counts
the error instead of stopping the run, so that a run goes on to report the
first mismatch of every output.

Figures
-------

The ``workload`` run prints three figures, measured at the top's ports as
the worst over lanes and symbols, with status words left out. The k-th
symbol on ``out<n>`` is paired with the k-th symbol on antenna n.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``bin_interval_cycles``
     - largest gap between consecutive output bins of one symbol
   * - ``first_bin_latency_cycles``
     - cycle of a symbol's first output bin minus the cycle of its last
       input bin
   * - ``symbol_drain_cycles``
     - cycle of a symbol's last output bin minus the cycle of its last
       input bin

Their limits are those of the specification, sections Lane output and
Deadlines and latency. The bench prints the figures but does not judge
them. It does judge the exact kernel latency of the same symbols (Checks
above) and prints the required value after the figures.

Running
-------

``tests/run_bench.sh`` builds the bench once in Verilator and runs the
twelve runs, or the runs named on its command line. It prints one line per
run and a closing count, and exits with a non-zero status if the build
fails, a source is missing or any run fails. The build is redone when the
content of a source, of the file list or of the options changes. The
``reset_mid`` run starts the design from random register and memory
contents.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``BENCH_BUILD_DIR``
     - ``build/bench``
     - build and log folder
   * - ``BENCH_FILE_LIST``
     - ``tb/rmc_tb.f``
     - sources, RTL and macro models first and the bench last
   * - ``BENCH_PERIOD_NS``
     - 0.941
     - clock period given to every run
   * - ``BENCH_JOBS``
     - 4
     - build threads
   * - ``BENCH_SEED``
     - 1
     - seed of the random start state

``tests/run_bench_sim.sh`` runs the same bench and file list in the team's
simulator, in four states, so every register and memory starts unknown.
``reset_mid`` starts the design from a random state instead. The script
takes the same variables and run names, and ``BENCH_JOBS`` sets how many
runs go side by side (4 by default, one thread each). The simulator's
command line and the options of the random start are kept in ``tools/`` and
reach the script as ``BENCH_SIM_COMMAND`` and ``BENCH_SIM_RANDOM_START``
through ``make bench-sim``. The script fails without the command, and
without the random start when ``reset_mid`` is to run. It prints one line
per run with the simulated cycles (the run length of ``case.hex`` plus the
20 reset cycles) and the wall time, and keeps the lines in ``summary.txt``
beside the logs, in ``build/bench_sim`` unless ``BENCH_BUILD_DIR`` names
another folder. The simulator compiles the bench in every run, so its wall
time includes the build.

Not covered
-----------

* R10, R11, R12 and R17 concern power, scan insertion, the outline and SRAM
  timing. The bench has nothing to say about them.
* The testbench holds ``scan_en`` and ``scan_in`` at 0 and does not check
  ``scan_out``. Scan shift is checked on the routed netlists by a
  testbench of its own (Scan shift below).
* The row links, the kernel broadcast and the configuration commit are
  seen only through the output words that they produce, and the time of a
  kernel only through the kernel latency of ``workload``.
* Outcomes that hinge on a single cycle are not exercised, because the
  vectors keep their margins from every deadline and window. These include
  the deadline meeting the last end or the taps in one cycle, and a
  configuration word in the cycle in which a tag opens.
* The vectors never raise the pivot flag, and only ``full_scale`` fills a row
  queue, with nothing but ends arriving while it is full. The end that it
  loses there (R22) gives the same words as an end that was kept, so the
  comparison does not check that rule. The reasons are given in *Testbench
  cases*, section Not covered. Only one symbol leaves by the lane deadline,
  lane 0's in ``full_scale``, whose kernel comes later, and only lane 0
  drops a symbol. R19 is otherwise covered through lanes that had not
  started a symbol by its status word and through enable 0.
* No run is built around valid bins outside a symbol (``late_bins``).
* No start skips a busy tag to take the next free one, so that search is
  covered only by the model's own tests. Starts that find all eight tags busy
  and take the newest come only in ``two_on_one_tag`` of ``tag_rules``.
* Only the ``workload`` run is measured, and only its four kernels are
  timed. The other runs' kernels come after backlogs, deadlines or other
  tags, where the first bin is not timed exactly.
* Each run uses the package's ``CONV_UNITS``. The vectors hold for 2 and 3
  only (*Testbench cases*, section Timing margins).
* Unknown values are only seen in the four-state simulator. Verilator
  runs start from zeros, apart from ``reset_mid``.
* Some faults that the mutation check draws change no output word, or
  change only a lane port that no top port shows, so no run catches them
  (see Mutation check below).

Results
-------

The results in this section were made on the twelve runs that the bench had
before the runs of the tag and close rules.

The twelve runs were made in Verilator with ``tests/run_bench.sh`` and in
the team's simulator (four-state), on the RTL and
vectors of the first full integration at ``CONV_UNITS`` = 2. Both
simulators gave the same words and the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Simulator
   * - eleven runs other than ``reset_mid``
     - pass
     - pass
   * - ``reset_mid``, design starting from zeros or the default
     - pass
     - pass
   * - ``reset_mid``, design starting from a random state
     - fail
     - fail

``misaligned`` was extended from 5 symbols to 11, plus 4 of one bin, and from
106,347 to 227,215 cycles. All twelve runs pass with ``tests/run_bench.sh`` on
the RTL at ``CONV_UNITS`` = 3, in about 12 seconds together, of which
``misaligned`` takes 2.4. The sign-off command's bench check (``--only
design,bench`` on the top) passes all twelve runs in 8.9 seconds of
simulation, ``misaligned`` 2.1 of them, against the 40 seconds that the design
files allow. At ``CONV_UNITS`` = 1 the extended ``misaligned`` gives other
words, like ``config``, ``no_rows`` and ``silent_antenna``. The team's
simulator ran the extended case later (In the simulator below).

The ``workload`` run gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
   * - ``bin_interval_cycles``
     - 4
   * - ``first_bin_latency_cycles``
     - 816
   * - ``symbol_drain_cycles``
     - 17,196

``reset_mid`` from a random start is a listed miss. The run stops at the
first clock edges on immediate assertions inside ``rmc_lane_rows``, which
are checked before the reset has acted, while the design's state is still
random. With the design's own assertions left out, the bench's checks and
every word pass from three random starts in the simulator.

The vectors with the extended ``asymmetric``, ``no_rows``,
``silent_antenna``, ``wrap`` and ``config`` cases, were run in Verilator only,
with ``tests/run_bench.sh`` on the RTL at ``CONV_UNITS`` = 3. All twelve runs
pass in about 10 seconds together. ``reset_mid`` passes from a random start
too (seed 1), because the bench now holds the design's assertions until the
reset has acted. The team's simulator ran these vectors later (In the
simulator below).

With the extended ``wrap`` and ``full_scale`` cases, all twelve runs pass with
``tests/run_bench.sh`` on the RTL at ``CONV_UNITS`` = 3 in about 7 seconds
together, of which ``full_scale`` takes 0.6 and ``wrap`` 0.7. The sign-off
command's bench check passes them in 8.4 seconds of simulation on the top,
against the 40 seconds that the design files allow. ``wrap`` grows from 47,358 to 119,268
cycles and ``full_scale`` from 54,847 to 95,324. At ``CONV_UNITS`` = 1 the
extended ``full_scale`` gives other words, because the earlier symbols
still hold both halves of every lane when the later ones start, so those are
dropped.

With the lost end in ``full_scale`` (R22) and the kernel latency check, all
twelve runs pass with ``tests/run_bench.sh`` on the RTL at ``CONV_UNITS`` = 3,
in about 7 seconds together. ``full_scale`` keeps its 95,324 cycles. A probe
of the RTL, outside the bench, showed the held tag closing at cycle 67,394 and
its kernel 745 cycles later, so the third dropped start (cycle 67,605) comes
about 530 cycles before link 0 moves again, and no tag is opened for its end
afterwards. All sixteen first bins of ``workload`` come 797 cycles after the
latest last bin. The sign-off's mutation check on the estimator and the top
passed all twelve with no fault before drawing (about 15 seconds of simulation
on the top). The release run (``signoff-c5``) then ran every level's bench,
coverage and mutation checks on these vectors, and all twelve runs passed in
the team's simulator on commit 2220972 (``make bench-sim``; ``make
eco-bench-sim`` in its CI trial for the ECO's).

In the simulator
~~~~~~~~~~~~~~~~

The twelve runs of these vectors were made in the team's simulator with
``tests/run_bench_sim.sh`` on the frozen RTL and the bench and cases of
commit 820931d, four runs at a time, and all pass. ``reset_mid`` started the
design from random state with seed 1. Every output gave the same number of
words as in Verilator, and ``workload`` printed the same figures (3, 809 and
13,094 cycles). The Verilator times are those of ``tests/run_bench.sh`` on
the same commit, one run at a time, without its build.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated cycles
     - Simulator
     - Wall time (s)
     - Verilator wall time (s)
   * - ``workload``
     - 144,705
     - pass
     - 0.6
     - 0.8
   * - ``full_scale``
     - 95,344
     - pass
     - 0.5
     - 0.6
   * - ``asymmetric``
     - 78,873
     - pass
     - 0.5
     - 0.4
   * - ``gaps``
     - 54,867
     - pass
     - 0.5
     - 0.4
   * - ``no_rows``
     - 78,867
     - pass
     - 0.4
     - 0.5
   * - ``reset_skew``
     - 79,895
     - pass
     - 0.4
     - 0.4
   * - ``silent_antenna``
     - 102,867
     - pass
     - 0.4
     - 0.6
   * - ``pivot``
     - 54,867
     - pass
     - 0.3
     - 0.5
   * - ``wrap``
     - 119,288
     - pass
     - 0.5
     - 0.7
   * - ``config``
     - 102,895
     - pass
     - 0.4
     - 0.9
   * - ``reset_mid``
     - 107,291
     - pass
     - 0.5
     - 0.7
   * - ``misaligned``
     - 227,235
     - pass
     - 0.6
     - 1.3

The simulated cycles include the 20 reset cycles, and the simulator's own
end time divided by the period gives the same counts. Because the
simulator starts the other eleven runs from unknown values, the bench's
Unknown values check was active in them and found no unknown output.
``reset_mid`` also passes from unknown values and from random states with
seeds 2 and 3. The script fails a run with a changed expected word, as
``make test-bench`` does for Verilator (``MISMATCH cycle 6002 out0 word 1``
in ``wrap``), and stops with no runs when the simulator's command is
missing. Only one seed was used for the other eleven runs.

Mutation check
~~~~~~~~~~~~~~

The sign-off command's mutation check (default draw) was run on every level
with the committed cases, again with the extended ``misaligned``, and again
with the extended ``wrap`` and ``full_scale`` (``--only
bench,mutants,coverage``). The partitions' mutants are observed at the top's
ports, because the partition stands in the top's bench as ``u_lane0`` or
``u_estimator``.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - Committed cases
     - Extended ``misaligned``
     - Extended ``wrap`` and ``full_scale``
   * - ``rmc_lane``
     - all modules
     - 26 of 30
     - 23
     - 28
     - 28
   * - ``rmc_lane``
     - control logic
     - 14 of 20
     - 17
     - 18
     - 19
   * - ``rmc_estimator``
     - all modules
     - 26 of 30
     - 25
     - 26
     - 26
   * - ``rmc_estimator``
     - control logic
     - 14 of 20
     - 18
     - 19
     - 20
   * - ``rmc_top``
     - all modules
     - 26 of 30
     - 27
     - 27
     - 27
   * - ``rmc_top``
     - control logic
     - 14 of 20
     - 20
     - 20
     - 20

For the committed cases, the lane's figures come from its whole sign-off
run, the estimator's from a run on those cases, and the top's from the
earlier extension of the cases. The figures for the extended ``misaligned``
are those of the whole sign-off runs. Every check passes after each change. The estimator's
"all modules" draw still passes with no margin.

The extended ``misaligned`` catches these faults, which survived before.

* Lane 0's first output word read one cycle early (the feed phase after a
  start). The second symbol on antenna 0 has a blocker on bin 4093 alone, so
  bin 0 is an edge bin corrected from the first word that is read.
* The filling flag of lane 0's input stuck at 1 in its update, and the
  dropped start's event stuck at 0. Both are caught by the symbol that lane 0
  drops: the first writes its bins over the waiting half, and the second
  loses the end that closes the tag before the later rows of lanes 1 to 3.
* Bit 1 of the write of a half's enable stuck at 1, which lets a start into
  half 0 overwrite the enable of a waiting half 1. The start with enable 0
  comes about 1,300 cycles before the kernel of half 1 arrives at the RTL's
  latencies.
* The expiry of half 1's lane deadline stuck at 1 in its counter, caught by
  the last symbol on lane 0, which never gets a kernel.
* Half 0's read select stuck at 1 in the buffer (control draw), which turns a
  read of half 1 into a write of half 0. Lane 0 sends half 1 while it writes
  half 0, with gaps that move the writes through every phase of the reads.
* The estimator's discard test with bit 0 of the link's tag stuck at 1,
  caught by tag 0 solved after tag 1.
* The estimator's last closed tag loaded in every solve cycle but the last
  (control draw). A tag without rows is solved at once, so the fault keeps
  the tag closed before it as the last closed tag, and the last symbol on
  lane 0 is then solved instead of discarded.

The extended ``wrap`` and ``full_scale`` catch these faults, which survived
before.

* Estimator, the open flag inverted in the clearing of the taken ends
  (control draw). In ``wrap`` the last symbol starts on antennas 0 to 2 in
  the cycle after the one before, so its rows wait at the link heads through
  the solve of the tag before, and its own tag opens in the first idle cycle
  after that solve. The four ends of the earlier tag then carry over, and
  lane 0's status word shows kernel status 0xF8 instead of 0x78. Lane 0's
  tag in ``full_scale`` also opens in the first idle cycle after a solve, so
  that run catches the fault too. The check's table names ``full_scale``,
  because it runs first.
* Lane, the full queue ignored when a waiting end is pushed (control draw).
  In ``full_scale`` the waiting end then overwrites the oldest row in lane
  0's queue and reaches the estimator after two rows. The estimator closes
  lane 0's tag by the deadline with those two rows alone and sends a kernel
  before the lane deadline, so lane 0's symbol leaves corrected instead of
  uncorrected. The case needs an exception to the 16 free entries that the
  generator keeps in every queue (*Testbench cases*, section Timing
  margins).

These survivors change no output word under any input, for the reasons below.

* Lane, the buffer's mouth load stuck at 1. The mouth register then copies
  its bank's read data in every cycle instead of the cycle after a read. The
  feed reads the mouth only in its select cycles, and in each of them the
  last read came three cycles before, so both copies hold the same word. A
  bank's read data changes only with a read of that bank (the project's model
  of the 256 x 128 macro), and every read also reloads the mouth's bank and
  half.
* Lane, the enable-off flag of a start stuck at 0. It only sets bit 21 of
  the end-of-symbol transfer. The top's status merge reads bits 7 to 20 of an
  end, the row stations pass the data on unchanged, and the estimator loads a
  link's data only for rows that join a pass. No top port depends on that
  bit, so the fault can be caught only by a bench of the lane itself.
* Lane, the row queue's tag register loaded in every cycle (control draw).
  The queue macro's read data changes only in the cycle after a read, which
  is the cycle in which the register is loaded anyway. The two differ only
  before the first read after power-up, while ``row_valid`` is low.
* Estimator, the solver's clock gate held open by its test pin. Every
  register behind the gate is either loaded under its own condition (pivot
  roots, taps, sums, scales, the normalization registers) or read only under
  a valid bit on the free clock, and the solver drains its pipeline before it
  returns to idle. The gate therefore only saves power.
* Estimator, bit 1 of the root unit's bit length inverted for pivots below
  32. With at most 256 rows a tag and components of at most 2^14, the largest
  diagonal entry stays below 2^38, so the shift is at most 14 and the pivot
  threshold at least 32. A pivot below 32 fails before its root is used.
* Estimator, bit 3 of a store address base stuck at 0 in the decode of a
  stalled operation. The solver's order of operations and its stalls do not
  depend on the data. A probe that logged every access of the real-part store
  in the two solves of ``wrap`` found the same addresses, data and cycles with
  and without this fault, and the same held for the clock gate above. This is
  one run, not a proof over every schedule.
* The three survivors of the top are those argued in the earlier check.

The kernel latency check of ``workload`` (Checks above) now catches the one
survivor that changed only the time at which kernels leave: bit 0 of the
constant in the estimator's next row index (``s.j + 1``, all modules). The
factor of each column then starts one row early, at the diagonal entry, and
writes that row's unscaled sum over the diagonal entry, which no later step
reads. The taps are the same, and a solve with rows takes 810 cycles instead
of the 745 of *Reciprocal-mixing canceller: specification*, section Solve
time. The bench reports ``out0 symbol 0: first bin 862 cycles after the latest
last bin, not 797`` on every output and symbol of ``workload``.

The mutation check alone (``--only mutants``) on the estimator and the top,
with the lost end in ``full_scale`` and the kernel latency check, gave these
figures.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``rmc_estimator``
     - 27 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - the clock gate's test pin, the store address base and the root unit's
       bit length, argued above
   * - ``rmc_top``
     - 27 of 30 (1 proved equivalent, 1 set aside)
     - 20 of 20
     - the three below

The estimator's kernel latency fault is caught by ``workload``. The top's
draw also holds the multiplier fault of the widened top's list below (number
24), which ``gaps`` catches in the frozen top. The top's three survivors
change no output word:

* The imaginary store's write clock inverted, so a write lands on the falling
  edge half a cycle early. This shows only when a read and a write of one
  address fall in one cycle, where the read returns the old word. A probe of
  the store's ports in the twelve runs, on both stores, found no such cycle.
  The passes and the solve run fixed schedules, so other inputs move them in
  time but do not make them meet. This is an argument from the schedules and
  one probe, not a proof.
* The valid register of the estimator's regularization table stuck at 1. The
  table entry of the tag that the top last committed is then written in
  every cycle with the committed value, which is what the opening wrote
  already. The only other value that it can write is the top's stale commit
  after a reset, into the entry of a tag that the top has not opened since,
  and no transfer of that tag can reach the estimator before the top opens
  it and the entry is written again.
* Bit 4 of the corrected q stuck at 0 in the comparison with -16,384 of lane
  2's saturation. The threshold is a multiple of 2^14, so no bit below 14
  can change the comparison, and the output takes its bits from the value
  itself.

Three catches depend on the RTL's latencies rather than on the cases'
margins. The half-enable fault needs the start with enable 0 before the
kernel of half 1, about 1,300 cycles apart in the RTL, and the read-select
fault needs lane 0's reads of bank 0 to meet its writes of bank 3, which the
generator checks only at the model's nominal latencies. The full-queue fault
needs the kernel from two rows to reach lane 0 before its lane deadline,
which it does by about 770 cycles at the RTL's solve of 745 cycles, while the
generator checks only that the kernel from all 64 rows comes later. A change
of the estimator's or the lane's latencies can therefore lose these three
catches without any run failing. The catch in ``wrap`` does not depend on
latencies, because the later rows reach the link heads before the earlier
tag closes.

Coverage
--------

The sign-off command measures the line and branch coverage of the RTL over
the runs of the top's testbench that the top's design file lists. A
partition is measured inside that bench at the instance that its design file
names, and the four lanes count as one module. Every level must reach 90% of its lines and 90% of its
branches. ``make signoff-coverage`` runs the two partitions in CI, and the
top's coverage runs in ``signoff-function``.

The partitions' benches contain the other partition's memories, so the
lane's configuration names the model of the estimator's register file and
the estimator's names the models of the lane's two SRAMs. Without these
entries neither partition's bench builds.

.. list-table:: Coverage by level
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Points excluded
   * - ``rmc_lane``
     - 98.8%
     - 97.4%
     - none
   * - ``rmc_estimator``
     - 98.1%
     - 95.5%
     - 15 of 372
   * - ``rmc_top``
     - 98.6%
     - 96.4%
     - 15 of 684

The figures are those of the whole sign-off runs of ``lane-r12``, ``est-r3`` and
``top-r19``, on the cases with the extended ``misaligned`` run. Before it, with the
coverage check alone (``--only coverage``), the lane had 97.6% and 96.7%, the estimator
98.1% and 95.5%, and the top 98.2% and 96.2%. Before the exclusions the estimator had 97.5%
of its lines and 93.1% of its branches, and the top 97.9% and 94.7%.

With the extended ``wrap`` and ``full_scale`` the coverage check (``--only
bench,mutants,coverage`` on every level) gives these figures. The held link
of ``full_scale`` reaches the waiting end of ``rmc_lane_rows`` and its
flush, which no run reached before.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``rmc_lane``
     - 99.5%
     - 99.3%
   * - ``rmc_estimator``
     - 98.1%
     - 95.5%
   * - ``rmc_top``
     - 98.8%
     - 97.0%

Exclusions
~~~~~~~~~~

The estimator's and the top's configurations carry the same six
exclusions. Each covers code that no input at the ports can reach.

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - Reason
   * - ``rmc_estimator_intake``
     - default item of the tag state
     - The state has three codes in two bits, reset sets it to idle and no
       transition leads to the fourth code.
   * - ``rmc_estimator_rsqrt``
     - default item of the state
     - The same holds for the reciprocal root's state.
   * - ``rmc_estimator_norm``
     - an entry read with its first-write flag clear
     - A solve with every flag clear skips normalization, and otherwise
       every flag is set. A pass writes all 35 entries, a tag closes only
       when no pass is in flight, and the flags are cleared only when a tag
       opens.
   * - ``rmc_estimator_norm``
     - a negative maximum M
     - The diagonal sums are sums of squares and cannot wrap. A link gives
       an open tag the rows of one symbol at most, because the symbol's end
       follows its rows and ends the link. A tag therefore sums at most 256
       rows of less than 2^29 each, and M is at least ``lambda << 16``.
   * - ``rmc_estimator_norm``
     - the cap of the threshold at 2^26
     - The threshold is ``(lambda << 39) >> bitlen(M)``, which stays below
       2^23 because M is at least ``lambda << 16``.
   * - ``rmc_estimator_norm``
     - the 26-bit saturation of ``a``
     - The Gram sums are exact, so no part of an off-diagonal sum exceeds
       the largest diagonal sum. After the shift by ``bitlen(M)`` every
       entry lies within 2^24 of zero.

Not covered
~~~~~~~~~~~

These points can be reached by legal inputs, but no run reaches them. Each
needs a case of its own.

* ``rmc_lane_input``: valid bins after a symbol's last bin and before the
  next start (``late_bins``).
* ``rmc_top_status``: the rows field of the status word saturating, which
  needs 128 or more rows dropped over the four lanes in one tag.
* ``rmc_estimator_norm``: saturation of ``c'`` at 32 bits. This is reached
  when ``bitlen(M)`` is 24 or less, that is with weak blockers under a low
  detection threshold, and the null or pilot residuals are large.
* ``rmc_estimator_solver``: the 32-bit saturation of a step's sum and the
  16-bit saturation of a tap. Both follow from leakage that is large
  against the blocker, for example a residual of more than twice the
  blocker's bins beside it.

These points are counted although no run reaches them, because they were
not shown to be unreachable in the rounded solver:

* the pivot failure (``rmc_estimator_rsqrt`` and three branches of
  ``rmc_estimator_solver``) and the reciprocal root's path for a negative
  pivot. The specification shows that every pivot is at least twice the
  threshold in exact arithmetic, but the solver rounds every step.
* the 26-bit saturation of an entry of L in ``rmc_estimator_solver``. In
  exact arithmetic no entry of L exceeds the square root of its row's
  diagonal entry, which is below 2^24.

Four-state reset check
----------------------

Each level has a small testbench of its own in ``tests/reset_x/`` that looks
at the reset alone. The simulator runs it in four states with nothing
initialized, so every register and memory starts unknown. ``rst_n`` is held
low for the first 16 rising edges, the minimum of *Reciprocal-mixing
canceller: specification*, section Resets, and the run goes on for 48 cycles
after the release. Every other input is held at 0 throughout, ``scan_en``
included. Outputs are sampled once before the first rising edge and then on
every falling edge, and the cycle number counts the rising edges so far.

The rules are these:

* A control output must be known (0 or 1) in every cycle from the one in
  which the reset has reached it to the end of the run.
* A valid or ready output must also be low from that cycle until ``rst_n``
  rises.
* A data output is judged only in cycles in which its qualifier of
  *Interface* is high. No input is sent, so no qualifier rises and data
  outputs are in effect not judged. The bench lists those still unknown at
  the end.
* A run in which no control output is unknown before the first edge fails,
  because it did not start from unknown values.

The bench prints ``XCHECK PASS`` or ``XCHECK FAIL`` as its last own line, and
a failing run exits with a non-zero status.

.. list-table::
   :header-rows: 1

   * - Level
     - Judged from cycle
     - Control outputs
     - Data outputs and their qualifiers
   * - ``rmc_lane``
     - 2
     - ``out_valid``, ``out_sos`` and ``row_valid``, also low in reset;
       ``row_eos``
     - ``out_tag`` and ``out_uncorrected`` with ``out_sos``, ``out_bin``
       with ``out_valid``, ``row_tag`` and ``row_data`` with ``row_valid``
   * - ``rmc_estimator``
     - 2
     - ``row<n>_ready`` and ``kernel_valid``, also low in reset;
       ``kernel_tag``, ``kernel_status``
     - ``kernel_data`` with ``kernel_valid``
   * - ``rmc_top``
     - 5
     - ``out<n>_valid`` and ``out<n>_sos``, also low in reset
     - ``out<n>_bin`` with ``out<n>_valid``

A partition registers ``rst_n`` once and its output registers take the reset
one cycle later, so its outputs are judged from cycle 2. At the top,
``rst_n`` passes three registers before a partition's logic and then the
lane's and the top's output registers. This is the five-cycle margin of the
bench's Reset check above. The estimator resets ``kernel_tag`` and
``kernel_status`` although they are read only with ``kernel_valid``, so they
are judged as control outputs. ``out_tag``, ``out_uncorrected`` and
``row_tag`` are not reset, and *Interface* makes them valid only with their
qualifier, so they are judged as data. ``scan_out`` is not judged at any
level, because it is read only in scan shift and is driven from registers
without reset once the chains are stitched.

Running the check
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Design under test
   * - ``make xcheck-LEVEL``
     - the level's RTL, with the models of ``rtl/macros``
   * - ``make xcheck-netlist-LEVEL``
     - the synthesized netlist ``build/LEVEL/synth/LEVEL.v``, synthesized
       first if its inputs have changed
   * - ``make xcheck-final-LEVEL``
     - the routed netlist ``build/LEVEL/final.v``
   * - ``make xcheck``
     - the RTL and the synthesized netlist of every level, with a closing
       count
   * - ``make test-xcheck``, ``make test-xcheck-netlist``
     - the bad inputs below

Netlists run on the kit's cell models with their timing blocks left out. The
kit models its RVT cells only, so the LVT and SLVT cells get copies of those
models with the suffix changed, written to ``build/xcheck/cells``. The kit's
clock gate model takes the place of the one in ``rtl/macros``, and the SRAMs
keep theirs. The top's netlist holds the partitions as black boxes, so they
enter as their RTL. The file list and log of each run are kept in
``build/xcheck/LEVEL/rtl``, ``synth`` or ``final``.

The check must fail on two bad inputs. ``make test-xcheck`` deletes the reset
of ``row_valid`` from a copy of the lane's row queue, and
``make test-xcheck-netlist`` feeds the ``row_valid`` register of a copy of the
lane's synthesized netlist from its own output. Each requires a failing run
with ``row_valid`` unknown from cycle 2.

Results
~~~~~~~

The runs were made with ``make xcheck``, ``make xcheck-final``,
``make test-xcheck`` and ``make test-xcheck-netlist`` on the RTL of this
revision and the synthesized and routed netlists of the three levels. The
top's netlists run with the partitions as their RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Synthesized netlist
     - Routed netlist
   * - ``rmc_lane``
     - pass
     - pass
     - pass
   * - ``rmc_estimator``
     - pass
     - pass
     - pass
   * - ``rmc_top``
     - pass
     - pass
     - pass

Both bad inputs fail as required, with 63 errors each, one for every cycle
from 2 to 64. Every simulation takes under half a second, so the check
costs little more than its netlist's synthesis. The data outputs still
unknown at the end are ``out_tag``, ``out_uncorrected``, ``out_bin``,
``row_tag`` and ``row_data`` of the lane, ``kernel_data`` of the estimator
and ``out<n>_bin`` of the top. Each becomes known with the first word that
its qualifier marks, and the specification leaves datapath registers
without reset.

These points are not covered:

* An ``if`` or ``case`` on an unknown value in RTL takes one branch, so an
  RTL run can hide an unknown that the netlist shows. The netlist runs are
  the stronger check.
* The top's check sees only the top's ports. With the reset of the lane's
  ``row_valid`` removed, the top's RTL run still passes, because the unknown
  does not reach ``out<n>_valid`` within the run. Such a fault is caught
  only by the partition's own check.
* Only idle inputs are applied. An unknown that appears only with traffic,
  such as a data word leaking into a valid bit, is left to the bench's
  Unknown values check.
* Timing is not simulated. Scan shift has a check of its own (Scan shift
  below).

Scan shift
----------

Each level's routed netlist runs in shift mode in a testbench that
``tests/scan_shift/scan_shift.py`` writes from the netlist's ports and the
chain order that scan stitching leaves in the level's report folder
(``scan_order.txt``). ``scan_en`` and ``rst_n`` are held high for the whole
run and every other input at 0; the reset is synchronous, so it does not act.
Every chain is loaded at once with a random bit stream of its own, and each
``scan_out`` must give the stream back after exactly the chain's length in
cycles. Every scan flop is an ``SDFH`` cell with ``QN`` only, so a chain with
an odd number of flops returns the stream inverted. Every clock gate takes
``scan_en`` as its test enable, so the gated registers are clocked in shift.

At the top, ports 0 to 61 carry the partitions' chains (lane k on ports 12k
to 12k + 11, the estimator on 48 to 61). Each passes one plain register of
the top on the way in and one on the way out, so it is two cycles longer
than the partition's own chain, with the same polarity. Ports 62 to 73 carry
the top's own chains. The top's run loads both partitions' routed netlists
with its own, on the kit's cell models without timing, as in the four-state
reset check.

The rules are these:

* A chain's output is compared in every cycle from its length to the end of
  the run, which lasts 63 cycles past the longest chain, so every chain is
  compared on at least 64 bits. A wrong or unknown bit fails the chain, and
  each chain is reported on its own.
* No testbench is written, and the check fails, when an order file is
  missing or holds a line that can't be read, when the chains do not match
  the scan ports one to one, when a chain member is not a scan flop of the
  netlist, or when a scan flop is on no chain or on two.

``make scan-shift-LEVEL`` runs one level, and ``make test-scan-shift`` the
bad inputs below, each a broken copy of the routed lane's netlist or order
file.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken input
     - Required result
   * - ``swapped``
     - the SI nets of the flops at position 100 of chains 0 and 1 swapped
     - chains 0 and 1 fail, and no other
   * - ``floating``
     - the SI pin of the flop at position 50 of chain 2 left undriven
     - chain 2 fails with unknown bits, and no other
   * - ``moved``
     - the last flop of chain 3 listed at the end of chain 4
     - chains 3 and 4 fail
   * - ``missing``, ``dropped``, ``garbled``
     - no order file, one chain left out, a line that can't be read
     - no testbench

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Longest (cycles)
     - Result
   * - ``rmc_lane``
     - 12
     - 290
     - pass
   * - ``rmc_estimator``
     - 14
     - 315
     - pass
   * - ``rmc_top``
     - 74 (62 through the partitions, 12 of its own)
     - 317
     - pass

Each run takes about a second. Every bad input fails as required.
Shift timing and capture (``scan_en`` falling) are not simulated, and one
seed is used.

Widened blocker mask (ECO)
--------------------------

The revised lane (*Revised lane: widened blocker mask*) is verified with the same testbench
on the patched RTL. ``make eco-src`` generates the twelve runs from the reference model
with ``--mask-widen 1``, and the review's cases are folded into them, since the ECO adds no
run of its own to the bench (*Design review*, R20 to R28). ``make test-eco-model`` checks
that the patched generator with the widening off gives every frozen case file for file.

.. list-table::
   :header-rows: 1

   * - Figure (run ``signoff-c5``)
     - ``rmc_lane_eco``
     - ``rmc_top_eco``
   * - bench runs passing
     - 12 of 12, and the lane bench
     - 12 of 12
   * - coverage, lines / branches
     - 99.6% / 99.4%
     - 98.9% / 97.1%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20 (27 of 30 by the top bench alone)
     - 27 of 30 / 20 of 20
   * - first bin latency / drain, workload
     - 818 / 13,103 cycles
     - 818 / 13,103 cycles

In release 1.1 the frozen RTL failed all twelve widened runs, so the runs told the two lanes
apart. The widened runs passed in Verilator, through the sign-off's checks and
``tests/run_bench.sh``, and in the team's simulator (``make eco-bench-sim``, in CI; the CI
trial of commit 2220972 passed all twelve).

The revised lane loses a second end that meets a full queue while one end already waits, as
the frozen lane does (R22). The model now loses it too, and the widened ``full_scale`` reaches
the case as the frozen one does. A probe of the revised RTL showed no tag opened for the lost
end there either. ``eco/tb.patch`` sets the steps of the kernel latency check
to those of the revised lane (*Revised lane: widened blocker mask*, section Latency), 806
cycles at ``CONV_UNITS`` = 3. In release 1.1 the twelve widened runs passed with
``tests/run_bench.sh`` in a patched copy, and ``workload`` printed 818 and 13,103 cycles as
before.

Mutation check
~~~~~~~~~~~~~~

The mutation check alone (``--only mutants``) was run on the ECO's lane and top before and
after the changes of this revision: the lost end, the kernel latency check and a fourth symbol
in the widened ``reset_skew``.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
   * - ``rmc_lane_eco``
     - 27 of 30 (1 set aside) / 19 of 20
     - 28 of 30 (1 set aside) / 19 of 20
   * - ``rmc_top_eco``
     - 26 of 30 (1 proved equivalent) / 20 of 20
     - 27 of 30 (1 proved equivalent) / 20 of 20

These are the survivors before this revision, with what catches them now.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level, number
     - Fault
     - Catch, or reason for none
   * - lane, 2
     - The feed phase loaded at a start with bit 1 of its constant
       inverted, so every feed of the symbol comes one cycle early.
     - Caught by the kernel latency check of ``workload``: the first bin
       comes 805 cycles after the latest last bin instead of 806. The words
       do not change, because the first word is at the mouth in time.
   * - lane, 7
     - The buffer's mouth load stuck at 1.
     - Not caught. The mouth then copies its bank's read data in every
       cycle. A bank's read data changes only with a read of that bank, and
       every read also reloads the mouth's bank and half, so the mouth holds
       the same word in every cycle in which it is used (Mutation check
       above). The command's proof cuts the macros out, so it cannot show
       this.
   * - lane, 21
     - The enable-off flag of a start stuck at 0.
     - Caught by the lane testbench below. It clears only bit 21 of the
       end-of-symbol transfer, which the top's status merge does not read,
       so no top port shows it. The end of the symbol started with enable 0
       comes with fields 0x000006 instead of 0x200006.
   * - lane, 91 (control)
     - The row queue's tag register loaded in every cycle.
     - Not caught. It differs from the loaded tag only before the queue's
       first read after power-up and only from a start state other than
       zeros, while ``row_valid`` is low, and the top's station takes a tag
       only with a transfer.
   * - top, 24
     - Bit 1 of the low operand of the solver's multiplier stuck at 0.
     - Caught by the fourth symbol of the widened ``reset_skew``: tap 2 of
       its kernel moves from -3,193 to -3,194 in q, and word 9,700 of
       ``out1`` changes. The fault moves a product by twice its other
       operand, so a tap changes only when it lies on a rounding edge. The
       frozen ``gaps`` has such a kernel, and the widened cases had none.
   * - top, 25
     - The imaginary store's write clock inverted.
     - Not caught, as for the frozen top (Mutation check above).
   * - top, 29
     - The valid register of the regularization table stuck at 1.
     - Not caught, as for the frozen top.
   * - top, 30
     - Bit 4 of lane 2's corrected q stuck at 0 in its comparison with
       -16,384.
     - Not caught, as for the frozen top. The comparison cannot depend on a
       bit below 14.

Lane 7 and 91 were argued the same way for the frozen lane, and lane 21 remains a survivor
there, because the lane testbench is part of the ECO alone. None of the five that are not
caught was shown by the command's own proof to change no output, so they remain survivors.

Lane testbench
~~~~~~~~~~~~~~

``eco/lane_tb.patch`` adds a testbench of the revised lane alone to the patched copy
(``tests/lane_bench/rmc_lane_tb.sv``), and the lane's ECO configuration runs it as an extra
bench in the bench and mutation checks. It drives the lane's ports directly, holds the reset
for 20 cycles and sends four symbols. Every bin is a null bin with a small value, and only bin
100 is above the reset threshold, so the widened mask is bins 99 to 101 and each complete
symbol gives the six rows of bins 96 to 98 and 102 to 104.

.. list-table::
   :header-rows: 1

   * - Tag
     - Enable at the start
     - Symbol
     - Expected end fields
   * - 1
     - 1
     - complete, then waits 6,400 cycles for a kernel that never comes
     - 0x000006
   * - 2
     - 0
     - complete, waits behind tag 1
     - 0x200006
   * - 3
     - 0
     - a start alone, dropped because both halves are busy
     - 0x300000
   * - 0
     - 1
     - a start alone, dropped
     - 0x100000

The enable is inverted in every cycle but the start, because the lane samples it there.
``row_ready`` drops for the cycle after every transfer, as the top's station does, and is
also low in every fifth cycle, so that transfers have to wait. The bench compares every
transfer with the expected one, all 256 bits of ``row_data`` included, checks that the link
holds while ``row_ready`` is low, and fails when a transfer is missing or one more comes in
the 64 cycles after the last. The rows agree with those of the reference model for the same
symbol. A run takes about 8,400 cycles, 8 us of simulation. It passes in Verilator and in the
team's simulator in four states, and also from random starts (seeds 1 to 5 and all ones in
Verilator, seed 2 in the team's simulator). The lane's own assertions are off until the reset
has acted, as in the top's bench.

``make test-eco-lane-bench`` inverts the flag at the start (``event_enable_off``) in a copy of
the patched RTL and requires the bench to fail on the end of tag 1. Verilator stops there with
``transfer 7 is eos 1 tag 1 data ...200006, expected ... 000006``, and the team's simulator
fails all four ends.

The mutation check on the ECO's lane gave these figures without the lane testbench (``--only
mutants``) and with it (``--only bench,mutants``), with three threads in both runs.

.. list-table::
   :header-rows: 1

   * - Lane testbench
     - All modules
     - Control logic
     - Survivors
   * - without
     - 27 of 30
     - 19 of 20
     - 7, 18, 21 and 91 (control)
   * - with
     - 28 of 30
     - 19 of 20
     - 7, 18 and 91 (control)

Mutant 21 is caught by the lane testbench, on the end of tag 2. The bench check lists the
twelve runs of the top's bench, which pass, and the lane testbench passes in the mutation
check's run with no mutant. The command reports that at a release only the design's own bench
counts, which gives 27 of 30 and 19 of 20, still within the bars. Mutant 18 (the context load
of the row builder stuck at 1) was set aside in the earlier runs of this section, but its
analysis did not finish in either of these two runs, so it counts as a survivor here. These
runs went beside another sign-off on the same machine.

Power revision (release 1.2)
----------------------------

Release 1.2 changes no function. Three kinds of clock gate were added, each an ``ICGx1``
of ``rmc_clock_gate`` with ``scan_en`` on its test pin (*Floorplan and clocking*, Clocking).

* Each SRAM's wrapper gates the macro's clock with the macro's own chip enable, and each
  register-file port's with that port's enable. The ICG latches its enable while the clock
  is low, so the macro sees a rising edge exactly in the cycles in which its enable is high
  at that edge. The macros' models (the project's, as the sign-off command simulates them)
  act only at such an edge, and their read data hold between reads either way, so every
  read, write and read word is the same as with the free clock.
* The sequencer's lane bin and pilot registers of each antenna are clocked only when that
  antenna's port register holds a valid word. A lane's ``lane_valid`` is high only after
  such a cycle, so in every cycle in which a lane's ``in_valid`` is high its ``in_bin`` and
  ``in_pilot`` are the words that the free clock would have loaded. The lane reads its port
  registers only behind gates enabled by ``accept``, which needs its registered valid
  (``rmc_lane_input``: the element, detector and position registers), so its rows, words
  and status are unchanged. In other cycles the lanes' inputs now hold the last valid word.

The reference model, the cases and the main bench are those of release 1.1 (the sign-off
command's lock check compares them). The twelve runs pass in Verilator through the sign-off
command (release run) and in the team's simulator (``make bench-sim``), with the same figures
as in 1.1 (3 cycles, 809 and 13,094 cycles; first bin 797 cycles after the latest last bin).
Every level's synthesized and routed netlists were proved equal to the RTL by the sign-off
command's equivalence check in the release run, and every run passes on the final netlists
in its gate-level simulation.

Lane row-link testbench
~~~~~~~~~~~~~~~~~~~~~~~

The new RTL moved the mutation check's draw, which now holds a control fault of the row
builder that no top port shows: an end of symbol that finds the row queue full is lost
instead of waiting for the first free entry (mutant 109 of the lane's draw). The top's row
stations take every row as the lane offers it, so no end in the top's bench finds the queue
full. ``tests/lane_rows/rmc_lane_rows_tb.sv`` drives the lane alone. Its row link's ready
stays low while two symbols with twelve blockers each come in, so the first keeps 64 rows
and its end takes the last free entry, and the second's end finds the queue full. Ready then
follows the top's station. The bench checks the link's handshake, that each symbol gives
exactly one end, in order, that each end counts the rows that went out under its tag, and
that both symbols dropped rows, so that the case it stands for was reached. It reads no
model: the row words are judged by count only.

It runs as an extra bench of the lane's and the ECO lane's sign-off (``+test=queue_full_ends``),
and in CI as ``make lane-rows-bench``, where the first symbol's end counts 64 rows with 8
dropped and the second's none with 72 dropped. ``make test-lane-rows-bench`` takes the waiting
out of a copy of the RTL and requires the bench to fail on the missing end; it does. The
bench passes on the ECO's lane as well. Like every extra bench, it does not count in a run
with ``--release``, where the lane's control draw would be 18 of 20.

Status halves testbench
~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a tag busy while a lane holds a symbol of it that has not left, which it knows by
following every lane's two halves, and while a lane may still send the end of a symbol of it
(*Reciprocal-mixing canceller: specification*, Symbol sequencer and tags). Its decision for each
start must therefore equal the lane's own to the cycle, and its end counts must never drop an
end that is still to come. ``tests/status_halves/rmc_status_halves_tb.sv`` runs four lanes
beside the top's status block, each with its own input register, row station and stimulus,
with the resets registered as in the top. The estimator's ready on each station is high, random,
or held low for 50 to 20,000 cycles, so that queues fill, ends wait and ends are lost. Rows come
from blockers beside null and pilot bins, up to a comb that pushes the queue six cycles in seven,
and episodes of fast restarts every 5 to 270 cycles lose ends while the station is held.

In every cycle outside the block's reset the bench compares, for every lane, the lane's take,
drop and cut with the block's, the halves that are not free with the block's count, and each
tag's count of symbols that have not left (lanes 1 to 3 until their output start, lane 0 until
its last output bin) with the lane's, and it checks each tag's busy flag. It follows each end
from the event at which the lane makes it, through the row builder, where it is lost or queued,
to the estimator's take, and checks the block's end counts against that exact count: never none
counted while one is to come, never fewer up to a saturated 3, no generation cleared while it
holds one, no count raised but by an end made in that cycle, each tag's counts gone two turns
after its last end is resolved, and a turn at least every 97 x 256 cycles in which the station
is empty or taking. The bench fails unless each lane reached each of its coverage items, among
them starts at each offset from -5 to +5 cycles around a half's last bin, cuts, dropped starts,
stopped symbols, ends that wait and ends that are lost, turns by 96 takes and by 255 empty
cycles, turns that clear a lost end or a saturated count, and long runs of fast restarts with
ends lost.

The bench also checks in every cycle which tags each lane holds, from its own count of the
lane's symbols and ends with the start at the block's input added, against the block's
``lane_full`` and, while it is high, ``lane_own_tag`` (the newest start's tag if still held,
else the lowest held). Like the top's sequencer, it gives a full lane's start the lane's own
tag, so the block's assertions that no lane holds more than two tags and that every busy tag
is held run here too. Under that rule a full lane always holds its newest start's tag, so the
lowest-held choice is not reached. The bench drives no tag opening and no kernel, so a tag's
kernel never holds it here and ``lane_in_shown`` has no effect.

``make status-halves-bench`` runs it for about 6,000,000 cycles on the frozen lane and on the
ECO's revised lane, in CI as well, and both pass (32,425 and 42,437 starts, 3,164 and 3,295 of
them dropped, 6,607 and 4,949 ends lost, 2,718 and 2,087 turns by takes, 605 and 512 turns
that cleared a lost end, 1,210 and 982 counts at 3; a lane full in 3,921,245 and 3,749,694
cycles, 18,518 and 22,549 starts given while full, and no difference in the held tags). At most
36 and 37 empty station cycles passed before an end that was still to come arrived, against
255, and at most 69 and 68 transfers were taken from an end's making to its take, against 96. ``make
test-status-halves-bench`` runs five copies of the RTL that must fail: a freed half seen one
cycle late (fails at cycle 78,018 on a decision), turns after 8 takes (cycle 1,096,100) or
after 10 empty cycles (cycle 8,230), each on an end still to come in the generation cleared,
lanes 1 to 3 letting a symbol leave at its last output bin (cycle 4,154, on a count), and a
lane counted full only at three tags (cycle 4,121, on ``lane_full``). Turns after
72 takes or 32 empty cycles are not caught, which matches the measured margins. The bench probes the lanes' internal signals, so it
stands beside the top's testbench and not in it.

Lane clock testbench
~~~~~~~~~~~~~~~~~~~~

Each buffer bank's enable is both the macro's chip enable and its clock gate's enable. A
gate that opens in more cycles than its bank is accessed costs power but changes no output
word, so no port of the top or of the lane shows it. Mutant 6 of the lane's draw (the read
term of bank 1 of half 0 stuck at 1, argued below) is such a fault.
``tests/lane_clock/rmc_lane_clock_tb.sv`` drives the lane alone and judges the macro clock of
every bank in every cycle.

The bench sends three symbols with the enable off and the threshold at its maximum, so no
output waits for a kernel and every bin leaves unchanged. The second symbol comes in while
the first is read, and the third, into the first's half, while the second is read. The last
two have a gap after every seventh bin, so that writes fall in cycles with a read of the
other half. Each bin carries its own number in I and its symbol's in Q, so a written word
tells which bank and word it belongs to.

A probe is bound to every instance of the 256 x 128 macro and counts the edges of its clock.
It takes its bank from its instance path, because the mutation check simulates the lane
flattened, where only the macro instances keep their names. The rules are these:

* In a cycle in which a half is written, exactly the bank of the written bins is clocked
  (bin n goes to bank ``n[11:10]``), at word ``n[9:2]``, and the word holds bins n to n+3
  of the symbol being sent.
* In a half that is not written, at most one bank is clocked, and that is a read. A symbol
  is read in word order through its window, from the word of bin 4093 round to the word of
  bin 2 (1,026 reads), so every read must be of the next word and none may come after the
  last.
* The two halves are never written in the same cycle, and no bank is clocked twice in a
  cycle.
* Every bin leaves in order and unchanged, and every symbol gives one end on the row link,
  neither dropped nor cut short. Every bank is written and read, and both halves see cycles
  in which they are written while the other is read.

The rules hold from the fourth cycle of the reset on. A run takes 41,114 cycles and gives
3,072 writes and 3,078 read cycles, of which 49 and 98 share the cycle with a write of half
0 and of half 1. The ECO's widened window (bins 4092 to 3) ends on the last bin of a word,
so one more word is read at the end of each symbol. The ECO lane's configuration therefore
runs the bench with ``+window=9`` and 1,027 reads. It passes on a patched copy of the
sources with that setting and fails without it.

The bench runs as an extra bench of the lane's and the ECO lane's sign-off
(``+test=bank_clocks``), and in CI as ``make lane-clock-bench``. ``make
test-lane-clock-bench`` opens the gate of bank 1 of half 0 in every read of its half, in a
copy of the RTL, and requires the bench to fail on that read. Verilator stops at the first
read of half 0 with ``cycle 4104: 2 banks of half 0 clocked in one read: 1010``.

The mutation check alone (``signoff run signoff/rmc_lane.toml --only mutants``, three
threads) was run on the frozen lane without the clock bench and with it. Mutant 6 is caught
by the clock bench on the same read.

.. list-table::
   :header-rows: 1

   * - Clock bench
     - All modules
     - Control logic
     - Survivors
   * - without
     - 27 of 30
     - 19 of 20
     - 6, 19, 22; 92 (control)
   * - with
     - 28 of 30
     - 19 of 20
     - 19, 22; 92 (control)

Mutant 19 (the context load of the row builder stuck at 1) is not a survivor of the release
run. The command's proof finds that it changes an output, and its set-aside analysis ran out
of time in both runs here, so it counts as a survivor, as the same fault did in the ECO's
runs above. At a release only the design's own bench counts, which gives 27 of 30 and 18 of
20 with or without this bench. The ECO lane's mutation check was not run, because its sources
and layout under ``build/eco`` were not built at the time. Its buffer is that of the frozen
lane.

Mutation check and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all modules (1.1 / 1.2)
     - Control logic (1.1 / 1.2)
     - Lines and branches (1.1 / 1.2)
     - Survivors of 1.2
   * - ``rmc_lane``
     - 28 / 28 of 30
     - 19 / 19 of 20
     - 99.5, 99.3 / 99.5, 99.3%
     - 6, 22; 92 (control)
   * - ``rmc_estimator``
     - 27 / 28 of 30
     - 20 / 20 of 20
     - 98.1, 95.5 / 98.1, 95.5%
     - 27, 31
   * - ``rmc_top``
     - 27 / 28 of 30
     - 20 / 20 of 20
     - 98.8, 97.0 / 98.8, 97.0%
     - 29, 30
   * - ``rmc_lane_eco``
     - 28 / 29 of 30
     - 19 / 19 of 20
     - 99.6, 99.4 / 99.6, 99.4%
     - 6; 91 (control)

The 1.1 figures are those of run ``signoff-c5`` and the 1.2 figures those of the release
run ``signoff-c6``, whose lane and ECO lane count the row-link bench. The ECO's top, drawn on
the patched sources, catches 28 of 30 and 20 of 20, with survivors 29 and 30 as in the frozen
top (``signoff-c6``).

In the release run of 1.3 (``signoff-e1``) the lane caught 29 of 30 and 19 of 20 (survivors
22 and 92; 28 and 18 by the top's bench alone), the estimator 28 of 30 and 20 of 20 (27 and
31), the top 28 of 30 and 20 of 20 (29 and 30), the ECO lane 29 of 30 and 19 of 20 (18, the
context load whose analysis does not finish, as in Lane testbench above, and 91) and the ECO
top 28 of 30 and 20 of 20 (29 and 30); lines and branches as in 1.2 but the ECO top, 98.9% and
97.1%.

Survivors 22 and 92 of the lane (91 of the ECO lane), 27 and 31 of the estimator and 29 and
30 of the top are the faults argued above for release 1.1. The draw no longer holds the
estimator's clock-gate test pin or the top's inverted write clock. One survivor is new.

* Lane and ECO lane, mutant 6: the read term of the enable of bank 1 of half 0 stuck at 1
  (``read_bank == bank``), which enables that bank, and its clock gate, in every read of
  half 0. The bank then also reads the word that another bank of its half reads. The mouth
  register loads a bank's read data only in the cycle after a read of that bank, through its
  own gate, and an extra read of bank 1 happens only in a cycle in which another bank is read,
  whose data the mouth takes next. A write could reach bank 1 only in a cycle in which half 0
  is written and read at once. That rests on the buffer's protocol, in which a half holding
  a symbol that is being read is not written until it is released, and in such a cycle the
  unmutated lane would already read the write's address, since the half's banks share it; no
  check of the project asserts it. Within that protocol the fault costs power and changes no
  output word. It changes the macro's and its gate's pins while no output uses them, which the
  command sets aside for a RAM alone, not when a clock gate shares the enable. This is an
  argument, not a proof by the command. The lane clock testbench (*Lane clock testbench*)
  now catches it, on the first read of half 0.

Metal revision
--------------

The metal revision (*Metal revision: correction disabled per antenna*) is verified with the
top's testbench on the patched RTL, and with a testbench of the lane alone for the rows and
ends, which no port of the top shows. The patches, the patched copy and the make targets are
described in *Metal revision patches*.

The reference model and the case generator take the revision as an option
(``--lane-disable``, 0 or 1). With 1 the model decodes address 4 between symbols into a staged
``lane_disable``, commits it with the other registers when a tag opens, gives lane n the
enable ``enable and not lane_disable[n]`` at its start, and builds no rows for a symbol that
started with the enable 0. With 0 the patched generator gives the twelve committed runs
file for file. The model's own tests of the revision cover the rules one by one: rows and
wrap rows of a disabled lane, a disabled symbol over the row cap, enable 0 with and without the
revision, address 4 with the revision off, errors around address 4, a word in the opening
cycle, the enable taken at the lane's start, and the reset.

Runs
~~~~

``make metal-src`` generates the twelve runs of the frozen design and six more with the
option on. No frozen run writes address 4, but ``config`` and ``misaligned`` hold symbols
with enable 0, which now queue no rows. Each of the two changes in one status word, whose
kernel status gains the no-rows and zero flags: word 12,291 of ``out0`` in ``config`` (0xF0
to 0xF3) and word 20,485 in ``misaligned`` (0x10 to 0x13). The other fifteen runs give the
same files as before.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Run
     - Symbols
     - What it shows
   * - ``lane_off``
     - 3
     - Lane 2 is off in the middle symbol (0b0100 written after the first, 0 after the
       second). Antenna 2 carries a calibration tone with leakage of its own there. Lane 2
       sends the symbol uncorrected and queues no rows, and the kernel holds exactly the rows
       of lanes 0, 1 and 3. The generator checks that lane 2's rows, had they been queued,
       would change the words of the three corrected lanes.
   * - ``disable_at_open``
     - 3
     - Antenna 1 opens every tag five cycles before antenna 0 starts. A write of 0b0001 in
       the opening cycle of the first tag counts for the second, and a write of 0 in the
       cycle before the third tag opens counts for the third, so lane 0 is off in the second
       symbol only.
   * - ``disable_all``
     - 5
     - Lanes 1 and 3 off (the kernel from lanes 0 and 2), all four off through
       ``lane_disable`` and then through ``enable`` = 0 (the zero kernel with the no-rows
       flag, kernel status 0xF3), all four on, then lanes 1 and 2 off. No status word shows
       ``cfg_error``.
   * - ``disable_reset``
     - 3
     - Lanes 0 and 2 are off in the first symbol, and 0b0101 and a regularization of 5,000
       are still staged when a 16-cycle reset comes 500 cycles after its last bin. The next
       symbol has every lane on and a regularization of 256. A write of 0b1000 then turns
       lane 3 off.
   * - ``disable_error``
     - 4
     - Address 4 before the first symbol turns lane 1 off without ``cfg_error``. Addresses 5
       and 12 with data 0xF, written after a 0 to address 4, set ``cfg_error`` and write
       nothing (12 differs from 4 only in the top address bit). A write of 0b1000 is the
       only word before the second status word, which shows no error. A type-3 word to
       address 4 with data 0xF at bin 100 of antenna 0 and bin 200 of antenna 1 in the third
       symbol is a bin to its lane, sets ``cfg_error`` through antenna 0 and writes nothing,
       so the fourth symbol still has lane 3 alone off.
   * - ``disable_skew``
     - 4
     - In the second and third symbols antenna 3 starts 100 cycles before antennas 0 to 2
       and takes a tag of its own, with its blockers in the first 430 bins. Antenna 0
       writes address 4 40 cycles after antenna 3's start, and the tag of antennas 0 to 2
       commits the write while lane 3's symbol arrives. In the second symbol lane 3 started
       with the enable on and keeps it although 0b1000 is committed: its rows are queued,
       its own tag closes on lane 3's end and is solved from them, and its symbol is
       corrected. In the third it started off and stays off after 0 is committed. The first and last symbols
       start on all four antennas together.

Every run has pilots on every other bin and starts its symbols 24,000 cycles apart, except
``disable_skew``, whose groups are 25,000 cycles apart. Each lone tag of lane 3 holds the
estimator until lane 3's end, so the two tags of a group are solved one after the other, and
the wider spacing keeps every start clear of the half that frees before it. The generator
checks the intent of each run, listed above, and requires the same words at its two
other latency sets and at ``CONV_UNITS`` = 3. At ``CONV_UNITS`` = 1 ``disable_error`` gives
other words, like ``config``. The configuration words that ``disable_at_open`` and
``disable_skew`` place at an opening on purpose are exempt from the 500-cycle margin to an
opening (*Testbench cases*, section Timing margins), because the specification fixes the
commit to the port cycle. Every other margin holds.

Lane testbench
~~~~~~~~~~~~~~

``metal/lane_tb.patch`` adds ``tests/lane_enable/rmc_lane_enable_tb.sv``, which drives the
lane's ports directly, as the ECO's lane testbench does. Every bin is a null bin with a small
value, and only the blocker bins are above the reset threshold. A sparse symbol has blockers
on bins 100 and 4094, so 12 rows, four of them built after the last bin. A dense symbol has
blockers on bin 1 and on bins 100, 400 to 3,400, so 78 candidate rows, four of them after the
last bin. No kernel comes.

.. list-table::
   :header-rows: 1

   * - Tag
     - Enable at the start
     - Enable inverted from
     - Symbol
     - Expected end fields
   * - 1
     - 0
     - bin 1
     - sparse
     - 0x200000
   * - 2
     - 1
     - bin 2,048
     - dense
     - 0x000740 (64 rows queued, 14 dropped by the cap)
   * - 3
     - 0
     - bin 2,048
     - dense
     - 0x200000
   * - 0
     - 0
     - bin 1
     - dense, cut short after 2,000 bins
     - 0x280000
   * - 1
     - 1
     - bin 1
     - sparse, started in the cycle after the cut
     - 0x00000C

The enable stays inverted after each symbol. ``row_ready`` drops for the cycle after every
transfer and in every fifth cycle. The bench compares every transfer with the expected one,
all 256 bits of ``row_data`` included, checks that the link holds while ``row_ready`` is low,
and fails when a transfer is missing or one more comes in the 64 cycles after the last. The
bench waits 9,000 cycles before the symbols of tags 3 and 0, so that a buffer half is free
and no symbol is dropped.

Running
~~~~~~~

The targets are those of *Metal revision patches*: ``make metal-src``, ``test-metal-model``,
``test-metal-model-bad-input``, ``metal-bench``, ``metal-lane-bench`` and
``test-metal-lane-bench``. ``make metal-bench`` runs the eighteen runs with
``tests/run_bench.sh`` in the patched copy, in Verilator.

Results
~~~~~~~

These runs were made in release 1.3, on the RTL patch of the revision, with ``BUILD`` in a
folder of its own and four threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make test-metal-model``
     - The patched generator with the revision off gives the twelve committed runs file for
       file. The model's tests pass, 32 on the committed cases with the revision off and 38
       on the revision's cases with it on.
   * - ``make test-metal-model-bad-input``
     - Fails as required, on ``config/expect_0.hex``.
   * - ``make metal-bench``
     - 18 of 18 runs pass, in 20 to 28 seconds together over two runs. ``workload`` prints
       3, 809 and 13,094 cycles, and every first bin comes 797 cycles after the latest last
       bin, as in the frozen design.
   * - ``make metal-lane-bench``
     - Passes with 81 transfers in about 36,500 cycles (34 us of simulation). It also passes
       from random starts (seeds 1 to 5 and all ones).
   * - ``make test-metal-lane-bench``
     - Fails as required, on the first transfer: ``transfer 1 is eos 0 tag 1 data ...0030fff8,
       expected eos 1 tag 1 data ...200000``.

The sign-off of the revised lane (run ``metal-s1``, a whole run on the revised layout)
catches 29 of 30 mutants and 19 of 20 in control logic, with its lane bench and the lane's
row-link and clock benches as extra benches, and covers 99.5% of lines and 99.3% of branches.
The revised top's run (``metal-s2``) caught 28 of 30 mutants and 20 of 20 in control
logic, and its coverage check passed; the run was stopped in its DRC for the landing.

In the release run of 1.3 (``signoff-e1``) the revised lane caught 30 of 30 and 19 of 20
(survivor 92, the queue's read term, argued for the frozen lane above), 29 of 30 and 19 of 20
by its own bench alone, with 99.5% of lines and 99.3% of branches; the revised top caught 28
of 30 and 20 of 20 (survivors 30 and 31), with 98.7% and 96.8%.

In release 1.3 the eighteen runs were also made by hand, with ``tests/run_bench.sh``, on two
copies of the patched sources with other RTL. The frozen RTL failed eight of them: the six
new runs, ``config`` and ``misaligned``. The patched RTL with the row gate removed, as in
``test-metal-lane-bench``, failed the same eight, so the top's runs also see the rows of a
disabled lane, through the kernel of the other lanes or through the kernel status. No run
showed a disagreement between the reference model and the RTL patch.

Not covered
~~~~~~~~~~~

* In release 1.3 the simulator ran the eighteen runs on the revision
  (``make metal-bench-sim``, 18 of 18 passed). The lane testbench runs in Verilator only.
* At the top's ports only one direction of the enable taken at the start shows. A lane that
  started with the enable on and sees 0 committed later (``disable_skew``, second symbol)
  shows through its corrected words. A lane that started off and sees 1 committed later
  sends its words uncorrected either way, and its own tag's kernel status reaches no status
  word. The lane testbench covers that direction, but no fault that samples the enable after
  the start was tried against it.
* The lane testbench has no dropped symbol, so a symbol dropped with the enable off (end
  fields 0x300000) is checked in the ECO's lane testbench on the widened lane only.
* No run holds a disabled symbol with more than 64 candidate rows at the top. The model's
  tests and the lane testbench cover it.
* The revision's runs hold for ``CONV_UNITS`` = 2 and 3 only, like the frozen ones.
* The revision is verified on the frozen lane. Its patches are not combined with those of the
  widened blocker mask.
