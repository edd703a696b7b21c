Route 8: the ECO stage with its neighbours free and three rounds
================================================================

What ran
--------

A clone of ``main`` beside the locked limits with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` at ``f4168fa`` from
02:11 (route-6a's flow with the pixel trim's name match fixed, ``98c4343``).
During its detailed routing the clone was fast-forwarded to ``559b686``,
which changes only the ECO stage (``flow/eco.tcl``, the stage's rule in
``flow/flow.mk``) and documents. When the ECO stage had started with the
recipe read at ``f4168fa`` (two rounds), make was stopped at 03:32 and the
same command started again in the same folder at ``559b686``: the keys of
synthesis to detailed routing were unchanged, so only the ECO stage and
what follows ran again. The layout before the ECO stage is therefore
route-6a's (``6281013`` to ``f4168fa`` change nothing before it), and the
figures below match route-6a's up to the routed database.

Wall times: synthesis to placement 14 min, clock tree 5 min, global route
9 min, detailed route 53 min, ECO stage 48 min (three rounds, 7 threads),
finish 4 min, views, sign-off and own checks 40 min.

ECO stage (``559b686``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Steps
     - After the round (ss, the ECO stage's extraction)
   * - routed
     -
     - setup +0.033 ns, hold +0.599 / +0.082 ns at ss / ff, 392 slew and
       26 capacitance misses; pclk mean 2.883 ns, pixel branch 2.400 to
       2.885 ns, pixel output setup +0.052 ns
   * - 1
     - 3 SRAM antenna buffers; trim: no stage change, last stage to
       ``clkbuf_2``; 5 leaves resized; 50 cells added, 85 resized; 2,395
       neighbours free, 87 shifted (worst 30.4 um); 12 changed cells over
       20 um (repair buffers over SRAMs, worst 68.2 um)
     - setup +0.018 ns, hold +0.581 / +0.073 ns; 35 slew and 4
       capacitance misses (route-6a's first round: -4.691 ns)
   * - 2
     - 4 cells added, 11 resized; 8 of 406 neighbours shifted (worst
       7.8 um)
     - setup +0.021 ns, hold +0.582 / +0.077 ns; 9 slew and 1 capacitance
       misses
   * - 3
     - 1 cell added, 1 resized; 1 of 47 neighbours shifted
     - setup +0.044 ns, hold +0.581 / +0.083 ns; 9 slew and 1 capacitance
       misses

Sign-off
--------

SIGNOFF FAIL: 25 pass; failed: ``slack`` (every slack item passes, and the
pending row for it is to be removed: "nothing fails under the pending row
comp_engine:slack") and ``rebuilt`` (the committed views were route-6a's;
the commit that records this run puts route-8's in ``views/``); open:

- clocks: clock-pin slew at tt 189.9 ps against 150 ps on 384 of 7,145
  pins (worst ``u_regs.g_row_coef[17].value_q[8]``), all behind split clock
  gates as in route-6a; port skew passes at every corner (pclk 0.480 ns at
  ss against 0.5 ns, the output registers from 2.408 ns against a mean of
  2.888 ns; route-6a 0.677 ns);
- electrical: 9 slew misses at ss in both modes on three nets: ``net6659``
  (``place6660``, a ``buf_6``, driving 0.442 pF over 1.3 mm, 1.706 ns at
  ``_103350_/A`` and three other loads), ``net8299`` (a ``buf_2``,
  1.512 ns at four loads) and ``u_band_hi.u_macro/din0[1]`` (1.509 ns,
  from the register ``u_zone.rdata_q[26]``); and ``u_zone.u_macro/dout1[0]``
  at 51.26 / 49.69 / 44.17 fF at ss / tt / ff against the macro's 27.56 fF
  (route-6a's detoured net, runs/route-6.rst); nothing at tt or ff but
  that pin;
- goals: die area 4,921,120 um2.

Slack, every item passing: func setup at ss +0.295 ns on registers and
+0.044 ns on the pixel outputs (``u_apply.u_lane1.out_code_q[5]`` to
``pix_out_data[15]``), +3.202 / +3.624 ns register setup at tt / ff; func
hold +0.581 / +0.144 / +0.083 ns at ss / tt / ff; shift setup +2.928 ns at
ss; shift output hold +0.435 / +0.126 / +0.030 ns at ss / tt / ff (route-6a:
-0.037 ns at ff); recovery +3.576 ns and removal +0.207 ns at worst.
Figures (``runs/signoff.csv``): setup +0.044 ns, hold +0.030 ns, power
137.9 mW, static IR drop 0.24% (4.33 mV), cell area 0.582 mm2, wire
3.619 m, 45,865 timed endpoints. Routing: 0 violations, 0 opens and
shorts; kit DRC clean (236 rules); LVS pass; 0 antenna nets.

Own checks: scan shift (8 chains), reset simulation and stage margins pass
(worst slack +0.187 ns at global route, +0.033 ns extracted before the ECO
stage). Open: clock tree (at ss the pixel output registers 0.295 to
0.430 ns before the pclk mean of 2.802 ns, 55 of them beyond 0.3 ns; their
insertion 2.467 ns, 2.633 ns derated, against 2 ns; tt 6 registers beyond,
ff none), utilization 28.2%, RC fit 38.8% of 6,326 nets.

Reading
-------

- Freeing the changed cells' combinational neighbours took the ECO
  stage's first round from -4.691 ns (route-6a) to +0.018 ns on the same
  routed database, and with the trim reading the whole branch every setup
  and hold item at every corner and mode passes.
- The trim keeps the pixel output registers 0.480 ns before the mean at ss,
  inside sign-off's 0.5 ns, which is the window the own check's 0.3 ns
  narrows; with the mean at 2.8 ns the 2 ns insertion cannot hold at the
  same time (pending clock_tree).
- Three rounds did not clear the last slew misses: each round found them
  (25 slew violations in round 3) and inserted one buffer. The nets are
  long and ``repair_design`` times the nets it would change with the
  layer fit's estimate. ``effbd9a`` makes the drivers stronger, or buffers
  register and SRAM outputs, on the extracted parasitics before the repair:
  one such round on route-8's result (trial eco-7 below) left 3 slew
  misses at exactly the limit and no capacitance miss.
- Clock-pin slew at tt is the same structure as route-6a's: ``826e442``
  puts a ``clkbuf_8`` below each heavily loaded gate (run route-9).

Trial eco-7: drivers made stronger on the extracted parasitics
----------------------------------------------------------------

One ECO round of the stage as committed in ``effbd9a`` (before the retry
of a route with violations was added to that commit), run by its command
(the ORFS ``run`` target with ``flow/eco.tcl``, 4 threads, from 05:01) on
a copy of route-8's ``5_route.odb`` and its parasitics; ECO-stage figures
only, no finish or sign-off.

Before the repair the round buffered two nets whose drivers cannot be
resized: ``u_zone.rdata_q[26]`` (a register) into ``u_band_hi`` ``din0[1]``,
and ``u_zone.u_macro/dout1[0]`` with a ``buf_8`` 8 um beyond the macro's
north edge; and it made ``place6660`` (``buf_6``, net6659) and
``place8300`` (``buf_2``, net8299) ``buf_16``. The round then added 13 cells
and resized 3 in all; 17 of 262 freed neighbours shifted (worst 20.2 um);
the route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - 
     - Before (route-8's result)
     - After the round
   * - Setup at ss
     - +0.044 ns
     - +0.039 ns
   * - Hold at ss / ff
     - +0.581 / +0.083 ns
     - +0.582 / +0.079 ns
   * - Slew / capacitance misses at ss
     - 9 / 1 (``dout1[0]`` 51 fF)
     - 3 / 0

A probe of the result (its database and SPEF at ss, the flow's Liberty and
SDC) puts the three slew misses at 1.500 ns against 1.5 ns (``_103562_/A``,
``_103696_/A``, ``place6849/A``), slack -0.000 ns. With the SRAM pin's own
net now the few microns to the buffer, ``dout1[0]`` is within its limit.
A first start of the trial was stopped after its buffer step had passed
over both drivers, since it asked whether the driver had a clock pin
rather than whether the net was a clock net (fixed before ``effbd9a``); a
run of the round without the buffer step was stopped unfinished to free
its cores. Neither gave figures.

Trial eco-8a: the step from the first round on
-----------------------------------------------

The ECO stage of ``effbd9a`` from route-8's routed database (a copy of its
``5_3_fillcell.odb``, 7 threads, from 06:04), stopped after its first
round. With 392 slew and 26 capacitance misses on its input, the step
buffered 8 nets and made 27 drivers the strongest of their kind (``buf_1``
to ``buf_16`` among them); 146 cells changed and 130 of 2,649 freed
neighbours shifted. The round ended at -0.685 ns setup at ss (TNS
-6.837 ns), hold +0.255 / +0.005 ns at ss / ff and 75 slew and 4
capacitance misses, where route-8's own first round, without the step,
ended at +0.018 ns with 35 and 4. The head therefore runs the step only in
a round that starts with at most 30 misses (``ECO_DRIVE_MISSES``), which
on route-8 would be its third round only (35 misses after the first round,
9 after the second; one such round is trial eco-7). Trial eco-8c runs the head's
three rounds from route-8's routed database; at the commit that records
eco-8a it had not ended.

Trial eco-8c: the head's ECO stage from route-8's routed database
-----------------------------------------------------------------

The three rounds of the head's ``flow/eco.tcl`` (``18f847a``) on a copy of
route-8's ``5_3_fillcell.odb``, by their ORFS commands, 7 threads, from
06:43; ECO-stage figures, with the platform's wire RC in the estimates
(see the weaknesses below).

.. list-table::
   :header-rows: 1

   * - Round
     - Driver step
     - After the round (ss)
   * - 1
     - off (418 misses on its input)
     - setup +0.033 ns, hold +0.577 / +0.074 ns at ss / ff; 33 slew and 6
       capacitance misses; 145 changed cells, 94 of 2,489 neighbours
       shifted
   * - 2
     - off (39 misses)
     - setup +0.037 ns, hold +0.577 / +0.078 ns; 13 slew and 2
       capacitance misses
   * - 3
     - on (15 misses): buffers below ``u_accum.zone_address_q[8]``,
       ``u_zone.rdata_q[26]`` and ``u_zone.u_macro/dout1[0]``;
       ``place6660`` to ``buf_16``
     - setup +0.038 ns, hold +0.577 / +0.078 ns; 0 slew and 0 capacitance
       misses; 0 routing violations

The head's stage thus ends route-8's layout with no slew or capacitance
miss by its own extraction at ss and ff, ``dout1[0]`` included. No finish,
views or sign-off ran on it, and tt was not checked.

Weaknesses
----------

- make was started twice in the folder; the record is the second start,
  whose earlier stages' keys were those of the first.
- The layout before the ECO stage is route-6a's, so this run says nothing
  new about placement, the tree or routing.
- The ECO trials (eco-5 to eco-8) ran each round by its ORFS command
  without the project make's ``STAGE_MARGINS=1``, so their estimates used
  the platform's wire RC rather than the layer fit (``flow/layer_rc.tcl``)
  that the flow's rounds load. Their figures are therefore close to, not
  the same as, the flow's: on route-8's routed database the flow's first
  round changed 135 cells and ended at +0.018 ns, trial eco-8c's first
  round (the same code for that round) 145 cells and +0.033 ns.
