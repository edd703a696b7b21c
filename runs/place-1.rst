Placement 1: the ring read path
===============================

First placement of the whole design, from commit ``1c35d70`` (``GAMMA_SEGMENTS``
8, synthesized by the flow to 64,519 cells), through the designed floorplan,
the scan-flop swap, timing-driven global placement, repair and detailed
placement on 8 threads. Timing is at ss_100C_1v60 with scan flops, clock
gates, 5% derate (10% on the SRAMs) and 0.4 ns of setup uncertainty, clocks
ideal.

From the flow's report (``3_detailed_place.rpt``) and the project's own
OpenSTA run on ``3_place.odb`` with placement parasitics::

    detailed place report_tns   tns max -29.62
    detailed place report_wns   wns max -2.26
    Startpoint: u_ring.addr_q[0]$_DFF_PN0_
    Endpoint: u_ring.rdata_hold_q[12]$_DFF_PN0_
                                 14.46   data arrival time
                                 -2.26   slack (VIOLATED)

    own run    worst  count  endpoints
               -2.30     20  u_ring.rdata_hold_q
               -0.17      8  u_aging2.din0_q
               -0.02     11  u_current.u_lane5.current_q

Cause
-----

Twenty endpoints missed, all in the register read-back. A register access is
taken at edge ``X`` and answered at ``X + 1``, so the ring address, its
decode, the read multiplexer over every gamma table, aging curve and ladder
coefficient, and the merge into the held answer all had one cycle. The tables
are spread over the die, and the path arrived at 14.46 ns.

Fix
---

Commit ``b31930c`` registers each table group's read at ``X + 1`` and merges
them into the answer at ``X + 2``. The values read are unchanged, and only
the acknowledge moves one pclk cycle later, well inside the ring's 14-cycle
response window. The specification's register-level table says so.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoints
   * - place-1
     - -2.26
     - -29.62
     - ring read-back
   * - place-2
     - -1.91
     - -92.69
     - IR model multiplier (see place-2)

Not checked in this run: hold (clocks are ideal before the tree), routing and
the read-register distance rule, which traced the SRAM outputs only through
single-input cells and found none (fixed before place-3).
