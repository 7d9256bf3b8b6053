flat-timing: both routed levels, four contexts
==============================================

``make flat-timing`` at commit f598c4d, on the partition's sign-off run (``build/signoff/mpx_macropixel``) and the top's timing and layout run (``build/mocoa_mpx/signoff_timing``), with the parasitics that sign-off extracted at both levels (max RC at ss, min RC at ff). The partition's netlist is linked under ``u_mpx0`` to ``u_mpx3`` and its SPEF read once for each instance.

.. code-block:: text

   corner mode   shift  context into            out             inside          event           arrival
   ss     func   0      u_mpx0  0.751/2.245     2.166/1.214     3.082/0.609     8.112/1.961     -0.247
   ss     func   0      u_mpx3  0.888/2.375     5.088/1.178     3.082/0.609     8.013/1.614     -0.186
   ff     func   -0.3   u_mpx1  4.193/1.111     7.066/0.018     9.047/0.130     10.782/0.152    -
   flat_timing: FAIL ss func shift 0 u_mpx1 arrival offset: -0.257 mean -0.557 ns, registers -0.722 to -0.497 ns from the top's mean
   flat_timing: FAIL, 8 failed or missing results in 284 s

Every setup and hold slack is positive in all four contexts, at ss and ff, in ``func`` and ``shift``, and with each partition's clock moved by -0.3, 0 and +0.3 ns. The worst is hold at ff on the partition outputs with the clock moved by -0.3 ns (+0.018 ns, ``cfg_rdata`` into the config master).

The eight failures are the clock arrival at ss, in both modes: the partitions' registers arrive 0.49 to 0.56 ns before the top registers' mean, 0.19 to 0.26 ns beyond the 300 ps limit. At ff they arrive 0.10 to 0.13 ns after it. The top's tree was balanced against the partition's timing view from its clock-tree stage, whose insertion delay at ss (2.16 to 2.37 ns) is about 0.5 ns longer than the routed partition's (1.64 to 1.83 ns). Rebuilding the top's tree on the routed views, with the partitions on a branch of their own, is the next step (runs record mocoa-mpx-routed).

The event path from each partition to its FIFO write register has 6.7 to 8.1 ns of setup slack at ss, so the latency of R5 holds with margin in all four contexts.
