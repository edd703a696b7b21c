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

![Placed floorplan](runs/comp_engine_placed.png)

The picture shows the stitched placement of commit `198ddb7` (runs/grt-3.rst),
the last one that went on to the clock tree and global route: the nine SRAMs
in two columns against the east edge, routing-only channel middles in yellow, and
standard cells on the 266 um west strip, in the row-3 slot and in bands along the
SRAM data edges. Flip-flops are coloured by unit (pixel lanes blue, registers
brown, gain fetch orange, aging update red, IR model purple, ring pink, loads
green); other cells are grey.

## Status

The block is **not signed off**. The RTL is frozen at `0aae9ef` and passes
the testbench, coverage and mutant checks. The first full pass (scan chains,
clock trees, routing, GDS and a whole `signoff run` in both modes) has
reached global routing with overflow from commit `198ddb7`; its misses so far
are listed in `signoff/pending` and recorded in runs/. Detailed routing, GDS
and the whole `signoff run` have not been run at this commit, because global
routing still overflows. The main open items are routing overflow around the
aging SRAMs, the clock insertion delay to the pixel output registers and the
utilization, which had to fall below 45% for routing.

comp_engine is one flat level, so flat timing across a hierarchy does not
apply: every sign-off timing run already sees the whole layout.

| Closed | Open |
| --- | --- |
| Specification, interface, review table, test plan; RTL frozen at `0aae9ef` | Global routing overflow (8,325) across row 4 and in the channels around `u_aging0` and `u_aging1` (runs/grt-3.rst); wider channels and a rearranged aging column did not cure it |
| RTL of every unit at full size, reference model, testbench (7 runs), coverage and mutants in CI | Detailed routing, antennas, DRC and LVS on a layout that still overflows |
| Scan: every flop a scan flop, 8 chains stitched by placement, scan shift simulation through every chain | pclk insertion delay to the pixel output registers, 4.56 ns against the specification's 2 ns |
| Clock trees designed (split clock gates, pin buffers, SRAM pins on the register tree, port registers within 0.12 ns of the mean) | Utilization at the floorplan 35.2% against 45% (signoff/pending) |
| Placement and clock tree at ss with setup and hold met after repair | Layer RC fit and per-stage setup margins against extraction: scripts written, not yet run on a routed layout |
| | Whole `signoff run` in `func` and `shift`, and everything in signoff/pending |

## Targets and results

Figures come from the runs named in the last column; `runs/index.rst` lists
each run with its commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s`, CI run of `c98691c` |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles`, CI run of `c98691c` |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | CI run of `c98691c` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | CI run of `c98691c`, doc/testplan.rst |
| Cells | about 37,000 planned, 74,000 ceiling | 65,355 at synthesis | runs/synthesis-count.rst |
| Starting utilization | 45% | 35.2% at floorplan (pending) | runs/grt-2.rst |
| Outline | about 3:2, long edge west | core 1,732 x 2,426 um (1.4:1) | runs/grt-2.rst |
| pclk setup at ss, clock tree | 13.333 ns, 0.4 ns uncertainty, 5% derate | WNS +0.02 ns after repair | runs/cts-1.rst |
| Port registers against the mean arrival | within 300 ps | pixel 0.12 ns, ring 0.06 ns at ss | `scripts/clock_tree.tcl` on the clock tree of `198ddb7` |
| Insertion delay to pixel output registers | under 2 ns at ss | 4.56 ns (pending) | `scripts/clock_tree.tcl` on the clock tree of `198ddb7` |
| Global route overflow | none | 8,325 after 10 iterations | runs/grt-3.rst |
| Sign-off | SIGNOFF PASS | not run on a routed layout yet | open |
| Static IR drop | within 3% per rail | not run yet | open |
| Layer RC fit, setup margins per stage | within 10% on 95% of nets, 0.3 ns | not run yet (scripts ready) | open |

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` (installed on the machine) | the project's sign-off: bench, coverage, mutants, timing, layout and decks |
| OpenROAD-flow-scripts at `$FLOW_HOME`, with Yosys and OpenROAD | synthesis to placement |
| sky130A at `$PDK_ROOT` | standard cells (sky130_fd_sc_hd) and the SRAM macros |
| Verilator 5 | testbench, through `signoff` |
| Icarus Verilog 13 | scan shift and four-state reset simulations (`scripts/scan_shift.sh`, `scripts/reset_sim.sh`) |
| Python 3 | technology set-up and stage keys |

## Running

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, synthesis to global placement with scan stitching and the flow's own checks, the floorplan, chain and flow checks with their broken cases, `signoff run --early` on the placed database, and the reset simulation; prints `ci: N passed, N failed` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, placement and scan stitching, one database per step under `build/flow` |
| `make finish` | clock tree, global and detailed routing, fill and GDS (`make cts`, `grt`, `route` stop earlier) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC |
| `make signoff` | the whole build, `signoff run` and the project's own checks (`scripts/own_checks.sh`); takes hours |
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
| `flow/README.md` | the physical flow, its hooks and the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
