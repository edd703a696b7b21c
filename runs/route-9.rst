Route 9: clock gates with a buffer below them (stopped in the ECO stage)
========================================================================

What ran
--------

A clone of ``main`` beside the locked limits with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` at ``826e442`` from
02:59, route-8's flow with a ``clkbuf_8`` below each clock gate whose
registers' estimated load exceeds 40 fF (runs/cts-4.rst, trial gb40).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement
     - the same as route-8 (13 min)
   * - Clock tree (5 min)
     - 739 gate copies as before, 244 gates behind a ``clkbuf_8``; 2,639
       tree sinks, levels of 380, 48 and 6 cells; pclk mean 2.779 ns at ss
       by the stage's estimate (route-8: 2.741 ns)
   * - Global route (10 min)
     - no overflow, 30.05% usage (route-8: 30.00%), 4.66 m
   * - Detailed route (53 min)
     - 0 violations

Routed and extracted, before the ECO stage (the ECO stage's figures): setup
+0.010 ns at ss, hold +0.537 / +0.101 ns at ss / ff, 399 slew and 23
capacitance misses (route-8: +0.033 ns, 392 and 26).

Clock-pin slew on that database (a probe with the ss Liberty, sign-off's
SDC helper and the ECO stage's ss extraction, pins over 0.20 ns; the same
probe on route-8's routed database for comparison):

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins over 0.20 ns at ss
     - Gates behind them
     - Worst (ns)
   * - route-8 (no gate buffers)
     - 2,268
     - 296
     - 0.320
   * - route-9
     - 664
     - 84
     - 0.241

Route-8's worst 0.320 ns at ss came out at 189.9 ps at tt in its sign-off;
at that ratio route-9's worst would be about 143 ps at tt against 150 ps,
an estimate only: no tt extraction of this layout ran.

The ECO stage stopped twice
---------------------------

- At ``826e442`` (from 04:21): the first round's third antenna-repair
  route stopped on ``DRT-1231`` (no access point for
  ``u_fetch.tile_en_q[3]/RESET_B``); the stage unrouted that pin's net and
  routed again, and the route ended with 158 violations (135 shorts), on
  which the stage stops.
- At ``effbd9a`` (same folder, from 05:15; the stage's key had changed, the
  earlier ones had not): the first round's driver step made 28 drivers the
  strongest of their kind and the round's route again met ``DRT-1231`` on
  the same pin, in its second optimization iteration with 220 violations
  already open; after the handler's reroute, and twice more with the 114
  nets of the violations unrouted (``effbd9a``'s retry), the route ended
  with the same 220 violations (168 shorts, 49 spacing, 3 min hole), spread
  over the die, and the stage stopped.

Route-8, on route-6a's layout, met neither. The same register pin on both
starts points at this layout's placement around ``u_fetch.tile_en_q[3]``
after the antenna rounds; which shape takes its access has not been read.

Trial eco-8b ran the ECO stage of ``effbd9a`` on a copy of this routed
database with no neighbours freed (``ECO_FREE_X=0 ECO_FREE_ROWS=0``, 7
threads, from 06:04): its first round routed with 0 violations and ended
at +0.026 ns setup, hold +0.540 / +0.093 ns at ss / ff, 23 slew and 2
capacitance misses; its second round then met ``DRT-1231`` on the same pin,
and after the handler's reroute and two retries its route ended with 200
violations and the round stopped. So the
freed neighbours are not the cause alone; the layout is. The flow's
default goes back to no gate buffers (``PCLK_GATE_LOAD_FF`` unset), which
rebuilds route-8's layout.

Weaknesses
----------

- No sign-off: the clock-pin slew at tt is estimated from ss.
- The retry unroutes only the nets that the report names; the same set
  came back each time, so it adds nothing here.
