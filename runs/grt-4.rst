Global route 4: floorplan trials to a clean route
=================================================

Six floorplans (A to F), each taken from the netlist of ``4b82e02`` through
floorplan and placement (4 to 6 threads) and then globally routed on the
placed database by one script: the flow's layer adjustments (met1 0.35, met2
0.25, met3 and met4 0.1), signals on met1 to met4, 10 overflow iterations, no
clock tree and no pin access step. The flow's own global route (30
iterations, after the clock tree) is recorded in runs/route-1.rst.

What crossed row 4
------------------

On the clock-tree database of grt-3, 365 nets had pins both below and above
row 4 (the row of ``u_aging0`` and ``u_aging1``). Of the 9,889 overflow left
there, 8,560 lay in global-route cells with no capacity, that is routes laid
straight over an SRAM, 641 nets in all. The largest groups were the read
registers of ``u_aging2`` and ``u_aging3`` on the north edge of the core,
their port 1 address registers, and the port 1 address registers of
``u_aging1``, whose pins face east onto the core edge, all driven from the
row-3 logic slot. The 100 um column channel, the only crossing near them,
took about 260 tracks after the adjustments.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the floorplan of grt-3
     - Overflow
   * - A
     - side channel 100 to 200 um, 40 um channel between the east column and the core edge
     - 690
   * - B
     - A, row 5 mirrored, 160 um channel between rows 4 and 5 open to logic
     - 1,033
   * - C
     - A, 160 um channel between rows 4 and 5 open to logic
     - stopped in iteration 3, GRT-0229 (edge usage 65535)
   * - D
     - A, top edges 2.84 um above a line of the 6.9 um grid, east edges 5.0 um above one, 120 um channels above rows 3 and 4
     - 315
   * - E
     - D with 80 um channels above rows 3 and 4
     - 384
   * - F
     - D with top edges 4.9 um above a grid line and a 3 um halo
     - 49

A (picture on the left) left only lines along the top edge of every SRAM and
the mouths of the channel between rows 4 and 5. In A and D every top edge
kept a line of overflow with a capacity of 0 or 1, on nets of the wrapper
registers in the band just above the edge. The router takes a 6.9 um cell
that an SRAM covers in part as blocked; with the top edge 0.8 or 2.84 um
above a cell line and a 2 um halo, the first row of the band lay in such a
cell. Bottom edges, with the halo reaching past the cell line, showed none.
F puts the top edge 4.9 um above a line and the halo at 3 um, so the band
starts in a free cell. F (picture on the right) keeps 49, most of it at the
south-east corner of ``u_aging0``, where its clock pin and read port meet the
side channel.

.. image:: grt-4a_congestion.png
   :width: 45%

.. image:: grt-4f_congestion.png
   :width: 45%

F is the committed floorplan: core 1,856.56 x 2,600.32 um, 31.1% routing
usage. Its utilization is in the runs table. Moving the aging port 1 or
opening the update channel to logic (B, C) made the route worse, so the
aging macros keep the orientation of the plan.
