ECO 1: the ECO stage's repair on the route-2 layout
===================================================

The ECO stage (``flow/eco.tcl``) with its repair on, on the routed database
that the flow of runs/route-2.rst writes (``5_3_fillcell.odb``). The stage
was developed on a copy of route-2's database (the repair turned on by default
in ``b807203``). The figures below are those of the release run
(runs/release-1.0.rst), which rebuilt the same routed database from a fresh
clone at ``3950406`` and ran the stage on 8 threads in 31 minutes; a run of
the stage on the copy of route-2's database gave the same figures.

Why the repair was off
----------------------

On route-1 the first repair that routed clean (after the DRT-1010 fix,
``tests/cases/eco_drt``) took setup at ss from -0.99 to -8.97 ns. The
repaired database was read again in a fresh session, and the -8.96 ns stood.
Two causes were found in it:

* Setup repair had upsized registers. A resized sdfrtp moves its RESET_B and
  SCD pins, so the reset nets (30 pins over 1.2 mm) were routed again with
  detours: one went from 0.69 to 1.17 pF and gave 4.5 ns to a single pin.
* A ``clkbuf_1`` that repair put on a long read-data wire drove 0.71 pF once
  routed, 8.4 ns.

What the stage does now
-----------------------

* The sequential cells (flops, latches, clock gates) are barred from resizing
  by ``set_dont_use``, which still lets repair buffer their nets;
  ``set_dont_touch`` on them also stopped the buffering (RSZ-3006).
* Each SRAM input that still breaks an antenna rule gets a ``buf_4`` 8 um
  outside the macro edge that carries the pin, so the long route ends at the
  buffer and the pin has a short net of its own.
* Every unchanged cell is LOCKED while the new and resized cells are
  legalized, and PLACED again after; the stage lists every changed cell that
  legalization moved over 20 um.
* Antenna repair runs for up to three rounds after the incremental detailed
  route.
* The result is extracted again and reported from a fresh session
  (``flow/eco_check.tcl``), from the written database and its SPEF alone.

Two other changes were tried on a copy and taken out: barring the weak
buffers (``clkbuf_1``, ``buf_1``) from repair changed nothing, and letting
the cells around a changed one move made setup worse.

Figures
-------

From the stage's log in the release run (``5_4_eco``), timing with the
stage's own extraction (OpenRCX, the kit's calibre rules, sign-off's via
resistances) at ss_100C_1v60 (slow) and ff_n40C_1v95 (fast):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (route-2's layout)
     - After the ECO stage
   * - Setup, slow (ns)
     - -1.373, TNS -59.6
     - -0.431, TNS -1.08
   * - Setup, fast (ns)
     - +2.692
     - +2.701
   * - Hold, slow and fast (ns)
     - +0.467, +0.109
     - +0.471, +0.117
   * - Slew and capacitance misses
     - 170 and 6
     - 68 and 8
   * - Nets over an antenna ratio
     - 3, into SRAM address pins
     - 2, reset nets into ``u_aging2.rdata_q[26]`` and
       ``u_update.scaled_q[14]`` RESET_B pins
   * - Router violations
     - 0
     - 0

The repair: 3 SRAM antenna buffers; ``repair_design`` resized 35 cells and
inserted 26 buffers on 46 nets (68 slew, 19 capacitance and 1 fanout misses
found before it); ``repair_timing`` found 151 endpoints under its 0.05 ns
margin and resized 21 cells up, and could not buffer the three pixel outputs
(RSZ-0075 on ``u_apply.eol_q[5]``, ``sof_q[5]`` and ``valid_q[5]``); hold
needed nothing. Legalization placed 78 changed cells, 4 of them over 20 um
from where repair put them (worst the wire buffer ``wire11469``, 108.9 um).
The stage unrouted 174 changed nets and 110 nets with a pin across a router
tile edge, routed the 313 open nets to no violation, and its three antenna
rounds inserted 12, 2 and 4 diodes and left 2 nets.

What is left, and why
---------------------

* Setup: the three pixel outputs ``pix_out_eol``, ``pix_out_sof`` and
  ``pix_out_valid``. Their output registers stand 1.26 mm (eol, sof) and
  0.24 mm (valid) from their west-edge ports, and the port buffers of eol and
  sof 1.1 mm (placement on 3_place.odb of the release run): each register
  also drives the current estimator's select flag and a scan input in the
  middle of the die, and placement follows those. Repair can't move a
  register, so the output budget is spent in wire.
* Slew and capacitance: repair sizes a new net by its estimated load, not by
  its route, and legalization can move a new buffer far from where repair put
  it (``wire11469``, a ``clkbuf_1``, 108.9 um to the edge of ``u_band_hi``,
  then 750 um of wire and 2.8 ns of slew).
* Antenna: the two nets are reset nets that the stage routed again because a
  pin of theirs crosses a router tile edge; diodes did not clear them in
  three rounds.
