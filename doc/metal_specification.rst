Metal revision: correction disabled per antenna
===============================================

The metal revision lets one antenna's receive path be calibrated while the
other antennas run. The calibrated antenna's bins then carry a test tone, not
the air, so its correction must be off and its rows must stay out of the
kernel that the other lanes use. In the frozen design ``enable`` is common to
all four lanes, and a lane with correction off still queues its rows.

The revision changes ``rmc_top`` and ``rmc_lane`` and is made in metal only,
on the spare cells of the base, release 1.5's (*Floorplan and clocking*,
Spare cells). The estimator is not touched.

Only these rules of *Reciprocal-mixing canceller: specification* change for
the revision, and this note gives them again below:

* the configuration registers, ``cfg_error`` between symbols and the enable
  that each lane receives (its section Configuration);
* the rows that a symbol queues and the end-of-symbol transfer of a symbol
  whose committed enable is 0 (its section Observation rows, End of
  symbol).

Every other rule and figure of that specification holds unchanged for the
revision. Among them are the mask, the row format, the row cap of 64, the
full-queue rule, the status word, the tags, the kernel acceptance, the
condition for starting a half's output (a half whose committed enable is 0
still starts without taps and leaves uncorrected and flagged), the skew
window of 64 cycles, the estimator's close deadline of 1,024 cycles, the lane
deadline of 6,400 cycles and the minimum reset length of 16 cycles.

Configuration
-------------

Configuration words are type-3 words on antenna 0 between symbols, as
before. Each word writes one staging register:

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
     - ``lambda``
     - 256
     - data, raised to 16 if below 16
   * - 3
     - ``enable``
     - 1
     - data[0]
   * - 4
     - ``lane_disable[3:0]``
     - 0
     - data[3:0]; bit n is antenna n

Between symbols, a word with an address from 5 to 15 is ignored and sets
``cfg_error``; a word to address 4 there is a write and sets nothing. A
type-3 word inside a symbol, on any antenna, is an ordinary bin to its lane,
and on antenna 0 it also sets ``cfg_error``, whatever its address, 4
included.

The staged values are committed when a tag opens, ``lane_disable`` with the
others, and a word written in the cycle in which a tag opens counts for the
next tag. Lane n receives on ``cfg_enable`` the committed value of
``enable and not lane_disable[n]``, and samples it with its start as before.
The threshold and the regularization are committed and used as before.

End of symbol
-------------

A symbol whose committed enable is 0 queues no rows, the six wrap rows
included, and counts none of them as dropped. Its end-of-symbol transfer
still goes, after the symbol's last bin as before, with ``rows_queued`` 0,
``rows_dropped`` 0 and ``enable_off`` set; ``cut_short``, ``dropped`` and
``late_bins`` keep their meaning. This applies whether the enable is 0
through ``enable`` or through the antenna's bit of ``lane_disable``.

The enable that gates the rows is the one that the lane sampled with the
symbol's start. A tag opened by another antenna can commit new values while
this lane's symbol is still arriving; the symbol keeps the enable of its own
start, for its rows as for its output.

The estimator sees such a lane's end with no rows. The lane's bit of
``kernel_status`` bits 7:4 is set as for any end that is taken, and the tag's
kernel comes from the other lanes' rows; a tag whose every end has no rows
gets the zero kernel with the no-rows flag, as before.
