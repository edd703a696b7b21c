comp_engine test plan
=====================

The testbench ``comp_engine_tb`` drives ``comp_engine`` and the reference
model ``comp_engine_model`` from the same inputs and compares their functional
outputs, ``pix_out_*`` at both edges of ``pclk`` and ``ring_out_*`` at both
edges of ``ring_clk``. A difference is reported with its time, the signal and
both values. ``scan_out`` is not compared, because after scan insertion it
carries the last flip-flop of a chain. Beside the comparison, the testbench
checks at the ports what the comp_engine interface states directly, so a
fault shared by the model and the RTL is still found where the interface
fixes the answer.

Testbench
---------

``pclk`` runs at the period given by ``+period_ns`` (13.333 ns when absent)
and ``ring_clk`` at 40 ns, offset from ``pclk``. Inputs are driven on the
falling edge of their clock, so every value is stable at the sampling edge.
``scan_en`` and ``scan_in`` are held low, and so is ``test_mode`` except in
one step of the resets run. Both resets are low for 400 ns at the start, and
the comparison starts when they have acted.

Every run first reads ``ID`` and takes the number of gamma segments from
bits 7 to 0. The run fails at once if the model returns another number in
the same read. Every loop over the gamma tables, every gamma address and
every expected NO_REG status follows that number, so the testbench needs no
change when ``GAMMA_SEGMENTS`` changes. The aging curves always have 16
segments.
Resets driven by the tests are applied at instants at least 1 ns away from
every rising edge, at the minimum lengths of the interface (160 ns each)
unless a test says otherwise.

The pixel side keeps a queue of the pairs sampled at the input. Each pair
must leave exactly six edges later with the same ``pix_out_sof`` and
``pix_out_eol``. Its data are checked against one of three expectations set
by the test: unchanged (bypass, bad frames, enables off), a constant gain
(flat aging curves with slope 0 and IR gains at unity, so that the output is
``min((c * base + 1024) >> 11, 1023)`` whatever the aging map holds), or the
model alone. Pairs that a ``pix_rst_n`` may cut are accepted either way, and
pairs sampled while the pclk domain is in reset must not appear. While
``pix_out_valid`` is low, ``pix_out_sof`` and ``pix_out_eol`` must be low and
``pix_out_data`` must hold the last pair, or zero in reset.

The ring side checks that every byte leaves exactly 20 cycles after it
entered, that only bytes 3 to 7 of complete packets for node 6'h21 change,
and that ``ring_out_data`` is zero while ``ring_out_valid`` is low. The read
data of the tile row that a ``pix_rst_n`` cut during its aging update are the
one exception to the model comparison (see Notes). The ring master sends an
8-byte packet and collects it 20 cycles later, returning the read data and
status. Long transfers, such as the whole aging map, send one packet every 16
cycles, so each launch comes after the response of the one before.

The direct checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Latency of six cycles between the sampling edges, for every pair
     - Every run
   * - Ring forwarding delay of 20 cycles and unchanged foreign bytes
     - Every run
   * - ``ID``, with the same number of gamma segments as the model
     - Every run
   * - Reset value of every register, and of ``STATUS`` bit 13 (ready)
     - regs, resets
   * - Status code of every access the tests make
     - Every run
   * - ``STATUS`` sticky bits after each geometry error, and the bits in
       effect (8 to 13) around frame-start points
     - regs, blanking, malformed, workload
   * - ``FRAME_COUNT`` after each sequence of frames
     - regs, blanking, malformed, workload
   * - LFSR stepped three times for each updated tile, from the value written
     - workload, aging
   * - After a ``pix_rst_n`` in an aging update, each word of the row holds its
       old or its updated value, the updated words come first in column
       order, and every other word read keeps its value
     - aging
   * - Every aging-map write-back follows a read of its word, and the largest
       read to write-back count (see below)
     - Every run
   * - Every map word is written back once for each aged frame
     - workload

Aging-map read-modify-write
---------------------------

The plan requires every aging-map word to be written back within five cycles
of its read. The testbench measures this at the four aging macros
(``u_aging0`` to ``u_aging3``). The SRAM models in ``tb/sram_models.sv`` stand
in for the kit's OpenRAM models with the same timing, and log each selected
access of the macros that the testbench watches. At the end of the start-up
reset the testbench finds the four aging macros by instance name. A run in
which it does not find all four fails, so the measurement cannot be skipped
by building with the kit's models.

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - Read
     - The rising ``pclk`` edge at which the macro registers port 1 with
       ``csb1`` low, for the word at ``addr1``
   * - Write
     - The rising edge at which the macro registers port 0 with ``csb0`` and
       ``web0`` low, for the word at ``addr0``
   * - Ring write
     - A write to a map word for which the ring master launched a write packet
       within the last 64 ``pclk`` edges. It is not counted, and it clears the
       word's read.
   * - Write-back
     - Every other write. It must follow a read of the same word of the same
       macro since that word's last write, or the run fails.
   * - Read to write-back count
     - The number of ``pclk`` edges from the latest read of the word to its
       write-back
   * - ``aging_rmw_cycles``
     - The largest count of the run

Both edges are one edge after the SRAM wrapper samples its ``p1_en`` or
``p0_en``, so the count is the same as at the wrapper ports. The ring window
is counted in ``pclk`` edges because a ring write lands about eight edges
after its launch, or after ``pclk`` restarts when the resets run has stopped
it.

The workload run prints ``FIGURE aging_rmw_cycles``, which the goal
``bench_aging_rmw_cycles`` bounds. On the RTL of ``0aae9ef`` it gives 5
cycles over 4,080 write-backs (the function checks named under Mutants). Frames B and C of that run update every
band, so every one of the 2,040 map words must be written back exactly twice.
A word with another count fails the run, and when it was read last and never
written back (for example because the write-back would have come after the end
of the run), the message gives the edge of that read. The other runs print the
count of write-backs and the largest count, and check no total, because the
aging run cuts updates short with resets on purpose.

``tests/cases/aging_rmw_late/run.sh`` shows that a late write-back is caught.
It copies the project, applies ``late_writeback.patch`` to the copy of
``aging_update``, which delays the write-back by three cycles, and runs
``signoff --only design,bench,goals`` on the copy. It passes only when the
figure exceeds the goal's bound and the goal fails. Its run on the RTL of
``0aae9ef`` gave 8 cycles over 4,080 write-backs, with every run of the bench
passing, and the goal failed (8 against at most 5).

Ring crossing resets
--------------------

A zero-delay simulation clears every bit of a flop at once. On silicon the
clear reaches the bits about 1 ns apart, and a flop in the other clock domain
that samples them within that time takes a mix of old and cleared values.
``tests/cases/crossing_reset/run.sh`` models that spread. It builds the
testbench ``crossing_tb`` around ``comp_engine`` with Verilator, and the
testbench watches the held request, the ring side of the crossing and the held
answer of ``ring_slave``. When a reset net falls and one of these flops clears
in the same instant, the testbench holds a random subset of its bits at the
old value and clears them one at a time within 1 ns.

Case 1 drops ``ring_rst_n`` 0.1 to 0.9 ns before the pclk edge that copies a
write of ``GAMMA[1][1]``. After the resets it reads back ``CTRL``, ``STATUS``,
``AGING_SCALE``, the coefficients, the gamma and curve tables and an aging-map
word. Only ``GAMMA[1][1]`` may change, and only to the value written. Case 2
drops ``pix_rst_n`` at the same offsets before the response edge of a read of
``ID``, while byte 7 of a second read is at that edge. A launched read must
get OK with the ``ID`` value or FAILED, and a read that was not launched must
get BUSY. Each case runs 40 trials, five offsets for each of eight fixed
seeds, so that every run gives the same result.

The script runs the test on the RTL, then applies ``async_clear.patch`` to a
copy of ``rtl/`` in ``build/sim_own/crossing_reset`` and runs it again. The
patch restores the asynchronous clears of the held request and the held
answer, and lets ``pix_rst_n`` clear the ring side of the crossing at once.
The script passes only when the RTL passes and the copy fails, and it names
the cases that caught the copy. On the RTL of ``5fe994c``, in which those
flops have no reset and ``pix_rst_n`` reaches the ring crossing at the second
``ring_clk`` edge, all 80 trials pass. The copy failed 6 of the 40 trials
of case 1, where the pclk side wrote ``GAMMA[0][0]``, ``ROW_COEF[1]`` or ``CTRL``, or part of the data into
``GAMMA[1][1]``. It also failed 4 of the 40 trials of case 2, where the first
read answered PENDING. The script takes about 30 s. If you run the testbench
with ``+no_skew``, the copy passes as well.

The skew acts on flop outputs only, and every flop that samples them at one
edge sees the same value. A status byte mixed bit by bit, or a launch that
reaches some flops and not others, therefore does not appear in this
simulation. Case 2 catches the copy only through PENDING, and the second read
is refused in both designs, so it checks only that a refused read gets BUSY.
Only a few trials of each case catch the copy, so the result rests on the
draws of the fixed seeds. Clock-to-output delay, metastability and the skew of
the pclk-side flops that ``pix_xrst_n`` clears are not modelled.

Running
-------

Build with Verilator from the repository root, with the design files listed
in ``design.json``, ``tb/sram_models.sv`` and a behavioural
``sky130_fd_sc_hd__sdlclkp_1``:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module comp_engine_tb \
       tb/sram_models.sv <design files> <clock gate> model/comp_engine_model.sv tb/comp_engine_tb.sv

The SRAM models must come first, because their package is used by the
testbench. Under ``signoff`` they are the model of both SRAM macros in
``signoff/comp_engine.toml``.

Select a run with ``+test=NAME`` and, for the random traffic of ``resets``,
``+seed=N``. ``+max_errors=N`` (10 by default) sets how many errors end the
run early. Every run prints its steps as it goes, has a watchdog on simulated
time, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The workload run also
prints ``FIGURE throughput_mpix_s`` (pixels of whole lines leaving the DUT per
second of active video, from the port cycles and the period),
``FIGURE latency_cycles`` (the largest latency seen) and
``FIGURE aging_rmw_cycles``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Findings
     - Simulated
   * - ``+test=workload``
     - The aging map (2,040 words with codes from 0 to 1,023), LFSR, gamma
       tables, aging curves and ladder coefficients are restored and
       committed. A short frame is followed by two full 1080 x 1920 frames
       with compensation, aging and the IR model on. The images vary by tile
       and zone, with codes of 0 and 1023, tile gains of 0 and 4095, and
       zones whose IR gain is clamped at 1023 next to zones at 0. The gamma
       tables saturate in their top segment, and the loads of the first
       full frame are heavy enough that the running sum of the zone totals
       on the bus ladder passes several multiples of 2^20.
       Coefficient writes are refused while the IR model runs, and a sof
       arrives while it runs. The IR model is then off for a frame with a
       new image and enabled again, and the IR gains must stay at unity in
       the frame after. Compensation is cleared inside a frame. The LFSR,
       frame counts and the aged map are read back at the end.
     - DR-1, DR-3, DR-5, R2-3
     - 33 ms
   * - ``+test=regs``
     - Every register is read at reset, written and read back (all ones for
       the widths, distinct values against aliasing). Writes to read-only
       registers, addresses without a register (gamma segments at and above
       ``GAMMA_SEGMENTS`` included), guarded writes and reads of the aging
       map and ``LFSR`` while an enable is set or in effect, and an LFSR of
       zero must be refused. ``STATUS`` bits are cleared by writing ones. A commit written inside
       a frame applies at the next frame, line 0 included. ``CTRL`` is
       written to land two and one cycles before, at, and one cycle after
       the frame-start point.
     - DR-3, R2-4
     - 1.4 ms
   * - ``+test=resets +seed=1``
     - ``pix_rst_n`` alone and ``ring_rst_n`` alone hit pairs in flow and an
       access in flight, and an access follows in the first cycle after each
       reset ends. Both resets together start from random pixel and ring
       traffic, three times. An odd number of accesses is followed by a
       reset of either side alone. ``pclk`` is stopped after a launch, which
       gives PENDING and then BUSY, and either a ``pix_rst_n`` discards the
       write or a restart completes it. Last, in test mode, a ``ring_rst_n``
       falls and rises while ``pclk`` is stopped after an odd number of
       accesses, and the accesses after it must complete normally.
     - DR-2, R2-1
     - 0.5 ms
   * - ``+test=reset_sweep``
     - A ``pix_rst_n`` falls at every ``pclk`` cycle from before the launch
       of an aging-map access to after its response, and a ``ring_rst_n`` at
       every ``ring_clk`` cycle of the same span. After each, the word holds
       the old or the new value, and the next write reads back.
     - DR-2, R2-1
     - 0.4 ms
   * - ``+test=blanking``
     - Vertical blanking of exactly 4,096 cycles, horizontal blanking of 81
       cycles and then of exactly 32 cycles are compensated. One cycle less
       of each limit is flagged and passed unchanged. The run also sends a sof inside a frame, a frame
       of stray pairs without sof, a late sof after stray pairs, and stray
       pairs in vertical blanking.
     - DR-4
     - 0.7 ms
   * - ``+test=malformed``
     - Lines that are too long or too short, a missing eol, and frames with
       too few or too many lines are flagged. The first lines of the next
       frame are compensated again, with codes whose product with the gain
       lands within 64 below a rounding step of the output.
     - DR-4
     - 0.8 ms
   * - ``+test=aging``
     - One band is updated, the map and LFSR are read over the ring, the
       pclk side is reset, both are written back, and another band is
       updated from the restored LFSR. A ``pix_rst_n`` then falls 12 and 40
       cycles into the update of band 1, the tile rows around it are read
       back, and tile row 1 is written back with its old words.
     - R2-2, R2-5
     - 7.9 ms

Cases named in the runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - R2-1
     - A reset of either side during a transfer neither replays nor invents
       an access. The sweep places the reset at every cycle from before the
       launch to after the response. A pclk reset that reaches the ring side
       before the launch edge gives BUSY and no write, one that reaches it
       between the launch and the response edge gives FAILED even when the
       answer has arrived, and one after the response edge leaves the status
       of the access. A ring reset drops the packet.
   * - R2-2
     - The LFSR is saved and restored with the map. After the restore, the
       LFSR reads the saved value and then steps 102 times for the band that
       is updated, not from 32'h1D87_2B41.
   * - R2-3
     - The latency, counted between the sampling edges at the two ports, is
       six for every pair of every run.
   * - R2-4
     - A commit requested before the frame-start point applies to line 0 of
       the next frame too, with the next sof at the end of minimum vertical
       blanking.
   * - R2-5
     - A pclk reset during an aging-map write damages no other tile. Tile
       rows other than the one being updated keep their words, and each word
       of that row is either old or updated, with the updated ones forming a
       run from column 0.

Notes
-----

The IR ladder, the aging curves with slope and the aging update are checked
against the model only. In the R2-1 sweep the status follows from the
second ``ring_clk`` edge after ``pix_rst_n`` falls, at which the ring side of
the crossing enters reset: BUSY for a launch edge after it, FAILED for a
response edge after it, and the normal status otherwise.

In test mode the reset ports drive the reset nets directly, so the RTL's
flip-flops clear as soon as a reset port falls. The model clears the pclk side
of the ring crossing at once too, but the rest of the pclk domain only at the
next ``pclk`` edge. The difference cannot show at the ports, because no test
drives ``pix_rst_n`` low in test mode. The resets run pulses only
``ring_rst_n`` there, which reaches nothing in the pclk domain but the
crossing.

Which words of the row under update are written before a ``pix_rst_n``
depends on the schedule of the update, which the interface leaves free, so
the model cannot predict them. The testbench leaves the read data of that row
out of the model comparison and checks each word against its old value and
the model's updated value. It then writes the old words back over the ring to
both, so the comparison is exact again for the rest of the run.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic. With the logged SRAM models named as the macro models, the
function checks (lock, design, bench, coverage and mutants, two threads) on
the RTL of ``0aae9ef`` caught 29 of 30 and 19 of 20, with lines 99.5% and
branches 99.4% covered, the same as on commit ``0aae9ef`` with the kit's
models. On the RTL of ``5fe994c``, with the ring crossing's resets changed,
they caught 28 of 30 and 19 of 20, with the same coverage. The survivors of this and earlier draws are answered by the runs
named:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - Line-blanking counter stuck below its limit (frame_seq)
     - ``blanking``: an 80-cycle line blanking, then lines at the limit
   * - Seen toggle of the ring request never reset (ring_slave)
     - ``resets``: an odd number of accesses, then a ring reset in test mode
       with pclk stopped
   * - Bit 20 of the IR bus current inverted (ir_model)
     - ``workload``: a gamma slope that puts the bus current past 2^21
   * - Bit 0 of the blue band sum stuck at 1 (the ``u_band_hi`` read
       register)
     - ``aging``: stress scale 0 and a sparse image, so each band sum is
       added in whole and read back; seen to fail on a copy with the fault
   * - ``launch`` stuck at 0 in the ring ``busy`` term (ring_slave, line 84)
     - Proved to change no output of the unit while ``scan_en`` is low. It
       writes BUSY into byte 7 of a launched packet, and the response writes
       the status over that byte 14 edges later, so no test can kill it.
       ``tests/cases/ring_busy_proof/run.sh`` puts a gold and a mutant copy of
       the unit in a miter and runs SBY with smtbmc and z3 on the multiclock
       model. The induction holds every register of the two copies equal, with
       the synchronizer stages and the clock-gate latches, except the marked
       byte in the stage that the response counter names, and it keeps the
       launched packet valid around that byte. The survivor task passed by
       k-induction at depth 6 in 5 s. The observable task plants a busy term
       that is never set and failed on ``ring_out_data`` at step 54 in 22 s. It
       narrows its inputs to one command byte, a ``ring_clk`` edge every second
       step and a pclk side in reset, because z3 gave no answer within 20
       minutes without them. Both figures come from the run of ``run.sh`` on
       the RTL of ``0aae9ef``. The proof assumes that both copies power up with
       the same latch state and that ``scan_en`` stays low, as the comp_engine
       interface requires in functional operation (section Ports). With
       ``scan_en`` high the gates pass every edge, the request registers copy
       the forwarding pipeline, and the mutant does change ``acc_wdata``.
   * - ``zone_wait_q[2]`` inverted in the ``zone_next_q`` load (gain_fetch,
       line 289)
     - Proved to change no output of the unit, with ``ir_gain`` counted for
       compensated pairs only. The mutant loads ``zone_next_q`` in every cycle
       without a zone read arriving, from the IR read data, which the SRAM
       wrapper holds from the last read. It takes the gains of a zone one cycle
       after the original, and the read of pair 16 arrives long before the
       shift at pair 31 of the same line.
       ``tests/cases/zone_wait_proof/run.sh`` puts a gold and a mutant copy of
       ``gain_fetch`` in a miter with the real ``frame_seq``, ``mem_ports`` and
       IR gain wrappers, whose macros return free data at every step, and runs
       SBY with smtbmc and z3. It checks every output of the unit at every
       cycle, and ``ir_gain`` for every pair with ``pair_comp``. That the IR
       gain of other pairs reaches no port rests on ``gain_apply``, whose lanes
       select the bypassed code for them, and is not part of the proof. The
       aging curves and the aging words are tied to zero to spare z3 the
       products of the conversion, and Yosys checks in the same script that
       they do not reach the zone gains or ``ir_gain`` and that the zone gains
       reach no other output. The induction holds every other register of the
       copies equal and adds four invariants. Pairs are counted only in a
       frame. In the second half of a zone the read of pair 16 is in flight or
       both copies hold its data. The current zone gains match once the read
       after the frame-start point has arrived, and no pair is compensated
       within 8 cycles of that point. The survivor task passed by k-induction
       at depth 12 in 333 s. The observable task plants a load from the zone 0
       read instead and failed on ``ir_gain`` at step 32 in 103 s. It starts
       the sequencer just before a frame with compensation and the IR model on,
       with both copies in their reset state, and sends one line of pairs,
       because from reset a whole frame of 1,036,800 pairs comes before the
       first compensated pair. Both figures come from the run of ``run.sh`` on
       the RTL of ``0aae9ef``.
   * - A low partial-product bit of lane 5 (gain_lane), from an earlier draw
     - None found. It changes a sum bit below the rounding.
   * - ``pix_rst_n`` stuck at 1 in the data of the pclk crossing reset
       synchronizer (reset_sync in ``u_rst_pix_cross``, line 29)
     - None found, and not proved. With the mutant a pclk reset alone leaves
       the pclk side of the crossing running, and the ring side's cleared
       request toggle makes it take the held request again. That happens
       within about 170 ns of the fall, while the 12-cycle minimum keeps the
       rest of the pclk domain in reset, and the SRAM input registers and the
       register file ignore it. The acknowledge toggle then matches the
       cleared request toggle again. ``resets`` reads another register first
       after a pclk reset that follows an odd number of accesses, and ends
       such a run with a refused map write, whose replay outside the guard
       would change the word. Both checks pass with the mutant applied by
       hand.
