# Sikasso-PUA slice constraints

# Pick the mode
# The mode files set sdc_mode to func or shift. The flow reads this file alone
# and leaves test_mode and scan_en free, so that hold repair also covers the
# scan shift paths. The abstract's timing views set sdc_mode to abstract,
# which is the flow's mode without driving cells.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clock
set core_period 8.333
if {$sdc_mode eq "shift"} {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Derates
# Every macro of the slice has slow and fast Liberty views, so no instance
# needs the 10% derate of a typical-only model.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode turns the clock gates on and takes the reset from its pin, and
# scan_en selects the scan data of every flop.
if {$sdc_mode eq "func"} {
  # Functional use holds both test pins low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift holds both test pins high
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# write_timing_model would add the driving cell's delay to every arc of the
# abstract, so its views are written without one.
# Each output drives only a stub at the top, to a lane repeater a few rows
# away in the channel or to the strip, at most 14.3 fF (run top_lane_stage).
# The load budget stays 234 fF, the median lane before the lane stage, so
# that the drivers sized for it keep margin wherever the slice is placed.
# The abstract takes the load as a table index.
if {$sdc_mode ne "abstract"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
  set_load 0.234 [all_outputs]
}

# Reference the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Partition ports
# A register on each side of the boundary ends every port path, so the path
# inside the slice is a register and a buffer or two. The outside part, the
# top's register and the channel wire, gets 70% of the period.
set boundary_budget [expr {0.7 * $core_period}]

# Intake
set intake_inputs [get_ports {in_valid in_desc[*] hold_ages}]
set_input_delay {*}$core_arrival -max $boundary_budget $intake_inputs
set_input_delay {*}$core_arrival -min 0.0 $intake_inputs
set_output_delay {*}$core_arrival -max $boundary_budget [get_ports in_credit]
set_output_delay {*}$core_arrival -min 0.0 [get_ports in_credit]

# Configuration
set config_inputs [get_ports {cfg_*}]
set_input_delay {*}$core_arrival -max $boundary_budget $config_inputs
set_input_delay {*}$core_arrival -min 0.0 $config_inputs

# Die requests and grants
set grant_inputs [get_ports {die_grant die_grant_id[*]}]
set_input_delay {*}$core_arrival -max $boundary_budget $grant_inputs
set_input_delay {*}$core_arrival -min 0.0 $grant_inputs
set_output_delay {*}$core_arrival -max $boundary_budget [get_ports die_req]
set_output_delay {*}$core_arrival -min 0.0 [get_ports die_req]

# Header and drain beats
set drain_outputs [get_ports {hdr_valid hdr_data[*] beat_valid beat_data[*] beat_last}]
set drain_credits [get_ports {hdr_credit beat_credit}]
set_input_delay {*}$core_arrival -max $boundary_budget $drain_credits
set_input_delay {*}$core_arrival -min 0.0 $drain_credits
set_output_delay {*}$core_arrival -max $boundary_budget $drain_outputs
set_output_delay {*}$core_arrival -min 0.0 $drain_outputs

# BIST and status
set status_outputs [get_ports {bist_answer bist_refused bist_done bist_fail idle ecc_*}]
set_input_delay {*}$core_arrival -max $boundary_budget [get_ports bist_start]
set_input_delay {*}$core_arrival -min 0.0 [get_ports bist_start]
set_output_delay {*}$core_arrival -max $boundary_budget $status_outputs
set_output_delay {*}$core_arrival -min 0.0 $status_outputs

# Scan ports
# Scan data gets a quarter of the period outside the slice in every mode.
set scan_budget [expr {0.25 * $core_period}]
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# Reset
# core_rst_n is asserted asynchronously and released by the slice's own
# synchronizer, so the pin is bounded instead of timed to the clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
