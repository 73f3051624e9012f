Top with the kernel stations held to the band
=============================================

A placement region held the kernel stations to the band east of the keep-out, so that
the outer lanes' kernels would cross the inner lanes on M7 rather than turn in the
channels. The east end cleared, but global routing still stopped, at 165% near
(351.1, 367.1) um, and setup at placement was -18.2 ps. The region was kept for the next
runs and removed in ``top-r14``.
