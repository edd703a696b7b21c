comp_engine interface
=====================

comp_engine sits between the timing controller (TCON) and the source-driver
path of a 1080 x 1920, 60 Hz OLED panel. It takes two pixels on every pclk
cycle of active video and returns them compensated for IR drop and aging,
exactly six cycles later. It is configured and read back over a byte-wide
register ring clocked by ``ring_clk``. This document gives what is seen at the
ports and in the registers. The internal design is in the design
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pclk``
     - in
     - 1
     -
     - Pixel clock, 75 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pclk-domain reset, active low
   * - ``pix_in_valid``
     - in
     - 1
     - pclk
     - A pixel pair is on ``pix_in_data``
   * - ``pix_in_sof``
     - in
     - 1
     - pclk
     - The pair is the first of a frame
   * - ``pix_in_eol``
     - in
     - 1
     - pclk
     - The pair is the last of a line
   * - ``pix_in_data``
     - in
     - 60
     - pclk
     - Pixel 0 (even column) R, G, B in [9:0], [19:10], [29:20]; pixel 1 in
       [39:30], [49:40], [59:50]
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_data``
     - out
     - 1, 1, 1, 60
     - pclk
     - The same pair after compensation, in the same layout
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 25 MHz, asynchronous to ``pclk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring-domain reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - Ring bytes from the upstream node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - Ring bytes to the downstream node
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: the reset ports drive the flip-flop resets directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - per chain
     - Scan chains 0 to 6 on pclk, chain 7 on ring_clk

``scan_en`` and ``test_mode`` must be low in functional operation.
``scan_out`` is low in the RTL, and the chains are stitched at scan insertion.

A subpixel code is a 10-bit unsigned value. Colors are numbered 0 (R),
1 (G) and 2 (B). Lane ``l`` of the pixel bus is the 10-bit field
``[10*l+9:10*l]``, so lanes 0 to 2 carry pixel 0 and lanes 3 to 5 carry
pixel 1.

Pixel interface
---------------

Every signal is sampled and launched on the rising edge of ``pclk``. There
is no backpressure. ``pix_in_sof`` and ``pix_in_eol`` are ignored while
``pix_in_valid`` is low.

A pair sampled at rising edge ``n`` is driven on the outputs from edge
``n + 5`` and sampled by the receiver at edge ``n + 6``, so the latency is six
cycles for every pair. ``pix_out_valid``, ``pix_out_sof`` and ``pix_out_eol``
repeat the inputs of the pair. While ``pix_out_valid`` is low,
``pix_out_sof`` and ``pix_out_eol`` are low and ``pix_out_data`` holds the
last pair sent (zero after reset).

Frame geometry
~~~~~~~~~~~~~~

A frame is 1,920 lines of 540 pairs. The pair that carries ``pix_in_sof``
is pair 0 of line 0, and the pair that carries ``pix_in_eol`` ends its
line. Pixel ``x`` of a line is column ``2p`` or ``2p + 1`` of pair ``p``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Pairs per line
     - 540
   * - Lines per frame
     - 1,920
   * - Horizontal blanking: from the last pair of a line to the first pair of
       the next
     - at least 32 cycles (31 cycles without a pair)
   * - Vertical blanking: from the last pair of a frame to the pair with
       ``pix_in_sof``
     - at least 4,096 cycles
   * - Frame period at 60 Hz
     - 1,250,000 cycles, of which 1,036,800 carry pairs

``pix_in_valid`` may be low between the pairs of a line.

Frames, enables and tables
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine works frame by frame. A frame ends with the pair that carries its
1,920th ``pix_in_eol``. The frame-start point follows 4,080 cycles later, in
vertical blanking: at that edge the enables and table commits written before
it take effect, and the IR gain buffers are swapped. The engine is ready for
the next frame 16 cycles after the frame-start point, which gives the 4,096
cycles of minimum vertical blanking. After reset the engine is ready at once,
with every enable off, so the first frame after reset always passes unchanged.

A frame that starts while the engine is ready and keeps to the geometry
above is a good frame. A good frame with compensation enabled is compensated.
Every pair of a good frame, compensated or not, adds its drive current to the
tile and zone loads.

The enables and their effect:

.. list-table::
   :header-rows: 1

   * - Enable
     - Effect in a good frame
   * - Compensation (``CTRL.COMP_EN``)
     - Pairs are multiplied by the tile aging gain and the zone IR gain.
       Otherwise they pass unchanged.
   * - Aging accumulation (``CTRL.AGING_EN``)
     - Each band's stress is added into the aging map.
   * - IR model (``CTRL.IR_EN``)
     - At the end of the frame the IR model computes the zone gains for the
       next frame.

The IR gain is unity in a frame whose IR model enable is off, and in a frame
that follows a frame in which the IR model did not run. So after the IR enable
is set, the gains stay at unity for one frame, and gains are never taken from
an unrelated image.

Geometry errors
~~~~~~~~~~~~~~~

A pair that breaks the geometry sets a sticky bit in ``STATUS``, and it and
every later pair of its frame pass unchanged, at the same latency, and add
nothing to the loads. Such a frame is a bad frame: its band updates that have
not started are skipped, its IR model does not run, and no buffer swap
follows it.

.. list-table::
   :header-rows: 1

   * - Case
     - Status bit
     - Result
   * - ``pix_in_sof`` before the engine is ready (in vertical blanking, or
       inside a frame)
     - ``EARLY_SOF``, and ``IR_OVERRUN`` if it arrives while coefficient
       writes are refused because the IR model runs
     - The new frame is bad from its first pair. A frame that it cuts short is
       bad as well, and the frame-start point after it is cancelled.
   * - A line whose ``pix_in_eol`` is not on pair 539, or pair 539 without
       ``pix_in_eol``
     - ``LINE_LENGTH``
     - The pair with the error and the rest of the frame pass unchanged
   * - The first pair of a line less than 32 cycles after the last pair of
       the line before
     - ``SHORT_HBLANK``
     - As above
   * - A pair with ``pix_in_valid`` outside a frame and without
       ``pix_in_sof``
     - ``STRAY_PAIR``
     - The pair passes unchanged

The pair counter keeps counting in a line that is too long, and an early
``pix_in_eol`` still ends its line, so a bad frame still ends at its 1,920th
``pix_in_eol``. Every pair of a bad frame is still checked, so later errors
set their bits too. A ``pix_in_sof`` in vertical blanking does not make the
frame before it bad: its band 59 update and IR model still run, but the
frame-start point is cancelled and no swap follows.

Register ring
-------------

The ring carries bytes with a valid strobe on ``ring_clk``. Every byte that
enters on ``ring_in`` leaves on ``ring_out`` exactly 20 cycles later: a byte
sampled at rising edge ``n`` is sampled by the downstream node at edge
``n + 20``. The engine changes only the response bytes of packets addressed
to it, and it never stalls the ring. While ``ring_out_valid`` is low,
``ring_out_data`` is zero.

Packet format
~~~~~~~~~~~~~

A packet is a run of consecutive valid bytes. A gap of at least one cycle
without valid separates packets.

.. list-table::
   :header-rows: 1

   * - Byte
     - Sent by the master
     - Filled by the engine
   * - 0
     - Command: [7:6] is 2'b10 for a read and 2'b11 for a write, [5:0] is the
       node number, 6'h21 for this engine
     -
   * - 1, 2
     - Register address [15:8], [7:0]
     -
   * - 3 to 6
     - Write data [31:24] to [7:0]; zero for a read
     - Read data [31:24] to [7:0] of a read
   * - 7
     - Zero
     - Status

A packet for this engine with fewer than eight bytes launches nothing and
passes unchanged. Bytes after the eighth pass unchanged. A packet whose
command bits are not 2'b10 or 2'b11, or whose node number differs, passes
unchanged.

Timing of an access
~~~~~~~~~~~~~~~~~~~

The engine launches the access one cycle after it samples byte 7, and
carries it to the pclk domain by a toggle request with held address and data.
The response is decided when byte 3 of the packet reaches the output register,
14 ring cycles after the launch, and is written into bytes 3 to 7. When pclk
runs, every access is answered within that window, which is why the
forwarding delay is 20 cycles.

Bytes 3 to 6 of a read that is answered carry its data, which is zero unless
the status is OK. Bytes 3 to 6 of a write, and of a read that is not answered
(BUSY, PENDING or FAILED), pass as the master sent them.

Only one access is outstanding at a time. An access is outstanding from its
launch to its response edge, and one that went PENDING until its answer
arrives, so the next packet must launch at least 15 cycles after the one
before it. A packet that launches earlier gets BUSY.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 8'h01
     - OK
     - The access was done. A read's data is in bytes 3 to 6.
   * - 8'h02
     - BUSY
     - Not launched: an earlier access is still outstanding, or the pclk
       domain is in reset or has not reported since a reset
   * - 8'h03
     - PENDING
     - Launched but not answered in time (pclk stopped or slow). Later
       accesses get BUSY until the answer arrives or a reset discards the
       access. A late write may still take effect.
   * - 8'h04
     - REFUSED
     - The register cannot be written now (see the register map), or is read
       only. Nothing changed.
   * - 8'h05
     - NO_REG
     - No register at this address. Nothing changed.
   * - 8'h06
     - FAILED
     - A pclk reset reached the ring side of the crossing between the launch
       and the response edge, even if the answer had arrived. A write may or
       may not have taken effect.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

The request and acknowledge toggles, their synchronizers and the flag that
marks an access outstanding are cleared by either reset, and released in each
domain by its own synchronizer. The held request and the held answer have no
reset, so the request changes only at a launch and the answer only when an
access is done. The ring side launches only after a flag from the pclk domain
says that the pclk side is out of reset. So a reset of either side never
replays an access or invents one.

A pclk reset reaches the ring side of the crossing at the second rising edge
of ``ring_clk`` after ``pix_rst_n`` falls, and the rest of the ring domain
keeps running. An access launched at that edge or earlier reports FAILED if
its status is filled after that edge. One whose status is filled at that edge
or earlier reports as usual (OK with its data if it was answered, PENDING if
not).

A ring reset drops the packets in the ring pipeline, so an access that it
interrupts gets no response, and the master cannot tell whether its write
took effect. The pclk side of the crossing enters reset at the second rising
edge of ``pclk`` after ``ring_rst_n`` falls. A write that it takes at the
first rising edge of ``pclk`` after the fall, or earlier, completes, and a
request that it would take later is dropped.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Bits not listed read as
zero and ignore writes. Writes to the gamma tables and aging curves go to
shadow copies, and reads return the shadow copies. ``CTRL.COMMIT`` copies
every shadow table into the live tables at the next frame-start point, so a
frame never mixes two curves.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 16'h0000
     - ``ID``
     - RO
     - 32'hC0E1_01xx
     - Block identifier: [31:16] 16'hC0E1, [15:8] version 1, [7:0]
       ``GAMMA_SEGMENTS``
   * - 16'h0001
     - ``CTRL``
     - RW
     - 0
     - [0] ``COMP_EN``, [1] ``AGING_EN``, [2] ``IR_EN``; [3] ``COMMIT``:
       writing 1 requests a commit, writing 0 has no effect, and it reads 1
       until the frame-start point performs it
   * - 16'h0002
     - ``STATUS``
     - RW1C, RO
     - 32'h0000_2000
     - Sticky, cleared by writing 1: [0] ``EARLY_SOF``, [1] ``LINE_LENGTH``,
       [2] ``SHORT_HBLANK``, [3] ``STRAY_PAIR``, [4] ``IR_OVERRUN``.
       Read only: [8] compensation in effect, [9] aging accumulation in
       effect, [10] IR model in effect, [11] IR gains in use, [12] inside a
       frame, [13] ready for a frame
   * - 16'h0003
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] good frames, [31:16] bad frames, each counted when the frame
       ends (at its last pair, or at the ``pix_in_sof`` that cuts it short)
       and wrapping
   * - 16'h0004
     - ``AGING_SCALE``
     - RW, guarded
     - 16
     - [4:0] stress scale of the aging update
   * - 16'h0005
     - ``LFSR``
     - RW, guarded
     - 32'h1D87_2B41
     - State of the stochastic-rounding LFSR; a write of zero is refused
   * - 16'h0100 + r, r = 0 to 29
     - ``ROW_COEF[r]``
     - RW, guarded
     - 0
     - [11:0] column-ladder segment at zone row r
   * - 16'h0120 + c, c = 0 to 16
     - ``BUS_COEF[c]``
     - RW, guarded
     - 0
     - [11:0] bus-ladder segment at zone column c
   * - 16'h0140 + k, k = 0 to 2
     - ``COLOR_COEF[k]``
     - RW, guarded
     - 0
     - [11:0] drop-to-gain factor of color k
   * - 16'h1000 + 16'h0100 k + s, s below ``GAMMA_SEGMENTS``
     - ``GAMMA[k][s]``
     - RW, shadow
     - 0
     - [10:0] base current, [18:11] slope of segment s of color k
   * - 16'h2000 + 16'h0010 k + s, s = 0 to 15
     - ``CURVE[k][s]``
     - RW, shadow
     - base 12'h800, slope 0
     - [11:0] base gain, [19:12] slope of aging-curve segment s of color k
   * - 16'h4000 + 16'h0200 m + a, m = 0 to 3, a = 0 to 511
     - ``AGING_MAP``
     - RW, guarded
     - not reset
     - Word a of aging macro m: codes of R in [9:0], G in [19:10], B in
       [29:20]

Guarded registers refuse writes at these times:

.. list-table::
   :header-rows: 1

   * - Registers
     - Refused while
   * - ``AGING_SCALE``, ``LFSR``, ``AGING_MAP``
     - ``COMP_EN`` or ``AGING_EN`` is set, or either is in effect. Reads of
       ``AGING_MAP`` and ``LFSR`` are refused then too, because the gain
       fetch and the aging update own the macros and step the LFSR word by
       word.
   * - ``ROW_COEF``, ``BUS_COEF``, ``COLOR_COEF``
     - The IR model runs: from the end of a good frame with the IR model in
       effect until 4,080 cycles later

Tile row r of the aging map is in macro ``r mod 4`` at word
``34 * (r div 4) + t`` for tile column t. To save the map before power-down,
clear ``CTRL`` and wait for the next frame-start point, or reset the pclk
domain, then read the words. Restore it the same way before you set the
enables. Save ``LFSR`` with the map, because a fixed start value after every
power-up would repeat the same rounding draws each session. Read ``LFSR``
before you reset the pclk domain, because the reset sets it to its reset
value.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A shadow-table write and the commit at the same frame-start point
     - The commit copies the value from before the write. The write reaches
       the live table at the next commit.
   * - A ``CTRL`` write in the cycle of the frame-start point
     - The frame-start point takes the old value
   * - A ``STATUS`` clear and a new error in the same cycle
     - The bit is set
   * - A ring access to the aging map against the gain fetch or the aging
       update
     - Cannot happen: the access is refused while they may run
   * - A coefficient write against the IR model's read
     - Cannot happen: the write is refused while the model runs
   * - The aging update's write against a gain-fetch read of one macro
     - Cannot happen: the update of band b runs when no line reads tile row b
   * - A pclk reset during an aging update
     - Each word of the band being updated is left either as it was or
       updated, in column order; every other word keeps its value. Which
       words were written depends on the update's schedule, which is free.
   * - An IR model write against a gain-apply read
     - They use different buffers, and the swap waits for the model

Resets
------

Each reset is asserted asynchronously at the port and acts through a
two-flop synchronizer in its domain. The pclk flip-flops are cleared at the
second rising edge of pclk after ``pix_rst_n`` falls, so the receiver sees
``pix_out_valid`` low at the third edge. They leave reset at the second edge
after ``pix_rst_n`` rises, so the first pair accepted is the one sampled at
the third edge.
The ring domain enters reset at once and leaves it at the second rising edge
of ``ring_clk`` after ``ring_rst_n`` rises, so the first byte accepted is the
one sampled at the third edge. That byte starts a packet, so
``ring_in_valid`` must not be high at both the second and the third edge. A
domain in reset accepts nothing at its ports: pairs and ring bytes sampled
then are dropped, and ``pix_out_valid`` and ``ring_out_valid`` are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``pix_rst_n``
     - 12 pclk cycles, with ``ring_clk`` running
     - Pixel pipeline, sequencer, registers, tables, IR model, aging update,
       both sides of the ring crossing
     - Aging map, band sums, zone loads and IR gain memories; the rest of the
       ring domain
   * - ``ring_rst_n``
     - 4 ring_clk cycles, with ``pclk`` running
     - Ring forwarding pipeline and packet state, both sides of the ring
       crossing
     - Everything in the pclk domain but the crossing

Each minimum covers three periods of the other clock plus two of its own, so
that the reset reaches the crossing in both domains. In test mode the reset
ports drive the flip-flop resets directly, so the flip-flops clear as soon as
a reset port falls.
