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

The picture shows the routed layout of run route-5 (runs/route-5.rst; met1
blue, met2 red, met3 green, met4 orange, met5 straps violet; the SRAMs' own
met2 shows red inside them), drawn from its GDS by
`scripts/routed_picture.py`: the nine SRAMs in two columns against a 40 um
east channel, the 200 um column channel between them, and standard cells on
the 250 um west strip, in the row-3 slot and in bands along the SRAM data
edges.

## Status

The block is **not signed off**. The figures below come from run route-5
(record runs/route-5.rst), unless a row names another run: synthesis to
detailed route at commit `c508379` (`make signoff SIGNOFF_FLAGS=--record`
with an empty build folder, 7 threads), then the ECO stage, finish, views,
sign-off and own checks again at commit `2841ded` in the same folder
(14 threads; the earlier stages' keys were unchanged). Release 1.0
(runs/release-1.0.rst, commit `3950406`) is still the last release.

Route-5 ends in **SIGNOFF FAIL**: 24 checks pass, the lock check among
them. Open, each in `signoff/pending` with its figure and cause: slack
(func setup at ss -0.186 ns on 3 pixel outputs), clocks (clock-pin slew at
tt), electrical (18 slew and 1 capacitance misses at ss) and the die-area
goal. Failed: `rebuilt`, because `views/` held route-3's models (the commit
that records route-5 puts its views in `views/`), and `antenna`, whose only
miss was that no net broke a rule under its pending row (that row is gone
since).

The RTL is frozen at `0aae9ef`. The floorplan stays at 28.2% utilization:
three floorplan topologies at or near the specification's 45% outline
overflowed in global routing (runs grt-1 to grt-3, grt-5 and grt-6), so
utilization and the die-area goal are pending.

Against route-3, route-5 builds the pclk tree itself (`PCLK_TREE=own`, the
default: runs/cts-3.rst), sets the pixel branch's delay again on the
extracted layout in each of two ECO rounds (`flow/pixel_trim.tcl`), delays
one scan chain end and upsizes slow tree leaves there. The pclk mean at ss
fell from 4.36 ns (route-4, the tree builder's tree) to 2.76 ns, the port
registers meet sign-off's window at every corner in both modes, and the
shift-mode output holds pass for the first time. Run route-4, the previous
head with the tree builder's tree, met func setup at every corner but kept
2.8 ns of port skew (runs/route-4.rst).

comp_engine is one flat level, so flat timing across a hierarchy does not
apply: every sign-off timing run already sees the whole layout.

| Closed | Open |
| --- | --- |
| Specification, interface, review tables, test plan; RTL frozen at `0aae9ef` | Func setup at ss: -0.186 ns on 3 pixel outputs (TNS -0.333 ns); the pixel port registers sit 0.42 to 0.48 ns before the pclk mean, and the output path after them is 1.7 ns long |
| RTL, reference model, testbench (7 runs), coverage and mutants in CI; gatesim on both netlists; aging read-modify-write 5 cycles | 18 slew and 1 capacitance misses at ss, none at tt or ff |
| Setup at tt and ff; hold at ss, tt and ff in both modes, the shift-mode pixel output holds included (+0.059 ns worst) | Clock-pin slew at tt 374 ps on 307 pins against 150 ps |
| pclk port skew within sign-off's limit at every corner in both modes | Utilization 28.2% against 45%, die area 4.92 mm2 against 3.76 mm2 |
| Routing: no overflow, no router violation, no antenna net; drc and lvs pass, with the fill in the GDS | Layer RC fit 39.8% against 95% |
| Equivalence, RTL match, crossings, structure, IR drop 0.11%, power 136.4 mW | Own check clock tree: the specification's 2 ns insertion (2.650 ns) and 0.3 ns window (the pixel registers 0.21 to 0.48 ns before the mean) |
| Stage margins: setup moves 0.178 ns from global route to extraction, within 0.3 ns; the ECO stage repairs in two rounds and routes its changes to 0 violations | The bench takes 42 to 49 s against its 40 s aim |
| Hand-off views (`make views`), rebuilt from route-5 and committed; integrator's guide; own checks scan shift (8 chains), reset simulation and stage margins pass | |
| Both surviving mutants proved unable to change a port under the assumptions that doc/testplan.rst states (SBY with z3; `make proofs`, in CI) | |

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
are route-5's since the commit that records that run.

### Since route-5

`5c50a81` removes the ECO stage's step that gave each pixel output
register's other Q loads a buffer of their own: in route-5 it left the worst
output register's Q at 0.085 pF (0.058 pF in the same layout's first
sign-off, without it), and the second round buffered its own buffers. The
head has not run through a layout, so `make` at the head gives a different
ECO result from route-5's.

Weaknesses found and not fixed:

- An ECO round repairs on the parasitics from before its own routes; the
  second round's own re-routes stay unseen (route-5: 18 slew misses left).
- The pixel branch trim moves the branch in whole `clkbuf_16` stages of
  about 0.21 ns and tunes only the last stage's buffer; between the window
  and the output budget the route-5 layout left about 0.015 ns in the ECO
  stage's estimate, so the result turns on the extraction.
- The flow's own tree does not balance free against gated registers (0.39
  ns apart in trial f6b), so scan chain ends need delay cells in the ECO
  stage; the ECO stage upsizes tree leaves but no clock gate or SRAM clock
  cell for clock-pin slew.
- Route-5's first part ran with scripts that changed under it between
  stages (runs/route-5.rst); its own checks were stopped, and its second
  part is the record.

Runs recorded and set aside: margins-1 and eco-2 (from the release's
databases; runs/margins-1.rst, runs/eco-2.rst), eco-3 (runs/eco-3.rst),
route-3b (runs/cts-2.rst), eco-4 (runs/eco-4.rst), cts-3 (clock tree trials,
runs/cts-3.rst) and route-4 (runs/route-4.rst).

## Targets and results

Figures come from run route-5 (commits `c508379` and `2841ded`) unless the row names another run;
`runs/index.rst` lists each run with its commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s` |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles` |
| Aging read to write-back | at most 5 pclk cycles | 5 | `bench_aging_rmw_cycles` |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | mutants, doc/testplan.rst |
| Cells | about 37,000 planned, 74,000 ceiling | 65,346 at synthesis; 62,169 in route-3's layout without buffers and ties; cell area 0.580 mm2 in route-5's layout | size, runs/signoff.csv |
| Starting utilization | 45% | 28.2% at floorplan (pending); the 45% outlines overflow by 73,174 and 71,056 | `scripts/utilization.tcl`; runs grt-5, grt-6 |
| Outline | about 3:2, long edge west, die at most 3.76 mm2 | core 1,856.56 x 2,600.32 um, die 1,876.8 x 2,622.08 um (1.4:1, 4.92 mm2, pending) | goals |
| pclk setup at ss, routed and extracted | 13.333 ns, 0.4 ns uncertainty, 5% derate | WNS -0.186 ns on 3 pixel outputs (TNS -0.333 ns, pending); every other endpoint met; met at tt and ff; route-4 (tree builder's tree): +0.230 ns | slack |
| Hold at ss, tt and ff | met | met in both modes at every corner, +0.059 ns worst, the shift-mode pixel outputs included (route-4: -1.541 ns on those) | slack |
| Port registers against the mean arrival | within 300 ps (sign-off: 500 ps with macros) | within sign-off's 0.5 ns at every corner in both modes; the pixel registers 0.21 to 0.48 ns before the mean of 2.738 ns at ss (own check, pending against 0.3 ns) | clocks, own check `scripts/clock_tree.tcl` |
| Insertion delay to pixel output registers | under 2 ns at ss | 2.650 ns derated, the branch held within 0.5 ns of the mean (pending) | own check `scripts/clock_tree.tcl` |
| Global route overflow | none | 0 | flow log |
| Antenna | none | 0 nets (route-4 and route-5) | antenna |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks (slew at tt), electrical and the die-area goal open, in signoff/pending; `rebuilt` failed on route-3's committed views (replaced since), `antenna` on its empty pending row (removed since) | route-5 |
| Static IR drop | within 3% per rail | 0.11% (1.95 mV), estimate on the SRAMs' Liberty power; power 136.4 mW | ir, power |
| Layer RC fit | within 10% on 95% of nets over 100 um | 39.8% of 6,276 nets (pending) | own check `scripts/rc_fit.tcl` |
| Setup shift from global route to extraction | within 0.3 ns | 0.178 ns (-0.080 to -0.258 ns) with the stage margins applied | own check `scripts/stage_margins.tcl` |
| Bench time | 40 s | 48 s in route-3, 49 s in the release run, 42 s in CI (not read from route-5) | bench |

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
