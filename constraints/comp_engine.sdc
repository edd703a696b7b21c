# comp_engine timing constraints

# Mode
# signoff names the mode in SIGNOFF_MODE; the flow reads this file in func mode.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set signoff_read [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$mode ni {func shift}} {
  error "comp_engine.sdc: unknown mode $mode"
}

# Names to check against the RTL
set sync_first_stage_pattern {*u_sync_*.stage_q[0]*}
set scan_in_pclk_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set scan_out_pclk_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

# Queries record what matched nothing, so that the flow's checks can fail on it
if {![info exists ::sdc_unmatched]} { set ::sdc_unmatched {} }
proc sdc_ports {names} {
  set found [get_ports -quiet $names]
  if {[llength $found] == 0} { lappend ::sdc_unmatched "ports $names" }
  return $found
}
proc sdc_flop_pins {pattern pin} {
  set found [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $pattern] -filter "name == $pin"]
  if {[llength $found] == 0} { lappend ::sdc_unmatched "pins $pin of $pattern" }
  return $found
}

# Clocks
if {$mode eq "func"} {
  set pclk_period 13.333
  set ring_clk_period 40.0
} else {
  set pclk_period 40.0
  set ring_clk_period 40.0
}
create_clock -name pclk -period $pclk_period [sdc_ports pclk]
create_clock -name ring_clk -period $ring_clk_period [sdc_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {pclk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk ring_clk}]

# Static test controls
# scan_en and test_mode are held at 0 in functional sign-off and at 1 while shifting. The flow
# leaves them free, so that shift paths also get hold repair.
if {$signoff_read} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # scan_en selects the scan data input of every flop and opens every clock gate
  set_case_analysis $test_value [sdc_ports scan_en]
  # test_mode lets the reset ports drive the flops directly
  set_case_analysis $test_value [sdc_ports test_mode]
}

# Derates
# 5% on-chip variation; the SRAMs have only a typical view, so they get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins lose their 0.04 ns limit in the flow's copy of the view.
set_max_transition 1.5 [current_design]

# Ring, scan and test budgets count from the mean clock arrival at their registers
source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set ring_outside [at_mean_arrival ring_clk]

# Pixel interface
# The TCON times the pixel ports from the pclk pin, so in func mode the delays name the clock
# itself. With the tree propagated, insertion delay to the output registers comes out of the
# output budget, and the input registers gain it for setup. The minimum input delay of 0 then
# needs hold delay on every pixel input, as much as the insertion delay to the input registers
# at ff. A scan tester times every port from the mean arrival, as in shift mode.
set pixel_inputs [sdc_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]}]
set pixel_outputs [sdc_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*]}]
if {$mode eq "func"} {
  set pixel_share 0.65
  set pixel_outside [list -clock pclk]
} else {
  set pixel_share 0.5
  set pixel_outside $pclk_outside
}
set_input_delay {*}$pixel_outside -max [expr {$pixel_share * $pclk_period}] $pixel_inputs
set_input_delay {*}$pixel_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_outside -max [expr {$pixel_share * $pclk_period}] $pixel_outputs
set_output_delay {*}$pixel_outside -min 0.0 $pixel_outputs

# Register ring
set ring_inputs [sdc_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [sdc_ports {ring_out_valid ring_out_data[*]}]
set ring_budget [expr {$mode eq "func" ? 18.0 : 0.5 * $ring_clk_period}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports: chains 0 to 6 on pclk, chain 7 on ring_clk
set_input_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] [sdc_ports $scan_in_pclk_ports]
set_input_delay {*}$pclk_outside -min 0.0 [sdc_ports $scan_in_pclk_ports]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_clk_period}] [sdc_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [sdc_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] [sdc_ports $scan_out_pclk_ports]
set_output_delay {*}$pclk_outside -min 0.0 [sdc_ports $scan_out_pclk_ports]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_clk_period}] [sdc_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [sdc_ports {scan_out[7]}]

# Test controls
set test_controls [sdc_ports {scan_en test_mode}]
if {$signoff_read} {
  # Case analysis holds both ports in each sign-off mode, so these delays time nothing: no
  # sign-off run times a change of scan_en or test_mode (see the integrator's guide, Test mode).
  set_input_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] $test_controls
  set_input_delay {*}$pclk_outside -min 0.0 $test_controls
} else {
  # The flow times the test controls from the port edge itself: referred to the mean clock
  # arrival, their half-period input delay would leave the fanout trees to every flop and
  # clock gate less than the clock's insertion delay.
  set_input_delay -clock pclk -max 0.0 $test_controls
  set_input_delay -clock pclk -min 0.0 $test_controls
}
if {$mode eq "shift"} {
  set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_clk_period}] -add_delay $test_controls
  set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_controls
}
if {!$signoff_read} {
  # scan_en and test_mode change only between test phases but reach flops of both clocks, which
  # the flow times apart. Bound their paths like an asynchronous input instead of pclk to ring_clk.
  set_max_delay 13.333 -ignore_clock_latency -from $test_controls
  # A static control has no hold check in the flow, and sign-off does not time its changes
  set_false_path -hold -from $test_controls
}

# Clock domain crossings
set sync_first_stages [sdc_flop_pins $sync_first_stage_pattern D]
# pclk and ring_clk meet at the three-flop synchronizers of the ring toggles and at the held
# request and answer below. Bound each synchronizer first stage to one pclk period of data
# delay, without clock latency.
set_max_delay 13.333 -ignore_clock_latency -to $sync_first_stages
# A synchronizer first stage captures asynchronously, so it has no hold check
set_false_path -hold -to $sync_first_stages

# Held request and answer of the ring crossing
set held_request [concat [sdc_flop_pins {u_ring.req_write_q*} CLK] [sdc_flop_pins {u_ring.req_addr_q*} CLK] \
  [sdc_flop_pins {u_ring.req_wdata_q*} CLK]]
set request_capture [concat [sdc_flop_pins {u_ring.write_q*} D] [sdc_flop_pins {u_ring.addr_q*} D] \
  [sdc_flop_pins {u_ring.wdata_q*} D]]
set held_answer [concat [sdc_flop_pins {u_ring.rdata_hold_q*} CLK] [sdc_flop_pins {u_ring.status_hold_q*} CLK]]
set answer_capture [sdc_flop_pins {u_ring.data_q*} D]
# The held request and answer have no reset. The request changes only at a launch and is stable
# for three pclk edges before its synchronized toggle loads it; the next launch waits for the
# answer or for the crossing resets. The answer changes only when an access is done and is stable
# for three ring_clk edges before the response reads it; the next access follows that response or
# the crossing resets. So one pclk period of data delay without clock latency bounds both.
set_max_delay 13.333 -ignore_clock_latency -from $held_request -to $request_capture
set_max_delay 13.333 -ignore_clock_latency -from $held_answer -to $answer_capture
# Both are loaded only after their toggle has been synchronized, so they have no hold check
set_false_path -hold -from $held_request -to $request_capture
set_false_path -hold -from $held_answer -to $answer_capture

# Asynchronous resets
set reset_ports [sdc_ports {pix_rst_n ring_rst_n}]
# pix_rst_n and ring_rst_n reach only the reset synchronizers: ring_rst_n clears the ring ones
# at once, and every other path enters a synchronizer's first stage. They get the same bound as
# a crossing.
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
# An asynchronous reset input has no hold check
set_false_path -hold -from $reset_ports
