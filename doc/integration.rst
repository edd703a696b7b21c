comp_engine integration guide
=============================

comp_engine is delivered to the chip as a hard block, one flat sky130hd
layout of 1,876.8 x 2,622.08 um with nine SRAMs, two clocks (``pclk`` at
75 MHz and ``ring_clk`` at 25 MHz) and a single supply pair on met5. This
guide tells you how to place it, power it, connect its pins, time it against
its models and test it. The ports, the register ring and the reset behaviour
are specified in the comp_engine interface, and the internal design in the
comp_engine design specification.

The figures below come from release 1.0 (the record *Release 1.0: the whole
build and sign-off from a fresh clone*): the build of commit ``3950406`` from
a fresh clone, its whole sign-off run and the views that ``scripts/views.sh``
wrote from the same finish. Its layout is route 2's (the record *Route 2:
closure flow on the route-1 floorplan*), rebuilt, with the ECO stage's repair
on the extracted layout (the record *ECO 1: the ECO stage's repair on the
route-2 layout*). That layout is **not signed off**. Its sign-off verdict is
OPEN, and the items still open are listed at the end of this guide. Each
table names its source; a figure marked route 2 is from that run and holds
for the release too, since the ECO stage moved only 78 cells and left the
outline, pins and grid as they were.

Since the record *Route 11: the ring crossing mend with gate buffers*, the
Liberty models under ``views/`` are those of run route-11 (commit
``5fe994c``, the RTL with the ring crossing's resets changed), whose layout
has the same outline, pins and grid as the release's (the abstract LEF is
unchanged); release 1.0's models stay in the tag ``release-1.0``. This guide
has not been rewritten since the release: its timing figures are the
release's. Route-11's pclk tree is the flow's own, with a mean insertion
delay of about 2.80 ns at ss against 4.36 ns in route-4, and its pixel
output registers are clocked up to 0.44 ns before that mean, so the models'
clock-to-output and setup arcs differ from the release's.

Views
-----

``make views`` runs ``scripts/views.sh``, which writes every view from one
finish of the flow into ``build/views``. Each view names the commit it was
built at, in its first line or, for the Liberty files, also in the library's
``comment`` attribute. ``views.txt`` lists the views with their SHA-256 sums,
and the GDS carries its commit only there, because it is copied byte for
byte.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``comp_engine.gds``
     - The layout with its metal fill, the same stream that sign-off reads
   * - ``comp_engine.lef``
     - Abstract with the outline, the pins, the met5 supply straps and the
       obstructions
   * - ``comp_engine_ss_100C_1v60.lib``, ``comp_engine_tt_025C_1v80.lib``,
       ``comp_engine_ff_n40C_1v95.lib``
     - Timing models in func mode, from the routed and extracted layout, with
       the clocks' insertion delays
   * - ``comp_engine.v``
     - Gate-level netlist
   * - ``comp_engine_ss_100C_1v60.spef``, ``comp_engine_tt_025C_1v80.spef``,
       ``comp_engine_ff_n40C_1v95.spef``
     - Parasitics at each corner (max, nominal and min RC), as sign-off
       extracts them
   * - ``comp_engine_func.sdc``, ``comp_engine_shift.sdc``
     - Plain constraints of each mode, with numbers and the reason for every
       exception, needing no other file
   * - ``views.txt``
     - Commit and checksums of the set

The abstract and the three models are also committed under ``views/``, in a
form without the commit. Every whole sign-off run rebuilds them and compares
the two, so a committed view that no longer matches the layout fails the
run. The abstract is checked by ``scripts/views_lef.py check`` each time it
is written, and ``tests/cases/views_lef/run.sh`` shows that check failing on
a copy with a pin removed.

Each model is written in an openroad session that holds its corner alone,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The models are written
without the constraints' ``set_driving_cell``. With it, each arc from a port
would include the ``buf_2`` driver (0.12 ns more clock insertion at ss,
measured on route 1), which your own drivers then add again.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (route 2 and release 1.0)
   * - Block outline
     - 1,876.8 x 2,622.08 um, origin at the lower left corner
   * - Core inside the outline
     - 1,856.56 x 2,600.32 um, from (10.12, 10.88)
   * - Orientation
     - R0 (north) only, and the LEF declares no symmetry
   * - Pixel, ``pclk`` and ``pix_rst_n`` pins
     - West edge, met3
   * - Ring, scan, test and ``ring_clk`` pins
     - South edge, met2, within 250 um of the south-west corner

Place the block unrotated, with its west edge toward the timing controller.
Its met5 straps then run east to west, in met5's preferred direction. The
views were written and checked in this orientation only.

Pins
----

The table is generated from the route 2 abstract, which the release 1.0
abstract equals (the views' rebuilt check), by ``scripts/views_lef.py
table``. Positions are the pins' centres along their
edge, from the block's origin. Each pixel lane's ten input bits stand next to
its ten output bits, so the input and output buses interleave along the west
edge. The exact shapes are in the LEF.

.. Generated by scripts/views_lef.py table from the route 2 abstract; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Direction
     - Count
     - Centres along the edge (um)
   * - ``pix_in_data[59:0]``
     - west
     - met3
     - input
     - 60
     - 1064.54 to 1428.34
   * - ``pix_out_data[59:0]``
     - west
     - met3
     - output
     - 60
     - 1095.82 to 1458.94
   * - ``pix_in_valid``
     - west
     - met3
     - input
     - 1
     - 1250.86
   * - ``pix_in_sof``
     - west
     - met3
     - input
     - 1
     - 1254.26
   * - ``pix_in_eol``
     - west
     - met3
     - input
     - 1
     - 1257.66
   * - ``pclk``
     - west
     - met3
     - input
     - 1
     - 1260.38
   * - ``pix_rst_n``
     - west
     - met3
     - input
     - 1
     - 1263.78
   * - ``pix_out_valid``
     - west
     - met3
     - output
     - 1
     - 1266.50
   * - ``pix_out_sof``
     - west
     - met3
     - output
     - 1
     - 1269.90
   * - ``pix_out_eol``
     - west
     - met3
     - output
     - 1
     - 1272.62
   * - ``ring_in_valid``
     - south
     - met2
     - input
     - 1
     - 23.23
   * - ``ring_in_data[7:0]``
     - south
     - met2
     - input
     - 8
     - 29.21 to 71.53
   * - ``ring_clk``
     - south
     - met2
     - input
     - 1
     - 77.51
   * - ``ring_rst_n``
     - south
     - met2
     - input
     - 1
     - 83.95
   * - ``ring_out_valid``
     - south
     - met2
     - output
     - 1
     - 89.93
   * - ``ring_out_data[7:0]``
     - south
     - met2
     - output
     - 8
     - 95.91 to 138.23
   * - ``scan_en``
     - south
     - met2
     - input
     - 1
     - 144.21
   * - ``test_mode``
     - south
     - met2
     - input
     - 1
     - 150.19
   * - ``scan_in[7:0]``
     - south
     - met2
     - input
     - 8
     - 156.63 to 198.95
   * - ``scan_out[7:0]``
     - south
     - met2
     - output
     - 8
     - 204.93 to 247.25

Every port is constrained with a ``sky130_fd_sc_hd__buf_2`` driver and a
20 fF load. Drive the inputs with a cell of at least that strength, and keep
the load on each output within 20 fF, or time the difference at the top.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. Its
pins are the power grid's met5 straps, 3.2 um wide, running east to west
across the whole block. Each net repeats every 180 um, and the two nets are
90 um apart. The LEF also lists shorter met5 pieces of both nets near the
SRAMs (60 shapes for ``VDD`` and 50 for ``VSS`` in all), which belong to the
same nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Full-width straps
     - Centre of the lowest strap (um from the block's origin)
     - Pitch (um)
   * - ``VDD``
     - 14
     - 145.88
     - 180
   * - ``VSS``
     - 15
     - 55.88
     - 180

The figures are those of the route 2 abstract, which the release 1.0
abstract equals, and ``scripts/views_lef.py grid`` prints them from any abstract. To join the chip's grid, run the chip's
met5 straps of each net on the block's tracks. Place the block so that its
origin, plus 55.88 um for ``VSS`` or 145.88 um for ``VDD``, lands on a track
of the chip's strap of that net, and keep the chip's pitch at 180 um (or a
multiple of it) over the block. The straps reach the west and east edges, so
you can also end the chip's straps there.

Keep-outs and routing over the block
------------------------------------

The abstract obstructs li1 and met1 to met4 over the whole outline, since the
SRAMs obstruct met1 to met4 and the block's own wiring and fill use them
everywhere else. On met5 it obstructs everything except the strap tracks,
because the block's met5 fill lies between the straps. So no chip signal may
cross the block on any layer, and the only chip shapes allowed over it are
met5 straps of ``VDD`` and ``VSS`` on the block's own tracks. Route signals
around the block and reach its pins from outside the outline.

Clocks
------

Both clocks enter on their own pin and are buffered just inside it by a
``clkbuf_16`` before the tree. The ``pclk`` pin also feeds, beside that
buffer, a short branch of its own (``flow/pixel_clock.tcl``), which clocks the
126 pixel port registers through one ``clkbuf_16`` and 10 leaf cells. The
clocks are asynchronous to each other, and the block synchronizes every
crossing itself.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Mean arrival at the registers (ns)
     - Clock tree path in the model, min to max (ns)
     - Port registers, most from the mean (ns)
   * - ``pclk``
     - 13.333 ns
     - ss_100C_1v60
     - 4.68
     - 0.86 to 4.82
     - 3.31
   * - ``pclk``
     - 13.333 ns
     - tt_025C_1v80
     - 2.61
     - 0.49 to 2.76
     - 1.85
   * - ``pclk``
     - 13.333 ns
     - ff_n40C_1v95
     - 1.72
     - 0.33 to 1.86
     - 1.23
   * - ``ring_clk``
     - 40 ns
     - ss_100C_1v60
     - 2.10
     - 1.87 to 2.09
     - 0.05
   * - ``ring_clk``
     - 40 ns
     - tt_025C_1v80
     - 1.19
     - 1.07 to 1.17
     - 0.04
   * - ``ring_clk``
     - 40 ns
     - ff_n40C_1v95
     - 0.79
     - 0.73 to 0.79
     - 0.03

The mean arrival and the port registers' spread come from release 1.0's whole
sign-off run. The clock tree paths are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the release 1.0 models, which
``scripts/views_figures.py`` prints from any set of models.
Balance the chip's tree against these arcs, as your timer reads them from
the models.

In release 1.0 the insertion delay to the pixel output registers is 1.64 ns
at ss, or 2.36 ns with the derates (the project's own clock-tree check),
against the specification's 2 ns. The pixel branch keeps that delay short, but
it places the pixel port registers 2.3 to 3.3 ns before the ``pclk`` mean of
4.58 ns at ss in the same check, where the specification allows 0.3 ns. Sign-off's
port-skew check (at most 0.5 ns from its own mean of 4.68 ns) therefore reads
3.31 ns at ss and fails. Both items are still open.

Port budgets
------------

The plain SDC of each mode gives every budget as a number. A budget that
carries a ``-reference_pin`` counts from the clock's arrival at the register
named there, which lies nearest the mean arrival at every corner. A budget
without one counts from the clock's edge at its pin. Clocks are propagated.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
     - Counted from
   * - ``pix_in_*``, ``pix_out_*``
     - func
     - ``pclk``
     - 0 and 8.667 (65%)
     - 0 and 8.667 (65%)
     - the ``pclk`` pin
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``
     - 0 and 18
     - 0 and 18
     - the mean arrival
   * - ``scan_in``, ``scan_out``
     - func
     - ``pclk`` for chains 0 to 6, ``ring_clk`` for chain 7
     - 0 and 50% of the period
     - 0 and 50% of the period
     - the mean arrival
   * - ``scan_en``, ``test_mode``
     - both
     - none
     - not timed (see Test mode)
     -
     -
   * - every data and scan port
     - shift
     - both clocks at 40 ns
     - 0 and 20
     - 0 and 20
     - the mean arrival
   * - ``pix_rst_n``, ``ring_rst_n``
     - both
     - none
     - at most 13.333 ns of data delay, without clock latency, and no hold
       check
     -
     - the port

In func mode the pixel ports are timed from the ``pclk`` pin, as the timing
controller times them. The insertion delay to the output registers therefore
comes out of the output budget, and the block must drive its outputs within
13.333 - 8.667 - 0.4 = 4.27 ns of the ``pclk`` edge at its pin. The pixel
inputs leave the same 4.27 ns before the capturing edge. The release 1.0
models show what that layout does against these budgets (at 20 fF, from
``scripts/views_figures.py``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Pixel outputs valid after the ``pclk`` edge (ns)
     - Pixel inputs setup, hold at the ``pclk`` pin (ns)
   * - ss_100C_1v60
     - 2.57 to 3.83
     - 1.46 to 3.96, -3.69 to -1.39
   * - tt_025C_1v80
     - 1.35 to 2.02
     - 0.65 to 1.78, -1.70 to -0.62
   * - ff_n40C_1v95
     - 0.86 to 1.27
     - 0.46 to 1.16, -1.14 to -0.44

A negative hold means that the data may change that long before the edge
that captures it. So the pixel inputs need no hold time after the ``pclk``
edge at any corner, and at ss they need their data at most 3.96 ns before it,
within the 4.27 ns. The models put every pixel output within 3.83 ns of the
edge at ss. Sign-off, which times the layout itself with the ``buf_2`` driver
on ``pclk`` that the models leave out, finds 2 of the 63 pixel outputs late at
ss (``pix_out_eol`` and ``pix_out_sof``), by up to 0.43 ns
or about 4.7 ns after the edge. The difference between the two figures has not
been traced, so budget the top against sign-off's.

In shift mode the pixel ports count from the mean arrival like every other
port. Because their registers are clocked about 3.3 ns before that mean at
ss, release 1.0's sign-off run finds every one of the 63 pixel outputs short of
its output hold in shift mode, by up to 1.74 ns at ss, 1.10 ns at tt and
0.77 ns at ff. This is open.

Resets
------

Each reset is active low, asserted asynchronously at its port and released
through a two-flop synchronizer in its own domain. Keep both clocks running
while either reset is low. The resets need no order, because the ring side
launches nothing until the pixel side reports that it is out of reset. A ring
access that a pixel-domain reset interrupts is answered FAILED, and one that a
ring reset interrupts gets no response, so its write may or may not have taken
effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``pix_rst_n``
     - 12 ``pclk`` cycles, with ``ring_clk`` running
     - The pixel pipeline, sequencer, registers, tables, IR model, aging
       update and both sides of the ring crossing. The aging map, band sums,
       zone loads and IR gain memories keep their contents.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``pclk`` running
     - The ring forwarding pipeline, packet state and both sides of the ring
       crossing

The minimum lengths come from the comp_engine interface, section Resets.

Test mode
---------

With ``test_mode`` high the reset ports drive the flip-flop resets directly,
without the synchronizers. Hold ``test_mode`` low in functional operation.
Sign-off holds ``scan_en`` and ``test_mode`` by case analysis (low in func
mode, high in shift mode), so their transitions are not timed, and the flow
only bounds their paths to 13.333 ns, which sign-off does not check.
``scan_en`` must settle at least one tester cycle (40 ns) before each capture
pulse and stay settled for 40 ns after it, and ``test_mode`` must settle
40 ns before the first shift or capture and be held through the test.

Scan
----

Every flip-flop is a scan flop in one of eight chains. No chain crosses a
clock domain, so there is no lockup latch. ``scan_en`` selects the scan input
of every flop and also enables every clock gate, and ``test_mode`` lets the
reset ports reach the flops directly. Both must be low in functional
operation and high while you shift, with both clocks at 40 ns (25 MHz).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``pclk``
     - 986 each
   * - 6
     - ``pclk``
     - 984
   * - 7
     - ``ring_clk``
     - 245

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 7,145 flops in all.
The lengths are those of the release 1.0 netlist, read and shifted through
every chain by the project's scan shift check (``scripts/scan_shift.sh``) in
the release run. Every scan output has a port buffer, and the scan outputs at
ss are valid up to 8.76 ns after their clock edge in the release 1.0 model.

Power and IR drop
-----------------

Route 2's whole sign-off run puts the block at 145.7 mW at tt_025C_1v80, on the
testbench's workload in func mode, and release 1.0's gives the same total and
the same drop (0.24% on each rail). Static IR drop was analysed with ideal
supplies on all of the block's met5 pin shapes.

.. list-table::
   :header-rows: 1

   * - Figure (route 2 sign-off)
     - Value
   * - Total power
     - 145.7 mW
   * - SRAMs
     - 106.9 mW
   * - Clock network
     - 23.0 mW
   * - Flip-flops
     - 10.7 mW
   * - Logic
     - 5.1 mW
   * - Leakage (included above)
     - 0.14 mW
   * - Static drop, ``VDD``
     - 0.24% (4.33 mV), worst at ``u_zone``
   * - Static drop, ``VSS``
     - 0.24% (4.31 mV), worst at ``u_aging3``

The specification's budget for static drop is 3% of the supply per rail.
The block takes 0.24% of it, or 8%, between its met5 pins and its worst cell.
If the 3% is the chip's whole budget from its supply pads, 2.76% remain for
the chip's grid up to the block's straps. Because the supplies were ideal at
every strap, that share holds only if the chip feeds every strap of both
nets.

Figures that rest on the SRAMs' typical views
---------------------------------------------

The kit gives the SRAMs only a typical view (TT, 1.8 V, 25 C). Every corner
reads that view for the nine macros, with 10% derates in place of the cells'
5%. The following figures therefore rest on it:

* all timing through an SRAM at ss and ff, although the worst setup path of
  release 1.0 (a clock-gate enable, -0.123 ns at ss) passes through none
* the power of the SRAMs (106.9 mW of the 145.7 mW), which counts only what
  their typical Liberty views and the specification's figure state
* the static IR drop, for which the analysis used the specification's
  8 mW for each SRAM

Open items
----------

Release 1.0 is not signed off. The items that matter at integration are these:

* setup at ss misses by 0.123 ns on 4 endpoints (TNS -0.32 ns), the enables
  of ``u_regs`` clock gates, driven from ``u_ring.addr_q``
* ``pix_out_eol`` and ``pix_out_sof`` miss their func budget at ss by up to
  0.431 ns
* the pixel port registers sit 3.31 ns from the ``pclk`` mean at ss, against
  0.5 ns, and the insertion delay to the pixel output registers is 2.36 ns
  derated, against 2 ns
* all 63 pixel outputs miss their output hold in shift mode, by up to 1.742 ns
  at ss
* the clock slew reaches 879.5 ps at tt on 131 pins of the pixel branch,
  against 150 ps, and 68 slew and 7 capacitance limits are exceeded at ss (3
  and 1 at tt)
* 2 reset nets still break an antenna rule

Register-to-register hold is met at ss, tt and ff in both modes. The GDS
carries the metal fill, and drc and lvs pass. The record *Release 1.0: the
whole build and sign-off from a fresh clone*, section What is open, and the
record *Route 2: closure flow on the route-1 floorplan*, sections What the
misses come from and Next fixes, explain these items.
