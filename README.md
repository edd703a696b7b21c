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

The picture shows placement 3 (runs/place-3.rst): the nine SRAMs in two
columns against the east edge, routing-only channel middles in yellow, and
standard cells on the west strip, in the row-3 slot and in bands along the
SRAM data edges. Flip-flops are coloured by unit (pixel lanes blue, registers
brown, gain fetch orange, aging update red, IR model purple, ring pink, loads
green); other cells are grey.

## Status

The figures below come from commit `0aae9ef` unless a row names another.
The block is **not signed off**: it has been synthesized and placed on its
designed floorplan with timing met at the slow corner, and its RTL passes the
testbench, coverage and mutant checks, but no clock tree, routing, GDS or
whole `signoff run` exists yet.

| Closed | Open |
| --- | --- |
| Specification, interface, review table, test plan | Scan chain stitching in the flow's default run, and the scan shift simulation |
| RTL of every unit at full size, reference model, testbench (7 runs) | Clock trees for pclk and ring_clk, their skew and insertion-delay script |
| Synthesis count and `GAMMA_SEGMENTS` (set to 8) | Routing, GDS, antenna, fill, DRC and LVS |
| Technology set-up, constraints for `func` and `shift`, floorplan, power grid, pins, scan-flop swap | Whole `signoff run` in both modes at every corner, and hold at ff |
| Placement at ss with WNS 0.00 ns (goal: no worse than -0.67 ns) | Static IR drop, layer RC fit to OpenRCX, per-stage setup margins |
| Floorplan and scan rule check, utilization script, per-stage path report | RTL freeze, hand-off views (LEF, Liberty, SPEF) |


## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s`, workload run |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles`, every run |
| pclk at ss_100C_1v60, placed | 13.333 ns with 0.4 ns uncertainty, 5% derate | WNS 0.00 ns, TNS 0.00 ns (own OpenSTA run +0.25 ns) | runs/place-3.rst |
| Placed WNS goal before the clock tree | no worse than -0.67 ns | 0.00 ns | runs/place-3.rst |
| Cells | about 37,000 planned | 65,355 at synthesis (64,035 at the sizing run) | runs/synthesis-count.rst |
| Starting utilization | 45% | 45.5% at floorplan, 48.3% placed | runs/place-3.rst |
| Outline | about 3:2, long edge west | core 1,563 x 2,345 um | runs/place-3.rst |
| Pixel and ring port budgets | 8.7 ns and 18 ns at the mean clock arrival | in the SDC; `signoff run --early` on the placed database passes lock, taps, constrained, exceptions and sdc | runs/place-3.rst |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff run --only mutants`, doc/testplan.rst |
| Static IR drop | within 3% per rail | not run (no routed layout) | open |
| Layer RC fit, setup margins per stage | within 10% and 0.3 ns | not run | open |
| Sign-off | SIGNOFF PASS | not signed off | open |

`runs/index.rst` lists every run with its commit.

## Tools

| Tool | Used for |
| --- | --- |
| `signoff` (installed on the machine) | the project's sign-off: bench, coverage, mutants, timing, layout and decks |
| OpenROAD-flow-scripts at `$FLOW_HOME`, with Yosys and OpenROAD | synthesis to placement |
| sky130A at `$PDK_ROOT` | standard cells (sky130_fd_sc_hd) and the SRAM macros |
| Verilator 5 | testbench, through `signoff` |
| Python 3 | technology set-up and stage keys |

## Running

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants through `signoff`, synthesis to global placement with the flow's own checks, the floorplan and scan rule check and the flow checks with their broken cases, and `signoff run --early` on the placed database; prints `ci: N passed, N failed` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan and placement, one database per step under `build/flow` |
| `make check-place` | the floorplan and scan rule check on the placed database |
| `make utilization` | utilization as the specification defines it |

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
