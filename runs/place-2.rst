Placement 2: the IR model multiplier
====================================

Placement of commit ``b31930c`` (65,501 cells at synthesis), with the same
flow and conditions as place-1.

From the flow's report and the project's own OpenSTA run::

    detailed place report_tns   tns max -92.69
    detailed place report_wns   wns max -1.91
    Startpoint: u_ir.product_op_q[1]$_DFF_PN0_
    Endpoint: u_ir.gain_data_q[29]$_DFFE_PN0P_
                                 -1.91   slack (VIOLATED)

    own run    worst  count  endpoints
               -2.83     30  u_ir.gain_data_q
               -2.42     24  u_ir.bus_drop_q
               -2.38     24  u_ir.drop_q
               -0.34     18  u_regs.gamma_read_q
               -0.23     11  u_current.u_lane1.current_q

The own run gives about 0.9 ns more delay than the flow's report on the same
path (15.07 against 14.14 ns of arrival), mostly in a weak gate that drives a
long wire, so both figures are kept and the worse one is judged.

Worst path of each pixel pipeline stage (``scripts/stage_paths.tcl``, DR-6):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ns)
     - From
   * - 1 horizontal interpolation
     - 0.341
     - ``u_fetch.frac_q``
   * - 2 tile times IR gain
     - 2.953
     - ``u_apply.ir_gain_q``
   * - 3 total gain
     - 2.987
     - ``gain_hi_q``
   * - 4 code times gain
     - 3.355
     - ``total_gain_q``
   * - 5 round, clamp, bypass
     - 3.647
     - ``code_hi_q``

Cause
-----

The ring read path now meets. The IR model drives its shared multiplier and
the saturating addition, or the color-gain clamp, in one cycle; placed far
from its operands the multiplier takes about 8 ns, and the path arrives at
14.1 to 15.1 ns. The current lookup still does the segment multiplexer,
multiply, add and saturation in one cycle.

Fix
---

The IR model's product is registered before the addition and the clamps,
and the current lookup is split over two stages (place-3). Neither is seen at
the ports: the IR model keeps a fixed run time well inside the blanking, and
the current estimator runs after the output register.

The read-register distance rule (DR-7) failed on this database: the SRAM read
registers stood 359 to 499 um from their ``dout1`` pins, because the hook that
moves wrapper registers into the bands traced the SRAM outputs only through
single-input cells and missed the load-enable multiplexer. Both the hook and
the check now trace through it.
