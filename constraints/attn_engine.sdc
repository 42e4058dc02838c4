# Engine top-level constraints

# Times in ps, capacitance in fF
# The flow reads this file without SIGNOFF_MODE. It then times func with scan_en and test_mode
# left free, so that their nets get buffered and shift paths get repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "attn_engine.sdc: unknown mode $mode"
}

# Clocks
# CORE_PERIOD sets the core clock of func for the 943 ps revision.
if {$mode eq "shift"} {
  set core_period 10000
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 980
}
set register_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_en and test_mode at 0 in func and at 1 in shift, because each mode has exactly one
# configuration of the scan muxes, clock-gate test enables and reset-synchronizer bypasses.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% because their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Clock references for the port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Alignment stream
set aln_inputs [get_ports {aln_valid aln_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $aln_inputs
set_input_delay {*}$core_clock -min 0 $aln_inputs

# Bias stream
set bias_inputs [get_ports {bias_valid bias_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $bias_inputs
set_input_delay {*}$core_clock -min 0 $bias_inputs

# Result stream
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $res_outputs
set_output_delay {*}$core_clock -min 0 $res_outputs

# Stream ready outputs
# Give the sequencer half the period after aln_ready and bias_ready, because it advances its
# stream registers on them in the same cycle, while each leaves a register under its pin here.
set ready_outputs [get_ports {aln_ready bias_ready}]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $ready_outputs
set_output_delay {*}$core_clock -min 0 $ready_outputs

# Result ready input
# Budget res_ready like the sequencer's other outputs on this edge (40% of the period), because
# it leaves a register of the sequencer like aln_data and fans out to the result registers here.
set ready_inputs [get_ports res_ready]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $ready_inputs
set_input_delay {*}$core_clock -min 0 $ready_inputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max [expr {0.50 * $register_period}] $reg_inputs
set_input_delay {*}$register_clock -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max [expr {0.50 * $register_period}] $reg_outputs
set_output_delay {*}$register_clock -min 0 $reg_outputs

# Register port crossing
# Bound every path between clk and reg_clk to the shorter period of the two and drop its hold
# check. Request, acknowledge and reset state cross as levels through two synchronizer flops,
# and address, write data and read data are held until the level that qualifies them has passed
# both flops, so the data settle before the shortest period of either clock ends.
set crossing_bound [expr {min($core_period, $register_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Reset inputs
# Bound rst_n and reg_rst_n to one period of their own clock without a hold check, because both
# are asynchronous and enter through a two-flop synchronizer (straight to the logic in shift).
# In the flow, where test_mode is free, rst_n also reaches the logic through the shift bypass,
# so there it takes the shift period.
set reset_bound [expr {$mode eq "flow" ? 10000 : $core_period}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $register_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Test controls in the flow
# Drop the timing from scan_en and test_mode in the flow, because both change only between modes,
# and the func and shift modes hold each by case analysis. Their nets still get buffered.
if {$mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock 0 $test_inputs
  set_false_path -from $test_inputs
}

# Scan ports
# Chains 0 to 25 run on clk and chain 26 on reg_clk. Give each scan port 10% of its clock
# outside, because a chain of the top's own flops can end across the block from its pin, and
# the tester's shift timing is loose.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.10 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.10 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max [expr {0.10 * $register_period}] [get_ports {scan_in[26]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$register_clock -max [expr {0.10 * $register_period}] [get_ports {scan_out[26]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[26]}]

# Take setup off the core scan inputs outside shift, because in func every register that they
# reach samples SI with scan_en held at 0 (flat timing checks it on the netlists), and shift
# times them at 10 ns. The flow mode leaves scan_en free, but a scan input still only matters
# at the shift clock there. Their hold checks stay.
if {$mode ne "shift"} {
  set_false_path -setup -from $core_scan_inputs
}
