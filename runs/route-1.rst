Route 1: first routed layout and whole sign-off
===============================================

The floorplan of trial F (runs/grt-4.rst), taken by the flow through
placement, clock tree, global and detailed routing, the ECO stage, metal fill
and GDS from the netlist of ``4b82e02``, with the flow of ``836c5f4``
(10 to 14 threads). The whole sign-off run is the one named in the runs
table (``signoff run signoff/comp_engine.toml -j 12 --record``).

Global route
------------

The flow's global route (30 iterations, after pin access) ended with no
overflow at 33.3% usage (met1 34.8%, met2 41.9%)::

    Total          1696566        564248           33.26%             0 /  0 /  0

Repair at global route then ran with the incremental routes (GRT-0229 did
not recur): 165 buffers and 193 resized cells for slew and capacitance, then
setup repair to -0.315 ns (13 endpoints left, worst ``u_aging2.din0_q[15]``)
and 41 hold buffers. Three antenna rounds inserted 5,395, 2,065 and 994 diodes
and 170 jumpers, and left 38 nets (41 pins). The stage took 11 minutes.

Detailed route
--------------

The router started from 54,940 violations and reached none after 18
iterations; one antenna round after it (572 diodes) and a second route left
it clean, with 23 nets (28 pins) still over an antenna ratio by the flow's
check. Detailed routing took 49 minutes on 14 threads.

ECO stage
---------

``flow/eco.tcl`` extracted the routed database with OpenRCX: setup -0.757 ns
(56 endpoints, TNS -10.2 ns), hold -0.398 ns. Its repair (54 cells sized up,
15 hold buffers) reached -0.221 ns, but the detailed route of the 161 nets it
changed never finished: the router stopped each time on wires that it read as
slanted (``[ERROR DRT-1010] Unsupported non-orthogonal wire``), on 107, 46, 17,
9, 7, 3, 1, 1 nets and then 58 after the antenna repair, although a scan of
the wires found no slanted segment (a known false report of the router on
wires with vias). The first tries also stopped in ``repair_timing`` (SIGSEGV in
buffer removal over the extracted parasitics, now skipped). The stage now
reports the extracted slack and passes the routed database on unchanged
(``ECO_REPAIR`` is 0); its repair is the next work. A first version wrote the
database after extraction, which drops the router's patches, and sign-off's
routing check then counted 1,939 met3 minimum-area violations; the stage now
copies the routed file.

Sign-off
--------

The recorded run is the third whole run on this layout. The first read the
database whose patches the ECO stage had dropped (above); the second was
stopped because the ECO stage's copied file kept its source's date and a
``make`` of an own check rebuilt the finish under it (fixed in ``7d01bad``).
The third, on the finish of 20:02, gave SIGNOFF OPEN with the figures below,
equal to those of the first run of the fixed flow on the same layout. The
hand-off views (``make views``, each corner in a session of its own) were
written from the same finish.

``runs/signoff.csv`` holds the run's main figures, written by
``signoff run --record``; the record check compares later runs with it.
Figures of the whole run (``build/signoff/comp_engine/report.json``), both
modes, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (gatesim on the synthesized and the final netlist)
   * - placement, macros, grid, routing, power, ir, corners, parasitics, sdc, constrained, exceptions, goals
     - pass; no router violation, IR drop 0.24% (4.3 mV), power 146 mW
   * - slack
     - setup -0.99 ns at ss (129 endpoints, -37.5 ns in all), +2.12 at tt, +3.08 at ff; shift +4.90 at ss. Hold -0.34 ns at ss, -0.34 at tt, -0.20 at ff on 4 or 5 endpoints
   * - electrical
     - 1,486 slew and 137 capacitance misses at ss, worst 2.80 ns into ``u_zone`` address pin 0; SRAM ``dout1`` loads up to 54.6 fF; two scan outputs without a port buffer
   * - clocks
     - port skew 0.76 ns against 0.5; clock slew 1.28 ns at tt on 23 pins
   * - antenna
     - 23 nets, worst ratio 6,575 against 2,948 on ``u_band_hi`` address pin 1
   * - drc, lvs
     - the kit's deck finds nothing, and LVS matches every pin and port; both fail ``gds/wires``, because the GDS lacks the database's metal fill (met2 to met5, datatype 28)

The worst setup path starts at ``u_aging3`` read data pin 14 and reaches its
read register through ten wire buffers, a NAND and an OAI (the register's
enable multiplexer), 1.5 mm of wire in all: the multiplexer was placed far
from the register, so the SRAM read path, which has only 5.6 ns left, spends
6.3 ns in wire and buffers. The hold misses are scan-data paths into
``u_aging0.rdata_q``. The slew misses follow long nets that the flow's repair
at global route left (its slew margin is 0), and the clock slew comes from one
leaf net (``clkbuf_leaf_76_pclk_regs``).

Own checks (``scripts/own_checks.sh``, the same layout): scan shift through
all 8 chains of the final netlist passes; the clock-tree script finds the
pixel output insertion 4.96 ns at ss and 14 port registers beyond 0.3 ns of
the mean; stage margins: -0.964 ns at global route, -0.682 ns after
extraction (46 endpoints that met the placement margin fail after
extraction); the first layer RC fit puts 35.8% of nets within 10% of OpenRCX
(platform values 3.7%). Each stands in ``signoff/pending``.

Next fixes
----------

1. Keep each SRAM read register's enable multiplexer beside it (band
   placement of the whole register cone, or a flop with enable), and repair
   slew with margin at global route.
2. Make the ECO stage route: destroy and reroute by DEF, or repair before
   detailed routing with the extracted-like margins the stage margins give.
3. Stream the metal fill into the GDS, or leave density fill to a deck of
   its own, so that ``gds/wires`` passes.
4. Antenna: more rounds after detailed routing, and diodes at the SRAM
   inputs.
5. Clock: the pixel port registers and output insertion delay (R2-6), and the
   leaf net with the slow edge.
