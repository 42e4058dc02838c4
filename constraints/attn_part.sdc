# Attention partition constraints (ps, fF)

# Select mode and period
# The flow runs with SIGNOFF_MODE unset, which leaves scan_en and test_mode free so
# that capture and shift paths are both timed and repaired at the core period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period 980
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
  set core_period 10000
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
# Scan enable is static in each sign-off mode, so hold it by case analysis there.
# Functional mode captures through D, shift mode through SI. test_mode drives nothing
# inside the partition, so it takes no case analysis.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Scan enable in the flow
# Scan enable changes only while the clock runs at the 10 ns shift rate, so in the
# flow its paths get ten core cycles, about the shift mode's budget that sign-off
# checks. The hold check stays on the launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The bank macros ship a typical view only, so their own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
# Every port is flop to flop with the top. Inputs arrive at 40% of the period and
# outputs are needed by 40%, so each side of the boundary keeps 60% for its wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late [expr {0.40 * $core_period}]
set input_early 30
set output_late [expr {0.60 * $core_period}]
set output_early 0

# Load port
set load_inputs [get_ports {ld_valid ld_kind[*] ld_addr[*] ld_data[*]}]
set_input_delay {*}$outside -max $input_late $load_inputs
set_input_delay {*}$outside -min $input_early $load_inputs
set_output_delay {*}$outside -max $output_late [get_ports ld_ready]
set_output_delay {*}$outside -min $output_early [get_ports ld_ready]

# Pair-bias port
set bias_inputs [get_ports {pb_valid pb_head[*] pb_sel pb_data[*]}]
set_input_delay {*}$outside -max $input_late $bias_inputs
set_input_delay {*}$outside -min $input_early $bias_inputs

# Sequence port
set sequence_inputs [get_ports seq_*]
set_input_delay {*}$outside -max $input_late $sequence_inputs
set_input_delay {*}$outside -min $input_early $sequence_inputs

# Result port
set result_outputs [get_ports {out_valid out_kind out_data[*]}]
set_output_delay {*}$outside -max $output_late $result_outputs
set_output_delay {*}$outside -min $output_early $result_outputs
set_input_delay {*}$outside -max $input_late [get_ports out_ready]
set_input_delay {*}$outside -min $input_early [get_ports out_ready]

# Reset, strap and test
set control_inputs [get_ports {rst_n part_id[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_late $control_inputs
set_input_delay {*}$outside -min $input_early $control_inputs
set_output_delay {*}$outside -max $output_late [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {scan_out[*]}]
