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

The picture shows the routed layout of release 1.0 (runs/release-1.0.rst;
met1 blue, met2 red, met3 green, met4 orange, met5 straps violet; the SRAMs'
own met2 shows red inside them), drawn from its GDS by
`scripts/routed_picture.py`: the nine SRAMs in two columns against a 40 um
east channel, the 200 um column channel between them, and standard cells on
the 250 um west strip, in the row-3 slot and in bands along the SRAM data
edges.

## Status

The block is **not signed off**. Release 1.0 is the whole build and sign-off
of commit `3950406` from a fresh clone with an empty build folder
(`make signoff SIGNOFF_FLAGS=--record`, 162 minutes on 8 threads, record
runs/release-1.0.rst). It ends in **SIGNOFF OPEN**: 25 checks pass, and
antenna, slack, clocks, electrical and the die-area goal are open, each in
`signoff/pending` with its figure and cause. The figures below come from that
run unless a row names another.

The RTL is frozen at `0aae9ef`. The layout is route-2's (runs/route-2.rst),
rebuilt by the release run, with the ECO stage's repair on the extracted
layout (runs/eco-1.rst). The floorplan stays at 28.2% utilization: three
floorplan topologies at or near the specification's 45% outline overflowed
in global routing (runs grt-1 to grt-3, grt-5 and grt-6), so utilization and
the die-area goal are pending.

comp_engine is one flat level, so flat timing across a hierarchy does not
apply: every sign-off timing run already sees the whole layout.

| Closed | Open |
| --- | --- |
| Specification, interface, review tables, test plan; RTL frozen at `0aae9ef` | Setup at ss: 4 clock-gate enables at -0.123 ns, `pix_out_eol` and `pix_out_sof` at -0.431 ns; output hold in shift mode -1.742 ns on the 63 pixel outputs |
| RTL, reference model, testbench (7 runs), coverage and mutants in CI; gatesim on both netlists; aging read-modify-write 5 cycles | 68 slew and 7 capacitance misses at ss (3 and 1 at tt) |
| Register hold at ss, tt and ff in both modes (+0.117 ns worst); a port buffer on every switching port | pclk port skew 3.31 ns at ss against 0.5, because the pixel port registers sit on a short branch of their own; clock-pin slew 879.5 ps at tt on 131 pins of that branch |
| Routing: no overflow, no router violation; drc and lvs pass, with the fill in the GDS | 2 reset nets over an antenna ratio |
| Equivalence, RTL match, crossings, structure, IR drop 0.24%, power 145.7 mW | Utilization 28.2% against 45%, die area 4.92 mm2 against 3.76 mm2 |
| ECO stage: repair on the extracted layout, routed to 0 violations (setup -1.373 to -0.431 ns in its own report) | Stage margins (0.700 ns shift against 0.3) and the layer RC fit (40.8% against 95%) miss; the default flow applies neither (`STAGE_MARGINS=1` does, run margins-1) |
| Hand-off views (`make views`), checked against the committed LEF and Liberty in the whole run; integrator's guide | Own checks open: clock tree (2.36 ns to the output registers against 2 ns), utilization, stage margins, RC fit |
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
  each corner and the plain SDC of func and shift mode; the LEF and Liberty
  are committed under `views/`;
- the integrator's guide, `doc/integration.rst`;
- the sign-off configuration with the locked limits and the pending list,
  the project's own checks and the proofs of the two surviving mutants.

It is not signed off; the open items are listed above and in
runs/release-1.0.rst. After the release, `e8f9069` corrected the own-check
harness, which had counted two checks that stopped on errors as open (the
release record gives their figures from a run of the corrected scripts on the
release build).

### After release 1.0

The figures above are the release run's. Later commits on main:

- `e8f9069` corrects the own-check harness (above);
- `1205a6f` leaves tie cells free during the ECO stage's legalization, since
  the stage stopped on a tie cell's padding on the layout of run margins-1;
  it has not been run on the release layout, so `make` at the head may give
  a slightly different ECO result there;
- `6614e36` adds `STAGE_MARGINS=1`, off by default: the layer RC fit for
  every estimate from the clock tree on and setup repair to the clock-tree
  and global-route margins.

Two trials, both from the release run's databases, are recorded and set
aside. Run margins-1 (`STAGE_MARGINS=1`'s settings) took the routed layout's
setup at ss from -1.373 to -0.480 ns before the ECO stage and left no
antenna net, but the ECO stage then made setup worse (-0.846 ns at sign-off's
timing checks), and the global-route margin missed three clock-gate enables
(runs/margins-1.rst). Run eco-2 moved the far pixel port registers on the
routed layout and made their outputs worse (runs/eco-2.rst); those registers
have to be placed at their ports during placement.

## Targets and results

Figures come from the release run unless the last column names another run;
`runs/index.rst` lists each run with its commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s` |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles` |
| Aging read to write-back | at most 5 pclk cycles | 5 | `bench_aging_rmw_cycles` |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | mutants, doc/testplan.rst |
| Cells | about 37,000 planned, 74,000 ceiling | 65,346 at synthesis; 62,169 in the layout without buffers and ties; cell area 0.628 mm2 | size, runs/signoff.csv |
| Starting utilization | 45% | 28.2% at floorplan (pending); the 45% outlines overflow by 73,174 and 71,056 | `scripts/utilization.tcl`; runs grt-5, grt-6 |
| Outline | about 3:2, long edge west, die at most 3.76 mm2 | core 1,856.56 x 2,600.32 um, die 1,876.8 x 2,622.08 um (1.4:1, 4.92 mm2, pending) | goals |
| pclk setup at ss, routed and extracted | 13.333 ns, 0.4 ns uncertainty, 5% derate | WNS -0.123 ns on 4 registers' clock-gate enables; pixel outputs -0.431 ns on 2 (pending) | slack |
| Hold at ss, tt and ff | met | registers +0.471, +0.232, +0.117 ns; pixel outputs in shift mode -1.742 ns at ss (pending) | slack |
| Port registers against the mean arrival | within 300 ps | 3.31 ns at ss, the pixel branch early (pending) | clocks |
| Insertion delay to pixel output registers | under 2 ns at ss | 2.36 ns derated, on the pixel branch (pending) | own check `scripts/clock_tree.tcl` |
| Global route overflow | none | 0 | flow log |
| Antenna | none | 2 nets (pending) | antenna |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: antenna, slack, clocks, electrical and the die-area goal in signoff/pending | release run |
| Static IR drop | within 3% per rail | 0.24% (4.3 mV), estimate on the SRAMs' Liberty power | ir |
| Layer RC fit | within 10% on 95% of nets over 100 um | 40.8% of 6,326 nets (pending) | own check, scripts of `e8f9069` on the release build |
| Setup shift from global route to extraction | within 0.3 ns | 0.700 ns; the stage margins are set but not applied (pending) | own check, scripts of `e8f9069` on the release build |
| Bench time | 40 s | 49 s in the release run, 42 s in CI | bench |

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
