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
     - ``scripts/clock_tree.tcl`` on the clock tree of ``198ddb7``: port registers within 0.12 ns of the mean, but 4.56 ns of insertion to the pixel output registers at ss. On the routed and extracted layout (runs/route-1.rst) the same script reads 4.96 ns, and 14 port registers lie more than 0.3 ns from the mean. Missed, in signoff/pending.
