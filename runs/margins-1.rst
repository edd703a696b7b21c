Margins 1: stage margins and the layer RC fit in the repair
===========================================================

A trial run from the placement of the release run (``3_place.odb`` of
runs/release-1.0.rst, copied) through the clock tree, global and detailed
routing and the ECO stage, with two changes that the flow of ``3950406`` does
not make:

* from the clock tree on, every wire estimate uses the layer RC fit
  (``flow/layer_rc.tcl``) in place of the platform's values;
* the setup repair after the clock tree and after global route works to the
  margins of ``flow/stage_margins.tcl``, 2.27 and 0.66 ns, in place of 0.

The edits stood unconditionally on a side branch (``01bb0d8``); ``6614e36``
puts the same edits on main behind ``STAGE_MARGINS=1``, off by default, and
has not been run in that form. The clock tree and global route ran on 4
threads, the detailed route on 6, the ECO stage on 8; the release run used 8
throughout, so the stages of the two runs are not equal thread for thread.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (margins 0, platform RC)
     - margins-1
   * - Setup repair after the tree
     - 5 endpoints below 0; 7 resized, 3 buffers; worst +0.023 ns
     - 473 endpoints below 2.27 ns; 360 resized, 96 buffers; worst +0.345 ns,
       66 left below the margin
   * - Hold repair after the tree
     - 1,658 buffers, +0.150 ns
     - 1,280 buffers, -0.080 ns left, not traced (met at global route)
   * - Global route
     - no overflow, 30.16% usage
     - no overflow, 30.12% usage
   * - Setup repair at global route
     - worst -0.152 ns, 5 endpoints below 0
     - worst +0.114 ns (``pix_out_eol``), 3 below 0.66 ns
   * - Hold repair at global route
     - 33 buffers, +0.151 ns
     - 173 buffers, +0.150 ns
   * - Detailed route
     - 0 violations, 3 antenna nets, 64 min on 8 threads
     - 0 violations, 3 antenna nets, 77 min on 6 threads

Routed and extracted, before the ECO stage
------------------------------------------

The ECO stage's extraction (OpenRCX with the kit's calibre rules and
sign-off's via resistances), at ss and ff:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - margins-1
   * - Setup at ss
     - -1.373 ns, TNS -59.6 ns, 143 endpoints below 0
     - -0.480 ns, TNS -0.80 ns, 5 endpoints below 0
   * - Hold at ss and ff
     - +0.467, +0.109 ns
     - +0.401, +0.002 ns
   * - Slew and capacitance misses at ss
     - 170 and 6
     - 351 and 14

The five endpoints below 0 are ``pix_out_eol`` (-0.480 ns), ``pix_out_sof``
and three clock-gate enables of ``u_regs`` gamma segments (-0.02 to
-0.05 ns). The clock-gate enables that led route-2 and the release (-1.37 ns
before the ECO stage) were repaired to their margin at the clock tree.

Correlation figures
-------------------

``scripts/stage_margins.tcl`` and ``scripts/stage_margins.py`` of
``e8f9069`` on this run, with the layer RC fit for every estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ns)
     - Endpoints that met the stage's margin and fail extracted
   * - placement
     - +0.984
     - 0 (margin 3.57 ns; 3.01 would do)
   * - clock tree
     - +0.378
     - 0 (margin 2.27 ns; 2.11 would do)
   * - global route
     - -0.037
     - 3 (margin 0.66 ns; 0.86 would be needed): the gamma-segment clock-gate
       enables, +0.79 to +0.86 ns at global route and -0.02 to -0.05 ns
       extracted
   * - extracted
     - -0.480
     -

The worst slack moves 0.443 ns from global route to extraction, against
0.3 ns (0.700 ns in the release run), so both parts of the stage-margin item
still fail: the shift, and three endpoints that met the global-route margin.
``scripts/rc_fit.tcl`` puts 38.6% of 6,339 nets over 100 um within 10% of
OpenRCX (40.8% in the release run), against 95%.

ECO stage
---------

The stage of ``3950406`` stopped on this layout: legalization put a new cell
beside a locked tie cell, and the placement check failed on its padding
(DPL-0011 on ``u_aging3.u_macro_20``). With the fix of ``1205a6f`` (tie cells
left free), the stage ran on 8 threads in 28 minutes. Its own extraction and
report, at ss and ff:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 after the stage
     - margins-1 before the stage
     - margins-1 after the stage
   * - Setup at ss
     - -0.431 ns, TNS -1.08 ns
     - -0.480 ns, TNS -0.80 ns
     - -0.846 ns, TNS -3.58 ns
   * - Hold at ss and ff
     - +0.471, +0.117 ns
     - +0.401, +0.002 ns
     - +0.482, +0.047 ns
   * - Slew and capacitance misses at ss
     - 68 and 8
     - 351 and 14
     - 89 and 17
   * - Nets over an antenna ratio
     - 2
     - 3
     - 0
   * - Router violations
     - 0
     - 0
     - 0

The repair buffered 2 SRAM address pins, resized 51 cells and inserted 37
buffers on 60 nets for slew and capacitance, resized 1 cell for setup (the
two pixel outputs can't be buffered, RSZ-0075) and inserted 7 hold buffers;
two antenna rounds (17 and 2 diodes) left no net over its ratio. It made setup
worse: the worst path after it, ``u_ring.addr_q[0]`` to
``u_regs.curve_read_q[2]`` (-0.846 ns), passes an ``a31oi_2`` whose output net
now carries 0.199 pF at a 3.9 ns slew, 3.06 ns of delay. This is the stage's
known weakness (runs/eco-1.rst): it repairs on the parasitics extracted before
its changes and sizes the nets that it changes by estimate, and the routes it
then makes are longer than those estimates.

Sign-off checks
---------------

The finish (fill and final report, no GDS) and ``signoff run --only
slack,clocks,electrical,antenna -j 8`` on this layout, against the pending
list of the release:

.. list-table::
   :header-rows: 1

   * - Check
     - release-1.0
     - margins-1
   * - antenna
     - 2 nets (open)
     - 0 nets; the check fails only because the pending row
       ``comp_engine:antenna`` now has nothing under it
   * - slack, func ss setup
     - -0.123 ns, 4 endpoints; pixel outputs -0.431 ns on 2
     - -0.846 ns, 10 endpoints, TNS -2.87 ns; pixel outputs -0.484 ns on 2
   * - slack, shift output hold at ss, tt, ff
     - -1.742, -1.099, -0.773 ns on 63
     - -1.658, -1.036, -0.736 ns on 63
   * - clocks, pclk port skew at ss
     - 3.310 ns (mean 4.682 ns)
     - 3.059 ns (mean 4.444 ns)
   * - clocks, clock slew at tt
     - 879.5 ps on 131 pins
     - 883.2 ps on 129 pins
   * - electrical at ss, tt, ff (slew and capacitance)
     - 68 and 7, 3 and 1, none
     - 89 and 17, 4 and 2, 0 and 1 (``_076432_/Y`` at 161.2 fF against
       161.1)

Conclusion
----------

The margins and the fit took the routed layout's setup from -1.373 to
-0.480 ns before the ECO stage and cleared every antenna net, but the ECO
stage then made setup worse (-0.846 ns), and the stage-margin item still
fails at global route. The switch stays off until the ECO stage repairs on
the routes it makes (a second extraction and repair round in one session, or
a route-based estimate of its new nets) and the global-route margin covers
the clock-gate enables. Next: place the pixel port registers at their ports
(runs/eco-2.rst), then run the whole flow with ``STAGE_MARGINS=1``.
