flat-timing B: both signed-off levels, four contexts
===================================================

``scripts/flat_timing.sh`` (``make flat-timing``) on the partition's passing run mpx-signoff B (``build/signoff/mpx_macropixel``) and the top's run mocoa-mpx-signoff C (``build/mocoa_mpx/signoff``), with the netlists and the parasitics that sign-off extracted at both levels (max RC at ss, min RC at ff). The partition's netlist is linked under ``u_mpx0`` to ``u_mpx3`` and its SPEF read once for each instance; the top's SDC is read in each mode, its budgets counting from the top's own registers. The worst slack of each section, setup/hold in ns, and the clock arrival margin against the 300 ps plan:

.. code-block:: text

   corner mode   shift  context into            out             inside          event           arrival
   ss     func   0      u_mpx0  1.949/1.658     3.145/1.859     3.460/0.602     7.903/2.043     0.140
   ss     func   0      u_mpx1  1.959/1.635     3.276/1.789     3.460/0.602     6.988/2.385     0.124
   ss     func   0      u_mpx2  1.883/1.742     3.339/1.643     3.460/0.602     5.079/3.366     0.211
   ss     func   0      u_mpx3  1.871/1.740     4.100/1.806     3.460/0.602     7.446/2.275     0.221
   ss     func   -0.3   u_mpx3  1.571/2.040     4.400/1.506     3.460/0.602     7.746/1.975     -
   ss     func   +0.3   u_mpx2  2.183/1.442     3.039/1.943     3.460/0.602     4.779/3.666     -
   ff     func   0      u_mpx0  4.911/0.519     6.756/0.581     9.156/0.126     10.442/0.634    0.229
   ff     func   0      u_mpx2  4.871/0.565     6.870/0.457     9.156/0.126     9.395/1.124     0.271
   ff     shift  -0.3   u_mpx2  27.644/0.865    28.170/0.157    37.156/0.126    37.695/0.824    -
   flat_timing: PASS in 299 s

   arrival at ss: 1182 top registers, mean 4.478 ns; u_mpx0 +0.160, u_mpx1 +0.176, u_mpx2 +0.089, u_mpx3 +0.079 ns
   arrival at ff: 1182 top registers, mean 1.666 ns; u_mpx0 +0.071, u_mpx1 +0.076, u_mpx2 +0.029, u_mpx3 +0.024 ns

Every setup and hold slack is positive in all four contexts, at ss and ff, in ``func`` and ``shift``, and with each partition's clock moved by -0.3, 0 and +0.3 ns: the worst setup slack is +1.571 ns (ss, ``func``, clock moved by -0.3 ns, into ``u_mpx3`` from ``fe_bin3``), the worst hold slack +0.126 ns (ff, inside each partition, ``u_frame/fine`` to ``fine_p4``). The partitions' registers arrive +0.08 to +0.18 ns after the top registers' mean at ss and +0.02 to +0.08 ns at ff, within the 300 ps plan, where the first run (flat-timing) found them 0.49 to 0.56 ns early at ss. The event path from each partition's registers to its FIFO write register keeps at least 4.78 ns of setup slack at ss, so the latency of R5 holds in all four contexts. The full reports are ``build/flat/CORNER_MODE.rpt`` and ``CORNER_MODE_SHIFT.rpt`` (not committed).
