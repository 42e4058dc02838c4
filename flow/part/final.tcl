# Partition extraction and hand-off files

source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/swapped.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]
source [file dirname [info script]]/../common/net_names.tcl
rename_nets_apart_from_insts $block final

# Write the database and DEF
# Extraction drops the router's patches, so both are written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Extract the routed wires
# The platform ships one rule set, so both corners read the same parasitics here, each by its
# name. Sign-off extracts its own at maximum and minimum RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
if {[llength $corners] == 1} {
  read_spef $build_dir/final.spef
} else {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
  }
}

# Report timing at both corners
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $report_dir/final_paths_${corner}.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
    > $report_dir/final_hold_${corner}.rpt
  puts [format "final %s 0.980 ns: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt

# Report at the revision clock
set ::env(CORE_PERIOD) 943
read_constraints $sdc_file
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/final_paths_943.rpt
puts [format "final slow 0.943 ns: setup wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
unset ::env(CORE_PERIOD)

# Count cells by threshold
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "final: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
report_design_area

# Write the netlist
# It leaves out fillers, decaps and taps, which have no function.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
set ::env(SIGNOFF_MODE) func
read_constraints $sdc_file
write_sdc -no_timestamp $build_dir/final.sdc

# Draw the routed partition without the supply grid
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/final.png
