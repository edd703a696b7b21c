Global route 1: overflow in the SRAM channels
=============================================

First global route, on the clock-tree database of trial E (runs/cts-1.rst),
with met1 to met4 for signals, layer adjustments 0.45, 0.35, 0.1 and 0.1, and
the channels of the first floorplan: 25 um between the two SRAM columns and
60 um between rows. The flow's own global route ran its 30 overflow
iterations twice, switching off the clock nets' double spacing in between,
and was stopped. The same route without the double spacing and with 10
iterations gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            197881        136670           69.07%             6 /  2 / 5915
    met2            216176        196899           91.08%             1 /  8 / 31069
    met3            236518        139505           58.98%             5 /  1 / 3060
    met4            147159         96286           65.43%             1 /  4 / 7842
    Total           797734        569360           71.37%            13 / 15 / 47886
    [INFO GRT-0018] Total wirelength: 5353337 um

.. image:: grt-1_congestion.png
   :width: 50%

In the picture (``scripts/congestion_map.py``) the SRAMs are blue, the
routing-only channel middles yellow and overflowing routing cells orange to
red. The SRAM views obstruct met1 to met4 over the whole macro, so every
route between the west strip, the row-3 slot and the bands along the east
column passes through the channels. The overflow spreads over the macros
from the 25 um column channel in rows 4 and 5 and from the channel mouths,
where the router had no capacity left.

The column channel is now 100 um and the data channels 80 um
(``flow/geometry.tcl``), and the clock nets keep double spacing on the root
only. The core grows from 1,563 x 2,345 um to 1,616 x 2,426 um because the
SRAM stack sets its height, and utilization at the floorplan
(``scripts/utilization.tcl``) falls from 45.5% to 42.9%, inside the
floorplan check's band of 40% to 50% but below the specification's starting
45%.
