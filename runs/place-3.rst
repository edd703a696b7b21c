Placement 3: timing met at the slow corner
==========================================

Placement of commit ``0aae9ef`` (the IR product registered, the current lookup
in two stages), with the same flow and conditions as place-1 and place-2:
ss_100C_1v60, scan flops, clock gates, 5% derate (10% on the SRAMs), 0.4 ns
of setup uncertainty, ideal clocks, 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 65,355
   * - Instances after repair (taps included)
     - 83,798
   * - Die, core
     - 1,583.3 x 2,366.4 um, core 1,563.1 x 2,344.6 um
   * - Utilization at floorplan, after placement (``scripts/utilization.tcl``,
       ``scripts/floorplan_check.tcl``)
     - 45.5%, 48.3%
   * - WNS, TNS at ss (flow report)
     - 0.00 ns, 0.00 ns
   * - Worst slack at ss (own OpenSTA run)
     - +0.25 ns
   * - Minimum pclk period (flow report)
     - 12.98 ns
   * - Run time: synthesis, floorplan, global placement
     - 1 min 33 s, 1 min 34 s, 10 min 19 s

From the flow's report and the own run::

    detailed place report_tns   tns max 0.00
    detailed place report_wns   wns max 0.00
    pclk period_min = 12.98 fmax = 77.07

    own run    worst  count  endpoints
                0.25      3  u_zone.rdata_q
                0.33     15  u_regs.gamma_read_q
                0.39     19  u_ir.column_total_q

Worst path of each pixel pipeline stage (``scripts/stage_paths.tcl``, DR-6):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ns)
     - From
     - To
   * - 1 horizontal interpolation
     - 1.724
     - ``u_fetch.frac_q``
     - ``u_lane4.tile_gain_q``
   * - 2 tile times IR gain
     - 3.479
     - ``u_apply.ir_gain_q``
     - ``u_lane5.gain_hi_q``
   * - 3 total gain
     - 3.676
     - ``u_lane5.gain_hi_q``
     - ``u_lane5.total_gain_q``
   * - 4 code times gain
     - 3.459
     - ``u_lane5.total_gain_q``
     - ``u_lane5.code_hi_q``
   * - 5 round, clamp, bypass
     - 4.447
     - ``u_lane1.code_hi_q``
     - ``u_lane1.out_code_q``

The floorplan and scan rule check on ``3_place.odb`` passes every rule,
including DR-7: all 275 SRAM read registers lie within 100 um of their
``dout1`` pins. The hook moved 618 wrapper registers into the bands; 40 input
registers of the IR gain macros were not traced to a macro pin and were left
where global placement put them. ``signoff run --early`` on ``3_place.odb`` passed
every check it runs::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=29869 exceptions=10 excepted_endpoints=14900 max_delays_ns=13.333

It notes that the 7,145 scan data inputs have no driver yet, which only an
early run allows, and that the reset ports are bounded by ``set_max_delay``
alone.

The flow's own check after global placement warned (it stops the flow only
in CI's strict mode)::

    checks: FAIL every endpoint constrained (2)
    checks:   u_reset.u_rst_pix.stage_q[0]$_DFF_P_/D
    checks:   u_reset.u_rst_pix_cross.stage_q[0]$_DFF_P_/D

Both are bounded by ``set_max_delay`` from the reset ports, which the check
did not count. Commit ``615dd4a`` counts an endpoint with a timed max-delay
path as constrained, and the clean floorplan then passes every flow check.

Not checked here: hold (clocks are ideal before the tree; the flow's fast
corner shows 0.06 ns of margin on its worst reported hold path), clock tree,
routing, extraction, power and IR drop. The scan chains are not stitched in
this run.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Own worst slack (ns)
   * - place-2
     - -1.91
     - -92.69
     - -2.83
   * - place-3
     - 0.00
     - 0.00
     - +0.25
