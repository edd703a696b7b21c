ECO 2: far port registers moved by the ECO stage (set aside)
==============================================================

A trial of the ECO stage on a side branch, not merged: the stage's script of
``3950406`` with three changes, run in two rounds (the second on the first's
result) on two routed layouts.

* Each output port that misses setup by the stage's margin has its launching
  register and its port buffer moved beside the port when they stand more
  than 150 um from it, before the repair.
* Every input pin that breaks an antenna rule gets a buffer beside it, not
  only SRAM pins.
* Tie cells are left free during legalization: on margins-1's layout a
  locked ``conb_1`` lost its padding to a new cell beside it (DPL-0011 on
  ``u_aging3.u_macro_20``, placement check failed), and the change cleared
  it.

Cause it was meant to fix
-------------------------

In the release run's placement (``3_place.odb``) the output registers of
``pix_out_eol`` and ``pix_out_sof`` stand 1,264 and 1,257 um from their
west-edge ports, and their port buffers 1,070 and 1,120 um; that of
``pix_out_valid`` 242 um. Each of these registers also drives the current
estimator's select flag (``u_current.select_eol_q``, ``select_sof_q``) and the
scan input of a sequencer register in the middle of the die, and placement
follows those loads.

Results
-------

Timing from the stage's own extraction at ss after the first round (4 or 5
threads):

.. list-table::
   :header-rows: 1

   * - Layout
     - Before
     - After round 1, this trial
     - After the stage of ``3950406``
   * - release-1.0's routed layout
     - -1.373 ns, 170 slew, 6 capacitance
     - -2.117 ns (TNS -14.5), 292 slew, 16 capacitance
     - -0.431 ns, 68 slew, 8 capacitance (runs/eco-1.rst)
   * - margins-1's routed layout
     - -0.480 ns, 351 slew, 14 capacitance
     - -2.326 ns (TNS -18.2), 350 slew, 25 capacitance
     - see runs/margins-1.rst

The moves made the pixel outputs worse (``pix_out_sof`` -2.33 ns): the moved
register still drove its internal loads 1 mm away, so its Q net carried
0.378 pF at a 2.7 ns slew and 3.05 ns of clock-to-output; its clock pin, left
on its old leaf, saw 1.51 ns of slew. The repair did not see either, because
it runs on the parasitics extracted before the move, and the moved cells'
nets keep their old values until the next extraction. Other paths also lost
time in the reroute (``u_accum.zone_data_q[28]`` -1.85 ns).

The second round stopped on both layouts before its repair: the pin names of
the antenna report carry escaped brackets (``u_apply.sof_q\[4\]$_DFF_PN0_/D``),
which the buffer insertion compared with unescaped names, so the generalized
antenna buffering was never exercised.

Conclusion
----------

Set aside. A port register has to be placed beside its port at placement,
with its internal loads fed from a copy or a buffer left where they are and
the pixel branch built over it, not moved on a routed layout. The tie-cell
change alone was merged (``1205a6f``): the stage of ``3950406`` stopped on the
same padding failure on margins-1's layout (runs/margins-1.rst).
