Design review
=============

The plan was reviewed twice before the RTL was written, each time against
the requirements only, by working concrete cases through it. This table keeps
every finding that held, the fix that went into the specification, and the
testbench run or flow run that covers it. Runs named ``test=...`` are runs of
the testbench (doc/testplan.rst); the others are flow runs recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - Three 12-bit IR gains need 36 bits a zone, but the word is 32 bits and
       510 of 512 addresses are used, so the IR gain map does not fit the
       nine memories.
     - Each gain is stored as a 10-bit amount above unity and widened to
       ``2048 + 2a`` at the read.
     - ``test=workload``: zones with the IR gain clamped at 1,023 next to zones at 0, checked against the model.
   * - DR-2
     - High
     - After an odd number of ring accesses a pclk reset alone cleared the
       pclk side of the toggle handshake, so the held request was replayed
       after release. With pclk stopped a retry cancelled the toggle and stale
       data returned with an OK status.
     - Superseded by R2-1 below: either reset clears both sides, the ring
       side launches only while the pclk side reports that it is out of
       reset, an unanswered access is PENDING and later ones BUSY, and the
       minimum reset lengths cover both clocks.
     - ``test=resets +seed=1`` (odd access count then a pclk reset alone; pclk stopped between launch and take) and ``test=reset_sweep`` (a reset at every cycle of a transfer).
   * - DR-3
     - Medium
     - Coefficient and curve writes in vertical blanking met the IR model's
       reads and the line-0 prefetch, so some zones used old and some new
       values.
     - Gamma tables and aging curves are written to shadow copies and
       committed at the frame-start point. Coefficient writes are refused
       while the IR model runs.
     - ``test=regs`` (commit mid-frame takes effect at the next frame) and ``test=workload`` (coefficient writes refused while the IR model runs).
   * - DR-4
     - Medium
     - A buffer swap at the start-of-frame pair left pairs 0 to 31 on gains
       two frames old, and an early start of frame used line 1,900's gains.
     - The swap and the line-0 prefetch happen at the frame-start point,
       inside the minimum vertical blanking. A pair that arrives before its
       gains are ready passes unchanged and is flagged, and its frame makes
       no updates.
     - ``test=blanking`` (minimum blanking, one cycle short, early, late and missing sof) and ``test=malformed``.
   * - DR-5
     - Medium
     - IR on, off for 400 frames, then on again applied gains from an
       unrelated image for a frame.
     - IR gains are unity in a frame with the IR model off and in a frame
       that follows a frame in which the model did not run.
     - ``test=workload``: IR off for a frame with a new image, then on again, with unity gains in the frame after.
   * - DR-6
     - Medium
     - A whole 12 x 12 multiply with its adder takes about 10.25 ns at the
       slow corner against about 10.9 ns available in a stage.
     - Each multiplier is split over two stages as two partial products.
     - Placed timing at ss with scan, gates, derate and uncertainty, with the worst path of each pipeline stage, in the placement record of runs/.
   * - DR-7
     - Medium
     - With fully blocked channels the nearest cells were 170 to 1,260 um from
       most ``dout1`` pins, so about 250 pins would fail the 27.6 fF limit.
     - A 15 um band of standard-cell rows along every macro data edge holds
       the wrapper registers, and only the middle of each channel is kept for
       routing by a soft blockage.
     - The floorplan and scan rule check on the placed database: each SRAM read register within 100 um of its pin. The routed capacitance check waits for a routed layout (runs/grt-3.rst).
   * - DR-8
     - Medium
     - Synthesis settings move the cell count by up to half, while
       ``GAMMA_SEGMENTS`` moves it by a few thousand cells.
     - Cells are counted at the first synthesis with the closing settings,
       ``GAMMA_SEGMENTS`` is set to come nearest 37,000, and the planned size
       is corrected from that run if it stays far off.
     - The synthesis count record in runs/: first synthesis and the ``GAMMA_SEGMENTS`` sweep.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - High
     - The DR-2 fix let each side's handshake flops load the other side's
       synchronized toggle while in reset. A ring reset could then replay a
       request the pclk side had served, a pclk reset could copy an unserved
       request into the acknowledge, and with both resets from a random state
       the two toggles formed a loop with no fixed value.
     - Either reset clears the toggles, synchronizers and held request on
       both sides, released by each domain's own synchronizer. The request
       synchronizer is one flop longer than the reset synchronizer that
       clears it, the ring side launches only after the pclk side reports
       that it is out of reset, and an interrupted access is reported
       FAILED.
     - ``test=reset_sweep`` and ``test=resets +seed=1``: no access replayed or invented, FAILED for every reset between launch and response.
   * - R2-2
     - Medium
     - A fixed LFSR start value repeats the same rounding draws in every
       power-up session, so most tiles never step and the rest step about ten
       times too often.
     - The LFSR state is a ring register, saved and restored with the aging
       map while aging is disabled. A write of zero is refused.
     - ``test=aging``: LFSR saved with the map, restored after a reset, continuing from its saved state; a zero write refused.
   * - R2-3
     - High
     - Registers at edges 0 to 6 give seven cycles between the sampling edges
       at the two ports, against the limit of six.
     - Six register ranks: the rounding constant is added in the partial
       products of stage 4, and the final addition, clamp and bypass share
       stage 5. Latency is defined between the sampling edges.
     - Every run: each pair checked at the sixth sampling edge; ``FIGURE latency_cycles`` 6 from ``test=workload``.
   * - R2-4
     - Medium
     - A commit taken at the first pair of a frame comes after line 0's gains
       were fetched with the old aging curve, so line 0 mixed two curves.
     - The commit is taken at the frame-start point, before the line-0
       prefetch. A commit requested later waits for the next frame.
     - ``test=regs``: a commit requested before the frame-start point applies to line 0 of the next frame.
   * - R2-5
     - High
     - A pclk reset asserted asynchronously just before an edge could clear
       the address flops of an aging-map write unevenly while its write
       enable was still on, and overwrite another tile's stress.
     - The pclk domain is reset synchronously, both ways, so a write in
       progress completes and the address, data and enable flops clear at one
       timed edge. The minimum reset length includes the synchronizer.
     - ``test=aging``: a pclk reset during an aging update leaves every other tile's word unchanged.
   * - R2-6
     - Medium
     - The output budget counted from the mean clock arrival left out the
       insertion delay to the output registers, which comes straight out of
       the 4.27 ns at the TCON.
     - An insertion-delay limit of 2 ns at the slow corner joins the 300 ps
       skew rule for the clock tree, checked by the project's own clock script
       once the tree is built.
     - ``scripts/clock_tree.tcl`` on the clock tree of ``198ddb7``: port registers within 0.12 ns of the mean, but 4.56 ns of insertion to the pixel output registers at ss. On the routed and extracted layout (runs/route-1.rst) the same script reads 4.96 ns, and 14 port registers lie more than 0.3 ns from the mean. With the pixel branch of route-2 it reads 2.36 ns, and every pixel port register lies 2.3 to 3.3 ns before the mean. On run route-3 (far port registers placed at their ports, runs/route-3.rst) it reads 2.042 ns, with the port registers 2.41 to 2.82 ns before a mean of 4.36 ns; the flow's own inverter tree lowered the mean to 3.87 ns but put 2.93 ns on the output registers (run route-3b, runs/cts-2.rst). With repeaters on that tree's upper levels (runs/cts-3.rst) and the branch set again on the extracted layout, run route-5 reads a mean of 2.738 ns, 2.650 ns to the output registers and the pixel registers 0.21 to 0.48 ns before the mean, within sign-off's 0.5 ns but not the 0.3 ns here (runs/route-5.rst). Run route-6a reads 2.424 ns to the output registers against a mean of 2.803 ns, the output registers 0.49 to 0.63 ns before it (runs/route-6.rst). Missed, in signoff/pending.

Floorplan review at the 45% outline
-----------------------------------

The floorplan section for the 45% outline (columns against both core edges
with a spine between them, runs/grt-5.rst) was reviewed against the
requirements and the kit's SRAM views only, before its global route. The
rows below keep what held. The review's channel figures are estimates from
the views; the covering column gives what the runs measured.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F-1
     - High
     - The IR gain macros in row 1 (R0) open 72 port 0 pins into the 19 um
       south channel, which holds about 51 tracks after the rails, cell pin
       access and the router's derating. The channel table left out the
       derating and the nets passing through.
     - Mirror the outer rows so that a read edge, not port 0, faces the core
       edge, and count derated tracks with the nets passing through.
     - Run grt-5: the south edge overflows. Not built further, because the
       45% outline was left (F-13).
   * - F-2
     - High
     - The row segments in the 20 um channels outside the columns are cut at
       both ends and crossed by a single met4 strap, so one supply's rails
       and taps there float.
     - Make the outer channels at least one strap pitch (27.14 um) plus a
       strap wide, or keep rows out of them.
     - Not built: the outer channels exist only in the 45% variants, which
       were left (F-13). The route-1 floorplan has none.
   * - F-3
     - High
     - About 200 nets pass through the 110 um spine beside rows 4 and 5 (read
       data of rows 4 and 5, band sums, fetch addresses), against about 235
       derated tracks that the spine's own cells also use.
     - Widen the spine or keep routing-only space in it.
     - Run grt-5: the spine beside rows 3 to 5 is the worst region, and 17,436
       of 20,000 reported cells are routes laid over SRAMs.
   * - F-4
     - Medium
     - The two band-sum halves are stacked in rows 2 and 3, both R0, so each
       64-bit read-modify-write spans three channels.
     - Mirror one half so that both read edges face one channel.
     - Not built (F-13).
   * - F-5
     - Medium
     - Row 5's read data opens into the 22 um north channel, 0.9 mm above the
       pixel slot, and adds 64 nets to the spine.
     - Count them in the spine, or register the fetch at the spine end of the
       channel between rows 4 and 5.
     - Run grt-5, as F-3.
   * - F-6
     - Medium
     - The section gave no pclk entry or trunk, although with pin timing the
       insertion delay comes out of the output budget.
     - A short branch from the pin buffer for the pixel port registers, and
       a limit on insertion to the output registers.
     - ``flow/pixel_clock.tcl``: on route-2 the pixel output registers are at
       2.36 ns at ss (derated) against the tree's 4.57 ns mean, so the output
       budget holds but sign-off's port skew misses (signoff/pending). On
       route-3, with the two far output registers placed at their ports
       (``flow/port_registers.tcl``), every pixel output meets setup at ss,
       at 2.042 ns of insertion, and the port skew is 2.870 ns
       (runs/route-3.rst). On route-5, with the flow's own tree and the
       branch set again in the ECO stage, the port skew is within sign-off's
       limit at every corner and three pixel outputs miss setup by up to
       0.186 ns (runs/route-5.rst). On route-6a, with the input registers
       one repeater below the branch root and the outputs on it, every
       pixel output meets setup at ss (+0.255 ns), but the ECO stage's trim,
       which then matched only registers without brackets in their names,
       left the output registers 0.677 ns before the mean (runs/route-6.rst;
       fixed in ``98c4343``). On route-8, with that fix, port skew passes at
       every corner (0.480 ns at ss), every pixel output meets setup
       (+0.044 ns at ss), and the own check's 2 ns insertion (2.633 ns
       derated) and 0.3 ns window stay pending (runs/route-8.rst). On
       route-11 the port skew is 0.440 ns and the pixel outputs meet setup
       by +0.177 ns at ss, with the own check at 2.659 ns derated and 5
       output registers outside its window (runs/route-11.rst).
   * - F-7
     - Medium
     - The prose put addr0 on the west edge and addr1 on the east edge, but
       the views put addr0[1:0] on the south edge, addr1[1:0] on the north
       edge and addr1[8:7] on the south edge of the 2 KB macro (addr1[7:4] of
       the 1 KB macro on the south edge), and the 1 KB macro's clk0 on the
       south edge.
     - The pin sides are given by the kit's LEF and counted by
       ``scripts/channel_count.tcl`` from the database, not from the prose.
     - ``scripts/channel_count.tcl`` on the floorplans of grt-5 and grt-6.
   * - F-8
     - Medium
     - Met4 straps run through the row channels where the met4 data pins
       open and cut met3 tracks with their via stacks.
     - Feed the channel rails from the ends and drop the straps there.
     - Not built. The grid is unchanged from route-1.
   * - F-9
     - Low
     - 0.497 mm2 over 45% is 1.104 mm2 of open area, not 1.145 mm2.
     - The 1.145 mm2 includes the taps, one site in every 28 um of each row
       (1.6% of the open area); doc/plan.rst now says so.
     - doc/plan.rst, Floorplan.
   * - F-10
     - Low
     - Row segments under 14.46 um in the edge channels get no tap.
     - Keep edge channels at least 20 um, or rows out of them.
     - ``flow/geometry.tcl`` keeps 20 um edge regions in the 45% variants.
   * - F-11
     - Low
     - The flank arrangement puts port 0 edges against both core edges.
     - Face the outer rows to the core edges with a read port.
     - Run grt-6: both edges overflow.
   * - F-12
     - Low
     - No area budget for the pixel slot.
     - The slot holds 0.36 mm2 of open area, about 0.16 mm2 of cells at 45%.
     - Not measured by unit. The slot routed clean in grt-5 and grt-6.
   * - F-13
     - High
     - Found by the runs, not the review: at 45% half of the open area lies
       in channels 20 to 80 um wide, and the logic around the aging map, the
       band sums and the register file's tables needs more tracks there than
       the channels give. Wire length rose to 6.5 m (4.0 m on route-1).
     - Keep the routable floorplan of route-1 (28.2%), with utilization and
       the die-area goal in signoff/pending.
     - Runs grt-5 (overflow 73,174) and grt-6 (71,056).

Ring crossing after layout
--------------------------

Found by reasoning about the clear's spread on silicon after the block had
been laid out, not by a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C-1
     - High
     - A ring reset cleared the held request asynchronously to pclk. Falling
       just before the pclk edge that copies a write of ``GAMMA[1][1]``, it
       could turn the write into a write of ``CTRL`` or another register
       with part of the data.
     - The held request and the held answer have no reset and change only
       at a launch or when an access is done.
     - ``tests/cases/crossing_reset/run.sh``, case 1, which fails 6 of 40
       trials with the clears restored.
   * - C-2
     - High
     - A pclk reset cleared the ring side of the crossing at once, while the
       ring pipeline sampled it at a response edge, so the status byte or
       the read data could settle at a value that the status table does not
       allow.
     - The ring crossing reset takes ``pix_rst_n`` through two ``ring_clk``
       flops and asserts at the second edge.
     - ``tests/cases/crossing_reset/run.sh``, case 2 (4 of 40 trials fail
       with the old reset), and ``test=reset_sweep`` for the new edge.
   * - C-3
     - Medium
     - The constraints and the integrator's guide gave ``scan_en`` and
       ``test_mode`` input delays and a budget that no sign-off mode times,
       because case analysis holds both.
     - The guide says that their transitions are not timed and how long
       ``scan_en`` must settle around a capture pulse.
     - Not checked by any run (integrator's guide, Test mode).
