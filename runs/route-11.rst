Route 11: the ring crossing mend with gate buffers (deciding run)
===================================================================

What ran
--------

A clone of ``main`` beside the locked limits with an empty build folder:
``PCLK_GATE_LOAD_FF=40 make signoff SIGNOFF_FLAGS=--record NUM_CORES=5
JOBS=5`` at ``5fe994c`` from 16:24 to 20:17, beside route-10 (8 threads).
The RTL carries the ring crossing mend (no reset on the held request and
answer; the ring crossing reset takes ``pix_rst_n`` through two ``ring_clk``
flops), and a ``clkbuf_8`` drives the registers of each clock gate whose
estimated load exceeds 40 fF, as in route-9. ``fd6da2d`` makes 40 fF the
default and adds the setting to the clock-tree stage's key, so ``make`` at
the head builds this layout without the variable. The ECO stage of
``5fe994c`` differs from the head's only in the retry after routing
violations (``6c0e988``), which no round of this run needed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement
     - 65,641 cells at synthesis (route-8: 65,346)
   * - Clock tree (6 min)
     - 132 gates split into 775 more copies, 232 of them behind a
       ``clkbuf_8``
   * - Global route (10 min)
     - no overflow, 29.57% usage, 4.60 m; +0.225 ns at ss after repair
   * - Detailed route (78 min on 5 threads)
     - 0 violations
   * - ECO stage (63 min)
     - three rounds, 0 routing violations in each
   * - Views, sign-off, own checks (55 min)
     - below

The ECO stage
-------------

::

  eco: routed: slow: setup 0.167 ns (TNS 0.000 ns), hold 0.481 ns (TNS 0.000 ns)
  eco: routed: 517 slew and 24 capacitance misses
  eco: 50 cells added, 76 resized, 1 moved, 0 removed; 532 nets unrouted
  eco: after the ECO: slow: setup -0.251 ns (TNS -0.463 ns), hold 0.481 ns (TNS 0.000 ns)
  eco: after the ECO: 13 slew and 1 capacitance misses
  eco: 14 slew and capacitance misses, 30: driver step on
  eco: 2 drivers made stronger for slew or capacitance; left to the repair:
  eco: after the ECO: slow: setup 0.177 ns (TNS 0.000 ns), hold 0.481 ns (TNS 0.000 ns)
  eco: after the ECO: 0 slew and 0 capacitance misses
  eco: nothing to repair

The first round's repair cost 0.418 ns of setup at ss by its own
extraction, and the second round, with the driver step on, gave it back
and cleared the last misses. The third found nothing to repair.

Sign-off
--------

``SIGNOFF FAIL comp_engine (not signed off): 26 passed; failed: clocks,
electrical, rebuilt; open: goals``. Clocks and electrical fail only on
their pending rows (``nothing fails under the pending row ...: remove the
row``), and rebuilt because ``views/`` held route-8's models. The commit
that records this run removes both rows and puts this run's views in
``views/``. Goals stays open on the die area.

::

  slew/func/tt_025C_1v80 pass 136.7 ps (at most 150), u_apply.u_lane2.out_code_q[2]$_DFF_PN0_/CLK; 0 of 7145 pins over
  port_skew/func/ss_100C_1v60/pclk pass 0.44001 ns (at most 0.5), u_apply.valid_q[5]$_DFF_PN0_/CLK at 2.362, mean 2.802
  capacitance/func/ss_100C_1v60 pass 0 pins over; worst _113298_/Y 136 fF (at most 137.3)
  output_setup/func/ss_100C_1v60 pass 0.17722 ns (at least 0), u_apply.u_lane0.out_code_q[7]$_DFF_PN0_/Q to pix_out_data[7]
  output_hold/shift/ff_n40C_1v95 pass 0.049167 ns (at least 0), u_apply.sof_q[5]$_DFF_PN0_/Q to pix_out_sof
  qualified/u_ring.req_write_q pass 83 crossings
  reset/pix_rst_n pass 8 crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8
     - Route-11
   * - Setup at ss, func, registers / pixel outputs (ns)
     - +0.295 / +0.044
     - +0.180 / +0.177
   * - Hold at ss / tt / ff, func (ns)
     - +0.581 / +0.144 / +0.083
     - +0.481 / +0.160 / +0.102
   * - Shift-mode output hold at ss / tt / ff (ns)
     - +0.435 / +0.126 / +0.030
     - +0.478 / +0.157 / +0.049
   * - Clock-pin slew at tt (ps)
     - 189.9, 384 pins over 150
     - 136.7, none over
   * - pclk port skew at ss / tt / ff (ns)
     - 0.480 / 0.323 / 0.244
     - 0.440 / 0.281 / 0.212
   * - Slew / capacitance misses at ss
     - 9 / 1
     - 0 / 0
   * - ``u_zone.u_macro/dout1`` worst load at tt (fF)
     - 49.7 (``dout1[0]``)
     - 22.07 (``dout1[10]``)
   * - Power (mW) / IR drop
     - 137.9 / 0.24%
     - 138.3 / 0.24%
   * - Cell area (mm2)
     - 0.582
     - 0.588

Own checks: scan_shift, reset_sim and stage_margins pass (+0.225 ns at
global route, +0.167 ns extracted). Open, as listed in ``signoff/pending``:
utilization 28.2%; clock_tree, with the pixel output insertion at 2.659 ns
derated against 2 ns and 5 of 63 output registers 0.301 to 0.400 ns before
the own check's mean of 2.733 ns; rc_fit, 39.8% of 6,218 nets within 10%.

Sign-off again at ``453a603``, which removes the two rows and commits this
run's views (``signoff run signoff/comp_engine.toml -j 8 --out
build/signoff/confirm`` in the same clone and build, 25 min):

::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 244 s
  PASS  clocks       16 of 16 items passed, 499 s
  OPEN  goals        3 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN comp_engine (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

Not checked: whether the ECO stage at the head routes route-10's layout
(without the gate buffers), where its first round stalled at 130
violations (runs/route-10.rst).
