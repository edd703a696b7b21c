# comp_engine physical flow

comp_engine is built flat on sky130hd with OpenROAD-flow-scripts (ORFS). Nine SRAMs stand in two columns against the east edge of a 1.4:1 core, and the standard cells fill a strip along the west edge, the empty slot of row 3 and bands along every SRAM data edge. This guide covers the flow from synthesis to GDS and the project's own checks.

## Running the flow

The top Makefile includes `flow/flow.mk`. Each target builds what it needs first.

| Target | Result |
| --- | --- |
| `make synth` | flat netlist, `1_synth.odb` |
| `make floorplan` | core, pins, SRAMs, blockages, taps, scan flops and power grid, `2_floorplan.odb` |
| `make place` | global placement, scan stitching, repair and detailed placement, `3_place.odb` |
| `make cts` | clock gates split, clock trees, SRAM clock pins, port registers, repair, `4_cts.odb` |
| `make grt` | global route, repair and antenna diodes, `5_1_grt.odb` |
| `make route` | detailed route and filler cells, `5_3_fillcell.odb` |
| `make eco` | timing ECO on the routed database over OpenRCX parasitics extracted in sessions of their own (`flow/eco.tcl`), `5_route.odb` |
| `make finish` | metal fill, final report with OpenRCX extraction (`6_final.spef`), `6_final.odb`, `6_final.gds` with the fill on the kit's fill layers, checked against the DEF |
| `make check-fill` | the fill in the GDS against the DEF, and the kit's density deck |
| `make check-floorplan` | floorplan and scan rule check on `2_floorplan.odb` |
| `make check-place` | the same check on `3_place.odb`, with the read-register, read-cone and dout-load rules |
| `make check-place-cases` | the read-cone rule against a multiplexer moved away in a copy of `3_place.odb` |
| `make check-floorplan-cases` | the rule check run against deliberately broken floorplans |
| `make utilization` | utilization of `2_floorplan.odb` |
| `make early` | `signoff run signoff/comp_engine.toml --early` on `3_place.odb` |
| `make ci-flow` | synthesis to global placement, stopping on the flow's checks |
| `make check-stitched` | the chain rules on the globally placed database of `ci-flow` |

Results go to `build/flow/results/sky130hd/comp_engine/base`, one database for each step (`2_1_floorplan.odb` to `3_5_place_dp.odb`). You can set `FLOW_BUILD` for another build folder, `DESIGN_JSON` for another design file and `NUM_CORES` for the thread count (8 by default). `SCAN_STITCH=0` leaves the scan chains unstitched.

A stage reruns only when the content of its inputs changes. `flow/stamp.py` keeps a key for each stage in `build/flow/keys`, made from the stage's files, its settings and the key of the stage before it. Synthesis depends on `design.json`, the RTL it lists and `flow/synth.mk`. The floorplan depends on `flow/config.mk`, the SDC and the floorplan hooks. An SDC edit therefore reruns the floorplan and the later stages, but not Yosys. The clock tree depends on `flow/cts.mk`, the SDC and its hooks, the routing stages on `flow/route.mk` and theirs, and the ECO stage on `flow/eco.tcl`.

## Technology files

`flow/tech/generate.py` reads the installed kit and writes the following into `build/flow/tech` when the flow starts:

| File | Contents |
| --- | --- |
| `tech.mk` | don't-use additions, clock-tree buffers, hold cells, tap and fill cells, SRAM views |
| `tech.tcl` | routing layers with direction and pitch, scan twins of every flop, the same cell lists |
| `dont_use.txt` | every don't-use cell, the platform's included, with the list that names it and its reason |
| `make_tracks.tcl` | routing tracks from the technology LEF |
| `sram/*.lef` | SRAM LEF with `ANTENNAGATEAREA 0.06` on each input pin |
| `sram/*.lib` | SRAM Liberty with the flow's 1.0 ns max_transition on address and mask pins in place of the kit's 0.04 ns (sign-off holds them to the SDC's 1.5 ns) |

The don't-use list only adds to the platform's list. The delay cells are don't-use until the clock tree is built, and `flow/post_cts.tcl` releases them for hold repair.

## Floorplan

The macro arrangement and its channels are set in `flow/geometry.tcl`. Every SRAM carries port 0 data on its south edge and port 1 data on its north edge, with controls on the west and east edges, so each needs a channel on both data edges.

| Row | West column | East column | Orientation |
| --- | --- | --- | --- |
| 5 | `u_aging2` | `u_aging3` | R0 |
| 4 | `u_aging0` | `u_aging1` | MX |
| 3 | logic | `u_band_lo` | R0 |
| 2 | `u_zone` | `u_band_hi` | R0 |
| 1 | `u_irgain_a` | `u_irgain_b` | R0 |

Rows 1 to 3 face port 1 north, toward the pixel datapath in row 3. Row 4 is mirrored so that its read port faces row 3 and its port 0 faces the update channel that it shares with row 5. No SRAM is turned by 90 degrees, because its met4 ring must cross the met5 straps.

The sizes follow from the macros and the channels:

| Quantity | Value |
| --- | --- |
| data channel between facing data edges | 80 um between rows 1, 2 and 3; 120 um above row 3 and above row 4 |
| macro edges on the global-route grid | top edges 4.9 um and east edges 5.0 um above a line of the 6.9 um cell grid |
| side channel between the columns | 200 um |
| east channel, between the east column and the core edge | 40 um |
| halo around each SRAM | 3 um |
| standard-cell band along each data edge | 15 um |
| routing-only middle of a data channel | 80 - 2 x (3 + 15) = 44 um, or 84 um in a 120 um channel |
| east column stack | 3 x 416.54 + 2 x 397.5 + 2 x 80 + 2 x 120 = 2444.6 um, before snapping |
| north and south edge regions | at least 30 um each |
| west strip | at least 250 um |
| core | 1856.56 x 2600.32 um (width from the west strip, the columns and the channels; height at the 1.4 aspect ratio) |

The routing-only middles and the side channels are soft placement blockages on whole rows, so that the placer leaves them free and repair buffers can still go there. Global placement still leaves a few cells in them, so `flow/detail_place_post.tcl` legalizes once more with a hard blockage over each soft one and then removes the hard ones.

The channels come from global routes (runs/grt-1.rst to runs/grt-4.rst). The SRAM views obstruct met1 to met4 over the whole macro, so every route between logic areas passes through a channel. The east column's port 1 address and chip-select pins face east, and the nets into the channel between rows 4 and 5 cross row 4 beside the macros, so the side channel grew from 100 to 200 um and a 40 um channel opened along the east edge (trial A: overflow 8,325 to 690). The router takes a global-route cell that an SRAM covers in part as blocked, so the top edges and the halo are set so that no standard-cell row lies in such a cell; the channels above rows 3 and 4, where the aging and band ports meet the logic, are 120 um wide (trial D: 315).

After global placement, `flow/band_registers.tcl` moves each wrapper register (read data and macro inputs) next to the SRAM pin that it reads or drives, just outside the halo, and detailed placement legalizes it into the band. An SRAM output drives only about 27.6 fF, about 120 um of met3. Region constraints for the bands made global placement diverge (GPL-0307), so they are not used.

`flow/port_registers.tcl` then moves each pixel port register that global placement left more than 500 um from its port to the port's row, at the median distance from the west edge of the other pixel port registers, and an output's buffers beside the port. Global placement leaves a register whose output also feeds logic elsewhere at the centre of its loads: on the release run the `pix_out_eol` and `pix_out_sof` registers stood 1.26 mm from their ports. Moving all 126 port paths to their port rows congested the strip by the ports, and global routing stopped there once the antenna repair had added its diodes (GRT-0232, first start of run route-3); four paths move now.

Utilization is the standard-cell area, taps included, over the core area open to standard cells. The open area is the rows left after cutting around each SRAM and its halo, less the routing-only blockages. `flow/floorplan.tcl` sums the synthesized cell area with every flop at its scan twin's size, and grows the core from the smallest one until the utilization reaches 45%. Taps take about 1.7% of the rows. When the cells need less than the smallest core offers, the arrangement sets the core and the flow prints a warning. That is the case now: the channels, the west strip and the halo were widened after global routes overflowed (runs/grt-1.rst to runs/grt-4.rst), and utilization at the floorplan is 28.2% (floorplan of trial F).

The pixel pins stand on the west edge beside row 3 on met3, lane by lane, with each lane's ten input bits next to its ten output bits. The ring and scan pins stand on met2 along the south edge of the west strip.

The power grid has met1 rails, met4 straps every 27.14 um and met5 straps 3.2 um wide on a 180 um pitch for each net, with VDD and VSS 90 um apart. The met5 straps are the block's power pins and cross the SRAM rings (`vccd1`, `vssd1`) on met4. Signals route on met1 to met4.

## Scan

`flow/scan.tcl` replaces every flop with its scan twin under the same name after the floorplan, with its scan enable on `scan_en`. The scan data inputs stay open until the chains are stitched. The swap removes the old flop pins, so the script drops the exceptions that name register pins first and reads the SDC again afterwards. It stops if any exception has lost all of its objects, because such an exception would cover every path.

`flow/stitch.tcl` stitches eight chains by location after global placement: chains 0 to 6 on pclk and chain 7 on ring_clk, in rows of 20 um taken in alternating directions. It never ends a chain on a synchronizer's first stage. `scripts/scan_shift.sh` flushes patterns through every chain of a netlist in Icarus with the kit's cell models.

## Names the RTL must match

Flat synthesis joins the hierarchy with `.` and keeps the register name (`u_aging0.rdata_q[3]$_DFF_P_`). The patterns are in `flow/patterns.tcl`, and the SDC repeats the synchronizer pattern.

| Variable | Pattern | Used by |
| --- | --- | --- |
| `sync_first_stage_pattern` | `*u_sync_*.stage_q[0]*` | SDC crossing bounds, stitching, rule check |
| `reset_sync_first_stage_pattern` | `*u_rst_*.stage_q[0]*` | stitching, rule check |
| `clock_gate_pattern` | `*u_cg_*.u_cell` | clock gates (module `clock_gate`) |
| `sram_read_register_pattern` | `*.rdata_q[*` | read-register distance rule |
| `sram_input_register_patterns` | `addr0_q`, `din0_q`, `we0_q`, `en0_q`, `addr1_q`, `en1_q` | wrapper input registers |

Each SRAM is found by its master and a pattern on its instance name, such as `u_aging0` followed by `u_macro` with `.` or `/` between the levels.

## Constraints

`constraints/comp_engine.sdc` serves both modes. signoff names the mode in `SIGNOFF_MODE`, and the flow reads the file in func mode. When signoff reads it, `scan_en` and `test_mode` are held by case analysis (0 in func, 1 in shift). The flow leaves them free, so that shift paths also get hold repair.

Every query in the SDC goes through `sdc_ports` or `sdc_flop_pins`, which record a name that matches nothing in `::sdc_unmatched`. The flow's checks after global placement read the SDC again and fail on any such name.

## Flow checks

`flow/checks.tcl` runs after global placement and reports four rules: every query in the SDC matches the netlist, every endpoint is constrained, every SRAM is fixed inside the core with a legal orientation and no overlap, and every supply pin is on VDD or VSS with a connected grid. With `FLOW_STRICT=1`, as `make ci-flow` sets it, a failed rule stops the flow.

`scripts/floorplan_check.tcl` prints PASS or FAIL for each floorplan and scan rule and exits non-zero on any failure or when it can't run. `tests/floorplan_check_cases.sh` breaks a copy of the floorplan for each case under `tests/cases/floorplan_*` (an SRAM turned by 90 degrees, a pixel pin on the east edge) and expects the check to fail on the named rule.

## Stage margins

`STAGE_MARGINS=1` (on by default since run route-3) makes the clock-tree stage and every later stage estimate wires with the layer RC fit (`flow/layer_rc.tcl`, through ORFS's `LAYER_PARASITICS_FILE`) and repairs setup after the clock tree and after global route to the margins of `flow/stage_margins.tcl` (2.27 and 0.90 ns). Placement keeps the platform's values. Run margins-1 (`runs/margins-1.rst`) tried it first, from the release's placement, with a global-route margin of 0.66 ns that three clock-gate enables escaped. `STAGE_MARGINS=0` gives the flow of the release run.

## Own checks

`scripts/own_checks.sh` runs the project's own checks at the end of `make signoff`: scan shift, reset simulation, clock tree, utilization, stage margins and the layer RC fit. A check that prints a `NAME: FAIL` line and is listed in `signoff/pending` counts as open; one that prints `NAME: ERROR`, crashes or ends without a FAIL line fails, pending or not (`tests/cases/own_checks`). The stage margins and the RC fit judge the routed layout before the ECO stage's repair (`5_3_fillcell.odb`, with the ECO stage's extraction for the margins), where every net still has its global-route estimate.

## Clock trees

`flow/cts.tcl` runs before the tree builder. It splits every clock gate with more than 16 registers into copies of `sdlclkp_4` that share its enable and test enable, one for each placed group of 16 registers (`flow/clock_gates.tcl`), and takes the SRAM clock pins off pclk. The tree builder uses `clkbuf_8` and `clkbuf_16` with clusters of 20 registers within 60 um (`flow/cts.mk`).

`PCLK_TREE=own`, the default, builds the pclk tree without the tree builder (`flow/pclk_tree.tcl`, from `flow/post_cts.tcl`): leaf `clkinv_8` cells of at most 16 sinks within 150 um in width plus height (`PCLK_LEAF_SPAN`), levels of `clkinv_16` with at most eight loads each, a `clkinv_16` of its own beside its driver for every branch from the second level up, and a `clkinv_16` root at the centre, or none when the pin buffer can drive the top repeaters, so that every sink sees an even number of inversions; groups are made by splitting along the longer side. Clock gates then drive at most 8 registers within 150 um (`PCLK_GATE_GROUP`, `PCLK_GATE_SPAN`) each without a subtree, each at the centre of its own registers (`flow/clock_groups.tcl` makes the groups of all three); with `PCLK_GATE_LOAD_FF` at 40 fF (the default; 0 turns it off), a gate whose registers' estimated load (2.3 fF per register and `PCLK_GATE_WIRE_FF`, 0.28 fF, of wire per um of span) exceeds it drives them through a `clkbuf_8` at their centre (`sdlclkp_4` is the strongest gate cell, and route-6a's gates of 8 over 124 to 144 um gave up to 186 ps at tt; trial gb40 in runs/cts-4.rst; run route-9 with 40 stopped in the ECO stage, runs/route-9.rst; run route-11 with 40 passed sign-off's clock-pin slew, runs/route-11.rst), the tree builder builds ring_clk only and without its clock-net repair, an SRAM clock pin beside a leaf inverter gets a `clkinv_8`, and the pixel branch aims at the tree's mean up to 2.7 ns, with the input registers' leaves one `clkbuf_16` below its root and the output registers' leaves on the root, so that the outputs sit on the early side of sign-off's window (runs/cts-4.rst). At ss and before repair it takes the pclk mean on route-3b's placement from 3.37 ns (the tree without repeaters, runs/cts-2.rst) to 2.53 ns (runs/cts-3.rst). `PCLK_TREE=builder` gives the tree builder's tree of runs route-1 to route-3.

`flow/post_cts.tcl` then puts a `clkbuf_16` just inside each clock pin (`flow/clock_pins.tcl`), drives each SRAM clock pin from its own `clkbuf_8` fed beside the nearest leaf buffer (`flow/sram_clock.tcl`), moves the pixel port registers onto a branch of their own from the pin buffer (`flow/pixel_clock.tcl`: a `clkbuf_16` among them and a `clkbuf_8` for each group of 16 free registers or a copy of the clock gate for each group of 8), repairs the clock nets again, reads the SDC again with `::clock_tree_built` set, delays the pixel branch toward the tree's mean arrival but no later than 1.9 ns at ss with the tree builder's tree and 2.7 ns with the flow's own, and repairs design rules, setup and hold. The pixel budgets count from the pclk pin, so the insertion delay to the output registers comes out of the output budget. `SKIP_CTS_REPAIR_TIMING=1` keeps the stock repair from running before the constraints are read against the tree. `scripts/clock_tree.tcl` measures each tree at one corner per session.

## Routing and finishing

`flow/global_route.tcl` sets the layer adjustments (0.35, 0.25, 0.1 and 0.1 on met1 to met4) just before global routing, where the placer can't read them. `flow/post_global_route.tcl` repairs antennas with a 30% ratio margin and writes the guides again. Global routing must end without overflow, or the flow stops there; repair at global route runs with the flow's incremental routes, and antenna repair takes up to five rounds. Detailed routing runs to the router's own end, with up to three more antenna rounds. Every design-rule repair runs with 20% slew and capacitance margins (`SLEW_MARGIN`, `CAP_MARGIN`). Metal fill follows the platform's density rules. The platform's KLayout technology file maps no fill layer, so the finish streams with a copy (`scripts/gds_fill_layers.py`) that puts met1 to met5 fill on datatype 28 of the kit's layers, and `scripts/gds_fill_check.py` compares every fill rectangle of the DEF with the GDS.

`flow/eco.tcl` is the timing ECO stage between detailed routing and the finish. It extracts the routed database at each corner with the kit's calibre rules in an openroad session of its own (`flow/eco_extract.tcl`), because OpenRCX rewrites the wires of the database it has loaded and the router then reads merged turns as slanted wires (DRT-1010, `tests/cases/eco_drt`). The ECO session reads the SPEF and reports setup, hold, slew and capacitance. It buffers each SRAM input that still breaks an antenna rule at the pin, then repairs slew, capacitance, setup and hold with the sequential cells barred from resizing, legalizes with every unchanged cell locked except the combinational cells within 15 um across and three rows of a changed one (`ECO_FREE_X`, `ECO_FREE_ROWS`; with every neighbour locked, an upsized cell at the u_zone address corner moved 37.6 um in run route-6a's first round and 134 um in trial eco-5, and its rerouted nets failed setup), unroutes the nets of every added, moved or resized cell and the nets with a pin across a router tile edge (DRT-1231), routes them again globally and in detail, repairs antennas for up to three rounds, places the fillers again, extracts once more and reports the result from a fresh session (`flow/eco_check.tcl`). `ECO_REPAIR=0` turns the repair off, and the stage then copies its input to its output. The stage runs in three rounds (`flow/flow.mk`): `5_3_fillcell.odb` to `5_4_eco.odb`, `5_4_eco.odb` to `5_5_eco.odb`, then `5_5_eco.odb` to `5_route.odb` (`ECO_INPUT`, `ECO_OUTPUT`, `ECO_STEM`; logs `5_4_eco`, `5_5_eco`, `5_6_eco`). A round repairs on the parasitics from before its own routes, and in run route-3 the one round's slew repair resized a cell whose net it then routed again with a detour (0.042 to 0.133 pF), so that a path that had met setup failed by 0.939 ns; each later round repairs on the extraction of the routes of the round before it (route-6a's second round left 12 slew and 2 capacitance misses at ss on one net that it had routed again, hence the third). Once its incremental global route has started, each round estimates every net from its placement and reads the SPEF again, so that the nets it creates or changes have an estimate (without one the repair timed them with wire load models, EST-0027); estimated before that start, as in run route-3, the repair stopped on EST-0104 or GRT-0703 in two other sessions (trial eco-4, run route-3b). Before its repair, each round also sets the delay ahead of the pixel branch on the extracted timing (`flow/pixel_trim.tcl`, `ECO_PIXEL_TRIM=0` turns it off): the branch is delayed from placement estimates after the tree, and extraction moves the tree's mean and the branch apart (route-3b: the mean 0.66 ns above its estimate, the pixel output registers 0.37 ns). The round adds or removes `clkbuf_16` stages ahead of the branch root so that the least of three margins is largest: the early and the late side of the 0.5 ns window around the pclk mean, and the pixel outputs' setup slack; a change that gains less than a fifth of a stage is not made. Once the round has read its parasitics again and inserted its SRAM antenna buffers, the same file gives each scan chain end on pclk that lies more than 0.45 ns before the mean a `clkbuf_1` on its clock pin, makes each tree leaf whose clock pins see more than 0.20 ns at ss a size-16 cell, and gives the branch's last stage the buffer with the largest least margin (run route-5, runs/route-5.rst); the round then estimates and reads the SPEF again before its repair. Buffers go in before any swap, and the parasitics are read again after the swaps, because `insert_buffer` and `repair_design` after a `replace_cell` stopped on EST-0104 in run route-6a (runs/route-6.rst). The trim finds the branch's registers by their database names (`98c4343`); before that it matched only registers without brackets in their names, and in route-6a it left the pixel output registers 0.677 ns before the mean. In a round that starts with at most 30 slew and capacitance misses (`ECO_DRIVE_MISSES`), the round then buffers, beside the driver, each net over a limit on the extracted parasitics that a register or an SRAM drives, and makes every other such driver the strongest cell of its kind, before the repair: `repair_design` times the nets it would change by the layer fit's estimate and left route-8's last 9 slew misses through three rounds (trial eco-7: one such round took 9 and 1 misses to 3 and 0); in a first round with 418 misses the step made the round end at -0.685 ns (trial eco-8a), so it waits for the later rounds. A route that ends a round with violations has the nets that the router's report names unrouted and routed again, up to twice, before the stage stops.

The first repair on route-1 left setup at ss at -8.97 ns. Two causes were found in the repaired database. Setup repair had upsized registers, so their reset nets of 30 pins over 1.2 mm were routed again with detours (one from 0.69 to 1.17 pF, with 4.5 ns to a single pin). A clkbuf_1 that repair put on a long read-data wire drove 0.71 pF after routing (8.4 ns). The stage now bars the sequential cells from resizing. The second cause remains: repair sizes a new net by wire load, not by its route, and legalization can move a new buffer far from where repair put it (on route-2 a clkbuf_1 went 109 um to the edge of an SRAM and then drove 750 um of wire at 2.8 ns of slew). The stage lists every changed cell that legalization moved over 20 um.

`make views` runs `scripts/views.sh`, which writes the hand-off views into `build/views`: GDS, abstract LEF, Liberty at ss, tt and ff, each from a session of its own, netlist, SPEF at each corner and the plain SDC of each mode. `build/views/rebuilt` holds the LEF and Liberty in the form committed under `views/`, which every whole sign-off run compares.
