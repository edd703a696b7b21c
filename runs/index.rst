Runs
====

Every run that decided something, newest last. Timing is at ss_100C_1v60 with
scan flops, clock gates, 5% derate (10% on the SRAMs) and 0.4 ns of setup
uncertainty. WNS and TNS are the flow's report; hold is the worst hold slack after
repair, and overflow is the global router's total. Area is the
standard-cell area at synthesis, without the nine SRAMs (2.373 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - synth-g16
     - ``ff1cf0a``
     - synthesis
     - 73,226
     - not placed
     - not placed
     - not run
     - not run
     - not run
     - 0.503
     - synthesis-count
   * - synth-g8
     - ``ff1cf0a``, ``GAMMA_SEGMENTS`` 8
     - synthesis
     - 64,035
     - not placed
     - not placed
     - not run
     - not run
     - not run
     - 0.443
     - synthesis-count
   * - synth-g32
     - ``ff1cf0a``, ``GAMMA_SEGMENTS`` 32
     - synthesis
     - 88,437
     - not placed
     - not placed
     - not run
     - not run
     - not run
     - 0.613
     - synthesis-count
   * - place-1
     - ``1c35d70``
     - detailed placement
     - 64,519
     - -2.26
     - -29.62
     - not run
     - not run
     - not run
     - 0.443
     - place-1
   * - place-2
     - ``b31930c``
     - detailed placement
     - 65,501
     - -1.91
     - -92.69
     - not run
     - not run
     - not run
     - 0.448
     - place-2
   * - place-3
     - ``0aae9ef``
     - detailed placement
     - 65,355
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 0.452
     - place-3
   * - cts-1
     - ``e14a8b0``, stitched
     - clock tree and repair
     - 65,355
     - +0.02
     - 0.00
     - met, 916 delay cells
     - not run
     - not run
     - 0.452
     - cts-1
   * - grt-1
     - ``e14a8b0``, stitched
     - global route
     - 65,355
     - +0.02 (clock tree)
     - 0.00 (clock tree)
     - met
     - 47,886
     - not run
     - 0.452
     - grt-1
   * - grt-2
     - ``d4168ca``
     - global route
     - 65,355
     - +0.02 (clock tree)
     - 0.00 (clock tree)
     - met, 872 delay cells
     - 29,118
     - not run
     - 0.452
     - grt-2
   * - grt-3
     - ``198ddb7``
     - global route
     - 65,355
     - +0.02 (clock tree)
     - 0.00 (clock tree)
     - met, 885 delay cells
     - 8,325
     - not run
     - 0.452
     - grt-3
   * - grt-4 (trial F)
     - netlist of ``4b82e02``, floorplan of this record
     - global route on the placement, no clock tree
     - not counted
     - not run
     - not run
     - not run
     - 49 (10 iterations)
     - not run
     - 0.452
     - grt-4
   * - route-1
     - netlist of ``4b82e02``, flow of ``836c5f4``
     - GDS and whole sign-off (SIGNOFF OPEN)
     - 80,402 placed, 62,169 logic
     - -0.99 (sign-off, ss)
     - -37.49 (sign-off, ss)
     - -0.34 ss, -0.20 ff, 5 endpoints
     - 0
     - 0 (router); kit deck clean
     - 0.452 (0.640 in the layout)
     - route-1
   * - grt-5
     - netlist of ``4b82e02``, flow of ``1d04257``, variant ``spine``
     - global route (failed on overflow)
     - not counted
     - -2.26 (clock tree)
     - -99.3 (clock tree)
     - not recorded
     - 73,174
     - not run
     - 0.452
     - grt-5
   * - grt-6
     - netlist of ``4b82e02``, flow of ``1d04257``, variant ``flank``
     - global route (failed on overflow)
     - not counted
     - -1.79 (clock tree)
     - -94.0 (clock tree)
     - not recorded
     - 71,056
     - not run
     - 0.452
     - grt-6
   * - route-2
     - netlist of ``4b82e02``, flow of ``42be9d6``, sign-off at ``2f36caa``
     - GDS and whole sign-off (SIGNOFF OPEN)
     - 65,346 at synthesis
     - -1.37 (sign-off, ss)
     - -58.6 (sign-off, ss)
     - registers met (+0.11); shift-mode pixel outputs -1.74
     - 0
     - 0 (router); kit deck clean
     - 0.452 (0.627 in the layout)
     - route-2
   * - eco-1
     - ``3950406`` (stage repair on since ``b807203``), on route-2's routed layout
     - ECO stage: repair, route, extraction
     - 78 cells changed
     - -0.43 (stage's report, ss)
     - -1.08 (stage's report, ss)
     - +0.471 ss, +0.117 ff
     - not run
     - 0 (router)
     - 0.452
     - eco-1
   * - release-1.0
     - ``3950406``, fresh clone, empty build folder
     - GDS, views, whole sign-off (SIGNOFF OPEN) and own checks
     - 65,346 at synthesis, 62,169 in the layout
     - -0.12 registers, -0.43 pixel outputs (sign-off, ss)
     - -0.32 registers, -0.76 pixel outputs (sign-off, ss)
     - registers met (+0.117); shift-mode pixel outputs -1.742
     - 0
     - 0 (router); kit deck clean
     - 0.452 (0.628 in the layout)
     - release-1.0
   * - margins-1
     - side branch ``01bb0d8`` (on main as ``STAGE_MARGINS=1``, ``6614e36``), ECO stage of ``1205a6f``, from release-1.0's placement
     - ECO stage and timing sign-off checks (``--only``)
     - not counted
     - -0.48 before the ECO, -0.85 after (ECO stage's report, ss)
     - -0.80 before the ECO, -3.58 after (ECO stage's report, ss)
     - +0.482 ss, +0.047 ff after the ECO
     - 0
     - 0 (router); 0 antenna nets
     - 0.452
     - margins-1
   * - eco-2
     - side branch ``27b7965``, on the routed layouts of release-1.0 and margins-1
     - ECO stage, first of two rounds (the second stopped)
     - not counted
     - -2.12 and -2.33 (ECO stage's report, ss)
     - -14.5 and -18.2
     - +0.46 ss
     - not run
     - 0 (router)
     - 0.452
     - eco-2
   * - cts-2
     - ``scripts/cts_trial.tcl`` of ``c7a1db0`` and ``2e35ecc``, on release-1.0's placement
     - clock trees only, before repair
     - not counted
     - not timed (pclk mean 4.372 ns with the tree builder, 3.381 ns with the flow's own tree, placement estimate, ss)
     - not timed
     - not run
     - not run
     - not run
     - 0.452
     - cts-2
   * - eco-3
     - ECO stage of ``2e35ecc`` on a copy of margins-1's routed layout
     - ECO stage
     - not counted
     - -0.49 after the ECO (ECO stage's report, ss)
     - -1.28 after the ECO
     - +0.486 ss, +0.047 ff
     - not run
     - 0 (router); 0 antenna nets
     - 0.452
     - eco-3
   * - route-3
     - ``2e35ecc``, empty build folder
     - GDS, views, whole sign-off (SIGNOFF FAIL: rebuilt) and own checks
     - 65,346 at synthesis, 62,169 in the layout
     - -0.94 (sign-off, ss; +0.075 before the ECO stage)
     - -0.94
     - registers met (+0.101); shift-mode pixel outputs -1.605
     - 0
     - 0 (router); kit deck clean
     - 0.452 (0.626 in the layout)
     - route-3
   * - route-3b
     - ``2e35ecc`` with ``PCLK_TREE=own``, empty build folder
     - detailed route; the ECO stage stopped (GRT-0703)
     - 65,346 at synthesis
     - -0.34 before the ECO stage (ECO stage's report, ss)
     - -2.68
     - +0.450 ss, +0.046 ff
     - 0
     - 0 (router)
     - 0.452
     - cts-2
   * - eco-4
     - ECO stage of ``5ba4a7f`` as a second round on route-3's ECO output
     - ECO stage, second round
     - not counted
     - +0.013 after the round (ECO stage's report, ss)
     - 0
     - +0.432 ss, +0.101 ff
     - not run
     - 0 (router); 0 antenna nets (stage's check)
     - 0.452
     - eco-4
   * - cts-3
     - ``scripts/cts_trial.tcl`` of ``c508379`` and before, on route-3b's placement
     - clock tree trials (placement estimate)
     - not counted
     - not timed (pclk mean 3.366 to 2.531 ns at ss)
     - not timed
     - not run
     - not run
     - not run
     - 0.452
     - cts-3
   * - cts-4
     - ``scripts/cts_trial.tcl`` of ``5059aef`` and ``6281013``, on route-5's placement
     - clock tree trials (placement estimate)
     - not counted
     - not timed (pixel output setup before repair -0.679 to -0.539 ns, comparison only)
     - not timed
     - not run
     - not run
     - not run
     - 0.452
     - cts-4
   * - route-4
     - ``c8f7098``, empty build folder
     - GDS, views, whole sign-off (SIGNOFF FAIL: antenna row, rebuilt) and own checks
     - 65,346 at synthesis
     - +0.230 (sign-off, ss)
     - 0
     - registers met; shift-mode pixel outputs -1.541
     - 0
     - 0 (router); kit deck clean; 0 antenna nets
     - 0.452 (0.626 in the layout)
     - route-4
   * - route-5
     - ``c508379`` to detailed route, ECO stage and after at ``2841ded``
     - GDS, views, whole sign-off (SIGNOFF FAIL: antenna row, rebuilt) and own checks
     - 65,346 at synthesis
     - -0.186 (sign-off, ss; 3 pixel outputs)
     - -0.333
     - met at every corner in both modes (+0.059)
     - 0
     - 0 (router); kit deck clean; 0 antenna nets
     - 0.452 (0.580 in the layout)
     - route-5
   * - route-6a
     - ``6281013`` to detailed route, ECO stage and after at ``eed3b57``
     - GDS, views, whole sign-off (SIGNOFF FAIL: rebuilt) and own checks
     - 65,346 at synthesis
     - -0.117 (sign-off, ss; one endpoint; pixel outputs +0.255)
     - -0.117
     - func met (+0.127); shift-mode pixel outputs at ff -0.037
     - 0
     - 0 (router); kit deck clean; 0 antenna nets
     - 0.452 (0.582 in the layout)
     - route-6
   * - route-6b
     - ``6281013`` with 100 um clock groups
     - stopped in detailed routing (pclk mean 3.102 ns at ss by estimate)
     - 65,346 at synthesis
     - not timed
     - not timed
     - not run
     - 0
     - not run
     - 0.452
     - route-6
   * - eco-5
     - ECO stage of ``98c4343`` on a copy of route-6a's routed database
     - ECO stage, two rounds
     - not counted
     - -0.766 after the rounds (ECO stage's report, ss; pixel outputs +0.04)
     - -0.970
     - +0.589 ss, +0.078 ff
     - not run
     - 0 (router)
     - 0.452
     - route-6
   * - route-7
     - ``3a5ca90`` (clock gates of at most 6), empty build folder
     - stopped in global routing (GRT-0116)
     - 65,346 at synthesis
     - not timed
     - not timed
     - not run
     - 24
     - not run
     - 0.452
     - cts-4
   * - eco-6
     - ECO stage of ``559b686`` (two rounds) on a copy of route-6a's routed database
     - ECO stage, two rounds
     - not counted
     - +0.037 after the rounds (ECO stage's report, ss)
     - 0
     - +0.577 ss, +0.078 ff
     - not run
     - 0 (router)
     - 0.452
     - route-6
   * - route-8
     - ``f4168fa``, ECO stage on at ``559b686`` (three rounds), empty build folder
     - sign-off
     - 65,346 at synthesis
     - +0.044 (sign-off, pixel output; registers +0.295)
     - 0
     - +0.030 (shift outputs, ff); func +0.083 ff
     - 0
     - 0
     - 0.452
     - route-8
   * - route-9
     - ``826e442`` (a ``clkbuf_8`` below heavily loaded clock gates), empty build folder; ECO stage again at ``effbd9a``
     - stopped in the ECO stage (DRT-1231, then 158 and 220 routing violations)
     - 65,346 at synthesis
     - +0.010 routed, before the ECO stage (ECO stage's report)
     - 0
     - +0.537 ss, +0.101 ff (routed)
     - 0
     - 0 (detailed route)
     - 0.452
     - route-9
   * - eco-8a
     - ECO stage of ``effbd9a`` on a copy of route-8's routed database
     - ECO stage, first round (stopped after it)
     - not counted
     - -0.685 after the round (ECO stage's report, ss)
     - -6.837
     - +0.255 ss, +0.005 ff
     - not run
     - 0 (router)
     - 0.452
     - route-8
   * - eco-8b
     - ECO stage of ``effbd9a`` without freed neighbours on a copy of route-9's routed database
     - ECO stage, stopped in the second round (DRT-1231, then 200 routing violations)
     - not counted
     - +0.026 after the first round (ECO stage's report, ss)
     - 0
     - +0.540 ss, +0.093 ff
     - not run
     - 0 after the first round, 200 in the second (router)
     - 0.452
     - route-9
   * - eco-8c
     - ECO stage of ``18f847a`` (three rounds) on a copy of route-8's routed database
     - ECO stage, three rounds
     - not counted
     - +0.038 after the rounds (ECO stage's report, ss); 0 slew and 0 capacitance misses
     - 0
     - +0.577 ss, +0.078 ff
     - not run
     - 0 (router)
     - 0.452
     - route-8
   * - route-10
     - ``5fe994c`` (ring crossing mend), empty build folder; ECO stage again at ``6c0e988``
     - stopped in the ECO stage (130 routing violations in the first round, unchanged by retries)
     - 65,641 at synthesis
     - +0.009 routed, before the ECO stage (ECO stage's report)
     - 0
     - +0.469 ss, +0.130 ff (routed)
     - 0
     - 0 (detailed route), 130 (ECO route)
     - 0.452
     - route-10
   * - route-11
     - ``5fe994c`` with ``PCLK_GATE_LOAD_FF=40`` (the default from ``fd6da2d``), empty build folder
     - sign-off: SIGNOFF FAIL, 26 pass (clocks and electrical only on their pending rows, rebuilt on route-8's views); again at ``453a603`` with those mended: SIGNOFF OPEN, 30 pass, goals open (die area)
     - 65,641 at synthesis; 62,443 logic cells in the layout
     - +0.177 (sign-off, ss, pixel output)
     - 0
     - +0.481 ss, +0.160 tt, +0.102 ff; shift outputs +0.049 ff
     - 0
     - 0 (router, kit DRC)
     - 0.452
     - route-11
