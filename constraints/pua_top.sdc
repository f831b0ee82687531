# Sikasso-PUA top constraints

# Pick the mode
# The mode files set sdc_mode to func or shift. The flow reads this file alone
# and leaves test_mode and scan_en free, so that hold repair also covers the
# scan shift paths. The abstract's timing views set sdc_mode to abstract,
# which is the flow's mode without driving cells.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
set core_period 8.333
set ring_period 25.0
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set ring_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode turns the clock gates on and takes the resets from their pins,
# and scan_en selects the scan data of every flop.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# write_timing_model would add the driving cell's delay to every arc of the
# abstract, so its views are written without one.
if {$sdc_mode ne "abstract"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Reference the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Hold margin at the outputs in the flow
# The flow picks its reference register once, at the clock tree and for
# both corners at once, and sign-off picks one at each corner on the
# extraction. Between the two the hold of scan_out[18] lost 0.074 ns (run
# top_supply), so the flow holds every output 0.1 ns longer. OpenSTA keeps
# one reference register per port and clock, so the -min budgets cannot
# count from a register of their own.
set output_hold 0.0
if {$sdc_mode eq "flow"} {
  set output_hold -0.1
}

# Intake lanes
set intake_inputs [get_ports {in*_valid in*_desc[*]}]
set_input_delay {*}$core_arrival -max 3.3 $intake_inputs
set_input_delay {*}$core_arrival -min 0.0 $intake_inputs
set_output_delay {*}$core_arrival -max 3.3 [get_ports in*_ready]
set_output_delay {*}$core_arrival -min $output_hold [get_ports in*_ready]

# Credit return
set credit_inputs [get_ports {cr_valid cr_dies[*]}]
set_input_delay {*}$core_arrival -max 4.2 $credit_inputs
set_input_delay {*}$core_arrival -min 0.0 $credit_inputs

# Drain lanes
set drain_outputs [get_ports {dr*_valid dr*_data[*] dr*_last}]
set_input_delay {*}$core_arrival -max 3.75 [get_ports dr*_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports dr*_ready]
set_output_delay {*}$core_arrival -max 3.75 $drain_outputs
set_output_delay {*}$core_arrival -min $output_hold $drain_outputs

# Register ring
set ring_budget [expr {0.45 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_arrival -max $ring_budget $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget $ring_outputs
set_output_delay {*}$ring_arrival -min $output_hold $ring_outputs

# Scan ports
# Scan data gets a quarter of the period outside the block. Chains 0 to 19
# run on core_clk (16 to 19 are the top's own), and chain 20 on ring_clk.
set core_scan_budget [expr {0.25 * $core_period}]
set ring_scan_budget [expr {0.25 * $ring_period}]
set core_scan_inputs [get_ports {test_mode scan_en}]
set core_scan_outputs {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min $output_hold $core_scan_outputs
set_input_delay {*}$ring_arrival -max $ring_scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_arrival -max $ring_scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$ring_arrival -min $output_hold [get_ports {scan_out[20]}]

# Resets
# Both resets are asserted asynchronously and released by a synchronizer in
# their own domain, so the pin is bounded instead of timed to a clock.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# ring_clk and core_clk are asynchronous. Every crossing is a synchronizer or
# a bundle that a four-phase handshake holds stable, so it is bounded and
# has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Header SRAM reads
# The header queue captures read data two edges after the SRAM samples the
# read, and no access follows a read in the next cycle (an assertion in the
# SRAM wrapper checks it), so the data stays valid for two periods.
set header_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
set header_read_data [get_pins -of_objects $header_srams -filter "direction == output"]
set_multicycle_path 2 -setup -through $header_read_data
set_multicycle_path 1 -hold -through $header_read_data
