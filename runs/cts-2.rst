Clock tree 2: the pclk mean arrival
===================================

Sign-off holds the registers on port paths within 500 ps of the mean arrival
of their clock's registers (3% of the period, with macros), and in shift mode
it times every port from that mean. The specification holds the insertion
delay to the pixel output registers near 2 ns at ss, since the pixel budgets
count from the pclk pin. Both can hold only if the mean of every pclk
register is near 2.5 ns at ss. The tree builder's tree of the release run had
a mean of 4.68 ns at ss in sign-off's timing, with the pixel port registers
on a branch of their own at 1.37 ns (port skew 3.31 ns, shift-mode output
hold -1.742 ns).

Where the delay goes
--------------------

A clock path of the release layout at ss (sign-off's SDC, its extracted
SPEF, ``u_accum.zone_data_q[31]``): 0.23 ns at the pin, 0.49 ns in the pin
buffer, 0.92 ns in three delay buffers that balance the register tree
against the clock gates' subtrees, then seven levels of ``clkbuf_16`` at 0.23
to 0.59 ns each, 4.83 ns in all. A gated register has the gate (0.31 ns) and
two more ``clkbuf_16`` below it (0.45 ns) in place of the delay buffers. At
ss a ``clkbuf_16`` takes 0.32 ns into 50 fF and 0.48 ns into 0.2 pF; a
``clkinv_16`` takes 0.15 and 0.26 ns (the kit's ss Liberty, 0.2 ns input
slew).

Trials on the release placement
-------------------------------

Each trial ran ``scripts/cts_trial.tcl`` on ``3_place.odb`` of the release
run: the flow's clock-tree set-up (SRAM pins aside, clock gates split), the
tree, the pin buffer and the SRAM pins, then the latency of every pclk sink
at ss with placement parasitics (platform RC), before any repair. All use
``-apply_ndr none``, ``clkbuf_8`` and ``clkbuf_16``, a ``clkbuf_16`` root and
sink clustering.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the flow's tree builder settings
     - pclk mean / earliest / latest at ss (ns)
   * - t0
     - none (clusters of 20 within 60 um, clock-net repair)
     - 4.372 / 3.887 / 4.795
   * - t1
     - no insertion-delay balancing (``-no_insertion_delay``)
     - 4.057 / 2.932 / 4.491
   * - t2
     - t1, clusters of 30 within 100 um, buffers every 150 um
     - 5.304 / 4.156 / 5.792
   * - t3
     - t1, two sink clustering levels
     - 4.043 / 2.583 / 4.470
   * - t4
     - t1, buffers every 400 um
     - 4.167 / 3.025 / 4.595
   * - t5
     - t1, trees on the clock ports' nets only (no subtree under a gate)
     - 3.859 / 2.899 / 4.742
   * - t6
     - t5, clusters of 30 within 80 um
     - 3.838 / 2.901 / 4.719
   * - t7
     - t5, buffers every 400 um
     - 3.963 / 2.982 / 4.849
   * - own-1
     - the flow's own inverter tree (``flow/pclk_tree.tcl``), gates of 16
       registers driving them directly
     - 3.831 / 2.525 / 4.708
   * - own-2
     - own-1 with gates of at most 8 registers
     - 3.381 / 2.578 / 4.312

No setting of the tree builder takes the mean below 3.8 ns: its binary tree
of ``clkbuf_16`` sets the depth. The flow's own tree (``PCLK_TREE=own``:
leaf ``clkinv_8`` of at most 16 sinks, levels of ``clkinv_16`` with at most
four loads, a ``clkbuf_16`` root, four inversions) takes it to 3.38 ns, 1.0 ns
below the tree builder's, but not to 2.5 ns. Gates of at most 8 registers
keep the gated clock pins' slew near 130 ps at tt (``sdlclkp_4`` into 40 fF;
16 registers gave 190 ps).

Both trees then ran through the flow at ``2e35ecc``: run route-3 with the
tree builder's tree (runs/route-3.rst) and run route-3b with
``PCLK_TREE=own``, beside it on 6 threads in a worktree of its own.

Run route-3b
------------

``make signoff NUM_CORES=6 PCLK_TREE=own SIGNOFF_FLAGS=--record`` at
``2e35ecc``. The own tree had 2,730 sinks (gates split into copies of at
most 8 registers), 171 leaf inverters, levels of 43, 11 and 3 inverters and
a ``clkbuf_16`` root. With the layer RC estimate after the tree, the pclk
mean was 3.21 ns at ss and the pixel branch was padded to 2.55 ns (route-3:
4.02 and 1.76 ns). Global routing ended without overflow (29.63% usage), and
the detailed route with 0 violations in 76 minutes. The ECO stage then
stopped in its setup repair (GRT-0703, "No segment was found in the routing
that connects to the pin position", in ``repair_timing``), so the run made
no GDS and no sign-off.

From the routed layout before the ECO stage, with the ECO stage's
extraction (its database with the stage's net renaming, ``flow/net_names.tcl``,
and ``scripts/clock_tree.tcl`` of ``2e35ecc``, the slow SPEF also for tt):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3b (own tree), routed before the ECO stage
     - route-3 (tree builder), sign-off unless named
   * - pclk mean at ss / tt / ff (ns)
     - 3.874 / 2.328 / 1.461
     - 4.446 / 2.481 / 1.638
   * - Pixel port registers before the mean at ss (ns)
     - 1.09 to 1.49
     - up to 2.87
   * - Insertion to the pixel output registers, derated, ss (ns)
     - 2.925
     - 2.042 (own check on the final layout)
   * - Worst clock-pin slew at ss / tt (ns)
     - 1.160 / 0.742, at ``u_ir.prior_address_q[2]``
     - 0.868 at tt, 86 pins
   * - Setup at ss (ns), ECO stage's extraction before its repair
     - -0.340 (TNS -2.68), the pixel outputs
     - +0.075
   * - Slew and capacitance misses at ss, before the ECO stage's repair
     - 370 and 19
     - 319 and 23

The flow's own tree lowers the extracted mean by about 0.5 ns (3.874 ns
against route-3's 4.359 ns in the own check and 4.446 ns in sign-off, both
on its final layout) and brings the
pixel port registers to within 1.1 to 1.5 ns of it, but the later branch
then costs the pixel outputs their setup (-0.340 ns), and its worst clock
pin slew is higher. Neither tree meets both the 0.5 ns port skew and the
output budget: that needs a mean near 2.5 ns at ss, about 1.4 ns below the
own tree's. The tree builder's tree stays the default. The ECO stage's stop
on GRT-0703 is listed as a weakness of the stage: it has repaired setup
without stopping on margins-1's layout (runs/eco-3.rst), and route-3 needed
no setup repair in it; trial eco-4 met a like stop (EST-0104) and
``5ba4a7f`` changes the order of the estimate (runs/eco-4.rst).
