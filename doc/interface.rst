Interface
=========

This note gives what is seen at the ports of each level, cycle by cycle where
it matters, and the outcome wherever two requests meet on one resource. The
function behind the ports is in *Reciprocal-mixing canceller: specification*.
Every port is synchronous to the rising edge of ``clk``.

Top level (``rmc_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 16 cycles
   * - ``ant<n>_valid``
     - in
     - 1
     - bin valid on antenna n (0 to 3)
   * - ``ant<n>_sos``
     - in
     - 1
     - start of symbol, with bin 0; read only when valid
   * - ``ant<n>_bin``
     - in
     - 32
     - bin word ``{type, i, q}``
   * - ``ant<n>_pilot``
     - in
     - 32
     - expected pilot ``{i, q}``, read with pilot bins
   * - ``out<n>_valid``
     - out
     - 1
     - corrected bin valid, or the status word on ``out0``
   * - ``out<n>_sos``
     - out
     - 1
     - with bin 0 of each symbol
   * - ``out<n>_bin``
     - out
     - 32
     - corrected bin word with its type, or the status word (type 3)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 74
     - chain inputs: 12 a lane (bits 12n+11 to 12n), 14 for the estimator
       (61 to 48), 12 for the top (73 to 62)
   * - ``scan_out``
     - out
     - 74
     - chain outputs, in the same order

Inputs are valid-only: the block never stalls an antenna. A bin is taken in
every cycle in which ``ant<n>_valid`` is high. A start counts only with
valid. Outputs are valid-only too: the equalizer must take a word in every
cycle in which ``out<n>_valid`` is high. A lane sends a bin every 3 cycles
(``CONV_UNITS`` = 3), and the status word on ``out0`` takes a free cycle
between them.

Lane partition (``rmc_lane``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset from the top's reset pipeline
   * - ``in_valid``, ``in_sos``
     - in
     - 1
     - bin valid; start of symbol
   * - ``in_tag``
     - in
     - 3
     - the symbol's tag, valid with ``in_sos``
   * - ``in_bin``, ``in_pilot``
     - in
     - 32
     - bin word and expected pilot
   * - ``out_valid``, ``out_sos``
     - out
     - 1
     - output bin valid; start of symbol
   * - ``out_tag``
     - out
     - 3
     - the tag of the symbol, valid with ``out_sos``
   * - ``out_uncorrected``
     - out
     - 1
     - the symbol leaves without its kernel, valid with ``out_sos``
   * - ``out_bin``
     - out
     - 32
     - output bin word
   * - ``row_valid``, ``row_ready``
     - out, in
     - 1
     - row-link handshake
   * - ``row_eos``
     - out
     - 1
     - the transfer is the end of a symbol, with counts and flags in
       ``row_data``
   * - ``row_tag``
     - out
     - 3
     - the transfer's tag
   * - ``row_data``
     - out
     - 256
     - row slots 0 to 7, or the end-of-symbol fields
   * - ``kernel_valid``
     - in
     - 1
     - one cycle, from the top's last broadcast station
   * - ``kernel_tag``
     - in
     - 3
     - the kernel's tag
   * - ``kernel_data``
     - in
     - 224
     - kernel slots 0 to 6
   * - ``cfg_threshold``
     - in
     - 30
     - committed detector threshold, sampled with ``in_sos``
   * - ``cfg_enable``
     - in
     - 1
     - committed enable, sampled with ``in_sos``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains

Estimator partition (``rmc_estimator``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset from the top's reset pipeline
   * - ``row<n>_valid``, ``row<n>_ready``
     - in, out
     - 1
     - row-link handshake of lane n (0 to 3)
   * - ``row<n>_eos``
     - in
     - 1
     - end of symbol
   * - ``row<n>_tag``
     - in
     - 3
     - the transfer's tag
   * - ``row<n>_data``
     - in
     - 256
     - row slots, or end-of-symbol fields
   * - ``kernel_valid``
     - out
     - 1
     - one cycle per closed tag
   * - ``kernel_tag``
     - out
     - 3
     - the closed tag
   * - ``kernel_data``
     - out
     - 224
     - kernel slots 0 to 6
   * - ``kernel_status``
     - out
     - 8
     - flags of the solve, valid with ``kernel_valid``
   * - ``cfg_lambda_valid``
     - in
     - 1
     - one cycle when a tag opens at the top
   * - ``cfg_lambda_tag``
     - in
     - 3
     - the tag that opened
   * - ``cfg_lambda``
     - in
     - 16
     - the regularization committed for that tag
   * - ``seq_open``
     - in
     - 1
     - the sequencer opened ``seq_tag`` in the cycle in which the starts in
       ``seq_start`` were taken
   * - ``seq_start``
     - in
     - 4
     - antennas whose start took the window's tag, bit n for antenna n (the
       lanes' ``in_valid`` with ``in_sos``, less the starts of lanes that
       hold two tags)
   * - ``seq_tag``
     - in
     - 3
     - the tag that those starts took (their lanes' ``in_tag``)
   * - ``seq_bin``
     - in
     - 4
     - antennas that passed a bin to their lane, starts included (the lanes'
       ``in_valid``), also the starts that ``seq_start`` leaves out
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14
     - scan chains

The ``seq_*`` inputs come from the sequencer's lane-input registers, which
drive the lanes' ``in_*`` ports too, and from two registers of their own
beside them that hold the starts that took the window's tag and that tag,
with the sequencer's tag opening registered once more to line up with the
starts. Every
partition port other than ``clk`` and ``rst_n`` is driven by a register or
captured by one, so each crossing of the top is a register-to-register
path. ``kernel_data``, ``kernel_tag`` and ``kernel_status`` hold their values
until the next ``kernel_valid``.

Row link
--------

A transfer happens in a cycle in which valid and ready are both high. Valid,
eos, tag and data hold until the transfer, and ready may be high without
valid. The top places one single-entry station on each link, whose ready is
a register: it takes a transfer when empty, and passes at most one transfer
every other cycle. The estimator raises ``row<n>_ready`` for one cycle to
take a transfer. Transfers on one link keep their order.

Timing at the top
-----------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - ``ant<n>_*`` to the lane's ``in_*``
     - 2 (port register, sequencer register)
   * - lane's ``out_*`` to ``out<n>_*``
     - 1 (output register)
   * - estimator's kernel register to the lanes' tap registers
     - 3 (two broadcast stations, then the tap register)
   * - ``rst_n`` to every partition's ``rst_n`` port
     - 2, then one more register inside the partition

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - lane row queue (one single-port macro)
     - a push and a pop in one cycle
     - the push wins; the pop waits one cycle. The queue holds 64 entries,
       rows and ends together, and the lane's link register one more, so with the
       station a link holds 66 transfers
   * - lane row queue
     - a row finds the queue full
     - the row is dropped and counted in ``rows_dropped``; an end-of-symbol
       transfer waits for room, and input bins are still taken; a second end
       that comes while one waits is lost
   * - the estimator's four links
     - rows of the open tag at several heads
     - all are taken together at the start of the next pass; the order in
       the sums does not matter
   * - the estimator's four links
     - heads of different tags
     - tags are handled in the order in which they opened at the sequencer.
       A transfer of a tag that is not pending is taken and discarded, which
       is how every late transfer of a closed tag leaves, and one of a later
       pending tag waits at its head. Transfers never open a tag
   * - the estimator's four links
     - a later pending tag at the head of a member link of the open tag that
       has not ended
     - the link counts as ended, and the transfer waits at its head
   * - the estimator's close
     - the last member's end and the deadline in one cycle
     - closed by the ends; ``kernel_status`` bit 3 clear
   * - configuration against a symbol start
     - a configuration word in the cycle in which a tag opens
     - the word counts for the next tag to open
   * - configuration against a symbol
     - a type-3 word on antenna 0 inside a symbol
     - an ordinary bin; ``cfg_error`` is set
   * - kernel against a lane's deadline
     - taps written in the cycle in which the deadline passes
     - the taps win; the symbol is corrected
   * - kernel against a lane's deadline
     - the kernel arrives after the output has started uncorrected
     - the kernel is ignored
   * - kernel against a lane's output
     - the next symbol's kernel during the current symbol's output
     - written into the other half's taps; the output in progress keeps
       its own
   * - kernel against a half's taps
     - a kernel of the half's tag while the half waits with its taps written
     - the kernel is ignored; the half keeps its taps
   * - sequencer
     - starts on several antennas in one cycle with no window open
     - all starts of lanes that are not full share one tag, that of the
       window that opens
   * - sequencer
     - a start that needs a new window while the tag after the last one
       opened is busy
     - the window takes the first free tag in cyclic order from there
   * - sequencer
     - a start that needs a new window while all eight tags are busy
     - does not happen: every busy tag is held by a lane, so all eight are
       busy only while every lane is full
   * - sequencer
     - a start of a lane that holds two tags, alone or beside other starts
     - the lane's ``in_tag`` is one of its own tags, the estimator is not
       told of the start, and the window is neither opened, joined, ended nor
       restarted by it; the other starts of the cycle are handled alone
   * - sequencer
     - a start in the cycle after starts that took a tag without opening a
       window
     - each tag that they took counts as busy for it, because the status
       block counts the earlier starts only from this cycle
   * - status record against a tag opening
     - a tag opens again
     - the tag is free (*Specification*, Symbol sequencer and tags), so no
       lane can still send an end-of-symbol transfer or an output start of
       its earlier use, and lane 0's words of that use have been captured.
       The record is then cleared, and every end and output start that
       reaches it belongs to the present use
   * - status record and busy flags against the row links
     - an end-of-symbol transfer at a lane's row station
     - the end updates its tag's record when the station takes it. The tag
       stays busy from the lane's drop, cut or bin 4095 until the estimator
       takes the end from the station, or until the end's generation is
       cleared if the end was lost (*Specification*, Symbol sequencer and
       tags). The status block sees each station's valid and the
       estimator's ready for this, as inputs internal to the top
   * - estimator against a hidden start
     - a transfer of the open tag at the head of a member link that has
       ended, from a full lane's start that took the tag again
     - it waits at the head until the tag closes and is then discarded;
       after the lane lost its end of the tag, the link has not ended and
       the transfer counts for the tag
   * - ``out0``
     - the status word and a lane bin in one cycle
     - the bin wins; the status word takes the next free cycle
   * - lane buffer half
     - a start while the half is still being sent
     - the start takes the other half if it is free, else the symbol is
       dropped. A half being sent is free for a start that reaches
       ``ant<n>`` no earlier than 4 cycles before the half's last bin at
       ``out<n>``
