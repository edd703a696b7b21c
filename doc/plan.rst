comp_engine design specification
================================

comp_engine compensates a 1080 x 1920, 60 Hz OLED panel for IR drop on its
supply mesh and for the aging of its subpixels. It receives two pixels on
every pclk cycle of active video and returns them six cycles later, each
subpixel multiplied by a gain built from two parts:

* a tile gain, read from a log-coded aging map of 32 x 32-pixel tiles through
  a per-color aging curve, and interpolated between tile centers;
* a zone IR gain, computed once per frame by a resistive-ladder model over the
  drive currents of 64 x 64-pixel zones.

The engine estimates the drive current of every subpixel it sends through
per-color piecewise-linear gamma curves, and sums the currents into tile and
zone loads. The tile loads of each 32-line band are added into the aging map
with stochastic rounding, and the zone loads feed the IR model at frame end.

The block is one flat level, ``comp_engine``, on sky130hd at 75 MHz with
about 37,000 cells and nine SRAMs. The ports, the register ring and the
register map are specified in doc/interface.rst, which the testbench and the
reference model follow.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - ``pclk``
     - 13.333 ns (75 MHz)
     - Two pixels a cycle give 150 Mpixel/s, and 1080 x 1920 x 60 Hz with
       blanking needs 124.4 Mpixel/s
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous
     -
   * - Scan shift
     - 40 ns on both clock ports
     -
   * - Cycles per frame
     - 1,250,000 at 60 Hz, 1,036,800 with pairs
     - 75 MHz / 60 Hz, and 540 x 1,920
   * - Tiles
     - 34 x 60 = 2,040
     - The last tile column holds 24 pixel columns
   * - Zones
     - 17 x 30 = 510
     - The last zone column holds 56 pixel columns
   * - Bands
     - 60, one tile row of 32 lines each
     -
   * - ``GAMMA_SEGMENTS``
     - 8 (16 planned; 8, 16 or 32 accepted)
     - A power of two, since the segment is the top bits of the code. 8 comes
       nearest the planned size (runs/, synthesis count)
   * - Cells
     - About 64,000 at synthesis (37,000 planned)
     - The flow's synthesis settings for the 13.333 ns clock map the
       arithmetic into two-input gates (runs/, synthesis count)

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Subpixel code
     - 10-bit unsigned
   * - Tile gain, total gain
     - 12-bit unsigned, 11 fraction bits (2048 is 1.0, 4095 is just under 2.0)
   * - IR gain in memory
     - 10-bit amount above unity, ``a``; the 12-bit gain is ``2048 + 2a``
   * - Drive current
     - 11-bit unsigned
   * - Tile partial sum (one line, one color)
     - 16 bits; 32 pixels of at most 2,047
   * - Band sum (one tile, one color)
     - 21 bits; 32 lines of tile partial sums, at most 2,096,128
   * - Zone load (all colors)
     - 25 bits in a 32-bit word; 64 x 64 pixels x 3 subpixels
   * - Aging code
     - 10-bit log-coded stress, one for each color of a tile
   * - IR drop
     - 24-bit unsigned, saturating

In the formulas below ``>>`` on a signed value is an arithmetic shift, and
``sat(v, m)`` is ``min(v, m)``.

Pixel pipeline
--------------

The pipeline has six register ranks, so a pair sampled at edge 0 is on the
outputs after edge 5 and sampled by the receiver at edge 6. This meets the
six-cycle limit of the specification between the sampling edges at the two
ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Rank
     - Work of the stage that ends at this edge
   * - 0
     - input register
     - None: the ports go straight into the register
   * - 1
     - 1
     - Horizontal interpolation of the tile gain in each lane
   * - 2
     - 2
     - Tile gain times IR gain, as two partial products
   * - 3
     - 3
     - Sum of the partial products, rounded and clamped to the total gain
   * - 4
     - 4
     - Code times total gain, as two partial products, with the rounding
       constant added into the low one
   * - 5
     - output register
     - Final addition, clamp to 10 bits, and bypass select; no logic follows

Each multiplier is split over two stages because a whole 12 x 12 product with
its adder needs about 10.25 ns at the slow corner, against the 10.9 ns that a
stage has. The current estimator works on the codes in the output register,
because those are what the panel draws, so it adds no latency.

Gain of one subpixel
~~~~~~~~~~~~~~~~~~~~

For a subpixel of color k with code ``c`` at pixel column x on line y of a
compensated pair:

1. Aging curve of color k, for each tile (tile row j, tile column i) with
   code ``a``: ``G = sat(base[s] + ((slope[s] * o) >> 4), 4095)`` with
   ``s = a >> 6`` and ``o = a & 63``.
2. Vertical interpolation for line y, in each tile column i:
   ``V(i) = G(j, i) + ((w * (G(j+1, i) - G(j, i))) >> 5)`` with
   ``(j, w) = (0, 0)`` for y below 16, ``(58, 32)`` for y of 1,904 and above,
   and ``((y - 16) >> 5, (y - 16) & 31)`` otherwise. At the bottom only
   tile row 59 is read, because the weight 32 gives ``G(59, i)`` exactly.
3. Horizontal interpolation for column x:
   ``T = V(i) + ((f * (V(i+1) - V(i))) >> 5)`` with ``(i, f) = (0, 0)`` for
   x below 16, ``(32, 32)`` for x of 1,072 and above, and
   ``((x - 16) >> 5, (x - 16) & 31)`` otherwise. Tile centers are at
   ``32 i + 16``, and both pixels of a pair fall in the same interval.
4. IR gain of the pixel's zone ``z = 17 * (y >> 6) + (x >> 6)``:
   ``R = 2048 + 2 * a_k(z)`` when IR gains are in use, else 2048.
5. Total gain ``M = sat((T * R + 1024) >> 11, 4095)``.
6. Output ``sat((c * M + 1024) >> 11, 1023)``.

With the curves at reset (base 2048, slope 0) and no IR gains, every step
gives unity and the output equals the input. A pair that is not compensated
takes the input code through the bypass select.

Lanes
~~~~~

``gain_apply`` holds six ``gain_lane`` instances, one per subpixel of the
pair, so the placer can spread them along the west edge next to their pins.
Lanes of one color share the interpolation inputs (left gain and difference
from ``gain_fetch``) and the IR gain, and each lane has its own fraction
(``f`` for column 2p or 2p + 1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane arithmetic
   * - 1
     - ``T = left + ((f * diff) >> 5)``, f of 6 bits, diff of 13 bits signed
   * - 2
     - ``P_hi = T * R[11:6]`` and ``P_lo = T * R[5:0]``
   * - 3
     - ``M = sat(((P_hi << 6) + P_lo + 1024) >> 11, 4095)``
   * - 4
     - ``Q_hi = c * M[11:6]`` and ``Q_lo = c * M[5:0] + 1024``
   * - 5
     - ``out = bypass ? c : sat(((Q_hi << 6) + Q_lo) >> 11, 1023)``

Current estimator
~~~~~~~~~~~~~~~~~

``current_est`` holds six ``current_lane`` instances. Each maps the output
code of its lane to a drive current through the live gamma table of its
color: ``I = sat(base[s] + ((slope[s] * o) >> 3), 2047)``, where ``s`` is the
top ``log2(GAMMA_SEGMENTS)`` bits of the code and ``o`` the rest. The two
lanes of a color share one table through their own read multiplexers.

Loads
~~~~~

``load_accum`` sums the currents of the pairs of a good frame, in the order
they leave the output register.

.. list-table::
   :header-rows: 1

   * - Sum
     - Span in one line
     - Memory
     - Address
   * - Tile partial sum, one per color
     - 16 pairs (12 in tile column 33)
     - Band sums, one 64-bit word across ``u_band_lo`` and ``u_band_hi``
     - ``64 * (b mod 2) + t`` for band b and tile column t
   * - Zone partial sum, all colors
     - 32 pairs (28 in zone column 16)
     - Zone loads, ``u_zone``
     - ``17 * zone row + zone column``

At the end of each span the partial sum is added into its memory word by a
read-modify-write on port 1 (read) and port 0 (write). On the first line of a
band (y mod 32 = 0) or of a zone row (y mod 64 = 0) the partial sum is written
without a read, so the memories never need clearing. The band-sum word holds
the R sum in [20:0], G in [41:21] and B in [62:42].

Aging map and update
--------------------

The aging map holds one 32-bit word per tile, with the codes of R, G and B
in [9:0], [19:10] and [29:20]. Tile row r lives in macro ``u_aging(r mod 4)``
at word ``34 * (r div 4) + t``. A code ``a`` stands for accumulated stress
that grows by a factor of two every 64 codes, so one code step at code ``a``
costs ``2^(scale + (a >> 6))`` units of band sum, where ``scale`` is
``AGING_SCALE``.

The update of band b reads its 34 band-sum words and rewrites the 34 words of
tile row b. For tile column t and color k, with band sum ``B`` and old code
``a``:

1. Scale the last tile column to a full tile:
   ``B' = B + (B >> 2) + (B >> 4) + (B >> 6)`` for t = 33 (about 4/3, since it
   holds 24 of 32 columns), else ``B' = B``.
2. Shift ``e = scale + (a >> 6)``, from 0 to 46.
3. ``W = (B' << 32) >> e``, a 53-bit value with integer part ``W >> 32`` and
   fraction ``F = W & (2^32 - 1)``.
4. ``a' = sat(a + (W >> 32) + (r_k < F ? 1 : 0), 1023)``, where ``r_k`` is
   the random word for color k.

Each word takes three steps of a 32-bit Fibonacci LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1: a step shifts the state left by one and feeds
``s[31] ^ s[21] ^ s[1] ^ s[0]`` into bit 0. ``r_R``, ``r_G`` and ``r_B`` are
the states after the first, second and third step. The state resets to
32'h1D87_2B41 and steps only for words that are updated, in column order 0
to 33 within a band and band order 0 to 59 within a frame. It is readable and
writable over the ring for save and restore, and never zero.

The update of band b (0 to 58) starts with the first pair of line
32b + 48, in the second half of band b + 1. At that time the lines read tile
rows b + 1 and b + 2, so tile row b is free, and its band sums were
complete 16 lines before. It ends long before band b + 2 rewrites the
band-sum bank. Band 59 is updated 64 cycles after the end of the frame. An
update runs when aging accumulation is in effect and the frame has had no
error up to and including the pair that starts it. Every word is written
within five cycles of its read. Because every read of tile row b in a frame
comes before that row's update, a frame uses the map exactly as the previous
frames left it.

Gain fetch
----------

``gain_fetch`` produces, for each line, the vertically interpolated gains
``V(i)`` of the 34 tile columns, three colors each, and hands the lanes the
left gain ``V(i)`` and difference ``V(i+1) - V(i)`` of the interval that the
pair in the input register falls in. It keeps a window of three columns. A
column is fetched by reading the words of both tile rows on port 1 of their
two aging macros in one cycle, converting the six codes through the live
curves, and interpolating.

.. list-table::
   :header-rows: 1

   * - Column
     - Fetch starts
     - Needed from
   * - 0 and 1
     - The last pair of the previous line, or the frame-start point for
       line 0
     - Pair 0
   * - c = 2 to 33
     - Pair 16 (c - 2) in the input register
     - Pair 24 + 16 (c - 2)

The zone IR gain for zone column 0 is read with columns 0 and 1, and that of
zone column z + 1 at pair 32z + 16. The 32-cycle horizontal blanking covers
the prefetch of the next line, and the 16 cycles after the frame-start point
cover the prefetch of line 0. Nothing is fetched while compensation is not in
effect.

IR model
--------

The supply of each zone column is modelled as a ladder fed from the bottom
edge of the panel, with a bus ladder along that edge fed at its west end.
With ``L(r, c)`` the zone load of zone row r and column c, and all
coefficients from the ring:

1. ``L'(r, c) = L(r, c) >> 10`` and column totals ``T(c) = sum over r of
   L'(r, c)``.
2. Bus: ``I_b(c) = sum over c' >= c of T(c')``, and
   ``D_bus(c) = sum over c' <= c of ((BUS_COEF[c'] * I_b(c')) >> 12)``,
   saturating at 2^24 - 1 after each addition.
3. Column c, from row 29 up to row 0:
   ``I_up(r) = T(c) - sum over r' > r of L'(r', c)`` and
   ``D(r, c) = sat(D(r + 1, c) + ((ROW_COEF[r] * I_up(r)) >> 12), 2^24 - 1)``
   with ``D(30, c) = D_bus(c)``.
4. Gain of color k: ``a_k = sat((COLOR_COEF[k] * D(r, c)) >> 16, 1023)``,
   written to the back IR gain buffer at ``17 r + c``.

The model starts 64 cycles after the end of a good frame with the IR model in
effect. It reads the 510 zone loads twice, once for the totals and once
column by column from the bottom, with one shared multiplier, and ends well
inside the 4,080 cycles before the frame-start point. At that point the
buffer select flips and the IR gains are in use for the next frame. At a
frame-start point without a flip the IR gains fall back to unity.

Frame sequencer
---------------

``frame_seq`` counts pairs and lines of the pair in the input register,
checks the geometry (doc/interface.rst, Geometry errors), and gives each pair
its control bits: compensate, accumulate, and its tile and zone positions.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Pairs
   * - Ready
     - After reset, and 4,096 cycles after the end of a frame
     - A pair with ``pix_in_sof`` starts a good frame
   * - Frame
     - At ``pix_in_sof``
     - Counted; the frame ends at its 1,920th ``pix_in_eol``
   * - Blanking
     - At the end of a frame
     - A pair with ``pix_in_sof`` starts a bad frame (``EARLY_SOF``)

At the end of a frame ``E`` (the edge that samples its last pair) the
sequencer starts the band 59 update and the IR model at ``E + 64`` if the
frame was good and they are in effect. The frame-start point is edge
``E + 4,080``. At that edge the enables in ``CTRL`` take effect, a pending
commit copies the shadow tables into the live tables, the IR buffer select
flips if the model ran, and the prefetch of line 0 starts. The engine is
ready from edge ``E + 4,096``. A ``pix_in_sof`` sampled before edge
``E + 4,080`` cancels the frame-start point of that blanking.

Cycle reference
~~~~~~~~~~~~~~~

The model and the RTL agree on these edges. ``E`` samples the last pair of
a frame into the input register, and ``X`` takes a ring access in the pclk
domain (see Register ring slave).

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Frame-start point: enables, commit, buffer flip, IR gains in use
     - ``E + 4,080``
   * - A ``pix_in_sof`` that cancels the frame-start point
     - Sampled before ``E + 4,080``
   * - First edge that may sample an on-time ``pix_in_sof``
     - ``E + 4,096``
   * - Coefficient write refused
     - ``E < X < E + 4,080``, after a good frame with the IR model in effect
   * - Guard of the aging map, ``AGING_SCALE`` and ``LFSR``
     - The ``CTRL`` bits and the enables in effect after edge ``X``
   * - A register write lands
     - ``X + 1``; a frame-start point at the same edge takes the old value
   * - A register read takes its value
     - The value before ``X + 1``, answered at ``X + 2``
   * - Short horizontal blanking
     - The first pair of a line sampled less than 32 edges after the last
       pair of the line before

Memory ports
~~~~~~~~~~~~

Each read returns its data three cycles after the request, because the
wrapper registers the macro inputs, the macro gives read data after the
falling edge, and the wrapper registers it at the next rising edge. The
macros give no defined result when one port writes the word that the other
port reads in the same cycle, so the schedule below never allows it, and an
assertion in each wrapper checks it in simulation.

.. list-table::
   :header-rows: 1

   * - Memory
     - Port 0 (write)
     - Port 1 (read)
     - Who wins
   * - ``u_aging0`` to ``u_aging3``
     - Aging update, ring write
     - Gain fetch, aging update, ring read
     - The gain fetch and the update never use one macro at once (tile row b
       against rows b + 1, b + 2). Ring accesses are refused while either
       may run.
   * - ``u_band_lo``, ``u_band_hi``
     - Accumulate write
     - Accumulate read, update read
     - Accumulate first; the update waits a cycle. Banks differ, so no write
       meets a read of its word.
   * - ``u_zone``
     - Accumulate write
     - Accumulate read, IR model read
     - The model runs in blanking, after the last read-modify-write
   * - ``u_irgain_a``, ``u_irgain_b``
     - IR model write to the back buffer
     - Gain fetch read of the front buffer
     - Different buffers

Register ring slave
-------------------

``ring_slave`` runs on ``ring_clk``. Ring bytes pass through 20 registers,
from the input register to the output register. The packet parser watches the
input register: it counts the bytes of each run, matches byte 0 against the
command and node number, and collects the address and data. One cycle after
byte 7 of a packet for the engine is in the input register, it launches the
access if no access is outstanding and the synchronized pclk-alive flag is
set, and otherwise records BUSY.

A launch loads the held address, write data and direction and flips the
request toggle. The access then runs as follows, with ``X`` the pclk edge
that takes it:

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Register-level behaviour
   * - Request crossing
     - pclk
     - Three synchronizer flops on the request toggle. The access is taken at
       edge ``X`` when the third flop differs from the last toggle seen: the
       seen toggle, held address, data and direction are copied into pclk
       registers at ``X``.
   * - Register access
     - pclk
     - The register is written, or its value taken for the read, at
       ``X + 1``. The read value is merged and the acknowledge toggle flips
       at ``X + 2``, because the read multiplexer over every table does not
       fit one cycle at the slow corner.
   * - Aging-map access
     - pclk
     - The memory request is issued at ``X + 1``, and the read data are held
       and the acknowledge toggle flips at ``X + 6``. A refused aging-map
       access issues no request and finishes at ``X + 2`` like a register
       access.
   * - Acknowledge crossing
     - ring_clk
     - Three synchronizer flops on the acknowledge toggle. An access counts
       as answered at an edge if the third flop equalled the request toggle
       before it.
   * - Response
     - ring_clk
     - At the edge that loads byte 3 of the packet into the output register,
       14 edges after the launch, the slave fills the read data and status
       of an answered access, FAILED if the ring crossing reset was asserted
       at any edge since the launch (even after the answer), and PENDING
       otherwise. The access stops being outstanding at this edge, or, if it
       went PENDING, at the first edge at which it counts as answered or a
       crossing reset clears it.

The pclk side sets an alive flag one edge after its crossing reset is
released, and the ring side synchronizes it through three flops. The request
synchronizer has one flop more than the reset synchronizer that clears it.
When ``ring_rst_n`` clears the request toggle, the pclk crossing reset
therefore clears the synchronizer no later than the cleared toggle could reach
the change detector, and no access is replayed.

The held request (``req_write_q``, ``req_addr_q``, ``req_wdata_q``) and the
held answer (``rdata_hold_q``, ``status_hold_q``) have no reset, because the
other domain may still read them while a reset reaches the crossing. The
request changes only at a launch and the answer only when an access is done.
Every other flop of the crossing is cleared by the crossing reset of its
domain. A ring reset clears the ring domain at once and drops the packet, and
the pclk crossing reset follows at the second pclk edge, so a write taken at
the first pclk edge after ``ring_rst_n`` falls, or earlier, completes. A pclk
reset reaches the ring crossing reset only at the second ``ring_clk`` edge
after ``pix_rst_n`` falls, because the ring pipeline keeps running and
samples the crossing flops.

Register file
-------------

``reg_file`` holds the registers of doc/interface.rst, the live copies of the
gamma tables and aging curves, and runs the accesses. The gamma tables are
``3 x GAMMA_SEGMENTS`` entries of 19 bits, shadow and live. The curves are
48 entries of 20 bits, shadow and live. The ladder coefficients are 50 of 12
bits, written in place.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset net
     - Source
     - Asserted
     - Released
     - Drives
   * - pclk main
     - ``pix_rst_n``
     - At the second pclk edge
     - At the second pclk edge
     - Every pclk flop but the crossing
   * - pclk crossing
     - ``pix_rst_n`` and ``ring_rst_n``
     - At the second pclk edge after either falls
     - At the second pclk edge after both are high
     - pclk side of the crossing but the held answer
   * - ring main
     - ``ring_rst_n``
     - At once
     - At the second ring_clk edge
     - Ring pipeline and parser
   * - ring crossing
     - ``pix_rst_n`` and ``ring_rst_n``
     - At once for ``ring_rst_n``, at the second ring_clk edge after
       ``pix_rst_n`` falls
     - At the second ring_clk edge after both are high
     - Request toggle, outstanding flag, acknowledge and alive synchronizers

The pclk domain is reset synchronously, both ways, because its logic feeds
the SRAMs. An asynchronous clear close to a clock edge could let a macro
sample a half-cleared address with its write enable still on, and overwrite a
tile's stress, which cannot be measured again. With the reset net timed like
any other register output, the write in progress completes, the enables fall
at one edge, and the address and data registers clear at the same edge. The
ring domain has no SRAM, so it is reset at once and works without pclk.

The minimum reset lengths in doc/interface.rst cover three periods of the
other clock plus two of its own: 12 pclk cycles (160 ns) against
3 x 40 + 2 x 13.3 = 147 ns, and 4 ring_clk cycles (160 ns) against
3 x 13.3 + 2 x 40 = 120 ns. In test mode the reset ports drive the reset nets
directly through a multiplexer in each reset synchronizer.

Clock gating and test
---------------------

Clock gates are the kit's ``sdlclkp`` cell behind the ``clock_gate``
wrapper, with ``scan_en`` on its test enable. They gate each shadow table row
on its write, the live tables on the commit, the coefficient groups on their
writes, the data ranks of the pixel pipeline when no pair moves, and the IR
model and aging update while they are idle.

Every flip-flop is a scan flop in 8 chains: chains 0 to 6 on pclk and chain 7
on ring_clk, so no chain crosses a clock domain and no lockup latch is needed.
No chain ends on the first stage of a synchronizer.

Clock trees
-----------

Each clock port drives a ``clkbuf_16`` placed just inside its pin, so that
the port's own driver sees a short wire. The trees below it are built from
``clkbuf_16`` and ``clkbuf_8`` only, with leaf clusters of at most 20
registers within 60 um. Before the tree is built, every clock gate that
clocks more than 16 registers is split into copies that share its enable and
test enable, one for each placed group of 16 registers, so that a gated
register is one cell below its gate and the tree builder balances gated and
free registers with little added delay. Only the root net keeps double
spacing.

The SRAM clock pins are taken off pclk while the tree is built, and each is
then driven by its own ``clkbuf_8`` beside the pin, fed from the same net as
the nearest leaf buffer, so that the macros are clocked at the registers'
depth rather than on a tree of their own.

Port budgets count from the mean clock arrival at the registers, so the
pixel port registers must lie within 300 ps of that mean at every corner.
They sit by the west edge, near the pin, and arrive early: after the tree is
built, each early group is moved behind one more ``clkbuf_4`` on its leaf
net. The constraints are then read again against the built tree and timing
is repaired.

Floorplan
---------

The outline is set from the synthesized standard-cell area at 45%
utilization. Utilization is the standard-cell area, taps included, over the
core area open to standard cells: the core less the macros, their halos and
the routing-only middle of each macro channel. About 0.39 mm2 of cells gives a
core of about 1,650 x 2,475 um, 3:2 with the long edge west toward TCON.

The routed block is larger, because the SRAMs block every signal layer. At
45% the netlist's 0.497 mm2 of cells (every flop at its scan size) and the
taps, one site in every 28 um of each row, need 1.145 mm2 of open core, and
the nine SRAMs with their halos take 2.430 mm2 more. Three arrangements were
routed at or near that outline, and each overflowed: both columns against the
east edge (runs grt-1 to grt-3), the columns against the west and east edges
with a logic spine between them (run grt-5, overflow 73,174), and the same
with the aging rows on either side of the pixel slot (run grt-6, overflow
71,056). In each, half of the logic must sit in channels 20 to 80 um wide,
and the logic around the aging map, the band sums and the register file's
tables needs more tracks there than the channels give. The floorplan that
routes has a core of 1,856.56 x 2,600.32 um (1.4:1), with a logic strip of
250 um along the west edge, and utilization at the floorplan is 28.2% (run
grt-4, trial F). ``flow/geometry.tcl`` keeps all three arrangements as
variants (``east``, the default, ``spine`` and ``flank``).

.. list-table::
   :header-rows: 1

   * - Row (south to north)
     - West column
     - East column
   * - 5
     - ``u_aging2``
     - ``u_aging3``
   * - 4
     - ``u_aging0``
     - ``u_aging1``
   * - 3
     - Logic (pixel datapath)
     - ``u_band_lo``
   * - 2
     - ``u_zone``
     - ``u_band_hi``
   * - 1
     - ``u_irgain_a``
     - ``u_irgain_b``

Every macro edge carries pins, so each macro has a channel on all four sides:
80 um where data edges face (120 um above rows 3 and 4), 200 um between the
two columns and 40 um between the east column and the core edge. The SRAM
views obstruct met1 to met4 over the whole macro, so every route between the
logic areas passes through these channels. The first global route (run
grt-1) overflowed with 60 um and 25 um; the trials of run grt-4 set the
present widths, the 3 um halo and the macro edges' offsets from the
global-route grid. The SRAM stack then sets the core
height, so utilization at the floorplan falls below the starting 45%. A band of
standard-cell rows with taps, about 15 um deep, runs along every data edge
inside the channel and holds the wrapper registers and buffers, because an
SRAM output drives at most 27.6 fF (about 120 um of met3). The middle of each
channel is kept for routing by a soft blockage. Macros are never turned by 90
degrees, so their met4 rings cross the met5 straps. The pixel pins are on the
west edge beside row 3, grouped by lane, and the ring and scan pins are on
the south edge near the south-west corner.

The power grid has met1 rails, met4 straps in the logic areas and met5 straps
on a 180 um pitch for each net, VDD and VSS 90 um apart, which are also the
block's power pins. Signals use met1 to met4.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss, 1.60 V, 100 C
   * - Pixel input port to input register
     - 13.333 - 8.667 - 0.4 = 4.27 ns of wire and setup, plus the clock
       insertion delay to the input register
   * - Output register to pixel output port
     - 4.27 ns, less the clock insertion delay to the output register
   * - Register to register in pclk
     - About 10.9 ns of logic and wire after uncertainty, scan-flop
       clock-to-output (0.91 ns), setup with its multiplexer (0.48 ns) and 5%
       derate
   * - SRAM read
     - Data valid about 7.3 ns after the rising edge (falling edge plus 10%
       derate on the typical-only view), 5.6 ns left to the capture register
   * - Ring ports
     - 40 - 18 - 0.4 = 21.6 ns each way

Both pixel budgets count from the pclk pin, and the constraints time them
with the propagated clock. The clock insertion delay to the output registers
comes straight out of the output budget. At about 0.91 ns clock-to-output and
0.5 ns for the output buffer and wire, the insertion delay at the slow corner
must stay under 2 ns, and the port registers within 300 ps of the mean
arrival. The input registers gain the same insertion delay for setup but lose
it for hold: with a minimum input delay of 0, every pixel input path needs at
least the insertion delay to its register at ff, plus the register's hold
time, which the flow's hold repair adds at the input. A short clock branch of
its own for the pixel port registers keeps both that delay and the output
loss small.

Verification
------------

The reference model (model/) and the self-checking testbench (tb/) are
written from this specification and doc/interface.rst. The testbench compares
every port of the RTL with the model in every cycle. Its workload run drives
full frames with compensation, aging and the IR model enabled, and prints
``FIGURE throughput_mpix_s`` (pixels sent per second of active video) and
``FIGURE latency_cycles`` (edges from input sample to output sample).

RTL freeze
----------

The RTL is frozen at commit ``0aae9ef``: ``rtl/`` and ``design.json`` are
unchanged from that commit on, and the first pass through clock tree,
routing and sign-off called for no RTL change. From here an RTL change needs
a reason from a report, a review finding or a failing test, and is named
with that reason in its commit and in runs/.
