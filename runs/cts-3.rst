Clock tree 3: repeaters on the flow's own pclk tree
=====================================================

Run route-3b (runs/cts-2.rst) built the pclk tree with ``flow/pclk_tree.tcl``
and still had a mean of 3.874 ns at ss after extraction. This trial reads where
that tree spends its delay, changes the tree at those causes, and measures each
change on one placement.

Where the delay went in route-3b
--------------------------------

The clock path to ``u_accum.zone_data_q[31]`` on route-3b's routed layout
(its extracted slow SPEF, the project's SDC, ss, late, derated):

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Output slew (ns)
     - Delay (ns)
   * - pclk pin (the SDC's ``buf_2`` driver)
     - 0.035
     - 0.280
     - 0.214
   * - ``pclk_pin_buffer`` (``clkbuf_16``), wire to the centre
     - 0.181
     - 0.293
     - 0.507
   * - ``pclk_tree_root`` (``clkbuf_16``), three long branches
     - 0.609
     - 0.912
     - 0.981
   * - level 3 (``clkinv_16``), four branches
     - 0.375
     - 0.482
     - 0.755
   * - level 2 (``clkinv_16``)
     - 0.414
     - 0.428
     - 0.574
   * - level 1 (``clkinv_16``)
     - 0.239
     - 0.280
     - 0.434
   * - leaf (``clkinv_8``, 16 sinks)
     - 0.133
     - 0.245
     - 0.367

The root and the level below it drove every branch's wire themselves: 1.74 ns
in two stages, with a 0.91 ns slew that slowed the next stage too. A register
behind a clock gate had one more stage; a gate that placement had left where
its registers were before the gate was split drove them from up to 1 mm away
(``u_ir.u_cg_datapath.u_cell``: 1.151 ns into 0.256 pF, 1.160 ns clock slew).
74 of 959 gates stood more than 100 um from the centre of their own registers
on route-3b's tree placement. In the pixel branch, a gate copy with 15
registers gave them a 0.578 ns clock slew and a 1.336 ns clock-to-output on
``pix_out_data[17]``.

Changes
-------

- Every branch of the upper levels gets a ``clkinv_16`` of its own beside its
  driver, so that a driver sees only its repeaters' inputs and each repeater
  drives one branch's wire. Every sink lies the same number of levels below
  the root, so each repeated level adds one inversion to every path; the root
  becomes a ``clkinv_16`` or is left out to keep the count even.
- A split clock gate moves to the centre of the registers it keeps
  (``flow/clock_gates.tcl``); the copies already stood at theirs.
- A gate copy in the pixel branch drives at most 8 registers
  (``flow/pixel_clock.tcl``).

Trials
------

Each trial ran ``scripts/cts_trial.tcl`` on ``3_place.odb`` of run route-3b
(``2e35ecc``), 2 threads: the flow's clock-tree set-up, the tree, the pin
buffers and the SRAM clock pins, then the latency of every pclk sink at ss
with placement parasitics and the platform's wire RC (the layer RC fit, which
the flow uses, reads about 0.05 ns lower), before the pixel branch and any
repair. The changes went in one by one, each kept only when it lowered the
mean.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - pclk mean / earliest / latest at ss (ns)
   * - b0
     - route-3b's own tree (fanout 4, ``c8f7098``)
     - 3.366 / 2.526 / 4.171
   * - b1
     - b0, split gates moved to their registers' centre
     - 3.356 / 2.486 / 4.135
   * - r1
     - b1, a repeater halfway along every branch of levels 1 to 4
     - 3.229 / 2.573 / 3.855
   * - r2
     - r1, repeaters a quarter of the way
     - 3.050 / 2.393 / 3.682
   * - r3
     - r1, repeaters a tenth of the way
     - 2.962 / 2.284 / 3.578
   * - r4
     - r1, repeaters beside their driver
     - 2.884 / 2.234 / 3.525
   * - r5
     - r4, the root's ``clkbuf_16`` left out (the pin buffer drives the top repeaters)
     - 2.681 / 1.987 / 3.322
   * - r6
     - r4, level 1 not repeated, a ``clkinv_16`` root
     - 2.596 / 1.992 / 3.401
   * - f6
     - r5 with fanout 6 (levels of 171, 29 and 5 cells)
     - 2.635 / 1.827 / 3.368
   * - f8
     - r5 with fanout 8
     - 2.697 / 2.028 / 3.348
   * - f6b
     - fanout 6, level 1 not repeated, a ``clkinv_16`` root
     - 2.531 / 1.802 / 3.562
   * - f6c
     - f6b with ``clkbuf_8`` leaves and no root
     - 2.685 / 1.757 / 3.737
   * - f8b
     - f6b with fanout 8
     - 2.633 / 1.939 / 3.651
   * - l12
     - r5 with leaves of 12 sinks
     - 2.748 / 2.066 / 3.494
   * - g5
     - f6b with gates of at most 5 registers (1,219 copies)
     - 2.527 / 1.858 / 3.727

Trial f6b became the flow's tree (``c508379``), and ``PCLK_TREE=own`` the
default: 2.531 ns against 3.366 ns for the same placement, 2.632 ns on the
5,125 registers behind gates and 2.245 ns on the 1,793 free ones. To the free
register ``u_reset.u_rst_pix.stage_q[1]`` the path is 0.06 ns at the pin,
0.42 ns in the pin buffer (0.21 pF), 0.32 ns in the root, then 0.22 to 0.31 ns
a stage over five inverters, 2.151 ns in all. With the layer RC fit
that the flow uses, f6b reads 2.477 ns. Gates of 5 gained 4 ps and were not
taken. The tree no longer balances gated against free registers (0.39 ns apart
on the means); timing repair after the tree sees that skew.

Route-3b's extraction read 0.66 ns above its flow's placement estimate, so
these figures are not sign-off's; the run of the whole flow with this tree is
recorded in runs/route-5.rst.
