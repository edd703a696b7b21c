# comp_engine

comp_engine is the OLED IR-drop and aging compensation engine of a DSI display
driver. It sits between the timing controller and the source-driver path of a
1080 x 1920, 60 Hz panel, takes two pixels on every cycle of a 75 MHz pixel
clock and returns them six cycles later, each subpixel multiplied by a tile
aging gain and a zone IR gain. It estimates the drive current of every
subpixel it sends, adds the stress of each 32-line band into a log-coded aging
map, and runs a resistive-ladder IR model over 510 zone loads at every frame
end. A byte-wide register ring on its own 25 MHz clock loads the tables and
saves the aging map. The block is one flat level on sky130hd with nine SRAMs,
built with OpenROAD-flow-scripts.

![Routed layout](runs/comp_engine_routed.png)

The picture shows the routed layout of run route-11 (runs/route-11.rst; met1
blue, met2 red, met3 green, met4 orange, met5 straps violet; the SRAMs' own
met2 shows red inside them), drawn from its GDS by
`scripts/routed_picture.py`: the nine SRAMs in two columns against a 40 um
east channel, the 200 um column channel between them, and standard cells on
the 250 um west strip, in the row-3 slot and in bands along the SRAM data
edges.

## Status

The block is **not signed off**. The figures below come from run route-11
(record runs/route-11.rst), unless a row names another run: `make signoff
SIGNOFF_FLAGS=--record` with an empty build folder and 5 threads at commit
`5fe994c` with `PCLK_GATE_LOAD_FF=40` in the environment, which `fd6da2d`
makes the default. The head's ECO stage differs from that run's only in
the retry after routing violations (`6c0e988`), which no round of
route-11 needed. Release 1.0 (runs/release-1.0.rst, commit `3950406`) is
still the last release.

Route-11's own sign-off ended in SIGNOFF FAIL with 26 checks passing:
`clocks` and `electrical` failed only because their pending rows had
nothing left to cover, and `rebuilt` because `views/` held route-8's
models. Commit `453a603` removes both rows and puts route-11's models in
`views/`, and `signoff run` at that commit on route-11's build gives
**SIGNOFF OPEN** with 30 checks passing and only the die-area goal open.
Every setup, hold, recovery and removal item of both modes at ss, tt and
ff passes (worst setup +0.177 ns on a pixel output, worst hold +0.049 ns
on a shift-mode output at ff), and so do clock-pin slew at tt (136.7 ps
against 150 ps), port skew (0.440 ns at ss against 0.5 ns) and every slew
and capacitance item. Open in `signoff/pending`: the die-area goal, and
the own checks utilization, clock tree and layer RC fit.

The RTL changed after layout in `5fe994c`, which route-11 is the first
layout of. No reset may now clear, at a time not tied to the reading
flop's clock, a flop that the other clock domain or running logic samples:
the held request and the held answer of the ring crossing have no reset,
and the ring crossing reset follows `pix_rst_n` at the second `ring_clk`
edge instead of at once (doc/interface.rst, Crossing and resets). The own
test `tests/cases/crossing_reset/run.sh` fails on the RTL before that
change (10 of 80 trials, a write landing on another register and PENDING
for an answered read) and passes after it.

The floorplan stays at 28.2% utilization: three floorplan topologies at or
near the specification's 45% outline overflowed in global routing (runs
grt-1 to grt-3, grt-5 and grt-6), so utilization and the die-area goal are
pending.

comp_engine is one flat level, so flat timing across a hierarchy does not
apply: every sign-off timing run already sees the whole layout.

| Closed | Open |
| --- | --- |
| Specification, interface, review tables, test plan; RTL at `5fe994c` | Utilization 28.2% against 45%, die area 4.92 mm2 against 3.76 mm2 |
| RTL, reference model, testbench (7 runs), coverage and mutants in CI; gatesim on both netlists; aging read-modify-write 5 cycles | Layer RC fit 39.8% against 95% |
| Ring crossing resets: own test `crossing_reset` in CI | Own check clock tree: the specification's 2 ns insertion (2.659 ns derated) and 0.3 ns window (5 output registers up to 0.400 ns before the mean at ss) |
| Setup, hold, recovery and removal in func and shift mode at ss, tt and ff (worst setup +0.177 ns, worst hold +0.049 ns) | The bench takes 41 to 48 s against its 40 s aim |
| Clock-pin slew at tt (136.7 ps) and port skew at every corner (pclk 0.440 ns at ss against 0.5 ns) | The transitions of `scan_en` and `test_mode`, which no sign-off mode times |
| Slew, capacitance and fanout at every corner; no SRAM address or mask pin over the flow's 1.0 ns limit | |
| Routing: no overflow, no router violation, no antenna net; drc and lvs pass, with the fill in the GDS | |
| Equivalence, RTL match, crossings, structure, IR drop 0.24%, power 138.3 mW | |
| Stage margins: setup changes 0.059 ns from global route to extraction, within 0.3 ns | |
| Hand-off views (`make views`), rebuilt from route-11 and committed; integrator's guide; own checks scan shift (8 chains), reset simulation and stage margins pass | |
| Both proved mutant survivors unable to change a port under the assumptions that doc/testplan.rst states (SBY with z3; `make proofs`, in CI) | |

### Release 1.0

Release 1.0 (record runs/release-1.0.rst, views from commit `3950406`)
contains:

- the RTL, reference model and testbench, frozen at `0aae9ef`, with the
  specification, interface, design review and test plan under `doc/`;
- the physical flow on OpenROAD-flow-scripts (`flow/`), from synthesis with
  scan stitching through clock tree, routing, the ECO stage and metal fill;
- the hand-off views that `make views` builds: GDS with fill, abstract LEF,
  Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, netlist, SPEF at
  each corner and the plain SDC of func and shift mode;
- the integrator's guide, `doc/integration.rst`;
- the sign-off configuration with the locked limits and the pending list,
  the project's own checks and the proofs of the two surviving mutants.

It ended SIGNOFF OPEN with 25 checks passing (setup -0.123 ns on four
clock-gate enables and -0.431 ns on two pixel outputs, port skew 3.31 ns,
68 slew and 7 capacitance misses, 2 antenna nets). The views under `views/`
are route-11's since the commit that records that run.

### Since route-8

Route-8 (runs/route-8.rst) was the deciding run of the RTL before the ring
crossing change: all timing met, with 9 slew misses at ss, one SRAM output
over its capacitance limit and 384 clock pins over the slew limit at tt.
Route-11 closes all three, the first by the ECO stage's driver step in
rounds that start with at most 30 misses (`effbd9a`), the last by the
`clkbuf_8` that drives the registers of each clock gate with more than
40 fF of estimated load. Route-9 (runs/route-9.rst) had the same buffers
on route-8's RTL, and its ECO stage stopped after DRT-1231.

Route-10 (runs/route-10.rst), the same RTL without the gate buffers, ran
beside route-11 and stopped in its ECO stage: the first round's route
stalled at 130 met1 and met2 violations at pins of cells that the ECO had
not moved, and neither routing the named nets again nor unrouting every
net within 5 or 15 um of them (`6c0e988`) changed the count.

Weaknesses found and not fixed:

- An ECO round repairs on the parasitics from before its own routes; the
  third round is there for what the second round's routes leave.
- The pixel branch trim moves the branch in whole `clkbuf_16` stages of
  about 0.2 ns and tunes only the last stage's buffer.
- The flow's own tree does not balance free against gated registers (0.33
  ns apart in trial t1 of runs/cts-4.rst), and the bounded groups raised the
  pclk mean by about 0.13 ns; with the mean at 2.8 ns, the own check's 2 ns
  insertion and 0.3 ns window cannot both hold.
- `u_zone.u_macro/dout1[0]` took a 234 um detour in route-8 (probe in
  runs/route-6.rst); in route-11 its load is 22.07 fF at tt, but which
  shapes blocked the short way was never read.
- Route-8's make was started twice in its folder; its record is the second
  start. Route-11 ran with the gate-buffer setting in the environment, and
  at a commit whose stage keys did not yet contain it.
- The ECO stage's first round can stall at routing violations that no
  retry clears (route-10, 130 violations; route-9, 158 and 220); the cause
  has not been found, and route-11's layout did not meet it.
- The survivor mutant `pix_rst_n` stuck at 1 in the pclk crossing
  synchronizer's data is neither killed nor proved (doc/testplan.rst,
  Mutants); the 12-cycle minimum pclk reset hides the replay it causes.
- The own test `crossing_reset` models the clear's spread on flop outputs
  only, and catches the old RTL in 10 of 80 fixed-seed trials
  (doc/testplan.rst, Ring crossing resets).
- The ECO trials ran their rounds without the project make's
  `STAGE_MARGINS=1`, so their estimates used the platform's wire RC, not
  the layer fit; their figures are near the flow's, not equal to them.

Runs recorded and set aside: margins-1 and eco-2 (from the release's
databases; runs/margins-1.rst, runs/eco-2.rst), eco-3 (runs/eco-3.rst),
route-3b (runs/cts-2.rst), eco-4 (runs/eco-4.rst), cts-3 and cts-4 (clock
tree trials, runs/cts-3.rst, runs/cts-4.rst), route-4 (runs/route-4.rst),
route-5 (runs/route-5.rst), route-6a and route-6b (runs/route-6.rst, with
trials eco-5 and eco-6), route-7 (stopped, runs/cts-4.rst), trials eco-7
and eco-8a (runs/route-8.rst), route-9 and trial eco-8b (stopped,
runs/route-9.rst), route-8 (the deciding run of the RTL before `5fe994c`,
runs/route-8.rst) and route-10 (stopped, runs/route-10.rst).

## Targets and results

Figures come from run route-11 (commit `5fe994c`, gate buffers at 40 fF) unless the row names another run;
`runs/index.rst` lists each run with its commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s` |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles` |
| Aging read to write-back | at most 5 pclk cycles | 5 | `bench_aging_rmw_cycles` |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 on `5fe994c` (29 of 30 on `0aae9ef`) | mutants, doc/testplan.rst |
| Cells | about 37,000 planned, 74,000 ceiling | 65,641 at synthesis; 62,443 logic cells in the layout; cell area 0.588 mm2 | size, runs/signoff.csv |
| Starting utilization | 45% | 28.2% at floorplan (pending); the 45% outlines overflow by 73,174 and 71,056 | `scripts/utilization.tcl`; runs grt-5, grt-6 |
| Outline | about 3:2, long edge west, die at most 3.76 mm2 | core 1,856.56 x 2,600.32 um, die 1,876.8 x 2,622.08 um (1.4:1, 4.92 mm2, pending) | goals |
| pclk setup at ss, routed and extracted | 13.333 ns, 0.4 ns uncertainty, 5% derate | met: +0.180 ns on registers, +0.177 ns on the pixel outputs; met at tt and ff | slack |
| Hold at ss, tt and ff | met | met in both modes at every corner: func +0.481 / +0.160 / +0.102 ns, shift-mode outputs +0.478 / +0.157 / +0.049 ns at ss / tt / ff | slack |
| Port registers against the mean arrival | within 300 ps (sign-off: 500 ps with macros) | sign-off: 0.440 / 0.281 / 0.212 ns at ss / tt / ff, met; own check: 5 pixel output registers 0.301 to 0.400 ns before the mean of 2.733 ns at ss (pending against 0.3 ns) | clocks, own check `scripts/clock_tree.tcl` |
| Insertion delay to pixel output registers | under 2 ns at ss | 2.659 ns derated (pending; route-8: 2.633 ns) | own check `scripts/clock_tree.tcl` |
| Global route overflow | none | 0 | flow log |
| Antenna | none | 0 nets (route-4 to route-11) | antenna |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 30 checks pass, the die-area goal open (`signoff run` at `453a603` on route-11's build; route-11's own run: SIGNOFF FAIL on two spent pending rows and route-8's views) | route-11 |
| Static IR drop | within 3% per rail | 0.24% (4.33 mV), estimate on the SRAMs' Liberty power; power 138.3 mW | ir, power |
| Layer RC fit | within 10% on 95% of nets over 100 um | 39.8% of 6,218 nets (pending) | own check `scripts/rc_fit.tcl` |
| Setup shift from global route to extraction | within 0.3 ns | 0.059 ns (+0.225 ns at global route, +0.167 ns extracted) with the stage margins applied | own check `scripts/stage_margins.tcl` |
| Bench time | 40 s | 45 s in route-11 (41 s on a quiet machine) | bench |

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` (installed on the machine) | the project's sign-off: bench, coverage, mutants, timing, layout and decks |
| OpenROAD-flow-scripts at `$FLOW_HOME`, with Yosys and OpenROAD | synthesis to placement |
| sky130A at `$PDK_ROOT` | standard cells (sky130_fd_sc_hd) and the SRAM macros |
| Verilator 5 | testbench, through `signoff`, and the ring crossing reset test |
| Icarus Verilog 13 | scan shift and four-state reset simulations (`scripts/scan_shift.sh`, `scripts/reset_sim.sh`) |
| Python 3 | technology set-up and stage keys |
| SymbiYosys with z3 (`.ci/run` installs z3) | the proofs of the two surviving mutants (`make proofs`) |
| KLayout's Python module (`$PYTHON_EXE`) | the routed layout picture (`scripts/routed_picture.py`) |

## Running

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, synthesis to global placement with scan stitching and the flow's own checks, the floorplan, chain and flow checks with their broken cases, `signoff run --early` on the placed database, the reset simulation, the ring crossing reset test (`tests/cases/crossing_reset/run.sh`), the broken-input cases of the views, fill and own-check scripts, and the two mutant proofs; prints `ci: N passed, N failed` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make proofs` | the SBY proofs that two of the surviving mutants change no port (`tests/cases/ring_busy_proof`, `tests/cases/zone_wait_proof`; about 8 minutes) |
| `make place` | synthesis, floorplan, placement and scan stitching, one database per step under `build/flow` |
| `make finish` | clock tree, global and detailed routing, the ECO stage, fill and GDS (`make cts`, `grt`, `route`, `eco` stop earlier) |
| `make views` | hand-off views in `build/views` from one finish (`scripts/views.sh`): GDS, abstract LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner, plain SDC of func and shift |
| `make signoff` | the whole build, `signoff run` and the project's own checks (`scripts/own_checks.sh`); about 2 h 45 min on 8 threads, 3 h 55 min on 5 beside another run; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-place` | the floorplan and scan rule check on the placed database |
| `make utilization` | utilization as the specification defines it |
| `make own-scan-shift`, `own-reset-sim`, `own-clock-tree`, `own-stage-margins`, `own-rc-fit` | each own check alone |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes (`flow/README.md`).

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | the design specification, with floorplan, clocking and budgets |
| `doc/interface.rst` | ports, frame geometry, register ring, registers and resets |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/testplan.rst` | the testbench runs and what each covers |
| `doc/integration.rst` | the integrator's guide: outline, pins, power, clocks, budgets, resets, scan |
| `views/` | the committed abstract LEF and Liberty models, generated by `scripts/views.sh` |
| `flow/README.md` | the physical flow, its hooks and the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
