Stream output registers
=======================

Every ``out<n>_*`` port is driven by a register in ``u_status``, and the output budget
leaves 913 - 470 = 443 ps from that register to the port. In the 370 um top two of these
paths missed.

Register drawn into the band
----------------------------

In ``top-r3`` two of lane 0's output registers were placed in the channel above the
band, beside the status word, about 110 um from their ports:

::

    out0_bin[17] (output)                 443.00  450.18   -7.18 (VIOLATED)
    out0_bin[19] (output)                 443.00  447.24   -4.24 (VIOLATED)

       7.7  105.5  122.0  122.0 v u_status.out_bin[17]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
      12.9   73.2   69.3  318.1 ^ load_slew4687/Y (BUFx3_ASAP7_75t_R)
      16.5  135.2   92.9  426.3 ^ load_slew4688/Y (BUFx2_ASAP7_75t_R)

Lane 0's ``out_bin`` pins lie 10 um from these ports, so the register belongs beside
them. ``top-r4`` holds all 136 output registers (``u_status.out_*``) to a placement region
over the east side channel, from the lanes' east edge to the core edge. The status word
then travels to the register within the cycle, and the worst output had 207 ps to spare.

Output register that also feeds the store
-----------------------------------------

In ``top-r5`` lane 3's ``out_sos`` missed:

::

    out3_sos (output)                     443.00  444.38   -1.38 (VIOLATED)

       9.6  127.9  131.6  131.6 v u_status.out_sos[3]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
      18.4  294.4  170.7  311.1 ^ _08786_/Y (INVx1_ASAP7_75t_R)

``out_sos`` also marked the start of each symbol in the status word store, which lies in
the channel above the band, so one inverter drove both the port and a wire up to the
band. ``top-r6`` gives the store its own register of the lane starts (``start_q`` in
``rmc_top_status``), with the same reset and the same value as ``out_sos``, so the store
sees the same start in the same cycle and ``out_sos`` drives its port alone. The
testbench passes all twelve runs on this RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r3``
     - ``top-r4``
     - ``top-r5``
     - ``top-r6``
   * - output region
     - no
     - yes
     - yes
     - yes
   * - ``start_q``
     - no
     - no
     - no
     - yes
   * - setup WNS at SS (ps)
     - -7.2
     - 159.1
     - -1.4
     - 158.7
   * - setup TNS (ps)
     - -11.4
     - 0
     - -1.4
     - 0

The worst endpoints of ``top-r6``:

::

    u_config.cfg_error$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  883.12  724.41  158.71 (MET)
    out0_sos (output)                     443.00  281.84  161.16 (MET)
    out0_valid (output)                   443.00  244.38  198.62 (MET)

Not checked
-----------

Timing repair after the clock tree might have mended both misses without these changes.
That was not tried. The region bounds a register's distance across the die but not along
the edge: in ``top-r4`` two of lane 0's output registers still sat at band height, 228 ps
from their ports, while in ``top-r6`` they sit beside them.
