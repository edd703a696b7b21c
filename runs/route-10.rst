Route 10: the ring crossing mend, without gate buffers (stopped in the ECO stage)
===================================================================================

What ran
--------

A clone of ``main`` beside the locked limits with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at ``5fe994c`` from
16:24, the first layout of the RTL with the ring crossing mend (no reset on
the held request and answer, the ring crossing reset taking ``pix_rst_n``
through two ``ring_clk`` flops). The flow was route-8's, so no clock gate
drove its registers through a buffer. Run route-11 ran beside it with the
gate buffers on (runs/route-11.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (5 min)
     - 132 gates split into 775 more copies, none behind a ``clkbuf_8``
   * - Global route (9 min)
     - no overflow, 29.54% usage, 4.59 m; +0.469 ns at ss after repair,
       within the 0.9 ns stage margin
   * - Detailed route (58 min)
     - 0 violations

Routed and extracted, before the ECO stage (the ECO stage's figures): setup
+0.009 ns at ss, hold +0.469 / +0.130 ns at ss / ff, 391 slew and 25
capacitance misses.

The ECO stage stopped
---------------------

The first round added 47 cells and resized 72 (416 misses, so the driver
step stayed off), freed 2,317 neighbouring cells for legalization and
unrouted 613 nets. Its route stalled:

::

  [INFO DRT-0199]   Number of violations = 130.      (3rd to 8th pass)
  [ERROR DRT-1231] Pin u_aging3.rdata_q\[4\]$_DFFE_PN0P_/RESET_B does not have access point
  eco: round 1: 1 nets unrouted for DRT-1231, routing again
  eco: 130 routing violations; 57 of their nets unrouted, routing again (1 of 2)
  eco: 130 routing violations; 57 of their nets unrouted, routing again (2 of 2)

The 130 are 81 shorts, 48 spacing faults and one recheck on met1 and met2,
spread over about twenty spots of the die (the densest near x = 940 to
1,000 um, y = 1,545 to 1,560 um, in read-multiplexer logic with select nets
of 20 to 56 pins). Routing the named nets again gave the same 130 both
times. The stage was stopped there, and ``6c0e988`` let each retry also
unroute every signal net whose global-route guides pass within 5, 15 and
40 um of a violation. Started again in the same folder from the ECO stage
(the earlier keys unchanged), the first round gave the same 130, and the
retries with 1,193 nets unrouted (5 um) and 2,445 nets (15 um) ended at 130
again. The run was stopped during the 40 um retry.

A probe wrote the first round's database before its route
(``5_4_dbg_pre.odb``, not kept): ``check_placement`` passes, and of 33
cells at the violations only four changed (one resized, three shifted by
legalization). The other 29 are where they were in the routed database, so
the cause lies in the routes to their pins and has not been found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8
     - Route-10
   * - Overflow at global route
     - 0
     - 0
   * - Routed setup at ss, before the ECO stage (ns)
     - +0.033
     - +0.009
   * - Routed slew / capacitance misses
     - 392 / 26
     - 391 / 25
   * - ECO stage
     - three rounds, 0 violations
     - first round stalls at 130 violations

Not run: finish, views, sign-off and the own checks. Route-11, on the same
RTL with the gate buffers on, routed through all three ECO rounds with no
violation, and its result is the one recorded.
