Global route 2: overflow around rows 4 and 5
============================================

Global route on the floorplan of ``d4168ca`` (100 um column channel, 80 um
data channels, core 1,616 x 2,426 um, utilization 42.9% at the floorplan),
after the clock tree and its repair (setup met, 872 hold cells). The flow's
route again ran its overflow iterations without reaching zero and was
stopped. The same route without double spacing on the clock nets, 5
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            239614        138399           57.76%             5 /  2 / 3786
    met2            259411        190378           73.39%             1 /  6 / 18504
    met3            281357        142865           50.78%             5 /  1 / 2183
    met4            177443         94694           53.37%             1 /  5 / 4645
    Total           957825        566336           59.13%            12 / 14 / 29118

and with layer adjustments of 0.25, 0.2, 0.05 and 0.05 in place of 0.45,
0.35, 0.1 and 0.1::

    met2            324542        206086           63.50%             1 /  7 / 10417
    Total          1125595        565585           50.25%            13 / 13 / 15467

.. image:: grt-2_congestion.png
   :width: 50%

The wider channels halved the overflow of grt-1, but the west strip beside
rows 4 and 5 and the channels around ``u_aging0`` and ``u_aging1`` still
overflow, and 11,879 of the 14,514 overflowing routing cells lie over the
SRAMs, where the capacity is zero. The placement picture shows the register
file's tables (``u_regs``) packed into the 150 um west strip beside rows 4
and 5 and into the row-3 slot, with their read multiplexers feeding the
pixel lanes further south.

Total demand is 59% of the resources, so the block lacks capacity where the
register file sits, not overall. The west strip is now 266 um wide, the
aspect ratio 1.4 (core 1,732 x 2,426 um, the SRAM stack still sets the
height), and the adjustments 0.35, 0.25, 0.1 and 0.1. Utilization at the
floorplan is 35.2%, below the specification's 45%, and stands in
signoff/pending.
