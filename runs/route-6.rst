Route 6: clock groups bounded in extent, the pixel branch split by side
======================================================================

What ran
--------

Two clones of branch ``s9-span`` beside the locked limits, each with an
empty build folder, from 20:38, side by side on 7 threads each:

- route-6a: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` at
  ``6281013`` (runs/cts-4.rst: tree leaves, split clock gates and pixel
  branch leaves within 150 um, fanout 8, the pixel branch split by side, the
  flow's 1.0 ns limit on SRAM address and mask pins).
- route-6b: the same with ``PCLK_LEAF_SPAN=100 PCLK_GATE_SPAN=100``. Its
  tree had 608 leaves and four levels above them, and a pclk mean of
  3.102 ns at ss by the clock-tree stage's estimate (route-6a: 2.741 ns).
  It was stopped during detailed routing at 22:16, to give its cores to
  route-6a, since that mean would have put the pixel branch 0.4 ns before
  it.

Route-6a's first ECO round stopped on ``EST-0104`` at 22:00: three SRAM
pins broke an antenna rule, and the stage inserted their buffers after the
pixel trim's cell swaps. ``e29a0dc`` moves the trim's steps after those
buffers; rerun at that commit (``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=14`` in the same folder; the earlier stages' keys were unchanged),
the first round passed and the second stopped on ``EST-0104`` in
``repair_design`` after the trim's swaps. ``eed3b57`` estimates and reads
the SPEF again after the swaps; rerun at that commit from 23:01 (same
command, same folder), both rounds, the finish, the views, sign-off and the
own checks ran. Its results are the run's figures.

Through detailed route (``6281013``, 7 threads)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (flow log, placement estimate, layer RC fit)
     - 739 clock gate copies; 2,639 tree sinks; levels of 380, 48 and 6
       cells, levels 2 and 3 repeated, a ``clkinv_16`` root, 6 inversions;
       pixel branch on 24 leaves, the input side behind 2 repeaters; six
       ``clkbuf_16`` ahead of the branch, latest pixel register 2.694 ns
       against a pclk mean of 2.741 ns at ss (route-5: 2.524 against 2.612)
   * - Global route and its repair
     - no overflow, 30.00% usage, 4.65 m; setup +0.21 ns at ss (route-5:
       -0.02 ns)
   * - Detailed route
     - 0 violations (49 min)

Routed and extracted, before the ECO stage: setup +0.033 ns at ss, hold
+0.599 / +0.082 ns at ss / ff, 392 slew and 26 capacitance misses (the ECO
stage's figures, with the flow's 1.0 ns SRAM pin limit). The pclk mean at
ss was 2.883 ns, the pixel branch 2.828 to 2.885 ns and the pixel outputs'
setup +0.052 ns.

ECO stage (``eed3b57``, 14 threads)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Steps
     - After the round (ss)
   * - 1
     - 3 SRAM antenna buffers; branch one stage earlier (least margin
       0.244 ns estimated), its last stage a ``clkbuf_4``; no chain end
       delayed; 5 leaves resized; 50 cells added, 85 resized, 12 moved over
       20 um by legalization (worst 68 um)
     - setup -4.691 ns (TNS -12.696 ns) on ``u_zone.addr1_q[8]``, whose
       path's ``_082809_`` (``nor2_1``) then drove 0.293 pF (8.2 ns slew)
       after the resized ``_082815_`` moved 37.6 um and its net was
       routed again; 57 slew and 6 capacitance misses
   * - 2
     - branch unchanged (mean 2.886 ns, branch 2.682 to 2.738 ns, output
       setup +0.207 ns), its last stage back to ``clkbuf_16``; 1 leaf
       resized; 6 cells added, 17 resized
     - setup -0.117 ns on ``u_zone.addr1_q[8]`` alone; the pixel outputs
       +0.25 ns; 12 slew and 2 capacitance misses

Sign-off
--------

SIGNOFF FAIL: 25 pass; failed: ``rebuilt`` (the committed views were
route-5's; the commit that records this run puts route-6a's in ``views/``);
open:

- slack: func setup at ss -0.117 ns on one endpoint,
  ``u_ir.column_q[0]`` to ``u_zone.addr1_q[8]`` (the path of the first
  round's long net above); every pixel output meets setup at ss, the worst
  +0.255 ns (route-5: -0.186 ns); output hold in shift mode at ff -0.037 ns
  on 11 pixel outputs (TNS -0.142 ns); every other setup and hold item
  passes (func hold +0.589 / +0.245 / +0.127 ns at ss / tt / ff);
- clocks: port skew at ss 0.677 ns against 0.5 ns, 63 of 140 port
  registers over (``u_apply.u_lane1.out_code_q[9]`` at 2.208 ns, mean
  2.885 ns), within the limit at tt and ff; clock-pin slew at tt
  186 ps against 150 ps on 352 pins (worst
  ``u_regs.g_row_coef[17].value_q[8]``; route-5: 374 ps on 307);
- electrical: 12 slew and 2 capacitance misses at ss, 3 and 2 at tt, 1
  capacitance miss at ff. All but one are the first round's long net
  (``_082809_/Y`` 292.6 fF against 154.7, its loads ``_082815_/A3`` and
  ``_082810_/A`` at 2.8 ns); the other is ``u_zone.u_macro/dout1[0]``,
  51.6 fF against the macro's 27.56 fF. No SRAM address pin is over
  (route-5: 18 of them);
- goals: die area 4,921,120 um2.

Passed: lock, design, size, structure, crossings, equiv, bench, coverage,
mutants, gatesim, rtl, placement, grid, parasitics, corners, exceptions,
constrained, sdc, macros, routing, lvs, drc, antenna, power and ir.
Figures (sign-off, ``runs/signoff.csv``): worst setup -0.117 ns, worst
hold -0.037 ns (shift mode, ff), power 137.9 mW (clock 15.2 mW), static IR
drop 0.24% (4.33 mV), cell area 0.582 mm2, wire 3.619 m, 45,865 timed
endpoints.

Why the port registers missed
-----------------------------

The ECO stage's trim (``flow/pixel_trim.tcl``) finds the branch's registers
by the database's names and looked them up among the timer's, whose names
escape the brackets of a bus register's name, so only the branch registers
without brackets counted. Route-6a's first round therefore read the branch
at 2.828 to 2.885 ns, the input side, and took one stage off to give the
outputs setup, when the output registers were already at the window's
early edge; sign-off then found them at 2.208 ns. The same code ran in
route-5, where the two sides lay close together. ``98c4343`` matches the
names in the database's form. Trial eco-5 below reran both ECO rounds with
it on route-6a's routed database.

Own checks: scan shift (8 chains), reset simulation and stage margins pass
(worst slack +0.186 ns at global route and +0.033 ns on the extracted
layout before the ECO stage, so setup improved by 0.154 ns from global
route to extraction). Open: clock tree: insertion to the pixel output
registers 2.424 ns derated at ss against 2 ns (route-5: 2.650), the output
registers 0.494 to 0.628 ns and 15 input registers more than 0.3 ns before
the mean of 2.803 ns, worst clock-pin slew 0.491 ns at ss at a tree leaf's
input (``pclk_tree_l0_258/A``; route-5: 0.666 ns at an SRAM clock cell);
utilization 28.2%; RC fit 38.8% of 6,326 nets within 10%.

Reading
-------

- The bounded clock groups halved the worst clock-pin slew at tt (374 to
  186 ps) but left more pins over 150 ps (352 against 307): the long leaves
  are gone, and what is left is many pins a little over the limit. The probe
  of runs/cts-4.rst has not been run on this layout, so which drivers carry
  them is not read yet.
- Split by side, the pixel branch gave the outputs setup (+0.255 ns at ss,
  route-5 -0.186 ns) with the output registers first; with the trim
  reading the whole branch, the stage it took off stays on (trial eco-5).
- The flow's 1.0 ns limit on the SRAM address and mask pins cleared every
  address pin miss of route-5.
- The ECO stage's first round can still make a path worse than it found
  it: a resized cell moved 37.6 um by legalization, its net routed again at
  0.293 pF, and the second round's repair, on estimates for its own routes,
  left 0.117 ns.

Trial eco-5: the trim's fix on route-6a's routed database
---------------------------------------------------------

The ECO stage's two rounds of ``98c4343`` (the trim matching the branch
registers by their database names), run by their commands (the ORFS ``run``
target with ``flow/eco.tcl``, as ``flow/flow.mk`` runs them) on a copy of
route-6a's ``5_3_fillcell.odb`` and its parasitics, 8 threads, from 00:00.
No finish, views or sign-off ran; the figures are the ECO stage's own (its
extraction with the kit's rules, the flow's Liberty and SDC, ss and ff).

.. list-table::
   :header-rows: 1

   * - Round
     - Pixel branch trim
     - After the round (ss)
   * - 1
     - mean 2.883 ns, branch 2.400 to 2.885 ns (route-6a's trim read 2.828
       to 2.885), output setup +0.052 ns; no change (least margin
       0.017 ns); last stage to ``clkbuf_2``
     - setup -6.582 ns (TNS -18.148 ns) on ``u_zone.addr1_q[8]``,
       ``[7]`` and ``[6]``, the path of route-6a's first round again; 60
       cells added, 85 resized, 18 moved over 20 um by legalization (worst
       134 um); 59 slew and 6 capacitance misses
   * - 2
     - mean 2.891 ns, branch 2.434 to 2.917 ns, output setup +0.034 ns; no
       change (least margin 0.034 ns)
     - setup -0.766 ns on ``u_zone.addr1_q[8]`` and -0.20 ns on ``[7]``;
       pixel outputs +0.04 ns; hold +0.589 / +0.078 ns at ss / ff; 14 slew
       and 2 capacitance misses

With the whole branch in view, the trim keeps the output registers at
2.434 ns, 0.457 ns before the mean by the ECO stage's figures, inside
sign-off's 0.5 ns where route-6a put them 0.677 ns before it, and the
pixel outputs keep setup. The first round's repair of the ``u_zone``
address path is the other open cause: in both runs its legalization moved
the changed cells of that path far (37.6 um in route-6a, up to 134 um
here), their nets were routed again long, and the second round's repair,
on estimates for its own routes, did not bring the path back. Trial eco-6
below frees the changed cells' neighbours for legalization instead.

Trial eco-6: legalization with the changed cells' neighbours free
------------------------------------------------------------------

The two ECO rounds of ``559b686`` (legalization frees the combinational
cells within 15 um across and three rows of each changed cell; registers,
clock gates and clock cells stay locked) on a fresh copy of route-6a's
``5_3_fillcell.odb``, run as for eco-5 (8 threads, from 02:17). ECO-stage
figures only.

.. list-table::
   :header-rows: 1

   * - Round
     - Legalization
     - After the round (ss)
   * - 1
     - 145 changed cells, 2,489 neighbours free, 94 of them shifted (worst
       30.4 um); ``_082815_`` no longer moves; 17 changed cells over 20 um,
       all repair buffers placed over SRAMs (worst 134 um)
     - setup +0.033 ns, TNS 0 (eco-5: -6.582 ns); hold +0.577 / +0.074 ns
       at ss / ff; 33 slew and 6 capacitance misses
   * - 2
     - 15 changed cells, 417 neighbours free, 4 shifted (worst 2.7 um)
     - setup +0.037 ns, TNS 0 (eco-5: -0.766 ns); hold +0.577 / +0.078 ns;
       13 slew and 2 capacitance misses

The trim kept the branch (round 2: mean 2.892 ns, branch 2.435 to
2.917 ns, pixel output setup +0.033 ns). A probe of round 2's database and
SPEF at ss (the flow's Liberty and SDC) names the misses: 12 slew misses on
nets into and out of ``u_accum.zone_address_q[8]``, whose Q net round 2 had
routed again (0.493 pF against 0.365), one net at 1.52 ns, and
``u_zone.u_macro/dout1[0]`` at 51 fF against 27.6 fF, the detoured net of
route-6a: its extracted wire was already 48.2 fF on the routed database
before the first round (47.8 fF after the second), so detailed routing made
it, and no round's repair mended this SRAM output. Its route is 235 um for
a load 13 um from the pin: up on met4 to the halo, 115 um west on met3,
and back on met3. The pin (x 403.97 um, north edge) lies under a VSS met4
stripe (x 402.85 to 404.45 um) that starts 8 um above it. A probe that
destroyed the net's wire on eco-6's result and routed it again (incremental
global route, then detailed route, 2 threads) gave the same shape, 234 um,
so the cause lies in the space around the pin and not in the order of
routing; which shapes block the short way has not been read. Each round repairs on parasitics from
before its own routes, so the flow now runs a third round (``559b686``).

Weaknesses
----------

- Route-6a's ECO stage ran three times in its folder; the record is the
  third run, at ``eed3b57``, on the databases of ``6281013``.
- Trial eco-5 has no sign-off; its port-skew figure is the trim's own.
- Route-6b was stopped, so the 100 um bound was not judged after routing.
- The ``dout1[0]`` load of ``u_zone`` (51.6 fF against 27.56 fF) was not
  traced.
