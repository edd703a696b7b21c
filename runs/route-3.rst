Route 3: far port registers at their ports, stage margins, ECO estimates
=========================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``2e35ecc`` in a worktree of its
own with an empty build folder, on 8 threads (``NUM_CORES=8``, ``JOBS=8``),
beside run route-3b on 6 threads. Against the release run (``3950406``,
runs/release-1.0.rst) the flow changes in four ways:

* ``flow/port_registers.tcl`` moves the four pixel port registers that
  global placement left over 500 um from their ports (``pix_in_eol``,
  ``pix_in_sof``, ``pix_out_eol``, ``pix_out_sof``; 898 to 1,260 um) to
  their ports' rows, and the two output buffers beside the ports;
* ``STAGE_MARGINS=1`` is the default: the layer RC fit in every estimate
  from the clock tree on, and setup repair to 2.27 ns after the tree and
  0.90 ns at global route (0.66 in run margins-1, which three clock-gate
  enables escaped);
* the ECO stage estimates every net before it reads the extracted SPEF, so
  that its repair times the nets it makes (runs/eco-3.rst);
* ``PCLK_TREE=own`` exists and is off; this run uses the tree builder.

A first start at ``cd27e10`` moved all 126 pixel port paths to their port
rows and stopped in global routing (GRT-0232, congestion too high) after the
second round of antenna diodes: the congestion report put every overflowing
tile at 34 to 55 um from the west edge between y = 1,090 and 1,270 um, the
strip by the pixel ports. ``2e35ecc`` moves only the far paths. The run
started at 10:38:05 and ended at 13:29:25, 171 minutes; ``make`` exited
with 2, as sign-off and the own checks did not pass. Synthesis and the
floorplan came from the first start, whose inputs to those stages are the
same (their stage keys did not change).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global placement, with the port moves and scan stitching
     - 8 min 18 s
     - 4 of 126 pixel port paths moved; 8 chains
   * - Placement repair and detailed placement
     - 4 min 27 s
     -
   * - Clock tree and its repair
     - 4 min 25 s
     - pixel branch at 1.763 ns (latest, ss, estimate) against a pclk mean of
       4.02 ns; setup repaired to +0.830 ns (64 endpoints below the 2.27 ns
       margin, all pixel outputs and other port paths), 408 cells resized and
       104 buffers; 880 hold buffers, -0.125 ns left
   * - Global route and its repair
     - 10 min 57 s
     - no overflow, 30.04% usage; setup +0.663 ns (``pix_out_data[17]``; 15
       endpoints below the 0.90 ns margin); 165 hold buffers, +0.151 ns;
       five antenna rounds, 6 nets left
   * - Detailed route
     - 66 min 41 s
     - 0 violations; 4 antenna nets
   * - ECO stage
     - 36 min
     - see below
   * - Finish, GDS with fill, views
     - 9 min
     -
   * - ``signoff run`` and own checks
     - 31 min
     - see below

Routed and extracted, before the ECO stage
------------------------------------------

From the ECO stage's log (OpenRCX with the kit's calibre rules and
sign-off's via resistances; ss_100C_1v60 slow, ff_n40C_1v95 fast):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - margins-1
     - route-3
   * - Setup, slow (ns)
     - -1.373 (TNS -59.6)
     - -0.480 (TNS -0.80)
     - +0.075 (TNS 0)
   * - Hold, slow and fast (ns)
     - +0.467, +0.109
     - +0.401, +0.002
     - +0.430, +0.093
   * - Slew and capacitance misses, slow
     - 170 and 6
     - 351 and 14
     - 319 and 23
   * - Antenna nets after the detailed route
     - 3
     - 3
     - 4

The routed layout meets setup at ss in func mode before the ECO stage: the
far pixel outputs, which led margins-1 at -0.480 ns, and the clock-gate
enables, which the 0.90 ns global-route margin now covers, both pass.

ECO stage
---------

The stage resized 68 cells and put 51 buffers on 95 nets for slew and
capacitance, buffered 3 SRAM pins for antennas, had no setup to repair
(+0.075 ns against its 0.05 ns margin) and no hold, routed its changes to 0
violations and ran three antenna rounds (22, 3 and 1 diodes), which left 1
net. Its own extraction afterwards:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, slow (ns)
     - +0.075 (TNS 0)
     - -0.939 (TNS -0.94, 1 endpoint)
   * - Hold, slow and fast (ns)
     - +0.430, +0.093
     - +0.431, +0.101
   * - Slew and capacitance misses, slow
     - 319 and 23
     - 23 and 3

The one failing endpoint is ``u_regs.curve_read_q[2]``, from
``u_ring.addr_q[1]``: the slew repair changed ``_076432_`` from
``a31oi_1`` to ``a31oi_2`` (moved 7 um by legalization), and the stage routed
its output net ``_020803_`` again, 150 um to ``_076433_``, with a detour: the
net's extracted capacitance went from 0.042 to 0.133 pF, its slew to 2.7 ns,
and the path lost about 1 ns. Run margins-1 lost its setup on the same net
(0.199 pF there). The stage repairs on the parasitics it had before its own
changes were routed, so a detour of a re-routed net is seen only by its
final extraction. ``5ba4a7f``, after this run, adds a second round that
repairs on that extraction; it was tried on this run's layout
(runs/eco-4.rst).

Sign-off
--------

``signoff run`` at the end of the run (``-j 8``, ``--record``, 23 min):
**SIGNOFF FAIL**, 23 checks pass; failed: rebuilt; open: antenna, slack,
clocks, electrical, goals (die area); not applicable: lock, frozen, levels,
faults, record.

* ``rebuilt`` compares the committed views with the run's: ``views/`` held
  the release's Liberty models, 1,079 to 1,082 entries of each differ. The
  commit that records this run puts the run's views there.
* ``lock`` did not apply, since the worktree did not stand beside the
  locked limits; ``signoff/comp_engine.limits.toml`` is unchanged since the
  release run, where the check passed.
* Setup, func: -0.939 ns at ss on one endpoint (the ECO stage's re-route,
  above), +2.290 ns at tt, +2.994 ns at ff. Shift: +4.142 ns at ss.
* Hold, func: +0.431, +0.186, +0.101 ns at ss, tt and ff. Output hold in
  shift mode: -1.605, -0.978, -0.680 ns on the 63 pixel outputs, which
  sign-off times from the mean arrival in that mode.
* Electrical: 23 slew and 3 capacitance misses at ss, 3 and 1 at tt, none
  at ff; the worst is ``_076432_/Y`` (2.718 ns, 136.3 fF). ``scan_in[0]``
  has no port buffer: stitching connected the scan input, which
  ``buffer_ports`` leaves unbuffered because it drives nothing before
  stitching, straight to its chain; in the release run a placement repair
  buffer stood there by chance. ``213bf40`` gives every unbuffered scan
  input a buffer at stitching; it has not been through a layout.
* Clocks: pclk port skew 2.870, 1.592 and 1.045 ns at ss, tt and ff against
  0.5 (the pixel port registers from 1.58 ns at ss, the mean 4.446 ns);
  clock-pin slew 868 ps at tt on 86 pins, under
  ``clknet_5_31__leaf_pclk_regs``, whose ``clkbuf_16`` drives 10 loads over
  0.76 by 0.79 mm, the ``u_aging3`` read registers among them. The pixel
  branch, compact now, is no longer among them.
* Antenna: 1 net, ``net7679`` on met1 into ``u_aging1.rdata_q[28]``
  RESET_B, ratio 687.7 against 400.
* drc, lvs, routing, equivalence, crossings, IR drop (0.24%, 4.3 mV), power
  (145.4 mW), bench (48 s of RTL simulation), coverage, mutants and the
  rest pass.

Own checks
----------

``scripts/own_checks.sh`` at the end of the run: scan shift PASS (8
chains), reset simulation PASS, clock tree, utilization and stage margins
open, RC fit counted as failed.

* Clock tree (``scripts/clock_tree.tcl``, 6_final with its SPEF): pclk mean
  4.359, 2.510 and 1.732 ns at ss, tt and ff; the pixel port registers 2.41
  to 2.82 ns before the mean at ss; insertion to the pixel output registers
  2.042 ns derated at ss against 2 ns (release 2.361); worst clock-pin slew
  0.960 ns at ss.
* Utilization 28.2% at the floorplan, as before.
* Stage margins: worst slack +0.377 ns at global route and +0.075 ns
  extracted before the ECO stage, a shift of 0.302 ns against 0.3 (release
  0.700, margins-1 0.443); no endpoint fails after extraction.
* RC fit: 39.2% of 6,297 nets within 10% (median error 13.1%) against 95%.
  The script printed ``rc_fit: layer_rc.tcl: FAIL``, which the harness of
  ``2e35ecc`` did not read as a miss line, so it counted the check as
  failed rather than open; ``944bf28`` corrects the harness
  (``tests/cases/own_checks``, a case seen failing on the old one).

The run's ``runs/signoff.csv`` is committed with this record, and
``runs/comp_engine_routed.png`` is drawn from its GDS.
