Global route 3: traffic across row 4
====================================

Global route on the floorplan of ``198ddb7`` (west strip 266 um, core
1,732 x 2,426 um, utilization 35.2% at the floorplan), after the clock tree
without double spacing. The flow's route, 10 overflow iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            345634        161863           46.83%             6 /  1 / 521
    met2            362125        207542           57.31%             1 /  5 / 6120
    met3            333515        129322           38.78%             3 /  1 / 383
    met4            207945         74758           35.95%             1 /  2 / 1301
    Total          1249219        573485           45.91%            11 /  9 / 8325

Repair after the route then stopped the flow in its incremental route::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (21, 232) usage=65535 limit=2200

.. image:: grt-3_congestion.png
   :width: 50%

The overflow (the picture is the same route with 5 iterations) now lies in
vertical lines over ``u_aging0`` and ``u_aging1`` and in the column channel
between them. The nets on those lines join cells in the row-3 slot (y about
1,440 um) with cells in the channel between rows 4 and 5 (y about 1,920 um),
for example::

    net8192   place8193 buf_4 at (849, 1344) -> four nand2_1 at y 1,918 to 1,928
    _026541_  _082444_ inv_4 at (529, 1409) -> o21ai_1 at (1,050, 1,991), buf_2 at (492, 1,918)

That channel holds port 0 of all four aging macros (row 4 is mirrored), and
the logic that serves it talks to the row-3 slot across row 4, where the
SRAMs leave only the 100 um column channel and the west strip. A trial with a
200 um column channel and 100 um edge regions (core 1,832 x 2,565 um, not
committed) still overflowed by 6,818 after 30 iterations at 38% usage, so
more width alone does not cure it. A second trial (not committed) put the
four aging macros around the row-3 logic slot (``u_aging0`` above it,
``u_aging1`` below it, ``u_aging2`` and ``u_aging3`` in the east column
beside it), with the zone and band macros in rows 5 and 2. It overflowed by
23,678 after 5 iterations, against 9,964 for the committed floorplan, so
moving the aging macros alone does not cure it either. The next step is a
breakdown of the crossing nets by unit (register file tables, gain fetch,
aging update) before the next floorplan.

The flow now accepts the overflow for a first pass, skips the incremental
repair at global route (GRT-0229), makes one antenna round (1,557 violations,
552 jumpers on 454 nets leaving 1,230, then 5,815 diodes) and bounds
detailed routing to 8 iterations. That pass was stopped during the antenna
round's reroute, about 40 minutes in, before detailed routing, so no routed
database, GDS or whole sign-off run exists yet.
