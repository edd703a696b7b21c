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

The picture shows the routed layout of run route-8 (runs/route-8.rst; met1
blue, met2 red, met3 green, met4 orange, met5 straps violet; the SRAMs' own
met2 shows red inside them), drawn from its GDS by
`scripts/routed_picture.py`: the nine SRAMs in two columns against a 40 um
east channel, the 200 um column channel between them, and standard cells on
the 250 um west strip, in the row-3 slot and in bands along the SRAM data
edges.

## Status

The block is **not signed off**. The figures below come from run route-8
(record runs/route-8.rst), unless a row names another run: `make signoff
SIGNOFF_FLAGS=--record` with an empty build folder and 7 threads, started
at commit `f4168fa` and, once its detailed route was done, started again in
the same folder at `559b686`, which changes only the ECO stage; so
synthesis to detailed route ran at `f4168fa` (the same layout as route-6a)
and the ECO stage, finish, views, sign-off and own checks at `559b686`.
Release 1.0 (runs/release-1.0.rst, commit `3950406`) is still the last
release.

Route-8 ends in **SIGNOFF FAIL**: 25 checks pass, the lock check among
them, and every setup, hold, recovery and removal item of both modes at
ss, tt and ff passes (worst setup +0.044 ns on a pixel output, worst hold
+0.030 ns). Open, each in `signoff/pending` with its figure and cause:
clocks (clock-pin slew at tt 189.9 ps on 384 pins against 150 ps; port
skew now passes), electrical (9 slew misses at ss on three nets, and
`u_zone.u_macro/dout1[0]` over its capacitance limit at every corner) and
the die-area goal. Failed: `slack`, only because its pending row had
nothing left to cover (the commit that records route-8 removes it), and
`rebuilt`, because `views/` held route-6a's models (that commit puts
route-8's in `views/`).

The RTL is frozen at `0aae9ef`. The floorplan stays at 28.2% utilization:
three floorplan topologies at or near the specification's 45% outline
overflowed in global routing (runs grt-1 to grt-3, grt-5 and grt-6), so
utilization and the die-area goal are pending.

Against route-6a, route-8 has the pixel trim read the whole pixel branch
(`98c4343`), so the output registers sit 0.480 ns before the pclk mean at
ss (0.677 ns in route-6a) and the shift-mode output hold at ff is met
(+0.030 ns; -0.037 ns); and its ECO stage frees the combinational cells
beside each changed cell for legalization and runs three rounds
(`559b686`), so its first round ends at +0.018 ns where route-6a's ended
at -4.691 ns on the same routed database.

comp_engine is one flat level, so flat timing across a hierarchy does not
apply: every sign-off timing run already sees the whole layout.

| Closed | Open |
| --- | --- |
| Specification, interface, review tables, test plan; RTL frozen at `0aae9ef` | Clock-pin slew at tt 189.9 ps on 384 pins against 150 ps, all behind split clock gates |
| RTL, reference model, testbench (7 runs), coverage and mutants in CI; gatesim on both netlists; aging read-modify-write 5 cycles | 9 slew misses at ss on three long nets; `u_zone.u_macro/dout1[0]` at 51.3 fF against 27.56 fF at ss (49.7 tt, 44.2 ff), a route detoured by detailed routing |
| Setup, hold, recovery and removal in func and shift mode at ss, tt and ff (worst setup +0.044 ns, worst hold +0.030 ns) | Utilization 28.2% against 45%, die area 4.92 mm2 against 3.76 mm2 |
| Port skew at every corner (pclk 0.480 ns at ss against 0.5 ns) | Layer RC fit 38.8% against 95% |
| No SRAM address or mask pin over its slew limit, with the flow's 1.0 ns limit on them | Own check clock tree: the specification's 2 ns insertion (2.633 ns derated) and 0.3 ns window (55 output registers up to 0.430 ns before the mean at ss) |
| Routing: no overflow, no router violation, no antenna net; drc and lvs pass, with the fill in the GDS | The bench takes 42 to 49 s against its 40 s aim |
| Equivalence, RTL match, crossings, structure, IR drop 0.24%, power 137.9 mW | |
| Stage margins: setup improves 0.154 ns from global route to extraction, within 0.3 ns | |
| Hand-off views (`make views`), rebuilt from route-8 and committed; integrator's guide; own checks scan shift (8 chains), reset simulation and stage margins pass | |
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
are route-8's since the commit that records that run.

### Since route-8

The head's flow differs from route-8's in the ECO stage only; it has not
run through sign-off. `effbd9a` and the commit after it have each ECO round
that starts with at most 30 slew and capacitance misses make the drivers of
the nets over a limit on the extracted parasitics stronger, or buffer them
where a register or an SRAM drives them, before its repair; one such round
on route-8's result took its 9 slew and 1 capacitance misses to 3 (at
exactly 1.500 ns) and 0, `u_zone.u_macro/dout1[0]` included (trial eco-7,
runs/route-8.rst). In a first round with 418 misses the step made things
worse (trial eco-8a: -0.685 ns), hence the bound. The head's three
rounds from route-8's routed database (trial eco-8c) ended at +0.038 ns
setup and +0.078 ns hold at ff with no slew or capacitance miss at ss or
ff by the stage's own extraction; no sign-off ran on that result. A round whose route ends
with violations unroutes their nets and routes again, up to twice.

Run route-9 (runs/route-9.rst) put a `clkbuf_8` below each clock gate
with a heavy load (`826e442`, trial gb40 in runs/cts-4.rst): on its routed
and extracted database the clock pins over 0.20 ns at ss fell from
route-8's 2,268 to 664 (worst 0.320 to 0.241 ns), but its ECO stage
stopped twice after DRT-1231 at one register's reset pin, and trial eco-8b
met it there without freed neighbours as well. The buffers are therefore
off by default again (`PCLK_GATE_LOAD_FF=40` turns them on), and the head
rebuilds route-8's layout.

Weaknesses found and not fixed:

- An ECO round repairs on the parasitics from before its own routes; the
  third round is there for what the second round's routes leave.
- The pixel branch trim moves the branch in whole `clkbuf_16` stages of
  about 0.2 ns and tunes only the last stage's buffer.
- The flow's own tree does not balance free against gated registers (0.33
  ns apart in trial t1 of runs/cts-4.rst), and the bounded groups raised the
  pclk mean by about 0.13 ns; with the mean at 2.8 ns, the own check's 2 ns
  insertion and 0.3 ns window cannot both hold.
- `u_zone.u_macro/dout1[0]`: routed again alone, its net took the same
  234 um detour (probe in runs/route-6.rst); which shapes block the short
  way has not been read.
- Route-8's make was started twice in its folder; its record is the second
  start.
- The ECO trials ran their rounds without the project make's
  `STAGE_MARGINS=1`, so their estimates used the platform's wire RC, not
  the layer fit; their figures are near the flow's, not equal to them.
- Route-9's layout stops the ECO stage's router on a pin without an access
  point (`u_fetch.tile_en_q[3]/RESET_B`), and unrouting and routing the
  nets again did not clear the violations that followed; the cause has not
  been read.

Runs recorded and set aside: margins-1 and eco-2 (from the release's
databases; runs/margins-1.rst, runs/eco-2.rst), eco-3 (runs/eco-3.rst),
route-3b (runs/cts-2.rst), eco-4 (runs/eco-4.rst), cts-3 and cts-4 (clock
tree trials, runs/cts-3.rst, runs/cts-4.rst), route-4 (runs/route-4.rst),
route-5 (runs/route-5.rst), route-6a and route-6b (runs/route-6.rst, with
trials eco-5 and eco-6), route-7 (stopped, runs/cts-4.rst), trials eco-7
and eco-8a (runs/route-8.rst), and route-9 and trial eco-8b (stopped,
runs/route-9.rst).

## Targets and results

Figures come from run route-8 (commits `f4168fa` and `559b686`) unless the row names another run;
`runs/index.rst` lists each run with its commit.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Throughput | at least 150 Mpixel/s | 150.0 Mpixel/s | `bench_throughput_mpix_s` |
| Latency, pixel in to pixel out | at most 6 cycles, the same for every pair | 6 for every pair of every run | `bench_latency_cycles` |
| Aging read to write-back | at most 5 pclk cycles | 5 | `bench_aging_rmw_cycles` |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | mutants, doc/testplan.rst |
| Cells | about 37,000 planned, 74,000 ceiling | 65,346 at synthesis; 62,169 in route-3's layout without buffers and ties; cell area 0.582 mm2 in route-8's layout | size, runs/signoff.csv |
| Starting utilization | 45% | 28.2% at floorplan (pending); the 45% outlines overflow by 73,174 and 71,056 | `scripts/utilization.tcl`; runs grt-5, grt-6 |
| Outline | about 3:2, long edge west, die at most 3.76 mm2 | core 1,856.56 x 2,600.32 um, die 1,876.8 x 2,622.08 um (1.4:1, 4.92 mm2, pending) | goals |
| pclk setup at ss, routed and extracted | 13.333 ns, 0.4 ns uncertainty, 5% derate | met: +0.295 ns on registers, +0.044 ns on the pixel outputs; met at tt and ff; route-6a: -0.117 ns on one internal endpoint | slack |
| Hold at ss, tt and ff | met | met in both modes at every corner: func +0.581 / +0.144 / +0.083 ns, shift-mode outputs +0.435 / +0.126 / +0.030 ns at ss / tt / ff (route-6a: -0.037 ns at ff) | slack |
| Port registers against the mean arrival | within 300 ps (sign-off: 500 ps with macros) | sign-off: 0.480 / 0.323 / 0.244 ns at ss / tt / ff, met; own check: 55 pixel output registers 0.295 to 0.430 ns before the mean of 2.802 ns at ss (pending against 0.3 ns) | clocks, own check `scripts/clock_tree.tcl` |
| Insertion delay to pixel output registers | under 2 ns at ss | 2.633 ns derated (pending; route-6a: 2.424 ns, with the registers outside sign-off's window) | own check `scripts/clock_tree.tcl` |
| Global route overflow | none | 0 | flow log |
| Antenna | none | 0 nets (route-4 to route-8) | antenna |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks (slew at tt), electrical and the die-area goal open, in signoff/pending; `slack` failed on its pending row, which nothing fell under (removed since), and `rebuilt` on route-6a's committed views (replaced since) | route-8 |
| Static IR drop | within 3% per rail | 0.24% (4.33 mV), estimate on the SRAMs' Liberty power; power 137.9 mW | ir, power |
| Layer RC fit | within 10% on 95% of nets over 100 um | 38.8% of 6,326 nets (pending) | own check `scripts/rc_fit.tcl` |
| Setup shift from global route to extraction | within 0.3 ns | 0.154 ns (+0.187 ns at global route, +0.033 ns extracted) with the stage margins applied | own check `scripts/stage_margins.tcl` |
| Bench time | 40 s | 48 s in route-3, 49 s in the release run, 42 s in CI (not read from route-8) | bench |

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
