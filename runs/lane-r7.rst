Scan enable and port buffers
============================

Sign-off's slack and clocks groups passed on ``lane-r6``, and its electrical group failed
on two items:

::

    fail slew/func/SS: 16 pins over; worst load_slew4585/A 0.399 ns (at most 0.32), u_output.u_detector.lower_square[1][8]$_DFF_P_/SE 0.3766 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: kernel_tag[0], kernel_tag[1], kernel_valid

Cause
-----

The flow read the SDC in functional mode, where ``scan_en`` is held at 0. The router
reports no slew on a net held by case analysis, so one branch of the enable's buffer
tree was left unsized. The flow's own final report showed no slew violation.

The port buffers of ``kernel_valid`` and ``kernel_tag`` were taken out by setup repair,
since those ports feed the taps' clock gates (*Clock gate enables*).

Fix
---

The lane's SDC gains a layout mode, which the flow reads. It times the functional clock
with ``scan_en`` free and entering at the clock edge, so the enable's tree is sized and the
shift paths still get hold repair. Sign-off reads only the functional and shift modes.

Before global routing, ``flow/scripts/port_buffers.tcl`` puts a buffer on every port
that switches and meets anything but a single buffer, and keeps it from later repairs.
It buffered ``kernel_tag[0]``, ``kernel_tag[1]``, ``kernel_valid`` and ``out_tag[0]``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``lane-r6``
     - ``lane-r7``
   * - electrical
     - FAIL, 3 items
     - PASS
   * - setup slack at SS (ps)
     - 12.5
     - 1.9
   * - hold slack at FF (ps)
     - 10.2
     - 7.5

Not checked
-----------

The setup slack fell to 1.9 ps, on a detector path that carries two hold buffers at
each end (*Setup margin*).
