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

The picture shows the routed layout of run route-3 (runs/route-3.rst; met1
blue, met2 red, met3 green, met4 orange, met5 straps violet; the SRAMs' own
met2 shows red inside them), drawn from its GDS by
`scripts/routed_picture.py`: the nine SRAMs in two columns against a 40 um
east channel, the 200 um column channel between them, and standard cells on
the 250 um west strip, in the row-3 slot and in bands along the SRAM data
edges.

## Status

The block is **not signed off**. The figures below come from run route-3,
the whole build and sign-off of commit `2e35ecc` (`make signoff
SIGNOFF_FLAGS=--record` with an empty build folder, 8 threads; record
runs/route-3.rst), unless a row names another run. Release 1.0
(runs/release-1.0.rst, commit `3950406`) is still the last release.

Route-3 ends in **SIGNOFF FAIL**: 23 checks pass; antenna, slack, clocks,
electrical and the die-area goal are open, each in `signoff/pending` with its
figure and cause; and `rebuilt` failed, because `views/` still held the
release's Liberty models, which the run's layout no longer matches. The
commit that records the run puts the run's own views in `views/`. The lock
check did not apply, because the run's worktree did not stand beside the
locked limits; `signoff/comp_engine.limits.toml` is unchanged since the
release run, where the lock check passed.

The RTL is frozen at `0aae9ef`. The floorplan stays at 28.2% utilization:
three floorplan topologies at or near the specification's 45% outline
overflowed in global routing (runs grt-1 to grt-3, grt-5 and grt-6), so
utilization and the die-area goal are pending.

Against the release, route-3 places the four far pixel port registers at
their ports, repairs setup to stage margins with the layer RC fit, and lets
the ECO stage estimate the nets it makes. The routed layout met setup at ss
before the ECO stage (+0.075 ns), pixel outputs and clock-gate enables
included; the ECO stage's slew repair then routed one resized cell's net
again with a detour, and that path fails by 0.939 ns.

comp_engine is one flat level, so flat timing across a hierarchy does not
apply: every sign-off timing run already sees the whole layout.

| Closed | Open |
| --- | --- |
| Specification, interface, review tables, test plan; RTL frozen at `0aae9ef` | Setup at ss: one endpoint at -0.939 ns after the ECO stage's re-route of a resized cell's net (+0.075 ns before the stage); output hold in shift mode -1.605 ns on the 63 pixel outputs |
| RTL, reference model, testbench (7 runs), coverage and mutants in CI; gatesim on both netlists; aging read-modify-write 5 cycles | 23 slew and 3 capacitance misses at ss (3 and 1 at tt), most on that net; `scan_in[0]` without a port buffer (fixed in `213bf40`, not yet run) |
| Pixel outputs and clock-gate enables meet setup at every corner; register hold at ss, tt and ff in both modes (+0.101 ns worst) | pclk port skew 2.870 ns at ss against 0.5, because the pixel port registers sit on a short branch of their own while the tree's mean is 4.45 ns; clock-pin slew 868 ps at tt on 86 pins under one tree net |
| Routing: no overflow, no router violation; drc and lvs pass, with the fill in the GDS | 1 reset net over an antenna ratio |
| Equivalence, RTL match, crossings, structure, IR drop 0.24%, power 145.4 mW | Utilization 28.2% against 45%, die area 4.92 mm2 against 3.76 mm2 |
| Stage margins applied by default (`STAGE_MARGINS=1`): no endpoint fails after extraction; ECO stage repairs slew and capacitance on the extracted layout (319 and 23 misses to 23 and 3) and routes its changes to 0 violations | Setup shift from global route to extraction 0.302 ns against 0.3; layer RC fit 39.2% against 95% |
| Hand-off views (`make views`), rebuilt from route-3 and committed; integrator's guide; own checks scan shift (8 chains) and reset simulation pass | Own checks open: clock tree (2.042 ns to the output registers against 2 ns), utilization, stage margins, RC fit (the run's harness counted the RC fit's miss as a failure; `944bf28` corrects it) |
| Both surviving mutants proved unable to change a port under the assumptions that doc/testplan.rst states (SBY with z3; `make proofs`, in CI) | The bench takes 42 to 49 s against its 40 s aim |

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
are route-3's since the commit that records that run.

### Since route-3

Commits after `2e35ecc` that change the flow or its checks, not yet run
through a layout:

- `213bf40` gives every unbuffered scan input a buffer at stitching;
- `944bf28` lets the own-check harness count a miss printed with a label
  (`rc_fit: layer_rc.tcl: FAIL`) as open when it is pending; in route-3 it
  counted the RC fit's miss as a failure;
- `5ba4a7f` runs the ECO stage in two rounds, the second repairing on the
  extraction of the first round's routes, and takes the placement estimate
  after the incremental route starts; it has run as a second round on
  route-3's layout only (trial eco-4, runs/eco-4.rst), so `make` at the head
  gives a different ECO result from route-3's. On that round's layout a
  sign-off run by hand found func setup met at every corner (+0.013 ns at
  ss), 16 slew and no capacitance miss at ss, none at tt or ff, and no
  antenna net; shift-mode output hold, the clocks, `scan_in[0]`'s buffer
  and the die area stayed open.

Weaknesses found and not fixed:

- An ECO round repairs on the parasitics from before its own routes: in
  route-3 its slew repair resized one cell whose net it then routed again
  with a detour (0.042 to 0.133 pF), and that path failed by 0.939 ns.
  `5ba4a7f` adds a second round (trial eco-4); a round's own re-routes stay
  unseen until the next.
- With the placement estimate taken before the incremental route started
  (route-3's order), the repair stopped on GRT-0703 in run route-3b and on
  EST-0104 in the first session of trial eco-4; `5ba4a7f` changes the order,
  which has not run through a whole flow.
- No pclk tree tried has a mean near the 2.5 ns at ss that both the port
  skew rule and the output budget need (runs/cts-2.rst).

Runs recorded and set aside: margins-1 and eco-2 (from the release's
databases; runs/margins-1.rst, runs/eco-2.rst), eco-3 (the ECO stage with
estimates on margins-1's layout, runs/eco-3.rst), and route-3b (the flow's
own pclk tree, `PCLK_TREE=own`, runs/cts-2.rst), whose ECO stage stopped in
setup repair (GRT-0703).

## Targets and results

Figures come from run route-3 (commit `2e35ecc`) unless the last column names another run;
`runs/index.rst` lists each run with its commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s` |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles` |
| Aging read to write-back | at most 5 pclk cycles | 5 | `bench_aging_rmw_cycles` |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | mutants, doc/testplan.rst |
| Cells | about 37,000 planned, 74,000 ceiling | 65,346 at synthesis; 62,169 in the layout without buffers and ties; cell area 0.626 mm2 | size, runs/signoff.csv |
| Starting utilization | 45% | 28.2% at floorplan (pending); the 45% outlines overflow by 73,174 and 71,056 | `scripts/utilization.tcl`; runs grt-5, grt-6 |
| Outline | about 3:2, long edge west, die at most 3.76 mm2 | core 1,856.56 x 2,600.32 um, die 1,876.8 x 2,622.08 um (1.4:1, 4.92 mm2, pending) | goals |
| pclk setup at ss, routed and extracted | 13.333 ns, 0.4 ns uncertainty, 5% derate | WNS -0.939 ns on 1 endpoint after the ECO stage (pending); +0.075 ns before it (ECO stage's extraction); +2.290 ns at tt, +2.994 ns at ff | slack |
| Hold at ss, tt and ff | met | registers +0.431, +0.186, +0.101 ns; pixel outputs in shift mode -1.605, -0.978, -0.680 ns (pending) | slack |
| Port registers against the mean arrival | within 300 ps | 2.870 ns at ss, the pixel branch early (pending) | clocks |
| Insertion delay to pixel output registers | under 2 ns at ss | 2.042 ns derated, on the pixel branch (pending) | own check `scripts/clock_tree.tcl` |
| Global route overflow | none | 0 | flow log |
| Antenna | none | 1 net (pending) | antenna |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna, slack, clocks, electrical and the die-area goal open, in signoff/pending; `rebuilt` failed on the release's committed views (replaced since) | route-3 |
| Static IR drop | within 3% per rail | 0.24% (4.3 mV), estimate on the SRAMs' Liberty power; power 145.4 mW | ir, power |
| Layer RC fit | within 10% on 95% of nets over 100 um | 39.2% of 6,297 nets (pending) | own check `scripts/rc_fit.tcl` |
| Setup shift from global route to extraction | within 0.3 ns | 0.302 ns with the stage margins applied; no endpoint fails after extraction (pending) | own check `scripts/stage_margins.tcl` |
| Bench time | 40 s | 48 s in route-3, 49 s in the release run, 42 s in CI | bench |

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` (installed on the machine) | the project's sign-off: bench, coverage, mutants, timing, layout and decks |
| OpenROAD-flow-scripts at `$FLOW_HOME`, with Yosys and OpenROAD | synthesis to placement |
| sky130A at `$PDK_ROOT` | standard cells (sky130_fd_sc_hd) and the SRAM macros |
| Verilator 5 | testbench, through `signoff` |
| Icarus Verilog 13 | scan shift and four-state reset simulations (`scripts/scan_shift.sh`, `scripts/reset_sim.sh`) |
| Python 3 | technology set-up and stage keys |
| SymbiYosys with z3 (`.ci/run` installs z3) | the proofs of the two surviving mutants (`make proofs`) |
| KLayout's Python module (`$PYTHON_EXE`) | the routed layout picture (`scripts/routed_picture.py`) |

## Running

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, synthesis to global placement with scan stitching and the flow's own checks, the floorplan, chain and flow checks with their broken cases, `signoff run --early` on the placed database, the reset simulation, the broken-input cases of the views, fill and own-check scripts, and the two mutant proofs; prints `ci: N passed, N failed` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make proofs` | the SBY proofs that the two surviving mutants change no port (`tests/cases/ring_busy_proof`, `tests/cases/zone_wait_proof`; about 8 minutes) |
| `make place` | synthesis, floorplan, placement and scan stitching, one database per step under `build/flow` |
| `make finish` | clock tree, global and detailed routing, the ECO stage, fill and GDS (`make cts`, `grt`, `route`, `eco` stop earlier) |
| `make views` | hand-off views in `build/views` from one finish (`scripts/views.sh`): GDS, abstract LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner, plain SDC of func and shift |
| `make signoff` | the whole build, `signoff run` and the project's own checks (`scripts/own_checks.sh`); about 2 h 45 min on 8 threads; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
