Route 5: the flow's own pclk tree, set again on the extracted layout
====================================================================

What ran
--------

One build folder, in a clone of branch ``s8-clock`` beside the locked limits,
in three parts:

1. ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` at ``c508379`` with an
   empty build folder, from 15:38, beside run route-4 on 8 threads:
   synthesis to detailed route with the flow's own pclk tree as the default
   (runs/cts-3.rst: repeaters on the upper levels, fanout 6, gates at their
   registers' centre, pixel branch gate copies of at most 8 registers).
   While the detailed route ran, the clone was moved to ``ce867da`` and then
   ``463e85d``, which add the pixel branch trim to the ECO stage
   (``flow/pixel_trim.tcl``); make had read the makefiles already, and each
   ECO round read the scripts of the commit it met. Its first ECO round ran
   with ``ce867da``'s rule (setup first), its second with ``463e85d``'s
   (largest least margin). Its sign-off (first sign-off below) ended at
   18:12; its own checks were stopped, because the clone had moved on.
2. ``2841ded`` adds four ECO steps before the repair (below); at that commit
   ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` in the same folder
   reran the ECO stage, the finish, the views, sign-off and the own checks
   from 18:26 (the stage keys of synthesis to detailed route were unchanged,
   so those databases are part 1's). Its results are the run's figures.

Through detailed route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (flow log, placement estimate, layer RC fit)
     - 2,730 tree sinks; levels of 171, 29 and 5 cells, levels 2 and 3
       repeated, a ``clkinv_16`` root, 6 inversions; pixel branch on 14
       leaves; the branch delayed by six ``clkbuf_16`` to 2.524 ns against a
       pclk mean of 2.612 ns at ss (route-4: 1.765 ns against 3.94 ns)
   * - Global route and its repair
     - no overflow, 29.60% usage; setup -0.019 ns at ss, only
       ``pix_out_data[17]`` below zero (route-4: +0.666 ns), hold +0.136 ns
   * - Detailed route
     - 0 violations (56 min)

Routed and extracted, before the ECO stage: setup -0.258 ns at ss (TNS
-1.094 ns, the pixel outputs), hold +0.479 / +0.120 ns at ss / ff, 335 slew
and 27 capacitance misses. The pclk mean at ss was 2.766 ns and the pixel
port registers 2.515 to 2.533 ns (the ECO stage's figures, from the SDC's
latency procedures): the extraction raised the mean 0.15 ns above the
placement estimate, not 0.66 ns as with route-3b's tree.

Part 1: the first sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - ECO round
     - Pixel branch trim
     - After the round (ss)
   * - 1 (``ce867da``: pixel output setup first)
     - two ``clkbuf_16`` off: setup -0.258 to +0.15 ns expected, the branch
       0.66 ns before the mean
     - setup +0.167 ns, 18 slew and 1 capacitance misses
   * - 2 (``463e85d``: largest least margin)
     - mean 2.757, branch 2.111 to 2.128 ns, setup +0.167 ns; one stage
       back on
     - setup -0.040 ns (``pix_out_data[17]``), 18 slew, 1 capacitance

SIGNOFF FAIL, 24 pass. Slack: only ``output_setup/func/ss``, -0.040 ns on
one pixel output; output hold in shift mode met at every corner, the first
run where it does. Clocks: port skew 0.550 ns at ss on one scan chain end
(``u_fetch.tile_top_q[1]`` at 2.211 ns, mean 2.761 ns), within the limit at
tt and ff and in shift mode; clock-pin slew 421 ps at tt on 406 pins (380 of
them on 28 leaf ``clkinv_8`` of 16 registers). Electrical: 18 slew and 1
capacitance misses at ss, none at tt or ff. Antenna clean (its pending row
empty). Power 135.48 mW, hold +0.061 ns in sign-off.

Part 2: the ECO steps of ``2841ded``
------------------------------------

Before its repair each round now also: buffers every load of a pixel
output register's Q other than its port buffer (``buf_2`` beside the
register); gives a scan chain end more than 0.45 ns before the pclk mean a
``clkbuf_1`` on its clock pin; makes each tree leaf whose clock pins see
more than 0.20 ns at ss a size-16 cell; and picks the buffer of the branch's
last stage with the largest least margin. On part 1's final layout, without
routing, these took the least margin from -0.040 to +0.015 ns.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Steps
     - After the round (ss)
   * - 1
     - branch: one stage off (mean 2.766 ns, least margin -0.054 to about
       +0.03 ns estimated); 62 output registers isolated; one chain end
       delayed; 93 leaves resized; last stage kept as ``clkbuf_16``
     - setup -0.173 ns (TNS -0.351 ns), 23 slew and 2 capacitance misses
   * - 2
     - branch unchanged (mean 2.807 ns, branch 2.328 to 2.344 ns, setup
       -0.173 ns); 62 output registers isolated again (each behind a
       second buffer); 10 more leaves resized
     - setup -0.186 ns (TNS -0.333 ns), 18 slew and 1 capacitance misses

The isolation made the output paths slower, not faster: on the worst,
``out_code_q[8]`` (``sdfrtp_2``) to ``pix_out_data[18]``, Q carried
0.085 pF and took 1.296 ns, where part 1's worst Q carried 0.058 pF. The
buffer is placed at the register and legalized, and Q then runs to both it
and the port buffer. The second round buffered each isolation buffer again,
because the step does not know its own buffers. Both are listed as
weaknesses; the step is removed after the run (see README).

Sign-off (part 2)
-----------------

SIGNOFF FAIL: 24 pass; failed: ``rebuilt`` (the committed views were
route-3's) and ``antenna`` (no net breaks a rule; its pending row has
nothing under it); open:

- slack: func setup at ss -0.186 ns on 3 pixel outputs (TNS -0.333 ns);
  every other setup, hold and output-hold item at ss, tt and ff in both
  modes passes;
- clocks: port skew within the limit at every corner in both modes;
  clock-pin slew at tt 374 ps on 307 pins (``u_aging1.rdata_q[12]``);
- electrical: 18 slew misses at ss (worst ``u_zone.u_macro/addr0[5]``
  1.773 ns), 1 capacitance miss (``_112889_/Y`` 165.4 fF against 137.3),
  none at tt or ff;
- goals: die area 4,921,120 um2.

Passed: lock, design, size, structure, crossings, equiv, bench, coverage,
mutants, gatesim, rtl, placement, grid, parasitics, corners, exceptions,
constrained, sdc, macros, routing, lvs, drc, power and ir. Figures (sign-off,
``runs/signoff.csv``): worst setup -0.186 ns, worst hold +0.059 ns, power
136.4 mW, static IR drop 0.11% (1.95 mV worst), cell area 0.580 mm2, wire
3.581 m, 46,127 timed endpoints. The part-2 run started at 18:26 and ended
at 19:41; part 1 had taken 2 h 34 min to its sign-off.

Own checks (part 2): scan shift (8 chains) and reset simulation pass; stage
margins pass: worst slack -0.080 ns at global route and -0.258 ns on the
extracted layout before the ECO stage, a shift of 0.178 ns against 0.3 ns,
and every stage's endpoints below zero are within its committed margin.
Open: clock tree, the specification's stricter figures: insertion to the
pixel output registers 2.650 ns derated at ss against 2 ns, the pixel input
registers 0.42 to 0.48 ns and 49 output registers more than 0.3 ns before a
mean of 2.738 ns (sign-off's limit is 0.5 ns), worst clock-pin slew 0.666 ns
at ss (``sram_clock_buffer_3/A``); utilization 28.2%; RC fit 39.8% of 6,276
nets within 10%.

Reading
-------

The flow's own tree with its repeaters took the pclk mean at ss from 4.356
ns (route-4, sign-off) to 2.76 ns extracted, and with the branch set on the
extracted layout the port registers meet sign-off's window at every corner
in both modes, which no earlier run did, and the shift-mode output holds
pass. What is left in timing is one kind of path: a pixel output register
at 2.3 to 2.7 ns of insertion, 1.3 ns from clock to Q and 0.36 to 0.44 ns in
the port buffer, against 4.27 ns. The window (mean less 0.5 ns) and the
output budget leave little between them at this mean: on part 1's layout
the best branch position left 0.015 ns of least margin in the ECO stage's
estimate. A faster output path or a lower mean would open it. The clock-pin
slew at tt (374 ps on 307 pins) was not traced to its drivers in this run;
at ss the worst clock pin is an SRAM clock cell's input
(``sram_clock_buffer_3/A``, 0.666 ns), which the leaf step does not resize,
and neither does it resize a clock gate.
