ECO 4: a second ECO round on route-3's layout
=============================================

Run route-3's ECO stage (runs/route-3.rst) took setup at ss from +0.075 ns
to -0.939 ns on one endpoint: its slew repair resized ``_076432_`` and routed
its output net again with a detour (0.042 to 0.133 pF), and a round repairs
on the parasitics from before its own routes. The fix tried here is a
second round that starts from the first round's output and its extraction.
Every session below ran on a copy of route-3's databases, the first round's
output (route-3's ``5_route.odb``) renamed ``5_4_eco.odb`` as the input, with
``STAGE_MARGINS=1`` as in route-3, beside the CI run.

.. list-table::
   :header-rows: 1

   * - Session
     - Script
     - Result
   * - Second round, estimate before the incremental route
     - ``flow/eco.tcl`` of route-3 (``2e35ecc``) with the input and output
       names of ``5ba4a7f``
     - stopped in ``repair_design`` on EST-0104 ("inconsistent parasitics
       state"), 5 minutes in
   * - Second round up to setup repair, estimate after the incremental route
       starts
     - a copy of the stage that stops after ``repair_timing -setup``
     - no stop; estimated (not yet routed) setup at ss -0.939 to +0.018 ns
       after ``repair_design`` (23 slew and 3 capacitance misses to 16 and
       0), +0.054 ns after ``repair_timing``
   * - Second round, the stage of ``5ba4a7f``
     - ``flow/eco.tcl`` of ``5ba4a7f``
     - ran through in 28 minutes on 8 threads; see below

In route-3's own round, three antenna buffers went in before the repair; in
the second round none did, and the repair then found the placement estimate
and the incremental route in a state that it rejected. Run route-3b's ECO
stage stopped in setup repair on GRT-0703 with the same order of commands.
``5ba4a7f`` takes the estimate once the incremental route has started and
reads the SPEF again after it, and runs the stage in two rounds
(``flow/flow.mk``: ``5_3_fillcell.odb`` to ``5_4_eco.odb`` to
``5_route.odb``). The first round of the new order has not run on its own
input, and the whole flow with both rounds has not run.

The second round with the stage of ``5ba4a7f``
----------------------------------------------

The round resized 9 cells and put 2 buffers on 33 nets for slew and
capacitance, resized 1 cell for setup (a clock-gate enable at +0.054 ns by
its estimate), inserted no hold buffer and no antenna buffer, routed its
changes to 0 violations, and ran three antenna rounds (3 diodes, then none).
Its own extraction, against route-3's one round:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 before the ECO stage
     - after route-3's round
     - after the second round (eco-4)
   * - Setup, slow (ns)
     - +0.075 (TNS 0)
     - -0.939 (TNS -0.94)
     - +0.013 (TNS 0)
   * - Hold, slow and fast (ns)
     - +0.430, +0.093
     - +0.431, +0.101
     - +0.432, +0.101
   * - Slew and capacitance misses, slow
     - 319 and 23
     - 23 and 3
     - 16 and 0
   * - Nets over an antenna ratio (stage's check)
     - 4
     - 1
     - 0
   * - Router violations
     - 0
     - 0
     - 0

The second round takes back the 0.939 ns that the first round's re-route
lost and leaves setup met at ss in func mode by the stage's extraction, no
capacitance miss and no antenna net. 

Sign-off on the second round's layout
-------------------------------------

The finish, the GDS with fill, the views and ``signoff run -j 8`` were run
by hand on the round's database, in a worktree at ``5ba4a7f`` with the
recipes of ``flow/flow.mk`` (not ``make``, whose stage keys would have
rebuilt the layout), 14:18 to 14:50. ``SIGNOFF FAIL``, 23 checks pass:

* Setup, func: +0.013, +2.290 and +2.994 ns at ss, tt and ff; shift
  +4.141 ns at ss. Hold, func: +0.432, +0.186 and +0.101 ns. The only slack
  items open are the shift-mode output holds, -1.605, -0.979 and -0.680 ns
  on the 63 pixel outputs, as in route-3.
* Electrical: 16 slew misses at ss (worst ``ANTENNA_2247/DIODE``, 1.711 ns
  against 1.5), none at tt or ff, no capacitance miss; ``scan_in[0]``
  without a port buffer, as in route-3 (``213bf40`` is not in this layout).
* Antenna: no net breaks a rule. The check failed only because the pending
  row for antenna had nothing under it.
* Clocks as in route-3 (port skew 2.871 ns at ss, clock slew 868 ps at tt
  on 86 pins); goals: die area.
* ``rebuilt`` failed (the committed views are route-3's) and ``record``
  failed (``runs/signoff.csv`` holds route-3's figures; this run did not
  use ``--record``).
* drc, lvs, routing, equivalence, IR drop (0.24%), power (145.4 mW) and the
  rest pass.

The whole flow at ``5ba4a7f`` (both rounds from the routed layout) has not
run, so these figures stand for a trial, not for a build of the head.
