Route 4: the head of route-3's flow with two ECO rounds
=======================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at ``c8f7098`` in a fresh
clone beside the locked limits, with an empty build folder, from 15:20 to
18:15 (2 h 55 min), beside run route-5 on 7 threads. Against run route-3
(``2e35ecc``) the flow adds a buffer for every unbuffered scan input at
stitching (``213bf40``), counts a labelled own-check miss as open
(``944bf28``), and runs the ECO stage in two rounds with the placement
estimate taken after the incremental route starts (``5ba4a7f``). The pclk
tree is the tree builder's, as in route-3.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree and its repair
     - pixel branch at 1.765 ns (latest, ss, estimate) against a pclk mean
       of 3.94 ns
   * - Global route and its repair
     - no overflow; setup +0.666 ns, hold +0.149 ns (flow metrics)
   * - Detailed route
     - 0 violations (55 min)
   * - ECO round 1 (``5_4_eco``)
     - extracted before: setup -0.080 ns at ss, hold +0.429 / +0.113 ns,
       570 slew and 30 capacitance misses; after: setup -1.700 ns (TNS
       -2.308 ns), 65 slew and 8 capacitance misses; 13 new cells moved over
       20 um by legalization, the farthest 148.5 um
   * - ECO round 2 (``5_5_eco``)
     - after: setup +0.230 ns at ss, hold +0.431 / +0.112 ns, 47 slew and 6
       capacitance misses
   * - Finish, views, ``signoff run``, own checks
     - 37 min

Sign-off
--------

SIGNOFF FAIL: 24 checks pass. ``lock`` passes (the clone stood beside the
locked limits). Failed: ``rebuilt`` (the committed views were route-3's) and
``antenna``, whose only miss is that nothing fails under its pending row: no
net breaks an antenna rule. Open:

- slack: func setup met at every corner (+0.230 ns at ss); output hold in
  shift mode -1.541 / -0.934 / -0.652 ns at ss / tt / ff on 63 pixel
  outputs;
- clocks: port skew 2.782 ns at ss (pixel port registers at 1.574 ns, pclk
  mean 4.356 ns), 1.546 ns at tt, 1.015 ns at ff; clock-pin slew 845 ps at
  tt on 89 pins (``u_aging3.rdata_q[29]``);
- electrical: 47 slew misses at ss (worst ``_086960_/A`` 3.11 ns), 4 at tt,
  6 capacitance misses at ss, 2 at tt, 1 at ff (``u_zone.u_macro/dout1[21]``,
  80.7 fF against 27.6);
- goals: die area 4,921,120 um2.

Figures: power 145.36 mW, cell area 0.626 mm2, wire 3.626 m, 45,136 timed
endpoints. Own checks: scan shift and reset simulation pass; clock tree (126
pixel port registers over 0.3 ns from the mean), utilization (28.2%), stage
margins (+0.329 ns from global route to extraction) and RC fit (38.8% of
6,251 nets) open.

The two-round ECO stage closed func setup on this layout, as trial eco-4 had
on route-3's, and the antenna rule holds; the tree builder's tree still
leaves the port registers 2.8 ns from the mean. Run route-5 replaces the tree.
