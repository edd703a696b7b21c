Clock tree 1: tree structure at the slow corner
===============================================

Clock-tree trials on the placement of commit ``e14a8b0`` with the scan chains
stitched (the flow's default from ``d4168ca`` on). Each trial built the trees
from the same placed database and was measured before timing repair, at
ss_100C_1v60 with placement parasitics, by the same OpenSTA latency query
that the constraints use for the mean arrival. The last row was then
repaired in the flow (run cts-1 in ``build/flow``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - pclk latency min / max / mean (ns)
   * - stock
     - tree builder's balancing, clkbuf_4 and clkbuf_8
     - up to 6.63 at the worst register
   * - A
     - clkbuf_16 at the pclk pin
     - 4.06 / 6.30 / 5.45
   * - C
     - A, no insertion-delay balancing
     - 2.74 / 5.97 / 4.62
   * - D
     - C, clkbuf_8 and clkbuf_16, clusters of 30 within 100 um
     - 2.43 / 5.80 / 4.31
   * - E
     - clock gates split into copies of at most 16 registers, clkbuf_8 and
       clkbuf_16, clusters of 20 within 60 um, balancing on
     - 3.30 / 4.36 / 3.95
   * - F
     - E without balancing
     - 2.56 / 4.17 / 3.69
   * - G
     - E with the early pixel port registers behind one more clkbuf_4
     - 3.14 / 4.32 / 3.87

The stock tree lost 0.94 ns in the wire from the pclk pin, driven by the
``buf_2`` that the constraints put on every port, and 2.2 ns in a chain of
nine ``delaybuf`` cells that balanced the registers against the clock gates'
own subtrees. The large gates (``u_regs.live_clk`` with 1,416 registers,
``u_apply.pipe_clk`` with about 1,000) needed three buffer levels below the
gate. Splitting every gate into copies of 16 registers put each gated
register one cell below its gate, and the balancing then needed only
0.98 ns of delay cells. The clock-gate enable checks, which had failed by up
to 2.3 ns, passed after repair.

In trial E the pixel output registers of lanes 4 and 5 arrived 0.63 ns before
the mean, because they sit by the clock pin. ``flow/port_registers.tcl``
moves each early group behind one more buffer (two rounds, with
``clkbuf_4``, since ``clkbuf_2`` overshot by 0.40 ns and gave 1.29 ns clock
slew). Trial G measured with ``scripts/clock_tree.tcl``::

    pixel input    63 registers, from mean -0.098 to +0.132 ns, latest derated 4.198 ns
    pixel output   63 registers, from mean -0.100 to +0.133 ns, latest derated 4.199 ns
    clock_tree: FAIL pclk insertion delay to the pixel output registers is 4.199 ns, over 2.0 ns

Timing repair after the tree (trial E in the flow) found 25 setup endpoints
failing, all clock-gate enables, and ended at WNS +0.019 ns; hold repair
added 916 delay cells and met the 0.15 ns margin.

The insertion delay misses the specification's 2 ns at the slow corner by
about 2.2 ns. Six to seven levels of ``clkbuf_16`` at about 0.4 ns each span
the 1.6 x 2.4 mm core from a pin on the west edge. The next fix is a trunk of
our own with a higher fanout per level, and a short branch for the pixel port
registers, which the 300 ps rule then ties to a lower mean.
