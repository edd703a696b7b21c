Release 1.0: the whole build and sign-off from a fresh clone
============================================================

What ran
--------

A fresh clone of ``3950406`` (main) with an empty build folder, run as
``make signoff SIGNOFF_FLAGS=--record`` in an environment that held only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, with ``HOME`` empty.
The flow ran on 8 threads and ``signoff run`` with ``-j 8``. It started at
04:33:52 and ended at 07:15:42, 161 minutes 50 seconds, and ``make`` exited
with 0.

``--record`` writes the run's figures to ``runs/signoff.csv``, which the
record check compares later runs with. The ECO stage's repair, on by default
since ``b807203``, moves setup, slew and capacitance by more than the check's
2%, so the file still held route-2's figures and a release run without the
flag would have failed the record check. A first start at ``8662e18``, without
the flag, was stopped in synthesis for that reason; ``3950406`` adds
``SIGNOFF_FLAGS`` to ``make signoff`` and changes nothing else. The
``runs/signoff.csv`` that this run wrote is committed with this record.

The netlist and the flow are those of route-2 (runs/route-2.rst) up to the
detailed route, and the run rebuilt route-2's layout: setup after the clock
tree's repair +0.023 ns with 1,658 hold buffers, global route without
overflow at 30.16% usage, repair at global route to -0.152 ns with 110
buffers, the routed and extracted layout at -1.373 ns (TNS -59.6 ns) with 170
slew and 6 capacitance misses, as route-2. The ECO stage then repaired it
(runs/eco-1.rst).

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Synthesis (Yosys)
     - 04:35:08
     - 1 min 16 s
   * - Floorplan, macros, taps, grid
     - 04:36:29
     - 1 min 21 s
   * - Placement, scan stitching, resizing, detailed placement
     - 04:49:01
     - 12 min 32 s
   * - Clock tree and its repair
     - 04:51:59
     - 2 min 58 s
   * - Global route, repair, five antenna rounds
     - 05:00:42
     - 8 min 43 s
   * - Detailed route, antenna rounds, fill cells
     - 06:04:46
     - 64 min 4 s
   * - ECO stage (extraction, repair, route, extraction, report)
     - 06:36:15
     - 31 min 29 s
   * - Finish: metal fill, final report, GDS with fill
     - 06:39:35
     - 3 min 20 s
   * - Views (``scripts/views.sh``)
     - 06:44:39
     - 5 min 4 s
   * - ``signoff run`` (26 checks, ``-j 8``)
     - 07:07:49
     - 23 min 10 s
   * - Own checks (``scripts/own_checks.sh``)
     - 07:15:42
     - 7 min 53 s

Verdict
-------

``SIGNOFF OPEN comp_engine (not signed off): 25 passed; open: antenna, slack,
clocks, electrical, goals; not applicable: frozen, levels, faults, record``.

The block is **not signed off**. Every failed item is in ``signoff/pending``;
``--release`` was not run, since it fails on any open item. Not applicable:
frozen (the configuration freezes nothing), levels (no macro is a hardened
block of this project), faults (no ``[[fault]]`` entry), record (written,
not compared, by ``--record``).

.. list-table:: Checks (``build/signoff/comp_engine/report.json``)
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure
     - pass
     - 62,169 cells without buffers and ties (at most 111,000); 65,346 at synthesis
   * - bench
     - pass
     - 7 runs; throughput 150.004 Mpixel/s, latency 6 cycles, aging read to
       write-back 5 cycles; the runs took 49 s of simulation in all
   * - coverage, mutants
     - pass
     - lines 99.53%, branches 99.40%; mutants 29 of 30 and 19 of 20 (control)
   * - gatesim, equiv, rtl, crossings
     - pass
     - 7 runs on the synthesized and the final netlist, 4 start states each;
       equivalence with ``scan_en`` and ``test_mode`` at 0
   * - placement, macros, grid, routing, parasitics, corners
     - pass
     - 0 router violations, 0 opens and shorts; taps within 13.8 um; 70,427
       loaded nets annotated at each corner
   * - drc, lvs
     - pass
     - 236 KLayout rules clean, fill in the GDS; 356,032 instances, 71,465
       nets, 168 ports matched (the SRAMs as black boxes)
   * - power, ir
     - pass
     - 145.7 mW at tt on the workload run; static drop 0.241% on VDD and
       0.239% on VSS
   * - sdc, constrained, exceptions, rebuilt
     - pass
     - the committed LEF and the three Liberty models equal the rebuilt ones
   * - slack
     - open, 40 of 45
     - func ss: setup -0.123 ns on 4 clock-gate enables of ``u_regs`` (TNS
       -0.32 ns), pixel outputs -0.431 ns on 2 (``pix_out_eol``,
       ``pix_out_sof``); shift: output hold -1.742, -1.099 and -0.773 ns at ss,
       tt and ff on 63 pixel outputs; register hold +0.471, +0.232 and
       +0.117 ns at ss, tt and ff
   * - clocks
     - open, 8 of 16
     - pclk port skew 3.310, 1.847 and 1.226 ns at ss, tt and ff against
       0.5 (func); clock slew 879.5 ps at tt on 131 pins against 150 ps;
       ring_clk within 0.054 ns
   * - electrical
     - open, 11 of 19
     - ss: 68 slew (worst 2.801 ns against 1.5 at ``place8737/A``) and 7
       capacitance misses (worst ``wire11469/X`` 152.7 fF against 81.5); tt: 3
       slew and 1 capacitance; ff: none; every switching port has a buffer
   * - antenna
     - open, 0 of 1
     - 2 nets: ``net8262`` on met2 into ``u_aging2.rdata_q[26]`` RESET_B at a
       ratio of 2,859.5 against 400, ``net8285`` on met1 into
       ``u_update.scaled_q[14]`` RESET_B at 582.8
   * - goals
     - open, 3 of 4
     - ``die_area_um2`` 4,921,120 against 3,760,000; throughput, latency and
       aging cycles met

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - In the release run
     - Figure
   * - scan shift
     - pass (222 s)
     - all 8 chains of the final netlist shift
   * - reset simulation
     - pass (11 s)
     - no control output unknown after reset
   * - clock tree
     - open (103 s)
     - pclk mean insertion 4.578, 2.627 and 1.810 ns at ss, tt and ff; pixel
       port registers up to 3.260 ns from the mean at ss against 0.3;
       insertion to the pixel output registers 2.361 ns at ss derated against
       2 ns; worst clock slew 1.357 ns at ss; ring_clk 2.031 ns, skew 0.154 ns
   * - utilization
     - open (2 s)
     - 28.2% at the floorplan against 40% to 50%
   * - stage margins
     - stopped on an error, counted as open
     - see below
   * - layer RC fit
     - stopped on an error, counted as open
     - see below

Two own checks did not run to a figure, and ``scripts/own_checks.sh`` counted
them as open because their keys are in ``signoff/pending``. That was a defect
of the script: a check that can't run must fail.

* The stage-margin check read the ECO stage's SPEF of the routed layout with
  the net names of the database, and 13 pixel-branch clock nets, which the
  extraction session had renamed apart from their buffers
  (``flow/net_names.tcl``), were left unannotated.
* The layer RC fit compared ``6_final.odb`` with the global routes of
  ``5_1_grt.odb``, and the nets that the ECO stage added have no global-route
  estimate (``net11454``).

``e8f9069`` makes ``scripts/own_checks.sh`` fail such a check even when it is
pending (broken-input cases in ``tests/cases/own_checks``, run in CI), names
the nets as the extraction did, and fits on ``5_3_fillcell.odb``, the routed
layout before the ECO stage. Both checks were run again with the scripts of
``e8f9069`` on this run's build folder, unchanged:

* Stage margins (platform layer RC, as the flow uses): worst slack +0.615 ns
  at placement, +0.100 ns after the clock tree, -0.673 ns at global route and
  -1.373 ns extracted, a shift of 0.700 ns against 0.3 ns (fail). With the
  margins of ``flow/stage_margins.tcl`` (3.57, 2.27 and 0.66 ns) no endpoint
  that met its stage's margin fails after extraction; no stage's repair
  applies them in this flow.
* Layer RC fit: ``flow/layer_rc.tcl`` puts 40.8% of 6,326 nets over 100 um
  within 10% of OpenRCX, against 95% (fail); 123 nets with extracted loads
  that the estimate lacks were compared on the others.

Views
-----

``scripts/views.sh`` wrote every view from this run's finish into
``build/views``, each naming ``3950406``. ``views.txt`` gives their SHA-256
sums; the GDS, netlist and SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256 (first 16 digits)
   * - ``comp_engine.gds``
     - ``7e7e3525295ecf6a``
   * - ``comp_engine.lef``
     - ``b7a47e9d1e89106d``
   * - ``comp_engine.v``
     - ``ae118d8debbe1471``
   * - ``comp_engine_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - ``4382ea59bd05fc76``, ``8c207da8696c21bf``, ``dceb1dfe9250a5ce``
   * - SPEF at ss, tt, ff
     - ``6c8b4ab3d32acbbe``, ``0239b400acd6e6fc``, ``937c4c3f1585ca10``
   * - ``comp_engine_func.sdc``, ``comp_engine_shift.sdc``
     - ``d453100d72153187``, ``85a0a4022be144d5``

The committed ``views/`` (LEF and Liberty, written from the same ECO'd layout
at ``d2ed831``) passed the rebuilt check against this run's, 4 of 4.

What is open
------------

Each item is in ``signoff/pending`` with its figure and cause:

* setup: 4 clock-gate enables at -0.123 ns and 2 pixel outputs at -0.431 ns
  at ss; output hold in shift mode on the 63 pixel outputs (-1.742 ns at ss)
* clocks: pclk port skew 3.31 ns at ss against 0.5; 879.5 ps of clock slew at
  tt on the pixel branch
* electrical: 68 slew and 7 capacitance misses at ss
* antenna: 2 reset nets
* die area 4.92 mm2 against 3.76 mm2, utilization 28.2% against 45%
* own checks: clock tree, utilization, stage margins and the layer RC fit

The bench took 49 s of simulation in this run and 42 s in the CI run of
``8662e18`` against its 40 s aim, most of it the two full workload frames;
sign-off's note says that over 40 s slows gatesim and mutants.

Not run here: ``make check-fill`` (metal density with the kit's deck; its last
run was on route-1's layout) and ``signoff run --release``.
