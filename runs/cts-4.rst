Clock tree 4: clock groups bounded in extent, and the pixel branch by side
==========================================================================

Run route-5 (runs/route-5.rst) left two clock items open at sign-off: clock-pin
slew at tt of 374 ps against 150 ps on 307 pins, and the pixel outputs' setup
at ss (-0.186 ns; -0.040 ns in its first sign-off, without the ECO stage's
isolation step that ``5c50a81`` removed). This record reads the causes on
route-5's final layout, and measures the changes of ``6281013`` on one
placement.

Causes read on route-5's layout
-------------------------------

A probe (``openroad`` on route-5's ``final.odb``, sign-off's tt SPEF, the
project's SDC, typical Liberty) listed the clock pins over 150 ps at tt by
driver: 371 pins (sign-off counts 307; the probe counts the clock gates'
``CLK`` pins too), under 18 leaves of the pclk tree, 19 clock gates and the
pixel branch root. The leaves were ``clkinv_16`` after the ECO stage's
upsizing, with 16 or 17 sinks each, so the cell was not short of drive; their
sinks spread along SRAM edges:

.. list-table::
   :header-rows: 1

   * - Driver
     - Sinks
     - Extent of the sinks (um)
     - Worst clock-pin slew at tt (ns)
   * - ``pclk_tree_l0_164`` (``clkinv_16``)
     - 16
     - 138 x 441
     - 0.374
   * - ``pclk_tree_l0_6`` (``clkinv_16``)
     - 17
     - 130 x 438
     - 0.290
   * - ``pclk_tree_l0_165`` (``clkinv_16``)
     - 17
     - 370 x 432
     - 0.228
   * - ``u_ir.u_cg_datapath.u_cell_split_9`` (``sdlclkp_4``)
     - 5
     - 144 x 449
     - 0.269
   * - ``pclk_port_leaf_8`` (``sdlclkp_4``, pixel branch)
     - 7
     - 41 x 310
     - 0.242
   * - ``pclk_port_root`` (``clkbuf_16``, pixel branch)
     - 14 leaves
     - 58 x 849
     - 0.297

The tree, the clock gate split and the pixel branch all grouped sinks by count
alone, halving along the longer side until a group was small enough, so a
group of 16 registers along an SRAM's data edge stretched over 440 um.

On the pixel branch, sign-off's window holds every pixel port register within
0.5 ns of the pclk mean, and the outputs must meet setup from the pclk pin.
Route-5's arrivals at ss (same probe, slow SPEF):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Before the pclk mean of 2.799 ns
   * - pixel input registers
     - 63
     - 0.429 to 0.489 ns
   * - pixel output registers
     - 63
     - 0.207 to 0.450 ns

The input registers held the branch at the window's early edge while the
output registers, 0.2 ns later on average, missed setup. Moving an output
register from ``sdfrtp_2`` to ``sdfrtp_4`` (the same probe, ``replace_cell``
on ``u_apply.u_lane1.out_code_q[8]``) gained 0.023 ns only: its clock-to-output
was 1.296 ns at a 0.414 ns clock slew, most of it the cell's own.

Changes (``6281013``)
---------------------

- ``flow/clock_groups.tcl``: one split for the three, along the longer side,
  until a group holds at most the count and its sinks span at most a bound
  in width plus height: 150 um for the tree's leaves (``PCLK_LEAF_SPAN``),
  the split clock gates (``PCLK_GATE_SPAN``) and the pixel branch's leaves.
- The tree's fanout above the leaves is 8: with about twice the leaves, it
  keeps three levels above them.
- Pixel branch: the input registers' leaves hang one ``clkbuf_16`` below the
  branch root (at most six leaves each), the output registers' leaves on the
  root; a leaf serves one side only.
- The flow's run-time SRAM Liberty holds the address and mask pins to 1.0 ns
  in place of the kit's 0.04 ns (sign-off holds them to the SDC's 1.5 ns):
  route-5's 18 slew misses at ss were all SRAM address pins, up to 1.77 ns,
  after the last ECO round's own routes.

Trials
------

Each trial ran ``scripts/cts_trial.tcl`` on ``3_place.odb`` of run route-5
(placement of ``c508379``), 2 threads, with the layer RC fit: the flow's
clock-tree set-up, the tree, the pin buffers, the SRAM clock pins, the pixel
branch and its delay stages as the flow sets them, then every pclk sink's
latency at ss with placement parasitics, before any repair. The output setup
is that of the placement before repair, so it compares trials only. Trial
``base`` ran the flow of ``5059aef``; the others ``6281013``'s scripts with
the settings shown. The trial script before ``6281013`` matched the output
registers by a name in another form and printed the branch as one range;
trial t1b reran t1 with the script of ``6281013``, which prints the two
sides apart.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Leaves, levels
     - pclk mean at ss (ns)
     - Pixel branch before the mean (ns)
     - Pixel output setup, placement (ns)
     - Clock pins over 0.25 ns at ss / worst (ns)
   * - base
     - ``5059aef``: count only, fanout 6
     - 171, 29, 5
     - 2.628
     - 0.102 to 0.305
     - -0.679
     - 273 / 0.484
   * - s150r
     - 150 um, fanout 6, every branch leaf behind a repeater
     - 378, 63, 11, 2
     - 2.878
     - 0.274 to 0.526
     - -0.681
     - 40 / 0.260
   * - s150f8r
     - 150 um, fanout 8, every branch leaf behind a repeater
     - 378, 48, 6
     - 2.763
     - 0.159 to 0.411
     - -0.681
     - 40 / 0.260
   * - s100r
     - 100 um, fanout 6, every branch leaf behind a repeater
     - 592, 99, 17, 3
     - 2.860
     - 0.256 to 0.508
     - -0.683
     - 0 / 0.240
   * - s150io
     - 150 um, fanout 6, branch split by side
     - 378, 63, 11, 2
     - 2.878
     - 0.196 to 0.625
     - -0.539
     - 40 / 0.260
   * - t1
     - 150 um, fanout 8, branch split by side (``6281013``'s defaults)
     - 378, 48, 6
     - 2.763
     - 0.081 to 0.510
     - -0.539
     - 40 / 0.260
   * - t1b
     - t1 again, the two sides apart
     - 378, 48, 6
     - 2.763
     - inputs 0.081 to 0.256, outputs 0.367 to 0.510
     - -0.539
     - 40 / 0.260
   * - t2
     - 250 um, fanout 8, branch split by side
     - 250, 32, 4
     - 2.846
     - 0.164 to 0.593
     - -0.533
     - 364 / 0.324
   * - t3
     - 150 um, fanout 10, branch split by side
     - 378, 38, 4
     - 2.880
     - 0.198 to 0.627
     - -0.539
     - 40 / 0.260
   * - t4
     - 150 um, fanout 8, leaves of at most 12, branch split by side
     - 393, 50, 7
     - 2.911
     - 0.230 to 0.658
     - -0.539
     - 40 / 0.260

Reading
-------

- The bound on extent takes the pins over 0.25 ns at ss (about 150 ps at tt)
  from 273 to 40, and 100 um takes them to none; 250 um leaves 364.
- The bound doubles the leaves, and the mean rose 0.135 ns at fanout 8 and
  0.25 ns at fanout 6 (one level more). The output's margin and the window's
  early side share what the mean leaves, so this costs the outputs up to
  0.135 ns.
- Splitting the branch by side gained 0.14 ns of output setup at one
  placement, more than the mean cost, and turned the order round: the
  output registers now come first (0.367 to 0.510 ns before the mean in
  t1b), the input registers after them (0.081 to 0.256 ns), where route-5
  had the inputs at the window's early edge.
- Fanout 8 at 150 um (t1) was the lowest mean of the bounded trials, and is
  the default. Routed runs route-6a (``6281013``, 150 um) and route-6b (the
  same with ``PCLK_LEAF_SPAN=100 PCLK_GATE_SPAN=100``) judge it after
  extraction.

After route-6a
--------------

The same probe on route-6a's final layout (runs/route-6.rst) found every
one of the 352 register clock pins over 150 ps at tt behind one of 44 split
clock gates (``sdlclkp_4``) with 8 registers each, up to 186 ps; no tree
leaf remained among them. Two more trials on route-6a's placement, with
``scripts/cts_trial.tcl`` now also counting pins over 0.20 ns at ss:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Gate copies
     - pclk mean at ss (ns)
     - Pixel output setup, placement (ns)
     - Clock pins over 0.25 / over 0.20 ns at ss, worst (ns)
   * - g8
     - ``98c4343`` (gates of at most 8)
     - 739
     - 2.761
     - -0.580
     - 16 / 1,216, 0.261
   * - g6
     - ``PCLK_GATE_GROUP=6``
     - 896
     - 2.755
     - -0.572
     - 0 / 175, 0.222
   * - gs100
     - ``f4168fa`` with ``PCLK_GATE_SPAN=100`` (gates of 8)
     - 947
     - 2.934
     - -0.577
     - 0 / 468, 0.227

``3a5ca90`` made gates of at most 6 the default. Run route-7 (``make
signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` at ``3a5ca90``, empty build
folder, from 00:26) then stopped in global routing on GRT-0116 with 24
overflow (met3 13, met4 10, met2 1; wire 4.66 m), where route-6a with gates
of 8 had none; the 157 more gate copies were not reasoned out against the
channels before the run. The next commit puts the default back to 8;
``PCLK_GATE_GROUP=6`` stays a setting to try with room made for it.

Trial gs100 (``scripts/cts_trial.tcl`` on route-6a's placement, 2 threads)
bounds only the gates' groups to 100 um and keeps the leaves at 150 um. The
probe on route-6a's final layout and tt extraction had put the slow gates'
wires at 28 to 41 fF for groups of 124 to 144 um in width plus height
(``u_regs.g_row_coef[17]``: 31 x 109 um, 41.0 fF of wire, 59.6 fF in all,
186 ps at ``GCLK`` from 90 ps at ``CLK``), so a 100 um bound was expected to
hold the wire near 28 fF. It gave 208 more gate copies than g8 (more than
g6), raised the pclk mean 0.17 ns, as the gated registers sit one cell
below the tree, and left more pins over 0.20 ns at ss than g6. It was not
taken into a routed run: it costs more cells and wire than g6, which
already overflowed.

Trial gb40 (same placement and script) keeps gates of 8 within 150 um and
gives each gate whose registers' estimated load exceeds 40 fF (2.3 fF per
register and 0.28 fF of wire per um of span, from the probe's figures
above) a ``clkbuf_8`` at its registers' centre, which then drives them; the
gate drives the buffer alone. It adds no tree sink and no enable branch:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Gate copies, buffers
     - pclk mean at ss (ns)
     - Pixel output registers before the mean (ns)
     - Clock pins over 0.25 / over 0.20 ns at ss, worst (ns)
   * - g8
     - ``98c4343``
     - 739, 0
     - 2.761
     - 0.362 to 0.491
     - 16 / 1,216, 0.261
   * - gb40
     - ``PCLK_GATE_LOAD_FF=40``
     - 739, 244
     - 2.799
     - 0.400 to 0.529
     - 0 / 72, 0.210
   * - gb34
     - ``PCLK_GATE_LOAD_FF=34``
     - 739, 457
     - 2.834
     - 0.435 to 0.564
     - 0 / 0, 0.193

gb40's 72 pins over 0.20 ns all hang on gates (rerun gb40b with the
script's count by driver cell, same figures). The buffered registers sit one cell lower, so the mean rose 0.038 ns; the
ECO stage's trim sets the pixel branch against the extracted mean. gb40's
setting is the default from the commit that records it, and run route-9
judges it routed. gb34 clears every pin of the estimate, for twice the
buffers and 0.073 ns of mean; it is the next setting if route-9 leaves
clock pins over 150 ps at tt.

Run route-9 (runs/route-9.rst) routed gb40's tree with no overflow and took
the clock pins over 0.20 ns at ss on the extracted routed database from
route-8's 2,268 (worst 0.320 ns) to 664 (worst 0.241 ns), but its ECO stage
stopped twice on DRT-1231; the setting is off by default again
(``PCLK_GATE_LOAD_FF=40`` turns it on) until the ECO stage routes that
layout. (In gb40's log the buffered registers are counted as
free, as the trial script then looked for a gate only on the register's
own clock net; the script now looks through the buffer.)

Weaknesses
----------

- One placement, placement parasitics: the routed slew and mean differ
  (route-5: the mean rose 0.15 ns from the estimate).
- The own tree still does not balance gated against free registers: 0.33 ns
  apart in t1 (2.847 against 2.521 ns).
