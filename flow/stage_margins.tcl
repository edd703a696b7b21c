# Setup margins per stage

# Each value is the smallest, on a 10 ps step, that no endpoint failing after extraction met at
# that stage on run route-1, taken over both layer RC files: the platform's, with which the run
# was built, and flow/layer_rc.tcl. Run scripts/stage_margins.py --shifts on a run's recorded
# slacks to see the shift per endpoint class behind each value.
#
# Placement is set by the clock gate enables (GATE pins), which lose a median 2.7 ns from
# placement, where clocks are ideal, to extraction. The clock tree value is set by
# u_fetch.next_q[34], whose slack falls 2.1 to 2.3 ns from the tree to extraction, and the global
# route value by u_aging3.rdata_q[22] or a clock gate enable, depending on the layer RC file.
# Run margins-1 repaired to these values with the layer RC fit: three gamma-segment clock gate
# enables of u_regs met 0.66 ns at global route (+0.79 to +0.86 ns) and failed extracted by up to
# 0.05 ns, so the global route value is raised to 0.90 ns, the next 10 ps step over 0.86 with
# 40 ps to spare.
set stage_margin(place) 3.57
set stage_margin(cts) 2.27
set stage_margin(grt) 0.90
